verification-1: weaknesses of the testbench after the freeze
============================================================

This record covers the testbench work that followed signoff-5, which closed
the weaknesses that the README listed, and the one RTL change that it needed.

RTL change after the freeze
---------------------------

Reason: from a random start of the registers (``+verilator+rand+reset+2``),
the assertions of ``tce_restore``, ``tce_snapshot``, ``tce_staging`` and
``tce_drain`` fired in the first cycle in four of eleven runs, because the
reset synchronizer takes three edges to assert its output and the registers
hold random values until then. Commit 8a9820a keeps every RTL assertion off
until its unit has seen its domain's synchronized reset at a clock edge. Only
the assertions read the new flag, so the change is not meant to reach the
netlist, and it does not:

============================================== ==========================
Synthesized netlist                            SHA-256
============================================== ==========================
RTL 0e65e34 (frozen)                           05c99bb1...f4af77de3
RTL after 8a9820a, as built by signoff-6       05c99bb1...f4af77de3
============================================== ==========================

``make bench-random`` now runs ``workload``, ``reset_ctl``, ``reset_eng`` and
``trap`` from a random start with seeds 1 to 8 (32 runs, all pass), and CI
runs it in its bench lane. Its self-test (``make bench-random-selftest``) arms
the assertions at the first edge again and sees them fire in 12 of 32 runs.

ECC errors at every position
----------------------------

The new run ``ecc_sweep`` flips bits in the staging macros' contents through
the project's macro model (``sim/macros/fakeram7_128x64.v``), keyed by bank,
macro column and address, which both netlists keep in their instance names.
Every one of the 16 columns of a staged row gets all 72 single-bit positions,
and one double-bit pair for each of the 126 even syndromes. Corrected data,
``rest_poison``, ``l2w_poison``, the counters, STATUS and ``irq_status`` are
checked against the reference model. It passes on the RTL and in sign-off's
gate-level check on both netlists. On a copy of the RTL in which any compare
input of any decoder can be stuck at 0 or 1, it fails on all 16,384 such
mutants, among them the column 9 compare that sign-off's mutant check had
left. The run was added to ``design.json``, which now holds twelve runs.

Reorder-buffer macro 2 with its read enable held high changes no output of
``tce_top`` in any cycle: a copy with that enable tied high and the unchanged
RTL gave the same outputs in about 150,000 cycles of all runs. The macro's
clock stays gated by the unchanged enable, so extra reads happen only while
the gate's test input is high (reset or ``scan_en``), and the data that they
load is never selected. The argument is row V2 of the design review table,
and the mutant stays listed as a survivor.

Reset timing at the ports
-------------------------

The Interface page now states, for each port, the cycle after the reset pin
falls at which the port stops taking transfers (every port takes a transfer
in cycle 2 and refuses from cycle 3) and what becomes of a transfer offered
just before. ``reset_eng`` and ``reset_ctl`` check those cycles at every
port, and ``make bench-reset-selftest`` shows them failing when the port
overrides act one edge late.

Misses
------

``workload`` with seed 5 at two staging slots fails at cycle 5202 with ``read
issued for slice 5, which a grant had cleared``: the fetch issued an L2 read
nine cycles after an overwrite had cleared the slice's pending bit, where the
Interface page allows none. The beat is dropped at the restore port by its
version, so the tile file holds the right data. The RTL and testbench of
b16b629 fail in the same cycle, so the fault is in the RTL. It stays in as a
listed miss, and the RTL is not changed for it in this record. The default
seed, which CI and sign-off run, passes.
