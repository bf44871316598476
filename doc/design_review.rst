Design review
=============

The plan was reviewed against the requirements before design work, and again
after it answered the first review. Each reviewer worked concrete cases through
the plan and reported only the faults that a case could show. Each fault
below is fixed in the plan as it stands. Findings R1 to R18 come from the first
review and S1 to S6 from the second. P1 was found by the scoreboard model, and
the Interface page was changed to fix it.

The last column gives the result of the covering tests. The testbench runs
are on the frozen RTL of 0e65e34 with the testbench of 63cab5a, all 11 at
four staging slots (``make bench``) and 10 at two slots (``make
bench-slots2``, which leaves out ``round_robin``). In the whole sign-off runs
signoff-2, signoff-3 and signoff-4, on the same RTL, the bench check passed
the 11 runs with a hazard latency of 2 cycles, a snapshot of 64, a drain of 128 and a staged restore of
64, the coverage check gave 99.7% of lines and 98.3% of branches, and the
mutant check caught 28 of 30 mutants over all modules and 20 of 20 in control
logic. The protocol models (``make model``)
pass, and each finding marked with a model below is found again when its fix
is removed. The Models page gives their figures.

V1 and V2 are the two mutants that the mutant check left on the frozen RTL.
The testbench answers V1 with the run ``ecc_sweep``, added after the freeze
and run on the same RTL. V2 changes no output, as its row shows.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - R1
     - A read of pending tile 1 stalled after a fetched restore began, while an
       overwrite of tile 1 presented one cycle later was granted. The replayed
       read then passed and read the previous context's rows.
     - serious
     - A lookup changes state only when it is not stalled, the two lookups
       after a stalled one are stalled too, and the core never drops a lookup
       that was not stalled.
     - ``hazards`` (that pair after a fetched restore),
       ``model/tce_scoreboard.m``
     - passed: ``hazards`` (0e65e34), the scoreboard model finds it without the
       fix
   * - R2
     - With 60 cycles of L2 latency, the reads for tile 0 left after the core's
       overwrite had raised its version, so the late beats matched and replaced
       the core's result.
     - serious
     - A restore slice of any source is written only while its pending bit is
       set and the version captured at issue still matches, and no read is
       issued for a slice that is no longer pending.
     - ``hazards`` (overwrites of tiles 0 and 7 in the first granted cycle
       after a switch-in from L2 and from staging), ``model/tce_scoreboard.m``
     - passed: ``hazards`` (0e65e34), the scoreboard model finds it without the
       fix
   * - R3
     - An overwrite of pending tile 2 with ``haz_rows`` = 0x00FF cleared all 16
       pending bits, and slices 40 to 47 kept the previous context's data.
     - serious
     - Pending bits and versions change only for the slices named in
       ``haz_rows``.
     - ``hazards`` (that overwrite, then a read of the whole tile)
     - passed: ``hazards`` (0e65e34)
   * - R4
     - SWITCH B to A was accepted at cycle 100 while B was still fetched. B's
       snapshot saved A's unrestored rows, and B's late beats reached A's tile
       file.
     - serious
     - After a command with a restore, ``sw_ready`` stays low until the last
       row is written and every L2 read has returned, and ``sw_done`` then
       pulses.
     - ``switch_order``, ``model/tce_messages.m``
     - passed: ``switch_order`` (0e65e34), the message model finds it without
       the
       fix
   * - R5
     - Five contexts on four slots. SWITCH A to B waited on the oldest drain,
       which was B's own slot, so B was overwritten and fetched from L2.
     - serious
     - A switch whose incoming context is staged snapshots the outgoing context
       into that slot, one row behind the restore, and a context holds at most
       one slot.
     - ``round_robin``
     - passed: ``round_robin`` (0e65e34, four slots)
   * - R6
     - A full context drained in 129 beats (a header and 128 slices) against
       128 cycles.
     - serious
     - A full context is saved without a header and marked by its ``full`` bit.
       A compacted context then takes at most 128 beats.
     - ``formats``, ``workload`` (``drain_cycles`` = 128)
     - passed: ``formats`` and ``workload`` (0e65e34), ``drain_cycles`` = 128
       (sign-off bench check, 6324f25)
   * - R7
     - A banked L2 committed slot B's first beat before slot A's header, and A
       became CLEAN on B's credit. A was reused and a later fetch read the old
       header.
     - serious
     - Beats carry their slot on ``l2w_id`` and credits return it on
       ``l2w_credit_id``. A slot is CLEAN when its own count is zero after its
       last beat, and a drain starts only from a zero count.
     - ``credits``, ``model/tce_messages.m``
     - passed: ``credits`` (0e65e34), the message model finds it without the
       fix
   * - R8
     - A snapshot of even rows only wrote bank 0 for 32 cycles, and the staged
       restore took 94 cycles instead of 64.
     - serious
     - The snapshot keeps a fixed cadence and the staged restore reads row k
       one cycle before the snapshot writes it, so the two are always in
       opposite banks.
     - ``compacted`` (even rows and the pattern 0, 2, 3, 5, 6, with
       ``staged_restore_cycles`` = 64), the latency assertion
     - passed: ``compacted`` (0e65e34), ``staged_restore_cycles`` = 64
       (sign-off bench check, 6324f25)
   * - R9
     - A SWITCH in the first cycle after a control reset found the running
       context disabled, did not save it and zero-filled the incoming one, with
       no status.
     - serious
     - After a control reset ``sw_ready`` stays low until software sets
       ``table_valid``.
     - ``reset_ctl``
     - passed: ``reset_ctl`` (0e65e34)
   * - R10
     - An engine reset in mid-fetch let a lookup of an unrestored tile pass for
       about 5 cycles. Without traffic, the cleared in-use flags made the next
       snapshot save nothing.
     - serious
     - ``haz_stall`` is forced high from the registered reset. After the reset
       all 64 rows are zero-filled, the running context is disabled and
       ``context_lost`` is set.
     - ``reset_eng`` (mid-fetch with ``haz_valid`` on tile 7 every cycle, and
       without traffic followed by a SWITCH)
     - passed: ``reset_eng`` (0e65e34)
   * - R11
     - Pending bits behind a clock gate that stayed closed during an engine
       reset kept their values, and a gated credit counter deadlocked the first
       drain.
     - serious
     - Every clock gate is held open while its domain is in reset.
     - ``reset_eng`` (SWITCH in the first cycle after the reset), the
       four-state simulation from X
     - passed: ``reset_eng`` and the four-state check, no control output
       unknown
       after reset (0e65e34)
   * - R12
     - An ECC correction pulse on an odd engine edge was missed by ``clk_ctl``,
       and a one-shot injection strobe lasting two engine cycles injected
       twice.
     - serious
     - Counters and sticky status bits are kept in the engine domain, and
       control strobes are cut to one engine cycle.
     - ``ecc`` (injections on back-to-back rows at both phases, and a one-shot
       injection)
     - passed: ``ecc`` (0e65e34)
   * - R13
     - A double-bit error in staging row 5 was written to the tile file as
       data, and ``l2r_rsp_err`` on a header scrambled the whole expansion.
     - serious
     - ``rest_poison`` for each slice, a sticky status bit and ``irq_status``.
       A bad header poisons every slice of the context.
     - ``ecc`` (double-bit injection before a staged restore, L2 errors on a
       slice and on a header)
     - passed: ``ecc`` (0e65e34)
   * - R14
     - The macros' Liberty charges 1.345 pJ a clock edge, so a free-running
       staging macro reads 3.9 mW and a reorder macro 7.7 mW before the stated
       1.8 and 2.4 mW are added.
     - minor
     - Each wrapper gates its macro's clock, the straps are sized from the
       workload power report, and the IR figure is reported as conservative.
     - power and IR sign-off on the first routed database
     - passed: signoff-4 power and ir, 1.00% drop on VDD and 1.20% on VSS
       against 3% (0e65e34, route-6); signoff-3 gave 0.74% and 1.12% on
       route-5
   * - R15
     - The listed stages came to about 17,300 flops instead of 14,000, and the
       343 ps left after the ``l2w_ready`` budget cannot stop a drain pipeline
       of six stages.
     - minor
     - A drain FIFO with reads issued against its free entries (10 beats in
       the RTL), and the flops recounted.
     - the first synthesis count
     - synth-1: 76,198 cells, 22,373 flops. 0e65e34: 80,135 cells, 22,895
       flops (802 on ``clk_ctl``), 282 clock gates, SLVT 24.1% after synthesis
       and 3.8% after layout
   * - R16
     - Channels with capture registers and hold buffers make a tier about 208
       um wide, over the control pins, and a single row of reorder macros
       leaves gaps too narrow for rows.
     - minor
     - Control logic is placed east of the tiers with the scoreboard beside the
       ``haz_`` pins, and the reorder buffer is four facing pairs.
     - the floorplan check in CI, global-route overflow
     - The floorplan check passes 21 of its 21 items on route-8 (RTL
       0e65e34), and 26 of 26 on its routed DEF. Global routing left
       overflow against its adjusted capacity before detailed routing
       (5,919 tracks in run f3e, 131 in route-3, 78 in route-5, 2 in
       route-6, none in route-7, 1 in route-8), with no gcell edge short of
       real tracks. Detailed routing ended with 0 violations in each run.
   * - R17
     - SWITCH 3 to 3 restored context 3 from a slot not yet written or from an
       older save in L2.
     - minor
     - A SWITCH whose two contexts are equal does nothing and ends at once.
     - ``switch_order``
     - passed: ``switch_order`` (0e65e34)
   * - R18
     - About 3,200 macro inputs need 50 ps of hold (55 ps with the derate of
       the typical view) at the fast corner.
     - minor
     - The macro channels leave room for hold buffers.
     - hold at the fast corner after the clock tree
     - passed: signoff-6 slack, hold in both modes at SS, TT and FF, worst
       +7.6 ps at a flop, and at least +14.3 ps at every macro input (0e65e34,
       route-8, signoff-6). The flow guards the macro inputs for the 12% of
       extra capacitance that its repairs' extraction reads (route-8). Macro
       paths are estimates on typical-only views.
   * - S1
     - A context moved to another core, or a number reused, was restored from
       an old CLEAN staging slot.
     - serious
     - FLUSH ends with the context's slot FREE, also when it was CLEAN, and
       software must FLUSH before it moves a context or reuses its number.
     - ``credits``
     - passed: ``credits`` (0e65e34), the message model finds it without the
       fix
   * - S2
     - The late writes of an abandoned drain overwrote a newer image of the
       same context in L2.
     - serious
     - Each slot records the context of its queued and uncommitted beats, and a
       drain of a context starts only when no slot has beats of it.
     - ``round_robin``, ``model/tce_messages.m``
     - passed: ``round_robin`` (0e65e34), the message model finds it without
       the fix
   * - S3
     - After an engine reset, contexts that had been staged were restored from
       older data in L2 without any status.
     - serious
     - The control domain mirrors ``NOT_CURRENT``, and on an engine reset it
       disables every context in the frozen mirror and marks it in LOST.
     - ``reset_eng``
     - passed: ``reset_eng`` (0e65e34)
   * - S4
     - A control reset cleared the ``full`` bits, and fetches then read full
       save areas as compacted.
     - serious
     - The ``full`` bits are kept in both domains and each copy is reloaded
       from the other after its own reset. A ``CTX_CTRL`` write without bit 31
       keeps them.
     - ``reset_ctl``
     - passed: ``reset_ctl`` (0e65e34)
   * - S5
     - A poisoned slice was saved and restored as valid data at the next
       switch.
     - serious
     - Poison is kept for each slice until the core writes it, saved in the
       slot's poison bitmap, sent as ``l2w_poison`` and returned as
       ``rest_poison``.
     - ``ecc``
     - passed: ``ecc`` (0e65e34)
   * - S6
     - An asynchronous reset assertion reached flops with a synchronous reset
       at no timed edge, so the flops of one domain could enter reset in
       different cycles.
     - serious
     - The reset synchronizers synchronize assertion as well as release, so a
       domain enters reset at one timed edge. A doubled third stage behind the
       synchronizer resets the domain and drives the ready and stall
       overrides, so both change at the same edge.
     - ``reset_eng``, ``tce_reset_sync``
     - passed: ``reset_eng`` (0e65e34)
   * - P1
     - Overwrites of tiles 0 and 1 in consecutive cycles both stalled on rule
       4. Under the first wording of rule 5, the replayed first lookup was
       stalled only by the second one's stall, and the second, presented
       next, was granted while the core dropped it.
     - serious
     - Only a leading stall starts a replay, that is a lookup stalled by rules
       1 to 4 that was not itself presented in the two cycles after a leading
       stall (Interface, Hazard lookup port). The RTL follows it from 722ab4b.
     - ``hazards``, ``model/tce_scoreboard.m`` (the variant with the first
       wording must fail)
     - passed: ``hazards`` (0e65e34), the variant with the first wording
       finds the fault
   * - V1
     - The compare of syndrome bit 1 in one of the 64 correction compares of
       the decoder of column 9, stuck at 1, survived the bench. ECC_INJECT
       inverts only data bits 0 and 1 of a word, so no run made the syndrome
       that the changed compare sees.
     - minor
     - The staging macro model inverts requested bits as a row is written,
       and ``ecc_sweep`` gives every column all 72 single positions and a
       double-bit pair for each of the 126 even syndromes.
     - ``ecc_sweep``
     - passed: ``ecc_sweep`` (0e65e34), and it fails on each of 16,384
       copies of the RTL with one compare input of one decoder stuck at 0 or
       1 (run outside the repository)
   * - V2
     - The read enable of reorder macro 2 held high at the macro pin
       (``ren_in`` of ``u_fetch.g_buffer[2]``) survived the bench, and the
       mutant check compares every output in every cycle.
     - none
     - No fix, because no output can change. The macro's read clock is gated
       by the unchanged enable, so the held pin adds reads only while the
       gate's test input is high, in an engine reset or with ``scan_en``.
       Those reads change the macro output and the capture register behind
       it (``release_data``). ``release_data`` reaches only ``rest_data``,
       through ``take_fetched``, which is set at the edge that also reloads
       the capture register. That load takes the read of the cycle before,
       made in both designs from the same address and contents, because
       ``stage_read[2]`` follows ``stage_read[1]``. The changed value is
       therefore never selected. The mutant stays a survivor.
     - every output compared in every cycle against a copy of the RTL with
       the pin tied high
     - no output differed in about 150,000 cycles: the twelve runs at seeds
       1 to 3, and ``reset_eng``, ``workload`` and ``ecc_sweep`` with
       ``scan_en`` raised in random cycles, while the macro output differed
       in 809 cycles of ``reset_eng`` (0e65e34)

ECO 1 review
------------

The ECO 1 page was reviewed before the patch, against the requirements and
the Interface page, by a reviewer who had no part in the fix. The cases
below were worked through the plan and the patched RTL cycle by cycle. In
them, a lookup presented in cycle n is granted in cycle n+1, the pending bit
clears at the end of n+1, and ``haz_stall`` answers the lookup in cycle n+2.
E8 was a fault of the plan, and the plan and the RTL were changed before the
layout. E9 and E10 asked for changes to the testbench and the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - Finding
     - Case worked
     - Severity
     - Outcome or fix
     - Covered by
     - Run
   * - E1
     - An overwrite is granted while the read of the same slice waits on the
       port with ``l2r_req_ready`` low, or waits behind another read.
     - none
     - The waiting read can still transfer in cycle n+2 and is withdrawn
       from n+3. A read that reaches the head after n+2 is never shown on
       the port.
     - ``hazards`` (slice 1 granted as the second entry, slice 0 at the
       head, with ``l2r_req_ready`` held low)
     - passed on the patched RTL: ``hazards`` at four and two slots, seeds 1
       to 6 (eco-1); fails on release 1.0 (slice 1, cycle 5307)
   * - E2
     - The L2 takes the read of a slice in cycle n+1, in which an overwrite of
       that slice is granted, or in n+2.
     - none
     - The read transfers and its beat returns. The restore port drops the
       beat, because the grant cleared the pending bit and incremented the
       version, and the response frees its tag as any other.
     - ``hazards`` (slice 0 granted in the cycle in which the L2 takes it)
     - passed: ``hazards`` (eco-1)
   * - E3
     - The decide stage checks the pending bit of a slice in cycle n+1, in
       which an overwrite of that slice is granted.
     - none
     - The check still sees the bit set, so the read is pushed live with the
       old version. It can appear and transfer in n+2 only, and is withdrawn
       from n+3. A decide in n+2 or later skips the slice. This stays within
       assumption 13 of the Testbench page.
     - ``hazards``, ``workload`` seed 5 at two slots
     - passed: ``hazards``, ``workload`` seed 5 at two slots (eco-1)
   * - E4
     - Two overwrites of one slice while its read waits, and one overwrite
       before and one after the decide.
     - none
     - Only the first overwrite grants, because a grant needs the pending
       bit, so the version rises once and the live flag stays clear. An
       overwrite granted before the decide makes the decide skip the slice.
     - ``hazards``, the message model
     - passed: ``hazards`` (eco-1), ``make model``
   * - E5
     - An engine reset while a withdrawn read waits, and a SWITCH offered
       while a withdrawn read waits.
     - none
     - A withdrawn read is already low on the port, and every read is low
       from cycle 3 of the reset. The withdrawn-tag register and the response
       register are cleared with the fetch, so nothing of the read reaches
       the restore port. A SWITCH cannot be accepted, because ``sw_ready``
       stays low until ``sw_done``, which waits for the withdrawn tag to be
       released.
     - ``reset_eng`` (an engine reset two cycles after a withdrawal, with the
       L2 still responding), ``switch_order``
     - passed: ``reset_eng`` at both slot counts, seeds 1 to 6, and from a
       random start (eco-1); the state of the withdrawn-tag register is
       inferred from the stimulus, not observed
   * - E6
     - The read of a granted slice is withdrawn and never issued.
     - none
     - The withdrawn tag reaches the response register with no error, so the
       in-order release does not wait for a beat. The reorder-buffer entry
       still holds the last beat that the L2 returned into it, which can
       belong to an earlier fetch. The release sends it with the version
       recorded at the decide and no poison, and the scoreboard refuses it,
       because the pending bit stays clear until the next switch-in, which
       cannot come before ``sw_done``. The ECO 1 page was corrected to say
       what the entry holds.
     - ``hazards`` (a withdrawn slice must never be written on the restore
       port)
     - passed: ``hazards`` (eco-1)
   * - E7
     - A fetch ends with withdrawn reads among its tags.
     - none
     - A withdrawn read is counted in ``issue_count`` at its push and in
       ``free_count`` at its release, so ``tags_used`` returns to 0.
       ``finished`` tests the queue itself in place of ``l2r_req_valid``,
       which is low for a withdrawn head.
     - ``hazards`` (the last slice of a fetch withdrawn, alone at the head
       and as the second entry)
     - passed: ``hazards`` (eco-1)
   * - E8
     - On the routed layout of release 1.0 at SS, ``l2r_req_ready`` reaches
       ``u_fetch.l2r_req_tag[4]`` with 67.5 ps of slack. The plan fed
       ``l2r_rsp_valid``, inverted and through the choice of
       ``request_taken``, into the same pop logic, a path that its Timing
       section did not list, with about 17.7 ps left before the two added
       gates.
     - serious
     - A withdrawn head is popped into a register of one withdrawn tag
       whenever that register is empty, and the tag enters the response
       register in the next cycle without an L2 response. ``l2r_rsp_valid``
       then reaches new logic only through the old D net of
       ``response_valid``. The Timing section lists every new port path.
     - timing of the ECO layout at SS, ``hazards``
     - met on the ECO layout at SS: +29.7 ps from ``l2r_req_ready``, +28.0 ps
       into ``response_tag`` (eco-1); ``hazards`` passes the case of
       responses in the withdrawal cycle and the next
   * - E9
     - The testbench failed a read only when it first appeared three or more
       cycles after the grant, so a read shown from before the grant that
       transferred late passed. A copy of the patched RTL whose newest live
       flag never cleared passed ``workload`` at two slots on seeds 1 to 13
       (run outside the repository).
     - minor
     - The testbench fails any read that transfers after the cycle in which
       ``haz_stall`` answers the lookup that granted its slice, whenever the
       read first appeared, and the directed cases of E5, E7 and E8 were
       added.
     - the new check, on a copy of the patched RTL whose newest live flag
       never clears
     - fails on that copy (``hazards``, slice 93, run outside the repository)
       and passes on the patched RTL (eco-1)
   * - E10
     - The Interface page still said that no L2 read is issued for a slice
       that is no longer pending and did not allow a request to fall without
       a transfer, and the integration notes said nothing of it.
     - minor
     - The L2 read channel section gives the withdrawal and its cycles,
       Requests that meet says that a read can transfer at the latest in
       cycle n+2, and the integration notes say what the L2 must accept.
     - the Interface page and the integration notes of release 1.1
     - done in the documents of release 1.1
   * - E11
     - The added netlist module must compute what the patched RTL computes,
       from register outputs and the old nets.
     - none
     - It does, given the connections of the ECO 1 page. A proof by
       induction held for every cycle and failed on a copy with the push of
       the wrong polarity (run outside the repository on the first version
       of the module).
     - equivalence of the ECO netlist with the patched RTL
     - passed: ``make eco-equiv`` on the ECO netlist (eco-1)
   * - E12
     - A withdrawn head in the cycle of an L2 response, the header read, a
       full context, and cycles without a response.
     - none
     - The withdrawn tag waits in its register while a real response is
       registered. ``header_waiting`` keeps every entry live while the header
       is out, and only the header can be queued then, so the header is
       never withdrawn. A full context has no header and follows E1.
     - ``formats``, ``compacted``, ``hazards``
     - passed: ``formats``, ``compacted``, ``hazards`` (eco-1)
