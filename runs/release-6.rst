release-6: release 1.3 signed off
=================================

Release-6 repeats the release run of release-5 on a machine that had been
replaced, so nothing of the earlier builds was left. It is ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=6`` as one command in a clean clone of
6819fac, with an empty home and nothing else running on the machine. 6819fac
is the commit of release 1.3. It differs from 2e97faa, which release-5 ran,
only in the README, the run records and two notes in ``doc/``. The machine had 24 GB of swap as a
margin, of which about 4 GB was in use whenever it was looked at.

The command
-----------

The command took 176 minutes. It built the seven-layer kit, synthesized the
RTL (80,067 cells) and rebuilt the layout in 16 minutes with the default
thread counts. The DEF came out byte for byte the one of route-9 and of
release-5 (SHA-256 5cf2c20992639054...).

The sign-off step, ``signoff run signoff/tce.toml -j 6 --release``, took
148 minutes and ended with SIGNOFF PASS::

  PASS  mutants      2 of 2 items passed, 4584 s
  PASS  exceptions   3 of 3 items passed, 8888 s
  PASS  sdc          21 of 21 items passed, 8893 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, levels, faults

The timing audit of ``func`` and ``shift`` at SS, which runs on one thread,
took about 40 minutes longer than in signoff-11 and set the length of the
run. Every figure that the ``record`` check compares equals the one that
signoff-11 recorded (``signoff/release-6.txt``). The project's checks that
the command runs after it passed: SLVT share (4.03% of 99,765 cells), straps
(0.0, 10.4, 15.8 and 14.0% of the tracks of M4 to M7), the scan shift through
all 64 chains, the four-state reset check, the staged-latency assertion, no
layer above M7, the floorplan checks (21 and 26 items) and the flow's slack.

================================ ==================== ====================
Figure                           release 1.2          release 1.3
                                 (release-4)          (release-6)
================================ ==================== ====================
setup at SS, func                +23.0 ps             +39.6 ps, from
                                                      ``u_snapshot`` port
                                                      register to its
                                                      staging write
hold at FF                       +7.6 ps              +6.6 ps, from
                                                      ``snap_data[459]``
static IR drop, VDD / VSS        0.74% / 0.81%        0.74% / 0.90%
power on the workload            171.9 mW             172.0 mW
coverage, lines / branches       99.9% / 98.6%        99.9% / 98.6%
mutants, all / control           29 of 30, 20 of 20   29 of 30, 20 of 20
port registers from the mean     8.8 / 3.4 ps         8.7 / 2.5 ps
(SS, clk_eng / clk_ctl)
clock pin slew at TT             32.9 ps              34.2 ps
synthesized cells                81,110               80,067
================================ ==================== ====================

The mutant that survives is again the read enable of reorder-buffer macro 2
held high (design review row V2).

What was not run
----------------

The DRC deck read its default draw of 103 of the die's 512 windows, as in
signoff-11. ``.ci/run`` was not part of this run.
