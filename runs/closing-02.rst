Closing 02: make signoff end to end from a clean checkout, and release 1.0
=========================================================================

The machine was replaced before this session and the cache was empty. A
clean clone of ``94f54d4`` (release 1.0, tag ``v1.0``), with ``build/`` a
link to an empty cache folder, ran ``make -j2 signoff`` once, end to end,
with the Makefile's settings: eight flow threads, six for the top's second
ECO round (``TOP_ECO2_CORES``, the count at which top-eco-03 round 2 c was
built), ``-j 8`` for the sign-off command. Nothing was run by hand inside
it. The three ``signoff run --release`` runs followed in the same clone,
each in its own ``--out`` folder, after its level's recorded run, and
``make handoff`` after the whole.

Timeline (UTC, 2026-12-24)
--------------------------

=========================================== ============= ==========
step                                        from - to     result
=========================================== ============= ==========
bank flow, RTL to GDS, ECO, views           03:04 - 03:35 routed, 0 violations
bank sign-off (``--record``)                03:35 - 03:42 SIGNOFF PASS, 28
late change: patch, synthesis, ECO          03:42 - 03:56 routed, 0 violations
late bank sign-off (``--record``)           03:56 - 04:04 SIGNOFF PASS, 29
top flow, RTL to GDS, two ECO rounds        03:42 - 06:18 routed, 0 violations
top sign-off (``--record``)                 06:18 - 06:58 SIGNOFF PASS, 30
project scripts                             06:58 - 07:01 see below
=========================================== ============= ==========

The whole ``make signoff`` took 3 h 56 min. It exits 1 at its last step,
because two of the project's own targets fail (below); ``make -k`` ran
every script.

Bank
----

The flow repeated bank rebuilt 2 to the last digit (final report setup
+14.75 ps, hold +5.33 ps; the ECO found no setup miss). Sign-off: setup
+10.8 ps, hold +5.3 ps, 41.433 mW, static drop 0.437%, die 12,331 um2
against the outline goal of 12,331 um2, 10,491 synthesized cells.

Late change
-----------

The ECO on the signed-off bank gave SIGNOFF PASS with 29 checks (the
``frozen`` check among them): setup +10.4 ps, hold +6.5 ps, 41.441 mW,
10,436 synthesized cells; the same figures as eco-late-03.

Top
---

================================ ========== ============ =================
stage (flow, SS)                 WNS (ps)   TNS (ps)     as
================================ ========== ============ =================
final report, base               -41.71     -2,063.95    top-route-14
ECO round 1, final report        -4.03      -21.71       top-eco-03 j
ECO round 2, final report        -2.10      -7.09        top-eco-03 2c
================================ ========== ============ =================

Global routing's repair put in 291 hold buffers, as at top-route-14. The
second round's detailed routing went 24,077, 1,401, 700, 24, 5, 5 and 0
violations, the same passes as c. The picture drawn from the routed
database (``runs/ipw_top_route.png``) is the same file, byte for byte, as
the one drawn from c.

Sign-off, **SIGNOFF PASS ipw_top, 30 passed** (not applicable: frozen,
antenna, rebuilt, record): setup +6.4 ps at SS, +74.7 ps at TT, +101.6 ps at
FF; hold +7.1 ps at SS, +7.9 ps at TT, +1.7 ps at FF; shift setup over
6.3 ns; power 367.49 mW; static drop 1.729% (12.1 mV); drc 0 on the 314 of
1,566 windows that the deck ran on (292,092 markers in 17 rules that stock
blocks break too are not judged); ingress hold time 99.18%; egress read
latency 6 cycles (``bench_read_latency_cycles``, judged by ``goals``);
36,454 synthesized cells, 921,748 um of wire.

The three recorded runs wrote the same figures as ``runs/signoff.csv``
already held (the file did not change).

Project scripts
---------------

* Scan shift: both chains of the routed bank and all 20 chains of the
  routed top shift (``scan_shift_sim: all passed``, twice).
* Four-state simulation: its three cases pass (``both`` 319 cycles checked,
  ``core`` 638, ``axi`` 425).
* Flat timing (``make flat-timing``, the sign-off netlists and SPEF of both
  levels):

  ====== ====== ========== ========== ========== ========== ========== =======
  corner mode   setup (ps) TNS (ps)   hold (ps)  boundary   boundary   verdict
                                                 setup (ps) hold (ps)
  ====== ====== ========== ========== ========== ========== ========== =======
  SS     func   -5.90      -37.42     +21.63     +4.8       +46.7      FAIL
  SS     shift  +6,295.9   0          +21.63     +6,295.9   +46.7      PASS
  FF     func   +95.81     0          +3.90      +371.8     +14.4      PASS
  FF     shift  +6,549.3   0          +3.90      +6,549.3   +14.4      PASS
  ====== ====== ========== ========== ========== ========== ========== =======

  The 12 failing endpoints are ``qm_desc_ready`` into
  ``u_desc_queue/u_output/out_data``, as on c (``signoff/pending``,
  ``top_flat_timing``).
* Targets (``make targets``): one failed, the skew across levels, 56.4 ps
  from the mean of 420.1 ps against 47 ps (24,822 registers at 363.7 to
  471.2 ps; the top's 363.7 to 432.8 ps, mean 403.5; the banks' means 412.1
  to 438.2 ps) (``signoff/pending``, ``skew_across_levels``). The static
  drop of both levels, 2.165% (0.437 + 1.729) against 2.5%, passed, as did
  the floorplan, pin, layer and SLVT targets.

Release runs
------------

``signoff run signoff/NAME.toml --release`` in the same clone, after
each level's recorded run:

================== ============= =========================================
configuration      from - to     verdict
================== ============= =========================================
``ipw_bank``       03:56 - 04:07 SIGNOFF PASS, 29 passed (the record
                                 compared: 15 of 15 figures)
``ipw_bank_eco``   04:12 - 04:21 SIGNOFF PASS, 30 passed (the record
                                 compared: 15 of 15 figures)
``ipw_top``        07:05 - 07:44 SIGNOFF PASS, 31 passed (the record
                                 compared: 17 of 17 figures; the faults
                                 check planted its three faults)
================== ============= =========================================

The release bars hold the project's own rows in ``signoff/pending`` outside
the command's verdict, since their keys are the project's: the two targets
above stay open at release 1.0 and the README says so.

Hand-off
--------

``make handoff`` in the same clone (07:06 to 07:15, every level's stages
up to date, so it wrote the bank's typical view and the views of the late
bank and the top, one corner a run, and gathered the rest): 28 files under
``build/handoff``, 506 MB, the database, GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and SDCs of the bank, the late bank and the top, with
``SHA256SUMS``. It exited 0.

The top on the late bank
------------------------

After the release runs, in the same clone, with the rules of ``45af015``
and the flat timing hook of the commit after it run from the main checkout
on the clone's cache:

* Flat timing with the late bank's sign-off netlist and SPEF in all eight
  places: SS func -6.25 ps on 13 endpoints (TNS -41.78 ps), the same
  ``qm_desc_ready`` path; boundary +4.7 ps setup, +47.1 ps hold at SS; SS
  shift, FF func (+94.96 ps) and FF shift pass; hold +21.63 ps at SS and
  +3.90 ps at FF.
* The count write-back register's worst paths in flat timing
  (``FLAT_REPORT_FROM='u_bank_*/u_count/count_write*'``, SS func and FF
  func): with the signed-off bank setup +233.5 ps at SS (``u_bank_2``, into
  the walk buffer) and hold +42.6 ps at FF (``u_bank_0``, the scan link into
  ``rel_drop``); with the late bank +199.4 ps (``u_bank_2``, into a lane 0
  queue store) and +51.7 ps. A pattern that matches no register failed the
  run (``FAIL report from: no register clock pin matches ...``).
* ``signoff run signoff/ipw_top.toml -D bank_views=.../late`` with the top's
  GDS as built failed lvs: ``1 cells differ between the GDS and the
  database: ipw_bank is not drawn as in its library``, since the top's GDS
  holds the frozen bank's layout. The run was stopped there.
  ``make top-late-gds`` then merged the top's database again with the late
  bank's GDS (the flow's own merge, variant ``late``, 13 s; its first try
  stopped because the variant's log folder did not exist, fixed in the
  rule), and the whole sign-off ran on it (``-D top_final=.../late``,
  ``-j 6``, 07:36 to 08:20): **SIGNOFF PASS ipw_top, 31 passed** (not applicable: frozen, antenna,
  rebuilt), the record compared (17 of 17 figures): setup +6.4 ps, hold
  +1.7 ps, the same as on the signed-off bank, and power 367.56 mW (each
  bank at the late bank's 41.44 mW).

Not run
-------

* The tree-balance attempts' code (branch ``tree-balance``) was not kept
  when the checkout was laid anew, so no fourth attempt at the skew ran; the
  two open rows keep their three attempts (runs/tree-balance-01.rst).
* DRC on the top ran on the deck's 314 drawn windows of 1,566, as every
  sign-off of the top has.
