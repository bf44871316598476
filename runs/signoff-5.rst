signoff-5: whole sign-off run on route-7
========================================

The whole ``signoff run signoff/tce.toml -j 6 --record`` ran on layout run
``main`` of route-7 (RTL 0e65e34, testbench 63cab5a, flow 273e76c) with
``signoff/pending`` empty. All 28 checks that apply passed, and the verdict
is SIGNOFF PASS. Its figures replace those of signoff-4 in
``runs/signoff.csv``, and the report lines are in
``runs/signoff/signoff-5.txt``. The project's own checks passed 6 of 6 on the
same layout, and the floorplan check 21 of 21. A local ``make ci`` on the
commit before this record passed 13 of 13 steps.

============ ========= ========================================================
Check        Result    Figures and notes
============ ========= ========================================================
slack        pass      setup +50.6 ps at SS (``snap_data[983]`` to its port
                       register), hold +7.0 ps at FF (a snapshot write
                       register to a staging macro's data input, a
                       typical-only estimate)
clocks       pass      port registers within 7.8 ps (``clk_eng``) and 3.1 ps
                       (``clk_ctl``) of the mean at SS, clock pin slew 31.7 ps
                       at TT
electrical   pass      worst slew 241 ps at SS against 320 ps
ir           pass      0.74% on VDD, 0.81% on VSS against 3%
power        pass      171.5 mW on the workload at TT
coverage     pass      99.7% of lines, 98.3% of branches
mutants      pass      28 of 30, 20 of 20 in control logic (the same two
                       survivors as before)
others       pass      bench, gatesim, equiv, rtl, crossings, drc, routing,
                       lvs, grid, macros, placement, sdc and the rest
============ ========= ========================================================

Against signoff-4 on route-6, setup fell from +54.9 to +50.6 ps and hold at
FF from +7.8 to +7.0 ps, still 3 ps under the flow's own 10 ps margin at the
same kind of path, whose macro side rests on a typical-only view. IR drop fell
from 1.00% and 1.20% to 0.74% and 0.81%.
