signoff-1: first whole sign-off run
===================================

The whole ``signoff run signoff/tce.toml`` ran on layout run ``main`` (RTL
edec58b, flow scripts of commit d9195dd) with 6 cores. Its report excerpts are
in ``runs/signoff/signoff-1.txt``. The checks that had ended when the session
landed are below. Clocks, sdc, constrained, exceptions, goals, faults and
record were still running, so this run gives no verdict and was not recorded
in ``runs/signoff.csv``.

============ ========= ========================================================
Check        Result    Figures and notes
============ ========= ========================================================
lock         pass
design       pass
bench        pass      hazard latency 2, snapshot 64, drain 128, staged
                       restore 64
coverage     pass      99.4% of lines, 97.5% of branches
size         pass      78,610 cells against 160,000 allowed
structure    fail      constant ``axi_bresp``/``axi_rresp`` and the unread
                       low AXI address bits and ``snap_row``; each follows
                       from the interface and is now listed under
                       ``[[allow]]`` with its reason
crossings    fail      the first stage of each reset synchronizer feeds the
                       domain's second stage and a doubled one for the port
                       overrides (``signoff/pending``)
placement    pass
grid         pass
lvs          pass      metal traced to every pin; the macros are black boxes
equiv        pass      with ``scan_en`` and ``scan_mode`` at 0
rtl          pass      161 of 74,263 compare points rest on random cycles
                       (the syndrome registers of the ECC decoders)
electrical   pass
parasitics   pass
slack        pass      36 of 36 items, ``func`` and ``shift``, SS, TT and FF;
                       paths through the macros are estimates, since their
                       timing views are typical only
corners      pass      one set of RC rules serves the slow and fast corners
macros       pass
power        pass      workload activity on the final netlist
gatesim      pass      22 of 22 items, synthesized and final netlists
ir           pass      0.99% on VDD (6.94 mV), 0.82% on VSS (5.75 mV),
                       against 3%; conservative, since the stated macro power
                       is added to what the macros' Liberty gives
routing      pass      no router marker, open or short
drc          pass      the flow's KLayout deck on the seven-layer GDS
mutants      fail      21 of 30 caught over all modules (85% needed); the
                       control-logic draw passes (``signoff/pending``)
============ ========= ========================================================

The nine surviving mutants are listed in ``signoff/pending`` and need better
tests.

Not run to the end in this session: clocks, sdc, constrained, exceptions,
goals, faults and record. The flow's own checks on the same
layout found no router violation and every port register within the 30 ps
window of its clock's mean, and ``signoff --early`` passes sdc, constrained
and exceptions on the placed design.
