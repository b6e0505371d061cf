Closing 05: the top's fifth ECO round, for flat hold and the skew across levels
===============================================================================

Closing 04 left the top signed off on its fourth ECO round but missing two
of the project's own targets on its sign-off netlists and parasitics: flat
timing failed hold at FF by 0.23 ps on one path between the levels (and
setup at SS by 2.31 ps on the input ``qm_desc_ready``), and the skew across
levels was 96.1 ps against 47 ps. A fifth ECO round on the routed database
(``make top-eco5``, ``flow/ipw_top/eco5_pre.tcl``) mends both causes; it
took three tries. The cache of closing 04 was still there, and everything
ran from the main checkout at the Makefile's thread counts (six for the
ECO round, ``-j 8`` for the top's sign-off).

Timeline (UTC, 2026-12-25)
--------------------------

============================================ ============= ===================
step                                         from - to     result
============================================ ============= ===================
the fourth round's layout read (below)       03:24 - 03:51 two causes found
round 5, two starts                          03:52 - 03:58 stopped in its script
round 5, first try (window 42 ps)            03:59 - 04:31 routed, 0 violations
``ipw_bank`` release run                     03:59 - 04:10 SIGNOFF PASS, 29
``ipw_bank_eco`` release run                 04:10 - 04:20 SIGNOFF PASS, 30
top sign-off on the first try                04:31 - 04:37 stopped (setup)
flat timing FF func, first try's netlist     04:33 - 04:42 PASS
round 5, second try (repeaters)              04:40 - 05:13 routed, 0 violations
top sign-off on the second try               05:14 - 05:19 stopped (slack failed)
flat timing, second try's netlist            05:14 - 05:18 SS func -9.39 ps
top sign-off on a copy of the second try     05:19 - 05:58 SIGNOFF FAIL, 30 passed
round 5, third try (sizing only)             05:19 - 05:59 routed, 0 violations
top sign-off (``--record``)                  05:59 - 06:36 SIGNOFF PASS, 30
flat timing, both banks                      06:05 - 06:14 FF passes; SS -2.32 ps
scan shift of the routed top                 06:15 - 06:17 all chains pass
``make top-late-gds``, top on the late bank  06:15 - 07:01 SIGNOFF PASS, 31
============================================ ============= ===================

What the fourth round's layout showed
-------------------------------------

Read on the fourth round's routed database with the flow's SDC and its
extracted parasitics, and on flat timing's reports of closing 04.

Skew across levels. Flat timing's register arrivals at SS put 54
registers of the descriptor queue at 323.4 to 324.9 ps (``read_at``,
``popped``, ``popped_one_more``, all behind the clock gate
``u_desc_queue/_7232_``, whose branch hangs two buffers deep on a short
far leaf of the ``clk`` tree) and the nobody flag
(``u_ingress/head_fields[42]``) at 332.9 ps, which the tree hook and the
second round clock early on purpose. Every other register of the top was at
370 ps or later, and the latest at 463.3 ps (``u_schedule/copy_mask``, 43.8
ps after the mean of 419.5 ps). The descriptor queue's registers, not the
flag, set the 96.1 ps.

Hold between the levels. The flow's view and flat timing at FF were
compared on every top endpoint that both list among their 3,000 worst
paths between the levels (621 endpoints, every one of flat timing's 114
under 20 ps among them): the view read 3.2 ps more hold slack on average,
and up to 10.9 ps more into ``u_registers/free_body`` and ``free_head``,
whose paths start at the banks' free-list counters; on flat timing's only
miss, ``u_bank_2/u_walk/walk_out_index[0]`` into
``u_walk_ring/walk_in_index[24]``, 4.3 ps (sign-off read it 1.9 ps kinder
than flat timing). The likely cause is the bank's view, as
doc/weaknesses.rst has it: its clock-to-output arcs leave out what the slew
at the clk pin costs inside the bank; it was not traced path by path. The
error differs by path, so a margin that covers it is the largest error
measured, not the one path's.

Round 5
-------

``flow/ipw_top/eco5_pre.tcl``, with the procedures it shares with later
rounds in ``flow/ipw_top/eco_common.tcl``:

* Early registers: a top register earlier than the top's mean arrival less
  44 ps at SS (sign-off's clock_arrival helper, the middle of early and
  late, the divider's flop left out as sign-off clocks it apart) is early;
  its clock path is followed up while every register behind the next cell
  is early, and BUFx4f delay buffers go in front of that pin until the
  earliest register behind it is within the window.
* Long wires: each net on a path under 10 ps of setup at SS whose wire takes
  more than 25 ps, with one or two loads, gets a BUFx12f repeater halfway
  between its driver and its loads, chosen with every net extracted.
* Hold: a delay cell (HB1xp67, a buffer at a bank's input) in front of each
  endpoint under its margin at FF, unless its setup is under 40 ps: 14 ps
  on paths through a bank's pin (the largest error above and 3 ps for the
  rerouted nets), 10 ps from input ports, 3 ps elsewhere.
* Then the common setup repair, sizing only, with a 10 ps margin.

The two starts stopped in the script's own steps: the divider's flop came
out early (it sits 207.9 ps into the tree, clocked apart on purpose), and
its path up went into the divider's clock cells, which are dont_touch
(RSZ-3017); the second start had a variable of the same name as the list of
registers clocked apart, and left the flop in again. The flop is now left
out as ``make targets`` leaves it out.

First try, with a window of 42 ps and the setup repair allowed to buffer:
five buffers ahead of the clock gate's branch (54 registers, 323.4 to
384.5 ps at SS in the script's view) and four ahead of the flag's own
clock buffer (332.9 to 384.7 ps); delay cells on 16 endpoints between the
levels and 3 elsewhere; the repair ended at +5.4 ps in its own view (17
cells resized, 2 buffers). Routed (1,886 nets, 4,977, 173, 70 and 0
violations), the flow's final report read -37.5 ps at SS on the flag's
paths into ``u_schedule/copy_mask``: 17.6 ps of slack before the round,
less the 55 ps that the four buffers gave once routed. The repair had
timed each net whose driver it resized without parasitics (wire load
models), so its figure read the long wires of these paths as free
(doc/weaknesses.rst). Flat timing at FF on this try's flow netlist passed
(+3.64 ps, between the levels +6.3 ps), so the hold step stood.

Second try, with a window of 44 ps (three buffers for the flag, 371.2 ps)
and the long-wire step: seven repeaters, on the five nets that the flag's
paths share (``u_schedule/net9386`` 76.6 ps of wire over 158 um,
``net8598`` 36.4 ps, ``net4946`` 34.6 ps, ``net10242`` 30.3 ps,
``net8920`` 27.7 ps) and two more (``u_schedule/net4799``,
``g_offer[0].u_body_offer/_081_``); three nets with 14 to 35 loads left.
Routed (2,373 nets; 7,254, 313, 142 and 0 violations), every path from the
flag met setup by 10 ps or more in the flow's view. The top's sign-off then
failed on slack alone: -3.08 ps at SS on 5 endpoints, ``qm_desc_ready`` into
``u_desc_queue/u_output/out_data[23]``, where the repair had put a BUFx6f
(``split``) between the input's west buffer and its OR2x6, a 26 ps stage;
flat timing read -9.39 ps on 23 such endpoints. Its other 30 checks passed
on a copy of the database (drc, lvs, ir, power, faults among them).

Third try, the one kept: the same steps, and the common setup repair only
sizes (the Makefile gives it no buffering). It resized 16 cells and swapped
pins on 12, ending at +6.6 ps in its view; 92 cells changed and 2,292 nets
were routed again (6,939, 288, 131, 1 and 0 violations). The flow's final
report: -19.7 ps at SS on ``qm_desc_ready``, whose budget the flow counts
from another register than sign-off (round 4 read -21.7 ps there); with the
flow's SDC and the round's parasitics read again, every path met setup by
7.3 ps or more (``u_release_router/u_port/u_buffer/store[0][25]``, from the
descriptor queue's ``read_at``) and hold by 3.3 ps or more.

Sign-off
--------

``signoff run signoff/ipw_top.toml -j 8 --record`` on round 5 (the
databases of ``648c696``): **SIGNOFF PASS ipw_top: 30 passed** (not
applicable: frozen, antenna, rebuilt, record).

========== ========== ========== ========== ========== ========== ==========
mode       SS setup   SS hold    TT setup   TT hold    FF setup   FF hold
========== ========== ========== ========== ========== ========== ==========
func       +3.7 ps    +11.7 ps   +75.3 ps   +9.0 ps    +112.2 ps  +3.7 ps
shift      +6.31 ns   +11.7 ps   +6.48 ns   +9.0 ps    +6.57 ns   +3.7 ps
========== ========== ========== ========== ========== ========== ==========

The worst setup path is ``qm_desc_ready`` into
``u_desc_queue/u_output/out_data[35]``; the worst hold path at FF is
``u_ingress/data[0][139]`` into ``u_schedule/sched_data[139]``, and the one
from ``u_bank_2`` into ``u_walk_ring/walk_in_index[24]`` is no longer the
worst. Slew (311.1 ps worst against 320), capacitance, drc (the deck's 314
of 1,566 windows; 291,221 markers in 17 rules that stock blocks break too
are not judged), lvs, routing, ir (1.874%), power 368.43 mW, gatesim,
equiv, the bench (ingress hold time 100.2%, read latency 6 cycles, the
queue manager's releases among 150 closed packets taken within 14 cycles),
coverage, mutants and faults passed. The run wrote the top's figures into
``runs/signoff.csv``.

The top on the late bank's views: ``make top-late-gds`` (round 5's
database, merged again with the late bank's GDS), then ``make
signoff-top-late SIGNOFF_JOBS=6``: **SIGNOFF PASS, 31 passed** (the record
check among them, against the figures that the run on the frozen bank
wrote), setup +3.7 ps at SS and hold +3.7 ps at FF on the same worst
paths, power 368.50 mW.

Project scripts
---------------

* Flat timing (``make flat-timing``, the sign-off netlists and parasitics
  of both levels):

  ====== ====== ========== ========== ========== ========== ========== =======
  corner mode   setup (ps) TNS (ps)   hold (ps)  boundary   boundary   verdict
                                                 setup (ps) hold (ps)
  ====== ====== ========== ========== ========== ========== ========== =======
  SS     func   -2.32      -4.56      +11.65     +11.0      +35.0      FAIL
  SS     shift  +6,208.6   0          +11.65     +6,208.6   +35.0      PASS
  FF     func   +106.69    0          +3.68      +333.8     +6.4       PASS
  FF     shift  +6,507.7   0          +3.68      +6,507.7   +6.4       PASS
  ====== ====== ========== ========== ========== ========== ========== =======

  Hold passes at FF in both modes; the worst path between the levels is
  ``u_bank_2/u_free/fr_head_count[2]`` into ``u_registers/free_head[16]``
  (+6.4 ps), and ``walk_in_index[24]`` is no longer among the 20 listed.
  The setup misses are ``qm_desc_ready`` into
  ``u_desc_queue/u_output/out_data[35]`` and ``[16]``, as in closing 04,
  which read -2.31 ps (TNS -2.97 ps): the data arrives at 1262.0 ps in
  both, and the budget's reference register (the one nearest the mean
  arrival over both levels) is now ``u_bank_4/u_free/body_free[163]`` at
  449.7 ps against closing 04's ``u_rewrite_table/entry[5][57]`` at
  448.1 ps. The miss is 0.01 ps larger than closing 04's, and TNS larger.
* Flat timing with the late bank's sign-off netlist and SPEF: SS func
  -2.18 ps on 2 endpoints (TNS -4.27 ps), boundary +10.7 ps; FF func and
  FF shift pass (hold +3.68 ps, between the levels +6.6 ps); SS shift
  passes.
* Targets (``make targets``, after the sign-off): every target passes.
  The skew across levels is 45.4 ps from the mean of 419.3 ps against
  47 ps (registers at 373.8 to 463.0 ps; the earliest is the nobody flag,
  the latest in ``u_bank_6``); the static drop of both levels 2.310%
  (0.437 + 1.874) against 2.5%; the floorplan, pin, layer and SLVT targets
  pass (SLVT 25.9% of the top's cells).
* Scan shift of the routed top (``make scan-sim-top``): chains 16 to 19
  shift (2,887, 2,886, 2,886 and 98 flops).
* Four-state simulation (``make fourstate``): the three cases pass.

Release runs and hand-off
-------------------------

``signoff run signoff/NAME.toml --release``, one at a time (the top's
reads the bank's folder):

================== ============= =========================================
configuration      from - to     verdict
================== ============= =========================================
``ipw_bank``       03:59 - 04:10 SIGNOFF PASS, 29 passed (the record
                                 compared: 15 of 15 figures)
``ipw_bank_eco``   04:10 - 04:20 SIGNOFF PASS, 30 passed (the record
                                 compared: 15 of 15 figures)
``ipw_top``        06:41 - 07:20 SIGNOFF PASS, 31 passed (the record
                                 compared: 17 of 17 figures; the faults
                                 check planted its three faults)
================== ============= =========================================

The bank's two ran on the main checkout at ``3363a55`` with only the
top's files changed (round 5's scripts, the Makefile, the top's
configuration), so with the same inputs as at ``d1a0c02``; the top's ran at
``d1a0c02``.

``make handoff`` (07:21 to 07:24; the bank's and the late bank's views
written again one corner a run, the same bytes, and the top's from round
5): 29 files under ``build/handoff``, 515 MB, with ``SHA256SUMS``. It
exited 0. The bank's LEF and its three Liberty views have the SHA-256 sums
that the top's release run recorded for them.

CI (``.ci/run`` on a clean clone of ``d1a0c02`` with an empty HOME, 07:06
to 07:19): passed, flow and function both exit 0; the late change's
patches apply (``make eco-hazard``).

Not run
-------

* ``make signoff`` end to end from a clean checkout. The databases come
  from the main checkout over closings 03 to 05, each stage redone only
  when its inputs' content changed; ``make top-eco5 BANK_VIEW_SOURCE=6_final``
  read rounds 1 to 4 up to date by content.
* DRC on the top ran on the deck's windows, as at every sign-off.
