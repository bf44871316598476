Protocol models
===============

Two Murphi models check the switch protocol and the hazard scoreboard before
the RTL of ``tce_switch_ctrl``, ``tce_scoreboard``, ``tce_drain`` and
``tce_fetch`` is trusted. The message model follows commands, slots, drain
beats and L2 reads as events in any order. The scoreboard model steps the
hazard pipeline one engine cycle at a time. Both are written from the
Interface page, and they check ownership, data, order and progress at the
smallest size at which requests collide.

Running the models
------------------

You need the Debian package ``rumur``. Run::

    make model

The target generates each verifier under ``build/model/``, compiles it with
``cc -O2 -mcx16`` and runs it with two threads. The correct models must end
with no error. Each model also carries switches that remove one fix, and the
target builds every such variant and requires a counterexample from it. A run
that finds no result within 300 s, prints no state count, or does not end
the way it should, fails the target. The trace of every run is kept in
``build/model/NAME.log``. The target is not part of CI.

To look at one counterexample, run the script by hand, for example::

    model/run_model.sh model/tce_messages.m build/model stuttering FIX_R7=0

Message model
-------------

``model/tce_messages.m`` has 2 staging slots, 3 contexts and images of 2 rows.
Every context is enabled. Each copy of a row (tile file, slot, drain beat, L2,
fetched beat) records whether it equals the newest image of its context. A
core write of a restored row marks every other copy of that row stale.

The model contains these events:

* software commands SWITCH, SAVE, RESTORE and FLUSH, one at a time, with the
  snapshot slot chosen by the four rules of the interface page;
* the snapshot, which captures the tile file when the command starts, and its
  completion (FILL to HELD);
* a staged restore, taken in one step together with the snapshot into the same
  slot, because the restore reads row k before the snapshot writes it;
* a fetched restore, with one tagged L2 read a row, responses in any order and
  release in row order;
* drains, one reading slot at a time, with a beat per row, a per-slot count of
  uncommitted beats and the context that those beats belong to;
* commits in any order, each returning a credit with the slot of its beat;
* migration of a context to another core, or reuse of its number, after its
  FLUSH has ended. This makes the L2 image the newest one.

The following are errors:

* a message that the state does not expect (a credit for a slot with no
  uncommitted beats, a fetched beat for a context that no longer runs, a beat
  entry that is still in use);
* a snapshot of a row that was never restored or belongs to another context;
* a staged or fetched restore of an old image;
* two slots naming one context;
* a context outside NOT_CURRENT whose L2 image is incomplete or has beats in
  flight, which is what the LOST register relies on after an engine reset;
* a state from which no command can end, or from which the slots can never
  drain (Rumur liveness), and a state with no way forward.

Scoreboard model
----------------

``model/tce_scoreboard.m`` has 2 tiles of 2 slices, one tile-port row a tile,
and a program of 2 lookups chosen from reads of a tile and overwrites of
1 or 2 of its slices (``haz_rows``). Versions take 2 values, so the first
grant of every slice wraps its version. Every start state is a switch-in with
all slices pending and the restore from staging, from L2 or as a zero fill.

Each step of the model is one engine cycle, in this order:

1. the snapshot considers row k in cycle 2+k;
2. the core discards the two lookups behind a stall that it sees in this
   cycle;
3. the registered lookup is evaluated against rules 1 to 5 of the interface
   page, and a lookup that is not stalled grants its pending overwritten
   slices and executes;
4. restore writes are decided after the grants of the same cycle, with the
   pending bit and the issue version;
5. the staged restore reads row k in cycle 3+k and decides its write 5 cycles
   later, the zero fill decides row k in cycle 3+k, and the fetch issues one
   read a cycle for a pending slice, with any outstanding read returning;
6. the core presents its next lookup or nothing, and rewinds to a stalled
   lookup that it did not discard. The operating system can enable a
   disabled context in any cycle.

The core executes a lookup that is neither stalled nor discarded. The tile file
holds, for each slice, the previous context's data, the restored image or a
core result. The following are errors: a read of a slice that holds the
previous context's data or an older value, a restore write over a core result,
a snapshot of a row that the incoming context has written, a restore write
before the snapshot has considered its row, an operation out of program order,
a discarded lookup that is not stalled, and a state from which the program and
the restore cannot both finish.

Sizes and run times
-------------------

The figures are from ``make model`` on this machine with two threads.

=============================== ========= =========== ===== ===========================
Run                             States    Rules fired Time  Result
=============================== ========= =========== ===== ===========================
scoreboard                      157,043   823,233     5 s   no error
scoreboard, FIX_R1=0            25,991    56,544      0 s   read of an unrestored slice
scoreboard, FIX_R2=0            15,172    29,114      0 s   restore over a core result
scoreboard, FIX_GRANT_FIRST=0   4,602     5,728       0 s   restore over a core result
scoreboard, FIX_SNAPSHOT_RULE=0 2,728     2,942       0 s   snapshot of a written row
scoreboard, RULE5_AS_WRITTEN=1  51,015    167,909     1 s   discarded lookup passed
messages                        4,058,268 22,527,096  116 s no error
messages, FIX_R4=0              222       366         0 s   snapshot of unrestored rows
messages, FIX_R7=0              26,633    82,317      0 s   context not complete in L2
messages, FIX_FLUSH_FREE=0      50,520    160,341     0 s   staged restore of old image
messages, FIX_CONTEXT_ORDER=0   63,091    203,020     1 s   context not complete in L2
=============================== ========= =========== ===== ===========================

The counts of the correct models repeat exactly. Those of a variant change
from run to run, because the two threads stop at the first counterexample
that either of them finds.

A state takes 111 bits in the message model and 119 bits in the scoreboard
model. With 2 contexts instead of 3 the message model has 227,380 states and
runs in 5 s. The third context is kept because only then can a SAVE wait for
a drain.

The runner was also seen to fail on bad input. A switch name that the model
does not contain and a variant that keeps its fix (``FIX_R1=1`` expecting a
counterexample) both end with FAIL.

What the counterexamples show
-----------------------------

Each fix switch restores the fault of a finding of the design review.

FIX_R4
    RESTORE of a context from L2 ends early, and a SAVE is accepted while rows
    are still pending, so the snapshot saves rows that were never restored.

FIX_R7
    Slot 0 has read both its rows, and slot 1 starts its drain. Slot 1's first
    beat commits after one of slot 0's, and the untagged credit is charged to
    slot 0, which becomes CLEAN while its second beat is uncommitted.

FIX_FLUSH_FREE
    FLUSH of context 0 leaves its slot CLEAN. The context moves to another
    core, and the next SWITCH to it restores the old staged copy.

FIX_CONTEXT_ORDER
    A SWITCH back to context 0 takes its draining slot after one beat. Later,
    context 0 is snapshotted into the other slot, drains and becomes CLEAN
    while the abandoned beat of its old image is still uncommitted. That beat
    can commit last and overwrite the newer image.

FIX_R1
    A read of pending tile 1 stalls, and the overwrite of tile 1 behind it is
    granted without being executed. The replayed read passes and returns the
    previous context's data.

FIX_R2
    Without the pending check, an L2 read of an overwritten slice is issued
    after the grant with the new version, matches at the port and overwrites
    the core's result.

FIX_GRANT_FIRST
    A restore write decided before a grant of the same cycle lands over the
    result of the granted overwrite.

FIX_SNAPSHOT_RULE
    Without rule 4, an overwrite of tile 0 passes before the snapshot has
    considered row 0, so the outgoing context is saved with the incoming
    context's data.

RULE5_AS_WRITTEN
    This variant applies the first wording of rule 5, under which a lookup
    that is itself one of the two lookups behind a stall, but also meets
    rules 1 to 4, stalls the two lookups after it. Two overwrites of tiles 0
    and 1 both stall on rule 4. The core replays the first, which is now
    stalled only by rule 5 because of the second. The second lookup is
    presented next, finds no stall by rules 1 to 4 in the two cycles before
    it and is granted, although the core discards it.

    The specification was changed as a result. Rule 5 of the hazard lookup
    port on the Interface page now starts a replay only from a leading stall,
    a lookup stalled by rules 1 to 4 that was not itself presented in the two
    cycles after a leading stall. The RTL follows it from commit 722ab4b, and
    the ``hazards`` run of the testbench checks it. The variant keeps the
    first wording as a check that must fail.

Decisions taken in the models
-----------------------------

The following choices were made where the Interface page leaves room. Each
one must match the RTL. The leading stall of rule 5 began as such a choice and
is now part of the Interface page.

* A beat is uncommitted from its staging read until its credit returns, so a
  queued beat in the drain FIFO counts in the slot's own count.
* One slot reads for a drain at a time. The next drain may start once the
  previous one has read its last row, before all its beats are committed.
  This is the overlap in which untagged credits go wrong.
* A restore-port write is decided in the cycle before the port write, at the
  same edge that clears the pending bit. A lookup evaluated in that cycle
  still sees the slice as pending, so its grant wins.
* The snapshot row of the current cycle counts as considered for a lookup
  evaluated in the same cycle.
* RESTORE is issued only when the running context's newest image is in a
  staging slot or complete in L2, because RESTORE drops the tile file.
* In the message model a staged restore and a snapshot into the same slot are
  one step. The row order that makes this safe is checked by the scoreboard
  model and by the staged restore assertion in the RTL.

What the models leave out
-------------------------

The message model has no disabled contexts and zero fills, no RELEASE, no
SWITCH with equal contexts, no header or ``full`` bit, no poison, no
compaction, no L2W_CREDITS limit, no engine or control reset and no AXI
writes of the table. Drain order among HELD slots is free, which covers the
oldest-first rule and the FLUSH priority. The fetch issue and the L2 accept
are one step.

The scoreboard model has no tracker flags (in use, zero, poison), no trap
pulse, no read-modify-write lookups (rule 3), no lookups with more than one
operand tile and programs of 2 lookups only. The core writes its result in the
cycle of the lookup, which is earlier than in the matrix unit, so any restore
write after a grant counts as a fault. The fetch has no header read and no
in-use or zero bitmap, so every slice is fetched.

The scoreboard model covers one switch-in and the message model images of
2 rows. The 64-row cadence and the latency figures are therefore checked only
by the testbench and the RTL assertion.
