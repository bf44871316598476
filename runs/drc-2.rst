drc-2: DRC deck on more windows of the ECO layout
=================================================

Sign-off's drc check reads 103 of the die's 512 windows of 10 um in one run,
drawn by its seed. To read more of release 1.1, the check was run alone on
the ECO layout of the clean checkout (DEF c86c736659cb0cb5..., the layout
that release-3 signed off) with four other seeds, each with its own output
folder, four runs side by side::

  signoff run signoff/tce_eco1.toml --only drc --seed N -j 3 --out build/signoff-drc-sN

Every run passed with no marker outside the rules that stock blocks break
too. The default draw is that of release-3.

=========== ========= =================== ============ ==========
Seed        Result    Stock markers       Windows      Windows so
                      (not judged)        read         far
=========== ========= =================== ============ ==========
default     pass      58,608 in 13 rules  103          99
1           pass      59,489 in 14 rules  103          166
2           pass      59,602 in 15 rules  103          203
3           pass      60,272 in 13 rules  103          232
4           pass      59,337 in 14 rules  103          251
=========== ========= =================== ============ ==========

The five draws read about 251 distinct windows, about half the die. The
count places each window by the centre of its M3 shapes on the grid of 32 by
16 windows, as in drc-1, so a window with little M3 can be counted twice or
missed, and the count is good to a few windows (the default draw counts as
99 of its 103). The markers come from the same 15 rules as on release 1.0,
the most from V5.M6.AUX.2, V4.M5.AUX.2, M1.S.2 and LIG.S.4-5. Nothing in
the flow or the ECO stage was changed. About 260 windows were not read by
any run on this layout, and which of the read windows hold cells or wires
that the ECO added was not counted. Each seed took 23 to 24 minutes on 3
cores.
