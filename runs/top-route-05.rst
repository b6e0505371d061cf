Top route 05: the scheduler's loops, placement's own repair, and the scan enable
================================================================================

Top-route-04 placed at -395 ps with ideal clocks (runs/top-route-04.rst),
on the scheduler's loop through the sixteen offer queues. This record is the
next top run, from synthesis: three RTL changes after the freeze, each with
the same function cycle for cycle, and three flow changes. Figures are the
flow's (OpenROAD with both corners loaded unless a row says otherwise),
SS, 5% OCV, 28 ps of setup uncertainty.

Changes
-------

* ``22783f4`` (RTL): the scheduler keeps its own copy of each offer queue's
  valid bits and decides from it; the queues take its pops through a
  register a cycle later and show the entry behind a popped one. The loop
  had run from the queues' valid flops, spread along the spine, through the
  decision and back into every queue.
* ``74a7ebe`` (RTL): the ingress keeps its cells in a three-entry queue with a
  small head register for the decision fields, and the descriptor queue
  selects its room flag and reservation count by the scheduler's
  reservation instead of computing them after it. The take had loaded about
  900 flops, and the reservation ran through an add, a subtract and a
  compare.
* ``7d7ed4c`` (flow): setup repair at placement
  (``flow/ipw_top/place_repair.tcl``), since the stock flow repairs timing
  first after the tree; ``scan_en`` free in the flow with no input delay and
  held only by sign-off's modes, and the scan ports with their hold budget
  only, so that the shift paths along the chains get hold repair (-713 ps
  at top-signoff-01).

The bench passes (15 of 15) after each RTL change with the same figures
(throughput 99.18%, read latency 6), and coverage and mutants pass with the
two survivors that runs/mutants-01.rst explains.

Placement
---------

============= ============= ================ ======== ========
run           RTL           placement repair WNS (ps) TNS (ns)
============= ============= ================ ======== ========
top-route-05a ``22783f4``   none             -481.7   -428.9
top-route-05b ``22783f4``   yes              -47.1    -1.8
top-route-05  ``74a7ebe``   yes              -41.5    -0.87
============= ============= ================ ======== ========

Top-route-05a still timed ``scan_en`` with 0 ps of input delay. Its worst
paths ran from the ingress head register's flags through the copy issue
into the descriptor queue's room flag, and through the take into the skid
buffer (608 endpoints at -374 ps); ``scan_en`` to every scan flop missed by
257 ps, which led to leaving it untimed in the flow. Top-route-05b had the
same two paths worst, which the RTL of ``74a7ebe`` then shortened.

The repair at placement took 198 s (05b) on the worst 5% of the violating
endpoints, as the later repairs do (``TNS_END_PERCENT``), and stalled at
-61 ps before detailed placement, which ended at -47.1 ps. Top-route-05
meets the plan's bar for placed timing (no worse than -47 ps). Read off its
placed database with one corner loaded, the failing groups were:

=============================================================== ========= ==========
start to end                                                    endpoints worst (ps)
=============================================================== ========= ==========
``qm_desc_ready`` to the descriptor output registers            24        -41.5
the scheduler's ``remaining`` count to a body offer copy        4         -35.2
the descriptor output registers to ``qm_desc_bytes``            15        -33.5
``remaining`` to a body offer queue's pop register              1         -1.9
=============================================================== ========= ==========

The descriptor output stage is squeezed from both sides: ``qm_desc_ready``
comes in with 329 ps left and enables about 130 output registers, whose
outputs leave with 329 ps across the same 115 um of M7, so moving the
registers or their clock only trades one side against the other.

Tree and global routing
-----------------------

================================================ =========================================
figure                                           top-route-05
================================================ =========================================
bank clock pins, SS                              298.4 ps against a target of 290.9 ps
                                                 (one delay buffer)
``clk_axi`` registers' mean, SS, when set        487.8 ps against ``clk``'s 490.7 ps (eight
                                                 delay buffers ahead of the divider)
after the tree and its repair                    setup -70.1 ps on 92 endpoints (the
                                                 descriptor output stage); hold -18.2 ps
                                                 (``s_axi_rdata``, from ``clk`` into
                                                 ``clk_axi``; 2,512 endpoints had failed
                                                 hold before the repair, most on scan
                                                 inputs now timed)
global routing                                   no overflow, after nine extra iterations
                                                 (18.3% of M2 to M7 used, M7 2.6%),
                                                 1,036 mm of wire
after global routing and its repair              setup -62.9 ps on 93 endpoints (-2.4 ns),
                                                 the descriptor output stage worst; hold
                                                 -9.8 ps (``s_axi_rdata``) after 333 hold
                                                 buffers
design area                                      105,540 um2 of standard cells, 71% of the
                                                 core with the banks
================================================ =========================================

Against top-route-04 after global routing (-67 ps on 755 endpoints,
-14.8 ns), the misses fell to 93 endpoints and a sixth of the total. The
hold misses left between ``clk`` and ``clk_axi`` are those that the flow
sees with both corners loaded, where the fast corner takes the slow
corner's latency up to the divider (flow/ipw_top/flow_exceptions.sdc).

Top-route-06 to 08: the descriptor output stage
-----------------------------------------------

Three more placements followed from synthesis, each on the committed RTL
and flow of its commit, four threads:

============= =========== ======== ======== ===================================================
run           commit      WNS (ps) TNS (ns) change and worst group
============= =========== ======== ======== ===================================================
top-route-06  ``3e1ae2a`` -116.6   -2.58    the descriptor output stage takes the ready in its
                                            last gate (``747780e``), one tie cell a load, the
                                            divider clock's cells tied before dont_touch;
                                            worst: the scheduler's ``remaining`` count into a
                                            body offer copy (4 endpoints), then the stage's
                                            outputs (-80.4 ps) and input (-46.0 ps)
top-route-07  ``e5ba59a`` -362.9   -13.59   the last-cell flag as a flop (``e5ba59a``); the
                                            scheduler's groups within -23 ps, but the stage
                                            missed by 363 ps on its input and 292 ps on its
                                            outputs, placed away from its pins
top-route-08  ``3891b9e`` -31.0    -2.30    the stage in an inclusive region under its pins
                                            (``flow/ipw_top/macros.tcl``); worst: the stage's
                                            input (-31.0 ps, 80 endpoints), the ingress head
                                            flags into the room flag (-16.4 ps) and the
                                            offer copies (-15.4 ps), the stage's outputs
                                            (-15.4 ps)
============= =========== ======== ======== ===================================================

Placement's repair ended at -18.5 ps (TNS -0.21 ns) on top-route-08, and
detailed placement moved it to -31.0 ps. From top-route-05 to 07 the
output stage's placed misses ranged from -33 to -363 ps with the same
constraints, because global placement put its 713 cells wherever the pull
of the descriptor queue and of the pins balanced; with the region its input
and output sides stand at -31.0 and -15.4 ps. Top-route-08 is the commit
that adds the region, with the RTL of ``e5ba59a``; it meets the plan's bar
for placed timing, and is taken through the tree and global routing below.

Top-route-08 through the tree and global routing
------------------------------------------------

================================================ =========================================
figure                                           top-route-08
================================================ =========================================
bank clock pins, SS                              275.6 ps against a target of 266.3 ps
``clk_axi`` registers' mean, SS, when set        468.2 ps against ``clk``'s 465.5 ps (seven
                                                 delay buffers ahead of the divider)
after the tree and its repair                    setup -94.8 ps on 177 endpoints (a body
                                                 offer copy of bank 7); hold -59.8 ps on
                                                 the first flop of the ``clk_axi`` chain,
                                                 from ``scan_in[19]``
global routing                                   no overflow, after three extra
                                                 iterations (17.8% of M2 to M7 used),
                                                 1,007 mm of wire
after global routing and its repair              setup -36.1 ps on 109 endpoints (the
                                                 descriptor output registers; -41.0 ps and
                                                 -2.4 ns in the stage's report), hold
                                                 +0.6 ps after 266 hold buffers
================================================ =========================================

The first global routing of top-route-08 stopped in its repair with
ODB-0373: the repair tried to connect a cell to the divider flop's output
net, which the tree hook had made dont_touch together with the clock's
cells, and which also feeds the divider's data inverter. The global-routing
hook now releases the two clock nets before the repair and keeps the
cells; after the repair the divider flop's output still drives the clock's
own inverter directly, and that inverter the ``clk_axi`` buffer (read off
the database). Top-route-08 after global routing is in the cache for the
next step, detailed routing.
