Top route 09: the scheduler ungated, the descriptor queue's entries by name, and a rebuild on a new machine
===========================================================================================================

This session started on a new machine with an empty cache, so both levels
were built again from the committed files before anything else. Figures
are the flow's (OpenROAD with both corners loaded unless a row says
otherwise), SS, 5% OCV, 28 ps of setup uncertainty, eight threads.

The rebuild
-----------

The bank, from synthesis through its ECO and views (``make bank-abstract
BANK_VIEW_SOURCE=6_final``, checkout ``27df1dc``), came out as before: the
routed bank at -1.35 ps in the flow, +4.20 ps after its ECO's three cell
changes, 141,700 um of wire (bank-route-01 and bank-eco-02 had the same
figures). Its sign-off run (``signoff run signoff/ipw_bank.toml --record``,
on the RTL of ``0bc50bb``, 25 minutes at four jobs beside the top's runs)
gave the recorded figures again, 26 checks passed and the static drop open
(SIGNOFF OPEN).

The top at ``27df1dc`` has the RTL, floorplan and flow of top-route-08 and
was run again from synthesis as a check that the flow repeats on this
machine at eight threads. Every figure matched top-route-08 to the last
digit printed:

========================== ========================================
stage                      top-route-08 rebuilt
========================== ========================================
placed                     -31.022 ps, TNS -2,303.94 ps
after the tree's repair    -94.77 ps, hold -59.75 ps
after global routing       -36.114 ps on 109 endpoints (TNS -2.15
                           ns), hold +0.596 ps, no overflow
========================== ========================================

It was stopped in detailed routing, once top-route-09 had shown the
``rtl`` check passing on its placed netlist.

Changes (``0bc50bb``)
---------------------

* The scheduler (``ipw_schedule``) leaves the clock gating, as six other
  modules already did. At top-signoff-03 a gate's enable in it gave the
  worst setup path (-51.1 ps into ``u_schedule/_4428_/ENA``) and the gated
  leaf behind it the only clock slew miss (124 ps against 60 ps at TT).
* The descriptor queue's 32 entries are a packed array. As an unpacked
  array Yosys took them for a memory and rebuilt it with words paired, so
  that 366 registers of the final netlist had no counterpart in the RTL by
  name (``rtl`` at top-signoff-03). The function is the same: the bench
  passes (15 of 15, throughput 99.18%, read latency 6), and so do
  coverage, mutants (the survivors known from runs/mutants-01.rst, two
  at the top and one in the bank) and the four-state simulation.
* Repair after the tree and after global routing works on every violating
  endpoint (``TNS_END_PERCENT`` 100, from 5). About a hundred endpoints
  fail after global routing now, by under 70 ps, where the 5% setting was
  chosen when 1,706 failed by up to 1.1 ns.

The ``rtl`` check, run alone on top-route-09's placed netlist through a
scratch copy of the top's sign-off configuration that names
``3_place.odb`` (not committed), passed: 6 of 6 items in 136 s, compared
with ``scan_en`` at 0.

Results
-------

========================== ================= =================
stage                      top-route-08      top-route-09
========================== ================= =================
synthesized cells          36,570            36,573
placed                     -31.0 ps, -2.30   -35.0 ps, -2.78
                           ns                ns
after the tree's repair    -94.8 ps, hold    -66.4 ps, hold
                           -59.8 ps          +1.2 ps
after global routing       -36.1 ps on 109   -47.4 ps on 84
                           endpoints, -2.15  endpoints, -2.29
                           ns, hold +0.6 ps  ns, hold +10.0 ps
global routing overflow    none (3 extra     none (3 extra
                           iterations)       iterations)
========================== ================= =================

Both placements meet the plan's bar for placed timing (no worse than
-47 ps). After the tree, top-route-09's setup repair ended at -41.7 ps
(TNS -2.99 ns on 84 endpoints), and its hold repair (150 buffers) and
legalization left -66.4 ps; top-route-08's ended at -94.7 ps (TNS
-7.76 ns on 177 endpoints), the scheduler's gated registers worst. The repair after global routing took 1,297 s on every endpoint
(1,155 s on the worst 5% at top-route-08).

The descriptor output stage
---------------------------

Of the endpoints that fail after global routing at top-route-09, 80 of
about a hundred are the descriptor output stage's data registers
(``u_desc_queue/u_output/out_data``), read with one corner loaded on
``5_1_grt.odb`` (-66.4 ps at SS alone). The worst path starts at
``qm_desc_ready``, whose budget puts its arrival 612 ps after the
reference register's clock, and reaches the 80 registers' enables through
the input buffer, an OR2, three levels of repair buffers, an OA211 and an
AOI21: 251 ps, against 941 - 612 - 28 - 25 = 276 ps, less the clock
derate. The port path gets no common-path credit, so 5% of the clock's
insertion on each side (about 25 ps each, at 470 to 530 ps of insertion)
counts in full.

The stage's registers are clocked 16 to 33 ps after the mean arrival
(470.8 ps at SS, leaves at 487 to 504 ps), so useful skew does not help:
their output side to the ``qm_desc_*`` ports has +26.8 ps at the worst,
and the input side -66.4 ps, so the stage misses by about 40 ps whichever
way its clock moves. What is left is the stage's logic (fewer levels from
``qm_desc_ready`` to the enables, or fewer registers behind it) and the
tree's insertion delay, which the derate scales.

Detailed routing
----------------

Detailed routing ran at eight threads beside the bank's runs and the
function checks: the first pass took 55 minutes (18,994 violations), the
next two left 3,331 and 2,448. It was stopped at the start of the third
repair pass, once the bank's tree had been changed (runs/bank-route-02.rst):
the bank's timing views change with it, so the top runs again from its
own tree on the new views, and this layout would not be the one signed
off. Top-route-08, run again beside it, was stopped earlier in the same
step.
