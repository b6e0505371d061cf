Top route 11: the output stage with held copies, and the SLVT tree
=================================================================

Top-route-11 took the descriptor output stage of ``5ba5d20`` (output
registers at the port, eight self-holding copies of ``out_valid[0]``) and
the SLVT trunk of ``e285044`` from synthesis. It was run twice from the same
placement, first with large tree clusters (11a) and then with the builder's
own clustering (11b, ``134f983``). Neither reached detailed routing. The
machine that held their databases and logs was replaced while 11b was in
clock tree repair, so only the figures that were read off the logs during
the runs remain, and they are given here as such.

Placement
---------

================================ ========== ========== ========
placement (SS, ideal clocks)     WNS (ps)   TNS (ps)   cells
================================ ========== ========== ========
top-route-09 (``0bc50bb``)       -35.0      -2,782     45,148
top-route-10 (two-slot stage)    -135.7     -21,664    38,368
top-route-11 (held copies)       -60.2      -3,974     38,316
================================ ========== ========== ========

The held copies did what they were meant to do at the port. ``qm_desc_ready``
now reaches the data registers through its input buffer, a buffer, one OR2
that drives ten gates, an OA211 and an AOI21, and that path read -12.4 ps
with ideal clocks, against -47.4 ps for the stage at top-route-09 after
global routing. The worst paths were elsewhere: from the ingress head fields
through the scheduler to the descriptor queue's room count. Top placement
moves a good deal with small netlist changes on those paths, and top-route-09
had them 25 ps better.

Clock tree
----------

11a used clusters of 40 registers within 80 um and a buffer every 100 um,
the best setting of top-route-10's table. Its insertion was short, but the
top's registers spread over about 185 ps, and after the tree's repair setup
stood at -121.4 ps. It was stopped in global routing.

11b builds the top's tree from SLVT BUFx12, BUFx8 and BUFx4 with the
builder's own clustering (``CTS_ARGS`` with ``-sink_clustering_enable``,
``-repair_clock_nets`` and ``-apply_ndr none``), and places the tree's delay
buffers on the spine east of the bank clock root. The tree hook read:

====================================== ==========
at SS, placement parasitics            ps
====================================== ==========
clk port to the bank pins (trunk)      221.1
bank pin to the bank's registers       +192.7
top registers, mean                    409.8
top registers, 5 to 95%                350 to 429
delay buffers ahead of the tree        0
delay buffers on the divider clock     7
====================================== ==========

So both levels' registers come at about 410 to 414 ps, against 470 to 530
at top-route-09. The specification's clock insertion budget is taken from
these figures.

Not run
-------

11b stopped during the tree's timing repair, and its slack after the tree,
global routing and everything later were never read. The next top run
starts again from synthesis on the same commit's flow.
