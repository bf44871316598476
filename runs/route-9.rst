route-9: release 1.3, a new layout after an ECO that missed setup
=================================================================

Route-9 is layout run ``main`` of release 1.3. Its RTL takes a command's
table capture in the cycle after the transfer, as the Interface page gives,
and holds the changes of ECO 1 and ECO 2 as well (7cd3bc3). The layout is a
new run of the flow from synthesis, with two flow changes that this record
explains (50b2cd9 and a5e8f68).

The failing case before
-----------------------

The capture cases at the end of ``trap`` on the RTL of release 1.2 (``make
bench-capture-release``, seed 1, no error limit)::

    release 1.2, 4 slots: trap fails as expected: ERROR cycle 4774: SWITCH to context 9, enable 1 written at edge n+1: trap in cycle n+2, expected none
    release 1.2, 4 slots: trap fails as expected: ERROR cycle 15758: SWITCH to context 9, full 1 written at edge n+1: 1 L2 reads, expected 128
    release 1.2, 2 slots: trap fails as expected: ERROR cycle 4924: SWITCH to context 9, enable 1 written at edge n+1: trap in cycle n+2, expected none
    release 1.2, 2 slots: trap fails as expected: ERROR cycle 15916: SWITCH to context 9, full 1 written at edge n+1: 1 L2 reads, expected 128

and, in the same runs, ``SWITCH to context 9 with overwrites, enable 0
written at edge n+1: haz_stall 0 for the overwrite of cycle n, expected 1``
(cycle 10161 at four slots, 10251 at two). Only writes taken at edge n+1
fail. The tracker took the matrix state from the table enable of the
transfer cycle, while the restore source read it a cycle later. The fetch's
format read the engine's ``full`` bits in the cycle after acceptance, which
take a write one cycle after the table does.

The change
----------

In the cycle after a switch-in the tracker reads the running context's
enable bit from the table, and keeps it from the next edge. The format
capture reads the next state of the engine's ``full`` bits. On this RTL every
run passes at four and two slots with seeds 1 to 6 (72 and 66 runs), and 32
runs from a random start.

The ECO that was tried first
----------------------------

The change was first made as a functional ECO on the layout of release 1.2,
in a scratch stage that was not kept: a module of 57 cells read the 16 table
enables, the running context, ``clear_flags`` and the released matrix-state
register, and took over the nine functional loads of that register (the scan
input of the next flop kept it). Ten cells of the released format capture
lost their loads and were removed. After the ECO's own repair (7 cells) the
layout missed setup at SS:

============================== ============
Point                          SS setup
============================== ============
global route, before repair    -333.0 ps
global route, after repair     -167.7 ps
routed, flow's extraction      -130.4 ps
============================== ============

The worst path ran from ``u_tracker.running_ctx[2]`` (fanout 20, 173 ps from
its clock pin) through the patch's 16-to-1 choice to the grant logic of the
scoreboard and ``u_scoreboard.version[394]``. In release 1.2 the matrix-state
register fed that logic at 406 ps with 136 ps of slack. On the cell delays
of that layout a 16-to-1 choice from the table adds about 150 ps even from
lightly loaded registers, so no
placement of the patch could meet the path without new registers near the
scoreboard, which would have changed the clock tree and the scan chains.
Synthesis of the whole RTL put the choice where the path allows, so release
1.3 is a new run.

The new run
-----------

The first layout of the new RTL with the flow of release 1.2 met setup and
hold in the flow (+49.8 ps at SS, +3.6 ps at FF), but its clock report
failed: a leaf net of the engine tree fed 12 clock gates spread over 90 um,
and the slew at a gate's clock pin reached 77.7 ps at TT, over the 60 ps that
ASAP7 allows. Two trials from the same placement, each with one setting of
the tree builder:

=================================== ========== ======== =============
Trial                               SS setup   FF hold  TT clock slew
=================================== ========== ======== =============
builder's own slew aim              +49.8 ps   +3.6 ps  77.7 ps
sink clusters at most 60 um wide    +44.9 ps   +3.5 ps  51.4 ps
slew aim of 50 ps                   +39.3 ps   +8.0 ps  36.4 ps
=================================== ========== ======== =============

The slew aim was kept, for its hold margin (50b2cd9).

A sign-off run of the timing and layout checks on that layout then failed
``electrical`` on two pins of one net, 0.324 ns against 0.320 ns at SS. An
INVx1 that the setup repair had placed drove the net across 72 um (3 kohm,
19 fF). The router's timer read 58 ps of slew there, from the SPEF and from
its own extraction, and OpenROAD read 56 ps from an extraction in memory.
Only OpenROAD timing the written SPEF, as sign-off does, read 324 ps, which
the cell's Liberty table gives for that load. The finish now runs that
timing on the routed layout and gives each driver within 10% of the limit
the next drive strength of its kind (here INVx1 to INVx2 for
``rebuffer14822``), and the extraction stage fails on any pin over the limit
(a5e8f68). On the first layout's DEF the check listed ``rebuffer14822``, as
sign-off had.

Figures
-------

From the flow's final report on the wires as sign-off extracts them
(``runs/flow/``):

================================ =================== ===================
Figure                           release 1.2         route-9
                                 (ECO 2, flow)       (flow)
================================ =================== ===================
setup at SS, func                +17.4 ps            +39.3 ps
hold at FF, func                 +7.2 ps             +8.0 ps
hold at FF at macro inputs       +14.2 ps            +15.7 ps
synthesized cells                79,872 (1.1)        80,067
SLVT share of the layout         4.16%               4.03%
overflow before detailed route   --                  3 gcell edges
router violations                0                   0
clock pin slew at TT             37.5 ps (route-8)   36.4 ps
area of cells and macros         31,760 um2          31,640 um2
================================ =================== ===================

Not run here: the DRC deck beyond sign-off's default draw.
