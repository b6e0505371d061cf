# Assisi-IPW

Assisi-IPW is the ingress packet writer of one pipe of a 3.2 Tb/s switch, in
ASAP7 at 1.0625 GHz (941 ps). It takes one 256-bit cell per cycle from the
parser, stores each packet's body once across eight bank partitions
(`ipw_bank`, 4 SRAM macros each, 32 in all), writes one rewritten header copy
per destination, hands two descriptors per cycle to the queue manager, serves
egress reads in six cycles and frees a packet's cells when its last copy is
released. The top level is `ipw_top`.

![routed top](runs/ipw_top_route.png)

The routed top after its second ECO, top-eco-02 variant h (535.7 x
281.3 um; drawn by `flow/ipw_bank/image.py` from that ECO's database): two
rows of four bank partitions around the spine, the ingress in the west
column (flops blue, logic orange, buffers green).

## Status

The top's figures come from top-eco-02, variant h (runs/top-eco-02.rst):
the second ECO on top-route-14's routed database, at `b576fce`, which is
also the commit that CI passed. The bank's come from its rebuild at
`79bc5b0`. The bank and its late-change ECO are **signed off**. The top,
and so the design, is **not**: setup misses by 3.7 ps on one input, and
flat timing and the skew across levels are open. Release 1.0 has not been
made.

| target | required | measured | run |
|---|---|---|---|
| bank sign-off | pass | SIGNOFF PASS, 28 checks; setup +10.8 ps, hold +5.3 ps, 41.43 mW | bank rebuilt (`79bc5b0`) |
| late-change bank sign-off | pass | SIGNOFF PASS, 29 checks; setup +10.4 ps, hold +6.5 ps | eco-late-02 (`79bc5b0`) |
| top sign-off | pass | not run whole on the ECO's final database: `--only` with every check but drc, faults, mutants, bench, coverage, rtl, design and lock, all passed (lvs, routing, parasitics, grid, ir, clocks, electrical and levels among them) but slack, which is open, and goals, which could judge only the outline without the bench and so failed | top-eco-02 h (`b576fce`) |
| top sign-off, whole | pass | FAIL on variant a's database, 26 passed (drc, faults, mutants among them); lvs, routing and parasitics failed on three unrouted hold-cell nets, which variant h routes | top-eco-02 a |
| top setup, extracted | 0 or better | -3.7 ps at SS on 10 endpoints (TNS -26.5 ps), all from the input `qm_desc_ready`; outputs pass | top-eco-02 h |
| top hold, extracted | 0 or better | +0.8 ps at FF, +12.9 ps at SS | top-eco-02 h |
| sustained ingress hold time | at least 99% | 99.18% | bank rebuilt bench |
| egress read latency | at most 6 cycles | 6 (`goals` passes on variant a's whole run; h's run left the bench out, so `goals` there could judge only the outline) | top-eco-02 a |
| outline | bank 12,331 um2, top 150,709 um2 | as frozen (the outline items of `goals` pass) | top-eco-02 h |
| static drop | 0.5% bank, 2.0% top, 2.5% both | bank 0.44%, top 1.55%, both 1.99% | top-eco-02 h |
| top routing, DRC, LVS | clean | routing and LVS pass; DRC passed on variant a (sampled windows), not run on h | top-eco-02 |
| scan shift, four-state | pass | all 20 chains of the top (variant a) and both of the bank and late bank shift; four-state passes in CI | top-eco-02 a, eco-late-02 |
| flat timing | 0 or better | SS func setup -134.8 ps on 47 endpoints, the worst between the levels (the release chain into two banks, with 1.03 ns of slew at their pins); SS shift, FF func and FF shift pass | top-eco-02 h |
| skew across levels | within 47 ps of the mean | 69.9 ps from the mean | top-eco-02 h |
| top on the late bank's views | pass | `--only` runs on top-route-14 and its first ECO gave the bank's figures; not run on top-eco-02 | top-route-14 |

Every open item stands in `signoff/pending` with its figure. The top's
setup misses all start at `qm_desc_ready` and run through the east branch
of its buffer tree; the flat timing miss is the slew that the top delivers
into the banks, which the bank's views do not show (runs/top-eco-02.rst,
Next). Known weaknesses are listed in `doc/weaknesses.rst` and the history
of runs in `runs/runs.rst`.

## Test

The test command is `bash .ci/run`, which calls `make ci`. It passed on
commit `b576fce` in a clean clone with an empty HOME (about 30 minutes).
The commits after it change only the README, the run records and the
pending list.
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
