route-7: scan flops kept apart in the south band
================================================

Route-7 is layout run ``main`` on the frozen RTL (0e65e34) with the flow of
273e76c. It looked again at the two gcell edges that route-6 left over the
adjusted capacity of global routing, and is the first layout with no edge
over capacity before detailed routing.

The south band carries the wide data between the tile field and the L2 field.
In route-6's detailed routes, 1,344 nets cross the band horizontally at
x = 176.4 um (362 segments on M2, 618 on M4 and 432 on M6). The drain's
512 bits run east to the L2 pins and the fetch's 512 bits west to the restore
ports, so at least 1,024 of them must cross any line between the two fields.
The band therefore carries little more than the floorplan makes it carry, and
global routing ends within a track or two of the capacity of its tightest
edges.

Those edges held scan flops. The band holds about 10,200 flops (the drain
FIFO alone 4,000), and both edges of route-6, like the edge that the first
trial below left, had flops side by side in their gcells. The LEF of a scan
flop blocks three of the seven M2 tracks of its row over most of its 1.35 um
width, and its D pin is on a fourth::

  gcell (181.8, 29.1)  u_tracker.zero[71] SDFHx1, rebuffer25156 BUFx12f
  gcell (176.1, 39.3)  u_snapshot.saved_in_use[93] SDFHx1, saved_zero[90] SDFHx1
  gcell (141.4, 25.7)  u_drain.g_group[3].g_entry[3] q[4] and q[8], SDFHx1

The flow now keeps one free site on each side of every scan flop in every
placement step (``flop_padding_masters`` and ``flop_padding_sites`` in
``flow/settings.tcl``). With fewer flops in each gcell of the band, the first
route leaves 1 edge over, on M6 over the macros of column 8, and the
incremental route of the repairs leaves none. The flow now also logs the
count after each route and keeps the first route's report apart
(``congestion_first.rpt``), because a route that leaves no edge over capacity
wrote the markers of the first route into its own report again.

======================================== ============== ==============
Figure                                   route-6        route-7
======================================== ============== ==============
global-route overflow, first route       2              1
global-route overflow, before detailed   2              0
routing
die above 100% of what detailed          6.1%           4.3%
routing fills with ease
router violations                        0              0
antenna violations                       0              0
setup, SS func (ps)                      +33.6          +31.6
hold, FF func (ps)                       +10.1          +10.1
setup, SS shift (ps)                     +679.3         +684.8
slew, load or fanout misses at SS,       0              0
``scan_en`` free
hold buffers                             9,534          9,416
wire length (um)                         1,212,309      1,229,460
largest clock pin slew, TT (ps)          53.1           37.9
cells and macros (um2)                   31,558         31,515
======================================== ============== ==============

The figures are the flow's own extraction. Port registers arrive within
-9.5 to +8.8 ps of the mean of ``clk_eng`` at SS and within -4.2 to +1.0 ps
of ``clk_ctl``. The floorplan check passes 21 of 21 items, and the project's
checks pass 6 of 6 (SLVT 4.2% of the cells, straps at most 15.8% of a layer's
tracks). The worst setup path at SS runs from the snapshot's zero-row register
to its saved zero flags, and the worst hold path at FF between two entries of
a drain FIFO group.

These changes were tried on the same netlist before it, and none went into
the flow. The first three change the placement, the rest only the global
routing stage. Setup is at SS on the global routes after their repair.
Three trials (marked 7) ran on 7 threads instead of 8, so their routes are not
exactly those that 8 threads give.

=============================================== ============ ============= =========
Change on top of route-6's flow                 first route  before        SS setup
                                                             detailed      (ps)
                                                             routing
=============================================== ============ ============= =========
none (route-6)                                  2            2             +19.9
M6 strap pairs at a 10.8 um pitch, not 5.4      4            8             +3.6
south band 46.3 um high, not 42                 4            15            +19.0
drain FIFO and pulled port registers held, the  11           not routed    -278.1
rest placed again around them                                              before
                                                                           repair
nets over 60 um wide that touch the band kept   1            1             +19.4
on M5 to M7
same, on M4 to M7                               3            5             +19.4
same, nets over 40 um (7)                       1            2             +18.6
same, every net over 60 um                      6            8             -72.7
M5 to M7 for long band nets and 20% of M2 held  3            5             +19.9
back, not 25% (7)
cells beside each edge still over padded and    2            1             +19.7
legalized again, 3 rounds
cells cleared from each such edge by a          2            2             +19.7
blockage, 3 rounds
padding of 2 sites within 2 um, 3 rounds (7)    2            5             +19.7
one free site beside every scan flop (route-7)  1            0             +20.8
=============================================== ============ ============= =========

The results swing by several edges for small changes, so a single trial
judges a change only roughly. The padding of the flops was kept because it
acts on the cause found above and also lowered the share of the die that asks
for more than detailed routing fills with ease, from 6.1% to 4.3%, where the
other trials left it at 4.5 to 9.8%. It also raises the cell density of the
rows by about a site for each flop, which the placement at a target density of
0.62 absorbs. The static IR drop of the spread M6 straps was not checked,
because the trial already routed worse.

The whole sign-off run on this layout is recorded in ``signoff-5.rst``.
