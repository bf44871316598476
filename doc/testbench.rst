Testbench
=========

The testbench ``tce_tb`` checks ``tce_top`` at its ports against the Interface
page. It holds one instance of the design, ``dut``, with its default
parameters, and models of everything around it: the tile file, the core's
issue logic, the L2 and a system-bus master. A reference model, written from
the Interface page and not from the RTL, predicts every output that the page
defines and compares it with the design in every cycle. The testbench never
reaches inside ``dut``, uses no DPI and writes no files.

Running the testbench
---------------------

You run every run at four staging slots with ``make bench``, and the runs that
apply to two staging slots with ``make bench-slots2``. Each target builds the
testbench once with Verilator (into ``build/tb`` or ``build/tb-slots2``), runs
each run from the project's root with ``+period_ns=0.714`` added last, and
ends with a line ``N passed, N failed``. It fails when any run fails.

``make bench`` then runs ``bench-random``, which repeats ``workload``,
``reset_ctl``, ``reset_eng`` and ``trap`` from a random start. It builds the
testbench a second time with ``--x-initial unique`` (into ``build/tb-random``)
and starts each of those runs with ``+verilator+rand+reset+2`` and
``+verilator+seed+N`` for N = 1 to 8, so every register, memory and
uninitialized testbench variable starts from a value that the seed picks. A
seed changes mostly the state before the first reset, so the target repeats
few runs with many seeds.

Two targets show the random start and the reset timing checks failing on bad
RTL from ``tests/cases``. ``bench-random-selftest`` arms the restore assertions from time 0, and must
see an assertion fire from a random start. ``bench-reset-selftest`` moves the
ready and stall overrides one edge late, and must see the reset timing checks
of ``reset_eng`` and ``reset_ctl`` fail. Each builds its own testbench under
``build/tb-selftest``.

To repeat one run, start the binary from the project's root::

   build/tb/tce_tb +test=hazards +seed=1 +period_ns=0.714

A run passes when the last line that it prints is ``BENCH PASS``. A failed
check prints ``ERROR cycle N:`` with the cycle and the signal, and the run
stops with ``BENCH FAIL`` after twelve errors, or at its end. Every run has a
watchdog of 200,000 cycles, and each wait inside a run has its own limit.

=================== ===========================================================
Plusarg             Meaning
=================== ===========================================================
``+test=NAME``      run to start (default ``workload``)
``+seed=N``         seed of the testbench's own random generator (default 1)
``+period_ns=P``    period of ``clk_eng``; ``clk_ctl`` has twice the period and
                    rises with every second rising edge of ``clk_eng``
``+trace_from=N``   print the ports of each cycle from cycle N
``+trace_to=M``     last traced cycle (default N+200)
``+max_errors=N``   errors before a run stops (default 12)
=================== ===========================================================

The four-state simulator that ``tools/`` names runs the same two files with
the RTL and the macro and cell models. Give it ``tce_tb`` as the top and the
same plusargs.

How the testbench works
-----------------------

One process advances the whole testbench once a cycle. It samples every output
at the falling edge of ``clk_eng``, lets the reference model and the
surrounding models take that cycle, and applies the inputs of the next cycle
an eighth of a period after the next rising edge. The AXI4-Lite inputs and
``rst_ctl_n`` change only after rising edges of ``clk_ctl``. Inputs must not
change at the rising edge itself, because in a cycle-based simulator they race
with the design's gated clocks, which then take some of them a cycle early.
Scan inputs are held at 0.

=========================== ===================================================
File                        Contents
=========================== ===================================================
``tb/tce_tb.sv``            top: clocks, ``dut``, sampling and driving, the
                            common tasks and the selection of the run
``tb/tce_tb_runs.svh``      the runs
``tb/tce_tb_pkg.sv``        package: constants, the port structures, and the
                            classes below
``tb/tce_ref_model.svh``    reference model
``tb/tce_bench.svh``        the step of each cycle, the command driver and the
                            AXI4-Lite master
``tb/tce_tile_file.svh``    tile file, which returns a row two cycles after
                            its request and applies restore and core writes
``tb/tce_core_model.svh``   core, which presents a lookup a cycle and replays
                            from the first stalled one
``tb/tce_l2_model.svh``     L2 with tagged credits, commit and read delays,
                            reads in any order and error injection
``tb/tce_image.svh``        context image, header and save-area layout
``tb/tce_track.svh``        history of register values for reads
``tb/tce_rng.svh``          random generator seeded from ``+seed``
``tb/bench.mk``             the ``bench``, ``bench-slots2`` and ``bench-random``
                            targets, and the selftests on bad RTL
=========================== ===================================================

The reference model keeps the true image of every context, the tracker flags
and pending bits of the running context, the slots with their images, counts
and drains, the context table and the registers. It takes the saved image of
a context when the command that snapshots it is accepted, because the rows
that a snapshot has not yet considered cannot change before it reads them.
The L2 model makes a write visible only at its credit, so a read that the
engine issues before a commit returns the older data.

Errors inside staging are placed through the staging macro model
(``sim/macros/fakeram7_128x64.v``). Its package ``fakeram7_faults`` holds a
table of bits to invert when a word is written, keyed by bank, macro column
and address. Each macro takes its bank and column from its instance path
(``g_bank[B].g_column[C]``), which the synthesized and the routed netlists
keep, so the same run works on the RTL and on both netlists. With the table
empty the model behaves as the plain macro. The testbench changes the table
only between commands. The reference model reads it when the snapshot
requests a row, using the row placement and the check-bit layout of the
Staging section of the specification, and adds the bits that ECC_INJECT
inverts. A word with one wrong bit is expected corrected and one with two
uncorrectable. This is the only place where the testbench relies on the
inside of the design, and a placement that differs from the specification
makes the run fail.

Before a command, the core stops presenting lookups, and it resumes in the
cycle after the transfer (three cycles after a RELEASE). From the moment the
testbench wants to issue a command until 16 cycles after its transfer, the L2
holds its credits back, unless no slot could be taken without a drain ending.
A slot that turns clean in that window would otherwise make the choice of the
snapshot's slot depend on the cycle of its last credit, which the reference
model does not follow to the cycle.

What is checked
---------------

================== ============================================================
Ports              Checks
================== ============================================================
``snap_``          Row k is requested in cycle S+k of a snapshot exactly when
                   it holds a slice that must be saved, and never outside a
                   snapshot. S follows from the first request, and no request
                   comes before the cycle after the transfer.
``rest_``          ``rest_valid`` equals the OR of ``rest_we``, and
                   ``rest_we`` and ``rest_poison`` are 0 without it. Each
                   written slice is pending and carries the saved data and
                   poison, or zeros. Staged restores and zero fills keep the
                   cadence R+k and write every pending slice of each row.
                   A fetch writes slices in increasing order, each fetched
                   slice alone and on both halves of ``rest_data``, only
                   after its beat and the header have arrived. No row is written before
                   the snapshot of the same command has considered it. At
                   ``sw_done`` no slice is pending and the tile file holds
                   the image, except the slices that the core wrote.
``haz_stall``      The value in cycle n+2 equals the model's answer for the
                   lookup of cycle n, in every cycle: rules 1 to 4, the two
                   cycles after a leading stall, 0 after no lookup, 1 in
                   reset.
``trap_``          ``trap_valid`` comes with the first stalled lookup while the
                   matrix state is disabled, once, with the running context.
``sw_``            ``sw_ready`` is low in reset, from the cycle after a
                   transfer until ``sw_done``, while ``table_valid`` is clear,
                   during a control reset and until the zero fill after an
                   engine reset ends. It must be high after 24 idle cycles
                   when a free or clean slot exists. Each accepted command gets
                   one ``sw_done``: in the next cycle for the commands that end
                   at once, otherwise not before its conditions hold and at
                   most four cycles after its last port event, plus two cycles
                   for each trailing row that a fetch did not need to write.
``l2w_``           A beat that waits holds its address, slot, data and poison.
                   Beat j of a drain goes to base+j with the header or the
                   slice and the slice's poison. A drain starts only from a
                   held slot whose own beats and whose context's beats are all
                   committed, the flushed slot or the oldest eligible one
                   first. At most 128 beats are uncommitted.
``l2r_``           Reads come only during a fetch, inside the save area, the
                   header before any slice, each beat once, with a tag that is
                   not outstanding, never for a slice that a grant has
                   cleared, and none after a bad header.
``axi_``           ``awready`` rises with ``wready``, each response comes in
                   the control cycle after acceptance, holds until it is taken
                   and is OKAY. Readies are low and responses absent in a
                   control reset.
registers          Control-domain registers are compared exactly, with the
                   value before a write of the same cycle. Values that come
                   from the engine may match any value that the model held
                   from 14 cycles before to 8 cycles after the read.
``irq_status``     High exactly when a STATUS bit enabled in IRQ_ENABLE is set,
                   once that has been stable for 12 cycles, and low in a
                   control reset.
reset              The ready and stall overrides and the valids are forced
                   from the edge that enters reset (cycle 3 after the input
                   falls), credits and read responses are ignored from then
                   on, and every control output is known afterwards. The
                   zero fill writes 64 rows, one a cycle, with ``rest_we`` =
                   11. ``sw_ready`` and ``irq_status`` are low from the
                   engine cycle after the control domain enters reset. The
                   timing trials below check each port in cycles 2 and 3.
================== ============================================================

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - Stimulus
     - Findings
   * - ``workload``
     - Six contexts, two full and four compacted, one of them sparse, with a
       lookup every cycle. Full contexts first switch with the L2 always ready,
       to measure the figures. Then 44 random operations (mostly SWITCH, with
       SAVE, FLUSH and RELEASE), the L2 ready in 85% of cycles, commits after 2
       to 24 cycles and reads after 4 to 40 cycles in any order.
     - figures, power
   * - ``hazards``
     - A read of pending tile 1 and an overwrite of it one cycle later after a
       fetched restore starts. Overwrites and zeroing overwrites of tiles 0 and
       7 from the first cycle after a switch-in from L2 and from staging. An
       overwrite of pending tile 2 with rows 0x00FF, then a read of the whole
       tile. Then 16 random switches with random lookups.
     - R1, R2, R3
   * - ``switch_order``
     - A second SWITCH held at ``sw_valid`` while the first is still fetched.
       SWITCH 1 to 1, SAVE, FLUSH and RELEASE of the running context, RESTORE,
       the reserved operations, an AXI write and read in one cycle, byte
       enables, unmapped addresses, a SWITCH that names another outgoing
       context, and a FLUSH of a clean slot followed by a fetch. At four slots, a FLUSH of a held slot
       behind a stalled drain, which must drain before an older held slot.
     - R4, R17
   * - ``round_robin``
     - Five contexts on four slots, a switch every 70 cycles, the L2 ready half
       the time. After the first five, every switch must restore from staging,
       and drains are abandoned with late beats.
     - R5, S2
   * - ``formats``
     - A full context fetched, drained in 128 beats, flushed and fetched back,
       a context with no slice in use, and a full context that becomes
       compacted.
     - R6
   * - ``credits``
     - The header of one context committed 400 cycles late, then a FLUSH and an
       immediate fetch, a FLUSH of a clean slot, and commits after 150 to 220
       cycles so that a full drain fills every credit.
     - R7, S1
   * - ``compacted``
     - A context of even rows and one of rows 0, 2, 3, 5, 6 and so on switch
       three times each way, each restored from staging in 64 cycles (127 at
       two slots) while the other is snapshotted.
     - R8
   * - ``reset_ctl``
     - A control reset during a fetch, with a SWITCH, an AXI read and an AXI
       write waiting for the first cycle after it. The table is rewritten
       without bit 31 and must keep every ``full`` bit. Then a control reset
       with no traffic. Four timing trials follow. In the first, a STATUS
       write is first offered in control cycle 1, a read in cycle 2, and a
       SWITCH in the engine cycle in which the domain enters reset. The
       second offers the read from cycle 1 and the write from cycle 2. The
       third has a write and a read taken in cycle 1, with the write response
       taken in cycle 2 and the read response left, and the fourth the
       reverse.
     - R9, S4, reset timing
   * - ``reset_eng``
     - An engine reset in mid-fetch with a lookup of tile 7 every cycle, then
       LOST, the table, RUNNING and STATUS, a SWITCH out of the disabled
       context, an engine reset with no traffic and a SWITCH waiting for the
       first cycle after it, and a switch-in of a lost context. Three timing
       trials follow, with the L2 running on for three cycles of each reset.
       The first has lookups and a drain, and stray credits and responses
       from cycle 3. The second offers a SWITCH in cycle 2, and the third
       resets a snapshot and a fetch at a read latency of 4 cycles. Drains
       and fetches follow.
     - R10, R11, S3, S6, reset timing
   * - ``ecc``
     - A one-shot single-bit injection (one corrected word), injection on 64
       back-to-back rows, a double-bit injection before a staged restore, the
       poisoned slice kept through staging, a drain and L2, and L2 errors on a
       slice and on a header.
     - R12, R13, S5
   * - ``ecc_sweep``
     - Two full contexts swap through one staging slot while ``l2w_ready``
       stays low, so a drain stalls after reading rows 0 to 4 and the
       counters stay exact. Before each of five snapshots the run fills the
       flip table. In rounds 0 to 3, rows 5 to 63 give every column each of
       the 72 single-bit positions and, for each of the 126 even syndromes of
       weight 2, 4 and 6 in the code, one double-bit pair that gives it (the
       pair varies by column). Each half row holds one kind, and the second
       half runs 118 rows behind the first, so singles and doubles meet in
       one row. 76 further words are the only uncorrectable word of their
       slice. After each staged restore the run reads ECC_CORRECTED,
       ECC_UNCORRECTABLE and STATUS, clears STATUS, and lets the core write
       every slice to clear its poison. Round 4 mixes clean, single and double
       half rows, is drained to L2, and is then restored from the clean slot.
     - V1
   * - ``trap``
     - A switch-in of a disabled context, the single trap, the enable by AXI, a
       second disabled context that traps again, a staged context that is
       disabled and comes back as zeros, and table writes at each edge around
       a switch-in (Table writes around a switch-in).
     - trap

At two staging slots ``bench-slots2`` leaves out ``round_robin``, which needs
four slots to keep five contexts staged.

The corrected data of ``ecc_sweep`` is checked on ``rest_data`` and
``l2w_data`` for every slice without an uncorrectable word. Poison is checked
for every slice, and the counters must match exactly after each staged
restore of rounds 0 to 3 (1,152 corrected and 2,092 uncorrectable words in
the four rounds), and
within the range of assumption 6 after the drain of round 4.

Reset timing
------------

The timing trials place each reset so that its input falls in cycle 0 of a
known cycle count, and hold a command or an AXI access until a chosen cycle.
The bench keeps the ports of the first cycles after each reset input falls,
and the run then checks them against the tables of port timing at reset
entry in the Interface page. A failed check prints a line with
``reset timing:``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Checked
   * - ``sw_``, engine reset
     - ``sw_ready`` high in cycles 0 to 2 and low in cycle 3. The SWITCH
       offered first in cycle 2 is taken, gets no ``sw_done``, leaves its
       incoming context enabled, and a later switch to it fetches its image.
   * - ``haz_``
     - Lookups in cycles 0 to 2, the lookup of cycle 0 answered unstalled in
       cycle 2, and the stall high in cycle 3.
   * - ``l2w_``
     - A beat transferred in cycle 2 and ``l2w_valid`` low in cycle 3.
       Credits from cycle 3 to the end of the reset are stray, and the drains
       after the reset must still keep their counts.
   * - ``l2r_``
     - A request transferred in cycle 2 and ``l2r_req_valid`` low in cycle 3,
       a response in cycle 2, and stray responses from cycle 3. Only the zero
       fill may reach the restore port afterwards.
   * - ``snap_``
     - A request in cycle 2, data in cycle 2, and no request in cycle 3.
   * - AXI4-Lite
     - AW and W, or AR, first offered in control cycle 1 are taken in cycle
       2, and first offered in cycle 2 they are refused in cycle 3. No response
       comes in cycles 3 to 5. B and R valid in cycle 2 are taken with the
       ready high and withdrawn with it low. A STATUS write taken in cycle 2
       clears ``context_lost``.
   * - ``sw_``, control reset
     - ``sw_ready`` high in engine cycles 0 to 6 after ``rst_ctl_n`` falls and
       low in engine cycle 7. The SWITCH offered in cycle 6 is taken and runs
       on the table as it was.
   * - other domain
     - An AXI read is answered during an engine reset. During a control reset
       the SWITCH restores from L2 and ends normally.

Figures
-------

The workload run prints the four figures. The hazard latency is taken from
the first lookup of every run of stalls that follows at least four lookups
without a stall, as the cycles until ``haz_stall`` rises, and the figure is
the largest. The other three are spans from the first to the last row or beat,
inclusive, and each is the largest seen.

============================ ======================================= ========== ======== ========
Figure                       Measured over                           Target     4 slots  2 slots
============================ ======================================= ========== ======== ========
``snapshot_cycles``          snapshots of a full context             64         64       127
``drain_cycles``             drains of a full context while the L2   128        128      128
                             was ready in every cycle and no staged
                             restore paused them
``staged_restore_cycles``    staged restores of a full context with  64         64       127
                             row 0 and row 63 written
``hazard_latency_cycles``    the whole run                           at most 3  2        2
============================ ======================================= ========== ======== ========

At two slots the staged SWITCH of the workload runs its snapshot and restore
at half rate, which gives 127.

Results on the RTL
------------------

The runs were last made on the RTL of release 1.3 (7cd3bc3) with the
testbench of 5f7fbde. In Verilator every run passes with seeds 1 to 6 at four
slots and at two slots (72 and 66 runs), and the 32 runs from a random start
pass. ``trap`` takes 20,124 to 20,388 cycles at four slots and 20,376 to
20,602 at two, about as long as ``reset_eng``, and under a second of wall
time. Sign-off's bench check passes all twelve runs, and its gate-level check
passes them on the synthesized netlist and on the routed netlist of release
1.3, from three random starts and from all ones (signoff-11). The
four-state simulator was not run on this testbench.

Release 1.0 failed ``workload`` with seed 5 at two slots, at cycle 5202,
with ``read issued for slice 5, which a grant had cleared``: a read decided
before an overwrite's grant waited in the request queue and first appeared
on ``l2r_req_addr`` three cycles after the grant, where assumption 13 allows
two. The RTL has withdrawn such reads since release 1.1 (Withdrawn reads).

The ECC-decoder mutant that sign-off's mutant check left (syndrome bit 1
stuck at 1 in a compare of the decoder of column 9) was tried on a copy of
the RTL outside the repository, in which any compare input of any decoder can
be stuck at 0 or at 1. ``ecc_sweep`` fails on each of the 16,384 such mutants
(16 decoders, 64 compares, 8 bits, 2 values) and on the 512 inverted bits in
the decoder of column 9. ``ecc``, ``workload``, ``compacted`` and
``round_robin`` pass with any of the 64 mutants of syndrome bit 1 stuck at 1
in that decoder, because ECC_INJECT inverts only data bits 0 and 1.

``bench-random`` passes its 32 runs in about 5 to 7 s, after a build of
about 100 s on three jobs. In the four-state simulator every run ends with
``BENCH PASS`` with seed 1, and ``reset_ctl`` and ``reset_eng`` also with
seeds 2 to 4.

Before the assertions waited for their domain's reset, four of eleven runs
from a random start failed in the first cycle on an assertion in
``tce_restore``, ``tce_snapshot``, ``tce_staging`` or ``tce_drain``, for
three of five seeds. The reset timing trials first failed in ``reset_eng``
on the SWITCH offered in cycle 2: the model marked its incoming context lost
from NOT_CURRENT of cycle 3, which the control domain never samples, and the
four-state simulator showed a poll read of NOT_CURRENT that returned the
copy frozen during a 20-cycle reset. The model was corrected in both places.


On the earlier RTL of commit 8b0a363, ``reset_eng`` failed at cycle 1977:
after an engine reset that began four cycles after the SWITCH 5 to 1 of cycle
1867, LOST read 0x12 instead of 0x32 and context 5 stayed enabled, so its next
switch-in fetched an old image from L2. NOT_CURRENT left out the outgoing
context until its slot was filled. Later RTL passes that run.

Before the sign-off draw, two samples of mutants chosen blindly from the RTL
were run against the testbench (one operator, condition or constant each).
Of the first 14, twelve were caught, and the runs that now check LOST against
other writes and the FLUSH order catch the other two. Of the next 20, 18 were
caught. The two survivors reset a valid flag to 1 (``tce_staging.sv`` line
179, ``tce_scoreboard.sv`` line 156) while the data behind it is zero, which
no output shows.

A first version of the testbench changed its inputs at the rising edge. In
Verilator that made the design look a cycle late on ``sw_ready``,
``haz_stall`` and ``sw_done`` and a cycle early on the tile data and on
``l2w_ready``, while the four-state simulator passed. The current timing
removes this race, and both simulators agree.

Where the Interface page is silent
----------------------------------

The testbench assumes the following. A design that takes the other choice
fails the check named.

1. A lookup presented in the cycle in which a command transfers is answered
   as after the command, as the Hazard lookup section of the Interface page
   gives. The core presents no lookup in that cycle, and resumes in the cycle
   after the transfer (after two idle cycles for RELEASE), so that answer is
   checked only in the capture cases at the end of ``trap``.
2. At two slots, where row k of a staged SWITCH is considered in cycle S+2k,
   a lookup evaluated in either of the two cycles of row k may see it as
   considered or not, and the model follows the engine.
3. Until the first request of a snapshot fixes S, answers of rule 4 that S
   would decide follow the engine and are checked once S is known. When the
   snapshot requests no row they stay unchecked.
4. Lookups presented while the engine is in reset, up to the last cycle
   before it leaves reset, are answered with a stall. The trap after an engine
   reset may come with any of those answers or with the first stall of rule 1.
5. A staged slice that is not live is written as zeros with ``rest_poison``
   low, even when its staging word is uncorrectable. ECC counts and status of
   staging rows never written since power-up are not checked.
6. A drain may read a row with two live slices once or twice, and may read up
   to ten beats ahead of the L2 write channel, so the ECC counters are
   checked against a range.
7. A drain uses the base captured when the command that filled its slot was
   accepted. The runs never change the base of a staged context.
8. A table write is captured by a command accepted in cycle n when it is
   taken at edge n+1 or earlier. Outside the capture cases the runs issue
   commands only after its write response. A write of the running context's
   enable bit taken at edge e reaches the matrix state for the lookup of
   cycle e-1 or of cycle e.
9. Unused register bits read as 0, bit 31 of CTX_CTRL reads as 0, and a write
   with bit 31 takes ``full`` from bit 1 only when byte 0 is enabled too.
10. ECC_INJECT is written while no snapshot runs, and the next row written is
    the first requested row of the next snapshot.
11. A control reset leaves the matrix state of the running context alone.
12. The L2 drops uncommitted beats at an engine reset. The contexts that they
    belong to are lost anyway.
13. A fetch may issue a read for a slice granted up to two cycles before the
    read first appears on the port.
14. ``sw_done`` comes within four cycles of the command's last port event (two
    more for each trailing row that a fetch did not write). This bound is the
    testbench's own.
15. The outgoing context of an accepted SWITCH or SAVE counts in NOT_CURRENT
    from the cycle after acceptance, also while its snapshot waits for a
    slot, because its newest image is then only in the tile file.
16. When the flushed slot cannot start (its own beats or its context's beats
    are uncommitted), another held slot may drain first, and the drain whose
    beat was waiting on the port at the FLUSH may finish first.
17. A snapshot that requests no row may show its slot as FILL or HELD until
    its command ends.

Known weaknesses
----------------

* SLOTS is checked with HELD and DRAIN taken as one state, and without the
  context field of free slots. NOT_CURRENT, RUNNING, STATUS and the counters
  are checked only when a run reads them.
* The order of drains is checked only against an older held slot that has
  been eligible for 12 cycles, and against a flushed slot after 12 cycles.
* The latency of drains and fetches is free, so a mutant that only delays them
  is caught only through ``sw_done``, the figures or a watchdog.
* The data of poisoned slices and the context number in a fetched header are
  not checked, and neither is ``scan_out``. A double-bit error in a slice
  that holds another uncorrectable word shows only in the counters.
* Words with three or more wrong bits are never made, because the Interface
  page does not say what they give.
* ECC counters that include drain reads are checked against a range, so
  ``ecc_sweep`` checks exact counts only after staged restores.
* A read enable of reorder-buffer macro 2 held high changes no output in any
  cycle (Design review, V2), so that mutant stays a survivor.
* The saturating ECC counters and the wrapping command counter never reach
  their limits.
* Contexts lost in an engine reset are not restored again with their old
  images, so their L2 contents after the reset are not checked.
* Overlapping resets are run at power-up, and after it only in the cases of
  register writes at the end of a reset.
* The trials take the reset input low well away from a clock edge, so the
  case in which the first flop takes the fall one edge later is not run.
* A CTX_CTRL or ECC_INJECT write taken in control cycle 2 of a control reset
  is not run, so the engine-side effects that the Interface page gives for
  them rest on the RTL alone. Only the STATUS write is checked.
* The end of a reset is checked with the zero fill and the first cycle
  after it, and with register writes at every cycle around it, but not port
  by port like its entry.
* The random start repeats four runs with eight seeds. It runs on the RTL
  only, and assertions before the first reset are not judged by design.

Withdrawn reads
---------------

These cases came with the change of release 1.1 (ECO 1).

``hazards`` ends with directed cases of the request queue. Three full
contexts are switched in from L2 with ``l2r_req_ready`` held low, so the
reads of slices 0 and 1 wait in the queue, and an overwrite of tile 0 grants
slice 1 while it waits behind slice 0, slice 0 while it waits at the head,
or slice 0 in the cycle in which the L2 takes it. The run then overwrites the
last slice of a fetch while its read waits, alone at the head and behind
another read, and overwrites two queued slices while the L2 responds in
every cycle, so that the withdrawn tags must wait. ``reset_eng`` resets the
engine two cycles after such a withdrawal, while the L2 still responds.

The ``l2r_`` checks are extended. A request may fall without a transfer only
for a slice that is no longer pending, never for the header, and it keeps its
address and tag while ``l2r_req_valid`` stays high. A read must transfer at
the latest in the cycle in which ``haz_stall`` answers the lookup that
granted its slice. A withdrawn slice is never written on the restore port,
and its fetch must end within 600 cycles after ``l2r_req_ready`` rises. A
request that falls in cycle 3 of an engine reset is taken as the reset's
override and not as a withdrawal. Assumption 13 is no longer needed, because
the Interface page now gives the transfer rule.

On the RTL of release 1.0 this testbench fails ``hazards`` at four slots,
first with ``read issued for slice 1, which a grant had cleared`` in cycle
5307 for seed 1, and ``workload`` with seed 5 at two slots, first with ``read
of slice 4 transferred in cycle 5201, after haz_stall answered its grant in
cycle 5200`` (run record eco-1). Each new check was seen
to fail on a copy of the patched RTL made for it: one whose newest live flag
never clears (the late-transfer check, in ``hazards``), one that never passes
a withdrawn tag on (the bound on the fetch's end), and one whose withdrawn tag
overrides a real response (the end of the E8 case). These copies were made
outside the repository.

Weaknesses of these cases: a read withdrawn before it ever shows on the port
is seen only through the fetch's end and the absence of a restore write. In
the reset case the state of the withdrawn-tag register is inferred from the
timing of the stimulus, and no bad copy was shown to fail ``reset_eng``. The
cases use fixed slices, and random traffic rarely withdraws a read.

Register writes at the end of an engine reset
---------------------------------------------

These cases came with the change of release 1.2 (ECO 2). They stand at the
end of ``reset_eng`` and ``reset_ctl``, so the bench keeps its twelve runs.

Each trial writes CTX_CTRL of context 3 with bit 31 and ``axi_wstrb`` = 1001
in the control cycle that ends a chosen number of engine cycles (the offset)
before or after the edge at which the engine leaves reset. The offsets run
from -9 to +4, each once in each direction: 0x80000003 sets ``full`` over a
full save area, and 0x80000001 clears it over a compacted one. After the zero
fill the trial reads CTX_CTRL, STATUS, ECC_INJECT and RUNNING, and a RESTORE
of context 3 must then fetch the save area in the format written, with no
poison, ``header_error`` or ``l2_read_error``. Each trial checks that its
resets and writes fell on the edges that it planned.

================== ======================================= =====================
Run                Resets                                  Other writes, six
                                                           cycles before or after
================== ======================================= =====================
``reset_eng``      ``rst_eng_n`` low for 16 to 29 cycles,  STATUS
                   ``rst_ctl_n`` high                      (``context_lost``)
                                                           and ECC_INJECT
``reset_ctl``      ``rst_ctl_n`` falls four cycles before  STATUS, ECC_INJECT
                   ``rst_eng_n`` and rises 21 to 34        and the enable bit of
                   cycles before it; a clear of ``full``   context 0
                   is preceded by a set, because
                   overlapping resets leave it clear
================== ======================================= =====================

The other writes thus cover offsets -15 to +10. ECC_INJECT must read back as
written at every offset, and after an enable of context 0 RUNNING must stay
at context 0 with the matrix state disabled. The reference model drops a
STATUS write whose engine cycle falls in an engine reset, as the Interface
page gives.

``reset_eng`` then restores context 13 from staging while context 14 is
snapshotted into the same slot, with random lookups, and holds ``rst_eng_n``
low for exactly four cycles (from 10 and from 41 cycles after the transfer)
or five (from 20 and from 61), with the RTL assertions on. LOST must hold
both contexts, and the zero fill, the registers and the commands that follow
are checked as after any engine reset. The two runs now take 15,600 to
17,300 cycles, against 3,530 and 4,224 before.

On the RTL of release 1.1 both runs fail at offsets -1 and -2, in both
directions and at four and two slots, first with ``full 1 written at offset
-2: CTX_CTRL of context 3 reads 00000001, expected 00000003``, and the fetch
that follows reports poisoned slices. The bench stops after 12 errors, before
the short resets. Run without that limit (``+max_errors``), ``reset_eng``
stops on the staged-latency assertion of ``tce_restore`` in the first cycle
after the four-cycle reset from 10 cycles (run record eco-2). Run alone,
each of the four short resets trips the assertion at four slots, and three
of them at two slots, where the five-cycle reset from 20 cycles falls
between two staged reads. A six-cycle reset trips it at neither.

Weaknesses of these cases: an ECC_INJECT write near the end of a reset is
read back, but no row is written with it. The reference model clears an
armed injection when an engine reset begins, where the RTL and the Interface
page keep it, and no run arms one at that edge. The core is stopped during
the trials, so no drain or fetch is in flight when the reset begins, and the
enable bit of context 3 is written only as 1. Register reads accept any value
that the model held in the 14 cycles before the read (22 for LOST), so such a
read cannot tell whether a short reset happened.

Table writes around a switch-in
-------------------------------

``trap`` ends with directed cases of the capture rule in the Switch command
port section of the Interface page. Each case offers a SWITCH or a RESTORE so
that it transfers in a planned cycle n, and writes CTX_CTRL of the incoming
context so that the write is taken at the control edge n+d, for d = -2 to 4.
Control edges fall on every second engine edge, so the transfer is in one
phase of ``clk_ctl`` for even d and in the other for odd d. A write taken at
edge n+1 or earlier is part of what the command captures. A later one is not,
and when it changes the enable bit it sets the matrix state of the running
context, which is then the incoming one.

================== ============================================================
Cases              Write, save area and lookups
================== ============================================================
enable             ``axi_wdata`` = 1 or 0 with ``axi_wstrb`` = 0001, which
                   enables a disabled context or disables an enabled one. The
                   save area is compacted. The core reads one tile in each
                   cycle from cycle n on.
overwrite          the write and save area of the enable cases. The core
                   overwrites six tiles from cycle n on and then reads four.
set_full           bit 31 set and ``axi_wstrb`` = 1001, which sets or clears
                   ``full`` of an enabled context. The save area is in the
                   format that the command captures, so in the old format when
                   the write is taken after edge n+1. The core reads as in the
                   enable cases.
================== ============================================================

Every case is run at the seven edges, for SWITCH and for RESTORE and in both
directions, which gives 84 cases. The incoming context holds no staging slot.
In the enable and set_full cases a SWITCH snapshots an enabled context (4),
which a RESTORE from staging brings back after each pair of cases. These
cases therefore answer a lookup presented in the transfer cycle, and the
lookup only reads.

Overwrites in the transfer cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a switch-in every slice is pending, so an overwrite that is not stalled
is granted. Its slices are then no longer pending, and the restore does not
write them. Whether the overwrite of cycle n is granted thus shows the enable
bit that the command captured in cycle n+1. The overwrite cases keep rule 4
out of the answer, so that it depends on the matrix state alone. A RESTORE
takes no snapshot. Before each SWITCH the running context is disabled with a
CTX_CTRL write, and RUNNING must read it as disabled, so the SWITCH takes no
snapshot either. The overwrite cases run after the enable cases. They start
from context 11, which is disabled and is switched in for them, while context
4 waits in staging until a RESTORE brings it back for the set_full cases.

The six overwrites go to six different tiles, the first in cycle n. They are
taken with and without ``haz_write``, and name the whole tile (``haz_rows`` =
FFFF) or part of it (00FF, 8001 or 0FF0). The kind and the rows of the first
one change from case to case, so that at every edge and in each direction
the two cases start with different overwrites. The first read is of the tile
overwritten in cycle n, which can pass before the restore reaches it when the
whole tile was granted.

The testbench records each lookup with the ``haz_stall`` that answers it, and
each slice that the restore port writes, from before the transfer to
``sw_done``. A lookup of cycle m that is not stalled grants each slice that
it overwrites and that the port has not written by cycle m+1. The run checks
the following:

* ``haz_stall`` in cycle n+2 is 0 when the enable bit is captured as 1, and 1
  when it is captured as 0;
* the restore port never writes a granted slice, and writes every other slice
  exactly once;
* when 0 is written at edge n+1 or earlier, no lookup passes, so nothing is
  granted and the zero fill writes all 128 slices;
* the source, the trap, RUNNING and CTX_CTRL, as in the enable cases.

When 1 is written after edge n+1, the incoming context is zero-filled, and the
overwrites that the core replays after the write are granted for the slices
that the zero fill has not yet written. When 0 is written after edge n+1, the
overwrites of the cycles before the write are granted, and the later ones
stall.

Checks and expected results
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model checks every lookup, the restore port and the L2 reads as
in the other runs. The run itself checks that the command transferred in
cycle n and that the write was taken at its edge, and then checks:

* the source, a fetch with L2 reads or a zero fill without any;
* the trap, by cycle and context (see the table below);
* RUNNING and CTX_CTRL, read after the command ends;
* for set_full, that the whole save area was read (128 beats, or the header
  and the live slices) with no ``rest_poison``, ``header_error`` or
  ``l2_read_error``;
* for the overwrite cases, the grants listed above.

=============================================== ================================
Enable bit                                      Trap
=============================================== ================================
captured as 0                                   cycle n+2, for the lookup of
                                                cycle n, with ``trap_ctx`` the
                                                incoming context
captured as 1, and 1 written                    none
captured as 1, and 0 written at edge e > n+1    cycle e+1 or e+2
=============================================== ================================

The reference model takes the entries of an accepted command as they stand
in cycle n+1, with a write taken at edge n+1. This decides the restore source,
the base and ``full`` of a fetch, the base of the snapshot's slot, and the
matrix state that the lookup of cycle n sees. The window of 12 cycles in
which an enable of the running context could reach the matrix state is gone.
A write of the running context's enable bit, 1 or 0, taken at edge e now sets
the matrix state for the lookup of cycle e and every later one. The lookup of
cycle e-1 is not checked, and follows the engine. The Interface page gives
it as missing the write, and the RTL of releases 1.2 and 1.3 takes the write
from the lookup of cycle e. The overwrite cases needed no change to the reference model, and no
tolerance was widened for them.

Results
~~~~~~~

On the RTL of release 1.2 ``trap`` fails at four and at two slots. The first
error that a case reports is ``SWITCH to context 9, enable 1 written at edge n+1: trap in cycle
n+2, expected none``, and a disable written at edge n+1 traps in cycle n+3
instead of n+2. The run stops at the default limit of 12 errors within the
enable cases. Run with ``+max_errors=1000000``, the overwrite cases fail at
edge n+1 only, in all four cases of that edge and at both slot counts, with
10 lines from the cases and 49 from the reference model. At that edge the
lookup of cycle n sees the enable bit as it stood before the write, while the
restore source follows the write:

================================== ============================================
Case at edge n+1                   Lines of the run
================================== ============================================
SWITCH or RESTORE, enable 1        ``haz_stall 1 for the overwrite of cycle n,
                                   expected 0`` and ``trap in cycle n+2,
                                   expected none``. The fetch runs, and the
                                   overwrites are granted only after the core
                                   replays them.
SWITCH or RESTORE, enable 0        ``haz_stall 0 for the overwrite of cycle n,
                                   expected 1``, ``lookup of cycle n passed
                                   while the matrix state was disabled`` and
                                   ``trap in cycle n+3 for context 9, expected
                                   cycle n+2 for context 9``. The zero fill
                                   leaves out the 16 granted slices, and the
                                   reference model reports ``restore row 16
                                   missing in its cycle`` and ``command ended
                                   with slices still pending``.
================================== ============================================

A set_full write at edge n+1 is fetched in the old format. A full image is
read as a compacted one, which first gives ``fetched slice written together
with another slice in row 0`` and ``rest_poison 1 for slice 0, expected 0``,
then ``SWITCH to context 9, full 1 written at edge n+1: 1 L2 reads, expected
128``, 64 rows with ``rest_poison`` and ``header_error``. A compacted image is
read as a full one and fails with ``slice read before the header arrived``.
The L2 model answers no such read, so that fetch never ends, and without the
error limit the run stops on the watchdog. The enable and overwrite cases at
the other six edges pass on that RTL. The set_full cases at the other six
edges passed in an earlier run that left out edge n+1, which was not repeated
after the overwrite cases were added. ``make bench-capture-release`` takes a
copy of the RTL back to release 1.2 with
``tests/cases/capture_window/release_1_2.patch`` and shows these failures at
four and at two slots.

On the RTL of release 1.3 every run passes at four and at two slots with seeds 1
to 6 (72 and 66 runs), and the 32 runs from a random start pass. ``trap`` now
takes 20,124 to 20,388 cycles at four slots and 20,376 to 20,602 at two,
against 15,700 to 16,250 before the overwrite cases and 2,172 and 2,368
before any of these cases. The overwrite cases take about 4,500 cycles of
it, and the run takes under a second.

Weaknesses of these cases: only the entry of the incoming context is written.
Writes of a base, of the outgoing context's entry and of a context that holds
a slot are not run near a transfer. Overwrites in the transfer cycle are run
only where no snapshot runs, so rule 4 in the transfer cycle is not covered.
No lookup is presented in the cycle before the transfer, whose answer the
Interface page does not give. When the matrix state changes after the capture,
the stall and grant of the lookup of cycle e-1 are not checked. The tiles and
rows of the overwrites follow the case number and are not random. The check
that the restore port leaves a granted slice alone was not seen to fail,
because neither RTL writes a granted slice. The reference model checks the
same rule through the pending bits.
