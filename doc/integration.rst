Integration
===========

Sindoro-TCE is delivered as one hard block that sits beside the core's matrix
unit, with its wide ports on the south edge toward the tile file and the L2
interface. This page lists what the chip and software must provide. The port
behaviour is specified in the Interface page, and the sizes and budgets in the
Specification.

Clocks and resets
-----------------

You must provide ``clk_eng`` at 1.4 GHz and ``clk_ctl`` at 700 MHz, divided by
two from ``clk_eng`` so that each rising edge of ``clk_ctl`` falls on every
second rising edge of ``clk_eng``. The block times the two as related clocks
with single-cycle crossings, so their edges must be aligned at the block pins.
Any skew between the two pins must fit in the 21 ps setup and 8 ps hold
uncertainty.

``rst_eng_n`` and ``rst_ctl_n`` are active low and may be asserted and released
at any time, together or alone. Each must be held for at least four cycles of
its clock, and the clock must run while it is asserted. The block synchronizes
both edges itself, so you need no synchronizer outside.

The L2 side of the write and read channels must be reset with ``rst_eng_n``.
The L2 then drops all uncommitted beats, credits and outstanding tags of the
engine, which restarts empty.

In scan test, drive ``scan_mode`` high to hold both internal resets inactive and
``scan_en`` high to shift. Both clocks are then timed at 200 MHz. In functional
use both pins must be 0.

Tile file and core
------------------

The tile file must meet these rules:

* It returns each row requested on ``snap_rd_row`` exactly two cycles later,
  with the data as it stood in the request cycle. It cannot stall the
  snapshot.
* It writes each slice enabled on ``rest_we`` at the end of the cycle. It
  cannot stall the restore.
* It keeps ``rest_poison`` with the slice, so that the core reports an error
  when the slice is read.

The core's issue logic must meet these rules:

* It presents one lookup a cycle at most, and reads ``haz_stall`` for it two
  cycles later.
* After a stall, it replays from the stalled lookup. The two lookups presented
  after it are stalled too and must be replayed.
* It never drops a lookup that was not stalled.
* It marks a write that replaces whole slices with ``haz_overwrite``, and a
  write of zeros with ``haz_overwrite`` and no ``haz_write``.
* It names the context in the tile file as ``sw_out_ctx``.

L2
--

On the write channel, the L2 returns one ``l2w_credit`` for each beat, with the
beat's ``l2w_id`` on ``l2w_credit_id``, when the beat is committed. A read
accepted after that cycle must return the beat's data. Credits may come in any
order. The engine keeps at most 128 beats uncommitted and sends one beat a
cycle while each beat is committed within 127 cycles.

On the read channel, the L2 returns one response for each accepted request,
at least one cycle later and in any order, with the request's tag. The
response channel has no ready and cannot be held back. The engine keeps at
most 128 reads outstanding and fetches one beat a cycle while the round trip
stays within 127 cycles.

The L2 must keep the poison of a beat written with ``l2w_poison`` and return
``l2r_rsp_err`` when it is read.

Pin order
---------

The wide interfaces are on the south edge, in this order from west to east.
Bits within a group are in increasing order. The pins alternate between M3 and
M5, starting with M3 at the west end, and are spread evenly along the core,
97.1 nm apart on average in run main.

=============== ===============================================================
Field           Pins, west to east
=============== ===============================================================
tile columns    for c = 0 to 15, ``snap_data[64c+63:64c]``, then
                ``rest_data[64c+63:64c]``
control         the other ports of the ``snap_``, ``rest_``, ``sw_``,
                ``haz_``, ``l2w_`` and ``l2r_`` groups, one group after the
                other in that order, and within a group in the order in which
                the top module declares them
L2 bytes        for b = 0 to 63, ``l2w_data[8b+7:8b]``, then
                ``l2r_rsp_data[8b+7:8b]``
=============== ===============================================================

The north edge holds the other 246 pins. Each ``scan_in`` and ``scan_out`` pin
stands over its chain, spread along the edge. ``scan_en`` and ``scan_mode``
are about 4 um west of the middle, and ``rst_eng_n``, ``clk_eng``, ``clk_ctl`` and
``rst_ctl_n`` are at the middle in that order. The trap and interrupt pins
are at 74% of the core width from the west, and the AXI4-Lite pins from 78%.

The floorplan stage places the pins from the port names of the netlist, and
the floorplan check compares the placed layout with the same order. Every pin
position and layer is in the DEF and the LEF abstract of the hand-off.

Power
-----

The block uses M1 to M7 and has no shape or via above M7. Its grid has VDD and
VSS straps on M7 across the whole block, and the top level must connect to
them over the block. The static IR drop of the block is signed off at 3% of
the supply, measured from its M7 straps. The drop in the chip's grid above
the block adds to it, so the chip's budget must leave room for it.

Hand-off views
--------------

``make layout`` builds the block from floorplan to GDS in ``build/flow/main``
and writes the hand-off views to ``build/flow/final``. The views of the
hand-off must come from a run that passes sign-off. The views of run main
(route-7, frozen RTL 0e65e34, flow 273e76c) are built from the layout that
signoff-5 passes. The block's outline is 318.6 by 159.3 um (50,753 um2), and it stays fixed
from the RTL freeze on.

=========================== ===================================================
File                        Content
=========================== ===================================================
``tce_top.gds``             routed layout merged with the cell GDS of the
                            kit. The macros are kept as their abstracts,
                            because the kit has no layout for them.
``tce_top.def``             routed layout with every pin, its layer and
                            position
``tce_top.lef``             abstract with pins and obstructions
``tce_top_ss.lib``,         timing model of the block in functional mode, at
``tce_top_tt.lib``,         SS, TT and FF. Each corner is written in a session
``tce_top_ff.lib``          of its own, so no other corner's delays reach it.
``tce_top.v``               Verilog netlist of the routed block, scan chains
                            included
``tce_top.spef``            parasitics of the routed block
``tce_views.sdc``           functional constraints that the timing models were
                            written with, without driving cells
=========================== ===================================================

The SDC of the views leaves out driving cells because a driving cell would be
counted into every arc of the timing model. You give the real drivers at the
top level. Note that it reads the port budgets through a Tcl file of the
sign-off command's installation, so it can be read as it is only where that
command is installed.
The scan shift constraints are in ``constraints/tce_shift.sdc`` and are not
copied to the views.

Software
--------

At start-up, and after each control reset, software must write the base and
enable bit of each context it uses and then set ``table_valid`` in CONTROL.
``sw_ready`` stays low until then. A rewrite of CTX_CTRL without bit 31 leaves
the context's ``full`` bit as it was, so you can rewrite the table without
knowing the saved formats.

An engine reset sets ``context_lost`` in STATUS, also at power-up, so software
clears it once at start. When it is set later, read LOST. Every context marked
there has lost its newest image and has been disabled. Its save area in L2 is
older than its last use, and the context must be given a new image or
discarded. Clear LOST by writing 1 to its bits. Before the core uses its matrix
unit again, issue a RESTORE of the context that it runs, so that the engine's
running context and ``trap_ctx`` match the core's.

When a lookup traps, write a save-area base for ``trap_ctx`` and set its enable
bit. For the running context this also enables its matrix state, and the
stalled lookup then passes.

Before you issue RESTORE, make sure that the newest image of the running
context is in a staging slot or complete in L2, because RESTORE drops the tile
file and does not save it.

Before you move a context to another core, or reuse its number for another
context, issue FLUSH for it. For the running context, issue SAVE first. The
FLUSH ends with the context complete in L2 and its slot free, so the engine cannot
restore it later from an old staging copy. Then read its CTX_CTRL. The
``full`` bit records the format of the save area and must move with the base.
On the new engine, write the base and then CTX_CTRL with bit 31 set and the
``full`` bit as read. A fetch with the wrong ``full`` bit reads the save area in
the wrong format.
