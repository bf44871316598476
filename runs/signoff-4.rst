signoff-4: whole sign-off run on route-6
========================================

The whole ``signoff run signoff/tce.toml -j 6 --record`` ran on layout run
``main`` of route-6 (RTL 0e65e34, testbench 63cab5a, flow d8e4873) in 90
minutes, with ``signoff/pending`` empty. All 28 checks that apply passed, and
the verdict is SIGNOFF PASS. Its figures replace those of signoff-3 in
``runs/signoff.csv``, and the report lines are in
``runs/signoff/signoff-4.txt``. The project's own checks (``make checks``)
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
equiv, rtl   pass      170 of 74,269 compare points of ``rtl`` rest on random
                       cycles (the ECC decoders' syndrome registers)
electrical   pass      worst slew 260 ps at SS against 320 ps, in both modes
slack        pass      setup +54.9 ps at SS (a drain group's read select to
                       its output register), hold +7.8 ps at FF (a snapshot
                       write register to a staging macro's data input)
clocks       pass      port registers within 10.0 ps (``clk_eng``) and 1.6 ps
                       (``clk_ctl``) of the mean at SS, clock pin slew 32.0 ps
                       at TT
ir           pass      1.00% on VDD, 1.20% on VSS against 3%
power        pass      171.2 mW on the workload at TT
drc, routing pass      no marker in the judged rules
lvs          pass      metal traced to every pin; the macros are black boxes
sdc,         pass      the reset pins are timed by ``set_max_delay`` alone
constrained,
exceptions
============ ========= ========================================================

Compared with signoff-3 on route-5, setup slack at SS rose from +19.7 to
+54.9 ps, since no port net runs out along the south edge and back any more.
Hold at FF fell from +11.6 to +7.8 ps. Hold repair now pads only the ends
that miss the flow's 10 ps margin, so more ends sit just above it, and the
worst of them is a staging macro input whose hold comes from the macro's
typical-only view. The drop on VDD rose from 0.74% to 1.00%, with its worst
point at a clock buffer in tier A (x = 71.5, y = 59.1 um), and on VSS from
1.12% to 1.20%.

Not judged by this run: the global-route overflow before detailed routing (2
tracks, see ``route-6.rst``), which is not a sign-off check. Paths through
the macros are estimates, since their timing views are typical only.
