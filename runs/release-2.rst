release-2: release 1.1 from a clean checkout
============================================

Release 1.1 is the layout of release 1.0 with ECO 1. It was built and judged
in a fresh clone of the project with an empty ``build/`` and an empty home:

1. At 899824b, ``make kit``, ``make synth``, ``make eco-source eco-synth
   eco-patch`` and ``make eco-layout`` rebuilt the kit, release 1.0's
   synthesis and layout (run ``main``, DEF SHA-256 f7634d1c...43f95aa903,
   equal to release-1's), the patched copies and their synthesis, and the ECO
   stage with its extraction, GDS and views (run ``eco1``), in 17 minutes.
2. At 1485bfb, which carries the ECO fix of 7c2508c and the figures that
   signoff-9 recorded, ``make eco-layout`` ran the ECO stage again, and its
   DEF (SHA-256 c86c736659cb0cb5...) equals the one built in the working
   checkout.
3. ``signoff run signoff/tce_eco1.toml --release -j 8`` judged that layout,
   without ``--record``, so that its ``record`` check compared every figure
   with ``runs/signoff.csv`` (release-2).
4. ``make handoff FLOW_RUN=eco1
   HANDOFF_REPORT=build/signoff/tce_eco1/report.json`` at 7610846, which
   changes only the manifest script, is the next step, and was not run,
   because release-2 did not pass.

Results
-------

``signoff run --release`` took 77 minutes and ended with SIGNOFF FAIL: 30
checks passed, ``antenna``, ``levels`` and ``faults`` were not applicable,
and ``mutants`` failed because its mutant testbench build was killed for
memory (``c++: fatal error: Killed signal terminated program cc1plus``),
while another layout job ran on the machine. The same happened in signoff-9.
The mutant check has therefore not judged the patched design, and
``signoff/pending`` lists it. Release 1.1 is not signed off, and the hand-off
set of step 4 was not built.

Every other check passed on the ECO layout, among them ``frozen`` (7 of 7:
ports, pins, pin order, outline, placement and clock tree kept, 83 new sinks
excepted), ``goals`` (cells_added 737 of at most 774, cells_resized 0,
cells_moved 0, nets_rerouted 1,599 of at most 2,060), ``equiv`` and ``rtl``
against the patched RTL, ``bench`` (snapshot 64, drain 128, staged restore 64,
hazard latency 2), ``gatesim``, ``coverage`` (99.7% of lines, 98.4% of
branches), ``electrical``, ``drc`` (default draw of 103 windows), ``lvs`` and
``record``, with every figure within 2% of signoff-9's.

================================ ==================== ====================
Figure                           release 1.0          release 1.1
                                 (signoff-8)          (release-2)
================================ ==================== ====================
setup at SS, func                +33.8 ps             +22.9 ps, from
                                                      ``l2r_rsp_valid`` to
                                                      response_tag[4]
hold at FF                       +7.6 ps              +7.6 ps
scan shift setup                 +685.1 ps            +685.0 ps
static IR drop, VDD / VSS        0.74% / 0.81%        0.74% / 0.81%
power on the workload            171.7 mW             171.9 mW
coverage, lines / branches       99.7% / 98.4%        99.7% / 98.4%
================================ ==================== ====================

What was not run
----------------

``make signoff`` was not run as one command: release 1.0's half ran as
signoff-8 in a checkout of 0ff2166 with the rebuilt layout, and the ECO's
whole run with ``--record`` (signoff-9) ran on the working checkout's layout
before 7c2508c, where it failed on the electrical and mutants checks (see
``eco-1.rst``). The drc check alone with other seeds was not run on the ECO
layout, and neither was the hand-off. The paths through the macros rest on their typical-only timing views
and are estimates.
