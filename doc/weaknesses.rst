Known weaknesses
================

These are weaknesses of the design, its flow and its own checks that are
known and left as they are, with what was seen. An item that is fixed says
so, with the commit.

* the bad cases of the placement gate, the floorplan check and the scan shift
  simulation pass when the check fails for any reason, not only for the
  planted fault (the four-state and coverage bad cases do check the reason).
  Fixed after ``a3f0e78``: the gate's bad case must fail on the unmatched
  constraint alone, the floorplan check's must print the FAIL lines listed
  beside it (``expected_fails.txt``, one per planted fault), and the scan
  shift's must fail chain 0 alone; each was seen to fail on a case that
  fails for another reason (a missing SDC, one planted fault taken out, the
  other chain broken);
* the flow repairs every failing endpoint after the tree and after global
  routing (``TNS_END_PERCENT`` 100 since ``0bc50bb``), which took 1,297 s at
  top-route-09's global routing against 1,155 s for the worst 5% at
  top-route-08, and would take much longer if the misses grew again;
* with both corners loaded, the fast corner still takes the slow corner's
  latency up to the divider, which is clocked 360 ps after the port's edge at
  SS behind eight delay buffers: hold repair between ``clk`` and ``clk_axi``
  then works on misses larger than one corner alone has; the forwarded clock's
  port paths stay cut in the flow (``flow/ipw_top/flow_exceptions.sdc``);
* the AXI4-Lite fence is exclusive, so the buffers that repair adds for its
  registers stand outside it;
* the four-state simulation runs four RTL modules that Icarus cannot read
  through Yosys, where an ``if`` becomes a multiplexer, so they can show an
  unknown that the RTL would not;
* ``make signoff`` has not run end to end; its steps ran one by one, last on
  top-eco-03 round 2 c. Its first start from a clean checkout (``1899f41``,
  ``make -j2 signoff``) stopped within a minute in the bank's floorplan, since
  the flow's own makefile is not safe under ``make -j``; the flow is called
  with ``-j1`` since ``edb4549``. Fixed: ``make -j2 signoff`` ran end to end
  from a clean clone of ``94f54d4`` in 3 h 56 min (closing 02), and repeated
  c's figures;
* the flow's make rules rebuild from synthesis when an RTL file is newer than
  the results: editing RTL while a run of the top goes on restarts its later
  steps from synthesis (seen once, at top-route-03's final stage, stopped
  within a minute);
* the top's global placement makes a single timing-driven pass, because the
  stock passes abort inside OpenSTA on this netlist; which single pass
  completes depends on the netlist, so an RTL change can bring the abort back
  (top-route-04's netlist completed the 50% pass);
* the top's global routing runs with ``-allow_congestion``, so a later change
  that brings overflow back would pass into detailed routing with a warning
  and no stop. Fixed in ``be4ba8f``: global routing runs without
  ``-allow_congestion`` and stops on overflow.
* the clock nets' spacing rule is taken off in the global-routing hook, after
  the tree builder has put it on; asking the builder for no rule at the source
  would be the simpler place, and needs the tree run again. Fixed in
  ``be4ba8f``: the builder is asked for no rule (``-apply_ndr none``).
* the descriptor output stage's rewrite (``747780e``, the ready in the last
  gate) was not shown to help on its own: the stage's placed misses moved with
  global placement from -33 to -363 ps until the region held it (top-route-05
  to 08);
* the top's placed figure moved by up to 330 ps between netlists that differ a
  little (-41.5, -116.6, -362.9 and -31.0 ps on top-route-05 to 08), so one
  placement meeting the bar says little about the next;
* ``make targets`` estimates the top's drop with its own analysis when
  sign-off has not measured it, and its leaving out of the registers that are
  clocked apart has not yet run on a routed top;
* the top's placed figure repeats exactly at eight threads on a new machine
  (top-route-08), but top-route-09's detailed routing took 55 minutes for its
  first pass beside other runs, against 87 minutes for the whole of
  top-route-05's;
* the bank's ECO on bank-route-02, with its old keep-out and again without it
  and with nothing to change, stood at 160 spacing violations on M1 and M2 in
  its detailed routing, where the routed bank's own had ended at none; the
  cause was not found. Since ``6c0bf69`` the ECO skips detailed routing when
  no net changed, which passes such a bank through as routed. Found in
  eco-route-01: the router holds the tapered pin wires of the tree's 72
  rule-carrying nets to the rule's doubled spacing; the ECO takes the rules off
  the nets that keep their wires while it routes (``699c14f``). While the rules
  are off, a changed net may come within the default spacing of a clock wire;
* the scheduler's copy of an offer queue's valid bits (``ipw_offer_ready``)
  repeats the queue's own valid-bit logic line for line; the queue could take
  its bits from an instance of the copy, driven by its delayed pop;
* the stage stamps are written when ``make`` starts: a stage input edited
  while a run goes on makes the next ``make`` redo that stage (top-route-06's
  placement ran twice).
* every one of the bank's 519 inputs carries a hold buffer at its pin, up to
  178 ps at SS on ``wr_data``, because its SDC gives every input a minimum
  delay of 0 ps from the registers' mean clock arrival. This is most of the
  bank's side of the write broadcast. A positive minimum needs the top's
  earliest launch against the bank's latest capture, which the top's tree
  spread (350 to 429 ps at top-route-11) does not yet give with margin, so
  the budget is left at 0;
* the top's tree hook balances against the bank registers' middle arrival of
  193 ps after the bank pin, where the bank's registers come at a mean of
  about 210 ps in flat timing at SS (top-eco-03 round 2 c, with 45 to 52 ps
  of slew at the bank pins), so the top's registers are about 17 ps early
  against them;
* the bank's SDC keeps its 600 ps port budgets in shift mode, where the
  period is 10 ns, and in the flow it gives ``scan_en`` a maximum input delay
  of 0 ps, although its comment speaks of no input delay;
* sign-off judges an output port's budget from the late arrival of the
  clock at the reference pin, so an output's check moves with the tree's late
  corner rather than its mean;
* one register, the ingress head cell's ``nobody`` flag
  (``u_ingress/head_fields[42]``), launched every top path under -35 ps
  after the tree at top-route-13. Its fan-out spans the scheduler, which
  placement spreads over about 400 um of the spine, and an inclusive region
  for the scheduler and the offer queues stopped timing-driven global
  placement inside OpenSTA or made it diverge. Since ``2df1c81`` the tree
  hook clocks it from one level above its leaf, about 50 ps early, and the
  top's ECO gives it a clock buffer of its own (``93a8dd7``); at
  top-route-14 its paths had 6.9 ps to spare before the ECO, so any later
  change to its branch of the tree can bring them back;
* ``scan_out[17]`` met logic with no port buffer at top-route-13: scan
  stitching connects each chain's last flop to its port after the placer
  has buffered the ports. Fixed in ``2df1c81``: the tree hook buffers any
  switching output whose driver is not a buffer;
* the top's ECO reroutes the nets of every cell within 1 um of a changed
  cell to avoid DRT-1231, except nets whose pins span more than 100 um
  (``2df1c81``); at top-route-13, with no such limit, the rerouted write
  broadcast missed setup by 116.9 ps, against 65.1 ps before the ECO;
* the top's supply straps over the banks (M7 pairs every 5.4 um) are added
  before global routing by rebuilding the whole grid
  (``flow/ipw_top/bank_straps.tcl``), so the floorplan's and the placed
  databases carry the grid with 10.8 um pairs there, and only the routed
  one the final grid. Placement and the tree do not see M7 over the banks;
* global routing's repair sees the signal layers' resistance and
  capacitance at 1.1 times the platform's, a factor taken from one run
  (top-route-13: the failing endpoints read 45 ps better after global
  routing than extracted at 1.0, 9 ps worse at 1.1);
* legalization in the global-routing stage takes the flow's reach of 20 um
  across and 120 um along the rows, through a wrapper around
  ``detailed_placement`` in the global-routing hook. At top-route-14 it
  moved one long-wire repeater 118.6 um;
* the common hold repair of the ECO stage, run after setup repair, times
  the nets that repair made without parasitics (EST-0027); the top no
  longer uses it, and the bank's ECO never did. The top's own hold step
  puts one delay cell before each data pin within 3 ps of a miss, with its
  setup slack over 80 ps, and leaves others;
* the descriptor output stage sits in the spine while its ports
  (``qm_desc_ready`` in, ``qm_desc_bytes`` out) are on the north edge,
  across the north row of banks with no row for a repeater; at top-route-14
  the ready into the output registers and four byte counts out of them
  were the top's last setup misses;
* the bank's timing view (``write_timing_model``) has scalar setup and hold
  constraints on its inputs and no slew limit, so neither the top's flow nor
  its sign-off sees the slew that the top delivers into a bank: on
  top-route-14's ECO database 404 bank input pins on 208 nets read over
  320 ps at SS, up to 1.03 ns, and only flat timing, which times the bank's
  own cells, showed what it costs (-106.2 ps into two banks). The top's ECO
  can hold the whole design to 320 ps (``TOP_ECO_MAX_SLEW``); the top's SDC
  and the flow before it do not;
* ``qm_desc_ready``'s pin is moved by the top's ECO (``flow/ipw_top/eco_pre.tcl``)
  from the west end of the descriptor pins (x 191.0 um) to the gap nearest
  above its buffer tree's first branches (x 230.1 um); ``flow/ipw_top/pins.tcl`` still puts it at the west
  end, so a rebuild of the top's floorplan places it there again and the
  ECO moves it again. The pin order in the hand-off LEF is the ECO's;
* the top's ECO builds ``qm_desc_ready``'s tree again with two levels: the
  gates that take the ready, split at their median x, get one BUFx12f each
  at their centre, behind the input buffer (top-eco-03). The tree that the
  flow built is gone; taking out the whole tree, so that one BUFx16f drove
  the 25 gates, read 19 ps better on placement estimates but routed to
  94 um of M2 to M4, and the flow's final report read -68.4 ps against
  -18.4 ps (top-eco-02, variant f). The setup repair that follows in the
  same ECO times the nets it makes without parasitics;
* an ECO that buffers many nets at the top (408 nets, 717 buffers, for the
  slew limit) stopped twice in detailed routing with DRT-1231 on
  ``u_desc_queue/entry[338]/SI``, a pin whose own net spans 1.6 um; the
  stage has no retry that clears the wires around such a pin;
* the top's second ECO round (``flow/ipw_top/eco2_pre.tcl``) lets its
  incremental global route end with congestion (GRT-0116 had stopped it
  with 18 cells changed), so its global route is judged only by detailed
  routing and by sign-off's routing and lvs, where the flow's own global
  routing stops on overflow; the common slew repair stops on the routed top
  with RSZ-0074 (an incremental global route that reached 1 of a net's 23
  pins), so that round sizes the drivers of slow nets instead;
* the slew at the banks' data inputs is held to 150 ps only by the top's
  second ECO round, by sizing buffers on each input's chain: a chain that
  starts at a cell that is not a buffer keeps its driver, and the top's
  SDC, its flow before the ECO and the bank's views carry no such limit;
* the pin ``u_desc_queue/entry[338]/SI`` stopped five ECO routings with
  DRT-1231 (top-eco-02 b and c, top-eco-03 i and round 2 b and its first
  run); why it loses its access point was not found, and a retry in the
  same session, with the wires around it taken out, ended at 1,358
  violations;
* the common ECO stage (``flow/common/eco_timing.tcl``) stopped on a net
  without wires but not on violations that detailed routing left, and only
  the top's second round checked the router's report. Fixed in ``1899f41``:
  the common stage checks the report after its detailed routing;
* legalization in the top's first ECO round moved one cell 113.8 um (its
  largest displacement), which was not traced;
* the top's tree balances the banks' registers against the top's with the
  midpoint of the bank view's shortest and longest clock paths (192.7 ps,
  ``flow/ipw_top/cts_post.tcl``), while in flat timing the bank's registers
  sit 191 to 243 ps behind its pin, 210 on average, so the banks' registers
  come about 27 ps after the top's on average (436 against 403.5 ps for the
  east banks, 412 to 425 for the west), and the east column's pins come 12
  to 23 ps after the west's: the skew across levels reads 56.4 ps against
  47 ps in flat timing (top-eco-03, round 2 c). ``make targets`` read 69.6 ps
  until ``edb4549``, since it added the bank's insertion measured alone
  behind its SDC's BUFx4 port driver (213.2 to 261.9 ps), about 19 ps longer
  than behind the top's trunk;
* the bank's timing views are written with an ideal edge at its clk pin, and
  their clock-to-output arcs take only the output load, so they leave out
  what the slew at the pin costs inside the bank: behind the top's trunk
  (45 to 52 ps at SS) flat timing clocks the bank's registers about 12 ps
  later than the view's ideal edge does, and reads u_bank_0's
  ``fr_body_valid`` at its pin about 16 ps after the view. The top's
  sign-off takes the views; flat timing, which passes every path between
  the levels at SS (+4.8 ps worst) and FF, takes the netlists;
* in the abstract's session, walking every register's clock paths before
  ``write_timing_model`` made the slow view's clock-to-output 27.5 ps longer
  (368.4 against 340.9 ps on ``fr_body_valid`` at 1.44 fF), with the same
  database and SDC; the cause was not traced. ``flow/common/abstract.tcl``
  writes the view first, and the views in use were written so;
* the builder's tree leaves the west ingress's leaves 30 ps or more off the
  top's mean arrival: 106 of the 133 top registers more than 25 ps early on
  c, and 63 of the 69 more than 30 ps late on tree balance 3 (flow's final
  views); with the bank's own 49 ps behind its pin this spread alone fills
  the skew window across levels (runs/tree-balance-01.rst);
* ``make targets`` judges the skew across levels from flat timing's register
  arrivals in ``build/flat`` (SS functional) and does not check that they
  come from the databases that it reads itself: ``make signoff`` runs flat
  timing first;
* ``make targets`` takes the top's drop from its own analysis, and leaves
  no register out of the clock window, when the top's sign-off report is
  missing, instead of failing as unable to judge;
* the top's GDS, as built and handed off, holds the signed-off bank's
  layout; the top's layout with the late bank's is built only by ``make
  top-late-gds`` after ``make signoff``, and ``make handoff`` does not
  gather it (closing 02);
* the tree-balance attempts at the skew across levels (branch
  ``tree-balance``) were lost with the checkout that held them; only their
  records remain (runs/tree-balance-01.rst).
* the release router's turn flag changes at every launch, and the launch
  fires on an idle cycle too (no pair picked, nothing loaded), so the mutant
  that holds ``pick_valid != 0`` at 1 in the launch now changes behaviour:
  the turn goes to the closed packets on every idle cycle, and after a
  closed launch and an idle cycle the next pair to go is a closed one where
  the design sends the queue manager's. No port shows the order except
  through a cycle of timing, and the bench's bound on the queue manager's
  wait still holds, so it survives (``signoff run --only mutants`` after
  ``dd1ee57``); it was taken as equivalent before the flag came in
  (runs/mutants-01.rst);
* the bench's rate checks start from one state (straight after a core
  reset, every bank empty) and one random order of the 121 pairings, and
  hold the queue manager's ready high; the rate with the ready low in some
  cycles, or from another stripe and rotation, is not checked against the
  schedule.
* the top's second ECO round leaves, with a message, a pin over the slew
  limit that it cannot mend by sizing the net's buffer (a net that a port
  drives, a driver that is no buffer, a buffer at the largest size); it
  judges slew with the first round's parasitics, and closing 03's sign-off
  found four pins over 320 ps that it had not sized. The third round
  (``flow/ipw_top/eco3_pre.tcl``) sizes up such inverters and puts a
  buffer beside such a port; a driver of another kind is still left;
* the second round's slew step stops with an error when every pin over the
  limit in its view is a port's (its check for an unread report counts
  ports as unread); the fourth round's first try met it. The round is not
  mended, since any edit to ``flow/ipw_top/eco2_pre.tcl`` rebuilds the
  second round; the fourth round does not source it and repeats its
  parasitics (as ``flow/ipw_top/eco_pre.tcl`` does too) and its allowance
  for congestion instead, and the third round's slew step repeats its
  reading of the report (the ``duplicates`` tool lists these pairs);
* the flow and sign-off time the input ports differently: sign-off counts
  a port's budget from the register nearest the top's mean clock arrival
  and adds 8 ps of hold uncertainty, the flow's SDC counts from another
  register's arrival. The third round's two hold misses at sign-off
  (-0.65 ps) read +13.8 ps in the flow's final report, and
  ``qm_desc_ready`` reads -21.7 ps in the flow against +2.4 ps at sign-off.
  The fourth round's margins (20 ps of hold, 40 ps of setup, on paths from
  input ports) come from that one comparison;
* the fourth round judges its delay cells before their nets are routed:
  an endpoint behind a long wire read up to 28.7 ps worse in its log (the
  new nets carry no parasitics there) and better once routed. It puts a
  cell on every endpoint under its margin, 53 in all, where two missed;
* the second round's useful skew (``flow/ipw_top/eco2_skew.tcl``) clocks
  the nobody flag one more tree level up and ``u_schedule/copy_mask`` three
  buffers late; the fifth round then puts three delay buffers back in
  front of the flag's clock buffer, so that it comes within the window of
  the skew target. The two rounds' steps undo each other in part, which a
  top built again from its tree would do with neither. The second round
  names the registers and the tree's structure of this netlist, and stops
  on a netlist where they are missing;
* ``make top-late-gds`` merged the top's layout without the late bank's
  LEF when ``make bank-late-abstract`` had not run, and the flow's merge
  only warned, so the banks of the lower row came out off their places.
  Fixed after ``6165b2a``: the rule stops unless the late bank's LEF and
  Liberty views exist.
* ``flow/ipw_top/eco2_skew.tcl`` finds the tree buffer above the flag's
  clock net with the same steps as ``flow/ipw_top/cts_post.tcl`` (the
  ``duplicates`` tool lists the pair); the two could share one procedure.
* the fifth round's margin for hold between the levels (14 ps in the
  flow's view) rests on one comparison, on the fourth round's layout, of
  flat timing at FF with that view: 621 top endpoints, which the view read
  3.2 ps kinder on average and up to 10.9 ps (``u_registers/free_body``
  and ``free_head``, from the banks' free lists). The error differs by
  path, likely since the bank's views leave out what the slew at its clk
  pin costs inside it (above; not traced path by path), so another bank
  or layout needs the comparison again. The mend at the cause is a bank view that carries the pin's slew,
  or hold repair judged on the flat netlist; either changes the views or
  the flow that the top's sign-off passed on;
* the ECO stage's setup repair (``flow/common/eco_timing.tcl``) times each
  net whose driver it resizes or that it buffers without parasitics
  (EST-0027, wire load models), so its last figure reads the long wires of
  the paths that it works on as free. At the fifth round's first try it
  ended at +5.4 ps, and the routed database read -37.5 ps on the nobody
  flag's paths, which no repair had mended. The fifth round therefore
  chooses its repeaters before any change, with every net extracted, and
  they are judged only once routed;
* the skew across levels passes by 1.6 ps (45.4 against 47 ps, closing
  05): the nobody flag, behind the fifth round's three delay buffers, is
  the earliest register, and its paths into ``u_schedule/copy_mask`` set
  how late it may come, so any change to its branch of the tree or to
  those paths can bring back either miss;
* the fifth round's delay buffers ahead of the early registers are counted
  without their nets' parasitics, about 1 ps a buffer early, and its
  window (44 ps from the top's mean) counts only the top's registers; the
  banks' registers' mean is taken as 4.4 ps above it, from the fourth
  round's flat timing;
* ``flow/ipw_top/eco_common.tcl`` holds the procedures of the fifth round
  on; its first two repeat the first, second and fourth rounds' own copies
  (the ``duplicates`` tool lists the pairs), and the fifth round's hold
  step has the fourth round's shape. The older rounds keep their copies,
  since an edit of their scripts rebuilds every round after them.
