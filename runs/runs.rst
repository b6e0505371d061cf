Run table
=========

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of
setup uncertainty, from the flow's own reports with placement parasitics and
ideal clocks. Hold is the worst hold slack at the fast corner with ideal
clocks, before any hold repair. Area is the core area; cells are standard
cells including taps, without macros. A run with a record has its own page
in this folder.

========================= ========= ======== ========= ======== ======== ======== ========= ===== ========== =======
run                       commit    level    stage     WNS (ps) TNS (ps) hold     overflow  DRC   area (um2) cells
========================= ========= ======== ========= ======== ======== ======== ========= ===== ========== =======
bank synthesis 01         fdf0091   ipw_bank synthesis                                                       9,479
bank-place-01             fdf0091   ipw_bank placed    +4.1     0        -15.3    none      n/a   11,856     10,290
bank-place-02             ec3c687   ipw_bank placed    +87.6    0        -11.6    not run   n/a   11,856     12,814
bank-place-03             3f1d9a0   ipw_bank placed    +118.3   0        -7.9     not run   n/a   11,856     13,003
top placement 00          fdf0091   ipw_top  placed    -211.6   n/a      n/a      not run   n/a   148,586    38,690
top-place-01              7dbc2e7   ipw_top  placed    -298.8   -12,902  -5.0     347       n/a   148,586    38,948
top-place-01, repaired    7dbc2e7   ipw_top  placed    -117     -597     +0.0     not run   n/a   148,586    n/a
top-place-02 (scan)       2d80c2d   ipw_top  aborted   n/a      n/a      n/a      not run   n/a   148,586    n/a
bank-route-01             ea52ba7   ipw_bank routed    -1.35    -1.35    +5.4     0         0     11,856     15,178
bank-route-01, sign-off   ea52ba7   ipw_bank signed    -1.348   -1.348   +5.4     0         0     11,856     15,178
bank-eco-01, sign-off     40ad593   ipw_bank signed    +6.1     0        +5.2     0         0     11,856     15,178
top-place-02a, no scan    none      ipw_top  placed    -614     -118,570 n/a      not run   n/a   148,586    n/a
top-place-02b             none      ipw_top  placed    -1,077   -333,223 -0.0     not run   n/a   148,586    n/a
top-place-02c             none      ipw_top  tree      -506     -269,069 n/a      not run   n/a   148,586    n/a
top-place-02d             cf3639f   ipw_top  placed    -319     -11,244  +0.0     not run   n/a   148,586    38,980
top-route-01              a69059c   ipw_top  tree      -393     -6,833   +9.1     see text  n/a   148,586    48,415
bank-eco-02, sign-off     82eac27   ipw_bank signed    +6.1     0        +5.2     0         0     11,856     see text
top-route-02              26909d5   ipw_top  tree      -103     -8,106   +9.6     see text  n/a   148,586    n/a
top-route-02, density     none      ipw_top  tree      -146     -95,663  +0.5     see text  n/a   148,586    n/a
top-route-03              257d29c   ipw_top  tree      -94      -7,301   +10.0    n/a       n/a   148,586    n/a
top-route-03, routed      257d29c   ipw_top  global    -55      -2,246   +10.0    0         0     148,586    45,833
top-signoff-01            6b92a52   ipw_top  signed    -1,177   see text -713     0         0     148,586    45,833
bank-eco-02, sign-off 2   437bf90   ipw_bank signed    +6.1     0        +5.2     0         0     11,856     see text
top-route-04              44ebc05   ipw_top  tree      -99      -47,520  -19.1    n/a       n/a   148,586    n/a
top-route-04, routed      44ebc05   ipw_top  global    -67      -14,812  +1.9     0         n/a   148,586    n/a
bank M5 trial             2bdb204   ipw_bank routed    +19.6    0        n/a      0         0     11,856     n/a
top-route-05a             22783f4   ipw_top  placed    -481.7   -428,921 n/a      not run   n/a   148,586    n/a
top-route-05b             see text  ipw_top  placed    -47.1    -1,796   n/a      not run   n/a   148,586    n/a
top-route-05              7d7ed4c   ipw_top  placed    -41.5    -865     n/a      not run   n/a   148,586    45,216
top-route-05              7d7ed4c   ipw_top  tree      -70.1    -3,758   -18.2    n/a       n/a   148,586    n/a
top-route-05, routed      7d7ed4c   ipw_top  global    -62.9    -2,412   -9.8     0         n/a   148,586    n/a
top-signoff-03            7d7ed4c   ipw_top  signed    -51.1    -1,699   -18.9    0         0     148,586    see text
top-signoff-02            b39a56e   ipw_top  signed    -92.6    -24,900  -113.4   0         0     148,586    see text
top-route-06              3e1ae2a   ipw_top  placed    -116.6   -2,581   n/a      not run   n/a   148,586    n/a
top-route-07              e5ba59a   ipw_top  placed    -362.9   -13,587  n/a      not run   n/a   148,586    n/a
top-route-08              3891b9e   ipw_top  placed    -31.0    -2,304   n/a      not run   n/a   148,586    n/a
top-route-08              3891b9e   ipw_top  tree      -94.8    -7,755   -59.8    n/a       n/a   148,586    n/a
top-route-08, routed      bcc53bd   ipw_top  global    -36.1    -2,153   +0.6     0         n/a   148,586    n/a
bank-eco-02, sign-off 3   4b99708   ipw_bank signed    +6.1     0        +5.2     0         0     11,856     see text
bank rebuilt              27df1dc   ipw_bank routed    -1.35    -1.35    +5.6     0         0     11,856     see text
top-route-08 rebuilt      27df1dc   ipw_top  placed    -31.0    -2,304   n/a      not run   n/a   148,586    45,027
top-route-08 rebuilt      27df1dc   ipw_top  tree      -94.8    -7,755   -59.8    n/a       n/a   148,586    n/a
top-route-08 rebuilt      27df1dc   ipw_top  global    -36.1    -2,153   +0.6     0         n/a   148,586    50,034
bank-eco-02, sign-off 4   0bc50bb   ipw_bank signed    +6.1     0        +5.2     0         0     11,856     see text
top-route-09              0bc50bb   ipw_top  placed    -35.0    -2,782   n/a      not run   n/a   148,586    45,148
top-route-09              0bc50bb   ipw_top  tree      -66.4    see text +1.2     n/a       n/a   148,586    n/a
top-route-09, routed      0bc50bb   ipw_top  global    -47.4    -2,292   +10.0    0         n/a   148,586    n/a
bank-route-02             bdb1b67   ipw_bank routed    +14.75   0        +5.3     0         0     11,856     n/a
bank-route-02, sign-off   6c0bf69   ipw_bank signed    +10.8    0        +5.3     0         0     11,856     see text
top-route-09, stopped     0bc50bb   ipw_top  detailed  n/a      n/a      n/a      0         2,448 148,586    n/a
top-route-10              be4ba8f   ipw_top  placed    -135.7   -21,664  n/a      not run   n/a   148,586    38,368
late-change-01            58c471c   ipw_bank synthesis                                                       10,440
top-route-11              5ba5d20   ipw_top  placed    -60.2    -3,974   n/a      not run   n/a   148,586    38,316
top-route-11a             e285044   ipw_top  tree      -121.4   n/a      n/a      n/a       n/a   148,586    n/a
top-route-11b             134f983   ipw_top  tree      n/a      n/a      n/a      n/a       n/a   148,586    n/a
bank-route-03, sign-off   f0b39ee   ipw_bank signed    +10.8    0        +5.3     0         0     11,856     see text
top-route-12              f0b39ee   ipw_top  placed    -62.9    -3,776   n/a      not run   n/a   148,586    45,167
top-route-12              f0b39ee   ipw_top  global    -90.9    -730     +6.9     0         n/a   148,586    50,006
top-route-12, routed      f0b39ee   ipw_top  routed    -75.5    -3,018   -15.1    0         0     148,586    50,006
closing-01, sign-off      f0b39ee   ipw_top  signed    -89.8    -2,813   -7.8     0         0     148,586    see text
eco-late-01, sign-off     27dafc2   ipw_bank signed    +10.4    0        +6.5     0         0     11,856     see text
bank rebuilt, sign-off    79bc5b0   ipw_bank signed    +10.8    0        +5.3     0         0     11,856     see text
eco-late-02, sign-off     79bc5b0   ipw_bank signed    +10.4    0        +6.5     0         0     11,856     see text
top-route-13              7594440   ipw_top  placed    -78.5    -4,189   n/a      not run   n/a   148,586    see text
top-route-13, tree        7594440   ipw_top  tree      -117.3   n/a      +10.0    not run   n/a   148,586    see text
top-route-13, routed      7594440   ipw_top  global    -22.5    -1,027   +10.0    0         n/a   148,586    see text
top-route-13, final       7594440   ipw_top  routed    -65.1    -3,515   -2.2     0         0     148,586    see text
top-route-13, sign-off    7594440   ipw_top  partial   -65.1    -3,352   pass     0         0     148,586    see text
top-route-14, tree        2df1c81   ipw_top  tree      -98.6    n/a      +9.9     not run   n/a   148,586    see text
top-route-14, routed      b12cd4e   ipw_top  global    -42.5    -2,834   +10.0    0         n/a   148,586    see text
top-route-14, final       b12cd4e   ipw_top  routed    -41.7    -2,064   -0.3     0         0     148,586    45,251
top-route-14, sign-off    b12cd4e   ipw_top  signed    -31.2    see text -10.6    0         0     148,586    45,251
top-route-14, ECO         93a8dd7   ipw_top  partial   -30.6    -1,201   +3.1     0         0     148,586    see text
top-eco-02 a, sign-off    see text  ipw_top  signed    -5.2     -52.5    +4.2     0         0     148,586    see text
top-eco-02 h, sign-off    b576fce   ipw_top  partial   -3.7     -26.5    +0.8     0         n/a   148,586    see text
top-eco-03 i              5ae3cba   ipw_top  aborted   n/a      n/a      n/a      0         984   148,586    n/a
top-eco-03 j              5ae3cba   ipw_top  routed    -4.0     -21.7    n/a      0         0     148,586    see text
top-eco-03 j, sign-off    5ae3cba   ipw_top  signed    +5.9     0        -0.6     0         0     148,586    see text
bank rebuilt 2, sign-off  4482711   ipw_bank signed    +10.8    0        +5.3     0         0     11,856     see text
eco-late-03, sign-off     4482711   ipw_bank signed    +10.4    0        +6.5     0         0     11,856     see text
top-eco-03 2a             76914d7   ipw_top  routed    -4.2     -24.1    n/a      0         0     148,586    see text
top-eco-03 2b             76914d7   ipw_top  routed    -2.6     -9.6     n/a      0         1,358 148,586    see text
top-eco-03 2a, sign-off   see text  ipw_top  signed    +7.9     0        +1.5     0         0     148,586    see text
top-eco-03 2c             447c9a0   ipw_top  routed    -2.1     -7.1     n/a      0         0     148,586    see text
top-eco-03 2c, sign-off   deef432   ipw_top  signed    +6.4     0        +1.7     0         0     148,586    see text
tree balance 2, tree      e7e1088   ipw_top  tree      -98.6    n/a      +10.0    not run   n/a   148,586    see text
tree balance 2, routed    e7e1088   ipw_top  global    -59.8    -5,287   n/a      0         n/a   148,586    see text
tree balance 2, final     e7e1088   ipw_top  routed    -33.7    -2,142   n/a      0         0     148,586    see text
tree balance 3, tree      fe0f04a   ipw_top  tree      -98.6    n/a      +9.8     not run   n/a   148,586    see text
tree balance 3, routed    fe0f04a   ipw_top  global    -61.9    -5,112   n/a      0         n/a   148,586    see text
tree balance 3, final     fe0f04a   ipw_top  routed    -47.1    -2,492   n/a      0         0     148,586    see text
tree balance 4, final     e0d9ae8   ipw_top  routed    -30.6    -1,448   n/a      0         0     148,586    see text
closing-02, bank          94f54d4   ipw_bank signed    +10.8    0        +5.3     0         0     11,856     see text
closing-02, late bank     94f54d4   ipw_bank signed    +10.4    0        +6.5     0         0     11,856     see text
closing-02, top final     94f54d4   ipw_top  routed    -41.7    -2,064   n/a      0         0     148,586    see text
closing-02, top ECO 1     94f54d4   ipw_top  routed    -4.0     -21.7    n/a      0         0     148,586    see text
closing-02, top ECO 2     94f54d4   ipw_top  routed    -2.1     -7.1     n/a      0         0     148,586    see text
closing-02, top           94f54d4   ipw_top  signed    +6.4     0        +1.7     0         0     148,586    see text
closing-02, top, late     45af015   ipw_top  signed    +6.4     0        +1.7     0         0     148,586    see text
closing-03, bank          6165b2a   ipw_bank signed    +10.8    0        +5.3     0         0     11,856     see text
closing-03, late bank     6165b2a   ipw_bank signed    +10.4    0        +6.5     0         0     11,856     see text
closing-03, top final     6165b2a   ipw_top  routed    -94.8    -3,761   n/a      0         0     148,586    see text
closing-03, top ECO 1     6165b2a   ipw_top  routed    -82.5    -1,970   n/a      0         0     148,586    see text
closing-03, ECO 2 first   a7b000e   ipw_top  aborted   -82.5    n/a      n/a      n/a       n/a   148,586    see text
closing-03, top ECO 2     6165b2a   ipw_top  routed    -19.0    -518     n/a      0         0     148,586    see text
closing-03, top           6165b2a   ipw_top  failed    -10.7    -38.9    -0.2     0         0     148,586    see text
closing-03, top, late     9408085   ipw_top  partial   -10.7    -38.9    -0.2     0         n/a   148,586    see text
closing-04, ECO 3 first   none      ipw_top  aborted   -10.7    n/a      n/a      n/a       n/a   148,586    see text
closing-04, top ECO 3     04bf2f8   ipw_top  routed    -21.5    -554     n/a      0         0     148,586    see text
closing-04, top, ECO 3    04bf2f8   ipw_top  failed    +2.4     0        -0.6     0         0     148,586    see text
closing-04, ECO 4 swaps   none      ipw_top  aborted   n/a      n/a      n/a      n/a       n/a   148,586    see text
closing-04, ECO 4 second  none      ipw_top  aborted   n/a      n/a      n/a      n/a       n/a   148,586    see text
closing-04, top ECO 4     04bf2f8   ipw_top  routed    -21.7    -570     n/a      0         0     148,586    see text
closing-04, top           04bf2f8   ipw_top  signed    +2.4     0        +1.7     0         0     148,586    see text
closing-04, top, late     04bf2f8   ipw_top  signed    +2.4     0        +1.8     0         0     148,586    see text
closing-04, release top   15d251d   ipw_top  signed    +2.4     0        +1.7     0         0     148,586    see text
closing-05, ECO 5 starts  none      ipw_top  aborted   n/a      n/a      n/a      n/a       n/a   148,586    see text
closing-05, ECO 5 first   none      ipw_top  routed    -37.5    -1,488   n/a      0         0     148,586    see text
closing-05, ECO 5 second  none      ipw_top  routed    -27.1    -1,119   n/a      0         0     148,586    see text
closing-05, top, 2nd try  none      ipw_top  failed    -3.1     -8.7     +3.6     0         0     148,586    see text
closing-05, top ECO 5     648c696   ipw_top  routed    -19.7    -520     n/a      0         0     148,586    see text
closing-05, top           648c696   ipw_top  signed    +3.7     0        +3.7     0         0     148,586    see text
closing-05, top, late     648c696   ipw_top  signed    +3.7     0        +3.7     0         0     148,586    see text
closing-05, release top   d1a0c02   ipw_top  signed    +3.7     0        +3.7     0         0     148,586    see text
========================= ========= ======== ========= ======== ======== ======== ========= ===== ========== =======

Bank synthesis 01 mapped 9,479 cells (2,002 flops, 32 clock gates), 26%
SLVT; with the RTL of ``3f1d9a0`` synthesis gives 10,495 cells. The overflow
of bank-place-01 and top-place-01 is from a trial global route on the placed
database (three iterations for the top). Top placement 00 was the first top
placement, on the RTL before the drop counters were registered. The
repaired row is ORFS's post-place repair run by hand on top-place-01.
Top-place-02 added the scan hooks and aborted in global placement; its
record is part of top-place-01's.
Bank-route-01's first row is the flow's final report with its own
extraction; the sign-off rows are ``signoff run`` with its extraction, both
modes and all corners, hold being its worst at any corner. Bank-eco-01 is
the ECO variant of the routed bank (runs/bank-route-01.rst). Top-place-02a
to 02d are recorded in runs/top-place-02.rst: 02a without scan and with the
ingress region, 02b with scan and that region, 02c with the rewrite table
alone in the west column after the tree and its repair, 02d with scan and
no region, the placement taken on to the tree and routing. Runs 02a to 02c
used floorplan and placement settings that were replaced before any commit,
so they have no commit; their records give the settings. Top-route-01 is
02d after the tree and its repair (the worst 5% of endpoints, the paths
between ``clk`` and ``clk_axi`` left to sign-off), with 7,111 hold buffers;
its figures are the flow's, with placement parasitics and the built tree.
Global routing of it was still in its extra iterations against overflow at
the end of the session (12 of 30 after 30 minutes, when it was stopped), so its overflow is not
known; detailed routing, GDS and the top's sign-off run were not reached.

Bank-eco-02 is the bank rebuilt from ``82eac27`` on a new machine, through
its ECO: its sign-off run wrote the same 13 figures as bank-eco-01.
Top-route-02 took the banks' clock trunk and the top's fewer clock gates
(runs/top-route-02.rst) to the tree and into global routing, which did not
converge (5,256 overflow after 25 extra iterations, when it was stopped);
its row's figures, like those of the other top-route rows, are the flow's
repair report at the end of the stage (total negative slack over
endpoints). Its density row is the same flow at ``PLACE_DENSITY`` 0.25, taken
to the tree only. Top-route-03 has the read return's column modules and one
timing-driven placement pass at 50%: its first row is the flow's after the
tree and its repair, its second the flow's after global routing, its repair
and its hold buffers (495 more), with global-route parasitics; global
routing converged in three extra iterations with no overflow, and detailed
routing ended with no violations after six iterations (18,552, 2,948,
2,353, 127, 4, then 0; 67 minutes on eight threads), which is its DRC
column; its antenna check found no violation, and the step's closing
reports were still running when the session ended, so the routed database
was not written. The cells of that row are the instances that detailed placement
counted, taps and buffers included.

Top-signoff-01 is top-route-03 taken through detailed routing, fill and GDS,
and its whole sign-off run in both modes, from a checkout of ``6b92a52``
(``257d29c`` with records only): setup -1,177 ps at SS on 2,710 endpoints
(994 ns in all), hold -713 ps (shift, SS), DRC clean on the windows checked,
LVS traced clean (runs/top-signoff-01.rst). Bank-eco-02's sign-off was run
again on the RTL of ``437bf90``, with the bank's database unchanged: the same
timing figures, 41.6 mW, the bench's throughput 99.18%, 26 checks passed and
the static drop open. Top-route-04 is the flow of ``cbac294`` and
``44ebc05`` with the RTL of ``437bf90`` (``clk_axi`` balanced, the AXI4-Lite
fence, the read a cycle longer, ``scan_en`` buffered), from synthesis: its
row is the flow's repair report after the tree, and its hold is the flow's
with both corners loaded (runs/top-route-04.rst).

The bank M5 trial is the committed bank flow of ``2bdb204`` with the bank
grid's M5 straps at 2.7 um instead of 5.4 um, in a copy outside the
repository, taken to GDS without the ECO: its row is the flow's final report,
and its static drop was read by ``signoff run --only ir`` (7.4 mV at the same
clock leaf buffer as before; runs/bank-route-01.rst). It was not kept.

Top-route-05 is the flow of ``7d7ed4c`` with the RTL of ``74a7ebe`` (the
scheduler's own copy of the offer queues' valid bits, the ingress queue and
the descriptor queue's room), from synthesis (runs/top-route-05.rst).
Top-route-05a and 05b are its placements on the RTL of ``22783f4``: 05a
before placement had a repair of its own and with ``scan_en`` still timed,
05b with the placement repair and ``scan_en`` untimed as committed in
``7d7ed4c``. Its tree row is the flow's after the tree's repair, its routed
row the flow's after global routing and its repair, hold being the flow's
with both corners loaded. Its cells are the placed instance count after
placement's repair. Top-signoff-02 is top-route-04 taken through detailed
routing, fill and GDS and its whole sign-off run, from a checkout of
``b39a56e`` (runs/top-signoff-02.rst): setup -92.6 ps at SS on 945
endpoints, hold -113.4 ps (shift, SS), DRC clean on the windows checked,
LVS traced clean. Top-signoff-03 is top-route-05 taken through
detailed routing, fill and GDS and its whole sign-off run, from a checkout
of ``7d7ed4c`` (runs/top-signoff-03.rst): setup -51.1 ps at SS on 130
endpoints, hold -18.9 ps at FF, DRC clean on the windows checked, LVS
traced clean. Top-route-06 adds the descriptor output stage's change and
one tie cell a load; top-route-07 the scheduler's last-cell flop, which
took the scheduler's loops to -23 ps, while the descriptor output stage,
placed by global placement away from its pins, missed by 363 ps on its
input and 292 ps on its output side. Top-route-08 puts the stage in a
region under its pins; its global routing ran with the hook of
``bcc53bd``, which releases the divider's clock nets (runs/top-route-05.rst).

Bank rebuilt, top-route-08 rebuilt and top-route-09 are this session's
runs on a new machine with an empty cache (runs/top-route-09.rst): the bank
and top-route-08 repeated their earlier figures to the last digit printed.
Bank-eco-02's sign-off was run a fourth time, on the RTL of ``0bc50bb``,
with the same figures. Top-route-09's detailed routing was stopped at its
third pass (2,448 violations after the second), once the bank's tree had
changed. Bank-route-02 is the bank with its SRAMs' clock leaf split
(runs/bank-route-02.rst); its routed row is the flow's after the final
report. Its sign-off row is the whole run on the ECO's database, SIGNOFF
PASS with 27 checks passed and the static drop at 0.44%.

Bank-eco-02's sign-off was run a third time, on the RTL of ``e5ba59a``
(checkout ``4b99708``), since the bank's configuration takes the top's RTL
for its bench and the top's sign-off (levels) refuses a bank report older
than that RTL: the same timing figures, 41.58 mW, the bench's throughput
99.18%, 26 checks passed and the static drop open.

Late-change-01 is the bank synthesized from a copy with the late change's
patches (RTL patch of ``58c471c``), as ``bank-synth`` runs it. Its record is
Late change 01, and the frozen RTL gives 10,495 cells the same way.

Top-eco-03 is the third ECO on top-route-14's routed database, in two
rounds (runs/top-eco-03.rst). Variant i of the first round stopped in
detailed routing on DRT-1231 (984 violations after its second pass); j is
the first round, whose routed row is the flow's final report and whose
sign-off row is the whole run (SIGNOFF FAIL on electrical and slack, with
slack's worst item the hold row). Bank rebuilt 2 and eco-late-03 are the
bank and its late change rebuilt on a new machine with an empty cache, from
a checkout of ``4482711``, with the same figures as before. Rows 2a and 2b
are the second round's variants, their routed rows the flow's final report
(2b's database has 1,358 routing violations); 2a's sign-off row is its
whole run, from a checkout of ``447c9a0`` (SIGNOFF PASS once the pending
row for slack was taken out). Row 2c is the variant with every neighbour's
net rerouted, the top's database since; its sign-off row is its whole run,
SIGNOFF PASS with 30 checks.

Tree balance 2 and 3 are the top rebuilt from its clock tree on branch
``tree-balance`` (runs/tree-balance-01.rst), with the tree balanced against
the bank registers' mean behind the pin: skew across levels 56.1 and
52.2 ps in flat timing on the flow's final views, against c's 56.4 ps.
Neither went on to the ECO rounds; the top's database stays c. Tree
balance 4 (clock nets on M3 to M7) reached the flow's final views; its
skew was not measured. The branch's commits, named in the rows above, were
not kept when the checkout was laid anew from main.

Closing 02 is ``make signoff`` run once, end to end, from a clean clone of
``94f54d4`` (release 1.0) on an empty cache (runs/closing-02.rst): every
level repeated its signed-off figures (the bank, eco-late-03, top-route-14,
top-eco-03 j and 2c), and the release runs of the three configurations gave
SIGNOFF PASS. Its late row is the top's whole sign-off on the late bank's
views, its layout merged again with the late bank's GDS.

Closing 03 is the top laid out again from RTL after the descriptor queue
grew to 40 entries and the release router took turns (``dd1ee57``), with
the bank and the late change rebuilt on an empty cache
(runs/closing-03.rst). The top's second ECO round carries useful skew on
the nobody flag's paths (``flow/ipw_top/eco2_skew.tcl``); its sign-off
failed on slack and slew, which stand in ``signoff/pending``. Its first
round 2 stopped in the pre-script on a pin over the slew limit that a port
drives (ECO 2 first). Its late row is a partial sign-off (lock, lvs,
parasitics, slack, electrical) on the late bank's views, after the merge
rule was made to stop without the late bank's LEF.

Closing 04 is the top's third and fourth ECO rounds on closing 03's
databases (runs/closing-04.rst). Round 3 (``flow/ipw_top/eco3_pre.tcl``)
sized the slew drivers and the register read multiplexer's paths; its
routed row is the flow's final report, whose worst path (``qm_desc_ready``)
sign-off passes, and its sign-off row the whole run, which failed on hold
at two input ports' paths. Round 4 (``flow/ipw_top/eco4_pre.tcl``) put
delay cells on the input ports' hold paths; its first try (threshold swaps
to the L flavour, which is faster than R in this kit) and its second
(through round 2's script, which stopped on its slew step) were dropped.
The top's sign-off on round 4 passed, on the frozen bank's views and on the
late bank's. The release runs of the three configurations passed at
``15d251d`` (release 1.1); the top's first one, beside the
bank's, failed on levels and power and is not in the table.

Closing 05 is the top's fifth ECO round on closing 04's databases
(runs/closing-05.rst), for flat timing's hold miss between the levels and
the skew across levels. Its routed rows are the flow's final report, whose
worst path is ``qm_desc_ready`` (which sign-off counts from another
register), except the first try's, whose -37.5 ps are the nobody flag's
paths behind four delay buffers. The second try's sign-off ran on a copy of
its database and failed on slack alone. The third try is the top's
database; its sign-off passed on the frozen bank's views and on the late
bank's, and the release runs of the three configurations passed (the
bank's two on the same inputs before ``648c696``, the top's at
``d1a0c02``).
