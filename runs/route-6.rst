route-6: port chains pulled to their pins
=========================================

Route-6 is layout run ``main`` on the frozen RTL (0e65e34) with the flow of
d8e4873. It looked again for the cause of route-5's global-route overflow
(78 tracks before detailed routing) and found it in the port-register pull
after global placement.

The timing-driven placer puts an output port's register, and the inverter
and buffers behind it, beside the source of its data. The pull then moves
the register to its pin on the south edge, but it left the inverter and
buffers where they were. On route-5, 335 ``rest_data`` and 367 ``l2w_data``
nets ran from the register at the pin out to such a cell up to 160 um away
along the edge, and back again to the pin::

  rest_data[300] pin 61.5   BUFx4f(213,1) <- INVx6(109,3) <- SDFHx2(62,4)
  rest_data[310] pin 62.4   BUFx3(218,6) <- INVx13(121,2) <- BUFx12f(63,2) <- SDFHx1(62,2)

Those wires filled the horizontal tracks of the south band. The congestion
report of route-5 names ``rest_data`` nets on most of its edges, and the worst
setup path ran from a restore port register to ``rest_data[283]``.

The flow now pulls every buffer and inverter between a port and its register
to the pin when it stands more than 5 um from it (1,125 cells). The register
is still pulled only when the placer left it over 40 um away. With the long
port nets gone, hold repair on the global routes padded 2,874 ends that met
the 10 ps margin narrowly, and the incremental route left 6 edges over.
Padding only the ends that miss the margin, there and in the repair after
detailed routing, leaves 2.

======================================== ============== ==============
Figure                                   route-5        route-6
======================================== ============== ==============
global-route overflow, first route       17             2
global-route overflow, before detailed   78             2
routing
router violations                        0              0
antenna violations                       0              0
setup, SS func (ps)                      +10.5          +33.6
hold, FF func (ps)                       +11.9          +10.1
setup, SS shift (ps)                     +679.2         +679.3
slew, load or fanout misses at SS,       0              0
``scan_en`` free
hold buffers                             10,187         9,534
wire length (um)                         1,259,707      1,212,309
largest clock pin slew, TT (ps)          42.5           53.1
cells and macros (um2)                   31,749         31,558
======================================== ============== ==============

The figures are the flow's own extraction. Port registers arrive within
-10.4 to +11.0 ps of the mean of ``clk_eng`` at SS and within -2.9 to +1.6 ps
of ``clk_ctl``. The floorplan check passes 21 of 21 items, and the project's
checks pass 6 of 6 (SLVT 5.3% of the cells, straps at most 15.8% of a layer's
tracks).

The two edges left over lie in the south band where an M5 strap crosses it,
at (181.8, 29.1) and (176.1, 39.3) um, with capacities of 21 and 16 tracks
against about 30 elsewhere. Each is over by one track, and has free real
tracks. Tried on the same netlist, none of these cleared them:

=============================================== ============ ============= =========
Change on top of route-6's flow                 first route  before        SS setup
                                                             detailed      at global
                                                             routing       route (ps)
=============================================== ============ ============= =========
none (route-6)                                  2            2             +19.9
hold padding at every end within the margin     2            6             +19.9
placement density 0.55 instead of 0.62          1            3             +16.8
routability-driven placement                    2            2             +19.9
same, at 0.9 of the routing target              2            6             +11.1
HB delay cells for hold, all near ends padded   5            11            -39.9
M6 straps spread like those of M5               2            3             +19.5
missed-only hold padding behind the tree too    3            3             +20.0
a full global route after the repair            2            3             +18.0
port registers pulled from over 10 um, not 40   3            3             +16.9
=============================================== ============ ============= =========

The full global route after the repair left hold at FF at -0.7 ps, and a full
route that ignores timing left 2 edges with -41.4 ps of setup. Routability-
driven placement found its routing estimate within target and changed
nothing. Density 0.55 routed with +32.2 ps of setup but 3% more wire. None
of these went into the flow. Route-7 traced both edges to the scan flops that
stand side by side in the band (``route-7.rst``).

The whole sign-off run on this layout is recorded in ``signoff-4.rst``.
