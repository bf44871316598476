ECO 1: no read for a granted slice
==================================

ECO 1 changes the fetch of release 1.0 so that it issues no L2 read for a
slice whose pending bit has been cleared by an overwrite grant. The change is
made as a functional ECO on the routed database of release 1.0, and release
1.1 is that ECO layout. Since release 1.3 the change is part of the RTL,
which a new run lays out, so the ECO's patches and scripts in ``eco/eco1``
are no longer part of the build. They run at commit 6918c8a, where ``make
signoff`` rebuilds releases 1.0, 1.1 and 1.2.

The fault
---------

The fetch's decide stage checks the pending bit of a slice through the
scoreboard's query port, allocates a tag, and pushes the read into a request
queue of two entries, so that ``l2r_req_ready`` only pops the queue. Nothing
checks the pending bit again while the read waits there. An overwrite
granted in that time leaves the read in the queue, and the L2 then returns a
beat that the restore port drops by its version. The read costs a beat of L2
bandwidth and a reorder-buffer entry, and it breaks the rule that no L2 read
is issued for a slice that is no longer pending.

The testbench found it in ``workload`` with seed 5 at two staging slots. An
overwrite of tile 0 presented in cycle 5189 was stalled, and its replay,
presented in cycle 5198, was granted in cycle 5199. The read of slice 5 had
been decided before the grant and waited as the second entry of the queue.
It first appeared on ``l2r_req_addr`` in cycle 5202, three cycles after the
grant, one more than assumption 13 of the Testbench page allows. The same
fault appears at four slots whenever the L2 holds ``l2r_req_ready`` low.

The change at the ports
-----------------------

A request on the L2 read channel can now be withdrawn: ``l2r_req_valid``
falls without a transfer when the slice of the waiting request is no longer
pending. For an overwrite presented in cycle n, the grant is made in cycle
n+1, a read of the slice can still transfer in cycle n+2, and it is withdrawn
from cycle n+3 on. The address and tag stay unchanged while
``l2r_req_valid`` is high, as before, and the header read is never
withdrawn. No port, pin, width or clock changes. The Interface page gives the
rule, and the integration notes say what the L2 must accept.

The RTL change
--------------

The change is in ``tce_fetch``, with two lines in ``tce_scoreboard`` and
``tce_top`` that bring the scoreboard's 128 pending bits to the fetch. It is
the patch ``eco/eco1/rtl.patch``.

=========================== ====================================================
Register or signal          Function
=========================== ====================================================
``push_seen``,              a push of the last cycle and the slice that the
``pushed_tile``,            decide stage held then, one-hot by tile and row;
``pushed_row``              a push settles late, behind the scoreboard query,
                            so the entries take it a cycle later
``newest_tile``,            one-hot tile and row of the newest and the older
``newest_row``,             push; the queue always holds the newest one or two
``older_tile``,             pushes, so a push shifts the newest entry to the
``older_row``               older one
``newest_live``,            cleared in reset, set by a push, and then ANDed in
``older_live``              every cycle with the slice's pending bit (or with
                            ``header_waiting`` for the header)
``head_live``               the older entry's flag when the queue holds two
                            requests, else the newest one's
``l2r_req_valid``           queue not empty and ``head_live``
``request_taken``           ``l2r_req_ready`` while the head is live, otherwise
                            an empty withdrawn-tag register
``withdrawn_full``,         a withdrawn head is popped into this register of
``withdrawn_tag``           one tag, which passes the tag to the response
                            register in the next cycle without an L2 response
``response_valid``,         set by a real response or by the withdrawn-tag
``response_tag``,           register, with that register's tag and no error
``response_error``
=========================== ====================================================

The pending bits of the held and the pushed slices are found side by side,
each as an AND-OR of the 128 bits with the one-hot tile and row, and the
push only chooses among the results. The in-order release then passes a
withdrawn slice like any fetched one: it reads the slice's reorder-buffer
entry, which still holds the last beat that the L2 returned into it, sends it
with the version that the decide stage recorded, and frees the tag. The
scoreboard refuses that write, because the grant cleared the pending bit and
incremented the version, and the bit stays clear until the next switch-in,
which cannot come before ``sw_done``. The fetch ends when every tag has been
freed, as before.

The netlist change
------------------

Synthesis keeps register names and polarity but not the names of
combinational nets, so the ECO finds its connections through registers and
ports. The added logic is the module ``tce_fetch_eco1``
(``eco/eco1/tce_fetch_eco1.sv``), synthesized on its own with the block's
libraries against the arrivals of the released nets (``budgets.sdc``). It
recovers the push from the next-state net and the output of
``issue_count[0]``, which increments exactly on a push, and the reset from the
synchronizer's third stage and ``scan_mode``, as ``tce_reset_sync`` does.
Then:

* the loads of ``l2r_req_ready`` are moved to ``request_taken``, and the
  port gets a buffer of its own in front of the new logic;
* the output buffer of ``l2r_req_valid`` is driven by its old net ANDed with
  ``head_live``;
* the D inputs of ``response_valid``, ``response_tag`` (7 flops) and
  ``response_error`` are driven by new logic from their old nets.

The module synthesizes to 570 cells, 83 of them flops, 72.4 um2, in a block
of about 100,000 cells. The flops become scan flops and join three chains of
``clk_eng`` of 362 flops each, after fetch flops whose outputs have more than
100 ps to spare, and the chains then hold 389 and 390. Equivalence is proved between the ECO netlist and the
patched RTL, and sign-off compares the ECO netlist with the synthesis of the
patched RTL.

Each released net that the module reads and that keeps released loads is
read through a buffer beside its driver, so the patch adds one short load to
it: the 128 pending bits, 7 bits of ``decide_slice``, 7 of ``l2r_req_tag``,
``header_waiting``, the output and next state of ``issue_count[0]``, the
synchronizer's third stage and ``scan_mode``, 147 buffers. The queue count is
read directly, because ``l2r_req_valid`` has no time for a buffer. The
sign-off configuration bounds the ECO's own figures as follows.

================== ======== =================================================
Figure             Bound    Derivation
================== ======== =================================================
``cells_added``    774      570 cells of the module, 147 buffers that read
                            released nets, the port buffer of
                            ``l2r_req_ready``, and at most 56 (10% of the
                            module) from the repair
``cells_resized``  0        every released cell is held during the repair
``cells_moved``    0        every released cell is locked during placement
``nets_rerouted``  2,060    twice the nets that the ECO touches: the nets of
                            the 774 new cells, about 170 released nets that
                            they read or take over, the clock leaves of the
                            83 new flops and 3 broken chain links, since the
                            router may reroute as many nets again around them
================== ======== =================================================

Timing
------

================================= ===========================================
Path                              In the released paths
================================= ===========================================
pending bits to the live flags    none; one engine cycle through an AND-OR of
                                  128 bits and a 2-to-1 choice
``issue_count[0]`` next state to  none; an XOR and an AND into one flop
``push_seen``
live flags to ``l2r_req_valid``   an AND in front of the output buffer, from
                                  registers, within the L2 output budget of
                                  350 ps
``l2r_req_ready`` to the queue    one AND-OR in front of the pop logic, within
                                  the L2 input budget of 350 ps
old D net of ``response_valid``   a 2-to-1 choice into ``response_tag``, and
to ``response_tag``               an AND into ``response_error``
================================= ===========================================

No path from the pending bits reaches ``l2r_req_valid`` in the same cycle,
and ``l2r_rsp_valid`` reaches no new logic except through the old D net of
``response_valid``.

The layout change
-----------------

The ECO is a scripted stage on the routed database of release 1.0
(``eco/eco1/eco.tcl`` and ``eco/eco1/finish.tcl``). Each new cell is placed
beside the released loads that it drives, or beside the released pins that it
reads, with every released cell locked. Each new flop hangs on the nearest
leaf of the engine clock tree and takes the scan enable net of the nearest
released scan flop, at most two new flops on a net. The new logic is then
sized and buffered where timing asks for it, on estimated wires, with every
released cell and net held. Each touched net is routed again after an
incremental global route, the fillers that no new cell displaced are put
back and the gaps filled, and the layout is extracted, streamed to GDS and
written as views by the flow's own stages. Release 1.0 placed no spare
cells, so base layers change. The ECO keeps ports, pins, pin order, outline,
the placement of every released cell and the clock tree apart from the new
sinks.
