Top route 14: the nobody flag's early clock, calibrated global routing, bank straps and a scripted ECO
=====================================================================================================

Top-route-14 reused top-route-13's synthesis, floorplan and placement
(their inputs were unchanged, so the stage stamps kept them) and ran again
from the clock tree, on the bank as signed off at ``79bc5b0``. Its changes,
each from a cause read at top-route-13:

* The nobody flag (``u_ingress/head_fields[42]``), which started 88 of the
  118 failing endpoints at top-route-13's sign-off (-65.1 ps) while its own
  D had +112 ps and no port reaches it, is clocked from its leaf buffer's
  input net, about 50 ps early (``2df1c81``, ``flow/ipw_top/cts_post.tcl``).
* An output port whose driver is not a buffer gets a BUFx4f beside that
  driver in the same hook. Scan stitching had left ``scan_out[17]`` on its
  flop's QN.
* Global routing's repair sees M2 to M7 at 1.1 times the platform's
  resistance and capacitance (``flow/ipw_top/global_route.tcl``). On
  top-route-13's routed-globally database, the 31 of sign-off's 120 failing
  endpoints that also failed there had read 45 ps better than extracted; at
  1.1 the same database read 118 of the 120 failing, 9 ps worse on average.
* M7 supply pairs every 5.4 um over the banks, where the floorplan's grid
  has them every 10.8 um, built with the grid before global routing
  (``bcc1e59``, ``flow/ipw_top/bank_straps.tcl``). The top's drop was all at
  the banks' pins (14.1 mV at u_bank_3, under 1 mV in the cells beside it):
  each bank draws 41.4 mW, and the current ran along the bank's M6 pins for
  up to 5.4 um to the nearest M7 pair. Sign-off's ``ir`` on top-route-13's
  ECO layout with the grid rebuilt that way (run irexp, pairs in line with
  the core's) read VDD 1.43% and VSS 1.54%, against 2.01% and 1.97%.
* Legalization after global routing's repair takes the flow's own reach
  (20 um across, 120 um along the rows), since the first global route
  stopped with DPL-0036 on a long-wire repeater with no row within the
  default reach (``b12cd4e``).

Clock tree
----------

================================== ================= =================
at SS, placement parasitics        top-route-13      top-route-14
================================== ================= =================
before repair                      -137.7 ps         -119.0 ps
after repair                       -117.3 ps         -98.6 ps
hold after repair                  +9.95 ps          +9.92 ps
hold buffers                       2,608             1,281
================================== ================= =================

The hook's log: ``u_ingress/head_fields[42]$_DFFE_PP_ clocked from
clknet_6_24__leaf_clk_regs, ahead of its leaf clkbuf_leaf_95_clk_regs`` and
``output scan_out[17] was driven by u_desc_queue/entry\[125\]$_DFFE_PP_;
port_buffer_scan_out_17_ added``. The trunk, divider and reset branch came
out as at top-route-13 (bank pins 220.6 ps, top mean 408.2 ps at SS).

Global routing
--------------

No overflow after the extra iterations, 1,013,298 um of wire; M7 carried
2.82% of the demand with the new straps (2.74% at top-route-13).
``repair_design`` inserted 627 buffers in 557 nets (479 s), and one of them
was legalized 118.6 um away. ``repair_timing`` (1,360 s) took the scaled
estimate from -173.7 ps on 812 endpoints to -42.5 ps on 121, with 291 hold
buffers. Read again at the platform's own resistance and capacitance, the
same database failed only on the input ``qm_desc_ready`` into the
descriptor output stage (88 endpoints, -41.1 ps).

Detailed routing and the final report
-------------------------------------

Detailed routing ended with 0 violations after 38 minutes. The flow's
final report read setup -41.7 ps at SS (TNS -2,064 ps) and hold -0.3 ps at
FF. With the SDC read after the extracted parasitics, as sign-off reads it,
the worst paths were:

==================================================== ========== ==========
paths                                                worst (ps) endpoints
==================================================== ========== ==========
output registers to ``qm_desc_bytes``                -31.0      4
``qm_desc_ready`` into the output registers          -25.9      56
``u_reset/core_rst_n`` into the rewrite table        -15.5      7
from the nobody flag                                 +6.9       none
==================================================== ========== ==========

The worst output path ends in the port buffer ``output826``, a BUFx2 that
drives 43.9 fF across the north row of banks (122.8 ps of wire).

Sign-off on the routed top
--------------------------

``signoff run signoff/ipw_top.toml -D top_final=.../base -j 9 --record``
(about 65 minutes, DRC 63 of them on 314 of the die's 1,566 windows).
Verdict FAIL: 27 checks passed, among them drc (0 violations; 289,977
markers in the 17 rules that stock blocks break too), lvs, routing, grid,
ir, equiv, rtl, gatesim, bench, mutants, faults, levels and goals; slack
was open, and clocks and electrical failed without a pending row:

================================ ================== ==================
check                            top-route-13       top-route-14
================================ ================== ==================
setup at SS                      -65.1 ps, 118      -25.7 ps, 63
                                 endpoints          endpoints
output setup at SS               -15.8 ps           -31.2 ps, 4
hold                             passes             -10.6 ps at SS,
                                                    -7.6 ps at FF
clock-pin slew at TT             passes             99.6 ps at the
                                                    nobody flag
slew                             passes             0.322 ns against
                                                    0.32 at input477/A
port buffers                     scan_out[17]       pass
static drop                      2.01% VDD          1.554%
================================ ================== ==================

The setup misses were the input ``qm_desc_ready`` into the descriptor
output stage; the nobody flag's paths, 88 of the failing endpoints before,
had 6.9 ps to spare. Its clock pin, though, stood at the far end of its new
net's 30 um wire. The hold misses were the release port's input registers
behind ``qm_rel_valid`` (one input buffer each). ``runs/signoff.csv`` holds
this run's figures.

The ECO
-------

``make top-eco`` at ``93a8dd7``. Its first attempt on this database, with
the common hold repair after setup repair, was stopped in detailed routing:
the hold repair had timed the nets that repair made without parasitics
(EST-0027) and read hold at -42.0 ps where it started at -23.2 ps. The
second, from the base database again:

* ``flow/ipw_top/eco_pre.tcl`` read the SDC again after the parasitics
  (worst hold -10.9 ps, sign-off -10.6 ps), gave the nobody flag a BUFx12
  of its own beside it, fed from ``clknet_5_12_0_clk_regs``, and put an
  HB1xp67 before each of 17 data pins within 3 ps of a hold miss;
* ``repair_design`` with 10% margins inserted 7 buffers in 12 nets;
* setup repair, buffering allowed, went from -31.0 to -21.6 ps in the ECO's
  view (22 cells resized, 36 pin swaps);
* 103 cells were changed or moved, 2,615 nets rerouted, and 175 neighbours'
  nets over 100 um kept their wires. Detailed routing ended with 0
  violations.

``signoff run signoff/ipw_top.toml --only slack,clocks,electrical -j 6 --out
build/signoff/ipw_top_eco`` on the ECO's database: electrical and clocks
pass, hold and output setup pass (hold +3.1 ps), and setup misses by
30.6 ps on 81 endpoints, all from ``qm_desc_ready`` into
``u_desc_queue/u_output`` (``out_data`` and ``held``). The pin is on the
north edge at x 191 um, over ``u_bank_1``, and the registers are in the
spine; the path has 612 ps of input budget and spends 245 ps in an input
buffer, three rebuffers, a clone and three gates. The flow's own final
report of the ECO read -46.1 ps, from the SDC as written at the tree. The
full sign-off of the ECO's database was not run.

The late bank's views
---------------------

With ``-D bank_views=.../late`` (the late change's LEF, which equals the
bank's, its GDS and Liberty views), ``--only slack,clocks,electrical,levels``
on the database before the ECO gave the same slack, clocks and electrical
figures as the bank's own views, and levels passed. On the ECO's database
(``--only slack,electrical,levels``) the late views gave electrical and
levels passing and the same setup miss, -30.6 ps on 81 endpoints from
``qm_desc_ready``, as the bank's own views.

Flat timing, scan shift and targets
-----------------------------------

``make flat-timing`` on the sign-off netlist and parasitics before the ECO:

====== ====== ========== ========== ========== ========== ==========
corner mode   setup (ps) TNS (ps)   hold (ps)  boundary   boundary
                                               setup (ps) hold (ps)
====== ====== ========== ========== ========== ========== ==========
SS     func   -106.15    -2,357.6   +3.12      -106.2     +41.4
SS     shift  +6,075.0   0          +3.12      +6,075.0   +41.4
FF     func   +84.33     0          -0.35      +219.5     +16.1
FF     shift  +6,320.4   0          -0.35      +6,320.4   +16.1
====== ====== ========== ========== ========== ========== ==========

The worst flat path is the release chain broadcast
``u_release_router/rel_chain[21]`` into ``u_bank_7`` and ``u_bank_0``: a
BUFx5 drives 75.8 fF, and the slow edge takes 718 ps through the bank's
input delay cell, which the bank's Liberty view does not show to the top.

``make scan-sim-top`` on the database before the ECO shifted all 20 chains.
``make targets`` (after the fix in ``56cdb9c``, which leaves the divider's
flop out as intended): both levels' drop 1.990% (0.437 + 1.554) against
2.5%, and skew across levels 59.2 ps from the mean against 47 ps (registers
367.1 to 483.9 ps; the bank's own insertion spreads over 48.7 ps, and the
east banks' pins come about 25 ps after the west banks'). Every other
target passed.

Not run
-------

* a full sign-off of the ECO's database (drc, lvs and the rest ran only on
  the database before the ECO);
* flat timing and scan shift on the ECO's database;
* ``make handoff`` and ``signoff run --release``, which wait for a top that
  passes.

Next
----

The top's last setup misses are one input. ``qm_desc_ready`` needs either
a shorter path from its pin into the output stage (its input buffer and
the stage's registers nearer the pin, with rows for them), or a change in
the output stage so that the ready reaches fewer registers in the cycle it
arrives. The flat miss between the levels needs the release chain's
drivers sized for the slew into the bank.
