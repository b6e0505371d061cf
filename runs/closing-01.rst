Closing 01: both levels rebuilt from a clean checkout, the late change, and the top's sign-off
=============================================================================================

The machine was replaced before this run, so both levels were built again
from a clean clone of ``f0b39ee`` with ``make signoff NUM_CORES=10
SIGNOFF_JOBS=8``. The bank's part ran as written. To save the bank
sign-off's 17 minutes, the top was synthesized by hand beside it, the
``make signoff`` process was stopped once the bank's sign-off had started,
and the top's steps then ran by hand with the same commands (``make top-eco
BANK_VIEW_SOURCE=6_final NUM_CORES=10``, then ``signoff run``). So this is
not an end-to-end run of ``make signoff``.

Bank
----

The bank repeated bank-route-02 to the last digit (flow +14.75 ps setup,
+5.33 ps hold; the ECO changed nothing) and gave SIGNOFF PASS with 28
checks: setup +10.8 ps, hold +5.3 ps, 41.43 mW, static drop 0.44% VSS,
die area 12,331 um2 against the goal of 12,331. Scan shift (2 chains) and
the four-state simulation passed.

Top (top-route-12)
------------------

================================ ========== ============ ========
stage (flow, SS)                 WNS (ps)   TNS (ps)     hold (ps)
================================ ========== ============ ========
placed                           -62.9      -3,776       n/a
after the tree's repair          -88.4      n/a          +9.6
global route, before repair      -125.6     335 endpts   n/a
global route, after repair       -90.9      -730         +6.9
routed, final report             -75.5      -3,018       -15.1
================================ ========== ============ ========

Global routing ended with no overflow after its extra iterations, and
detailed routing ended at 0 violations in five passes (33 minutes). Its
worst path is ``rst_n`` into the divider's flop: the tree clocks that flop
from the port at about 190 ps, some 250 ps ahead of the core mean, while
``rst_n`` is budgeted at 470 ps from the mean and crosses the spine (about
275 ps). The next fix is to hold the divider from the reset synchronizer
or place its flop beside ``rst_n``. The other misses are the ingress head
fields through the scheduler, wire-bound between the west column and the
spine's middle.

``make top-eco`` resized 112 cells, swapped pins on 68 and added 9 hold
buffers (-35.1 ps on 84 endpoints after repair), then stopped in its
incremental global route::

   [ERROR GRT-0116] Global routing finished with congestion.

with 1,925 nets rerouted. Its database was not written, so sign-off ran
on the routed top before the ECO (``-D top_final=.../base``).

Sign-off on the top
-------------------

``SIGNOFF FAIL ipw_top: 24 passed; failed: rtl, grid; open: ir, slack,
clocks, electrical``. ``rtl`` and ``grid`` fail only because their pending
rows no longer match a failure, so both are closed on a routed top and the
rows are removed. ``goals`` judged ``bench_read_latency_cycles`` and the die
area (3 of 3). The earlier top reports that could show whether the old
latency name was judged are gone with the old machine, so that question is
left open. Open items, with figures, are in the pending list: setup
-89.8 ps at SS on 130 endpoints, output setup -22.3 ps, hold -7.8 ps at FF
on 21 endpoints, drop 2.17% VSS and 2.30% VDD against 2.0%, clock slew
122 ps at TT on two registers, and slew and capacitance on 480 pins. The
20 scan chains in the top's database shifted through (``make scan-sim-top``
on the base database). DRC and LVS passed.

Late change
-----------

The late change's ECO on the rebuilt bank is recorded in eco-late-01. Its
sign-off gave SIGNOFF PASS with 29 checks (setup +10.4 ps, hold +6.5 ps,
41.44 mW).

Not run
-------

Flat timing, ``make targets`` (skew across levels, SLVT share), the top's
sign-off on the late bank's views, ``make handoff`` and ``signoff run
--release`` were not run in this session.
