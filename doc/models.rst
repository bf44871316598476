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

``model/tce_messages.m`` has 2 staging slots, 3 contexts, images of 2 rows and
a fetch request queue of 2 entries. Every context is enabled. Each copy of a
row (tile file, slot, drain beat, L2, fetched beat) records whether it equals
the newest image of its context. A core write of a restored row marks every
other copy of that row stale.

The model contains these events:

* software commands SWITCH, SAVE, RESTORE and FLUSH, one at a time, with the
  snapshot slot chosen by the four rules of the interface page;
* the snapshot, which captures the tile file when the command starts, and its
  completion (FILL to HELD);
* a staged restore, taken in one step together with the snapshot into the same
  slot, because the restore reads row k before the snapshot writes it;
* a fetched restore, in which each row passes four steps: the decide, which
  queues a tagged read if the row is still pending and skips the row
  otherwise, the L2's acceptance of the read at the head of the queue, the
  response, in any order, and the release, in row order;
* an overwrite that grants a pending row at any point of the fetch. The core
  result makes every other copy of the row stale, and the restore port drops
  the row when it is released;
* the withdrawal of the read at the head of the queue once its row is no
  longer pending. The withdrawn read keeps its tag until its release, as if an
  error-free response had arrived;
* drains, one reading slot at a time, with a beat per row, a per-slot count of
  uncommitted beats and the context that those beats belong to;
* commits in any order, each returning a credit with the slot of its beat;
* migration of a context to another core, or reuse of its number, after its
  FLUSH has ended. This makes the L2 image the newest one.

The following are errors:

* a message that the state does not expect (a credit for a slot with no
  uncommitted beats, a fetched beat for a context that no longer runs, a beat
  entry that is still in use, an L2 read accepted for a row that is no longer
  pending);
* a row released without a write while it is still pending, a fetch that ends
  with tags in use, and a tag count that differs from the reads that hold a
  tag;
* a snapshot of a row that was never restored or belongs to another context;
* a staged or fetched restore of an old image;
* two slots naming one context;
* a context outside NOT_CURRENT whose L2 image is incomplete or has beats in
  flight, which is what the LOST register relies on after an engine reset;
* a state from which no command or fetch can end, or from which the slots can
  never drain (Rumur liveness), and a state with no way forward.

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
scoreboard, FIX_R1=0            26,071    56,668      0 s   read of an unrestored slice
scoreboard, FIX_R2=0            14,434    27,034      0 s   restore over a core result
scoreboard, FIX_GRANT_FIRST=0   4,415     5,422       0 s   restore over a core result
scoreboard, FIX_SNAPSHOT_RULE=0 3,025     3,297       0 s   snapshot of a written row
scoreboard, RULE5_AS_WRITTEN=1  50,929    167,773     0 s   discarded lookup passed
messages                        6,208,764 25,423,224  163 s no error
messages, FIX_R4=0              110       166         0 s   snapshot of unrestored rows
messages, FIX_R7=0              12,591    31,603      1 s   context not complete in L2
messages, FIX_FLUSH_FREE=0      11,579    28,920      0 s   staged restore of old image
messages, FIX_CONTEXT_ORDER=0   183,792   543,506     2 s   context not complete in L2
messages, FIX_WITHDRAW=0        63        91          0 s   L2 read of a granted row
=============================== ========= =========== ===== ===========================

The counts of the correct models repeat exactly. Those of a variant change
from run to run, because the two threads stop at the first counterexample
that either of them finds.

A state takes 117 bits in the message model and 119 bits in the scoreboard
model. With 2 contexts instead of 3 the message model has 241,892 states and
runs in 6 s. The third context is kept because only then can a SAVE wait for
a drain.

The split fetch made the message model much larger. Its first version, with
overwrites of both rows and with drains and core writes free to interleave
with a fetch, ended with no error after 492 s (12,820,308 states), past the
limit. Holding drains and core writes during a fetch, which removes only
interleavings (see Decisions taken in the models), brings that to 264 s
(10,361,724 states). That is too close to the limit on a loaded machine, so
overwrites grant row 0 only (``GRANTED_ROWS = 1``). To check both rows, set
``GRANTED_ROWS`` to 2 in a copy of the model and run ``model/run_model.sh`` on
the copy without a switch.

The runner was also seen to fail on bad input. A switch name that the model
does not contain and a variant that keeps its fix (``FIX_R1=1`` expecting a
counterexample) both end with FAIL. The checks of the split fetch were seen
to fail on copies of the message model with a fault put in by hand. A
withdrawn read that keeps its tag breaks the tag count, a withdrawal of a
read whose row is still pending releases that row without a write, and a
model without the withdrawal ends in a deadlock.

What the counterexamples show
-----------------------------

Each fix switch restores the fault of a finding of the design review, except
FIX_WITHDRAW, which restores the request queue of release 1.0.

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

FIX_WITHDRAW
    A SWITCH from context 0 to context 2 starts a fetch from L2. The fetch
    decides row 0 while it is still pending and queues its read. An
    overwrite then grants row 0, and the L2 accepts the queued read of a row
    that is no longer pending. Release 1.0 issues a queued read whatever
    happens to its row, which is the fault that the ``workload`` run with
    seed 5 at two slots shows. With the fix the read at the head of the queue
    is withdrawn instead, and the model ends with no error. From the trace of
    ``make model``::

        Rule "accept SWITCH", b: 2 fired.
        Rule "start SWITCH" fired.
        Rule "fetch decides a row" fired.
        fetch.read[0].stage:QUEUED
        Rule "overwrite granted", r: 0 fired.
        tile[0].pending:false
        Rule "L2 accepts a read" fired.
        Assertion failed: ... L2 read accepted for a row that is no longer pending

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
* A row that is no longer pending when the fetch decides it gets no read and
  no tag. A withdrawn read keeps its tag until its release, which frees it
  as for an error-free response. The restore port then drops the row.
* The model withdraws the read at the head as soon as its row is no longer
  pending. A recheck in the RTL may take the pending bits one cycle late, so a
  read can still transfer in the cycle after the grant. That cycle is not
  modeled, and the testbench allows it (assumption 13 of the Testbench page).
  Its beat is dropped at the port like any beat in flight at the grant.
* Within one fetch a row is made pending only once, so a release that drops
  every row that is no longer pending is the same as the version check of
  the restore port.
* Core writes of restored rows and drain steps wait while a fetch runs. Core
  writes change nothing that the fetch reads, and drains never touch the
  fetched context, so only interleavings are removed.

What the models leave out
-------------------------

The message model has no disabled contexts and zero fills, no RELEASE, no
SWITCH with equal contexts, no header or ``full`` bit, no poison, no
compaction, no L2W_CREDITS limit, no engine or control reset and no AXI
writes of the table. Drain order among HELD slots is free, which covers the
oldest-first rule and the FLUSH priority.

Overwrites grant row 0 only, at any point of its fetch. A withdrawn read is
therefore always the first of the fetch, and two grants never meet in one
fetch. With 2 rows the request queue never fills, and the model has no tag
limit, so neither stalls the decide. The fetch has no header read, which is
never withdrawn.

The scoreboard model has no tracker flags (in use, zero, poison), no trap
pulse, no read-modify-write lookups (rule 3), no lookups with more than one
operand tile and programs of 2 lookups only. The core writes its result in the
cycle of the lookup, which is earlier than in the matrix unit, so any restore
write after a grant counts as a fault. The fetch has no header read and no
in-use or zero bitmap, so every slice is fetched. Its fetch issues a read in
the cycle of the pending check, without the request queue.

The scoreboard model covers one switch-in and the message model images of
2 rows. The 64-row cadence and the latency figures are therefore checked only
by the testbench and the RTL assertion.
