ECO 2: format writes at the end of an engine reset
==================================================

ECO 2 changes the engine's copy of the ``full`` bits so that a CTX_CTRL
write with bit 31 stands in whichever cycle around an engine reset it is
taken. It also keeps the staged-latency assertion of ``tce_restore`` off
until its history lies after a reset. The change is made as a functional ECO
on the layout of release 1.1 (the layout of ECO 1), and release 1.2 is that
ECO layout. Since release 1.3 the change is part of the RTL, which a new
run lays out, so the ECO's patches and scripts in ``eco/eco2`` are no longer
part of the build. They run at commit 6918c8a, where ``make signoff``
rebuilds all three layouts and judges release 1.2.

No port, pin, width or clock changes. The Interface page gives the register
writes around an engine reset in its section Register writes around an
engine reset, and the Specification gives the crossing in its section Clocks.

The RTL change
--------------

The patch ``eco/eco2/rtl.patch`` changes three files:

* ``tce_status``: while the engine is in reset, and the control domain is
  not, a ``set_full`` pulse (``ctx_write`` with ``write_full``) writes its
  value over the reload of the named context's ``full`` bit from the control
  copy. The control copy takes the write only at the control edge that ends
  the pulse, and the engine's last reloads can come before that edge when the
  engine leaves reset one or two cycles after the write is taken.
* ``tce_regs``: the comment on the control copy says how the two copies
  share the write.
* ``tce_restore``: the check that a staged read reaches ``rest_data`` five
  cycles later is disabled until five edges after a reset, through a history
  register that only the assertion reads. The other assertions of the RTL
  compare registers of one cycle and are unchanged.

The assertion change leaves the synthesized netlist unchanged: the RTL of
release 1.1 with only the ``tce_restore`` change synthesizes to a netlist
that is byte for byte the netlist of release 1.1 (79,872 cells). The whole
patched RTL synthesizes to 81,110 cells with 26.5% SLVT, a different
optimum of the same tool run for a change of 16 flops. That netlist is only
the reference for equivalence and gate-level simulation. The layout is the
released one with the patch, and the SLVT share of the layout is checked.

The testbench
-------------

The patch ``eco/eco2/tb.patch`` adds the cases to the runs ``reset_eng`` and
``reset_ctl``, so the bench keeps its twelve runs. The Testbench page
describes them in its section The testbench of ECO 2.

The netlist change
------------------

The added logic is the module ``tce_status_eco2``
(``eco/eco2/tce_status_eco2.sv``), synthesized on its own with the block's
libraries against the arrivals of the released nets (``budgets.sdc``). It
reads the registers ``ctx_write``, ``write_full``, ``write_ctx`` and
``write_data[1]`` of ``tce_regs``, the third stages of both reset
synchronizers and ``scan_mode``, and recovers the two resets as
``tce_reset_sync`` does. Its 16 outputs drive the D inputs of the 16 flops
of ``full_bits``, each a choice between the pulse's value and the flop's
released next-state net. The module synthesizes to 67 cells and no flop.

Each released register output that the module reads is read through a
buffer beside its driver, 10 buffers, so the patch adds one short load to
it. The released next-state nets lose their flop and feed only the patch.
The sign-off configuration bounds the ECO's own figures as follows.

================== ======== =================================================
Figure             Bound    Derivation
================== ======== =================================================
``cells_added``    84       67 cells of the module, 10 buffers that read
                            released nets, and at most 7 (10% of the module)
                            from the repair
``cells_resized``  0        every released cell is held during the repair
``cells_moved``    0        every released cell is locked during placement
``nets_rerouted``  220      twice the nets that the ECO touches: the nets of
                            the 84 new cells and the 26 released nets that
                            they read or take over, since the router may
                            reroute as many nets again around them
================== ======== =================================================

Timing
------

=================================== =========================================
Path                                In the released paths
=================================== =========================================
control registers to ``full_bits``  one engine period from ``clk_ctl`` to
                                    ``clk_eng``, as the released path of the
                                    pulse; a decode of ``write_ctx`` and a
                                    2-to-1 choice
released next state to              one 2-to-1 choice in front of each flop
``full_bits``
=================================== =========================================

The layout change
-----------------

The ECO is a scripted stage on the routed database of release 1.1
(``eco/eco2/eco.tcl`` and ``eco/eco2/finish.tcl``). Each buffer is placed
beside the register that it reads, each choice beside the flop that it
drives, and the decode between them, with every released cell locked. The
new logic is then sized and buffered where timing asks for it, on estimated
wires, with every released cell and net held, and each touched net is routed
again after an incremental global route. The fillers that no new cell
displaced are put back and the gaps filled, and the layout is extracted,
streamed to GDS and written as views by the flow's own stages. The ECO keeps
ports, pins, pin order, outline, scan chains, the placement of every
released cell and the clock tree.
