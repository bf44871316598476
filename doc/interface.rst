Interface
=========

Sindoro-TCE connects to the core's tile file, the core's issue logic, the L2 and
the system bus. This page gives what you see at each port and register, in
enough detail to build a testbench or a driver from it. Sizes and pipelines are
derived in the Specification page.

Conventions
-----------

A cycle is one period of ``clk_eng``. A signal "in cycle n" is driven after the
rising edge n and sampled at edge n+1. A handshake transfers in a cycle in
which valid and ready are both high. Every output is driven by registers,
through at most a few gates and the reset override, never from an input in
the same cycle.

A context has 128 slices of 64 bytes, numbered 0 to 127. Tile t holds slices
16t to 16t+15. Row k of the tile port holds slices 2k (bits 511:0) and 2k+1
(bits 1023:512), so tile t spans rows 8t to 8t+7. Bit r of ``haz_rows`` names
slice 16t+r of the written tile.

Parameters
----------

============== ======= ================================================
Parameter      Value   Meaning
============== ======= ================================================
STAGING_SLOTS  4       staging slots of 8 KB (2 is also supported)
CONTEXTS       16      contexts in the context table
ROB_ENTRIES    128     L2 read tags and reorder-buffer entries
L2W_CREDITS    128     L2 write beats that may be uncommitted at once
SCAN_CHAINS    64      scan chains of at most 400 flops, each of one clock
============== ======= ================================================

Clocks and resets
-----------------

================ ====== ===========================================================
Port             Dir    Description
================ ====== ===========================================================
``clk_eng``      in     engine clock, 1.4 GHz
``clk_ctl``      in     control clock, 700 MHz, rising edge on every second
                        rising edge of ``clk_eng``
``rst_eng_n``    in     engine reset, active low
``rst_ctl_n``    in     control reset, active low
================ ====== ===========================================================

Each reset is synchronized in its own domain by two flops, for assertion and
for release, and passes one more register stage before it reaches the logic.
The logic of a domain enters reset at the third rising edge of its clock after
the reset input falls, and leaves it at the third rising edge after the input
rises. The clock must run while a reset is asserted, and a
reset must be held for at least four cycles of its clock. Every ready output
of a domain is low and ``haz_stall`` is high from the edge at which that
domain enters reset until the edge at which it leaves it.

Tile snapshot port
------------------

=================== === ======= ===============================================
Port                Dir Width   Description
=================== === ======= ===============================================
``snap_rd_valid``   out 1       read request for a tile-file row
``snap_rd_row``     out 6       row number
``snap_valid``      in  1       read data valid
``snap_row``        in  6       row number of the data
``snap_data``       in  1024    row data, slice 2k in bits 511:0
=================== === ======= ===============================================

The tile file must return each requested row exactly two cycles after the
request: a request in cycle n gives ``snap_valid`` high with that row in cycle
n+2. The data is the row as it stood in cycle n, so a core write that reaches
the tile file after cycle n does not change it.

A snapshot requests rows in a fixed cadence. Row k is considered in cycle S+k
of the snapshot (S is its first cycle), and is requested in that cycle only if
it holds a slice that must be saved. A slice must be saved when it is in use
and not known to be zero, or when it is poisoned (see Tracker state). A
snapshot therefore takes exactly 64 cycles from its first row to its last,
whatever it skips.

Tile restore port
-----------------

=================== === ======= ===============================================
Port                Dir Width   Description
=================== === ======= ===============================================
``rest_valid``      out 1       a row write to the tile file
``rest_row``        out 6       row number
``rest_we``         out 2       write enable of slices 2k and 2k+1
``rest_poison``     out 2       the written slice holds uncorrectable data
``rest_data``       out 1024    row data, slice 2k in bits 511:0
=================== === ======= ===============================================

``rest_valid`` is high exactly when at least one bit of ``rest_we`` is high.
When ``rest_valid`` is low, ``rest_we`` and ``rest_poison`` are 0 and
``rest_data`` has no meaning. The tile file writes each enabled slice at the
end of the cycle. A slice that is not live, or that was saved as zero, is
written with zeros and ``rest_poison`` low.

Every restore writes all 128 slices of the context, except slices that the
core has overwritten in the meantime (see Hazard lookup). Rows leave the port
in increasing order. Row k is never written before the snapshot of the same
command has considered row k.

A staged restore writes row k in cycle R+k, for k = 0 to 63, so the whole
context takes 64 cycles from the first row to the last. Its data is on
``rest_data`` exactly five cycles after the staging read of the row. When a
SWITCH restores from staging and also snapshots, R = S+9, so row k is written
nine cycles after the snapshot considered it. A restore from L2 writes slices
in increasing order, at most one fetched slice a cycle (one bit of
``rest_we``, with the beat on both halves of ``rest_data``), so a row can take
one or two writes. A context whose table entry is disabled is restored as 64
rows of zeros, one row a cycle.

With STAGING_SLOTS = 2 the staging has one bank. A SWITCH restored from
staging then runs its snapshot and its staged restore at one row every two
cycles: row k is written in cycle R+2k, and the context takes 127 cycles from
the first row to the last. A snapshot alone, and every other restore, keep the
rates above.

Switch command port
-------------------

=================== === ======= ===============================================
Port                Dir Width   Description
=================== === ======= ===============================================
``sw_valid``        in  1       command valid
``sw_ready``        out 1       command accepted when valid is high
``sw_op``           in  3       operation, see below
``sw_out_ctx``      in  4       outgoing context (the one in the tile file)
``sw_in_ctx``       in  4       incoming context
``sw_done``         out 1       one-cycle pulse when the accepted command ends
=================== === ======= ===============================================

======= =========== ============================================================
sw_op   Name        Action
======= =========== ============================================================
0       SWITCH      snapshot ``sw_out_ctx``, restore ``sw_in_ctx``
1       SAVE        snapshot ``sw_out_ctx``, which keeps running
2       RESTORE     restore ``sw_in_ctx``; the tile file's contents are dropped
3       FLUSH       drain ``sw_out_ctx`` to L2 now and free its slot
4       RELEASE     clear the in-use, zero and poison flags of the running
                    context
5 to 7  reserved    no action; sets ``bad_command`` in STATUS
======= =========== ============================================================

The engine runs one command at a time. ``sw_ready`` is high only when no
command is in progress, both domains are out of reset, ``table_valid`` is set
in CONTROL, and the zero fill that follows an engine reset has ended.
``sw_ready`` can rise in the cycle in which the last zero-fill row is written.
It falls in the cycle after a transfer and rises again at the earliest in the
cycle after ``sw_done``. Exactly one ``sw_done`` pulse follows every accepted
command, in the cycle in which it ends:

=================================== ==============================================
Command                             Ends when
=================================== ==============================================
SWITCH or RESTORE                   the last restore row has been written, the
                                    snapshot has written its last row to staging,
                                    and every L2 read of the command has returned
SAVE                                the snapshot has written its last row
FLUSH of a staged context           its slot is drained, every beat is committed,
                                    and the slot is free
FLUSH of a context not staged,      the cycle after acceptance
RELEASE, SWITCH with equal
contexts, reserved operations
=================================== ==============================================

When a command is accepted in cycle n, the engine captures the table entries
(base, enable and ``full``) of the contexts that it names, as they stand in
cycle n+1. Later writes to the table change later commands only.

The outgoing context is snapshotted only if the running context's matrix state
is enabled (RUNNING.enabled). The incoming context is restored from staging
when it holds a slot, from L2 when its table entry is enabled and it holds no
slot, and as zeros when its entry is disabled (a slot that it holds is then
freed). From the cycle after the transfer of a SWITCH or RESTORE, and not from
its end, the incoming context is the running context, and its matrix state is
its table entry's enable bit.

The snapshot of SWITCH or SAVE goes to the first of these slots:

1. the slot of the incoming context, when SWITCH restores it from staging; the
   snapshot then runs one row behind the staged restore;
2. the slot that the outgoing context already holds;
3. a free slot, the lowest-numbered first;
4. a clean slot, the lowest-numbered first.

With none of these, the command waits, with ``sw_ready`` low, until a drain
ends. A context holds at most one slot: any other slot that names the outgoing
context is freed. A slot that RESTORE restores from is freed when the restore
ends. A SWITCH that restores from a slot and takes no snapshot, because the
outgoing matrix state is disabled, leaves that slot to the incoming context in
the state it had. Taking a slot that is draining abandons its drain: no
further rows are read from it, and beats already read are still written to
L2.

A SWITCH whose two contexts are equal does nothing and ends at once. The
engine does not compare ``sw_out_ctx`` with RUNNING: the tile file's contents
are saved under the number that the command gives.

Slots and drains
----------------

A slot is FREE, FILL (being snapshotted), HELD (waiting to drain), DRAIN or
CLEAN (drained and committed, still valid for a staged restore). One drain
reads staging at a time, the oldest HELD slot first, and a FLUSH moves its
slot to the front. A drain starts only while no slot is in DRAIN, so the next
drain waits until the previous slot's last credit has returned, or until a
snapshot takes that slot. A beat
is uncommitted from its staging read until its credit returns, so beats
waiting in the drain FIFO count. A drain of a slot starts only when that slot
has no uncommitted beats, and when no slot has uncommitted beats of the same
context. A slot becomes CLEAN when its last beat is committed. The context's
``full`` bit is then updated to the format that the drain used.

The save area at a context's base holds, in 64-byte beats:

============== =================================================================
Format         Beats
============== =================================================================
compacted      beat 0 is the header; beat j+1 is the j-th slice, in slice order,
               of those that are live and nonzero
full           beat s is slice s, for s = 0 to 127; no header
============== =================================================================

A slice is live and nonzero when it is poisoned, or when it is in use, not
known to be zero, and not read as all zero by the snapshot. A slice in use
that is neither known to be zero nor poisoned, and whose data is all zero when
the snapshot reads it, is therefore saved as zero. Its zero bit is set in
the header, no beat is written for it, and a restore writes it as zeros and
sets its zero flag. A context is saved full when all 128 slices are live and
nonzero, and compacted otherwise, so a context with such a slice is saved
compacted and a save never takes more than 128 beats.

The header beat:

=========== ============================================================
Bits        Field
=========== ============================================================
127:0       in-use bitmap, bit s for slice s
255:128     zero bitmap (in use and zero), bit s for slice s
259:256     context number
287:260     0
319:288     format word, 32'h54434531
511:320     0
=========== ============================================================

A fetch treats a header as bad when ``l2r_rsp_err`` is set with it, when the
format word differs, or when a slice is marked zero but not in use. A bad
header poisons every slice of the context: each is written as zeros with
``rest_poison`` high, and no slice is fetched.

L2 write channel
----------------

=================== === ======= ===============================================
Port                Dir Width   Description
=================== === ======= ===============================================
``l2w_valid``       out 1       beat valid
``l2w_ready``       in  1       L2 accepts the beat
``l2w_addr``        out 42      byte address bits 47:6
``l2w_id``          out 2       staging slot of the beat
``l2w_data``        out 512     beat data
``l2w_poison``      out 1       the beat holds uncorrectable data
``l2w_credit``      in  1       one beat has been committed
``l2w_credit_id``   in  2       staging slot of the committed beat
=================== === ======= ===============================================

Once ``l2w_valid`` is high, the beat and its address stay unchanged until it
transfers. The L2 returns exactly one credit for every beat, with the slot
that the beat carried, in any order and at any later cycle. A beat is
committed when its credit returns: a read that the L2 accepts after that
cycle returns the beat's data. At most L2W_CREDITS beats are uncommitted at a
time. The L2 side of this channel must be reset with ``rst_eng_n``.

L2 read channel
---------------

=================== === ======= ===============================================
Port                Dir Width   Description
=================== === ======= ===============================================
``l2r_req_valid``   out 1       read request valid
``l2r_req_ready``   in  1       L2 accepts the request
``l2r_req_addr``    out 42      byte address bits 47:6
``l2r_req_tag``     out 7       tag, returned with the response
``l2r_rsp_valid``   in  1       response valid; there is no ready
``l2r_rsp_tag``     in  7       tag of the request
``l2r_rsp_data``    in  512     beat data
``l2r_rsp_err``     in  1       the data is uncorrectable or poisoned
=================== === ======= ===============================================

The L2 returns one response for each accepted request, at least one cycle
later and in any order. A tag is never reused before its response has
returned and its entry has been released, so the response channel is never
stalled.

While ``l2r_req_valid`` is high, the address and tag stay unchanged. A
request that has not transferred is withdrawn (``l2r_req_valid`` falls with
no transfer) when its slice stops being pending, because an overwrite of the
slice was granted. A read of a slice whose overwrite is presented in cycle n
can transfer at the latest in cycle n+2, in which ``haz_stall`` answers that
lookup, and is withdrawn from cycle n+3 on. A read that would first appear
on the port after cycle n+2 is never shown. The header read is never
withdrawn. A withdrawn request gets no response, and its tag is used again
later. The L2 keeps the poison of a written beat and returns
``l2r_rsp_err`` when such a beat is read. The L2 side of this channel must be
reset with ``rst_eng_n``.

Hazard lookup port
------------------

=================== === ======= ===============================================
Port                Dir Width   Description
=================== === ======= ===============================================
``haz_valid``       in  1       a lookup for one matrix operation
``haz_tile_a``      in  3       operand tile a
``haz_tile_b``      in  3       operand tile b
``haz_tile_c``      in  3       operand tile c, the one that can be written
``haz_read``        in  3       bit i: operand a, b, c (i = 0, 1, 2) is read
``haz_write``       in  1       tile c is written in the slices of haz_rows
``haz_overwrite``   in  1       the write replaces whole slices, see below
``haz_rows``        in  16      slices of tile c that are written
``haz_stall``       out 1       the lookup of two cycles ago is stalled
=================== === ======= ===============================================

=========== =============== =====================================================
haz_write   haz_overwrite   Effect on the slices of tile c named by haz_rows
=========== =============== =====================================================
0           0               none
1           0               written from their old value; a pending one stalls
1           1               overwritten with data; granted when pending
0           1               overwritten with zeros; granted when pending
=========== =============== =====================================================

``haz_stall`` in cycle n+2 answers the lookup presented in cycle n. When no
lookup was presented in cycle n it is low, except in reset. A lookup with
``haz_valid`` high is stalled when any of these holds:

1. the running context's matrix state is disabled;
2. a tile that it reads has a pending slice;
3. it writes (``haz_write`` without ``haz_overwrite``) a pending slice;
4. it writes or overwrites a row k that a running snapshot has not yet
   considered: a lookup presented in cycle n waits until S+k <= n+1;
5. it is presented in one of the two cycles after a leading stall.

A leading stall is a lookup stalled by rules 1 to 4 that was not itself
presented in the two cycles after a leading stall. Cycles without a lookup
count. Rule 5 exists because the core sees a stall two cycles late and replays
from the leading stall. The two lookups that it presented meanwhile are
dropped by the core, so they must change nothing, and their own stalls do not
start another replay. The core never drops a lookup that was not stalled. A
lookup stalled by rule 5 can still raise the trap, when the matrix state has
become disabled since the leading stall.

A lookup changes state only when it is not stalled. Then:

* a write or overwrite sets the in-use flag of each named slice and clears its
  poison flag; a zeroing overwrite sets its zero flag, any other write clears it;
* an overwrite of a pending slice grants it: its pending bit is cleared and its
  version is incremented, for the named slices only.

A restore-port write of a slice happens only if the slice is still pending and
its version equals the version with which the write was issued (at the staging
read, the L2 read or the zero fill). The write clears the pending bit. Both
conditions are evaluated after a grant of the same cycle, so a grant always
wins over a restore write of the same slice in the same cycle.

When a switch-in is accepted, all 128 slices become pending, and their
in-use, zero and poison flags are cleared. A restore write of a slice sets its
flags from what was saved: in use, zero and poisoned as the save recorded, or
not in use for a slice that was not saved. A pending slice stalls only
lookups. A lookup presented in the cycle in which a command transfers is
answered as after the command. After a switch-in it sees the new matrix state
and every slice pending, so pending slices stall it and an overwrite of a
pending slice is granted. After a command that snapshots, rule 4 applies to
it. A slice written on the restore port in cycle m is no longer pending for
the lookup whose ``haz_stall`` appears in cycle m+1.

While the matrix state is disabled, the first stalled lookup also raises the
trap. The trap is raised again only after the matrix state has been enabled,
or after another switch-in.

Trap and interrupt
------------------

=================== === ======= ======= =======================================
Port                Dir Width   Clock   Description
=================== === ======= ======= =======================================
``trap_valid``      out 1       eng     one-cycle pulse, in the cycle of the
                                        stall that raised it
``trap_ctx``        out 4       eng     running context of the trap, as
                                        RUNNING gives it
``irq_status``      out 1       ctl     high while any STATUS bit enabled in
                                        IRQ_ENABLE is set
=================== === ======= ======= =======================================

The operating system answers a trap by writing a base for ``trap_ctx`` and
setting its enable bit. For the running context, that write also sets its
matrix state, and stalled lookups then pass. A write taken at the control
edge that begins cycle e counts for the lookups presented in cycle e and
later, and not for the lookup of cycle e-1. A SWITCH or RESTORE is
different, because the lookup of its transfer cycle n sees the enable bit
that the command captures in cycle n+1. Because the running context changes
in the cycle after the transfer of a SWITCH or RESTORE, a trap raised by a
lookup presented in the transfer cycle or later names the incoming context.

After an engine reset no context runs until the next SWITCH or RESTORE, and a
table write does not enable the matrix state. A trap in that time names
context 0 only as a placeholder. It is answered by the RESTORE of the core's
context that the Integration page asks for in section Software.

AXI4-Lite slave
---------------

=================== === ======= ===============================================
Port                Dir Width   Description
=================== === ======= ===============================================
``axi_awvalid``     in  1       write address valid
``axi_awready``     out 1
``axi_awaddr``      in  12      byte address
``axi_wvalid``      in  1       write data valid
``axi_wready``      out 1
``axi_wdata``       in  32
``axi_wstrb``       in  4       byte enables
``axi_bvalid``      out 1       write response valid
``axi_bready``      in  1
``axi_bresp``       out 2       always OKAY (0)
``axi_arvalid``     in  1       read address valid
``axi_arready``     out 1
``axi_araddr``      in  12      byte address
``axi_rvalid``      out 1       read data valid
``axi_rready``      in  1
``axi_rdata``       out 32
``axi_rresp``       out 2       always OKAY (0)
=================== === ======= ===============================================

All AXI4-Lite ports are on ``clk_ctl``. The slave takes one write and one read
at a time. It accepts a write when both the address and the data are valid,
raising ``axi_awready`` and ``axi_wready`` together, and answers one cycle
later. It accepts a read address and answers one cycle later. Bits 1:0 of an
address are ignored. Unmapped addresses read as 0 and ignore writes. A
register field is written only where its byte enable is set.

Registers
---------

The context table starts at 0x100, with 16 bytes a context: context c's
registers are at 0x100 + 16c.

========= ===================== ====== =========================================
Offset    Register              Access Fields
========= ===================== ====== =========================================
0x000     ID                    RO     32'h54434501
0x004     CONTROL               RW     [0] table_valid
0x008     STATUS                W1C    [0] context_lost, [1] ecc_corrected,
                                       [2] ecc_uncorrectable, [3] l2_read_error,
                                       [4] header_error, [5] bad_command
0x00C     IRQ_ENABLE            RW     [5:0] one enable for each STATUS bit
0x010     ECC_INJECT            RW     [1:0] mode, [2] repeat, [7:4] column
0x014     RUNNING               RO     [3:0] running context, [4] enabled,
                                       [5] busy
0x018     SLOTS                 RO     byte i for slot i: [2:0] state,
                                       [7:4] context
0x01C     LOST                  W1C    [15:0] contexts lost by an engine reset
0x020     ECC_CORRECTED         RO     corrected 64-bit words, saturating
0x024     ECC_UNCORRECTABLE     RO     uncorrectable 64-bit words, saturating
0x028     COMMANDS              RO     commands ended, wrapping
0x02C     NOT_CURRENT           RO     [15:0] contexts running with matrix
                                       state enabled, or held in a slot in
                                       FILL, HELD or DRAIN
0x100+16c CTX_BASE_LO           RW     [31:6] save-area address bits 31:6
0x104+16c CTX_BASE_HI           RW     [15:0] save-area address bits 47:32
0x108+16c CTX_CTRL              RW     [0] enable, [1] full, [31] set_full
========= ===================== ====== =========================================

Slot states in SLOTS are FREE 0, FILL 1, HELD 2, DRAIN 3, CLEAN 4.

RUNNING gives the running context and its matrix state, so it names the
incoming context of a SWITCH or RESTORE from the cycle after the transfer.
``busy`` is high while a command is in progress, from the cycle after its
transfer to the cycle before its ``sw_done``. A command that ends at once
does not set it, and neither do drains alone.

STATUS bits and the three counters live in the engine domain and are cleared
only by an engine reset or, for STATUS, by writing 1. A write of STATUS acts
in exactly one engine cycle (see Register writes around an engine reset for
writes taken during one). ``context_lost`` is set by an engine reset,
``ecc_corrected`` and ``ecc_uncorrectable`` by the staging read path,
``l2_read_error`` by ``l2r_rsp_err`` on a slice, ``header_error`` by a bad
header, and ``bad_command`` by a reserved operation.

A write of CTX_CTRL changes ``full`` only when bit 31 is set in the same
write, so a rewrite of the table after a control reset keeps the formats.
Reads of ``full`` give the engine's copy, which the drains update.

ECC_INJECT corrupts rows as they are written to staging. Mode 1 inverts bit 0
and mode 2 inverts bits 0 and 1 of the 64-bit column given by [7:4], in the
data macros, with the check bits left as encoded. Mode 3 acts as mode 0 and
stays set. Without ``repeat``, mode 1 or 2 applies to the next row written and
the mode then returns to 0. With ``repeat`` it applies to every row written
until the mode is set to 0. The write acts in exactly one engine cycle, so a
one-shot injection corrupts exactly one row.

A 64-bit word with one wrong bit is corrected, counted in ECC_CORRECTED and
sets ``ecc_corrected``. One with two wrong bits is counted in
ECC_UNCORRECTABLE, sets ``ecc_uncorrectable`` and poisons its slice. Every
word of a row is counted, whether the row goes to the restore port or to a
drain.

Poison
------

A poisoned slice keeps its poison until the core writes it. The snapshot saves
a poisoned slice as live and nonzero, the drain sends it with ``l2w_poison``
high, and a staged or fetched restore writes it with ``rest_poison`` high. A
slice that the staging ECC finds uncorrectable, or that arrives with
``l2r_rsp_err``, is written with ``rest_poison`` high and becomes poisoned. A slice that the staging ECC finds
uncorrectable during a drain is sent with ``l2w_poison`` high.

Requests that meet
------------------

=========================================== =====================================
Case                                        Outcome
=========================================== =====================================
a lookup and a restore write of the same    the lookup sees the slice as pending
slice, the write in cycle m and the         when its stall appears in cycle m or
lookup's stall in cycle m+1                 earlier, and as restored from cycle
                                            m+1 on
an overwrite granted in the same cycle as   the grant wins; the restore write of
a restore write of the same slice           that slice is dropped
an overwrite and a fetched or staged beat   the beat is dropped at the port,
of the same slice in flight                 since its version no longer matches;
                                            a read that has not transferred is
                                            withdrawn, and none is issued after
                                            cycle n+2 for an overwrite
                                            presented in cycle n
two lookups that overwrite one slice        each grant increments the version
while it is pending                         once
a SWITCH and a drain of the same slot       the switch takes the slot, the drain
                                            stops reading it, and beats already
                                            read are still written and credited
a drain and the snapshot in one cycle       the snapshot writes its bank; the
                                            drain reads the other bank or waits
a drain and a staged restore                the restore owns the read path, and
                                            the drain pauses until it ends
two slots that hold beats of one context    the later drain starts only after
                                            every earlier beat of that context
                                            is committed
an AXI write to a context entry that a      the command keeps what it captured
command is using                            in the cycle after its transfer; a
                                            later write applies to later
                                            commands, except that the enable
                                            bit of the running context also
                                            sets its matrix state (see Trap and
                                            interrupt)
FLUSH or RELEASE against a restore          cannot meet: ``sw_ready`` is low
                                            until the restore has ended
FLUSH of the running context after SAVE     its slot drains and is freed; the
                                            context keeps running
SWITCH with equal contexts                  nothing happens; ``sw_done`` follows
                                            in the next cycle
a snapshot write and a staged restore       the restore reads row k one cycle
read of one slot                            before the snapshot writes row k,
                                            so it always reads the old image
AXI write and read in the same cycle        both are taken; the read returns
                                            the value before the write
the snapshot's slot choice and the last     the slot counts as clean when its
credit of a draining slot, for a command    last credit came in cycle t-1 or
that transfers in cycle t                   earlier; a later credit counts
                                            only if the command still waits
                                            for a slot three cycles after it;
                                            SLOTS and ``l2w_id`` show the
                                            choice
STATUS set by the engine in the cycle of    the bit stays set
its write of 1
a CTX_CTRL write with bit 31 and a drain    the drain's update wins, since it
ending for the same context in one engine   describes the image just committed
cycle
an AXI write that enables a context in the  the disable wins and the LOST bit
control cycle in which an engine reset      is set
disables it
a LOST write of 1 in the control cycle in   the bit stays set
which an engine reset sets the same bit
=========================================== =====================================

Reset of one domain
-------------------

An engine reset alone (``rst_eng_n``):

=========================== ====================================================
Port or state               Behaviour
=========================== ====================================================
``sw_ready``                low during reset and until the zero fill has ended
``haz_stall``               high during reset
``rest_*``                  after reset, all 64 rows are written with zeros,
                            one a cycle, with ``rest_we`` = 11
``snap_rd_valid``,          low
``l2w_valid``,
``l2r_req_valid``,
``trap_valid``,
``sw_done``
staging, scoreboard,        cleared; the running context's matrix state is
tracker, drain, fetch       disabled
STATUS, counters            cleared, then ``context_lost`` is set
RUNNING                     context 0, matrix state disabled, until the next
                            SWITCH or RESTORE
context table               every context set in NOT_CURRENT when the reset
                            began is disabled and marked in LOST; ``full``
                            bits are kept
AXI4-Lite                   unaffected
=========================== ====================================================

The L2 must reset its side of both channels with ``rst_eng_n``.

When both resets overlap, both copies of ``full`` are cleared and LOST is
empty, and ``context_lost`` is set. Software must then rewrite every ``full``
bit with bit 31 set, and treat every context without a known complete save as
lost.

A control reset alone (``rst_ctl_n``):

=========================== ====================================================
Port or state               Behaviour
=========================== ====================================================
``axi_awready``,            low during reset
``axi_wready``,
``axi_arready``
``axi_bvalid``,             low; a transfer in progress is lost
``axi_rvalid``
``irq_status``              low
CONTROL, IRQ_ENABLE,        cleared; ``full`` bits are reloaded from the
ECC_INJECT, table, LOST     engine's copy
``sw_ready``                low until software sets ``table_valid`` again
engine                      continues; commands in progress use the table
                            entries that they captured
=========================== ====================================================

Port timing at reset entry
~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycles below are counted in the clock of the domain that is reset. Edge 1
is the first rising edge after the reset input falls, and cycle n is the cycle
that follows edge n, so the input falls in cycle 0. The logic of the domain
enters reset at edge 3 and first acts on its reset at edge 4. A transfer in
cycle 2 is sampled at edge 3, while the logic behind the port is still out of
reset, and from cycle 3 on every port of the domain refuses transfers. No port
therefore accepts a transfer while the logic behind it is in reset. If the
input falls too close to a rising edge, the first flop can take it at that
edge or at the next one, and the whole schedule then moves by one cycle.

An engine reset alone (``rst_eng_n``, cycles of ``clk_eng``):

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 40

   * - Port
     - Handshake
     - Refuses from
     - Transfer offered in cycle 2
   * - switch commands
     - ``sw_valid``, ``sw_ready``
     - cycle 3, ``sw_ready`` low
     - Taken, then dropped by the reset. It gets no ``sw_done`` and changes no
       state, and its incoming context is not marked in LOST.
   * - hazard lookup
     - ``haz_valid``, ``haz_stall``
     - cycle 3, ``haz_stall`` high, which stalls every lookup presented from
       cycle 1 on
     - The lookup presented in cycle 0 is answered by the lookup rules in
       cycle 2. If it is not stalled it executes, and its flag updates are then
       cleared with the tracker.
   * - L2 write beats
     - ``l2w_valid``, ``l2w_ready``
     - cycle 3, ``l2w_valid`` low until the engine leaves reset
     - A beat taken in cycle 2 is the last one. A beat still waiting in cycle 2
       is withdrawn in cycle 3, the one case in which a beat leaves the port
       without a transfer.
   * - L2 write credits
     - ``l2w_credit``
     - cycle 3, credits ignored
     - Counted, then cleared with every count of uncommitted beats, so no
       credit from before the reset counts after it.
   * - L2 read requests
     - ``l2r_req_valid``, ``l2r_req_ready``
     - cycle 3, ``l2r_req_valid`` low until the engine leaves reset
     - A request taken in cycle 2 is the last one.
   * - L2 read responses
     - ``l2r_rsp_valid``
     - cycle 3, responses ignored
     - Taken and dropped. Nothing of it reaches the restore port.
   * - snapshot data
     - ``snap_rd_valid``, ``snap_valid``
     - cycle 3, ``snap_rd_valid`` low and ``snap_valid`` ignored
     - The row requested in cycle 0 arrives in cycle 2 and is taken and
       dropped. Rows requested in cycles 1 and 2 arrive in cycles 3 and 4 and
       are ignored.

The outputs ``rest_we``, ``rest_poison``, ``trap_valid`` and ``sw_done`` are
low from cycle 3 as well. The L2 may keep its side of both channels running
until cycle 2, but it must drop every beat, request and credit from before the
reset, and must not answer any of them after the engine has left reset. An
engine reset does not touch the AXI4-Lite channels, whose readies and
responses keep their timing. Reads of engine registers then return reset
values, except the ``full`` bits, which the engine reloads from the control
domain's copy, and NOT_CURRENT returns the copy that the control domain froze.

A control reset alone (``rst_ctl_n``, cycles of ``clk_ctl``):

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 40

   * - Port
     - Handshake
     - Refuses from
     - Transfer offered in cycle 2
   * - AW and W
     - ``axi_awvalid``, ``axi_wvalid``, ``axi_awready``, ``axi_wready``
     - cycle 3, both readies low
     - Taken, with no B response. The control registers that it wrote are
       cleared at edge 4. A write of STATUS, and the enable and ``full`` bits
       of a CTX_CTRL write, have already reached the engine and stand. A
       write of ECC_INJECT is cancelled.
   * - B
     - ``axi_bvalid``, ``axi_bready``
     - cycle 3, ``axi_bvalid`` low
     - A response valid in cycle 2 transfers if ``axi_bready`` is high, and is
       withdrawn otherwise.
   * - AR
     - ``axi_arvalid``, ``axi_arready``
     - cycle 3, ``axi_arready`` low
     - Taken, with no R response.
   * - R
     - ``axi_rvalid``, ``axi_rready``
     - cycle 3, ``axi_rvalid`` low
     - As for B.
   * - switch commands
     - ``sw_valid``, ``sw_ready``
     - the second engine cycle of control cycle 3, ``sw_ready`` low until
       ``table_valid`` is set again
     - A command taken in the first engine cycle of control cycle 3 runs with
       the table entries as they stood before the reset, because the table
       clears at control edge 4.

The slave raises a ready in the cycle after it sees the valid, so the last
access that it takes is one first offered in control cycle 1, and one first
offered in cycle 2 is refused. ``irq_status`` is low from cycle 3. A control
reset does not touch the other engine ports: lookups, snapshots, restores,
both L2 channels and the trap keep working, and a command in progress ends
normally.

Register writes around an engine reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write is taken at the control edge that samples its AW and W
transfer, and control edges fall on every second rising edge of ``clk_eng``.
Edge L below is the rising edge of ``clk_eng`` at which the engine leaves
reset, the third after ``rst_eng_n`` rises, counted as in Port timing at
reset entry. The control domain keeps taking writes through an engine reset:

=========================== ====================================================
Write                       Outcome
=========================== ====================================================
STATUS                      a write taken before edge L has no effect after
                            the reset, and ``context_lost`` stays set; one
                            taken at edge L or later clears as usual
ECC_INJECT                  acts at whatever edge it is taken; an engine reset
                            neither drops the write nor clears the register
CTX_CTRL with bit 31        the ``full`` bit that it writes stands and reads
                            back, whether it is taken before the engine enters
                            reset, during the reset, at edge L or after it
CTX_CTRL enable bit         changes the table, unless the reset disables that
                            context in the same control cycle (see Requests
                            that meet); the matrix state is disabled by the
                            reset whatever the write, and stays disabled until
                            the next SWITCH or RESTORE
=========================== ====================================================

Scan
----

=================== === ============ ===========================================
Port                Dir Width        Description
=================== === ============ ===========================================
``scan_en``         in  1            shift enable
``scan_mode``       in  1            test mode: holds both synchronized resets
                                     inactive
``scan_in``         in  SCAN_CHAINS  chain inputs
``scan_out``        out SCAN_CHAINS  chain outputs
=================== === ============ ===========================================

While ``scan_en`` is high every clock gate is open. In functional use
``scan_en`` and ``scan_mode`` are 0. Chains are inserted
after synthesis, at most 400 flops each, and each chain holds flops of one
clock only. Until then ``scan_out`` is 0.
