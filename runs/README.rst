Runs
====

Each row is one run of the flow that decided something. Slack is the worst
at the slow corner (SS, ``func``) and hold the worst at the fast corner (FF),
both from the flow's own extraction unless the row says sign-off. From
route-8 on, the flow's final figures are taken on the wires as sign-off
extracts them, and route-8's hold of +7.5 ps is a flop path where sign-off
reads +7.6 ps. Overflow is
global routing's count against its adjusted capacity, after its last pass
(from route-3 on, the incremental route just before detailed routing).
The record of each run is the ``.rst`` file of its name.

================== ========= ================ ========= ========= ======== ========== ===== ==========
Run                RTL       Stage reached    WNS (ps)  TNS (ns)  Hold     Overflow   DRC   Area (um2)
================== ========= ================ ========= ========= ======== ========== ===== ==========
synth-1            8af9d19   synthesis        -137      -26.4     not run  not run    --    26,758
place-1 (a)        8af9d19   placement        -254.7    -101.5    not run  not run    --    not kept
place-1 (b)        7217bc7   placement        -123.7    -36.1     not run  not run    --    not kept
place-1 (c)        6295f1f   placement        +4.3      0         -10.0    not run    --    29,840
route-1 (f3e)      74edebd   GDS              +32.0     0         +10.2    5,919      0     31,901
route-2 (main)     edec58b   GDS              +10.1     0         +10.1    231        0     31,812
route-3 (main)     0e65e34   GDS              +24.4     0         +10.5    131        0     31,609
route-4 (cand1)    0e65e34   GDS              +10.5     0         +11.9    78         0     31,749
route-5 (main)     0e65e34   GDS              +10.5     0         +11.9    78         0     31,749
route-6 (main)     0e65e34   GDS              +33.6     0         +10.1    2          0     31,558
route-7 (main)     0e65e34   GDS              +31.6     0         +10.1    0          0     31,515
route-8 (r8)       0e65e34   GDS              +29.0     0         +7.5     1          0     31,661
signoff-1          edec58b   sign-off, part   pass      pass      pass     --         open  31,812
signoff-2          0e65e34   sign-off, whole  +41.0     0         +8.1     --         0     31,609
signoff-3          0e65e34   sign-off, pass   +19.7     0         +11.6    --         0     31,749
signoff-4          0e65e34   sign-off, pass   +54.9     0         +7.8     --         0     31,558
signoff-5          0e65e34   sign-off, pass   +50.6     0         +7.0     --         0     31,515
signoff-6          0e65e34   sign-off, pass   +33.8     0         +7.6     --         0     31,661
signoff-7          0e65e34   sign-off, pass   +33.8     0         +7.6     --         0     31,661
release-1          0e65e34   release, pass    +33.8     0         +7.6     --         0     31,661
signoff-8          0e65e34   sign-off, pass   +33.8     0         +7.6     --         0     31,661
eco-1 (eco1)       ECO 1     GDS              +17.4     0         +7.2     29         0     31,753
signoff-9          ECO 1     sign-off, fail   +22.8     0         +7.6     --         0     31,753
release-2          ECO 1     release, fail    +22.9     0         +7.6     --         0     31,753
mutants-1          ECO 1     mutants, pass    --        --        --       --         --    31,753
release-3          ECO 1     release, pass    +22.9     0         +7.6     --         0     31,753
drc-2              ECO 1     drc, 4 seeds     --        --        --       --         0     31,753
eco-2 (eco2)       ECO 2     GDS              +17.4     0         +7.2     --         0     31,760
signoff-10         ECO 2     sign-off, pass   +23.0     0         +7.6     --         0     31,760
release-4          ECO 2     release, pass    +23.0     0         +7.6     --         0     31,760
eco-3 trial        7cd3bc3   GDS              -130.4    not kept  not kept --         0     not kept
route-9 (main)     7cd3bc3   GDS              +39.3     0         +8.0     3          0     31,640
signoff-11         7cd3bc3   sign-off, pass   +39.6     0         +6.6     --         0     31,640
release-5          7cd3bc3   release, error   --        --        --       --         0     31,640
release-6          7cd3bc3   release, pass    +39.6     0         +6.6     --         0     31,640
================== ========= ================ ========= ========= ======== ========== ===== ==========

The signoff rows give sign-off's own slack, on its extraction with 5% OCV
(signoff-1 on route-2, whose DRC had not finished when the figures were taken,
signoff-2 on route-3, signoff-3 on route-5, signoff-4 on route-6, signoff-5
on route-7, signoff-6 on the rebuild of route-8 from a clean checkout, and
signoff-7 and release-1 on its rebuild from a clean checkout of the release
commit cea4375, ``release-1.rst``).
signoff-8 judged release 1.0 again on its layout rebuilt from the release
scripts in this session (DEF equal to release-1's). The ECO 1 rows are on
the layout of release 1.0 with the ECO stage (``eco-1.rst``). Their overflow
is that of the incremental global route of the touched nets, before their
detailed routing, which ended with no violation. signoff-9 judged the ECO
layout before 7c2508c and recorded its figures, and release-2 judged the
layout of 7c2508c, rebuilt from a clean checkout (``release-2.rst``).
mutants-1 ran the mutant check alone on that layout's patched design, and
release-3 signed release 1.1 off on the same layout (``release-3.rst``).
drc-2 read that layout with four more draws of the DRC deck's windows
(``drc-2.rst``).
The ECO 2 rows are on the layout of ECO 1 with the ECO 2 stage
(``eco-2.rst``). The incremental global route of its 103 touched nets was
not counted for overflow, and their detailed routing ended with no
violation. Their area is that of ECO 1 with the 7 um2 of cell area that
sign-off's ``cell_area_um2`` adds (16,297 to 16,304 um2). signoff-10 judged
the ECO 2 layout in the working checkout and recorded its figures
(``eco-2.rst``), and release-4 signed release 1.2 off on the same layout,
rebuilt by ``make signoff`` in a clean checkout (``release-4.rst``).
The release 1.3 rows are on the RTL of 7cd3bc3 (``route-9.rst``). The
eco-3 trial made the change as a functional ECO on the layout of release
1.2, missed setup and was not kept, so release 1.3 is a new run (route-9).
signoff-11 judged the layout of route-9 in the working checkout and recorded
its figures. release-5, the release run in a clean checkout, stopped with a
memory error in the mutant check (``release-5.rst``), and release-6 signed
release 1.3 off on the same layout, rebuilt by ``make signoff`` in a clean
checkout of a new machine (``release-6.rst``).
Synthesis slack is the synthesis estimate with ideal clocks. Placement rows have ideal clocks. Area is cells and macros in
the core, without fill.

The routed figures of route-9, from ``runs/flow/``: clock insertion at SS is
326 ps mean on ``clk_eng`` (24.9 ps of skew over 22,220 flops) and 346 ps on
``clk_ctl``. The port registers arrive within -8.6 to +8.3 ps of the mean on
``clk_eng`` and -2.5 to +1.5 ps on ``clk_ctl``, against a limit of 30 ps.
Shift mode has over 650 ps of setup slack and the same hold as ``func``.
Every macro input keeps at least 15.7 ps of hold at FF. The DRC coverage runs
are recorded in ``drc-1.rst`` and the testbench work after the freeze in
``verification-1.rst``.

The pictures in ``runs/flow`` are made from the routed DEF by ``make
picture``. ``layout.png`` comes from ``scripts/picture.py``. It shows the
staging macros of tier A (next to the south pins) and tier B, the
reorder-buffer macros, the standard-cell rows, the M7 straps and the pin
fields of both edges, with the M5, M6 and M7 straps of one window magnified
below the block. ``congestion.png`` comes from ``scripts/congestion.tcl`` and
shows the placement density of the cells, with its scale, under the macros
and the clock nets. Both files carry the name of their script in a PNG
comment. Made again from the layout of release 1.3 in the clean checkout of
release-6, both came out byte for byte the committed files.
