Tree balance 01: flat timing's port reference, the skew measured flat, and the top's tree balanced against the banks' registers
==============================================================================================================================

Runs of 2026-12-23 on top-eco-03 round 2 c (the top's database, signed off
at ``deef432``) and on two rebuilds of the top from its clock tree in a
clone of ``1899f41`` (branch ``tree-balance``, build folder of its own, the
bank and the top's placement copied from the main cache, where their stage
stamps matched).

Flat timing's miss on ``qm_desc_ready``, traced
----------------------------------------------

Flat timing read -5.9 ps at SS on ``qm_desc_ready`` into
``u_desc_queue/u_output/out_data[65]``, where the top's sign-off passes the
same endpoint at +10.7 ps (``timing/func/SS/sta.tsv``). The launch of the
port's input delay is the difference. The SDC counts the port budgets from
the register nearest the mean clock arrival (``at_mean_arrival clk``,
sign-off's helper). In the top's sign-off the banks are macros, which the
helper leaves out, so the mean is the top's registers' (403.5 ps) and the
reference is ``u_ingress/held_data[48]``; in flat timing the banks'
registers count too, the mean is 420.1 ps, and the reference is
``u_registers/count_drop_trunc[1]``, 447.5 ps late. The 16.6 ps between the
two means is the 16.6 ps between the two slacks. The miss is therefore the
skew between the levels seen through the port budgets: the banks' registers
come about 27 ps after the top's on average.

The skew across levels, measured flat
-------------------------------------

``make targets`` summed the bank pins' arrival at the top and the bank's
insertion measured alone (213.2 to 261.9 ps behind its pin, mean 229.3).
The bank alone is clocked through its SDC's port driver, a BUFx4 (RVT); in
the top its pin is driven by the trunk's BUFx16f tap with 45 to 52 ps of
slew at SS. Flat timing on c, with every register's clock arrival written
out (SRAM macros left out, as sign-off leaves out a macro's), puts the
bank's registers 191 to 243 ps behind its pin (210 on average), about 19 ps
earlier than the sum. At SS, c's registers:

================ ======= ================ ========
registers        count   ps               mean
================ ======= ================ ========
top              8,302   363.7 to 432.8   403.5
``u_bank_0``     2,065   395.9 to 445.1   412.1
``u_bank_2``     2,065   422.0 to 471.2   438.2
all              24,822  363.7 to 471.2   420.1
================ ======= ================ ========

farthest from the mean 56.4 ps against 47 (the sum gave 69.6). Since
``edb4549`` flat timing writes these arrivals and ``make targets`` judges
the skew from them; with no arrivals the check fails (seen with a folder
that does not exist). The same measurement shows the view's fault behind
it: the bank's registers' mean behind its pin is 197.8 ps with an ideal
edge at the pin, 208.8 ps at 40 ps of slew and 212.9 ps at 60 ps, and the
top's tree hook balanced against the middle of the view's shortest and
longest clock paths, 192.7 ps.

Two other things were seen on the way. Walking every register's clock
paths before ``write_timing_model`` made the bank's slow view 27.5 ps
slower in clock-to-output (368.4 against 340.9 ps on ``fr_body_valid``),
same database and SDC; the abstract measures after writing the view, and
its views are byte for byte those in use. And ``make -j2 signoff`` from a
clean checkout of ``1899f41`` stopped a minute in, in the bank's floorplan
(``No rule to make target 2_1_floorplan.sdc``): the flow's makefile is not
safe under ``-j``, and is called with ``-j1`` since ``edb4549``. The closing
run was not started again this session.

Attempt 2: the tree balanced against the banks' registers' mean
---------------------------------------------------------------

Branch ``tree-balance``, ``e7e1088``, the top rebuilt from its clock tree at
eight threads:

* the bank's abstract writes, beside each view, the mean clock arrival at
  the bank's registers behind its pin for slews of 0 to 100 ps at the pin
  (``ipw_bank_slow.clock``; 197.8, 203.8, 208.8, 212.9, 216.3 and 219.1 ps at
  SS), and the top's tree hook takes the mean at the slew that its trunk
  gives the bank pins;
* each side of the banks' trunk gets its own root in the tree hook, which
  the first ECO round did before (``TOP_ECO_CLOCK_TRUNK`` empty).

The tree hook read 52.5 ps of slew at the bank pins and 211.4 ps behind
them, and put one delay buffer ahead of the top's register trees: the top's
registers' mean went from 408.2 to 447.9 ps at SS against the banks' 436.7
(bank pins 225.3 ps). The one buffer added 39.7 ps where 28.5 were wanted:
it stood on the spine, and the port's own net, now reaching it, slowed by
21 ps.

=================== ================ ============ ======================================
stage               setup WNS (ps)   TNS (ps)     notes
=================== ================ ============ ======================================
tree                -98.6            n/a          hold +10.0 ps (top-route-14: -98.6)
global route        -59.8            -5,287       no overflow; an STA of the database
                                                  without the hook's 1.10 RC factor found
                                                  88 misses, all into the descriptor
                                                  output stage (top-route-14: -42.5)
final (flow)        -33.7            -2,142       detailed routing 0 violations
                                                  (top-route-14: -41.7, -2,064)
=================== ================ ============ ======================================

The banks' pins came within 4.6 ps of each other (218.3 to 222.9 ps at
global route, against 202.4 to 225.9 on top-route-14's), so the trunk's
roots a side balance the columns. Flat timing on the flow's final views
(the bank as signed off): the top's registers 407.0 to 484.8 ps (mean
438.2), the banks' 403.6 to 462.1 (means 419.9 to 429.1), all 403.6 to
484.8, mean 428.8, **farthest 56.1 ps**: the top's registers now come 14 ps
after the banks' on average, and the skew is no better. Flat timing's setup
there read -210.4 ps on the write broadcast into ``u_bank_3`` (the slow
edges into the east banks that the second ECO round sizes, -134.8 ps
before that round on top-eco-02), hold -17.8 ps at SS and -9.5 ps at FF.

The first ECO round on it stopped on DRT-1231 at
``u_desc_queue/entry[740]/SI`` (the pin class of earlier stops); two
variants with the nets of cells within 2 and 4 um rerouted were stopped
after the attempt's figures above had settled that the skew had not
improved.

Attempt 3: the delay ahead of the roots, its cell by measured lateness
---------------------------------------------------------------------

Branch ``tree-balance``, ``49a5e93`` and ``fe0f04a`` (the first start stopped
at once on a message of the hook's own, ``invalid command name
"wire10299"``), the top rebuilt from its clock tree at fourteen threads. The
tree hook puts the delay ahead of each of the builder's roots on the clk
port's net (one: ``wire10299``), on the root itself, so that the port's net
keeps its length and load, and tries seven buffers there, keeping the one
whose measured lateness ends nearest zero:

    cts_post.tcl: tree delay step 0, BUFx4f_ASAP7_75t_SL ahead of 1 roots: lateness -0.1 ps
    (BUFx2_ASAP7_75t_SL -5.0, BUFx3_ASAP7_75t_SL -1.8, BUFx4f_ASAP7_75t_SL -0.1, BUFx6f_ASAP7_75t_SL 1.9,
    BUFx8_ASAP7_75t_SL -12.0, BUFx12f_ASAP7_75t_SL 2.8, BUFx16f_ASAP7_75t_SL -3.0)
    cts_post.tcl: bank clock trunk, 8 buffers and 0 for delay; 1 delay steps ahead of the register trees;
    bank pins at 215.7 ps, the bank's registers 211.4 ps after its pin, the top's registers' mean 427.2 ps, SS

=================== ================ ============ ======================================
stage               setup WNS (ps)   TNS (ps)     notes
=================== ================ ============ ======================================
tree                -98.6            n/a          hold +9.8 ps
global route        -61.9            -5,112       no overflow
final (flow)        -47.1            -2,492       detailed routing 0 violations
=================== ================ ============ ======================================

Flat timing on the flow's final views: the top's registers 386.4 to 465.2 ps
(mean 419.1), the banks' 382.4 to 449.1 (means 398.7 for ``u_bank_0`` to
416.0 for ``u_bank_2``), all 382.4 to 465.2, mean 413.0, **farthest
52.2 ps**. Balanced to 0.1 ps at the tree with placement parasitics, the two
levels' means stand 8 ps apart once routed, and the west banks' pins come
up to 17 ps before the east's again. The farthest register is now a top
one, at the late end: 63 of the 69 top registers more than 30 ps after the
top's mean are ``u_ingress``'s, in the west column. On c, after both ECO
rounds, ``u_ingress`` held 106 of the 133 top registers more than 25 ps
before the top's mean: the builder's tree leaves the west ingress's leaves
30 ps or more off its mean either way, and with the banks' own 49 ps behind
their pins that spread alone takes the window. Flat timing's setup on these
views read -102.3 ps on the write broadcast into ``u_bank_3`` (the class the
second ECO round sizes), hold -13.8 ps at SS and -7.6 ps at FF, before the
ECO rounds' hold repair.

The ECO rounds were not run on attempt 3: its skew at the flow's final
views (52.2 ps) misses the window as c's does (56.4 ps), and the rounds and
a sign-off need about two and a half hours.

Where the three attempts leave the skew
---------------------------------------

========================================= ==================================== =============
attempt                                   change                               skew (flat)
========================================= ==================================== =============
top-eco-03 j (runs/top-eco-03.rst)        a root a side of the banks' trunk,   56.4 ps on c
                                          in the first ECO round               (69.6 by the
                                                                               old sum)
tree balance 2 (``e7e1088``)              the banks' registers' mean behind    56.1 ps, flow
                                          the pin at the trunk's slew; roots   final
                                          a side in the tree hook; the delay
                                          between port and roots (+39.7 ps)
tree balance 3 (``49a5e93``)              the delay ahead of the root, its     52.2 ps, flow
                                          cell by measured lateness (-0.1 ps)  final
========================================= ==================================== =============

The means of the two levels can now be balanced at the tree; what is left
is the spread inside each level: the top's tree 79 ps (386.4 to 465.2 ps)
with the west ingress's leaves at its ends, the bank's registers 49 ps
behind its pin, and the columns' pins 9 to 17 ps apart once routed. The
next change is in the top's tree (the ingress's leaves, and the trunk's
nets routed as the banks' clock, with a rule and on upper layers), judged
on flat timing's arrivals after global routing. The database stays c.

A fourth rebuild (``e0d9ae8``, the same tree as attempt 3 with clock nets
globally routed on M3 to M7, so that none runs along M2) reached the flow's
final views as the session ran out: setup -59.1 ps (TNS -5,845 ps) after
global routing with no overflow, -30.6 ps (TNS -1,448 ps) at the final
report, detailed routing 0 violations. Its flat timing and skew were not
measured; its database is in the branch's build cache only.

The next checkout was laid anew from main alone, on a replaced machine with
an empty cache: the branch's commits (``e7e1088``, ``49a5e93``,
``fe0f04a``, ``e0d9ae8``) and the fourth rebuild's database are not in the
repository or on the machine, so the attempts stand in this record in words
and figures only.

Not run this session: the closing ``make signoff`` from a clean checkout
(its first start stopped on the ``-j2`` fault above); the ECO rounds and a
sign-off on either attempt.

The top on the late bank's views, and the hand-off, on c
-------------------------------------------------------

In the main cache, ``make handoff`` (``edb4549``) rebuilt the bank's and
the late bank's views and the top's abstract and wrote ``build/handoff``
anew from c (28 files, ``SHA256SUMS``; the top's database there is c's,
same digest). The ECO stages' stamps of the bank, the top's first round
and c were renewed by hand before it: ``1899f41`` moved the violation check
into the common ECO stage and changed how ``eco2_pre.tcl`` finds a net's
driver, which changes the stamps' digests but not what the rounds do; the
rounds' own violation reports read 0 (c and the first round; the bank's
ECO changes no net and does not route). No clean rebuild confirmed it.
The bank's views came out byte for byte as before.

``signoff run signoff/ipw_top.toml -D bank_views=.../late --only
slack,clocks,electrical,levels`` on c: SIGNOFF PARTIAL with the four checks
passed, setup +6.4 ps and hold +1.7 ps, the figures on the signed-off bank.
