# Assisi-IPW

Assisi-IPW is the ingress packet writer of one pipe of a 3.2 Tb/s switch, in
ASAP7 at 1.0625 GHz (941 ps). It takes one 256-bit cell per cycle from the
parser, stores each packet's body once across eight bank partitions
(`ipw_bank`, 4 SRAM macros each, 32 in all), writes one rewritten header copy
per destination, hands two descriptors per cycle to the queue manager, serves
egress reads in six cycles and frees a packet's cells when its last copy is
released. The top level is `ipw_top`; the late change (a release held until
the write it meets retires) is an ECO on the signed-off bank.

![routed top](runs/ipw_top_small.png)

The routed top as signed off (535.7 x 281.3 um): two rows of four bank
partitions around the spine, the ingress in the west column (flops blue,
logic orange, buffers green; `make top-image`, closing 02). A larger
picture is `runs/ipw_top_route.png`.

## Status

Release 1.0 is commit `94f54d4` (tag `v1.0`). `make signoff` ran once from a
clean checkout of it, end to end (closing 02, `runs/closing-02.rst`), and
`signoff run --release` then ran on each configuration:

| configuration | release verdict |
|---|---|
| `ipw_bank` | SIGNOFF PASS, 29 passed |
| `ipw_bank_eco` (the late change) | SIGNOFF PASS, 30 passed |
| `ipw_top` | SIGNOFF PASS, 31 passed |

The bank, the late-change bank and the top are **signed off** at release
1.0. The design is **not closed**: two of the project's own targets, which
the sign-off command does not judge, fail and stand in `signoff/pending`
with their causes and three attempts each: flat timing across the levels
(-5.9 ps at SS, inside the top) and the skew across levels (56.4 ps against 47 ps).
Both come from the clock: the banks' registers are clocked about 27 ps after
the top's on average, and flat timing counts the top's port budgets from the
mean over both levels, 16.6 ps later than the top's own sign-off does. The
spread inside each level (the top's tree 79 ps, the bank's 49 ps) fills the
window by itself (`runs/tree-balance-01.rst`).

| target | required | measured (closing 02, `94f54d4`) |
|---|---|---|
| bank sign-off | SIGNOFF PASS | PASS, 28 checks; setup +10.8 ps, hold +5.3 ps, 41.43 mW |
| late-change bank sign-off | SIGNOFF PASS | PASS, 29 checks; setup +10.4 ps, hold +6.5 ps, 41.44 mW |
| top sign-off | SIGNOFF PASS | PASS, 30 checks; power 367.49 mW |
| top setup, extracted | 0 or better | +6.4 ps at SS, +74.7 ps at TT, +101.6 ps at FF; shift over 6.3 ns |
| top hold, extracted | 0 or better | +1.7 ps at FF, +7.9 ps at TT, +7.1 ps at SS, both modes |
| sustained ingress hold time | at least 99% | 99.18% |
| egress read latency | at most 6 cycles | 6 (`bench_read_latency_cycles`) |
| outline | bank 12,331 um2, top 150,709 um2 | as frozen (`goals`) |
| static drop | bank 0.5%, top 2.0%, both levels 2.5% | 0.437%, 1.729%, 2.165% |
| routing, DRC, LVS | clean | clean; the top's DRC on the deck's 314 of 1,566 windows |
| scan shift, four-state | pass | every chain of both routed levels shifts (2 and 20); four-state passes |
| flat timing, SS and FF, both modes | 0 or better | **-5.9 ps** at SS func on 12 endpoints (`qm_desc_ready` into the descriptor output stage); paths between the levels +4.8 ps; the other three runs pass |
| skew across levels | within 47 ps of the mean | **56.4 ps** (363.7 to 471.2 ps, mean 420.1) |
| flat timing with the late bank | 0 or better | on closing 02's databases after the release runs: -6.25 ps at SS func on 13 endpoints (the same path); paths between the levels +4.7 ps; the other three runs pass |
| top sign-off on the late bank's views | SIGNOFF PASS | on closing 02's databases after the release runs: PASS, 31 checks, on the top's layout merged again with the late bank's GDS (`make signoff-top-late`); setup +6.4 ps, hold +1.7 ps, 367.56 mW |
| hand-off | every view | `make handoff` after closing 02: database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs of the bank, the late bank and the top (28 files with `SHA256SUMS`) |

Known weaknesses are in `doc/weaknesses.rst`, the history of runs in
`runs/runs.rst` and its records, and the repository's layout and builds in
`doc/repository.rst`.

## Build and test

The test command is `bash .ci/run`, which calls `make ci`: the sign-off
command's lock, design, bench, coverage and mutants checks on both levels;
the four-state and coverage checks, each also on a case that must fail; the
late change's hazard run on the frozen and the patched RTL; the bank flow
through placement with its placement gate, floorplan and scan check and
scan shift simulation, each also on a bad case that must fail for its
planted fault; and `signoff run --early` on the placed bank and the
synthesized top. It passed on `ae8517c` in a clean clone with an empty
HOME (11 minutes); the commit after it changes only this line.

`make signoff` builds every level from a clean checkout to GDS, the late
change included, signs each off and runs the project's own scripts (scan
shift on both routed levels, four-state simulation, flat timing at SS and
FF in both modes, the targets); `make handoff` gathers the views for chip
integration under `build/handoff` (Integration notes, Hand-off). Both run
outside CI, in hours; `build/` is best a link to a cache folder.

## Tools

The project needs the `signoff` command, which is its sign-off. It also uses
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys with
`read_slang`, OpenSTA (`sta`), Verilator, Icarus Verilog and KLayout, as
installed on the machine.
