route-4: where global routing still overflows
=============================================

Route-3 reached detailed routing with its global routes over the adjusted
capacity on 131 gcell edges (160 after the first route, before repair). The
router then ended with no violation, but the flow is meant to start detailed
routing with no overflow. These runs looked for the cause, on the RTL of
0e65e34 and the flow of ab9bd3d with one change at a time. None of them
reached zero. The changes that helped went into route-5, together with the
repair of the ``scan_en`` tree that signoff-2 called for.

The overflow is horizontal, on M2 and M4, and sits in the south band. Of the
edges left after the first route, three quarters lie exactly on the M5 strap
pairs (x = 87.8, 93.2, 98.6 and 104.0 um, every 5.4 um from 1.38 um). Each
pair puts a VDD and a VSS strap 72 nm apart, so both via stacks from the rails
to M5 land in one gcell column, and their M4 pads take two tracks' worth of
capacity at every rail there. The rest is under the middle of the tile field
(x = 90 to 110 um, y under 20 um), where the restore port registers take
their L2 data from buffers beside the reorder buffer, 110 um to the east,
and the reorder buffer's capture registers of macro 0 stand 116 um west of
it.

=============================================== ============ ============= =========
Run (threads)                                   first route  before        SS setup
                                                             detailed      at global
                                                             routing       route (ps)
=============================================== ============ ============= =========
route-3: band 36 um, paired M5 straps (8)       160          131           +9.9
band 42 um (4)                                  87           126           +30.3
routability-driven placement, band 36 or 42 (4) 160 / 87     131 / 126     same
band 42, M5 straps spread 2.7 um apart (4)      17           549           +22.6
same, setup repair on few cells (4)             17           78            +19.6
same, full layout as ``cand1`` (8)              17           78            +19.6
cand1 with 15 ps of hold margin behind the      30           112           +19.5
tree (8)
same, hold repair only where the margin is      30           118           +22.8
missed (8)
cand1, or route-3, with up to 150 rounds of     17 / 160     78 / 131      same
congestion removal (8 and 4)
route-5 with a full global route after the      17           57            +20.4
repair, then a setup repair of few cells (8)
=============================================== ============ ============= =========

More rounds of congestion removal changed nothing: the router stops after
26 rounds in either layout. Spreading the M5 straps evenly (the same straps, VSS midway between two VDD
straps) cleared most of the first route's overflow, as the strap columns
predicted. The strap share on M5 stays at 6.8%. Routability-driven placement
changed nothing: the placer's congestion passes were taken back.

The jump between the first route and the route before detailed routing comes
from the repair on global routes. Setup repair there resized 6,076 cells for
70 failing endpoints; on few cells it resized 387, which took the count from
549 to 78. Hold repair then pads about 2,400 endpoints that are within
0.07 ps of the 10 ps margin. Padding only the missed ends cut those buffers
to 478 but left the overflow where it was, so the incremental reroute after
detailed placement, which starts from about 2,800 overflowed tracks and has
50 passes, is what leaves the rest. A full global route after the repair
brought it to 35, but setup at SS fell to -49.8 ps on the new routes.

The run ``cand1`` went on to GDS with no router or antenna violation, +10.5
ps of setup at SS and +11.9 ps of hold at FF (flow extraction), against +24.4
and +10.5 for route-3. It was first held back, because it does not reach
zero and gives up 14 ps of setup. Once signoff-2 failed on route-3's
``scan_en`` tree and a new layout was needed anyway, its changes were taken
into route-5, which signoff-3 passes with +19.7 ps of setup at SS.

The spread straps, the 42 um band and the setup repair on few cells went into
route-5. Tried on it after its sign-off run, a full global route after the
repair, followed by a setup repair of few cells, brought the count to 57 with
+20.4 ps of setup at global route. That layout was not routed further or
signed off. Next step: start from that change and look at the 57 edges that
remain.
Not tried: sign-off's checks on ``cand1``, and IR drop with the spread
straps.

Route-6 later found the main cause that these runs missed: the buffers and
inverters between each output port register and its pin stayed far along the
south edge after the register was pulled to the pin (``route-6.rst``).
