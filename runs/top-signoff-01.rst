Top sign-off 01: top-route-03 to GDS, and the first whole sign-off run of ``ipw_top``
======================================================================================

The top of ``257d29c`` (top-route-03, runs/top-route-02.rst), on the banks'
views after their ECO (bank-eco-02), was taken from its global-routed
database through detailed routing, fill, the final report and GDS, and then
through ``signoff run signoff/ipw_top.toml`` in both modes, the project's
scan shift simulation, flat timing and targets script, and the top's
abstract views. Sign-off and the scripts ran from a checkout of ``6b92a52``
(``257d29c`` plus records only), so that RTL, SDC and configuration are those
that built the database.

Detailed routing and the final stage
------------------------------------

Detailed routing took 59 minutes on eight threads (3,551 s) and ended with no
violation; the antenna check after it took about 30 minutes and found none.
With the flow's antenna repair after detailed routing skipped (the kit has
no diode cell), the route step took 1 h 34 min in all. The GDS merge first
stopped on the bank cell, which had no layout in the merge
(``ADDITIONAL_GDS`` was not set); with the bank's GDS given, it completed.
The routed top holds 45,833 cells (taps included) and the eight banks.

The final stage was started by hand on the routed database. The first
attempt, from ``make top-final``, began synthesis again at the step after
routing: the flow's make rules compare file dates, and RTL files had been
edited in the checkout while the route step ran. It was stopped within a
minute; the four synthesis results that it had rewritten were put back from
a copy taken earlier in the session, and the netlist that sign-off reads
(``1_synth.v``) was found unchanged.

Sign-off
--------

``signoff run`` took 52 minutes at ``-j 6`` (DRC 51 minutes of it, on 314 of
the die's 1,566 windows). Verdict FAIL: 22 checks passed, among them DRC,
LVS (traced, as the kit has no deck), routing, grid, equivalence, gate-level
simulation, bench, coverage, mutants, corners, parasitics, SDC,
constrained, exceptions, power (363.6 mW, of which 331.9 mW in the banks) and
faults. The failures:

=========== ========================================================== ===========================================
check       figure                                                     cause
=========== ========================================================== ===========================================
slack       setup -1,177 ps at SS (2,710 of 20,567 endpoints), -672   ``clk_axi`` reached its registers at
            at TT, -385 at FF; hold -670 ps func SS, -713 shift SS;   1,155 ps against ``clk``'s 519 ps (SS): the
            output hold -369 ps (``s_axi_awready``); output setup     AXI4-Lite read and table writes from
            -12 ps on two ``qm_desc_chain`` bits                      ``clk_axi`` into ``clk``, and the hold of
                                                                       the reverse paths and of the forwarded
                                                                       clock's ports (runs/top-route-04.rst)
electrical  slew up to 500 ns on 8,392 pins; capacitance 26 fF        ``scan_en`` unbuffered: the flow's SDC
            against 23 fF on two ``u_desc_queue`` gates               held it at 0, so no repair saw it
clocks      port skew 67.6 ps against 47 ps (95 of 756 port           registers at ports clocked 451 to 588 ps;
            registers, SS); clock slew 201 ps at                      the clock gate clone in ``u_axi_lite``
            ``u_axi_lite/write_data[22]`` at TT (12 pins)             drives a long branch
ir          2.66% VSS, 2.33% VDD against 2%, 18.7 mV at               the tree builder's delay buffers stand
            ``delaybuf_15_clk`` (271.4, 111.2 um)                     together at the clk entry
rtl         682 of 8,114 registers and 16 bank inputs differ from     renames by synthesis, read off the
            the RTL by proof or random cycles; 642 RTL registers      check's point list after the run: the
            unmatched by name                                         descriptor queue's entry memory rebuilt
                                                                       with words paired, registers under
                                                                       other names; equivalence of
                                                                       the synthesized and final netlists and
                                                                       the gate-level bench pass
structure   ``s_axi_bresp[0]``, ``s_axi_rresp[0]`` constant;          AXI4-Lite as designed; listed under
            byte-offset address bits unread                           ``[[allow]]`` after the run (faf2549)
crossings   16 scan inputs into the banks' chains, untimed in func    listed as static in func after the run
                                                                       (faf2549)
levels      the bank's sign-off report predates a top RTL change      the bank's sign-off is run again
record      no row for ``ipw_top`` in runs/signoff.csv                recorded once the top's figures settle
=========== ========================================================== ===========================================

The run's figures: 36,893 cells synthesized, 45,833 placed at the top and
111,250 at both levels (``all_levels_cells``), 70.99% utilization of the top's
core with the banks, 958 mm of wire, 0 DRC violations (188,527 markers in 18
rules that stock blocks break too, not judged), clock latency 1.155 ns (the
``clk_axi`` registers), clock skew 137 ps.

Project scripts on the routed top
---------------------------------

=================== ========================================================= ========
script              result                                                    verdict
=================== ========================================================= ========
scan shift          20 chains shifted through, bank chains and the top's four PASS
                    (three on ``clk`` of 2,699 to 2,700 flops, one on
                    ``s_axi_aclk`` of 97)
flat timing         SS func: setup -1,177 ps, hold -670 ps; between the       FAIL
                    levels setup -170 ps (``u_write_launch/wr_data`` to the
                    input registers of ``u_bank_3`` and ``u_bank_4``, the far
                    end of the broadcast), hold +13.1 ps; SS shift hold
                    -717 ps; FF func setup -385, hold -456 ps
targets             channels 10.48 um with no cell, pin sides, routing        FAIL
                    layers (M1 to M7), SLVT 21.7% at the top and 18.9% in
                    the bank pass; clock skew across levels fails (top
                    registers 451 to 588 ps, banks' registers 496 to 577 ps,
                    farthest 74 ps from the mean against 47); the drop of
                    both levels fails with the script's own estimate of the
                    top (7.25%, from the flow's analysis, as the top's
                    sign-off report was written to another folder);
                    sign-off's 2.66% gives 3.69% with the bank's 1.03%
=================== ========================================================= ========

The flat run's boundary misses show that the write broadcast from the west
end does not reach the eastern banks' input registers within the cycle at
SS; the bank's abstract times those pins at 600 ps into the cycle, and the
top's repair works on the worst 5% of endpoints only.

Abstract views
--------------

The top's LEF and its Liberty views at SS, TT and FF were written from the
routed database, one corner a session (about a minute each). Each session
warned 17 times that names in the flow's SPEF were not found in the design:
the clone of an AXI4-Lite clock gate (``clone_1_u_axi_lite/_295_``, its pins
and nets) and its output net, so those nets have no parasitics in the
views. ``make
handoff`` was not run: its rule starts from ``top-final``, which after the
RTL change would build the top again.
