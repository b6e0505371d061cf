Top sign-off 02: top-route-04 routed and signed
================================================

Top-route-04 (flow of ``44ebc05``, RTL of ``437bf90``; runs/top-route-04.rst)
was taken from its global-routed database through detailed routing, fill,
the final report and GDS, and through a whole ``signoff run --record`` in
both modes, from a checkout of ``b39a56e`` with a copy of the cache, eight
threads. Detailed routing ended with no violation after the initial pass and
five repair passes (13,709, 3,240, 2,382, 87, 5, then 0; 52 minutes, 931 mm
of wire); the flow's antenna step after routing was skipped as at
top-signoff-01, since the kit has no diode cell (Makefile, ``top-route``).

Verdict FAIL: 23 checks passed, two failed (grid, record) and six are open
(rtl, ir, slack, clocks, electrical, levels); sign-off took 57 minutes, DRC
52 of them on 314 of the die's 1,566 windows.

slack
  Setup -92.6 ps at SS (945 of 20,652 endpoints, 24.9 ns in all), on the
  AXI4-Lite read's second cycle, from the registered row select through the
  table's 32-row multiplexer into ``read_data``; output setup -12.7 ps on two
  ``qm_desc_bytes`` bits (the descriptor output stage); hold -30.7 ps at SS
  and -24.4 ps at FF from ``qm_rel_valid`` into the release port's input
  register; shift hold -113 ps from ``scan_in[19]`` into the first flop of a
  ``clk_axi`` chain, a path that the flow's SDC did not time (timed for hold
  from ``7d7ed4c``).
clocks
  Port skew: only the divider's flop is outside the window, 197 ps ahead of
  the mean at SS; it is clocked ahead of the tree on purpose, and is listed
  as clocked apart from ``2207343``. Clock slew 91 ps at TT against 60 ps on
  16 pins behind a clock gate of ``u_schedule``, whose gated leaf net spans
  148 um (x 207 to 355 um) with one BUFx12 for seven flops.
electrical
  Slew up to 1.09 ns on 605 pins (FF): one TIELOx1 drove 64 gates of the
  rewrite table through a module port, which the floorplan's tie repair
  counts as one load (one tie cell a load from ``12a76e0``). Capacitance
  25 fF against 23 fF on two ``u_desc_queue`` gates.
grid
  20 supply pins on no net, those of the divider clock's ten cells:
  ``global_connect`` passes over a dont_touch cell (tied before dont_touch
  from ``3e1ae2a``).
ir
  Not run, since those ten cells' current cannot be counted.
rtl
  682 of 8,157 registers and 16 bank inputs (``rel_valid``) differ from the
  RTL or have no partner, as at top-signoff-01: the descriptor queue's entry
  memory was rebuilt with its words paired, and registers were renamed.
levels
  The bank's sign-off report is OPEN, on its static drop (ipw_bank:ir).
record
  Nothing failed under the pending row ``ipw_top:record``: the run wrote the
  top's first rows to runs/signoff.csv, and the row is removed.

Passed, among others: DRC, LVS (traced), routing, equivalence with the
synthesized netlist, the gate-level bench, crossings, corners, parasitics,
SDC, constrained, exceptions, structure, coverage, mutants and power:
364.75 mW (each bank counted with the 41.58 mW of its own run). The run's
figures: 37,073 cells synthesized, cell area 6,809 um2 outside the banks
as sign-off counts it, 931 mm of wire, setup -92.6 ps, hold -113.4 ps.

Against top-signoff-01 (top-route-03): setup from -1,177 to -92.6 ps and
from 2,710 to 945 failing endpoints, hold from -713 to -113 ps, the port
skew down to the one listed register, the scan enable buffered (its 500 ns
of slew gone), and the AXI4-Lite readies' output hold of -369 ps gone:
``clk_axi`` now reaches its registers with ``clk``.

Project scripts on the routed top
---------------------------------

Run from the same checkout on top-signoff-02's database, netlists and
parasitics:

=================== ========================================================= ========
script              result                                                    verdict
=================== ========================================================= ========
scan shift          the top's four chains shifted through (three on ``clk``   PASS
                    of 2,713 and 2,714 flops, one on ``s_axi_aclk`` of 98);
                    the bank's chains were not run again on the bank
flat timing         SS func setup -92.6 ps (989 endpoints), hold -34.3 ps;    FAIL
                    between the levels setup -69.3 ps (the write broadcast
                    into the far banks; -170 ps at top-signoff-01), hold
                    +9.4 ps; SS shift hold -116.9 ps; FF func setup
                    +68.4 ps, hold -19.2 ps (between the levels +1.1 ps)
targets             channels, pin sides, routing layers and the SLVT share    FAIL
                    (22.9% at the top, 18.9% in the bank) pass; the skew
                    across levels reads 208 ps against 47 ps, from the
                    divider's flop at 273.2 ps (the banks' registers at
                    464.7 to 526.9 ps); the drop of both levels reads
                    5.21% with the script's own estimate of the top
                    (4.18%), since sign-off could not measure it
=================== ========================================================= ========
