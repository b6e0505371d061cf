Repository and builds
=====================

Layout of the repository
------------------------

============ ===================================================================
folder       contents
============ ===================================================================
``rtl/``     RTL: ``ipw_pkg``, common FIFO and clock gate, ``bank/``, ``top/``
``model/``   reference model
``tb/``      testbench and SRAM simulation models
``sdc/``     constraints by level and mode
``flow/``    ORFS configuration and hooks for each level; shared scan, clock
             tree, abstract, supply and ECO hooks
``scripts/`` placement gate, floorplan and scan check, scan shift
             simulation, four-state simulation, coverage, flat timing, targets,
             stage stamps, bench on a patched copy
``signoff/`` sign-off configurations, the locked limits and the pending list
``doc/``     specification, interface, integration notes, review table, late
             change, known weaknesses
``eco/``     late change patches on the frozen RTL, bench and model, and a
             trace for its runs
``runs/``    run table, run records, layout pictures and the sign-off record
             (``signoff.csv``)
``tests/``   bad cases for the project's own checks, and planted faults
============ ===================================================================

Builds
------

``make signoff`` rebuilds every level from a clean checkout to GDS, the
bank's ECO and the late change's ECO included, runs ``signoff run --record``
on the bank, the late bank and the top, and then the project's own scripts:
the scan shift simulation on both routed levels, the four-state simulation,
flat timing across both levels in ``sta`` (``make flat-timing``, SS and FF
in both modes) and the targets that the command does not measure
(``make targets``). Each step logs to ``build/logs``. It runs outside CI;
from a clean checkout it took 3 h 56 min at eight flow threads
(closing 02, ``runs/closing-02.rst``). ``make -j2 signoff`` builds the late
change beside the top. The top's sign-off reads the bank's own sign-off
folder (``build/signoff/ipw_bank``) for its levels check and for the banks'
share of its power, so no run of the bank's configuration may run beside
it: a run empties its folder first, and a top release run beside one failed
on levels and on power (36.7 mW against 368.4) in closing 04.

``make handoff`` builds both levels the same way, writes the views of the
bank's late change, and collects the frozen databases, GDS, LEF, Liberty
views (slow, typical, fast), netlist, SPEF and SDCs of each level and of the
late bank under ``build/handoff`` with ``SHA256SUMS`` (Integration notes,
Hand-off).

After ``make signoff`` and ``make bank-late-abstract``, ``make signoff-top-late`` merges the top's layout
again with the late bank's GDS (the top's database unchanged, as a variant
``late``) and runs the top's whole sign-off on the late bank's views.

A flow stage is redone when the content of its inputs changes
(``scripts/stage_stamps.sh``), not their dates; an ECO stage when the
content of its scripts, its source database or its settings change.
``make bank-final``, ``make bank-eco``, ``make bank-abstract
BANK_VIEW_SOURCE=6_final`` and ``make top-eco5 BANK_VIEW_SOURCE=6_final``
build the databases under ``build/``, which is best a link to a cache folder
(it is not committed). ``make top-image`` draws the top's final database into
``runs/``.

The flow runs at eight threads (``NUM_CORES``), and the top's second to
fifth ECO rounds at six (``TOP_ECO2_CORES``, ``TOP_ECO3_CORES``), the
counts at which the databases were built; a run repeats exactly at the
same count.
