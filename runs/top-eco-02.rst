Top ECO 02: the descriptor ready's pin and tree, and the slew into the banks
============================================================================

The second ECO on top-route-14's routed database (the base at ``b12cd4e``,
its placement from top-route-13 at ``7594440``), run as ``make top-eco``
variants from the same base, each in a ``FLOW_VARIANT`` of its own. Each
change comes from a cause read on the first ECO's database (top-route-14,
``runs/top-route-14.rst``):

* **The ready's wire.** Sign-off's last 81 setup misses (-30.6 ps) all
  started at ``qm_desc_ready``. Its pin stood at x 191 um, at the west end
  of the descriptor pins, with its input buffer below it at the spine's
  north side (x 185.7, y 167.9 um). The 25 gates that take the ready (14 OR2
  and 11 NOR2) stand at x 220 to 276 um, so after 113 um of M7 down from
  the pin the ready ran up to 85 um east through a tree of 24 buffers,
  three deep. The stage from the input buffer to the tree's first branch
  took 43 ps at SS, and three buffers in a row there each drove a single
  buffer beside it.
* **The slew into the banks.** The bank's Liberty view has scalar setup and
  hold constraints and no slew limit on its inputs, so neither the top's
  flow nor its sign-off sees the slew at a bank pin. On the first ECO's
  database, read with the flow's SPEF in an analysis session, 404 bank
  input pins on 208 nets were over 320 ps (the standard cells' limit, which
  the bank's own input cells are held to), 106 over 400 ps and 38 over
  500 ps, up to 1.03 ns on ``u_bank_7/rel_chain[21]``. That is flat
  timing's worst miss (-106.2 ps): the bank's input delay cell takes 718 ps
  with that edge, where the top, with the bank's view, read +188.6 ps on
  the same path.

The changes, in ``flow/ipw_top/eco_pre.tcl`` and the ``Makefile``:

* the ready's buffer tree is taken out and its input buffer, as a BUFx16f,
  drives the 25 gates itself; the pin moves to the middle of the gap
  between two north pins nearest above the gates' mean x (251.6 um), and
  the input buffer to below it;
* with ``TOP_ECO_MAX_SLEW = 320`` the design gets a 320 ps slew limit
  ahead of the ECO's ``repair_design`` (10% margin), which then buffers the
  nets into the banks;
* setup repair's margin is 10 ps, from 5: at the first ECO its last figure
  was -21.6 ps and sign-off's -30.6 ps, since it times the nets it makes
  without parasitics.

Variants
--------

=========== ================================================ =========================================================
variant     changes                                          result
=========== ================================================ =========================================================
a           pin at the mean x of the tree's three first      routed with 0 violations; sign-off (``--only
            branches (230.1 um), input buffer below it, the  slack,clocks,electrical``): setup -5.2 ps on 16
            6 buffers that drove a single buffer within      endpoints (TNS -52.5 ps), all on the tree's east branch
            5 um taken out; no slew limit                    behind three buffers; hold +4.2 ps; clocks and
                                                             electrical pass. The flow's final report: -18.4 ps
eco (b)     a, with the 320 ps slew limit                    ``repair_design`` put 717 buffers on 408 nets; 819 cells
                                                             changed, 9,716 nets rerouted; detailed routing stopped
                                                             in its third pass with DRT-1231 on
                                                             ``u_desc_queue/entry[338]/SI``
c           the whole tree taken out, pin at the gates' mean the same DRT-1231 on the same pin, in the second pass
            x (251.6 um), with the slew limit
d           c without the slew limit                         routed with 0 violations (2,643 nets), but the final
                                                             report stopped on the SPEF (STA-1670): the nets between
                                                             the removed buffers had kept their wires with no pins
                                                             (RCX-0114). The script now removes those nets, and fails
                                                             if one still has a pin
e           c with every neighbour's net rerouted            stopped by hand once d's fault was found
            (``TOP_ECO_NEIGHBOUR_SPAN_UM=10000``)
f           d with the fix                                   routed with 0 violations (95 cells changed, 2,643 nets
                                                             rerouted), but the flow's final report read -68.4 ps,
                                                             against -18.4 ps for a. The ready's port net, whose pin
                                                             now stood over ``u_bank_1`` near its east edge, went down
                                                             the channel on M5 (141.6 um, 116.7 of them M5) where a's
                                                             went straight down M7 (120.2 um, 113.5 of M7), and the
                                                             input buffer's one net to the 25 gates took 94.2 um of M2
                                                             to M4: 88.8 ps at the port and 61.6 ps plus 20.2 ps of
                                                             wire at the buffer. The placement estimate that had
                                                             favoured the whole tree's removal (19 ps) did not hold
g           e with the fix                                   routed with 0 violations (812 cells changed, 10,016 nets
                                                             rerouted): with every neighbour's net routed again,
                                                             DRT-1231 did not come back. It was made before the
                                                             stage's order was fixed, so its three hold-cell nets are
                                                             open, and its ready tree is f's; it was not signed off or
                                                             timed flat
h           a, with the ECO stage fixed (pre-step after the  routed with 0 violations, no net without wires; the flow's
            incremental global route starts, and a stop on   final report -18.9 ps. This is the top's ECO database
            any net without wires), at ``b576fce``
=========== ================================================ =========================================================

Variant a was taken forward, and h is a with the stage's fault mended (see
the sign-off of variant a below). h's database was copied to the ``eco``
variant, whose stamp it matches (``flow/ipw_top/eco_pre.tcl`` and
``flow/common/eco_timing.tcl`` as committed at ``b576fce`` are the scripts
that h ran, and ``TOP_ECO_MAX_SLEW`` is empty), so ``make top-eco`` finds it
up to date. a's log, which h repeats cell for cell: ``qm_desc_ready from x 190.976 to 230.080 um
(branches' mean 229.734, 329 pins and straps on M7)``, ``input423 as
BUFx16f from x 185.652 to 229.502 um``, six buffers taken out
(``rebuffer14162``, ``rebuffer14115``, ``rebuffer10532``, ``rebuffer10524``,
``rebuffer14160``, ``rebuffer14146``), 17 hold delay cells as at the first
ECO, ``repair_design`` 7 buffers on 12 nets, and setup repair from -31.0 to
-14.1 ps in the ECO's view (22 cells resized, 29 pin swaps); 102 cells
changed or moved, 2,692 nets rerouted, 194 neighbours' nets over 100 um
kept their wires, and detailed routing ended with 0 violations.

``u_desc_queue/entry[338]`` stands at x 331.7, y 158.8 um in the spine; the
net on its SI pin spans 1.6 um, so it was among the nets routed again, and
the pin access step had found access for every pin (``stdCellPinNoAp`` 0)
before the pass that stopped. Variant e and g route the nets of long
neighbours too, the remedy that ``signoff help closing`` gives for
DRT-1231.

Sign-off of variant a
---------------------

``signoff run signoff/ipw_top.toml -j 7 --record`` on variant a's database
(copied to the ``eco`` variant). ``runs/signoff.csv`` holds its figures.

* slack open: setup -5.2 ps at SS on 16 endpoints (TNS -52.5 ps), all
  from ``qm_desc_ready`` into ``u_desc_queue/u_output`` ``out_data``
  registers behind the tree's east branch (the input buffer, then
  ``rebuffer10519``, ``rebuffer14159`` and ``rebuffer14118``, 65 ps, then
  OR2, OA211 and AOI21); hold +4.2 ps; output setup passes. The ``--only
  slack,clocks,electrical`` run before it gave the same figures;
* clocks, electrical, grid, ir, corners, constrained, sdc, exceptions,
  equiv, rtl, gatesim, bench, coverage, power, design, structure,
  crossings, macros, placement and size pass;
* parasitics, lvs and routing fail on the same three nets, which have no
  wires: ``eco_hold_net_014510``, ``eco_hold_net_114511`` and
  ``eco_hold_net_214512``, the outputs of the pre-step's first three hold
  delay cells (``eco_hold_0`` to ``eco_hold_2``, on
  ``u_release_router/u_port/held_data[42]``, ``[43]`` and ``[7]``).

The cause is the ECO stage's order: the pre-step made those cells before
``global_route -start_incremental``, and legalization did not move them
after it, so the incremental global route never took their nets, and
detailed routing, which counts no open, left them without wires and
reported 0 violations. The first ECO of top-route-14 made the same cells
the same way; its database was only judged with ``--only
slack,clocks,electrical``, so the opens were not seen there. The stage now
starts the incremental global route before the pre-step and stops if a
signal net with two pins or more has no wires; on variant a's database that
check lists the three nets, and on the base database none.

Sign-off of variant h
---------------------

``signoff run signoff/ipw_top.toml -D top_final=.../eco_h --only
placement,grid,parasitics,electrical,slack,corners,power,lvs,clocks,ir,routing,structure,equiv,gatesim,size,macros,constrained,sdc,exceptions,crossings,levels,goals
-j 7``, at ``b576fce``:

* slack open: setup -3.7 ps at SS on 10 endpoints (TNS -26.5 ps), all from
  ``qm_desc_ready`` into ``out_data`` registers behind the tree's east
  branch, as on a; TT +75.3 ps and FF +101.5 ps. Hold +0.8 ps at FF,
  +7.6 ps at TT, +12.9 ps at SS;
* lvs, routing and parasitics pass (no open), and grid, ir (1.553%),
  clocks, electrical, corners, power, constrained, sdc, exceptions, equiv,
  gatesim, structure, crossings, macros, placement, size and levels pass;
* goals could judge only the outline, which passes: the run left the bench
  out, so the bench's two figures were missing, and the check said so as
  an error. On variant a's whole run, with the same RTL and bench, goals
  passed;
* drc, faults, mutants, bench, coverage, rtl, design and lock were not run
  on h. drc passed on a's layout, which differs from h's in the wires of
  the nets that the two ECOs routed; the rest do not read the layout.

Flat timing, scan shift and targets
-----------------------------------

``make flat-timing`` on h's sign-off netlist and parasitics (through a
folder of links, ``SIGNOFF_OUT=build/so_h``):

====== ====== ========== ========== ========== ========== ==========
corner mode   setup (ps) TNS (ps)   hold (ps)  boundary   boundary
                                               setup (ps) hold (ps)
====== ====== ========== ========== ========== ========== ==========
SS     func   -134.77    -822.0     +20.72     -134.8     +43.4
SS     shift  +6,073.3   0          +20.72     +6,073.2   +43.4
FF     func   +101.01    0          +5.33      +197.4     +17.0
FF     shift  +6,319.4   0          +5.33      +6,319.4   +17.0
====== ====== ========== ========== ========== ========== ==========

Hold passes everywhere now (the pre-step's delay cells). The worst setup
paths are between the levels: ``u_release_router/rel_chain[21]`` into
``u_bank_7`` and ``u_bank_0`` (-134.8 and -128.3 ps; 1.03 ns of slew at
those pins, since the variants with the slew limit were not taken), then
the write broadcast into ``u_bank_3`` and ``u_bank_4`` (-34.4 ps), then
the top's own AXI4-Lite read paths. The same run on a's sign-off read
-132.2 ps at SS and failed its annotation check on the three open nets.

``make scan-sim-top`` on a's database shifted all 20 chains (h changes no
scan connection). ``make targets`` on h: both levels' drop 1.990%
(0.437 + 1.553) against 2.5%; skew across levels 69.9 ps from the mean of
424.9 ps against 47 ps (registers 355.0 to 483.9 ps; the top's own span
355.0 to 424.4 ps, the bank's insertion 48.7 ps, and the east banks' pins
come about 25 ps after the west banks'). Every other target passed.

Not run
-------

* a whole sign-off of h (drc, faults and mutants above);
* the top on the late bank's views, ``make handoff`` and ``signoff run
  --release``;
* flat timing and sign-off of the slew-limited variants (g routed clean).

Next
----

* The ready's east branch: the input buffer, ``rebuffer10519``,
  ``rebuffer14159`` and ``rebuffer14118`` take 65 ps before the OR2
  (variant a's sign-off path). Taking the whole tree out did not pay once
  routed (f); a tree of two levels, one buffer for each side at the
  branches' centres, or the pin above the middle of the gates with the
  present tree, is the next step.
* The slew into the banks: variant g shows that the ECO with the 320 ps
  limit routes once every neighbour's net is routed again; it needs the
  stage's fixed order, its sign-off and flat timing. The lasting fix is a
  slew limit that the top's flow sees, in the top's SDC or in the bank's
  views.
* Skew across levels: the east banks' pins about 25 ps after the west
  banks', and the top's own registers over 69 ps; this needs the tree.
