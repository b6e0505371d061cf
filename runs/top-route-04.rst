Top route 04: ``clk_axi`` against ``clk``, the AXI4-Lite logic and its read
===========================================================================

The flow had cut the paths between ``clk`` and ``clk_axi`` since top-route-01
(``flow/ipw_top/flow_exceptions.sdc``), because with both corners loaded in
one session the fast corner took the slow corner's latency up to the divider
and repair chased misses that one corner alone was not shown to have. This
record shows what one corner alone has, and what was changed for it.

What one corner shows
---------------------

Read off top-route-03's global-routed database in OpenROAD with one corner
loaded and the top's SDC alone, the clock tree as built, global-route
parasitics:

=============================== ============================ ===================
path group                      SS                           FF
=============================== ============================ ===================
``clk_axi`` to ``clk``, setup   -1,196 ps, over 2,000        -392 ps, 1,083
                                endpoints                    endpoints
``clk`` to ``clk_axi``, hold    -697 ps, 42 endpoints        -470 ps, 42
                                                             endpoints
=============================== ============================ ===================

``clk_axi``'s registers' mean arrival was 1,194 ps against ``clk``'s 528 ps
at SS. The worst path starts at the AXI4-Lite read address: the ``clk``
tree to the divider's flop as one of its leaves (599 ps), the divider's
output through three wire buffers (175 ps), the ``clk_axi`` buffer and tree
(302 ps), and then the read itself (1,324 ps), which decodes the row select
of the rewrite table, passes its 32-row multiplexer and the register read
multiplexer into ``u_registers/read_data``. By group at SS: the read (33
endpoints, -1,196 ps), the table write from ``write_word`` (1,992, -690 ps),
the table and staging writes from ``write_data`` (67, -640 ps), and four
register writes (-450 to -569 ps).

The routed top's sign-off run (runs/top-signoff-01.rst) agreed: setup
-1,177 ps, hold -670 ps (func, SS), and ``clk_axi`` at 1,155 ps against
``clk``'s 519 ps.

Where the AXI4-Lite logic was
-----------------------------

The divider's flop stood at (3.0, 6.5) um, in the die's south-west corner,
with 122 of the AXI4-Lite module's cells, 12 of the reset module's, the
divider's gates and the AXI4-Lite port buffers (423 cells within 30 um of the
corner). Global placement had left them there: the south pins lie on the
die's edge under the bank row, so every cell that joins them to the spine
starts over a bank, and the density force pushed those nearest the edge out
over the bank's corner. The AXI4-Lite pins ran from x 105 to 272 um, west of
``clk``.

Trials, from top-route-03's placement or from its floorplan, six threads:

=========================================== ================================
change                                      result
=========================================== ================================
divider clocked from the port through its   ``clk_axi`` 690 ps against
own buffer, placement unchanged             ``clk``'s 492 ps (SS), its tree
                                            from the corner being about
                                            500 ps; after the tree's repair
                                            setup -403 ps (the read), hold
                                            -233 ps after 3,000 hold
                                            buffers; stopped
AXI4-Lite pins straddling ``clk`` at the    still 88 of the module's cells
middle of the south edge                    in the corner after detailed
                                            placement; stopped
and a fence of 48.0 x 8.1 um for            16 cells at the fence's east
``u_axi_lite`` at the south side of the     edge legalized across it
spine's centre                              (DPL-0008); the width was not
                                            on the site grid
fence of 48.4 x 8.1 um (28 x grid steps)    placed; the trial below
=========================================== ================================

The trials and the run below share the committed flow of ``cbac294``: pins
across the middle, the fence, the divider's cells moved to the ``clk`` entry
north of the fence and clocked from the port through their own buffer, delay
buffers ahead of that buffer until ``clk_axi``'s mean arrival is within 12 ps
of ``clk``'s at SS, one buffer taking the clock's branch off the divider's
data net, the ``clk``/``clk_axi`` false paths removed, and ``scan_en``'s tree
built in the tree step with its case analysis lifted.

With the pins and the fence and the old RTL (placement from the floorplan of
the trials, six threads; placed at -558 ps with ideal clocks, on the
ingress cell register's enable through the scheduler), the repair after the
tree stopped at -313.5 ps on
``u_registers/read_data`` and did not move in 200 iterations: the read could
not be repaired inside one ``clk`` cycle from the AXI4-Lite address flops.
That is the reason of the RTL change of ``437bf90``: the core copies the
read address and the decoded row select half a cycle after the address is
taken, and the read register loads a cycle later, so every path of the read
starts at a core register.

Top-route-04
------------

The flow of ``cbac294`` with the RTL of ``437bf90``, from synthesis, eight
threads from the tree on (variant folder ``axiread``):

=========================================== ==============================
figure                                      top-route-04
=========================================== ==============================
worst setup, placed, ideal clocks           -395 ps (from an offer queue's
                                            valid to another's entry)
bank clock pins, SS                         275.6 ps (target 285.0 ps)
``clk_axi`` registers' mean, SS             486.3 ps, against ``clk``'s
                                            484.3 ps, when set (eight delay
                                            buffers ahead of the divider);
                                            605 ps against 535 ps after the
                                            repair, one corner loaded
``scan_en``                                 buffered (426 buffers in seven
                                            nets by the repair of the tree
                                            step); the port drives one pin
worst setup after the tree, before repair   -438 ps on 1,814 endpoints
                                            (offer queue to the scheduler)
worst setup after the tree and repair       -99 ps on 1,357 endpoints
                                            (-47.5 ns), offer queues;
                                            -103 ps after legalization
hold after the tree                         -18 ps after 3,054 hold
                                            buffers (both corners loaded;
                                            the repair stopped short of its
                                            margin on ``s_axi_rresp``)
one corner loaded, after the tree           SS: setup -113 ps, hold +13 ps,
                                            ``clk_axi`` into ``clk`` setup
                                            -95 ps on 400 endpoints; FF:
                                            setup +4.6 ps, hold -18.5 ps;
                                            no hold miss between the clocks
=========================================== ==============================

The tree step of this run was run four times on the same placement. The
first put the delay buffers (six) after the divider, which was clocked at
about 100 ps: its ``rst_n`` path, budgeted from the mean arrival, then
missed by 121 ps after repair. The second moved the delay ahead of the
divider and stopped on an error in the new ``scan_en`` report line. In the
third, the clock still shared the divider's inverter with the data that
``clk_axi_high`` carries to the registers; hold repair put three delay cells
(345 ps) between the flop and that inverter, and ``clk_axi`` reached its
registers at 916 ps (setup -393 ps, hold -311 ps after legalization). The
fourth, kept, gives the clock its own inverter from the flop and keeps the
clock's cells and nets from repair.

Global routing of top-route-04 converged in four extra iterations with no
overflow (18% of M2 to M7 used, M7 2.6%), in 42 minutes on eight threads
with its repair:

=========================================== ==============================
figure                                      top-route-04, global route
=========================================== ==============================
worst setup after global routing and repair -67 ps on 755 endpoints
                                            (-14.8 ns; the flow's report
                                            -73 ps and -16.6 ns), the
                                            offer queues
hold after global routing                   +1.9 ps (the repair stopped
                                            short of its 10 ps margin)
one corner loaded, SS                       setup -80 ps, hold +5.2 ps;
                                            ``clk_axi`` 559 ps against
                                            ``clk``'s 490 ps; 20 paths from
                                            ``clk_axi`` into ``clk`` miss by
                                            up to 17 ps
one corner loaded, FF                       setup +39 ps, hold +10.0 ps;
                                            no miss between the clocks
=========================================== ==============================

These figures are the flow's and OpenROAD's with global-route parasitics and
the top's SDC alone, not sign-off's. Detailed routing of this database was
started at the end of the session on seven threads beside other runs; its
first pass ended with 13,709 violations (top-route-03: 18,552), and it was
stopped during the second pass, 52 minutes in, since it could not end
before the session's landing.

The descriptor output stage
---------------------------

The worst path of top-route-03 after global routing ran from
``qm_desc_ready`` into the descriptor output registers. Read off that
database with the SDC read again (both corners loaded), the worst of those
registers had -93 ps of setup and +31 ps of hold at its data input, and its
output paths to the ``qm_desc_*`` ports had 40 to 127 ps of setup to spare.
Since the sum of the input's setup and hold slack is negative, no clock skew
closes it: the 612 ps port budget, the 115 um of M7 from the pin with the
port's BUFx4 driving 29 fF (69 ps), and the enable's fan-out to 130
registers leave too little, and either the path or the budget has to
change. Writing the stage so that ``qm_desc_ready`` selects the register
input directly gives Yosys the same netlist: it extracts the enable
(``ready`` or not valid) from either form.

What fails after global routing
-------------------------------

Top-route-04's global-routed database with one corner loaded (SS,
global-route parasitics, the top's SDC alone), failing endpoints grouped by
start and end register:

============================================================== ========= ==========
start to end                                                   endpoints worst (ps)
============================================================== ========= ==========
a bank's body offer valid to the ingress skid buffer           302       -32
a body offer valid to a head offer entry                       144       -68
``qm_desc_ready`` to the descriptor output registers           78        -48
a body offer valid to a body offer entry                       77        -41
a head offer valid to a head offer entry                       48        -42
a body offer valid to the ingress cell register                37        -12
a body offer valid to the scheduler's copy mask                26        -57
the scheduler's stripe to a body offer entry                   25        -23
a body offer valid to a head offer valid                       20        -58
the AXI4-Lite write address to a rewrite table entry           20        -17
the decoded row select to the read register (second cycle)     8         -38
``rst_n`` to the descriptor output stage's valids              4         -80
the write broadcast into ``u_bank_3`` and ``u_bank_4``         5         -34
others (release port, read issue, reset)                       18        -51
============================================================== ========= ==========

Most of it is one loop: the scheduler decides from the offer valids of all
eight banks' queues, and the decision comes back to the offer queues and to
the ingress ready in the same cycle. Global placement spread the sixteen
offer queues' cells over x 134 to 502 um (their means from 165 to 453 um,
the head queues mostly east of 387 um), with the scheduler's cells over x 13
to 455 um (mean 172 um) and the ingress at the west end (mean 27 um). The plan makes such decisions a cycle earlier from
registered bank state; this RTL does not yet for the offer valids.
