release-3: release 1.1 signed off
=================================

Release 1.1 is the layout of release 1.0 with ECO 1, rebuilt from a clean
checkout as release-2 describes (ECO DEF SHA-256 c86c736659cb0cb5...). In
release-2 every check passed except ``mutants``, whose testbench build was
killed for memory. This record covers the three runs that followed on the
same layout, in the same clean checkout with an empty home.

The mutant check alone
----------------------

``signoff run signoff/tce_eco1.toml --only mutants -j 4 --out
build/signoff-mutants`` (mutants-1) ran with nothing else on the machine, in
29 minutes. The largest compile of the mutant testbench took 19.9 GB. The
check caught 29 of 30 mutants and 20 of 20 in control logic, and failed
only because the pending row that release-2 had left was no longer needed::

  FAIL  mutants      2 of 3 items passed, 1750 s
          fail pending/*: nothing fails under the pending row tce_eco1:mutants: remove the row
          note: survivor 17 (all): .../tce_sram_2p.sv:32: u_fetch.stage_read[1] stuck at 1 at pin ren_in of u_fetch.g_buffer[2].u_sram.u_macro

The survivor is the read enable of reorder-buffer macro 2 held high, the
same survivor as in release 1.0 (design review row V2). Ten mutants fell in
the fetch. The one in the new logic, the reset value of ``push_seen``, was
proved equivalent. The others, among them ``second_tag`` and ``pick_offset``,
were caught by ``hazards`` and ``trap`` (``signoff/mutants-1.txt``). The
pending row was removed in b20ae9c.

The release run
---------------

The first ``signoff run signoff/tce_eco1.toml --release -j 8`` at b20ae9c
was stopped after 31 minutes. Its mutant build was killed for memory again,
although nothing else ran on the machine. At ``-j 8`` the command builds the
mutant testbench beside the netlist simulation and the timing checks, and two
of the testbench's compile units take about 17 GB each, which is more than
the 47 GB of the machine hold together. The run was restarted at ``-j 6``,
as ``make signoff`` runs it, with 24 GB of swap added to the machine as a
margin. The run used at most 3 GB of the swap.

``signoff run signoff/tce_eco1.toml --release -j 6`` (release-3) took 90
minutes and ended with SIGNOFF PASS::

  PASS  frozen       7 of 7 items passed, 450 s
  PASS  mutants      2 of 2 items passed, 3542 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tce_eco1: 31 passed; not applicable: antenna, levels, faults

Every figure is within 2% of those that signoff-9 recorded, and the figures
equal release-2's (``signoff/release-3.txt``).

================================ ==================== ====================
Figure                           release 1.0          release 1.1
                                 (release-1)          (release-3)
================================ ==================== ====================
setup at SS, func                +33.8 ps             +22.9 ps, from
                                                      ``l2r_rsp_valid`` to
                                                      response_tag[4]
hold at FF                       +7.6 ps              +7.6 ps
scan shift setup                 +685.1 ps            +685.0 ps
static IR drop, VDD / VSS        0.74% / 0.81%        0.74% / 0.81%
power on the workload            171.7 mW             171.9 mW
coverage, lines / branches       99.7% / 98.4%        99.7% / 98.4%
mutants, all / control           29 of 30, 20 of 20   29 of 30, 20 of 20
cells_added / resized / moved    --                   737 / 0 / 0
nets_rerouted                    --                   1,599
================================ ==================== ====================

The hand-off set
----------------

``make handoff FLOW_RUN=eco1 HANDOFF_REPORT=build/signoff/tce_eco1/report.json``
then built the set from the ECO layout. Its checks passed: the timing models
at SS, TT and FF against the block's own port slacks within 10 ps, the
abstract, the six hand-off SDC files, the floorplan and routed pin order
checks (26 of 26, with 22,974 scan flops in 64 chains of 266 to 390 flops)
and the interface table. ``make handoff-selftest`` passed 4 of 4. The manifest
(``release-3-manifest.txt``) has the state signed off, names the ECO folder
and layout run ``eco1`` and the release run's report with the release bars,
and lists the DEF c86c736659cb0cb5... that the run judged. It was written at
af5e9f5. Its two commits after b20ae9c add the release bars to the
manifest's sign-off line, and make the ECO run's floorplan check read the
ECO's final DEF. Until then that check had read the release's placed DEF,
which the ECO run shares, and so had counted the chains of release 1.0
(22,891 flops, at most 363 a chain).

Port slack on the ECO layout, from ``reports/interfaces.txt``, moved only on
the L2 read channel, where the new logic sits:

=================== ======== =============== ===============
Interface           Budget   release 1.0     release 1.1
=================== ======== =============== ===============
tile ports          280 ps   +91.9 ps        +91.6 ps
switch commands     280 ps   +59.3 ps        +61.0 ps
hazard lookup       300 ps   +66.1 ps        +69.2 ps
L2 write channel    350 ps   +62.1 ps        +63.6 ps
L2 read channel     350 ps   +64.7 ps        +23.4 ps
AXI4-Lite           600 ps   +174.6 ps       +174.9 ps
=================== ======== =============== ===============

What was not run
----------------

``make signoff`` was not run as one command from a clean checkout. The drc
check with four other seeds on this layout passed (``drc-2.rst``). Paths
through the macros rest on their typical-only timing views and are
estimates.
