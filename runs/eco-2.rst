eco-2: ECO 2 on the layout of release 1.1
=========================================

ECO 2 mends two faults of release 1.1 at the end of an engine reset (ECO 2
page). It was made on the layout of release 1.1, rebuilt in this checkout
from the release scripts: the DEF of release 1.0 (SHA-256 f7634d1c...) and
that of ECO 1 (SHA-256 c86c736659cb0cb5...) came out byte for byte equal to
the released ones. The figures below come from layout run ``eco2`` of commit
124f2be and its flow report, and from sign-off runs on it.

The failing runs before
-----------------------

The reset runs of the ECO 2 testbench (``eco/eco2/tb.patch``) on the RTL of
release 1.1 (``make eco2-bench-release``)::

    release 1.1 slots4 reset_eng: fails as expected: ERROR cycle 9151: full 1 written at offset -2: CTX_CTRL of context 3 reads 00000001, expected 00000003
    release 1.1 slots4 reset_ctl: fails as expected: ERROR cycle 9667: full 1 written at offset -2: CTX_CTRL of context 3 reads 00000001, expected 00000003
    release 1.1 slots4 reset_eng: fails as expected: [52678000] %Error: tce_restore.sv:428: Assertion failed in tce_tb.dut.u_restore: 'assert' failed.
    release 1.1 slots2 reset_eng: fails as expected: ERROR cycle 9209: full 1 written at offset -2: CTX_CTRL of context 3 reads 00000001, expected 00000003
    release 1.1 slots2 reset_ctl: fails as expected: ERROR cycle 9983: full 1 written at offset -2: CTX_CTRL of context 3 reads 00000001, expected 00000003
    release 1.1 slots2 reset_eng: fails as expected: [52672000] %Error: tce_restore.sv:428: Assertion failed in tce_tb.dut.u_restore: 'assert' failed.

Writes taken one and two engine cycles before the engine leaves reset are
lost in both directions, and a fetch then reads the save area in the wrong
format (poisoned slices after a lost set, a context restored one beat off
after a lost clear). The bench stops after 12 errors, before its short
resets, so the assertion was found in a run of ``reset_eng`` without that
limit. Every other offset, and every STATUS, ECC_INJECT and enable write of
the runs, passed on release 1.1.

Cause and change
----------------

The write reaches the engine as a pulse of one control cycle, which
``tce_status`` cuts to its first engine cycle. When that cycle falls in reset,
the engine reloads its ``full`` bits from the control copy instead, and the
control copy takes the write only at the control edge that ends the pulse.
If the engine leaves reset before its next reload, neither copy holds the
write, and from then on the control copy follows the engine's old bit. The
engine now writes the pulse over its reload while it is in reset
(``eco/eco2/rtl.patch``).

The assertion was disabled only while the reset was high, and its
``$past(..., 5)`` reached back to a staged read that a reset of four or five
cycles had cleared. It is now also disabled for five edges after a reset.
The RTL of release 1.1 with only this change synthesizes to a netlist equal
byte for byte to release 1.1's (``cmp``, 79,872 cells in both).

After the change
----------------

================================ ============== ===============================
Run                              Result         Command
================================ ============== ===============================
four slots, seeds 1 to 6         72 of 72 pass  ``make eco2-bench``
two slots, seeds 1 to 6          66 of 66 pass  ``make eco2-bench-slots2``
random start, 8 seeds            32 of 32 pass  ``make eco2-bench-random``
equivalence, ECO netlist to the  EQUIVALENT     ``make eco2-equiv``, 21 s
patched RTL
project's checks on the layout   pass           ``make eco2-checks``
================================ ============== ===============================

The reset runs now take 15,600 to 17,300 cycles each, against 3,530 and
4,224 before, and 0.3 to 0.6 s in Verilator. Sign-off's bench and gate-level
checks passed alone on this layout before the whole run
(``--only design,bench,gatesim``: 16 of 16 and 24 of 24 items, 404 s for the
gate-level runs).

The layout
----------

Sign-off figures of release 1.1 are those of release-3, and those of ECO 2
come from signoff-10, a whole run on this layout with ``--record``
(SIGNOFF PASS, 30 checks, ``runs/signoff/signoff-10.txt``). Its mutant check
caught 29 of 30 mutants and 20 of 20 in control logic, with the same
survivor as before (design review row V2).

The ECO stage ran once. It created the module's 67 cells and 10 buffers that
read released nets, and its repair added none. Detailed routing of the 103
touched nets left no violation, and 254 fillers made way for new cells.

========================== ================= ================= ===============
Figure                     Release 1.1       ECO 2             Source
========================== ================= ================= ===============
setup at SS, func          +22.9 ps          +23.0 ps          sign-off slack
hold at FF, func           +7.6 ps           +7.6 ps           sign-off slack
setup at SS, flow          +17.4 ps          +17.4 ps          final report
hold at FF, flow           +7.2 ps           +7.2 ps           final report
``cells_added``            737 (ECO 1)       77 (bound 84)     ``frozen``
``nets_rerouted``          1,599 (ECO 1)     109 (bound 220)   ``frozen``
cells resized or moved     0                 0                 ``frozen``
SLVT share of the layout   4.1%              4.16%             ``make
                                                               eco2-checks``
cell area                  16,297 um2        16,304 um2        sign-off
power, workload at TT      171.93 mW         171.93 mW         sign-off
========================== ================= ================= ===============

The worst path of both layouts is the released one, so the ECO's own paths
have more slack. The global-route estimate after the ECO stage read -43.6 ps
at SS, the same as the estimate of ECO 1's layout at that point, and the
extracted figures above are what counts.

What failed or was not checked
------------------------------

* The first synthesis of the patched RTL failed the synthesis script's SLVT
  guard (26.5% of 81,110 cells). That netlist is only the reference for
  equivalence and gate-level simulation, and the script now reports the share
  of such a netlist without failing (tools/README.rst).
* An ECC_INJECT write near the end of a reset is read back, but no row is
  written with it. An injection armed when an engine reset begins is not
  run, and the reference model clears it there, while the Interface page
  keeps it. A disable of the enable bit near the end of a reset is not run.
  No drain or fetch is in flight in the write trials when the reset begins.
* Register reads in the trials accept any value that the model held in the
  14 cycles before the read (22 for LOST).
