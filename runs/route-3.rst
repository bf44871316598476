route-3: routing on the RTL with the third reset stage
=======================================================

The layout run ``main`` was repeated on RTL 0e65e34, which takes the port
overrides from a third reset stage. Detailed routing stopped with 277 router
violations, and a reroute of the marked nets still left 233. Of the 277, 217
were on M4 at the pins of the two western mirrored reorder-buffer macros
(x = 226.7 and 251.6 um), where the router reported pins hemmed in by supply
wires::

   Violations left: 99 Metal Spacing on M4, 67 Lef58SpacingEndOfLine on M4, 34 Short on M4, ...
     20 at ( 226.64 36.30 ) - ( 226.79 37.41 ): pins or wires hemmed in by obstructions or supply wires

At those two macros an M3 track crossed each 24 nm pin, 7 nm from its outer
end, so the router dropped a via on the pin and grew the pin metal into the
macro, onto the supply stripes 48 nm inside the edge. The two eastern mirrored
macros, whose M3 tracks fall 7 nm and 5 nm outside the pin, and the unmirrored
ones were clean. Mirrored macros now take the M5 track phase that keeps M3
tracks off their pins (commit ab9bd3d). The south band also grew from 30 to
36 um, since global routing overflowed horizontally under tier A and the
reorder buffer.

========================== ============ ============== ============
Figure                     before       band 36 um     both fixes
========================== ============ ============== ============
global-route overflow      315          37             160
router violations          277          224            0
antenna violations         0            0              0
setup, SS func (ps)        not reached  not reached    +24.4
hold, FF func (ps)         not reached  not reached    +10.5
setup, SS shift (ps)       not reached  not reached    +682.8
========================== ============ ============== ============

The slacks are the flow's own extraction. Overflow is counted against the
adjusted capacity (a quarter of M2 and M3 and a tenth of M4 to M7 held back)
after the first global route. After the repair on global routes, just before
detailed routing, it is 131 (see ``route-4.rst``). It is not zero, so the issue's aim of no overflow before detailed routing is
still open, although the router converges to zero violations. The die is
318.6 by 159.3 um (50,753 um2) at 55.97% utilization at the floorplan.
Clock insertion, skew and the port registers are in ``flow/timing.txt``. The
whole sign-off was not run on this layout.
