# Assisi-IPW

Assisi-IPW is the ingress packet writer of one pipe of a 3.2 Tb/s switch, in
ASAP7 at 1.0625 GHz (941 ps). It takes one 256-bit cell per cycle from the
parser, stores each packet's body once across eight bank partitions
(`ipw_bank`, 4 SRAM macros each, 32 in all), writes one rewritten header copy
per destination, hands two descriptors per cycle to the queue manager, serves
egress reads in six cycles and frees a packet's cells when its last copy is
released. The top level is `ipw_top`.

![routed top](runs/ipw_top_route.png)

The routed top of top-route-13 (535.7 x 281.3 um): two rows of four bank
partitions around the spine, the ingress in the west column (flops blue,
logic orange, buffers green).

## Status

The top's figures come from top-route-13 (runs/top-route-13.rst), built at
commit `7594440` and signed off as routed, before its ECO. The bank's come
from its rebuild at `79bc5b0` on the same machine. The bank and its
late-change ECO are **signed off**. The top, and so the design, is **not**.
Release 1.0 has not been made.

| target | required | measured | run |
|---|---|---|---|
| bank sign-off | pass | SIGNOFF PASS, 28 checks; setup +10.8 ps, hold +5.3 ps, 41.43 mW | bank rebuilt (`79bc5b0`) |
| late-change bank sign-off | pass | SIGNOFF PASS, 29 checks; setup +10.4 ps, hold +6.5 ps | eco-late-02 (`79bc5b0`) |
| top sign-off | pass | no verdict yet: 22 checks passed, electrical, slack and ir open, clocks failed only on its pending row, since removed; drc, goals, levels and record still running when this was written | top-route-13 (`7594440`) |
| top setup and hold, extracted | 0 or better | setup -65.1 ps at SS (118 endpoints), output -15.8 ps, hold passes | top-route-13 |
| sustained ingress hold time | at least 99% | 99.18% | bank rebuilt bench |
| egress read latency | at most 6 cycles | 6 in the bench (its check passes); `goals` not finished | top-route-13 |
| outline | bank 12,331 um2, top 150,709 um2 | bank as frozen (its `goals` pass); the top's floorplan is unchanged | bank rebuilt, top-route-13 |
| static drop | 0.5% bank, 2.0% top, 2.5% both | bank 0.44%, top 2.01% VDD, both 2.45% | top-route-13 |
| top routing, DRC, LVS | clean | 0 routing violations, LVS passes, DRC not finished | top-route-13 |
| scan shift, four-state | pass | all 20 chains of the top and both of the bank and late bank shift; four-state passes in CI | top-route-13, eco-late-02 |
| flat timing | 0 or better | SS func setup -65.1 ps (between the levels -4.6 ps); SS shift, FF func and FF shift pass | top-route-13 |
| skew across levels | within 47 ps of the mean | not judged: `make targets` ran before the top's sign-off report existed | top-route-13 |

Every open item stands in `signoff/pending` with its figure. The top's
worst setup paths start at one register, the ingress head cell's `nobody`
flag (`u_ingress/head_fields[42]`), whose fan-out crosses the spine into the
scheduler, so the next fix is in that register's fan-out (a copy beside the
scheduler, or useful skew within the clock window). The top's ECO now gets
through its global route. Its first attempt stopped in detailed routing
with DRT-1231, and the second, which also reroutes the changed cells'
neighbours, routed clean but lengthened the write broadcast (-116.9 ps), so
the top stands as routed. Known weaknesses are listed
in `doc/weaknesses.rst` and the history of runs in `runs/runs.rst`.

## Test

The test command is `bash .ci/run`, which calls `make ci`. It passed on
commit `cf8a155` in a clean clone with an empty HOME (28 minutes beside a
flow run). The commits after it change the top's ECO script and its make
recipe (a ring of rerouted neighbours), which CI does not run, and add run
records and documents; CI was not run again on them.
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
