# Assisi-IPW

Assisi-IPW is the ingress packet writer of one pipe of a 3.2 Tb/s switch, in
ASAP7 at 1.0625 GHz (941 ps). It takes one 256-bit cell per cycle from the
parser, stores each packet's body once across eight bank partitions
(`ipw_bank`, 4 SRAM macros each, 32 in all), writes one rewritten header copy
per destination, hands two descriptors per cycle to the queue manager, serves
egress reads in six cycles and frees a packet's cells when its last copy is
released. The top level is `ipw_top`; the late change (a release held until
the write it meets retires) is an ECO on the frozen bank.

![routed top](runs/ipw_top_small.png)

The routed top (535.7 x 281.3 um): two rows of four bank partitions around
the spine, the ingress in the west column (flops blue, logic orange, buffers
green; `make top-image` on the fifth ECO round's database, closing 05). A
larger picture is `runs/ipw_top_route.png`.

## Status

The design is **not signed off**. The requirements call it signed off when
one `make signoff` run from a clean checkout gives SIGNOFF PASS at every
level and the project's scripts pass. No such run has been made of the
current layout, and the project's flat timing still fails by 2.32 ps of
setup (below).

The current layout is the bank and the late bank of closing 03 and the top
after five ECO rounds on its routed database (`make top-eco5`, closing 05,
`runs/closing-05.rst`), built in the main checkout with each stage redone
only when its inputs' content changed. Its figures come from the runs of
closing 05 (the release runs of the bank and the late bank, the top's
sign-off and the project's scripts), on the databases that `make top-eco5
BANK_VIEW_SOURCE=6_final` reads up to date at `648c696`:

| target | required | measured (run) |
|---|---|---|
| bank sign-off | SIGNOFF PASS | PASS, 29 checks (release run, closing 05); setup +10.8 ps, hold +5.3 ps, 41.46 mW |
| late-change bank sign-off | SIGNOFF PASS | PASS, 30 checks (release run, closing 05); setup +10.4 ps, hold +6.5 ps, 41.47 mW |
| top sign-off | SIGNOFF PASS | PASS, 30 checks (closing 05, `--record`), and 31 in the release run at `d1a0c02`; power 368.43 mW |
| top setup, extracted | 0 or better | +3.7 ps at SS, +75.3 ps at TT, +112.2 ps at FF (`qm_desc_ready`); shift over 6.3 ns |
| top hold, extracted | 0 or better | +3.7 ps at FF, +9.0 ps at TT, +11.7 ps at SS, both modes |
| slew | at most 320 ps | met (311.1 ps worst at SS) |
| sustained ingress hold time | at least 99% | 100.2% (the window counts cells that the ingress queue takes ahead) |
| ingress rate behind full descriptor queues | every header on the max(B + 1, ceil(D / 2)) schedule | on the schedule (the bench's `edge` run) |
| queue manager's releases among closed packets | taken within a bound | within 14 cycles (bound 32) |
| egress read latency | at most 6 cycles | 6 (`bench_read_latency_cycles`) |
| outline | bank 12,331 um2, top 150,709 um2 | as frozen (`goals`) |
| static drop | bank 0.5%, top 2.0%, both levels 2.5% | 0.437%, 1.874%, 2.310% |
| routing, DRC, LVS | clean | clean; the top's DRC on the deck's 314 of 1,566 windows |
| scan shift, four-state | pass | the routed top's four chains (16 to 19, closing 05) and the bank's 2 (closing 03) shift; four-state passes (closing 05) |
| flat timing, SS and FF, both modes | 0 or better | **-2.32 ps** at SS func on 2 endpoints (`qm_desc_ready`, TNS -4.56 ps); SS shift, FF func and FF shift pass (hold +3.68 ps at FF; between the levels +11.0 ps setup, +6.4 ps hold) |
| flat timing with the late bank | 0 or better | **-2.18 ps** at SS func on 2 endpoints; the other three runs pass |
| skew across levels | within 47 ps of the mean | 45.4 ps (373.8 to 463.0 ps, mean 419.3) |
| top on the late bank's views | SIGNOFF PASS | PASS, 31 checks (`make signoff-top-late`, closing 05); setup +3.7 ps, hold +3.7 ps, 368.50 mW |
| hand-off | every view | `make handoff` after the release runs (29 files with `SHA256SUMS`, closing 05) |

Open, in `signoff/pending`: flat timing's setup miss above
(`top_flat_timing`), 0.01 ps larger than closing 04's -2.31 ps on the same
path and data arrival, since the port budget's reference register (the one
nearest the mean arrival over both levels) now comes 1.6 ps later. The RTL that these figures judge has the 40-entry
descriptor queue and the release router's turns between closed packets and
the queue manager; the last layout that `make signoff` built and signed off
from a clean clone is `94f54d4` (closing 02), whose RTL had neither.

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
synthesized top. It passed on `d1a0c02` in a clean clone with an empty
HOME (13 minutes); the commits after it change only records, documents,
this README and comments in the Makefile and the top's sign-off
configuration.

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
