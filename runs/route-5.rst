route-5: the layout of record for the first sign-off
====================================================

Route-5 is layout run ``main`` on the frozen RTL (0e65e34) with the flow of
cf97156. It takes three changes from route-4 and signoff-2:

* The VSS straps on M5 stand midway between the VDD straps, and the south band
  is 42 um instead of 36 (route-4).
* Setup repair on the global routes works on few cells (route-4).
* Every repair of slew and load behind the clock tree and on the global
  routes lifts the case on ``scan_en``, so its buffer tree is repaired with
  the rest. The final electrical report does the same (signoff-2).

======================================== ============== ==============
Figure                                   route-3        route-5
======================================== ============== ==============
global-route overflow, first route       160            17
global-route overflow, before detailed   131            78
routing
router violations                        0              0
antenna violations                       0              0
setup, SS func (ps)                      +24.4          +10.5
hold, FF func (ps)                       +10.5          +11.9
setup, SS shift (ps)                     +682.8         +679.2
slew, load or fanout misses at SS,       78             0
``scan_en`` free
cells and macros (um2)                   31,609         31,749
======================================== ============== ==============

The figures are the flow's own extraction. The worst setup path at SS runs
from a restore port register to ``rest_data[283]``. Port registers arrive
within -7.7 to +11.2 ps of the mean of ``clk_eng`` at SS, and within -2.2 to
+1.1 ps of ``clk_ctl``. The floorplan check passes 21 of 21 items, and the
project's checks pass 6 of 6 (SLVT 3.8% of the cells, straps at most 15.8% of
a layer's tracks, scan shift through all 64 chains, the four-state reset
check, the staged restore latency, and no layer above M7).

The overflow before detailed routing is still not zero. Its cause is in
``route-4.rst``: the incremental route after the repair on the global routes,
which starts from about 700 overflowed tracks and stops at 78. The router
ended with no violation after 9 iterations. Hold repair added 10,187
buffers over the flow, most of them at the staging macros' inputs, which need
50 ps of hold.

The whole sign-off run on this layout is recorded in ``signoff-3.rst``.
