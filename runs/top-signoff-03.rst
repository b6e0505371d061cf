Top sign-off 03: top-route-05 routed and signed
================================================

Top-route-05 (flow of ``7d7ed4c``, RTL of ``74a7ebe``; runs/top-route-05.rst)
was taken from its global-routed database through detailed routing, fill,
the final report and GDS, and through a whole ``signoff run --record`` in
both modes, from a checkout of ``7d7ed4c`` with a copy of the cache, eight
threads beside other runs. Detailed routing ended with no violation after
the initial pass and six repair passes (19,440, 3,281, 2,372, 73, 3, 3, then
0; 87 minutes, 937 mm of wire).

Verdict FAIL: 23 checks passed, three failed (grid, levels, record) and
five are open (rtl, ir, slack, clocks, electrical); sign-off took 51
minutes, DRC 48 of them on 314 of the die's 1,566 windows, clean. LVS
(traced), routing, equivalence, the gate-level bench, crossings, corners,
parasitics, SDC, constrained, exceptions, structure, coverage, mutants and
power (365.25 mW) passed. Of the failures, grid is mended in the flow from
``3e1ae2a``; levels failed because the bank's sign-off report predates the
top's RTL changes, which the bank's configuration includes for its bench,
and the bank's sign-off was run again on the RTL of ``e5ba59a`` (OPEN on
its drop only); record failed on the pending row that top-signoff-02 had already made stale. The
run's figures: 36,512 cells synthesized, 937 mm of wire, setup -51.1 ps,
hold -18.9 ps.

Against top-signoff-02, the routed top-route-04:

========================== ========================== ==========================
figure                     top-signoff-02             top-signoff-03
========================== ========================== ==========================
setup, SS                  -92.6 ps, 945 endpoints,   -51.1 ps, 130 endpoints,
                           24.9 ns                    1.7 ns
output setup, SS           -12.7 ps, 2 endpoints      -45.2 ps, 10 endpoints
hold, func                 -30.7 ps (SS), -24.4 (FF)  -18.9 ps (FF), 20
                                                      endpoints; none at SS
hold, shift                -113 ps (SS)               -18.9 ps (FF); none at SS
clock slew, TT             91 ps on 16 pins           124 ps on 1 pin
port skew                  the divider's flop only    the divider's flop only
rtl                        682 registers differ       366 registers differ
========================== ========================== ==========================

The misses, and what stands for them:

slack
  Setup -51.1 ps at SS on 130 endpoints, the worst from the ingress head
  register's flags into the enable of a clock gate in the scheduler
  (``u_schedule/_4428_/ENA``); a gate's enable has to settle before the
  gate's clock, which comes ahead of its registers' by the branch below
  it. Output setup -45.2 ps on ten ``qm_desc_bytes`` bits, the descriptor
  output stage, which global placement put away from its pins in this run
  (placed at -33.5 ps on that side); the region of ``3891b9e`` holds it
  under them. Hold -18.9 ps at FF on 20 scan inputs of the scheduler's
  registers, in both modes.
clocks
  The divider's flop, 197.6 ps ahead of the mean at SS (listed as clocked
  apart from ``2207343``, after this checkout), and a clock slew of 124 ps
  at TT on one register behind a clock gate of the scheduler.
electrical
  Slew up to 0.60 ns on 594 pins from the tie cell with 64 loads, and 25 fF
  on three ``u_desc_queue`` gates; one tie cell a load from ``12a76e0``,
  after this checkout.
grid, ir
  The divider clock's ten cells on no supply net, so the drop could not be
  measured; tied from ``3e1ae2a``, after this checkout.
rtl
  366 of 8,311 registers and 16 bank inputs differ from the RTL, the
  descriptor queue's entry memory as before.
