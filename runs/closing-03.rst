Closing 03: the top rebuilt on the mended descriptor queue and release router
=============================================================================

The descriptor queue grew from 32 to 40 entries and the release router now
lets closed packets' releases and the queue manager's take turns
(``dd1ee57``), so the top was laid out again from RTL. The machine had been
replaced and the cache was empty, so the bank and the late change were
rebuilt too. Everything ran from the main checkout with ``build/`` a link
to an empty cache folder, at the Makefile's thread counts (eight flow
threads, six for the top's second ECO round), one target at a time.

Timeline (UTC, 2026-12-24)
--------------------------

============================================ ============= ===================
step                                         from - to     result
============================================ ============= ===================
bank flow, RTL to GDS, ECO, views            16:41 - 17:08 routed, 0 violations
bank sign-off (``--record``)                 17:08 - 17:16 SIGNOFF PASS, 28
late change: patch, synthesis, ECO           17:17 - 17:30 routed, 0 violations
late bank sign-off (``--record``)            17:30 - 17:47 SIGNOFF PASS, 29
top flow, RTL to GDS                         17:09 - 19:00 routed, 0 violations
top ECO round 1                              19:00 - 19:32 routed, 0 violations
top ECO round 2, first try                   19:32 - 19:35 stopped in its pre-script
top ECO round 2 without skew                 19:58 - 20:26 stopped in routing
top ECO round 2 with useful skew             20:16 - 20:56 routed, 0 violations
top sign-off (``--record``)                  21:02 - 21:51 SIGNOFF FAIL, 28 passed
============================================ ============= ===================

Bank and late change
--------------------

Both repeated their signed-off timing: the bank setup +10.8 ps, hold
+5.3 ps (the same 10,491 cells); the late bank +10.4 ps, +6.5 ps. Only two
figures of each moved in ``runs/signoff.csv``: the workload's ingress hold
time (99.18% to 100.2%) and power (41.433 to 41.460 mW, and 41.441 to
41.468 mW for the late bank), both from the bench's workload, whose
descriptor queue no longer stalls the ingress. The bank's sign-off runs the
top's bench through ``u_bank_0`` to ``u_bank_7``, so it gives the same
figure as the top.

Top
---

Synthesis gave 37,333 cells against 36,454 (the eight new entries of the
descriptor queue and the turn flag).

================================ ========== ============ ===================
stage (flow, SS)                 WNS (ps)   TNS (ps)     worst paths
================================ ========== ============ ===================
clock tree, after repair         -106.6                  948 hold buffers
global route, after repair       -95.2      -4,739       ``copy_mask``
final report, base               -94.81     -3,761.27    flag to ``copy_mask``
ECO round 1, final report        -82.47     -1,970.23    flag to ``copy_mask``
ECO round 2, final report        -19.04     -517.76      ``qm_desc_ready``
================================ ========== ============ ===================

The worst paths from the clock tree on started at the nobody flag
(``u_ingress/head_fields[42]``) and ended in ``u_schedule/copy_mask``.
Their data crosses the spine four times: from the flag at x 193 um to two
gates at x 400 um, back to x 183 um, out to x 419 um and back to the
register at x 134 um, about 950 ps at SS where top-route-14 had these paths
at +6.9 ps after its tree. The first ECO round clocked the flag one level
early as before (``eco_nobody_clkbuf``), which left the flag's own D with
39.6 ps, and its setup repair read +7.2 ps with unextracted new nets, but
the routed round read -82.5 ps.

The second round first stopped in its pre-script (``input489/A is over the
slew limit on a net without a cell driver``), an input buffer whose pin
takes its slew from the port. The pre-script now leaves such pins, as it
left ports. Run again so, the round read -82.5 ps after its pre-script, as
the first round had left it, and it was stopped in detailed routing once
the variant below was under way. The round now runs ``flow/ipw_top/eco2_skew.tcl`` ahead of its
own steps: the flag's buffer moves one more level up the tree, and each of
``copy_mask``'s ten leaf nets gets three BUFx4f in front of its registers,
since their paths out had 52.7 ps (all back into ``copy_mask``, which the
delay leaves as they were) and 74.6 ps elsewhere, with 53.5 ps of hold
into them. After the skew the round read -33.7 ps, the write broadcast
into two banks, which its bank-input sizing took to -11.6 ps; its hold
repair ended at +1.9 ps and its setup sizing at +5.6 ps against its 5 ps
margin. Detailed routing went 23,650, 1,483, 705, 18, 5 and 0 violations.

The round's final report (SS, flow's parasitics), grouped:

======================================================== ========== ==========
paths                                                    worst (ps) endpoints
======================================================== ========== ==========
``qm_desc_ready`` into the descriptor output stage       -19.0      49
``table_read_select`` into ``u_registers/read_data``     -10.7      1
the flag into ``copy_mask``                              -9.2       4
a body ready into ``copy_mask``                          -0.7       1
======================================================== ========== ==========

``runs/ipw_top_closing03.png`` is this top as routed after the second
round (``flow/ipw_bank/image.py`` at 2 pixels per um); the README keeps
release 1.0's pictures.

Sign-off
--------

``signoff run signoff/ipw_top.toml -j 8 --record``: **SIGNOFF FAIL ipw_top,
28 passed; failed: slack, electrical** (not applicable: frozen, antenna,
rebuilt, record). The run read its configuration before the two pending
rows below were written, so it reports them as failed, not open.

* slack: setup -10.7 ps at SS func on 6 of 21,704 endpoints (TNS
  -38.9 ps), ``u_registers/table_read_select[5]`` into
  ``u_registers/read_data[6]``; hold -0.18 ps at FF in both modes on one
  endpoint, ``u_schedule/sched_data[223]`` into the scan input of
  ``u_write_launch/pipe_data[210]``. The other 27 items pass, TT and FF
  setup, SS and TT hold, and shift setup among them. ``qm_desc_ready``,
  the flow's worst path at -19.0 ps, passes here, since sign-off counts
  the port budget from the top's own mean arrival.
* electrical: four pins over the 320 ps slew limit at SS, worst
  ``place5656/A`` 356.3 ps and ``place5950/A`` 338.1 ps, one at TT
  (``place5656/A`` 324.4 ps), in both modes.
* Every other check passed: drc on the deck's 314 of 1,566 windows
  (291,276 markers in 17 rules that stock blocks break too are not
  judged), lvs, routing, ir (1.873%, 13.1 mV), power 368.39 mW, gatesim,
  equiv, the bench (ingress hold time 100.2%, read latency 6 cycles) and
  faults (its three planted faults caught); 37,325 synthesized cells,
  940,161 um of wire.

The run wrote the top's figures into ``runs/signoff.csv``; those rows were
put back to release 1.0's, the last top that was signed off, so that the
record stays the signed-off one. The two misses stand in
``signoff/pending`` (``ipw_top:slack``, ``ipw_top:electrical``).

Project scripts
---------------

* Scan shift: all 20 chains of the routed top (``scan_shift_sim: all
  passed``), with the second round's clock buffers in place, and both
  chains of the routed bank.
* Four-state simulation: its three cases pass (``both`` 319 cycles,
  ``core`` 638, ``axi`` 425).
* Flat timing (``make flat-timing``, the sign-off netlists and SPEF of both
  levels):

  ====== ====== ========== ========== ========== ========== ========== =======
  corner mode   setup (ps) TNS (ps)   hold (ps)  boundary   boundary   verdict
                                                 setup (ps) hold (ps)
  ====== ====== ========== ========== ========== ========== ========== =======
  SS     func   -10.66     -38.90     +12.86     +11.9      +25.1      FAIL
  SS     shift  +6,205.0   0          +12.86     +6,205.0   +25.1      PASS
  FF     func   +107.10    0          -0.18      +332.3     +0.3       FAIL
  FF     shift  +6,502.4   0          -0.18      +6,502.4   +0.3       FAIL
  ====== ====== ========== ========== ========== ========== ========== =======

  The misses are the top's own (the same endpoints as its sign-off);
  ``qm_desc_ready`` no longer fails here.
* Targets (``make targets``, after the sign-off): the skew across levels
  failed, 96.5 ps from the mean of 419.6 ps against 47 ps (registers at
  323.1 to 463.6 ps), since the second round clocks the flag two levels
  early and ``copy_mask`` three buffers late. The static drop of both
  levels, 2.309% (0.437 + 1.873) against 2.5%, passed, as did the
  floorplan, pin, layer and SLVT targets. A first ``make targets`` run
  before the top's sign-off had written its report took the top's drop
  from its own analysis (7.0%), as doc/weaknesses.rst lists.

The top on the late bank
------------------------

* Flat timing with the late bank's sign-off netlist and SPEF: SS func
  -10.66 ps on 8 endpoints (TNS -41.01 ps), boundary +11.6 ps setup and
  +25.5 ps hold; FF hold -0.18 ps in both modes; SS shift passes.
* ``make top-late-gds`` first merged the top's layout with the late bank's
  GDS without the late bank's LEF, which only ``make bank-late-abstract``
  writes: the merge made a dummy macro (``Macro not found in LEF file:
  ipw_bank``) and sign-off's lvs found four banks off their places. The
  rule now stops unless the late bank's LEF and Liberty views exist (seen
  to stop on the missing LEF). After ``make bank-late-abstract`` and the
  merge again, a partial run (``--only lock,lvs,parasitics,slack,electrical``,
  ``-D bank_views=.../late -D top_final=.../late``) passed lvs and showed
  slack and electrical open with the same figures as on the frozen bank
  (setup -10.7 ps, hold -0.18 ps, the same four slew pins). The whole
  sign-off on the late bank's views did not run.

Bench
-----

``signoff run --only lock,design,bench,coverage,mutants`` on both levels
passed after ``dd1ee57``. The top's mutants keep the two survivors of
runs/mutants-01.rst; the release router's one (``pick_valid != 0`` stuck
at 1 in the launch) now changes the turn after an idle cycle, which no
test observes (doc/weaknesses.rst). The bank's draw left one survivor, the
walk buffer's push guard taken as equivalent there.

Not run
-------

* A third ECO round for what the second left; the session ended first.
* ``signoff run --release`` and ``make handoff``: the top is not signed off
  at this commit, so release 1.0 (``94f54d4``) and its hand-off stand.
* DRC on the top ran on the deck's windows as at every sign-off.
