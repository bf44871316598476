signoff-2: whole sign-off run on route-3
========================================

The whole ``signoff run signoff/tce.toml -j 6 --record`` ran to its end on
layout run ``main`` of route-3 (RTL 0e65e34, testbench 870f703, flow ab9bd3d)
in 78 minutes. It passed 26 checks and failed two, gatesim and electrical,
so the verdict is SIGNOFF FAIL. Its figures are the first rows of
``runs/signoff.csv``, and the report lines are in
``runs/signoff/signoff-2.txt``. Two earlier starts of the same run were
stopped after a few minutes, because the crossings and mutants rows in
``signoff/pending`` had become stale and would have failed on their own.

============ ========= ========================================================
Check        Result    Figures and notes
============ ========= ========================================================
bench        pass      hazard latency 2, snapshot 64, drain 128, staged
                       restore 64
coverage     pass      99.7% of lines, 98.3% of branches
mutants      pass      28 of 30 over all modules, 20 of 20 in control logic
crossings    pass      the third reset stage of 0e65e34 cleared the miss of
                       signoff-1
equiv, rtl   pass      173 of 74,269 compare points of ``rtl`` rest on random
                       cycles (the ECC decoders' syndrome registers)
slack        pass      setup +41.0 ps and hold +8.1 ps, the worst over
                       ``func`` and ``shift`` at SS, TT and FF
clocks       pass      port registers within 7.8 ps (``clk_eng``) and 1.4 ps
                       (``clk_ctl``) of the mean at SS
ir           pass      0.76% on VDD, 0.79% on VSS against 3%
power        pass      171.4 mW on the workload at TT, 127.9 mW of it in the
                       macros
drc, routing pass      no marker in the judged rules
sdc,         pass      19 of 19 constrained items; the reset pins are timed
constrained,           by ``set_max_delay`` alone
exceptions
electrical   fail      29 pins over the 320 ps slew limit at SS, up to 350 ps,
                       in both modes
gatesim      fail      the final netlist fails all 11 runs from one of its
                       three random starts (seed 2); the synthesized netlist
                       passes all 22 items
============ ========= ========================================================

Electrical. The failing pins are the scan-enable pins of flops and the
buffers of the ``scan_en`` tree. The tree was built once, at placement, with
the case on ``scan_en`` lifted. Both modes hold ``scan_en`` constant, so the
repairs behind the clock tree and on the global routes never saw its nets,
and the flow's own electrical report held the same case and showed nothing.
The flow now lifts the case for every repair of slew and load and for its
final report, which shows the 78 pins at up to 375 ps on route-3 (its own
extraction) and none on the next layout.

Gatesim. The testbench judged outputs from engine cycle 3. The reset
synchronizers assert through three stages, so from a random start the
control domain keeps old values for up to eight engine cycles, and
``axi_bvalid`` was still high at cycle 3 (``AXI response valid during control
reset``). The testbench now judges from cycle 10. The final netlist's bench,
rebuilt with that change, passes all 11 runs from random starts 1, 2 and 3 (the all-ones start was not
rerun).

The surviving mutants 5 (the column 9 compare of an ECC decoder, for an error
at bit 15) and 17 (the read enable of reorder-buffer macro 2 held high) change
no output under any input. The error injection register can only flip data
bits 0 and 1 of a column, so the correction of the other 62 positions and of
the check bits cannot be reached from the ports, and the extra reads of macro
2 happen only while its clock gate is held open in reset. A lockstep
comparison of every output bit, over all 11 runs from zeros and ones, found no
difference for either. Both stay as known weaknesses.
