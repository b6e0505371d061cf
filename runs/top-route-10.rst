Top route 10: a shorter clock tree, and a two-slot descriptor output stage that failed
======================================================================================

Top-route-09 missed after global routing on 80 registers of the descriptor
output stage, behind ``qm_desc_ready``, and its registers were clocked at
470 to 530 ps at SS, so that the 5% derate took about 25 ps on each side of
every port path (runs/top-route-09.rst). This run tried both causes.

Clock tree
----------

The builder's settings were judged on top-route-09's placed database
(``3_place.odb``), with the top's tree hook ahead of the builder and the
slow corner alone, before any repair. Sinks are all registers on ``clk``;
arrivals at SS with placement parasitics.

======================================== ========== ============ ======== =======
settings                                 mean (ps)  5-95% (ps)   max (ps) buffers
======================================== ========== ============ ======== =======
stock: LVT BUFx12/8/4                    435.5      419-451      465.4    1,481
SLVT BUFx12/8/4                          380.4      367-394      409.0    1,466
LVT, a buffer every 150 um               386.4      332-425      440.8    1,456
SLVT, a buffer every 150 um              342.2      292-380      389.5    1,442
SLVT, 150 um, clusters of 40 in 80 um    333.7      311-357      404.9    630
same with LVT                            379.2      354-404      451.2    630
same, clusters of 60 in 100 um           335.6      313-360      434.4    540
same with 100 um                         335.1      314-360      391.4    633
BUFx16f first, 150 um, 40 in 80 um       317.4      293-351      387.5    630
BUFx16f first, 100 um, 40 in 80 um,      308.6      287-346      363.5    633
no spacing rule (chosen)
======================================== ========== ============ ======== =======

The stock tree chains up to three BUFx8 on each long segment of its H-tree
(96 um at the first level over a 386 x 85 um sink region) and ends on
clusters of 30 within 50 um, twelve levels in all. Larger clusters take
whole levels off, SLVT buffers take about 50 ps, and ``-balance_levels`` and
``-no_insertion_delay`` change nothing or widen the spread.

The banks set the floor. Their trunk of LVT BUFx12 reached the bank pins at
276 ps, and the bank's own tree adds 148 to 260 ps (its slow view, middle
193 ps), so the banks' registers came at about 470 ps whatever the top's
tree does. The trunk is now SLVT BUFx16f (bank pins at 220 ps with the
trunk alone, 234 ps once the port also drives the tree's delay), and the
hook puts delay buffers ahead of the builder's roots until the top's mean is
within 12 ps of the banks' registers. Run through the hook on the same
placement, without repair::

   cts_post.tcl: bank clock trunk, 7 buffers and 0 for delay; 4 delay buffers
   ahead of the register trees; bank pins at 234.4 ps, the bank's registers
   192.7 ps after its pin, the top's registers' mean 416.8 ps, SS

So both levels' registers come at about 417 ps where they came at 470. The
derate then takes about 21 ps a side.

Two-slot output stage
---------------------

The output stage was rewritten as a queue of two pair slots whose read slot
drives the port through a multiplexer, with the read select copied eight
times (``8224b54``). The ready then stepped the select copies and cleared
one slot's valid, a dozen flops. The bench passed (15 of 15, throughput
99.18%, latency 6).

Placed with this commit's tree settings (``be4ba8f``), the top came out at
-135.7 ps (TNS -21.7 ns) against -35.0 ps at top-route-09:

* The output side now had the select's clock-to-output, a buffer, a NAND2
  and an OA21 ahead of the port buffer, and the port's 115 um over the north
  bank row: ``qm_desc_valid[1]`` at -129.0 ps with ideal clocks, where
  top-route-09's output registers drove the port through one inverter and
  had about +16 ps. Global placement also put the port net's BUFx24 at
  84.8, 276.6 um, 105 um west of its pin, and repair left that path at
  -220.8 ps throughout.
* The ready's path into the select copies still went through an OA211, an
  XNOR2 and an AND2 (-18 ps with ideal clocks).
* Global placement spread the scheduler differently: the worst path, from
  the ingress's head fields into the scheduler's copy mask, ran from x 112
  to 403, back to 163, to 345 and to 129 um, and 64 of the 382 failing
  endpoints were the scheduler's ready flags.

The output side has no more to give at a 612 ps budget, so the port must be
driven from registers. The next run keeps top-route-09's stage and gives its
data registers eight copies of the held flag, so that the ready drives eight
enable gates of ten multiplexers each (``5ba5d20``, top-route-11).

Not checked
-----------

The tree settings were judged before repair and with placement parasitics
only. The two-slot stage was not taken past placement.
