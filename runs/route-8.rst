route-8: final timing on sign-off's extraction, hold guard at the macros
========================================================================

Route-8 is layout run ``r8`` on the frozen RTL (0e65e34) with the flow of
13390fa, on the outline of the RTL freeze (318.6 x 159.3 um), which the
floorplan now takes as given. It settled why sign-off read less hold at the
staging macro inputs than the flow did, and repaired those inputs to at least
10 ps at FF in sign-off.

Cause
-----

On route-7, sign-off gave +7.0 ps of hold at FF from
``u_snapshot.g_encode[13].u_write.q[0]`` to ``wd_in[0]`` of staging macro
column 13 of bank 0, where the flow's worst hold was +10.1 ps. The path has no
hold buffer, because the flow saw it above its 10 ps margin. Both reports were
put side by side, and then the same path was timed in one OpenSTA session at
FF with the same libraries, SDC and database, once on the flow's SPEF and once
on sign-off's:

========================================== ============ =============
Path item                                  flow SPEF    sign-off SPEF
========================================== ============ =============
write register QN net (fF)                 6.99         6.22
inverter output net to ``wd_in[0]`` (fF)   10.14        9.75
data arrival (ps)                          246.3        244.1
clock reconvergence pessimism (ps)         -14.5        -14.8
macro hold time (ps)                       50.0         50.0
slack (ps)                                 +11.6        +7.0
========================================== ============ =============

The derates, the clock arrival at the macro pin and the macro's hold table are
the same in both; the wires are not. Over all 105,348 nets, the layout tool's
own extraction reads 12% more capacitance than sign-off's (22% in the median
net). Sign-off extracts in OpenROAD with the platform's rules and the kit's
cut resistances. OpenROAD's extraction with the kit's seven-layer copy of the
rules comes within 5%, and the layout tool's own engine stays 12% high with
either set, so most of the gap is the engine. More capacitance slows the data
paths, which is optimistic for hold. At the 3,268 timed macro inputs the
flow's hold was 2.5 ps better than sign-off's in the median, 5.3 ps at the
95th percentile and 10.9 ps at worst, and 9 inputs were under 10 ps in
sign-off.

Fix
---

* The final wires are extracted in a stage of their own, in OpenROAD, as
  sign-off extracts them (``flow/extract.tcl``), and the final reports, the
  views and the clock reports read that SPEF (``flow/report.tcl``). The
  report now also lists hold at FF at every macro input
  (``reports/final_macro_hold_ff.rpt``).
* Every repair sees 15 ps of hold uncertainty at the 52 macro clock pins
  instead of the SDC's 8 ps, so the layout tool's extraction, which the
  repairs use, aims the macro inputs 7 ps higher (``macro_hold_uncertainty``
  in ``flow/settings.tcl``). The final reports do not carry the guard.

Results
-------

======================================== ============== ==============
Figure                                   route-7        route-8
======================================== ============== ==============
hold at FF, worst macro input, flow      +10.9          +14.2
hold at FF, worst macro input, sign-off  +7.0           +14.3
  parasitics
macro inputs under 10 ps in sign-off     9              0
largest gap, flow minus sign-off, at a   10.9           0.9
  macro input (ps)
hold, FF func, worst, flow (ps)          +10.1          +7.5
hold, FF func, worst, sign-off (ps)      +7.0           +7.6
setup, SS func, flow (ps)                +31.6          +29.0
setup, SS func, sign-off (ps)            +50.6          +33.8
setup, SS shift, flow (ps)               +684.8         +685.1
global-route overflow, first route       1              1
global-route overflow, before detailed   0              1
  routing
router and antenna violations            0              0
hold buffers                             9,416          11,078
wire length (um)                         1,229,536      1,232,217
cells and macros (um2)                   31,515         31,661
======================================== ============== ==============

Route-7's flow figures are on the layout tool's extraction and route-8's on
sign-off's, so the flow's own worst hold drops to +7.5 ps although nothing
got worse: it is now a prediction of sign-off's +7.6 ps, at a flop of a drain
FIFO group where sign-off asks only for a positive slack. The sign-off column
of route-8 comes from ``signoff run --only slack,clocks,electrical`` on run
``r8`` (slack and electrical passed).

The worst macro input after the fix::

  u_staging.g_bank[0].g_column[16].u_sram.u_macro/wd_in[14]  required 244.5  actual 258.8  slack 14.3 (MET)
  u_fetch.g_buffer[1].u_sram.u_macro/wdata_in[62]            required 239.9  actual 254.6  slack 14.7 (MET)

The guard cost 1,662 hold buffers and 146 um2. The incremental route before
detailed routing left one gcell edge over its adjusted capacity again, on M2
at (141.4, 40.5) um by one track, with free tracks beside it. Detailed routing
ends with no violation. The floorplan check passes 21 of 21 items on the
placed DEF, and the project's checks 6 of 6 (SLVT 3.9% of cells, straps at
most 15.8% of a layer's tracks). Port registers arrive within -8.6 to +8.1 ps
of the mean of ``clk_eng`` and -3.4 to +1.2 ps of ``clk_ctl`` at SS.

The macro side of every macro input check rests on the typical-only view of
the macros, so these hold figures are estimates.
