Integration
===========

Sindoro-TCE is delivered as one hard block that sits beside the core's matrix
unit, with its wide ports on the south edge toward the tile file and the L2
interface. This page lists what the chip and software must provide. The port
behaviour is specified in the Interface page, and the sizes and budgets in the
Specification.

Clocks and resets
-----------------

You must provide ``clk_eng`` at 1.4 GHz and ``clk_ctl`` at 700 MHz, divided by
two from ``clk_eng`` so that each rising edge of ``clk_ctl`` falls on every
second rising edge of ``clk_eng``. The block times the two as related clocks
with single-cycle crossings, so their edges must be aligned at the block pins.
Any skew between the two pins must fit in the 21 ps setup and 8 ps hold
uncertainty.

``rst_eng_n`` and ``rst_ctl_n`` are active low and may be asserted and released
at any time, together or alone. Each must be held for at least four cycles of
its clock, and the clock must run while it is asserted. The block synchronizes
both edges itself, so you need no synchronizer outside.

The L2 side of the write and read channels must be reset with ``rst_eng_n``.
The L2 then drops all uncommitted beats, credits and outstanding tags of the
engine, which restarts empty.

In scan test, drive ``scan_mode`` high to hold both internal resets inactive and
``scan_en`` high to shift. Both clocks are then timed at 200 MHz. In functional
use both pins must be 0.

Tile file and core
------------------

The tile file must meet these rules:

* It returns each row requested on ``snap_rd_row`` exactly two cycles later,
  with the data as it stood in the request cycle. It cannot stall the
  snapshot.
* It writes each slice enabled on ``rest_we`` at the end of the cycle. It
  cannot stall the restore.
* It keeps ``rest_poison`` with the slice, so that the core reports an error
  when the slice is read.

The core's issue logic must meet these rules:

* It presents one lookup a cycle at most, and reads ``haz_stall`` for it two
  cycles later.
* After a stall, it replays from the stalled lookup. The two lookups presented
  after it are stalled too and must be replayed.
* It never drops a lookup that was not stalled.
* It marks a write that replaces whole slices with ``haz_overwrite``, and a
  write of zeros with ``haz_overwrite`` and no ``haz_write``.
* It names the context in the tile file as ``sw_out_ctx``.

L2
--

On the write channel, the L2 returns one ``l2w_credit`` for each beat, with the
beat's ``l2w_id`` on ``l2w_credit_id``, when the beat is committed. A read
accepted after that cycle must return the beat's data. Credits may come in any
order. The engine keeps at most 128 beats uncommitted and sends one beat a
cycle while each beat is committed within 127 cycles.

On the read channel, the L2 returns one response for each accepted request,
at least one cycle later and in any order, with the request's tag. The
response channel has no ready and cannot be held back. A request counts as
accepted only in a cycle in which ``l2r_req_valid`` and ``l2r_req_ready`` are
both high. From release 1.1 on, the engine can withdraw a request before it
transfers, so ``l2r_req_valid`` can fall while ``l2r_req_ready`` is low. The
L2 must not require valid to stay high until the transfer, must keep no state
for a request that did not transfer, and must expect its tag to be used
again. The engine keeps at
most 128 reads outstanding and fetches one beat a cycle while the round trip
stays within 127 cycles.

The L2 must keep the poison of a beat written with ``l2w_poison`` and return
``l2r_rsp_err`` when it is read.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 (ECO 1) changes no port, pin, pin position, pin order or layer,
and its LEF abstract and pin order file are those of release 1.0 (sign-off's
``rebuilt`` check holds both to the committed views). What changes for you:

* ``l2r_req_valid`` can fall without a transfer, as above.
* The timing models change on the L2 read channel. At SS the slack of
  ``l2r_req_valid`` against its 350 ps budget falls from +90.5 to +51.0 ps,
  so it leaves the block later, and ``l2r_req_ready`` and ``l2r_rsp_valid``
  are needed earlier (from +65.0 to +29.5 ps and from +64.7 to +23.4 ps).
  Hold at FF on these ports is +29.7 ps or more in both releases. The
  figures are the block's own port timing of the two hand-off sets
  (release-1 and release-3). Every port still meets its budget. Take the
  Liberty views of the release 1.1 hand-off set.
* The block holds 83 more flops, in three existing scan chains of
  ``clk_eng``, which grow from 362 to 389 and 390 flops. The chain ports and
  their order are unchanged.

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (ECO 2) changes no port, pin, pin position, pin order, layer or
scan chain, and its LEF abstract and pin order file are again those of
release 1.0. What changes for software: a CTX_CTRL write with bit 31 now
stands in whichever cycle around an engine reset it is taken, so software
can rewrite the ``full`` bits after overlapping resets (Interface, Reset of
one domain) as soon as the control domain is out of reset, without knowing
when the engine leaves it. The port timing of the hand-off sets of release
1.1 and release 1.2 (release-3 and release-4) differs by at most 0.7 ps on
every interface. Take the Liberty views of the release 1.2 hand-off set.

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a new layout, built by the flow from the synthesis of RTL
that holds the changes of releases 1.1 and 1.2 and one more. It keeps every
port, pin, pin position, pin order and layer, and its LEF abstract and pin
order file are again those of release 1.0 (sign-off's ``rebuilt`` check holds
both to the committed views). What changes for you:

* A command captures the table entries of its contexts as they stand in the
  cycle after its transfer, a write taken at that cycle's first edge
  included, for the matrix state of the incoming context as well as for its
  restore source and format (Interface, Switch command port and Trap and
  interrupt). An enable or format write that lands next to a switch now
  reaches the restore source, the fetch's format and the matrix state
  alike, or none of them.
* The scan chains are stitched anew: the same 64 chains and ports, with
  other flops in them. Take ``tce_top.chains`` of the release 1.3 hand-off
  set.
* Every timing model changes. At SS the setup slack against the budget
  changes from release 1.2 on the tile ports from +92.3 to +77.7 ps, the
  switch commands from +60.3 to +63.0 ps, the hazard lookup from +68.5 to
  +69.7 ps, the L2 write channel from +62.9 to +44.7 ps, the L2 read
  channel from +22.7 to +70.1 ps and AXI4-Lite from +174.6 to +166.1 ps.
  Hold at FF on the ports is +6.4 ps or more (the tile inputs). Register
  paths from ``clk_ctl`` to ``clk_eng`` have +107.1 ps of setup, against
  +137.4 ps. The figures are the block's own port timing of the two
  hand-off sets (release-4 and release-6), and every port meets its
  budget. Take the Liberty views of the release 1.3
  hand-off set.

The figures on this page are those of release 1.3 (route-9 and release-6)
unless a line names another run.

Pin order
---------

The wide interfaces are on the south edge, in this order from west to east.
Bits within a group are in increasing order. The pins alternate between M3 and
M5, starting with M3 at the west end, and are spread evenly along the core,
97.1 nm apart on average in run main.

=============== ===============================================================
Field           Pins, west to east
=============== ===============================================================
tile columns    for c = 0 to 15, ``snap_data[64c+63:64c]``, then
                ``rest_data[64c+63:64c]``
control         the other ports of the ``snap_``, ``rest_``, ``sw_``,
                ``haz_``, ``l2w_`` and ``l2r_`` groups, one group after the
                other in that order, and within a group in the order in which
                the top module declares them
L2 bytes        for b = 0 to 63, ``l2w_data[8b+7:8b]``, then
                ``l2r_rsp_data[8b+7:8b]``
=============== ===============================================================

The north edge holds the other 246 pins. Each ``scan_in`` and ``scan_out`` pin
stands over its chain, spread along the edge. ``scan_en`` and ``scan_mode``
are about 4 um west of the middle, and ``rst_eng_n``, ``clk_eng``, ``clk_ctl`` and
``rst_ctl_n`` are at the middle in that order. The trap and interrupt pins
are at 74% of the core width from the west, and the AXI4-Lite pins from 78%.

The floorplan stage places the pins from the port names of the netlist, and
the floorplan check compares the placed layout and the routed one with the
same order (``make check-floorplan`` and ``make check-floorplan-routed``).
Every pin position and layer is in the DEF, the LEF abstract and the pin
order file of the hand-off set.

Power
-----

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The figures below come from the release sign-off run of release 1.3
(release-6, layout route-9), at TT with the activity of the testbench's
workload run (9,391 ns, 1,615 nJ).
Sign-off adds a fixed 1.8 mW for each of the 36 staging macros and 2.4 mW for
each of the 8 reorder-buffer macros, 84.0 mW in all, to what the macros'
Liberty gives, as the requirements ask for the IR drop. That allowance is
part of the total and of the macro row.

============================= =========
Figure                        mW
============================= =========
total (``power_mw``)          172.0
of it, the macro allowance    84.0
internal                      66.3
switching                     15.9
leakage                       5.8
clock network                 12.6
sequential cells              21.5
combinational cells           10.0
macros, allowance included    127.9
============================= =========

Leakage is measured at two corners. At TT it is 5.76 mW (release-6). At SS
the flow's final power report of route-9 gives 6.33 mW, of which 5.67 mW is
the macros' and 0.66 mW the standard cells'. The macros have a typical view
only, so their leakage is the same at every corner.

Grid
~~~~

The block uses M1 to M7 and has no shape or via above M7. M1 and M2 rails
follow the rows, and straps run on M5, M6 and M7. The top level connects to
the block at its M7 straps only, so your M7 straps must lie on the block's,
with the same width and positions. The straps are the ``VDD`` and ``VSS``
pins of the LEF abstract and the DEF.

============================= ==============================================
M7 strap                      Value
============================= ==============================================
width                         0.576 um
pitch of each net             10.8 um
gap between VSS and VDD       0.32 um, VSS to the west of VDD
first VSS centre              x = 3.080 um (2.0 um from the west core edge
                              at 1.08 um)
first VDD centre              x = 3.976 um
count                         30 of each net, the last VDD at x = 317.176 um
extent                        y = 1.071 um to 158.229 um (VDD) and
                              158.337 um (VSS)
============================= ==============================================

The block is signed off alone, so its own limit is the whole 3% of the supply
per rail, measured from the M7 straps. release-6 measured 0.74% on VDD and
0.90% on VSS. Because the drops of the levels add, the block claims 1% of the
3% budget, which covers its measured drop. The chip's grid down to the
block's M7 straps must then stay within 2%.

M7 is both the block's top signal layer and its strap layer, and the stack
has no layer above it. No top-level signal can therefore cross the block. The
abstract closes every layer from M1 to M7 over the whole block except the
pins and the straps, so your router cannot enter it.

Clock pins
----------

The timing models give the clock pin capacitance and the insertion delay to
the registers, as the shortest and longest clock tree path at 0 ps input
slew. The mean arrival is that of the clock report of route-9 (release 1.3),
midway between early and late, with the constraints' driving cell on the
clock pin. The other columns are those of the timing models of the release
1.3 hand-off set.

======== ======== ============ ============== ============== ===============
Corner   Clock    Pin cap fF   Shortest ps    Longest ps     Mean arrival ps
======== ======== ============ ============== ============== ===============
SS       clk_eng  3.11         268.3          305.1          302.3
SS       clk_ctl  0.68         311.5          325.9          324.3
TT       clk_eng  3.29         202.0          229.7          228.2
TT       clk_ctl  0.71         233.7          244.5          242.8
FF       clk_eng  3.57         164.7          189.8          186.7
FF       clk_ctl  0.76         187.9          197.0          195.0
======== ======== ============ ============== ============== ===============

Hand-off set
------------

``make handoff`` gathers the hand-off set into ``build/handoff`` from the
layout run that sign-off passed (``FLOW_RUN``, by default ``main``). It runs
the checks below first, and it fails unless the sign-off report
``build/signoff/tce/report.json`` gives SIGNOFF PASS on the same DEF and GDS
and ``rtl/``, ``flow/`` and ``constraints/`` have no uncommitted change.
``make handoff HANDOFF_DRAFT=1`` writes a draft, which its manifest names as
one. The set of release 1.3 was built in a clean checkout of the release
commit 6819fac, from its rebuild of route-9 and against the report of the
release sign-off run release-6 (RTL 7cd3bc3). Its manifest gives the state
signed off.

=========================== ============================================== ===============
File                        Content                                        Written by
=========================== ============================================== ===============
``tce_top.gds``             routed layout merged with the kit's cell GDS.  ``make layout``
                            The macros stay as their abstracts, because
                            the kit has no layout for them.
``tce_top.def``             routed layout with every pin and strap         ``make layout``
``tce_top.lef``             abstract: pins, and every layer from M1 to M7  ``make layout``
                            closed over the die outside the pins
``tce_top.v``               routed netlist, scan chains included           ``make layout``
``tce_top.chains``          scan chains: clock, length, first and last     ``make layout``
                            flop of each
``tce_top.spef``            parasitics of the routed layout                ``make layout``
``tce_top_ss.lib``,         timing model in functional mode, each corner   ``make layout``
``tce_top_tt.lib``,         written in a session of its own
``tce_top_ff.lib``
``tce_top_MODE_CORNER.sdc`` constraints of ``func`` and ``shift`` at SS,   ``make handoff``
                            TT and FF, with the port budgets as numbers
``tce_top.pins``            pin order: side, layer, x and y of each pin    ``make layout``
``MANIFEST``                RTL, flow and constraints commits, the layout  ``make handoff``
                            run and its content keys, the sign-off
                            verdict, and the SHA-256 and size of each file
=========================== ============================================== ===============

The abstract and the pin order are also committed under ``views/``, and
sign-off's rebuilt check holds them equal to the ones that ``make layout``
builds. The timing models are about 9.3 to 9.6 MB each and are not
committed.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The block's own constraints count each port budget from the mean clock
arrival at its registers, through a reference pin that a Tcl procedure of the
sign-off installation chooses. The hand-off files need no such procedure. Each
is written for one mode and one corner, and each delay is a number relative
to the clock edge at the block's clock pin. An input delay is the budget plus
the arrival at the reference register, and an output delay is the budget less
it, late for ``-max`` and early for ``-min``. The header of each file names
the register and its arrivals. Use the file of the corner that you time, with
the model of the same corner.

The files keep the block's derates, driving cell and loads. The model's delay
arcs carry no derate of their own, so you must apply the derates of the file
at the top, as the model check below does. ``make handoff`` reads each file
with OpenSTA on the hand-off netlist and the kit's Liberty alone, and fails
on any warning or error, such as a name that matches nothing.

Checks of the set
~~~~~~~~~~~~~~~~~

============================= ===============================================
Check                         What it holds
============================= ===============================================
timing model                  each corner's model, instantiated in a small top
                              and timed with its hand-off SDC, gives the same
                              worst setup and hold slack on every interface
                              as the routed block timed flat with its own
                              constraints and the flow's SPEF, to 10 ps
abstract                      the abstract's pins equal the DEF's in name,
                              layer and shape, every layer from M1 to M7 is
                              closed except within one spacing of a pin, no
                              pin is covered, and no layer lies above M7
hand-off SDC                  OpenSTA reads each file without a message
pin order                     the routed pins keep the order of the floorplan
layers                        the GDS and the abstract have nothing above M7
============================= ===============================================

``make handoff-selftest`` runs the timing model, abstract and SDC checks and
the interface report on their bad inputs under ``tests/cases/`` and passes
only when each fails for the expected reason. The bad timing model is written
by the views script without parasitics.

On route-9, rebuilt in the clean checkout of release-6, the model check
passes all 96 comparisons at the three corners for setup and hold. The
largest difference at the worst port of an interface is 9.96 ps (the tile
inputs, setup at FF, where the model is pessimistic), 0.04 ps inside the
tolerance, and the tile inputs also give the next two (9.0 ps at TT and
8.6 ps at SS). Where the model is optimistic, the largest is 4.1 ps (the
tile inputs, hold at TT). On route-8 the largest was 7.7 ps (the trap
output at SS, optimistic). On route-7 the model written without parasitics
failed 30 of the 32 comparisons at SS, by up to 228 ps. The two that it
passed (switch inputs for setup, 9.5 ps off, and AXI4-Lite inputs for hold,
7.8 ps off) show that a tolerance much wider than 10 ps would let such a
model through.

Tolerance of the model check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model can't agree exactly with the block's own timing, because its
format leaves out two things:

* Each port's net inside the block becomes one capacitance on the model's
  pin. Your driver then sees all of it, where the block's own timing sees part
  of it behind the wire's resistance. This makes the model pessimistic at
  inputs with long nets, by up to 15.9 ps at one tile input (``snap_data[712]``)
  at TT on route-9, and by up to 10.0 ps at the worst port of the tile
  inputs (FF).
* One arc stands for all paths behind an output pin and edge. At
  ``trap_valid`` it came out 7.7 ps optimistic at SS on route-8, and under
  1 ps on route-9.

Table interpolation adds under 1 ps. The tolerance must lie above these
errors at the worst port of an interface, 9.96 ps on route-9. It must also
stay below the margin that an unseen error could use up: the flow repairs
hold to 10 ps on every endpoint (``hold_margin``), and an error of the model
larger than that could hide a hold miss on a boundary path that the block
closed only to its margin. The check therefore allows 10 ps at each
interface, inputs and outputs apart. Single ports may differ by more, and the
check prints the largest difference of each interface.

Per-interface timing
~~~~~~~~~~~~~~~~~~~~

``make handoff`` also writes ``reports/interfaces.txt`` in the layout run's
folder, from the routed netlist and the flow's SPEF in OpenSTA, which is
extracted as sign-off extracts it. On route-9 (release 1.3):

============================ ========= ========== ========= ===============
Interface                    Budget ps Setup SS   Hold FF   Hold FF, shift
============================ ========= ========== ========= ===============
tile snapshot and restore    280       +77.7      +6.4      +18.9
switch commands              280       +63.0      +27.2     +27.0
hazard lookup                300       +69.7      +11.4     +10.5
L2 write                     350       +44.7      +15.8     +15.0
L2 read                      350       +70.1      +8.8      +20.1
AXI4-Lite                    600       +166.1     +8.5      +8.5
trap                         280       +188.4     +61.5     +62.3
interrupt                    280       +856.4     +78.7     +78.7
scan chains                  280       +175.2     +7.1      +8.5
============================ ========= ========== ========= ===============

Register paths on ``clk_ctl`` have +436.3 ps of setup at SS and +11.2 ps of
hold at FF. From ``clk_eng`` to ``clk_ctl`` they have +186.5 and +8.8 ps,
and from ``clk_ctl`` to ``clk_eng`` +107.1 and +31.2 ps. 15,008 of the
22,978 flops (65.3%) take their clock through one of the 282 clock gates.
In shift mode the timer passes no clock edge through a clock gate whose test
enable is held at 1, so the shift column leaves out the flops behind gates.
Sign-off times them.

What rests on an estimate
-------------------------

The macros have a typical view only. Every figure that passes through a macro
is therefore an estimate at SS and FF: setup and hold at the macro pins, the
models' minimum period (675 ps at SS), the macros' power (43.9 mW of Liberty
power on the workload, besides the allowance) and their leakage. The port
paths and the clock insertion delays of the models pass through no macro.

Software
--------

At start-up, and after each control reset, software must write the base and
enable bit of each context it uses and then set ``table_valid`` in CONTROL.
``sw_ready`` stays low until then. A rewrite of CTX_CTRL without bit 31 leaves
the context's ``full`` bit as it was, so you can rewrite the table without
knowing the saved formats.

An engine reset sets ``context_lost`` in STATUS, also at power-up, so software
clears it once at start. When it is set later, read LOST. Every context marked
there has lost its newest image and has been disabled. Its save area in L2 is
older than its last use, and the context must be given a new image or
discarded. Clear LOST by writing 1 to its bits. Before the core uses its matrix
unit again, issue a RESTORE of the context that it runs, so that the engine's
running context and ``trap_ctx`` match the core's.

When a lookup traps, write a save-area base for ``trap_ctx`` and set its enable
bit. For the running context this also enables its matrix state, and the
stalled lookup then passes.

Before you issue RESTORE, make sure that the newest image of the running
context is in a staging slot or complete in L2, because RESTORE drops the tile
file and does not save it.

Before you move a context to another core, or reuse its number for another
context, issue FLUSH for it. For the running context, issue SAVE first. The
FLUSH ends with the context complete in L2 and its slot free, so the engine cannot
restore it later from an old staging copy. Then read its CTX_CTRL. The
``full`` bit records the format of the save area and must move with the base.
On the new engine, write the base and then CTX_CTRL with bit 31 set and the
``full`` bit as read. A fetch with the wrong ``full`` bit reads the save area in
the wrong format.
