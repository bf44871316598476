signoff-6: whole sign-off from a clean checkout on the fixed outline
====================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` ran in a fresh clone
of commit 72a171e with an empty ``build/`` and an empty home. It built the
kit, synthesized the RTL, ran the layout from the floorplan to the GDS and the
views, ran the whole ``signoff run signoff/tce.toml -j 6 --record``, and then
the project's checks. The rebuilt layout (run main in the clone) equals
route-8: its DEF is the same byte for byte. The synthesized netlist is the
same as that of the frozen RTL (SHA-256 05c99bb1...f4af77de3), although the
RTL now carries the assertion change of 8a9820a.

The verdict is SIGNOFF PASS, with 28 checks passed and ``lock``, ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` not applicable
(``record`` wrote the figures to ``runs/signoff.csv``). ``signoff/pending``
is empty. The project's checks passed 6 of 6, the floorplan check 21 of 21 on
the placed DEF and 26 of 26 on the routed one, and the flow's slack check
passed. The whole ``make signoff`` took about 1 hour 50 minutes, of which the
sign-off command took 99 minutes, most of it in the clocks, sdc, constrained
and exceptions checks. Report lines
are in ``runs/signoff/signoff-6.txt``.

============ ========= ========================================================
Check        Result    Figures and notes
============ ========= ========================================================
goals        pass      ``die_area_um2`` 50,753 against at most 50,753, and the
                       four testbench figures
rebuilt      pass      the committed abstract and pin order equal the built
                       ones
slack        pass      setup +33.8 ps at SS (``u_drain.credit_valid`` to
                       ``u_drain.outstanding[7]``), hold +7.6 ps at FF (a
                       restore port register to a drain FIFO entry), shift
                       setup +685.1 ps
clocks       pass      port registers within 8.6 ps (``clk_eng``) and 3.4 ps
                       (``clk_ctl``) of the mean at SS, clock pin slew 31.9 ps
                       at TT
electrical   pass      worst slew 267 ps at SS against 320 ps
ir           pass      0.74% on VDD, 0.81% on VSS against 3%
power        pass      171.7 mW on the workload at TT, 5.75 mW of it leakage
coverage     pass      99.7% of lines, 98.4% of branches
mutants      pass      29 of 30, 20 of 20 in control logic; the one survivor
                       holds the read enable of reorder-buffer macro 2 high
drc          pass      no marker outside the stock rules on 103 windows
                       (``drc-1.rst`` reads about 310)
others       pass      bench (12 runs), gatesim, equiv, rtl, crossings,
                       routing, lvs, grid, macros, placement, sdc and the rest
============ ========= ========================================================

Hold at the macro inputs was taken from the same database and FF parasitics
that sign-off wrote, in one OpenSTA session at FF with the functional SDC,
the method that reproduced sign-off's +7.0 ps exactly on route-7. Every one of
the 3,268 timed macro inputs keeps at least 14.3 ps::

  u_staging.g_bank[0].g_column[16].u_sram.u_macro/wd_in[14]  required 244.5  actual 258.8  slack 14.3 (MET)
  u_fetch.g_buffer[1].u_sram.u_macro/wdata_in[62]            required 239.9  actual 254.6  slack 14.7 (MET)

Against signoff-5 on route-7, setup fell from +50.6 to +33.8 ps, because the
hold guard put 1,662 more buffers on the macro inputs and their neighbours;
hold at FF rose from +7.0 to +7.6 ps overall and from +7.0 to +14.3 ps at the
macro inputs. The ECC sweep caught the decoder mutant that had survived, so
the mutant score rose from 28 to 29 of 30. The macro side of every macro path
rests on typical-only views, so those figures are estimates.

A local ``make ci`` on e688977, which differs from 72a171e only in documents
and run records, passed 14 of 14 steps in 1,916 s with the function check beside the
flow, while this run went on beside it. The function check set that time,
and the flow lane took 748 s.
