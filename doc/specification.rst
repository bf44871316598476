Specification
=============

Sindoro-TCE saves and restores the tile context of one core's matrix unit.
When the operating system switches contexts, the engine snapshots the outgoing
context from the tile file into on-chip staging and restores the incoming one,
from staging when it is still there and from its save area in L2 otherwise.
Staged contexts drain to L2 in the background. A hazard scoreboard lets the
core run on while a restore is in flight, and stalls only the operations whose
operand tiles have not arrived yet.

The block is closed flat in ASAP7 with M8 and M9 removed, at 1.4 GHz. The ports
and registers are specified in the Interface page, which is the contract for
the testbench and the driver. This page explains how the engine meets it and
derives the main sizes and margins.

Context and slices
------------------

A context is the eight tiles of the matrix unit, 16 slices of 64 bytes each, so
128 slices and 8,192 bytes. The tile ports are 1,024 bits wide and carry two
slices a row, so a context is 64 rows. A slice is also one 512-bit L2 beat, and
a context without compaction is 128 beats.

The engine keeps three flags for each slice of the running context (in use,
known zero and poisoned) and two for the scoreboard (a pending bit and a 4-bit
version). The snapshot reads only the rows that hold a slice in use and not
known to be zero, or a poisoned slice. It also detects zero data, and a slice
in use that is not poisoned and reads as all zero is saved as zero, like a
known-zero slice. The slices in use that remain, and the poisoned ones, are
saved and are called live and nonzero below.

Units
-----

==================== ==========================================================
Module               Function
==================== ==========================================================
``tce_switch_ctrl``  accepts switch commands, allocates slots, runs the
                     snapshot, restore, drain and fetch of each command
``tce_tracker``      in-use, zero and poison flags, matrix-enable state of the
                     running context, first-use trap
``tce_scoreboard``   pending bits and versions, hazard lookup, stale-beat
                     filter at the restore port
``tce_snapshot``     row requests, zero detection, SEC-DED encoding, staging
                     writes
``tce_staging``      the 36 staging macros, bank and address selection, read
                     capture and bank multiplexer
``tce_ecc_enc``      (72,64) SEC-DED encoder
``tce_ecc_dec``      (72,64) SEC-DED corrector with error flags
``tce_restore``      staged restore pipeline and the port multiplexer between
                     staging, L2 and zero fill
``tce_drain``        compactor and drain FIFO on the L2 write channel
``tce_fetch``        header read, tagged slice reads, reorder buffer, in-order
                     release
``tce_regs``         AXI4-Lite slave, context table, status, counters, ECC
                     injection, the mirrors of ``full`` and NOT_CURRENT
``tce_reset_sync``   two-flop reset synchronizer
``tce_clock_gate``   clock gate wrapper around the ICG cell
``tce_sram_sp``      wrapper of ``fakeram7_128x64`` with its clock gate
``tce_sram_2p``      wrapper of ``fakeregfile_128x64`` with its clock gate
==================== ==========================================================

The shipped behavioral models of both macros do not match their LEF pins, so
the wrappers instantiate the project's models in simulation. Each wrapper
gates its macro's clock with the macro's enable because the macro's Liberty
charges energy on each clock edge.

Context switches
----------------

A switch command names an outgoing and an incoming context. The snapshot and
the restore of one SWITCH run at the same time. The restore is the longer part
when it comes from L2, and ``sw_ready`` stays low until it has ended and every
L2 read has returned. The engine therefore runs one command at a time, and a
second switch cannot snapshot rows that the first has not restored yet.

Staging holds ``STAGING_SLOTS`` slots of one context each. A slot moves through
these states:

======== ====================================================================
State    Meaning
======== ====================================================================
FREE     holds nothing
FILL     a snapshot is writing it
HELD     holds a context that is not yet in L2
DRAIN    its context is being written to L2
CLEAN    its context is complete in L2 and still valid for a staged restore
======== ====================================================================

A SWITCH whose incoming context holds a slot restores from that slot and
snapshots the outgoing context into the same slot, one row behind the restore.
This keeps a round robin of five contexts on four slots entirely in staging.
The slot choice for other snapshots and the outcome of each command are given
in the Interface page, section Switch command port.

Drains run one at a time, oldest HELD slot first. Every L2 write beat carries
its slot on ``l2w_id``, and the L2 returns the slot with the credit of that
beat. Each slot counts its own uncommitted beats and records the context that
those beats and the beats queued in the drain FIFO belong to. A slot becomes
CLEAN when its count returns to zero after its last beat. A drain of a slot
starts only when its count is zero and when no slot has queued or uncommitted
beats of the same context. The second rule matters after an abandoned drain.
When a SWITCH takes a draining slot, the beats already read are still written,
and without the rule a newer drain of that context could be overtaken by them
in the L2.

A FLUSH drains the named context at once and ends with its slot FREE, also
when the slot was already CLEAN. A context that is later moved to another core
or renumbered cannot then be restored from an old staging copy.

Staging
-------

A staging row is one tile-port row plus SEC-DED check bits, eight for each
64-bit column, so 1,024 + 128 = 1,152 bits. That is 18 macros of 64 bits side
by side, 16 for data (one for each tile column) and two for check bits. Four
slots of 64 rows are 256 rows, and a ``fakeram7_128x64`` holds 128, so the
array is two banks of 18 macros, 36 in all. Macro column c (0 to 15) holds
tile column c. Macro column 16 holds the check bits of the even tile columns
and macro column 17 those of the odd ones, with the check bits of tile column
2p or 2p+1 in bits 8p to 8p+7.

Row r of slot s is placed in bank r[0] at address {s, r[5:1]}. Consecutive rows
therefore alternate banks, and a stream of one row a cycle uses each bank every
second cycle.

The snapshot cannot wait, because the tile file returns a row two cycles
after the request and has no backpressure. It keeps a fixed cadence instead.
Row k is considered in cycle S+k and, when requested, is written to
staging at edge S+k+5. It spends two cycles in the tile file and one each in
the port register and the staging write register, and the encoder sits in
front of the write register. A skipped row leaves its bank idle in that cycle
but moves nothing else.

A staged restore reads row k at edge S+k+4, one edge before the snapshot writes
row k. At that edge the snapshot writes row k-1, which lies in the other bank.
Because both schedules are fixed, the two streams are in opposite banks for
any pattern of skipped rows, and a restore from the slot that the snapshot
refills always reads the old image. Without a snapshot, the restore reads one
row a cycle from its first row.

A drain reads a row only when it holds a live nonzero slice, and only from the
bank that the snapshot leaves free in that cycle. A staged restore and a drain
share the read path after the macros, so the drain pauses while a staged
restore runs.

At ``STAGING_SLOTS`` = 2, the array is one bank of 18 macros at address
{s, r}. A snapshot and a staged restore then take alternate cycles at half
rate, and a second switch waits on a drain. About a quarter of the placed area
is saved.

Pipelines and latencies
-----------------------

Each stage has 693 ps, one engine period of 714 ps less 21 ps of uncertainty.
The macro output arrives 218 ps after its clock edge in the typical-only macro
model, so the figures that depend on it are estimates.

================= ========================================================= ======== ========
Path              Registers (edge)                                          Cycles   Target
================= ========================================================= ======== ========
hazard            input register (1), lookup and output register (2)        2        3
staged restore    macro read (0), capture beside the macro (1), bank        5        5
                  multiplexer and transport (2), syndrome (3),
                  correction (4), port register (5)
snapshot          row request (0), port register (3), encoder and staging   5        none
                  write register (4), macro write (5)
drain             read issue, macro read, capture, transport, syndrome,     free     none
                  correction, drain FIFO
fetch             request register, response register, reorder buffer       free     none
                  write and read, pairing register, port register
================= ========================================================= ======== ========

The hazard path has one cycle to spare and keeps it, because each further
cycle of lookup latency would add a lookup that the core must replay after a
stall. The
lookup itself has a whole cycle to select the 48 pending bits of three tiles
and apply the stall rules. The 300 ps port budget leaves 393 ps at each end,
so the scoreboard is placed beside the ``haz_`` pins.

The staged restore has no cycle to spare. The transport stage carries the
farthest capture register (bank 1 of tier B, about 115 um above the pins) to
the south band in one period, and the syndrome and the correction take one
stage each. Neither path can gain a stage, so the floorplan keeps these wires
short instead. An assertion in the RTL checks the five-cycle latency.

Drain and fetch throughput
--------------------------

A drain sends one beat a cycle. A full context (all 128 slices live and
nonzero) is saved without a header in 128 beats and marked by its ``full``
bit. Any other context is compacted into a header beat and its live nonzero
slices. Because it lacks at least one slice, it takes at most 1 + 127 = 128
beats. A full drain therefore takes 128 cycles with the L2 always ready. A
compacted drain can drop to half rate while a snapshot runs, when all its
remaining rows lie in one bank.

The drain FIFO decouples the read pipeline from ``l2w_ready``. The 350 ps input
budget leaves 343 ps, which is too little to stop six pipeline stages, so
``l2w_ready`` only pops the FIFO and reads are issued against free entries. An
entry is reserved when its read is issued and freed in the cycle after its beat
transfers. The loop from a read issue back to a freed reservation is nine
cycles, and a row gives two beats at once, so 10 beats in flight keep one beat
a cycle. The output register holds one of them, and the FIFO holds the other
nine. The plan had counted 8 beats, before the loop was laid out in the RTL.

``L2W_CREDITS`` = 128 beats may be uncommitted. The drain keeps one beat a
cycle while the L2 commits each beat within 127 cycles of its transfer (the
registered credit input costs one cycle). Each slot count runs from 0 to 128.

The fetch issues one read a cycle while a tag is free. ``ROB_ENTRIES`` = 128
tags sustain one beat a cycle while the L2 read round trip, plus the cycle that
releases an entry, stays within 128 cycles. A restore row needs both of its
slices, so a fetched restore writes at most one row every two cycles. A
compacted fetch first waits one round trip for the header, then reads only the
live nonzero slices and writes the other slices as zeros.

Poison and ECC
--------------

Each 64-bit word in staging carries eight check bits of a (72,64) SEC-DED code.
It is a Hsiao code. Data bit i (0 to 55) has the i-th check-matrix column of
weight 3, taken as 8-bit values in increasing order, data bits 56 to 63 have
the first eight columns of weight 5, and check bit j has the column with only
bit j set. A syndrome equal to a data column corrects that bit, a syndrome of
weight 1 is a corrected check bit, and any other nonzero syndrome is
uncorrectable.
A single-bit error is corrected and counted. A double-bit error poisons the
slice of the word. Poison is kept per slice in the tracker until the core
writes the slice. The snapshot saves a poisoned slice as live and nonzero and
records it in the slot's poison bitmap, the drain sends it with ``l2w_poison``
high, and a staged restore writes it with ``rest_poison`` high. A slice that
the drain reads with a double-bit error is sent with ``l2w_poison`` high as
well. A fetched slice
is poisoned when it arrives with ``l2r_rsp_err``, and a bad header poisons
all slices of the context.

Clocks
------

``clk_eng`` runs the datapath and all ports except AXI4-Lite and
``irq_status``. ``clk_ctl`` is divided by two from ``clk_eng`` outside the
block, and its rising edge is aligned with every second rising edge of
``clk_eng``. Both are block inputs, so each port is timed against its clock
at the boundary.

The two clocks are timed together as related clocks, with no synchronizer and
no exception between them. A path from ``clk_ctl`` to ``clk_eng`` has one
engine period. A path from ``clk_eng`` to ``clk_ctl`` also has one engine
period in the worst case, when it is launched on the engine edge between two
control edges. These rules follow:

* An engine event of one cycle can fall between two control edges, so events
  are counted and sticky status bits are set in the engine domain, and the
  control domain reads them as levels.
* A control-domain signal lasts at least two engine cycles. The control
  domain registers each write that acts in the engine (STATUS, ECC_INJECT and
  CTX_CTRL) as a pulse of one control cycle, held with its data. The engine
  keeps a copy of each pulse one engine cycle old and acts only where the
  pulse is high and the copy low, so each write acts in exactly one engine
  cycle.
* The copies follow the pulses through an engine reset. A STATUS write whose
  pulse begins while the engine is in reset is lost, and the reset sets
  ``context_lost``. An ECC_INJECT write acts whether or not the engine is in
  reset, because only a control reset clears the injection registers. An
  enable write reaches the tracker only out of reset, and after an engine
  reset it changes no matrix state until the next SWITCH or RESTORE. The
  table in the control domain takes it in any case.
* The engine reloads its ``full`` bits from the control copy in every cycle
  of an engine reset. In that time the control copy takes a ``set_full``
  write at the control edge that ends its pulse, and the engine writes the
  pulse over its reload. Out of reset the engine takes the write in the first
  cycle of the pulse, and the control copy follows the engine's bits every
  control cycle. A write with bit 31 therefore stands in whichever cycle
  around an engine reset it is taken.
* The engine reads table entries as levels and captures them in the cycle
  after it accepts a command, so a write taken at the edge that begins that
  cycle is part of the capture. The engine's ``full`` bits take a write one
  cycle after the table, so the capture reads their next state. In the same
  cycle the tracker reads the incoming context's enable bit from the table
  for the matrix state, and keeps it from the next edge on.
* The control domain samples NOT_CURRENT every control cycle while the
  engine is out of reset.

Resets
------

Each reset is synchronized in its own domain by ``tce_reset_sync``, two flops
that synchronize assertion as well as release. There is no asynchronous path,
so all flops of a domain enter and leave reset at one timed clock edge. All
other flops use the synchronized reset as a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. The synchronized output feeds a
third stage that is doubled: one copy resets the domain, and the other, with
few loads, drives the ready overrides and the ``haz_stall`` override, so both
change at the same edge. The doubled stage sits behind the second flop
because a synchronizer's first flop must feed exactly one flop. Every clock
gate of a domain is held open while that domain is in reset, so the reset
reaches gated registers. In ``scan_mode`` the synchronized resets are held
inactive, and the synchronizers stay out of the scan chains.

Engine reset alone
~~~~~~~~~~~~~~~~~~

The staging slots, the scoreboard, the tracker, the drain and the fetch are
cleared, and the running context loses its state. While the engine is in
reset, ``haz_stall`` is high and ``sw_ready`` is low. After it, the restore
port writes zeros into all 64 rows, the running context's matrix state is
disabled and ``context_lost`` is set. The engine's ``full`` bits are reloaded
from the control copy.

The control domain keeps running. It stops updating its mirror of NOT_CURRENT
when it sees the engine in reset, disables each context set in the frozen
mirror (its table enable becomes 0) and sets its bit in LOST. Those are the
contexts that were running with matrix state enabled or held a slot in FILL,
HELD or DRAIN, whose newest image is now gone. A later switch-in of such a
context gives zeros instead of an old image from L2. The L2 must reset its
side of both channels with ``rst_eng_n``, so tags and credits restart empty.

Control reset alone
~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave and the registers of the control domain are cleared,
among them the context table and LOST. The control copy of the ``full`` bits
is reloaded from the engine copy. The engine goes on, and commands in progress
keep the table entries that they captured. ``sw_ready`` stays low until
software has rewritten the table and set ``table_valid``, because a switch
against a cleared table would drop the running context without a status.

Both resets
~~~~~~~~~~~

With both resets asserted together, as at power-up, both copies of ``full`` are
cleared and LOST is empty. Software must then treat all contexts as lost
unless it knows that the context's save area is complete.

Size
----

The plan estimated the flops from the stages above.

=================================================== ========
Group                                               Flops
=================================================== ========
snapshot port, encoder and write registers            3,340
(1,031 + 1,152 + 1,152)
staging capture registers (36 macros of 64 bits)      2,300
read path (transport, syndrome, correction)           3,330
restore port register                                 1,040
drain FIFO (8 beats of data, address, slot, poison)   4,460
fetch registers (response, request, pairing) and      3,130
the tag table of 128 slices and versions
scoreboard and tracker (128 slices of 8 bits) and     1,080
lookup registers
four slots (state, context, three 128-bit bitmaps,    1,610
count, beat context)
switch control, captured entries, status, counters      400
control domain (context table, registers, mirrors)      810
total                                                21,500
=================================================== ========

Synthesis at full size gives these counts, with ``STAGING_SLOTS`` = 4:

=============== ====================== ====================== ======================
Figure          First synthesis        RTL of 0e65e34         RTL of release 1.3
                (run synth-1)          (frozen)               (7cd3bc3)
=============== ====================== ====================== ======================
cells           76,198                 80,135                 80,067
flops           22,373                 22,895 (802 on         22,978 (802 on
                                       ``clk_ctl``)           ``clk_ctl``)
clock gates     not counted            282                    282
cell area       12,173 um2             12,584 um2             12,619 um2
SLVT share      12.5%                  24.1%                  22.2%
=============== ====================== ====================== ======================

The flop count is above the plan's 17,000 to 21,000 because the port, ECC,
capture and transport stages are built at their full widths and the drain FIFO
holds 10 beats. The cell count is within 0.2% of the 80,000 that the requirements
estimate, so ``STAGING_SLOTS`` stays at 4. The cell area of 12,173 to 12,619 um2
is above the plan's 10,500 um2, and the core grows to match (see Floorplan).

Scan
~~~~

A scan chain holds at most 400 flops, all of one clock. The top level provides
``SCAN_CHAINS`` = 64. In the layout of release 1.3 (route-9) the
chains are stitched by location after global placement:

========= ======== ============ ==================
Clock     Chains   Flops        Flops a chain
========= ======== ============ ==================
clk_eng   61       22,174       363 to 364
clk_ctl   3        800          266 to 267
========= ======== ============ ==================

The four flops of the reset synchronizers that stay out of the chains are the
first two stages of each.

Floorplan
---------

The outline is a rectangle twice as wide as tall, sized so that macros and
cells fill 56% of the core. The plan sized it from an estimate:

================================== ==================================
Item                               Area
================================== ==================================
36 ``fakeram7_128x64``             36 x 16.72 x 21.6 um = 13,001 um2
8 ``fakeregfile_128x64``           8 x 8.36 x 33.6 um = 2,247 um2
standard cells (estimate)          10,500 um2
core at 56%                        45,980 um2
================================== ==================================

A core of 2h by h with 2h x h = 45,980 um2 gives h = 151.6 um, so the plan's
core was 304 by 152 um. At the RTL freeze (0e65e34) the floorplan sized the
core once more from the netlist that it read: 12,584 um2 of cells and
15,249 um2 of macros at 56% gave a core of 316.44 by 157.14 um (582 rows of
5,860 sites), and with a margin of 1.08 um on each side a die of 318.6 by
159.3 um (50,753 um2). That outline is now fixed. The floorplan stage takes
the die as given, fits the rows and sites into it, and reports the
utilization that results (55.97%). The floorplan check fails if it leaves
56% by more than half a point.

South edge pins
~~~~~~~~~~~~~~~

Every wide interface is on the south edge in the neighbor's pin order. Counted
from the Interface page, these are 3,253 pins:

===================================================== =======
Field, west to east                                   Pins
===================================================== =======
16 tile columns (``snap_data`` then ``rest_data``,     2,048
64 bits each)
control (snapshot, restore and switch control,           181
``haz_``, L2 control, addresses and tags)
64 L2 bytes (``l2w_data`` byte then                    1,024
``l2r_rsp_data`` byte)
===================================================== =======

The pins alternate between M3 (36 nm pitch) and M5 (48 nm pitch), 1,627 on M3
and 1,626 on M5. A pin takes two tracks, and no M5 pin is placed under a strap.
In run main the pins are 97.3 nm apart on average, so a tile column takes about
12.4 um and the tile field about 199 um.

====== ========= =============== ================= =============
Layer  Tracks    Clear of straps Pin slots clear   Slots used
====== ========= =============== ================= =============
M3     8,790     8,790           4,395             37%
M5     6,592     6,123           3,061             53%
====== ========= =============== ================= =============

The rest of the vertical tracks at the edge is left to the wiring of the south
band.

Staging tiers
~~~~~~~~~~~~~

The staging array sits over the tile field in two tiers of nine macro columns.
Tier A, nearer the pins, holds the even tile columns and their check-bit macro,
and tier B the odd columns and theirs. Each macro column stacks bank 0 under
bank 1. The check-bit column is in the middle of its tier, and the other eight
form four facing pairs (R0 and MY, pins toward the channel). Each pair shares a
12 um channel with its write and capture registers and the hold buffers of the
macro inputs, and the check-bit column has a 9.5 um channel. Every macro has a
halo of 1.08 by 0.54 um.

The two banks of a column are placed 96 nm apart instead of abutting. The
lowest pin of a macro lies 48 nm above its edge, and an abutting macro below
would bring its wide obstruction within the 72 nm of M4 spacing that a wire on
that pin needs.

A tier is 9 x 16.72 + 4 x 12 + 9.5 = 208 um wide by the plan, which is wider
than the tile field, so the tiers overhang the control field. The datapath of
each tile column (port registers, encoder, syndrome and correction) is placed
in the 42 um south band between tier A and the pins. In run main tier A stands
at y = 43.20 um and tier B at y = 92.88 um, and the tiers span x = 3.24 to
216.51 um. The band is wider than the datapath needs because the wires of the
L2 data run east and west through it (route-4). The buffers and inverters
between a port register and its pin are placed at the pin with the register,
so that no port net runs out along the edge and back (route-6). A scan flop
blocks three of the seven M2 tracks of its row over most of its width, and
the band holds about 10,200 flops, so every placement step keeps one free site
on each side of each scan flop. Without it the band's gcells of packed flops
were the ones that global routing left over capacity (route-7). The macros
block M1 to M4, so the wires of tier B cross tier A on M5 and M7. A tile
column needs about 144 of them within its 12 um, against about 400 free M5
and M7 tracks.

Reorder buffer
~~~~~~~~~~~~~~

The eight reorder macros stand over the L2 field in four facing pairs at
y = 43.20 um, east of the tiers. A pair is two 8.36 um macros facing across a
7.3 um channel, 24.0 um wide, and in run main the pairs stand at a pitch of
about 24.9 um from x = 218.4 to 317.1 um. Macro m holds bytes 8m to 8m+7 of
each beat, so it stays within a few microns of the 128 pins of those bytes. A
single row of eight macros would leave gaps too narrow for cell rows.

The other control logic sits in the south band east of the tiers, with the
scoreboard beside the ``haz_`` pins. The AXI4-Lite registers are in the
north-east. AXI4-Lite, trap, interrupt, scan, clock and reset pins are on the
north edge, with the clocks near its middle.

Clock trees and routed timing
-----------------------------

Both clock trees are built on M4 to M7 from pins near the middle of the north
edge. The port budgets count from the mean arrival of each clock, so the
registers of each port are held within 30 ps of that mean. The figures below
are from the routed layout of release 1.3 (route-9, RTL 7cd3bc3, flow
a5e8f68), on the wires as sign-off extracts them, with the macros'
typical-only Liberty, so the macro paths in them are estimates.

========= ====== ======= =============== ======= ======================
Clock     Corner Sinks   Mean insertion  Skew    Port registers from
                         (flops)         (flops) the mean
========= ====== ======= =============== ======= ======================
clk_eng   SS     22,220  326.0 ps        24.9 ps -8.6 to +8.3 ps
clk_eng   TT     22,220  245.5 ps        19.5 ps -8.8 to +6.7 ps
clk_eng   FF     22,220  200.5 ps        18.9 ps -8.9 to +7.0 ps
clk_ctl   SS     802     346.4 ps        5.4 ps  -2.5 to +1.5 ps
clk_ctl   TT     802     258.9 ps        4.3 ps  -1.7 to +1.6 ps
clk_ctl   FF     802     207.7 ps        4.1 ps  -1.7 to +1.7 ps
========= ====== ======= =============== ======= ======================

The 282 clock gates and the 52 macro clock pins hang on ``clk_eng`` as well.
The largest clock pin slew is 49.2 ps at SS and 36.4 ps at TT, against 60 ps
at TT.

========= ============ =========== ============ ===========
Corner    func setup   func hold   shift setup  shift hold
========= ============ =========== ============ ===========
SS        39.3 ps      14.0 ps     651.1 ps     14.0 ps
TT        116.3 ps     9.4 ps      676.0 ps     9.4 ps
FF        155.7 ps     8.0 ps      686.4 ps     8.0 ps
========= ============ =========== ============ ===========

The worst setup path at SS runs from a snapshot port register through the
SEC-DED encoder to its staging write register, and the worst hold path at FF
from ``snap_data`` into its port register. Every macro input keeps at least
15.7 ps of hold at FF.
The repairs aim the macro inputs 7 ps above the flow's 10 ps margin, because
the layout tool's own extraction, which they use, reads about 12% more wire
capacitance than sign-off's (route-8). The final figures above are taken on
sign-off's extraction, and on route-8 they came within 0.9 ps of sign-off's
own at every macro input.
Sign-off times the same layout with its own extraction and 5% OCV, and its
figures are in the Runs table of the README.

Power grid
----------

The grid uses M1 to M7 only. M1 and M2 rails follow the cell rows. Straps run
on M5, M6 and M7, and the top level connects and feeds the grid at the M7
straps. M4 carries no straps, and the macros' M4 power pins join the M5 straps.
Straps may take at most 20% of the tracks of each of M4 to M7. The share of a
layer is the number of its tracks that a strap covers or comes within minimum
spacing of, over all its tracks across the core.

====== ========= ============ ================ ========== ===========
Layer  Width     Pair pitch   Tracks per pair  Planned    Run main
====== ========= ============ ================ ========== ===========
M4     none                                    0%         0.0%
M5     0.12 um   5.4 um       6 of 112.5       5.3%       10.4%
M6     0.288 um  5.4 um       10 of 84.4       11.9%      15.8%
M7     0.576 um  10.8 um      20 of 168.8      11.9%      14.0%
====== ========= ============ ================ ========== ===========

On M6 and M7 the VDD and VSS straps of a pair stand side by side. On M5 the
VSS strap stands midway between two VDD straps, 2.7 um from each. A pair of
M5 straps side by side put both nets' via stacks down to the rails into one
column of global-routing cells, where their M4 landing pads took enough
tracks to overflow the horizontal capacity of the south band (route-4).

The last column is the project's strap share check on the final layout of
release 1.3 (route-9, the same figures as on every earlier layout). It
counts a track as blocked when a wire of minimum width on it would break the
spacing that the width of the strap requires. The flow's own count uses the
minimum spacing of the layer and counts stripes only, and gave 0%, 6.8%,
14.3% and 12.7% on route-8. Every layer is within 20% by
either count.

The widths were kept as planned. On the layout of release 1.3 sign-off gives
a static IR drop of 0.74% on VDD and 0.90% on VSS against 3%, with the
workload's power (release-6), so the grid has room to spare and no strap was
widened.

IR budget
~~~~~~~~~

The static IR drop may be at most 3% of 0.63 V, 18.9 mV on each rail, measured
from the M7 straps. For IR, each staging macro is taken at 1.8 mW and each
reorder macro at 2.4 mW:

=========================== =========== ==========
Macros                      Power       Current
=========================== =========== ==========
36 staging                  64.8 mW     103 mA
8 reorder                   19.2 mW     30 mA
total                       84.0 mW     133 mA
=========================== =========== ==========

This figure is conservative. Sign-off adds these powers to the power that the
macros' Liberty already gives for their switching, so each macro is counted
twice. It also assumes all macros active in each cycle, while a staging bank
is accessed by at most one stream a cycle and the wrappers gate idle macros.
The cells' share of the budget comes from the same power report.

Protocol models
---------------

The message protocol and the scoreboard pipeline are model-checked before their
RTL. The Models page describes both models, what they leave out, and what
they found. The scoreboard model showed that the first wording of the replay
rule let a dropped lookup be granted, and rule 5 of the hazard lookup port
now starts a replay only from a leading stall.
