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
is gone from ``fbcccc6``, and the ECO was started again without it; its
end is not part of this record.

Not yet done: the bank's whole sign-off run on this layout, and the top on
its views. The bank's timing views change with the tree, so the top runs
again from its own tree.
