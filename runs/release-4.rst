release-4: release 1.2 signed off
=================================

Release 1.2 is the layout of release 1.1 with ECO 2. This record covers
``make signoff SIGNOFF_ECO2_ARGS=--release SIGNOFF_CORES=6`` as one command
in a clean clone of 6918c8a, with an empty home and nothing else running on
the machine (24 GB of swap on it as a margin, of which at most 3 GB was
used).

The command
-----------

The command took 101 minutes. It built the seven-layer kit, synthesized the
RTL of release 1.0 and the patched copies of both ECOs, and rebuilt the
layouts of release 1.0, ECO 1 and ECO 2 in 11 minutes. All three DEFs came
out byte for byte those of the working checkout (SHA-256 f7634d1c...,
c86c736659cb0cb5... and a6892e6e3a51dca1...). Synthesis of release 1.0
printed an error that it could not make its stage folder, then wrote the
folder and a netlist equal to the working checkout's, so the message changed
nothing. It did not appear in the working checkout.

The sign-off step, ``signoff run signoff/tce_eco2.toml -j 6 --release``,
took 83 minutes and ended with SIGNOFF PASS::

  PASS  frozen       6 of 6 items passed, 343 s
  PASS  mutants      2 of 2 items passed, 2984 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tce_eco2: 31 passed; not applicable: antenna, levels, faults

Every recorded figure equals the one that signoff-10 recorded
(``signoff/release-4.txt``). The project's checks that the command runs
after it passed: equivalence of the ECO netlist with the patched RTL, SLVT
share, straps, scan, layers, the four-state reset check, the staged-latency
assertion over 225 staged reads, the floorplan checks (21 and 26 items) and
the flow's slack.

================================ ==================== ====================
Figure                           release 1.1          release 1.2
                                 (release-3)          (release-4)
================================ ==================== ====================
setup at SS, func                +22.9 ps             +23.0 ps, from
                                                      ``l2r_rsp_valid`` to
                                                      response_tag[4]
hold at FF                       +7.6 ps              +7.6 ps
static IR drop, VDD / VSS        0.74% / 0.81%        0.74% / 0.81%
power on the workload            171.9 mW             171.9 mW
coverage, lines / branches       99.7% / 98.4%        99.9% / 98.6%
mutants, all / control           29 of 30, 20 of 20   29 of 30, 20 of 20
synthesized cells (reference)    79,872               81,110
cells_added / resized / moved    737 / 0 / 0 (ECO 1)  77 / 0 / 0 (ECO 2)
nets_rerouted                    1,599 (ECO 1)        109 (ECO 2)
================================ ==================== ====================

The mutant that survives is again the read enable of reorder-buffer macro 2
held high (design review row V2).

The hand-off set
----------------

``make handoff FLOW_RUN=eco2 HANDOFF_REPORT=build/signoff/tce_eco2/report.json``
then built the set from the ECO 2 layout in 13 minutes. Its checks passed:
the timing models at SS, TT and FF against the block's own port slacks, the
abstract, the six hand-off SDC files, the floorplan and routed pin order
checks (26 of 26, with 22,974 scan flops in 64 chains of 266 to 390 flops)
and the interface table. The manifest (``release-4-manifest.txt``) has the
state signed off and names the ECO 2 folder. Against the set of release 1.1
the port slacks at SS moved by at most 0.7 ps (L2 read channel +23.4 to
+22.7 ps). The worst path from ``clk_ctl`` to ``clk_eng`` fell from +150.7
to +137.4 ps, into ``u_tracker.armed`` from the control registers whose
outputs ECO 2 now also reads and whose nets it routed again.

What was not run
----------------

``make signoff`` judges release 1.2 only. Releases 1.0 and 1.1 were not
judged again, since their layouts are byte for byte those of signoff-8 and
release-3. The DRC deck read the 103 windows of its default draw.
