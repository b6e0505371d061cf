Bank route 01: clock tree, routing and the first sign-off of ``ipw_bank``
=========================================================================

The bank of commit ``3f1d9a0`` (placement bank-place-03) was taken through
the clock tree, global and detailed routing, fill and GDS with the flow of
``ea52ba7``, and then through ``signoff run`` in both modes.

Clock tree
----------

The first two trees took the four SRAM clock pins off the net and hung them
on the register tree by hand afterwards. Both made hold worse, so the SRAMs
stay on the builder's own macro tree:

=================================== ============== ============== ============
SRAM clock pins                     worst hold     hold buffers   setup after
                                    before repair  inserted       repair
=================================== ============== ============== ============
on the nearest leaf (a gated one)   -62 ps         2,693, then    not reached
                                                   RSZ-0060
on the root and the nearest leaf    -143 ps        1,400          +17.7 ps
  with the right arrival
left on the macro tree (kept)       -74 ps         1,232          +22.2 ps
=================================== ============== ============== ============

The second attempt put three SRAMs on ``clknet_0_clk`` 65 to 132 um away,
which gave them 232 ps of wire delay and a 523 ps slew at the fast corner.
Every miss before repair is on SRAM inputs (``wd_in``, ``we_in``), which need
50 ps of hold against about 30 ps of clock-to-output from a scan flop at FF.
The HB delay cells, barred with the other ``*xp*`` cells, are freed for this
repair; each HB4xp67 gives about 36 ps at FF.

Routing
-------

Global routing had no overflow (22% of M2 to M6 used) and added 490 hold
buffers after its own repair. Detailed routing took 49.5 minutes on eight
threads beside other jobs and ended with no violation (4,668, 796, 698, 53,
11, 2, 2 and 0 at the reports along the way). No
antenna violation was found. The routed bank holds 15,178 cells (taps
included, fill excluded) and the four macros, 56% of the core.

Sign-off, first pass
--------------------

``signoff run signoff/ipw_bank.toml`` on this database took 25 minutes.
Twenty-four checks passed, among them routing, LVS, DRC, equivalence,
crossings, electrical, corners, clocks and power (41.5 mW). It failed on:

========= ================================================ ====================
check     figure                                           cause and fix
========= ================================================ ====================
slack     setup -1.348 ps, one endpoint of 4,740           the walk buffer's
          (``u_count/op_index[1]`` to a clock-gate enable  gate enable; two pin
          in ``u_walk/u_buffer``), func, SS                swaps in the ECO
                                                           give +8.2 ps
ir        1.11% VDD, 1.03% VSS (0.5% allowed), 7.7 mV at   the top row between
          ``clkbuf_leaf_0_clk`` (86.1, 108.8)              the head and link
                                                           macros reaches no
                                                           strap; next worst
                                                           3.1 mV. The ECO
                                                           clears those rows
gatesim   12 of 12 runs fail at tick 1                     the bench judged a
                                                           power-up valid at
                                                           time zero; fixed in
                                                           the bench
record    no row in ``runs/signoff.csv``                   the release run
                                                           writes it
========= ================================================ ====================

Hold passed at +5.4 ps. The ECO is ``flow/common/eco_timing.tcl`` run as the
variant ``eco`` (``make bank-eco``): sizing and pin swaps on the setup miss,
a keep-out over the three top rows of that channel, legalization of only the
cells that changed or stood in the keep-out, and rerouting of their nets.

After the ECO
-------------

The ECO swapped the inputs of two gates on the miss and moved the clock
buffer 1.6 um down, out of the keep-out; ten nets were rerouted, and detailed
routing ended with no violation after five passes (233, 170, 168, 0). The
second sign-off run (``signoff run signoff/ipw_bank.toml --record``, 14
minutes) passed 26 checks, gate-level simulation included, with setup
+6.1 ps and hold +5.2 ps, and failed only on the static drop:

=========== ============== ==============
drop        before the ECO after the ECO
=========== ============== ==============
VDD         1.11%, 7.7 mV  1.03%, 7.2 mV
VSS         1.03%, 7.2 mV  0.97%, 6.8 mV
=========== ============== ==============

The keep-out did not cure it. The buffer (``clkbuf_leaf_0_clk``, BUFx12)
now stands 1 um from a VDD strap on M5, so the rail is not the cause: the
drop is its own switching current through the single-cut via stack from M2
to M5 that feeds each rail at a strap, which sign-off reads at 46 ohm. Every
other cell is under 3.1 mV. The fix belongs in the grid (more M2 to M5 stacks
per row, for example M5 straps at half the pitch) or in the tree (leaf
buffers kept to BUFx8), and needs the bank to be routed again. It is listed
in ``signoff/pending``.

Denser M5 straps (trial, not kept)
----------------------------------

A trial of the next fix named above, from a copy of the committed flow with
the bank grid's M5 straps at 2.7 um instead of 5.4 um and nothing else
changed, taken to GDS at eight threads (no ECO) in its own build folder, and
``signoff run --only ir`` on it: VDD 1.06% (7.4 mV) and VSS 0.98%
(6.85 mV), both again at ``clkbuf_leaf_0_clk`` (86.08, 108.8 um). Twice the
M2 to M5 stacks per row left the drop where it was, so the strap pitch is not
its cause; the flow's own final report had +19.6 ps of setup. The grid stays
at 5.4 um, and the leaf buffer's size or place is the next thing to try.
