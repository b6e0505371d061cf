Bank route 02: the SRAMs' clock leaf split
==========================================

Sign-off's static drop had failed the bank since bank-route-01: 7.2 mV
(1.03%) on VDD against 3.5 mV (0.5%), at the clock leaf buffer
``clkbuf_leaf_0_clk`` (runs/bank-route-01.rst). The builder had hung the
four SRAMs' clock pins on that one buffer. They stand along the north edge
at x 17.8, 34.5, 84.4 and 102.8 um, so the buffer drove 85 um of wire and
four clock pins: 62.3 uW in sign-off's power list for the drop, where a
register leaf draws 11 to 18 uW. It stood at the west end of the row
segment between the head and link macros, fed by the one via stack there;
moving it within the rows (bank-eco-01's keep-out) and halving the M5
strap pitch had left the drop as it was.

Change
------

``flow/common/cts_post.tcl`` (``530ed71``) splits a leaf of the builder's
that drives macro clock pins where two neighbouring pins stand more than
30 um apart along x, with one buffer of the leaf's type a group, placed at
the middle of its pins and fed from the leaf's input net, before the
repair after the tree. In the bank it made two leaves:
``clkbuf_leaf_0_clk`` with the two body macros at (26.1, 108.3) um, in the
channel between them, and ``clkbuf_leaf_0_clk_macro1`` with the head and
link macros at (93.6, 108.4) um. At the top the banks hang on a trunk of
their own, so the split finds nothing there.

The run took the rebuilt bank's database through placement (checkout
``bdb1b67``, the same change before it was brought onto main) and ran the
tree, global and detailed routing and the final report at eight threads.

Results
-------

=========================== =================== ===================
figure                      bank rebuilt        bank-route-02
                            (one SRAM leaf)     (split)
=========================== =================== ===================
after the tree's repair     +22.2 ps, hold      +21.9 ps, hold
                            +10.0 ps            +10.0 ps
hold buffers, tree and      1,232 and 490       917 and 64
global routing
routed, flow (SS, RCX)      -1.35 ps, hold      +14.75 ps, hold
                            +5.64 ps            +5.33 ps
wire                        141,703 um          140,501 um
detailed routing            0 violations        0 violations
static drop, sign-off       7.2 mV (1.03%) VDD  2.92 mV (0.42%) VDD,
                                                3.06 mV (0.44%) VSS
=========================== =================== ===================

The drop was read by sign-off's ir check alone (``--only ir``, 435 s), from
a scratch copy of the bank's sign-off configuration that names the routed
``6_final`` of the flow's base variant instead of the ECO's, not
committed. It passes on both nets. The two SRAM leaves draw 33.3 and
33.1 uW, and the worst cell is now ``clkbuf_1_1__f_clk``, the buffer above
them (3.06 mV on VSS at (101.1, 68.6) um), 0.44 mV inside the limit.

The ECO
-------

The bank's ECO (``make bank-eco``) first ran with its keep-out over the top
rows between the head and link macros, which was meant for the old leaf.
It moved the split's east buffer out of the box, rerouted two nets, and
detailed routing then stood at 160 spacing violations (63 on M1, 97 on M2)
for three passes of about nine minutes each; it was stopped. The keep-out
is gone from ``fbcccc6``, and the ECO was started again without it. With
no cell to change (setup +14.75 ps against the 5 ps margin) and no box, it
changed nothing, and its detailed routing still stood at 128 and then 160
spacing violations on M1 and M2. Since ``6c0bf69`` the ECO skips detailed
routing when no net changed; it then passed the routed bank through with
its fill, final report, GDS and the three timing views, in about four
minutes.

Sign-off
--------

``signoff run signoff/ipw_bank.toml -j 10 --record`` on the ECO's
database (checkout ``9c38463`` with the ECO script of ``6c0bf69`` and
the pending list without the bank's drop; 17 minutes):

**SIGNOFF PASS ipw_bank**: 27 checks passed, none open; frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. DRC, LVS
(traced), routing, equivalence, the RTL comparison, the gate-level bench,
crossings, clocks, electrical, slack and the static drop all pass.

=========================== ===================
figure                      bank-route-02
=========================== ===================
setup slack                 +10.8 ps
hold slack                  +5.3 ps
static drop                 0.44% (3.06 mV) VSS
power                       41.43 mW
cell area                   1,760.5 um2
wire                        140,502 um
=========================== ===================

A first whole run, with the bank's drop still on the pending list, failed
its ir check on that row, since sign-off asks for a pending row to go once
nothing fails under it; it was stopped before its DRC, RTL comparison and
mutants had ended, every other check having passed. The top has not yet been run on these views; since they change
with the tree, the top runs again from its own tree.
