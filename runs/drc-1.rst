drc-1: DRC deck on more windows of route-8
==========================================

Sign-off's drc check runs the flow's KLayout deck on 103 of the die's 512
windows of 10 um in one run, drawn by its seed. To read more of the die, the
check was run alone on layout run ``r8`` (route-8, RTL 0e65e34, flow
13390fa) with six other seeds, each with its own output folder::

  signoff run signoff/tce.toml -D flow_run=r8 --only drc --seed N -j 3 --out .../drc-sN

The whole run signoff-6 on the rebuilt layout, whose DEF equals route-8's
byte for byte, drew its windows with the default seed. Every run passed with no
marker outside the rules that stock blocks break too.

=========== ========= =================== ============ ==========
Seed        Result    Stock markers       Windows      Windows so
                      (not judged)        read         far
=========== ========= =================== ============ ==========
default     pass      57,224 in 13 rules  103          103
1           pass      57,165 in 14 rules  103          174
2           pass      57,329 in 15 rules  103          220
3           pass      59,136 in 13 rules  103          256
4           pass      58,552 in 14 rules  103          279
5           pass      60,127 in 14 rules  103          298
6           pass      56,650 in 13 rules  103          310
=========== ========= =================== ============ ==========

The seven draws read about 310 distinct windows, 60% of the die. A window is
placed by the centre of its M3 shapes on the grid of 32 by 16 windows, so a
window with little M3 near an edge can be counted twice or missed, and the
count is good to a few windows. The stock markers come from 15 rules, the
most from V5.M6.AUX.2, V4.M5.AUX.2, M1.S.2 and LIG.S.4-5. No marker of any
other rule was found, so nothing in the flow was changed. The remaining
windows, about 200, were not read by any run. Each seed took 25 to 36
minutes on 2 or 3 cores.
