signoff-3: whole sign-off run on route-5
========================================

The whole ``signoff run signoff/tce.toml -j 6 --record`` ran on layout run
``main`` of route-5 (RTL 0e65e34, testbench 63cab5a, flow cf97156) in 83
minutes, with ``signoff/pending`` empty. All 28 checks that apply passed, and
the verdict is SIGNOFF PASS. Its figures replace those of signoff-2 in
``runs/signoff.csv``, and the report lines are in
``runs/signoff/signoff-3.txt``. The project's own checks (``make checks``)
passed 6 of 6 on the same layout, and the floorplan check 21 of 21.

============ ========= ========================================================
Check        Result    Figures and notes
============ ========= ========================================================
bench        pass      hazard latency 2, snapshot 64, drain 128, staged
                       restore 64
coverage     pass      99.7% of lines, 98.3% of branches
mutants      pass      28 of 30 over all modules, 20 of 20 in control logic
gatesim      pass      22 of 22 items, from seeds 1 to 3 and from all ones on
                       the synthesized and final netlists
crossings    pass
equiv, rtl   pass      172 of 74,269 compare points of ``rtl`` rest on random
                       cycles (the ECC decoders' syndrome registers)
electrical   pass      worst slew 268 ps at SS against 320 ps, in both modes
slack        pass      setup +19.7 ps at SS (``l2r_req_ready`` to a fetch
                       address register), hold +11.6 ps at FF (a scan shift
                       hop between restore port registers)
clocks       pass      port registers within 11.0 ps (``clk_eng``) and 1.7 ps
                       (``clk_ctl``) of the mean at SS
ir           pass      0.74% on VDD, 1.12% on VSS against 3%
power        pass      171.2 mW on the workload at TT
drc, routing pass      no marker in the judged rules
lvs          pass      metal traced to every pin; the macros are black boxes
sdc,         pass      the reset pins are timed by ``set_max_delay`` alone
constrained,
exceptions
============ ========= ========================================================

Compared with signoff-2 on route-3, setup slack at SS fell from +41.0 to
+19.7 ps and hold at FF rose from +8.1 to +11.6 ps. The VSS drop rose from
0.79% to 1.12%, with its worst point at a clock buffer in tier A (x = 100.1,
y = 59.9 um). The VSS straps on M5, which now stand midway between the VDD
straps, are the likely cause. That was not looked into further, since the
drop stays well under 3%. Both fixes of signoff-2 hold: no slew miss on the ``scan_en`` tree, and
the gate-level runs pass from every start.

Not judged by this run: the global-route overflow before detailed routing (78
tracks, see ``route-4.rst`` and ``route-5.rst``), which is not a sign-off
check. Paths through the macros are estimates, since their timing views are
typical only.
