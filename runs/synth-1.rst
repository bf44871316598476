synth-1: first full-size synthesis
===================================

The first full-size RTL (commit 8af9d19) was synthesized at 714 ps against the
SS Liberty with LVT, RVT and SLVT cells, STAGING_SLOTS = 4.

With the default balanced goal, the estimate missed the clock by 832 ps. The
worst path ran from ``u_fetch.remaining`` to ``u_fetch.pick_offset``, a
find-first search over 128 slices written as a chain of 128 links. Because one
path was out of reach, synthesis relaxed the whole clock and mapped most logic
for area.

The synthesis script was then set to build for speed at high effort, to
rebuild priority searches as trees, and to charge no clock-tree latency of its
own to the ports, since the port budgets count from the mean clock arrival.
The RTL search was later rewritten as a two-level priority encoder (commit
cd392ea).

============================ ============ ==============
Figure                       balanced     speed, trees
============================ ============ ==============
cells (with 44 macros)       73,767       76,198
flops                        22,373       22,373
flops on clk_ctl             not counted  799
cell area (um2)              11,763       12,173
macro area (um2)             14,585       14,585
SLVT share                   1.0%         12.5%
estimated period (ps)        1,546        626
worst slack before repair    -974 ps      -137 ps
============================ ============ ==============

The cell count is within 5% of the planned 80,000 at STAGING_SLOTS = 4, so
the sizing parameter stays at 4. The flop count is above the plan's 17,000 to
21,000 because of the port, ECC, capture and transport stages at their full
widths, the 8-beat drain FIFO and the per-tag state of the fetch.

Not run: hold (synthesis does not time it), and any layout. All slack here is
the synthesis estimate with ideal clocks.
