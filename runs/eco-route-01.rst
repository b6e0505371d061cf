ECO route 01: the clock nets' rules in the ECO's detailed routing
==================================================================

On bank-route-02 the ECO stage's detailed routing stood at 160 spacing
violations on M1 and M2 for three passes, with or without a change, where
the routed bank's own detailed routing had ended at none. We ran the ECO's
routing steps on a copy of the routed bank's ``6_final.odb`` in a scratch
variant, through ORFS as the ECO stage runs, at four threads.

Cause
-----

The settings are not the cause. The flow's detailed routing ran with no
via-in-pin layers, seed or extra arguments for this platform and design,
and the ECO's runs the same; both take M2 to M6 for signals and M4 to M6
for clocks from the database, and both remove the fillers before routing.
Pin access gave the same figures in both (12,220 access points generated,
no pin without one), and track assignment the same wires.

All 160 violations sit on nets that carry a non-default rule from the
clock tree builder: the 72 nets named ``CTS_NDR_*``, which hold M1 to M3 at
36 nm of spacing against the default 18 nm. 137 of them pair such a net with
a VDD or VSS rail, the others with a neighbouring net or a cell's own pin,
and the gap they mark is 18 nm, the default spacing. The router tapers a
rule's net to the default rule at its pins, and the database keeps that:
in the wire of ``clk_regs`` the paths on M3 to M5 carry ``CTS_NDR_1`` and
the pin vias on M1 and M2 carry no rule. Reading the routed net back, the
router holds those tapered pin wires to the net's doubled spacing. It cannot
move the rails or the pins, so every pass ended where it began, with the
wire length (140,501 um) and via count (132,890) unchanged.

With the rules taken off the 72 nets before detailed routing, the same
database came out of the first pass with no violation and the router
stopped there.

Fix
---

``flow/common/eco_timing.tcl`` now takes the rule off every net that keeps
its wires, runs detailed routing, and puts each rule back, so the database
it writes is the same as before apart from the changed nets. A changed
clock net keeps its rule and is routed with it. The stage still skips
detailed routing when no net changed.

Results
-------

================== ================================== ========== =========== ========
run                what                               pass 0     pass 1      time
================== ================================== ========== =========== ========
eco-route-01a      routed bank as it is, nothing      160        160         34 min
                   changed (the ECO's steps)          (63 M1,    (63 M1,     (two
                                                      97 M2)     97 M2)      passes)
eco-route-01b      the same, rules off the 72 nets    0          not run     13 min
eco-route-01c      ``eco_timing.tcl`` with the fix,   43 (M2,    0           25 min
                   setup margin 20 ps: 3 cells        M3, on the             (three
                   resized, 8 nets rerouted           new wires)             threads)
================== ================================== ========== =========== ========

eco-route-01a, the router's own lines after each pass::

    [INFO DRT-0199]   Number of violations = 160.
    Viol/Layer          M1     M2
    Metal Spacing       63     97

and two of its markers::

    violation type: Metal Spacing
    	srcs: net:VSS net:clk_regs
    	bbox = (56.7180, 23.7330) - (56.7540, 23.7510) on Layer M1
    violation type: Metal Spacing
    	srcs: net:u_write/header_clk net:VDD
    	bbox = (25.9420, 81.2790) - (25.9790, 81.3060) on Layer M2

eco-route-01c ran the stage itself on the copy with a setup margin of 20 ps
in place of 5, so that repair resized three cells (``RSZ-0051 Resized 3
instances: 1 up, 0 up match, 0 down, 2 VT``). The first pass left 43
violations on the eight rerouted nets (14 shorts on M3, end-of-line and
spacing on M2 and M3), and the second ended at ``Number of violations = 0``
with the wire length at 140,501 um.

Not checked
-----------

We did not run the final report, the GDS or sign-off on eco-route-01c's
database, and no ECO has yet rerouted a clock net that carries a rule. While
the rules are off, the router also lets a changed net come within the
default spacing of a clock net's wires, which the kit's rules allow but the
clock tree's rule meant to avoid. Each detailed routing of the whole bank
costs about 13 minutes a pass at four threads, however small the change.
