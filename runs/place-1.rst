place-1: trial placement on successive netlists
================================================

The floorplan, power grid, scan swap, global placement, scan stitching and
detailed placement ran on each new netlist, with ideal clocks, SS Liberty,
5% derates and 21 ps of setup uncertainty in ``func``. A run takes about
70 seconds on 4 threads.

============================== ============ ============ =====================
Netlist                        WNS (ps)     TNS (ns)     Worst path
============================== ============ ============ =====================
RTL 8af9d19                    -254.7       -101.5       fetch find-first
RTL 7217bc7                    -123.7       -36.1        switch state to drain
                                                         format, drain
                                                         candidates, credits
RTL 6295f1f                    +4.3         0            ``sw_in_ctx`` to the
                                                         context-table read
============================== ============ ============ =====================

The floorplan is 315.9 by 157.95 um (die), with a core of 313.74 by 155.79 um
at 56.05% utilization. The core is larger than the plan's 304 by 152 um
because the cells take 12,148 um2 against the 10,500 um2 estimate. The 3,253
south pins use 37% of the M3 pin slots and 54% of the M5 slots that are clear
of straps. Straps take 0%, 6.4%, 14.3% and 12.4% of the tracks on M4 to M7.
Scan stitching gave 61 chains of 353 or 354 flops on ``clk_eng`` and 3 of 265
or 266 on ``clk_ctl``.

Hold at FF before the clock tree was -10.0 ps on 868 endpoints: the
``snap_data`` and ``l2r_rsp_data`` port registers, whose inputs have a 0 ps
minimum delay, and scan inputs. The clock-tree stage repairs these.

Global-route estimate: 25.2% average use and no overflow, M4 at 33.4% and M6
at 31.7%. Over the staging tiers M6 is the only horizontal layer, because M4
is blocked inside the macros.

Not run: clock tree, routing, IR drop, shift-mode timing.
