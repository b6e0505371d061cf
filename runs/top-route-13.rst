Top route 13: the divider's reset branch, a denser upper grid and the top's ECO
==============================================================================

Top-route-13 ran from synthesis at ``79bc5b0`` on the bank of closing-01,
rebuilt on this machine at ten threads (its flow and ECO repeated
bank-route-02 to the last digit, setup +14.75 ps and hold +5.33 ps). It
carries one fix for each open item of closing-01 that could be traced to a
cause:

* ``rst_n`` reaches the divider's gate through a buffer of its own beside
  the divider, instead of through the reset's buffer tree. The divider's
  flop is clocked about 220 ps ahead of the core mean from which the
  ``rst_n`` budget counts.
* A leaf of the top's tree with a sink more than 40 um from its buffer gets
  a second buffer beside the far sinks (clock slew of 122 ps at TT on two
  release-router registers at closing-01).
* The M8 and M9 pairs repeat at a sixth of the bump pitch instead of a
  quarter. They are already at the deck's widest strap of 2 um, so only more
  straps can lower the top's drop (2.30% at closing-01 against 2.0%).
* ``SLEW_MARGIN`` 25 and ``CAP_MARGIN`` 20 for the flow's repair, and
  ``repair_design`` with a 10% margin in the ECO against the extracted
  parasitics (slew up to 0.40 ns against 0.32 ns on 480 pins at closing-01).
* The ECO's incremental global route takes the top's own layer set-up, M8 as
  a dummy top layer. With M7 as the top layer GRT sees no track over the
  banks, which are obstructed up to M6, and closing-01's ECO stopped with
  GRT-0116.

A region for the scheduler and the offer queues was tried and dropped
before the run went on (see below).

Placement
---------

================================ ========== ========== ========
placement (SS, ideal clocks)     WNS (ps)   TNS (ps)   cells
================================ ========== ========== ========
closing-01 (top-route-12)        -62.9      -3,776     45,167
top-route-13                     -78.5      -4,189     see text
================================ ========== ========== ========

The worst paths all start at one register, ``u_ingress/head_fields[42]``,
which is the head cell's ``nobody`` flag. It fans out through a BUFx12f and
an INVx13 into the scheduler, and from there to the turn and copy masks, the
scheduler's copy of the offers' ready bits, the offer queues' late pops and
the descriptor queue's room and reservation. Placement spread the scheduler
from x 22 to 422 um (10th to 90th percentile of its cells) and gathered the
offer queues at x 390 to 460 um, so the worst path crossed the spine four
times, with about 440 ps of its 960 ps in wire. Of the 189 failing
endpoints after placement, 81 come from this flag; its fan-in has 105 ps to
spare.

An inclusive region of 174.5 x 51.3 um in the spine's west half for the
scheduler and the sixteen offer queues (6,585 cells) stopped timing-driven
global placement inside OpenSTA (``RequiredCmp::requiredsSave`` under the
resizer's rebuffering) in its one timing-driven pass at 50%, and again at
40%. At 60% the pass completed, but placement then diverged, with the
overflow stuck at 0.74 and the wire length rising from 2.5 to 13 million
um. The region was dropped (``7594440``), and the run was placed again as
before, to the same figures.

Clock tree
----------

================================== ==========
at SS, placement parasitics        ps
================================== ==========
clk port to the bank pins (trunk)  220.6
bank pin to the bank's registers   +192.7
top registers, mean                408.2
clk_axi registers, mean            413.1
delay buffers on the divider clock 7
================================== ==========

The reset gate of the divider (``u_clock_divider/_3_/B``) took ``rst_n``
through a BUFx4f, with no inversion on the old branch. Three leaves were
split: ``clkbuf_leaf_16_clk`` (two sinks beyond 40 um),
``clkbuf_leaf_234_clk_regs`` and ``clkbuf_leaf_271_clk_regs`` (one each).
After the tree's repair setup stood at -117.3 ps and hold at +9.95 ps, with
2,608 hold buffers. With the tree's parasitics, the path from ``rst_n`` into
the divider now has +39.5 ps (-89.8 ps at closing-01's sign-off), and every
path under -35 ps starts at ``head_fields[42]``.

Global routing
--------------

Global routing ended with no overflow after its extra iterations (wire
1,005,009 um). Its repair then ran ``repair_design`` with the new margins
(253 s) and ``repair_timing`` (1,172 s):

================================ ========== ========== ========
after global routing's repair    WNS (ps)   TNS (ps)   hold (ps)
================================ ========== ========== ========
closing-01 (top-route-12)        -90.9      -730       +6.9
top-route-13                     -22.5      -1,027     +10.0
================================ ========== ========== ========

The worst of the 97 failing endpoints are the descriptor output stage's data
registers behind ``qm_desc_ready``.

Detailed routing and the final report
-------------------------------------

Detailed routing ended at 0 violations in 44 minutes (2,659 s). The flow's
final report read setup -65.1 ps at SS (TNS -3,515 ps) and hold -2.2 ps at
FF against the flow's extracted parasitics (closing-01: -75.5 ps, -3,018 ps
and -15.1 ps).

The ECO
-------

``make top-eco`` now passed its incremental global route, so the layer
set-up was the cause of GRT-0116. Its first attempt:

================================== =====================================
step                               result
================================== =====================================
``repair_design``, 10% margins     9 slew misses, 4 buffers
setup repair (sizing, pin swaps)   -65.1 to -44.6 ps, 78 endpoints, TNS
                                   -1,934 ps; 96 cells resized (59 up,
                                   37 threshold), 77 pin swaps
hold repair, 10 ps margin          -2.2 to +2.8 ps, 191 buffers
changed cells, rerouted nets       540, 1,398
detailed routing                   3,601, then 211 violations, then
                                   stopped with DRT-1231
================================== =====================================

Detailed routing stopped in its third pass::

   [ERROR DRT-1231] Pin u_release_router/u_port/u_buffer/store\[0\]\[38\]$_DFFE_PP_/SE does not have access point

The flop's own nets were not rerouted, and the new hold buffers beside it
left its scan enable pin no access among the kept wires. The ECO now also
reroutes the nets of every cell within 1 um of a changed cell
(``TOP_ECO_NEIGHBOUR_UM``). That took the rerouted nets from 1,398 to
10,020.
The second attempt repeated the same repairs (540 cells) and routed clean
(17,826, 1,356, 736, 15, then 0 violations), but its final report read
setup -116.9 ps at SS (TNS -4,570 ps), against -65.1 ps before the ECO. The
worst path is now the write broadcast from ``u_write_launch/wr_data[194]``
into ``u_bank_4``: the 1 um ring took in long broadcast nets, which came
back longer. The ring should take only the nets of cells whose pins the
router cannot reach, as the router names them. The top was therefore
signed off as routed, before its ECO, and the ECO's database was not
signed off.

Sign-off on the routed top
--------------------------

``signoff run signoff/ipw_top.toml -D top_final=.../base -j 5 --record``,
beside the ECO. The bank's own sign-off ran first at ``79bc5b0``
(SIGNOFF PASS, 28 checks, setup +10.8 ps, hold +5.3 ps, 41.43 mW, as at
closing-01), so the check ``levels`` had its report.

The run had no verdict when this record was written: its checks drc,
goals, levels, faults and record were still running after 90 minutes. Of
the rest, 22 passed (lvs, routing, grid, rtl, gatesim, bench, mutants and
equiv among them), electrical, slack and ir were open, and clocks failed
only on its pending row. The figures below are from those checks.

================================ ================== ==================
check                            closing-01         top-route-13
================================ ================== ==================
setup at SS                      -89.8 ps, 130      -65.1 ps, 118
                                 endpoints          endpoints (3.35 ns)
output setup at SS               -22.3 ps           -15.8 ps, 2 of 393
hold at FF                       -7.8 ps            passes
clock slew                       122 ps at TT       passes
slew and capacitance             0.40 ns on 480     pass
                                 pins
port buffers                     pass               scan_out[17] has none
static drop, VDD                 2.30%              2.01%, 14.1 mV at
                                                    u_bank_3's pins
static drop, VSS                 2.17%              passes
================================ ================== ==================

``clocks`` now fails only because its pending row matches no failure, so
that row is removed. The port buffer of ``scan_out[17]`` is new. The flow's
repair moves include removing buffers, and no step puts the port's buffer
back, so this is likely the cause, but it was not traced.

The worst setup path still runs from ``u_ingress/head_fields[42]``, the
head cell's ``nobody`` flag, to the scheduler's copy of the offers' ready
bits. Its fan-in has about 100 ps to spare, so a copy of the flag beside the
scheduler, or an earlier clock for it, is the next fix. An earlier clock
could take at most the 47 ps that the clock window allows.

Flat timing, scan shift and targets
-----------------------------------

``make flat-timing`` on this sign-off's netlist and parasitics and the
bank's:

====== ====== ========== ========== ========== ========== ==========
corner mode   setup (ps) TNS (ps)   hold (ps)  boundary   boundary
                                               setup (ps) hold (ps)
====== ====== ========== ========== ========== ========== ==========
SS     func   -65.09     -3,507.9   +19.89     -4.6       +42.9
SS     shift  +6,166.8   0          +19.89     +6,166.8   +42.9
FF     func   +100.30    0          +4.78      +332.2     +13.9
FF     shift  +6,395.7   0          +4.78      +6,395.7   +13.9
====== ====== ========== ========== ========== ========== ==========

Shift-mode hold, -116.9 ps at top-signoff-02, now passes, and the write
broadcast into the far banks' input registers misses by 4.6 ps instead of
69.3 ps. ``make scan-sim-top`` on the routed database shifted all 20 chains
(16 of the banks, three of 2,767 to 2,768 flops on ``clk`` and one of 98 on
``s_axi_aclk``).

``make targets`` ran before the top's sign-off report existed. It then
takes the top's drop from its own ``analyze_power_grid`` (7.1% VDD) and
leaves no register of the top out of the clock window, so its two failures,
skew across levels (the divider's flop at 195.7 ps, 223.8 ps from the mean)
and drop across levels, are not judgements of this top. It was not run
again. Every other target passed (channels, pin sides, routing layers,
SLVT share 22.8%, utilization).

Not run
-------

* The top's ECO to the end, and so the sign-off of the routed top after its
  ECO.
* ``make targets`` after the top's sign-off.
* The top's sign-off and flat timing on the late bank's views.
* ``make signoff`` end to end from a clean checkout, ``make handoff`` and
  ``signoff run --release``.
