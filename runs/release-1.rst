release-1: release 1.0 from a clean checkout of cea4375
========================================================

Release 1.0 is commit cea4375. It was built and judged in three steps, in a
fresh clone of that commit with an empty ``build/`` and an empty home, on a
machine that had built nothing of the project before:

1. ``make signoff SIGNOFF_CORES=6`` built the kit, synthesized the RTL, ran
   the layout from the floorplan to the GDS and the views (run ``main``), ran
   the whole ``signoff run signoff/tce.toml -j 6`` (signoff-7), and then the
   project's checks.
2. ``signoff run signoff/tce.toml --release -j 6`` judged the same layout
   again, without ``--record``, so that its ``record`` check compared every
   figure with ``runs/signoff.csv`` (release-1).
3. ``make handoff`` gathered the hand-off set from that layout into
   ``build/handoff`` and checked it against the report of release-1.

Results
-------

Both sign-off runs end with SIGNOFF PASS, with 29 checks passed and ``lock``,
``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable.
``signoff/pending`` is empty. The ``record`` check passed 19 of 19 items in
both: every figure equals the one that signoff-6 recorded.
The release run took 89 minutes.

The synthesized netlist has the SHA-256 05c99bb1...f4af77de3 of the frozen
RTL. The rebuilt layout gives the flow's final slacks of route-8 to the last
digit (+29.0 ps setup at SS, +7.5 ps hold at FF, +685.1 ps shift setup), and
sign-off reads the same figures as on signoff-6. The DEF's SHA-256 is
f7634d1c...43f95aa903. The DEF of route-8 was not kept when its machine was
replaced, so byte equality with route-8 is not shown. The project's checks
passed 6 of 6, the floorplan check 21 of 21 on the placed DEF and 26 of 26 on
the routed one, and the flow's slack check passed. ``make signoff`` took 95
minutes, 87 of them in the sign-off command.

``make handoff`` then took 12 minutes. Its manifest gives the state signed
off, RTL commit 8a9820a, flow commit cea4375 and constraints commit a1aec47,
layout run ``main``, and release-1's report with verdict PASS on the same DEF
and GDS, with the SHA-256 of each of the 16 files. A copy of it is
``runs/release-1-manifest.txt``. The checks of the set gave
the figures of route-8 again:

* timing models: 96 of 96 comparisons within 10 ps, the largest 7.74 ps
  (``trap_valid``, setup at SS, the model optimistic);
* abstract: pins equal the DEF's, M1 to M7 closed outside the pins, nothing
  above M7;
* hand-off constraints: all six files read in OpenSTA without a message;
* routed pin order: 26 of 26 items of the floorplan check;
* interfaces: the table of the README (tile ports +91.9 ps setup at SS and
  +10.2 ps hold at FF, all paths +33.8 and +7.6 ps).

``make handoff-selftest`` in the same checkout then passed 4 of 4: each of
these checks failed on its bad input for the expected reason.

The GDS (181.6 MB), DEF, netlist, SPEF and Liberty models stay in
``build/handoff`` and are not committed. The committed abstract and pin order
under ``views/`` equal the ones built, as the ``rebuilt`` check of both runs
shows.

============ ========= ========================================================
Check        Result    Figures and notes (release-1)
============ ========= ========================================================
goals        pass      ``die_area_um2`` 50,753 against at most 50,753, and the
                       four testbench figures
rebuilt      pass      the committed abstract and pin order equal the built
                       ones
record       pass      19 of 19 figures within 2% of ``runs/signoff.csv``
slack        pass      setup +33.8 ps at SS, hold +7.6 ps at FF, shift setup
                       +685.1 ps
clocks       pass      port registers within 8.6 ps (``clk_eng``) and 3.4 ps
                       (``clk_ctl``) of the mean at SS, clock pin slew 31.9 ps
                       at TT
ir           pass      0.74% on VDD, 0.81% on VSS against 3% (estimate, macro
                       power from the stated figures)
power        pass      171.7 mW on the workload at TT, 5.75 mW of it leakage
                       (estimate, typical-only macro views)
coverage     pass      99.7% of lines, 98.4% of branches
mutants      pass      29 of 30, 20 of 20 in control logic; the survivor holds
                       the read enable of reorder-buffer macro 2 high
drc          pass      no marker outside the stock rules on 103 windows
others       pass      bench (12 runs), gatesim on both netlists, equiv, rtl,
                       crossings, routing, lvs, grid, macros, placement,
                       electrical, corners, sdc, constrained and exceptions
============ ========= ========================================================

Report lines of both runs are in ``runs/signoff/signoff-7.txt`` and
``runs/signoff/release-1.txt``.

Not run or not shown
--------------------

* The DRC deck ran on the 103 windows that sign-off draws by default. The
  other draws of ``runs/drc-1.rst`` were not repeated on this rebuild.
* The ``rtl`` check rests on 20,000 random cycles for 178 of its 74,269
  compare points, as on signoff-6.
* ``make ci`` was not run on this machine. The landing CI of cea4375 passed.
