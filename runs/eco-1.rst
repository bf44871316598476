eco-1: ECO 1 on the routed layout of release 1.0
================================================

ECO 1 withdraws a queued L2 read whose slice an overwrite grant has cleared
(ECO 1 page). It was made on the layout of release 1.0, rebuilt by ``make
layout`` from the release scripts, whose DEF equals release-1's
(SHA-256 f7634d1c...43f95aa903). The figures below come from layout run
``eco1`` of commit 7c2508c (run (m) below) and its flow report, on the wires
as sign-off extracts them. A clean checkout rebuilt the release layout and
the ECO in 17 minutes (``make kit synth eco-source eco-synth eco-patch
eco-layout``, at 899824b, and the ECO stage again at 1485bfb), and its ECO
DEF equals the one judged here byte for byte (SHA-256 c86c736659cb0cb5...).

The failing run before
----------------------

The testbench of the ECO (``eco/eco1/tb.patch``) on the RTL of release 1.0
(``make eco-bench-release``)::

    release 1.0 slots4 hazards seed 1: fails as expected: ERROR cycle 5307: read issued for slice 1, which a grant had cleared
    release 1.0 slots2 workload seed 5: fails as expected: ERROR cycle 5202: read issued for slice 5, which a grant had cleared

In ``hazards`` at four slots, slice 1 was granted in cycle 5295 while its
read waited behind slice 0 with ``l2r_req_ready`` held low, and the read
first appeared and transferred in cycle 5307. The same bench passes on the
patched RTL: 72 of 72 runs at four slots (``+seed=1`` to 6), 66 of 66 at two
slots, and 32 of 32 from a random start (``make eco-bench``,
``eco-bench-slots2``, ``eco-bench-random``). The message model finds the
fault with the rule of release 1.0 and none with the fixed rule (Models
page). The review cases are rows E1 to E12 of the Design review page.

How the layout was closed
-------------------------

Each row is one run of the ECO stage, extraction and the flow's final report.
Slack is the worst setup at SS in ``func``. The RTL behaviour is the same in
every row from (d) on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 10 42

   * - Run
     - Change
     - Cells
     - SS setup (ps)
     - Worst path, cause
   * - (a)
     - binary slices, push as the XOR of issue_count[0]
     - 274
     - -132.7
     - pending bit to ``older_live``, behind the late next state of issue_count[0]
   * - (b)
     - patch timed against the released nets
     - 240
     - -349.0
     - 16 new flops on one clock leaf, its slew 105 ps
   * - (c)
     - flops spread over the nearest leaves
     - 327
     - -328.4
     - 13 levels of the 128-to-1 choice
   * - (d)
     - one-hot slices, push registered
     - 412
     - -245.8
     - the same choice behind the push
   * - (e)
     - three AND-OR trees side by side, withdrawn-tag register (E8)
     - 561
     - -247.3
     - x1 cells on long wires in the trees
   * - (f)
     - repair of the new logic, released cells held
     - +51
     - -27.4
     - ``l2r_req_ready`` through the new choice, placed 10 fF from the port
   * - (g)
     - new cells beside the released loads they drive
     - +51
     - -13.2
     - ``l2r_rsp_valid`` into the choice of ``response_tag``, with hold buffers
   * - (h)
     - choice of ``response_tag`` from the old D net of ``response_valid``
     - +66
     - -12.1
     - issue_count[0] to release_tag[5], its output net 8.2 to 16.6 fF
   * - (i)
     - a buffer beside the driver of each read net
     - +149
     - -5.7
     - queue_count[0] through its buffer to ``l2r_req_valid``
   * - (j)
     - queue count read directly
     - +147
     - +0.7
     - ``l2r_req_valid``
   * - (k)
     - chain links moved off issue_count[0] and queue_count[0]
     - +147
     - +12.4
     - ``l2r_req_valid``
   * - (l)
     - released cells locked through the repair
     - +147
     - +12.6
     - ``l2r_req_valid``
   * - (m)
     - new flops spread over the nearest scan enable nets, a buffer on
       ``l2r_req_ready`` (signoff-9)
     - +148
     - +17.4
     - ``l2r_req_valid``

A run between (k) and (l) left the drivers of the read nets free for the
repair to size. The repair was taken back (RSZ-9930), but it had moved cells,
and detailed routing left 2,465 violations, so that run was discarded. In (h)
the extra load on issue_count[0] came from the new scan link after it, not
from the new buffers, which (k) found. In (k) the 12 cells that the frozen
check reported moved by one site each were moved by the repair's own
legalization, and (l) keeps them locked. signoff-9 judged (l) and found
one scan enable net at 1.5 ns of slew, since all 83 new flops hung on it,
and the ready port meeting logic with no buffer; (m) mends both, and the
electrical and frozen checks then passed on it. The repair of (l) resized 390 of
the new cells (67 up, 20 down, 303 to another Vt) and no released one, and
that of (m) added 33 cells. From (f) on, the cell count gives what the stage adds beyond the module's
561 or 570 cells: the repair's cells in (f) to (h), and the read buffers
from (i) on.

The netlist change
------------------

From sign-off's frozen check on run (l) (``--only frozen,goals``) and on run
(m) (release-2):

======================== ======= ======= =========== ==========================
Figure                   (l)     (m)     Bound       Of it, on (l)
======================== ======= ======= =========== ==========================
``cells_added``          736     737     774         570 of the module (83
                                                     flops), 147 read buffers
                                                     and 30 of the repair,
                                                     less 11 buffers of the
                                                     module that it removed
``cells_removed``        0       0                   fillers are not counted
``cells_resized``        0       0       0
``cells_moved``          0       0       0
``nets_rerouted``        1,533   1,599   2,060       925 touched by the stage
======================== ======= ======= =========== ==========================

The flops join chains 41, 46 and 48 of ``clk_eng``, which hold 390, 389
and 390 flops, within the limit of 400, and hang on 45 leaves of the
engine clock tree. 1,303 fillers gave way to new cells and 145 fillers
(``ECO1_FILLER_*``) fill the gaps. Detailed routing of the touched nets
ended with no violation and no antenna violation, and the final check of
the filled layout found none. Before it, the incremental global route of the
touched nets left 29 gcell edges over their adjusted capacity, by 34 tracks
in all, each with free tracks.

Timing at the touched paths
---------------------------

Worst slack at each endpoint or path group, in ps, on release 1.0 (layout
``main``) and on the ECO layout (run ``eco1``), from the flow's timing on the
extracted wires.

=================================== ============= ============= ============ ============
Path                                 Setup SS       Setup SS     Hold FF      Hold FF
                                     release 1.0    ECO 1 (m)    release 1.0  ECO 1 (m)
=================================== ============= ============= ============ ============
``l2r_req_valid``, output            +67.0          +17.4         +71.2        +85.0
``l2r_req_ready`` to l2r_req_tag[4]  +67.5          +29.7         +39.8        +54.6
issue_count[0] to release_tag[5]     +65.4          +60.5         +64.8        +64.8
into response_tag[5]                 +137.2         +28.0         +17.2        +35.4
into response_valid                  +98.0          +44.6         +39.5        +65.4
into queue_count[0]                  +97.2          +64.9         +43.8        +58.7
into older_live (new)                --             +120.8        --           +44.4
into withdrawn_full (new)            --             +37.7         --           +64.7
whole block                          +29.0          +17.4         +7.5         +7.2
=================================== ============= ============= ============ ============

The ready port's new buffer costs the ready path 16 ps against (l).
The block's worst hold at FF stays on a released scan path
(``u_restore.fill_row``), 7.2 ps against 7.5 ps. The shift mode keeps
+685.2 ps of setup.

Checks on the ECO layout
------------------------

``make eco-equiv`` proved the ECO netlist equal to the patched RTL in 22 s
(the equivalence tool exited 0). ``make eco-checks`` passed: SLVT 4.09% of 103,258 cells,
straps at most 10.9% of the tracks on M5 to M7 (blocked at most 15.8%), the
scan shift simulation through all 64 chains, the four-state reset check on the
patched RTL, the staged restore latency check on the patched RTL and bench
(225 staged reads, no failure), no layer above M7 in the GDS, the floorplan
check 21 of 21 on the placed DEF and 26 of 26 on the routed one, and the slack
check. The placed DEF of the ECO run is the release's, so that floorplan
check counted the release's chains. From af5e9f5 it reads the ECO's final
DEF, and passes 21 of 21 with 22,974 scan flops in 64 chains of 266 to 390
flops, one clock a chain.

What was not run
----------------

The ECO layout's own timing views and hand-off checks are in the release-3
record. The repair sees the new wires only as global-route estimates, and
the figures above are those after extraction. The paths through the macros
rest on their typical-only timing views and are estimates.
