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
tree hook, SS, placement parasitics ps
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
