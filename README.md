# Assisi-IPW

Assisi-IPW is the ingress packet writer of one pipe of a 3.2 Tb/s switch, in
ASAP7 at 1.0625 GHz (941 ps). It takes one 256-bit cell per cycle from the
parser, stores each packet's body once across eight bank partitions
(`ipw_bank`, 4 SRAM macros each, 32 in all), writes one rewritten header copy
per destination, hands two descriptors per cycle to the queue manager, serves
egress reads in six cycles and frees a packet's cells when its last copy is
released. The top level is `ipw_top`.

![routed top](runs/ipw_top_route.png)

The routed top of top-route-14 after its ECO (535.7 x 281.3 um; drawn by
`flow/ipw_bank/image.py` from the ECO's database): two rows of four bank
partitions around the spine, the ingress in the west column (flops blue,
logic orange, buffers green).

## Status

The top's figures come from top-route-14 (runs/top-route-14.rst): its
clock tree at `2df1c81`, its routing at `b12cd4e` and its ECO at `93a8dd7`,
on top-route-13's placement (`7594440`). The bank's come from its rebuild
at `79bc5b0`. The bank and its late-change ECO are **signed off**. The top,
and so the design, is **not**: its one open item is setup on one input.
Release 1.0 has not been made.

| target | required | measured | run |
|---|---|---|---|
| bank sign-off | pass | SIGNOFF PASS, 28 checks; setup +10.8 ps, hold +5.3 ps, 41.43 mW | bank rebuilt (`79bc5b0`) |
| late-change bank sign-off | pass | SIGNOFF PASS, 29 checks; setup +10.4 ps, hold +6.5 ps | eco-late-02 (`79bc5b0`) |
| top sign-off, before the ECO | pass | FAIL: 27 checks passed (drc, lvs, ir, levels, goals, faults among them); slack open; clocks (the nobody flag's clock-pin slew, 99.6 ps) and electrical (0.322 ns at one input buffer) failed | top-route-14 (`b12cd4e`) |
| top sign-off, after the ECO | pass | `--only slack,clocks,electrical`: clocks and electrical pass; slack open; the full run was not made | top-route-14 ECO (`93a8dd7`) |
| top setup, extracted | 0 or better | -30.6 ps at SS on 81 endpoints, all from the input `qm_desc_ready`; outputs pass | top-route-14 ECO |
| top hold, extracted | 0 or better | +3.1 ps | top-route-14 ECO |
| sustained ingress hold time | at least 99% | 99.18% | bank rebuilt bench |
| egress read latency | at most 6 cycles | 6 (`goals` passes) | top-route-14 |
| outline | bank 12,331 um2, top 150,709 um2 | as frozen (`goals` passes) | top-route-14 |
| static drop | 0.5% bank, 2.0% top, 2.5% both | bank 0.44%, top 1.55%, both 1.99% | top-route-14 |
| top routing, DRC, LVS | clean | 0 routing violations, DRC and LVS pass (before the ECO; the ECO routed with 0 violations) | top-route-14 |
| scan shift, four-state | pass | all 20 chains of the top (before the ECO) and both of the bank and late bank shift; four-state passes in CI | top-route-14, eco-late-02 |
| flat timing | 0 or better | SS func setup -106.2 ps, between the levels (the release chain into two banks); FF hold -0.35 ps on one endpoint | top-route-14, before the ECO |
| skew across levels | within 47 ps of the mean | 59.2 ps | top-route-14, before the ECO |
| top on the late bank's views | pass | `--only` runs: the same slack, clocks and electrical as on the bank's own views, levels passes; after the ECO the same -30.6 ps | top-route-14 and its ECO |

Every open item stands in `signoff/pending` with its figure. The top's
setup misses all start at `qm_desc_ready`, whose pin is on the north edge
over `u_bank_1` while the descriptor output stage's registers are in the
spine; the next fix is there (runs/top-route-14.rst, Next). Known
weaknesses are listed in `doc/weaknesses.rst` and the history of runs in
`runs/runs.rst`.

## Test

The test command is `bash .ci/run`, which calls `make ci`. It passed on
commit `3950af6` in a clean clone with an empty HOME (about 20 minutes).
The commit after it changes only this paragraph.
It runs, with eight flow threads:

* `signoff run --only lock,design,bench,coverage,mutants` on `ipw_top` and
  on `ipw_bank`;
* the four-state reset simulation and the coverage check of the bench, each
  also on a case that must fail;
* the bank flow through detailed placement, then the placement gate
  (legality, unmatched constraints, unconstrained endpoints, floating supply
  pins), the floorplan and scan target check and the scan shift simulation,
  each also on a bad case that must fail;
* `signoff run --early` on the placed bank and on the synthesized top.

## Full build

`make signoff` rebuilds every level from a clean checkout to GDS, the bank's
ECO and the late change's ECO included, runs `signoff run --record` on the
bank, the late bank and the top, and
then the project's own scripts: the scan shift simulation on both routed
levels, the four-state simulation, flat timing across both levels in `sta`
(`make flat-timing`, SS and FF in both modes) and the targets that the
command does not measure (`make targets`). Each step logs to `build/logs`.
It takes several hours and runs outside CI. `make handoff` builds both levels
the same way, writes the views of the bank's late change, and collects the
frozen database, GDS, LEF, Liberty views (slow, typical, fast), netlist, SPEF
and SDCs of each level and of the late bank under `build/handoff`
(Integration notes, Hand-off). A flow stage is redone when the content of its inputs
changes (`scripts/stage_stamps.sh`), not their dates.

## Tools

The project needs the `signoff` command, which is its sign-off. It also uses
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout, as installed on the
machine.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `ipw_pkg`, common FIFO and clock gate, `bank/`, `top/` |
| `model/`, `tb/` | reference model, testbench, SRAM simulation models |
| `sdc/` | constraints by level and mode |
| `flow/` | ORFS configuration and hooks for each level; shared scan, clock tree, abstract, supply and ECO hooks |
| `scripts/` | placement gate, floorplan and scan check, scan shift simulation, four-state simulation, coverage, flat timing, targets, stage stamps, bench on a patched copy |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review table, late change |
| `eco/` | late change patches on the frozen RTL, bench and model, and a trace for its runs |
| `runs/` | run table, run records and layout pictures |
| `tests/` | bad cases for the project's own checks, and planted faults |

`make bank-final`, `make bank-eco`, `make bank-abstract BANK_VIEW_SOURCE=6_final`
and `make top-final BANK_VIEW_SOURCE=6_final` build the databases under
`build/` (a link to a cache folder, not committed).
