route-1 and route-2: first routed layouts
=========================================

The flow was extended from placement through the clock trees, repair in both
modes at three corners, global routing with an antenna check, detailed
routing, fill, the GDS merge on the seven-layer technology and the hand-off
views. Detailed routing takes about a minute and a quarter on 8 threads.

The first routed attempts stopped at extraction with shorts between nets
(75 faults, RC extraction refused to keep parasitics). The staging bank seams
and the reorder-buffer channels were too narrow for the wires that cross them,
so the seams and channels were opened (commit 45ae332), and the buffers and
tie cells that stitching left behind each scan output were removed (6324f25).

Before the first tree, ``clk_eng`` reached its flops at 338 ps and ``clk_ctl``
at 155 ps, so control-to-engine paths saw 180 ps of skew. The macros' clock
pins are now hung on the register tree, the two trees are balanced to each
other, and far port registers are pulled to their pins with a buffer at
every port (9be927b).

============================ ============== ==============
Figure                       route-1 (f3e)  route-2 (main)
============================ ============== ==============
RTL                          74edebd        edec58b
setup, SS func (ps)          +32.0          +10.1
hold, FF func (ps)           +10.2          +10.1
setup, SS shift (ps)         +670.2         +671.0
global-route overflow        5,919          231
router violations            0              0
antenna violations           0              0
utilization after routing    64%            64.5%
============================ ============== ==============

Global routing reports overflow against its adjusted capacity (a quarter of
each layer held back) in the south band and at the foot of tier A, but no
gcell edge short of real tracks, and detailed routing converges to zero
violations by its ninth pass.

These slacks come from the flow's own extraction. The whole sign-off run on
route-2 is recorded in ``signoff-1.rst``.
