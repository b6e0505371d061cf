Top ECO 03: the ready's tree, the slew into the banks, the banks' trunk, and a second round
==========================================================================================

The third ECO on top-route-14's routed database (the base at ``b12cd4e``),
in two rounds: the first at ``5ae3cba``, the second at ``76914d7`` to
``447c9a0``. Each change comes from a cause read on
top-eco-02 variant h, the top's ECO database until now
(runs/top-eco-02.rst):

* **The ready's east branch.** h's last ten setup misses (-3.7 ps at SS)
  ran from ``qm_desc_ready`` through the input buffer and three buffers in
  a row (65 ps) before the OR2 of the descriptor output stage. The first
  round now takes out the ready's whole tree (24 buffers) and builds it
  again with two levels: the 25 gates that take the ready, split at their
  median x, get one BUFx12f each at their centre (``eco_ready_west`` at
  x 235.6 um, 12 gates; ``eco_ready_east`` at x 266.0 um, 13 gates), behind
  the input buffer below the pin, which stays where h put it (x 230.1 um).
  Variant f of top-eco-02 had shown that one buffer for all 25 gates routes
  too long.
* **The slew into the banks.** The bank's views show the top no slew limit
  at their pins, and flat timing's worst miss on h was 1.03 ns of slew into
  ``u_bank_7`` and ``u_bank_0`` (-134.8 ps). The first round holds the
  design to 320 ps (``TOP_ECO_MAX_SLEW = 320``): ``repair_design`` put 717
  buffers on 408 nets. It reroutes every neighbour's net of a changed cell
  (``TOP_ECO_NEIGHBOUR_SPAN_UM = 10000``), as variant g of top-eco-02 did
  to route clean.
* **The banks' clock trunk.** make targets on h put the east banks' clock
  pins 21 to 30 ps after the west banks'. The trunk is symmetric in place
  but not in load: the east buffer's net carried 27.2 fF against the west's
  17.1 fF on the same 123 um of M4, and the east buffer's input read 135 ps
  of slew against 104 ps. With ``TOP_ECO_CLOCK_TRUNK = 1`` the east side
  gets a root buffer of its own beside the first (``bank_clk_root_east``),
  so that each root drives one side's wire.

Round 1: variants
-----------------

Both variants ran at 7 threads side by side, with the same scripts.

======= ================================= =====================================================
variant changes                           result
======= ================================= =====================================================
i       the ready's tree and the slew     detailed routing stopped in its third pass with
        limit, no trunk change            DRT-1231 on ``u_desc_queue/entry[338]/SI`` again
                                          (984 violations after the second pass), the pin on
                                          which variants b and c of top-eco-02 had stopped
j       i with the trunk change           814 + 4 cells changed, 10,202 nets rerouted, 0
                                          violations; the flow's final report -4.0 ps
                                          (TNS -21.7 ps), against -18.9 ps on h
======= ================================= =====================================================

j is the first round's database (copied to the ``eco`` variant, whose
stamp it matches). Its log: the ready's tree of 24 buffers taken out and 25
gates behind two buffers; 17 hold delay cells as before; ``repair_design``
717 buffers on 408 nets; setup repair from -31.0 to +10.4 ps in the ECO's
view (20 cells resized, 2 pin swaps). Legalization moved one cell 113.8 um
(the largest displacement), which was not traced.

Sign-off of round 1 (j)
-----------------------

``signoff run signoff/ipw_top.toml -D top_final=.../eco_j -j 7``, every
check: SIGNOFF FAIL, 29 passed, electrical failed, slack open.

* slack: setup met everywhere, +5.9 ps at SS, +76.6 ps at TT, +102.5 ps at
  FF, in both modes (h: -3.7 ps at SS). Hold -0.6 ps at FF on one endpoint,
  ``qm_rel_chain[10]`` into ``u_release_router/u_port/held_data[12]``;
  +3.7 ps at TT, +6.7 ps at SS;
* electrical: four pins over 320 ps at SS, the inputs of two buffers that
  the slew repair had put on long nets (``wire15211/A`` 355.9 ps,
  ``wire14766/A`` 350.7 ps);
* drc (on 314 of 1,566 windows), lvs, routing, parasitics, grid, ir
  (1.736%), clocks, goals (throughput 99.18%, read latency 6 cycles,
  outline), mutants, faults, bench, coverage, rtl, equiv, gatesim, power
  (366.5 mW) and the rest pass.

Flat timing on j's sign-off netlist and parasitics (``SIGNOFF_OUT`` a
folder of links to j's sign-off):

====== ====== ========== ========== ========== ========== ==========
corner mode   setup (ps) TNS (ps)   hold (ps)  boundary   boundary
                                               setup (ps) hold (ps)
====== ====== ========== ========== ========== ========== ==========
SS     func   -64.35     -734.0     +21.67     -64.4      +46.9
SS     shift  +6,283.4   0          +21.67     +6,283.4   +46.9
FF     func   +96.66     0          +3.54      +324.8     +14.9
FF     shift  +6,544.1   0          +3.54      +6,544.1   +14.9
====== ====== ========== ========== ========== ========== ==========

The slew misses are gone (h: -134.8 ps). All 42 failing endpoints are the
write broadcast into the east column's banks, ``u_bank_4`` and
``u_bank_3``: ``u_write_launch/wr_data[164]`` into
``u_bank_4/wr_data_q[164]`` misses by 64.4 ps. On that path the launch
register is clocked at 443.1 ps (its leaf buffer alone takes 64.0 ps) and
the bank's register at 406.0 ps, early by 37 ps; the data crosses three
BUFx3 placement buffers and two BUFx2 buffers of the slew repair (250 ps of
slew after the first, 268 ps of delay in the two), and the bank's own hold
delay cell at its input then takes 180.2 ps with 182 ps of slew. The top's
sign-off, with the bank's scalar view, does not see what the slew costs
inside the bank.

make targets on j: both levels' drop 2.173% (0.437 + 1.736), passes; skew
across levels 70.0 ps from the mean of 433.7 ps against 47 ps (registers
363.8 to 491.1 ps). The trunk change did not close the gap: every bank pin
came later (west 203.5 to 213.6 ps, east 227.7 to 229.2 ps, against 192.3
to 200.4 and 221.2 to 222.0 on h), since the clk port's net was routed
again with the new root on it, and the top's own registers moved with it
(363.8 to 432.9 ps). The gap between the columns went from 29.7 to 25.7 ps.

Round 2 (eco2)
--------------

``make top-eco2``: the ECO stage again, on round 1's routed database, with
``flow/ipw_top/eco2_pre.tcl`` ahead of the common repairs:

* the bank inputs (``TOP_ECO2_BANK_SLEW = 150``): every bank data input
  over 150 ps of slew at SS has the buffers below BUFx6 on its chain sized
  up to BUFx6f, from the pin back to the first cell that is not a buffer,
  for flat timing's miss above (clock, reset, scan and tied inputs left);
* hold repair, with every net extracted (4 endpoints within 3 ps at the
  ECO's view, -0.28 ps the worst);
* the drivers of the nets over the design's slew limit sized up, buffers
  only (the output ports over 320 ps in the ECO's view are left, since
  sign-off passed every port);
* no common slew repair, and setup repair by sizing only. An attempt with
  the common slew repair stopped on RSZ-0074: the incremental global route
  of a net into the banks reached 1 of its 23 pins;
* the incremental global route may end with congestion. An attempt
  stopped on GRT-0116 at its end, with 18 cells changed and 422 nets to
  route; the nets are judged in detailed routing and by sign-off's routing
  and lvs;
* detailed routing must end with an empty violation report, and a stop on
  DRT-1231 ends the stage (``447c9a0``). From ``76914d7`` to then, a stop
  on DRT-1231 had the wires of the nets around the pins that the log named
  (cells within 2 um) taken out and ran again in the same session; variant
  b below shows that this did not work.

Rebuild on a new machine
------------------------

The machine was replaced after the second round's fourth attempt had begun
detailed routing, and the cache was empty. Everything was rebuilt from a
checkout of ``4482711`` (``make bank-abstract`` and ``make top-eco2`` with
``BANK_VIEW_SOURCE=6_final``, eight threads): the bank's sign-off gave
SIGNOFF PASS with 28 checks (setup +10.8 ps, hold +5.3 ps, 41.433 mW) and
the late change's SIGNOFF PASS with 29 (+10.4 ps, +6.5 ps, 41.441 mW), as
before; the top's flow repeated top-route-14 (global routing's repair 627
buffers in 557 nets, 812 endpoints, 291 hold buffers; final report
-41.71 ps, TNS -2,063.95 ps) and the first round repeated j (the same log
lines, final report -4.03 ps, TNS -21.71 ps). ``make ci`` passed in a clean
clone of ``5ae3cba`` with an empty HOME in 10 minutes.

Round 2: attempts
-----------------

The first run of the round with the bank inputs' sizing (``4482711``)
stopped in detailed routing's second pass on DRT-1231 at
``u_desc_queue/entry[338]/SI``. Two variants then ran side by side at
seven threads from ``76914d7``, on the same round 1 database:

======= ============================== =====================================================
variant bank inputs' sizing            result
======= ============================== =====================================================
a       none (``TOP_ECO2_BANK_SLEW``   18 cells changed, 422 nets rerouted (101 neighbours'
        empty)                         nets over 100 um kept their wires); detailed routing
                                       1,287, 35, 5, then 0 violations; the flow's final
                                       report -4.23 ps (TNS -24.08 ps)
b       150 ps                         848 of 4,096 bank data inputs over 150 ps; 1,575
                                       buffers sized up to BUFx6f, 493 chains starting at a
                                       cell that is not a buffer, 628 of those nets' bank
                                       inputs still over 150 ps in the ECO's view; 1,582
                                       cells changed, 10,218 nets rerouted; detailed routing
                                       stopped on DRT-1231 on the same pin, and the retry in
                                       the same session (73 nets around the pin without
                                       wires) ran 64 iterations at 1,358 violations (207
                                       shorts) and wrote its database
======= ============================== =====================================================

Both had the same hold and slew steps: hold from -0.28 ps to +3.22 ps on 4
endpoints (the ECO's view), and 12 buffers (a) or 2 (b) sized up for the
design's slew limit, with the output ports over 320 ps left (20 in a).
Variant a was then the round's database (copied to ``eco2``; c took its
place later, below). The retry was
taken out after b (``447c9a0``): the stage now stops on DRT-1231 and on
any violation left in the router's report. That check failed on b's report
(1,358 violations) and passed on a's empty one; a never reached the retry
(no DRT-1231 in its log), so its stamp was renewed for the new script by
hand rather than by a rerun.

Sign-off of round 2 (a)
-----------------------

``signoff run signoff/ipw_top.toml -j 7 --record`` on ``eco2`` (variant a),
every check, from a checkout of ``76914d7`` with the Makefile's default
changed as in ``fb248d0``: SIGNOFF FAIL, 29 passed, and the one failing
item was slack's pending row itself (``nothing fails under the pending row
ipw_top:slack: remove the row``):

====== ====== ============ ============
mode   corner setup (ps)   hold (ps)
====== ====== ============ ============
func   SS     +7.9         +8.0
func   TT     +76.1        +8.2
func   FF     +102.5       +1.5
shift  SS     +6,384.2     +8.0
shift  TT     +6,541.6     +8.2
shift  FF     +6,617.7     +1.5
====== ====== ============ ============

electrical passed (13 items; j had four pins over 320 ps), and so did drc
(0 violations on 314 of 1,566 windows), lvs, routing, parasitics, grid, ir
(1.734%, 12.1 mV), clocks, power (366.55 mW), goals (throughput 99.18%,
``bench_read_latency_cycles`` 6, outline), levels, mutants (100%; the
control survivors 92 and 93 as in runs/mutants-01.rst), faults, bench,
coverage, gatesim, equiv and the rest. The row was taken out and the whole
run repeated at ``-j 9``, with the same figures: **SIGNOFF PASS ipw_top,
30 passed** (frozen, antenna, rebuilt and record not applicable), in 33
minutes.

Flat timing on round 2 a's sign-off netlist and parasitics (``make
flat-timing``, ``SIGNOFF_OUT`` a folder of links to that run and the bank's
sign-off), the same to the hundredth with the flow's SPEF:

====== ====== ========== ========== ========== ========== ==========
corner mode   setup (ps) TNS (ps)   hold (ps)  boundary   boundary
                                               setup (ps) hold (ps)
====== ====== ========== ========== ========== ========== ==========
SS     func   -63.69     -759.6     +20.16     -63.7      +47.1
SS     shift  +6,292.2   0          +20.16     +6,292.2   +47.1
FF     func   +97.03     0          +4.50      +325.2     +14.6
FF     shift  +6,563.4   0          +4.50      +6,563.4   +14.6
====== ====== ========== ========== ========== ========== ==========

The 52 failing endpoints are the write broadcast into ``u_bank_4`` and
``u_bank_3``, as on j. Flat timing on variant b (the flow's netlist and
SPEF of a database with 1,358 routing violations, so an estimate):

====== ====== ========== ========== ========== ========== ==========
corner mode   setup (ps) TNS (ps)   hold (ps)  boundary   boundary
                                               setup (ps) hold (ps)
====== ====== ========== ========== ========== ========== ==========
SS     func   -5.45      -33.3      +21.78     +1.3       +45.6
SS     shift  +6,308.1   0          +21.78     +6,308.1   +45.6
FF     func   +96.89     0          +3.69      +374.1     +14.5
FF     shift  +6,553.9   0          +3.69      +6,553.9   +14.5
====== ====== ========== ========== ========== ========== ==========

With the bank inputs sized, every path between the levels met timing at
SS; the 12 failing endpoints were ``qm_desc_ready`` into the descriptor
output stage (-5.4 ps), whose nets that variant had routed again.

``make targets`` on round 2 a: skew across levels 70.3 ps from the mean of
433.7 ps against 47 ps (registers 363.4 to 491.1 ps; top 363.4 to 432.5 ps,
mean 404.9; bank pins west 203.5 to 213.6 ps, east 227.7 to 229.2 ps),
failed; both levels' drop 2.171% (0.437 + 1.734) against 2.5%, passed;
channels, pin sides, layers and SLVT share passed. ``make scan-sim-top``
shifted all 20 chains of the routed top, ``make scan-sim-bank`` with the
bank's ECO database both of its chains, and ``make fourstate`` passed its
three cases.

The top on the late change's bank (the top's database unchanged): ``make
handoff`` wrote the late bank's views and the hand-off folder;
``signoff run signoff/ipw_top.toml -D bank_views=.../late --only
slack,clocks,electrical,levels`` passed its four checks with the same
figures as on the signed-off bank (setup +7.9 ps at SS, hold +1.5 ps at
FF), and flat timing with the late bank's netlist and parasitics read SS
func -63.96 ps on 51 endpoints (boundary -64.0 ps, hold +20.4 ps), SS shift
+6,292.5 ps, FF func +97.25 ps (hold +4.50 ps) and FF shift +6,563.5 ps:
the same write broadcast misses, and nothing else.

Variant c
---------

A third variant of round 2 ran at six threads from ``447c9a0`` beside the
sign-off: b's sizing of the bank inputs (150 ps) with every neighbour's net
routed again, as round 1 (``TOP_ECO2_NEIGHBOUR_SPAN_UM=10000``). The same
1,582 cells changed, 10,689 nets were rerouted (133 port nets kept their
wires), and detailed routing ended at 0 violations (24,077, 1,401, 700, 24,
5, 5, then 0): the pin that stopped b did not stop c. The flow's final
report read -2.10 ps (TNS -7.09 ps).

Flat timing on c (the flow's netlist and SPEF, which matched sign-off's to
the hundredth on a):

====== ====== ========== ========== ========== ========== ==========
corner mode   setup (ps) TNS (ps)   hold (ps)  boundary   boundary
                                               setup (ps) hold (ps)
====== ====== ========== ========== ========== ========== ==========
SS     func   -5.90      -37.4      +21.63     +4.8       +46.7
SS     shift  +6,295.9   0          +21.63     +6,295.9   +46.7
FF     func   +95.81     0          +3.90      +371.8     +14.4
FF     shift  +6,549.3   0          +3.90      +6,549.3   +14.4
====== ====== ========== ========== ========== ========== ==========

Every path between the levels meets timing (boundary +4.8 ps at SS, from
-63.7 ps on a). The 12 failing endpoints are ``qm_desc_ready`` into
``u_desc_queue/u_output/out_data`` (-5.9 ps), a path inside the top whose
nets c routed again; the top's sign-off, with the bank's views,
passes it. ``signoff run --only slack,electrical`` on c passed both (30
and 13 items).

Sign-off of round 2 (c)
-----------------------

c was made the round's database (copied to ``eco2``; the Makefile's
``TOP_ECO2_BANK_SLEW = 150`` and ``TOP_ECO2_NEIGHBOUR_SPAN_UM = 10000``
match its stamp) and signed off whole, ``-j 10 --record``, from a checkout
of ``deef432``: **SIGNOFF PASS ipw_top, 30 passed**, in 34 minutes. Setup
+6.4 ps at SS, +74.7 ps at TT, +101.6 ps at FF (shift over 6.3 ns); hold
+7.1 ps at SS, +7.9 ps at TT, +1.7 ps at FF in both modes; drc 0 on 314 of
1,566 windows; ir 1.729% (12.1 mV); power 367.49 mW (a: 366.55 mW).

Flat timing on c's sign-off netlist and parasitics gave the figures of the
table above to the hundredth. ``make targets`` on c: skew across levels
69.6 ps from the mean of 433.3 ps (registers 363.7 to 489.6 ps; top 363.7
to 432.8 ps, mean 403.5; bank pins 204.8 to 215.1 ps west, 226.7 to
227.7 ps east), failed; both levels' drop 2.165% (0.437 + 1.729), passed.
``make scan-sim-top`` shifted all 20 chains of c. Flat timing with the late
bank's netlist and parasitics on c (the top's flow views): SS func
-6.25 ps on 13 endpoints (boundary +4.7 ps), the other three runs pass
(hold +3.90 ps at FF). ``make handoff`` in this session ran on a, before c
was taken; it was not run again.

Not run
-------

* variant i was not run again after its DRT-1231;
* variant b's database was not signed off: its routing has 1,358
  violations;
* ``make signoff`` end to end from a clean checkout was not run as one
  command; its parts ran as above, from the commits named;
* the skew across levels needs the tree: see Next.

Next
----

* Flat timing: the bank inputs' sizing closes the paths between the levels
  (variant b), and what stops it is detailed routing on
  ``u_desc_queue/entry[338]/SI``. Find why that pin loses its access point
  when the cells around it change (its SI pin has an M2 shape; a BUFx16f
  sits in the row below), or route the sizing's nets in a session after
  taking out the wires around that pin, as a round of its own.
* Skew across levels: the top's tree balances the banks' registers with the
  midpoint of the bank view's minimum and maximum clock tree paths
  (``flow/ipw_top/cts_post.tcl``: 192.7 ps), but the bank's registers sit
  229.3 ps behind its pin on average, so they come about 37 ps after the
  top's; and the east column's pins come about 25 ps after the west's.
  The tree's balance wants the bank's register mean, and the east side of
  the trunk its own wire; both need the tree built again. Moving the banks
  earlier costs the write broadcast into the east column, whose launch is
  already 37 ps after its capture, so flat timing must be closed first.
* A slew limit that the top's flow sees before routing, in the top's SDC
  or in the bank's views, so that no ECO needs to size 1,575 buffers.
