# Assisi-IPW

Assisi-IPW is the ingress packet writer of one pipe of a 3.2 Tb/s switch, in
ASAP7 at 1.0625 GHz (941 ps). It takes one 256-bit cell per cycle from the
parser, stores each packet's body once across eight bank partitions
(`ipw_bank`, 4 SRAM macros each, 32 in all), writes one rewritten header copy
per destination, hands two descriptors per cycle to the queue manager, serves
egress reads in six cycles and frees a packet's cells when its last copy is
released. The top level is `ipw_top`.

![routed bank](runs/ipw_bank_route.png)

The routed bank partition (110 x 108 um core) after its ECO: the two body
macros face one channel and the head and link macros another along the north
edge, and all 832 signal pins are on the south edge, towards the spine of the
top (flops blue, logic orange, buffers green).

## Status

Figures come from the runs named in each row, and `runs/runs.rst` gives each
run's commit. The bank figures are from the routed bank after its ECO,
rebuilt from `82eac27` (bank-eco-02; its sign-off was run again on the RTL
of `437bf90` with the same timing figures), the top's from two runs: the
routed top of `257d29c` and its whole sign-off run (top-route-03,
runs/top-signoff-01.rst), and the top of `cbac294` with the RTL of `437bf90`
through global routing (top-route-04, runs/top-route-04.rst).

| target | required | measured | run |
|---|---|---|---|
| bank setup and hold, every mode and corner, extracted | 0 or better | setup +6.1 ps, hold +5.2 ps (sign-off) | bank-eco-02 |
| top setup at SS, placed with scan flops | WNS no worse than -47 ps | -395 ps placed; -99 ps on 1,357 endpoints after the tree and repair; -67 ps on 755 endpoints (-14.8 ns) after global routing and its repair (flow, both corners loaded); -80 ps at SS with one corner loaded, hold +5 ps at SS and +10 ps at FF | top-route-04 |
| top setup and hold, every mode and corner, extracted | 0 or better | setup -1,177 ps, hold -713 ps (sign-off; `clk_axi` 636 ps after `clk`, since balanced in top-route-04) | top-signoff-01 |
| sustained ingress hold time | at least 99% | 99.18% (sign-off's bench, RTL of `437bf90`; 99.37% before) | bank sign-off on `437bf90` |
| egress read latency without contention | at most 6 cycles | 6 | bench `latency` |
| line and branch coverage of the bench | 90% | 100% of lines, 98.7% of branches (RTL of `437bf90`) | sign-off's function checks on `437bf90` |
| partition utilization | 53% | 53.5% placed, 55.6% routed | bank-place-03, bank-route-01 |
| SRAM macros as placed | 32 | 32 (4 per bank) | top-place-02 |
| cells as placed | about 173,000 | 143,004 (8 x 13,003 + 38,980); planned size corrected | bank-place-03, top-place-02 |
| SLVT share per level | at most 32% | bank 18.9%, top 21.7% routed | `make targets`, top-signoff-01 |
| mutants | 26 of 30, 14 of 20 | top 30 of 30, 18 of 20; bank 30 of 30, 19 of 20 (RTL of `437bf90`) | sign-off's function checks on `437bf90` |
| static IR drop | 0.5% bank, 2.0% top, 2.5% together | bank 1.03%, top 2.66% (sign-off), 3.69% together | bank-eco-02, top-signoff-01 |
| bank routing, DRC, LVS, antennas | clean | clean (sign-off) | bank-eco-02 |
| spine global route | no overflow | none: converged in four extra iterations | top-route-03, top-route-04 |
| top routing, DRC, LVS | clean | no violation after detailed routing, DRC clean (314 windows), LVS traced clean (sign-off) | top-signoff-01 |
| top sign-off run, both modes | pass | FAIL: 22 checks passed; slack, clocks, electrical, ir, rtl, record failed, and structure, crossings and levels, since mended | top-signoff-01 |

The design is **not signed off**. What is closed:

* specification, interface, review table and integration notes (`doc/`),
  with the RTL frozen as of `0c806c5` and two changes after the freeze, each
  for a reason from a report (specification, "RTL freeze");
* full RTL of both levels, the reference model and the self-checking bench
  (twelve runs, all passing, also as gate-level netlists), mutants, line and
  branch coverage, and a four-state reset simulation;
* the bank to GDS: clock tree, routing, a scripted ECO on the routed
  database, per-corner views, and a sign-off run that passes every check but
  the static drop;
* the first whole pass of the top (issue 3): scan chains, the planned clock
  tree with the banks' trunk, global routing without overflow, detailed
  routing without violation, fill, GDS, the top's abstract views, a whole
  sign-off run in both modes, and the project's scan shift simulation (all
  20 chains pass), flat timing and targets on the routed top
  (runs/top-signoff-01.rst);
* `clk_axi` against `clk` in the flow (runs/top-route-04.rst): the
  AXI4-Lite logic in a fence at the `clk` entry, the divider clocked from the
  port with its clock path kept from repair, `clk_axi` within 12 ps of
  `clk`'s mean at SS, the paths between them timed, the read given a whole
  cycle from a core register (RTL `437bf90`), and `scan_en` buffered.

What is open, each with its figure in `signoff/pending`:

* the top's timing (issue 2): after global routing top-route-04 misses by
  67 ps on 755 endpoints (flow), nearly all on the scheduler's loop through
  the offer queues, with `clk_axi` now 70 ps after `clk` at SS once the
  repair has run (set within 12 ps before it) and 20 `clk_axi` paths into
  `clk` missing by up to 17 ps; placed with ideal clocks it stands at -395
  ps against -47 ps; the descriptor output stage from `qm_desc_ready`, worst
  in top-route-03, needs its port budget or a change to the stage, since the
  sum of its setup and hold slack is negative (runs/top-route-04.rst);
* the top's sign-off misses of top-signoff-01 that top-route-04 does not
  address: port skew (67.6 ps against 47 ps), a clock slew of 201 ps behind a
  clock gate's clone, the static drop at the builder's delay buffers at the
  `clk` entry (2.66% against 2%), and the `rtl` check, which finds 682
  registers that differ from the RTL or cannot be matched to it: synthesis
  rebuilt the descriptor queue's entry memory with its words paired and gave
  some registers other names (equivalence and the gate-level bench pass);
* flat timing: the write broadcast from the west end misses the eastern
  banks' input registers by up to 170 ps at SS;
* the bank's static drop: 7.2 mV at one clock leaf buffer against 3.5 mV;
  a trial with the M5 straps at half the pitch read the same drop at the
  same buffer, so the buffer's size or place is the next fix, and it needs
  the bank routed again (runs/bank-route-01.rst);
* the top routed again with the flow of `cbac294`, its sign-off run and
  `make handoff` (the views of top-signoff-01 were written by the same
  script, outside the rule, since the rule would first rebuild the top);
* the late change (ECO), which follows closure.

![routed top](runs/ipw_top_route.png)

The routed top of top-route-03 (535.7 x 281.3 um): two rows of four banks
around the 59.4 um spine, the ingress in the west column, the rewrite table,
descriptor queue and registers along the spine's west and middle part, and
the read return's stages beside the bank columns (flops blue, logic orange,
buffers green).

![top-route-04 after global routing](runs/ipw_top_place.png)

Top-route-04 after global routing: the AXI4-Lite logic in its fence at the
south side of the spine's centre, outlined, with the divider and the clock
buffers of `clk_axi` beside the `clk` entry; the south-west corner no longer
holds any of it.

Weaknesses known and left as they are:

* the bad cases of the placement gate, the floorplan check and the scan
  shift simulation pass when the check fails for any reason, not only for
  the planted fault (the four-state and coverage bad cases do check the
  reason);
* the flow repairs the worst 5% of the failing endpoints after the tree and
  after global routing (`TNS_END_PERCENT`), so most misses reach sign-off
  as they are;
* with both corners loaded, the fast corner still takes the slow corner's
  latency up to the divider, which is clocked 360 ps after the port's edge at SS behind eight delay buffers:
  hold repair between `clk` and `clk_axi` then works on misses larger than
  one corner alone has; the forwarded clock's port paths stay cut in the
  flow (`flow/ipw_top/flow_exceptions.sdc`);
* the AXI4-Lite fence is exclusive, so the buffers that repair adds for its
  registers stand outside it;
* the four-state simulation runs four RTL modules that Icarus cannot read
  through Yosys, where an `if` becomes a multiplexer, so they can show an
  unknown that the RTL would not;
* `make signoff` has not run end to end; its steps ran one by one on the
  routed top of top-route-03;
* the flow's make rules rebuild from synthesis when an RTL file is newer
  than the results: editing RTL while a run of the top goes on restarts its
  later steps from synthesis (seen in this session's final stage, stopped
  within a minute);
* the top's global placement makes a single timing-driven pass, because the
  stock passes abort inside OpenSTA on this netlist; which single pass
  completes depends on the netlist, so an RTL change can bring the abort back
  (top-route-04's netlist completed the 50% pass);
* the top's global routing runs with `-allow_congestion`, so a later change
  that brings overflow back would pass into detailed routing with a warning
  and no stop;
* the clock nets' spacing rule is taken off in the global-routing hook,
  after the tree builder has put it on; asking the builder for no rule at the
  source would be the simpler place, and needs the tree run again;
* rewriting the descriptor output stage so that `qm_desc_ready` selects the
  register input directly does not change the netlist: Yosys extracts the
  same enable (`ready` or not valid) from either form.

## Test

The test command is `bash .ci/run`, which calls `make ci` (about 13 minutes
on the 15-core machine, last run on commit `0cab3d1` in a clean clone with an
empty HOME; it passed). It runs, with eight flow threads:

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
ECO included, runs `signoff run --record` on the bank and on the top, and
then the project's own scripts: the scan shift simulation on both routed
levels, the four-state simulation, flat timing across both levels in `sta`
(`make flat-timing`, SS and FF in both modes) and the targets that the
command does not measure (`make targets`). Each step logs to `build/logs`.
It takes several hours and runs outside CI. `make handoff` collects the GDS,
LEF, Liberty views (slow, typical, fast), netlist, SPEF and SDC of each level
under `build/handoff`. A flow stage is redone when the content of its inputs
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
| `scripts/` | placement gate, floorplan and scan check, scan shift simulation, four-state simulation, coverage, flat timing, targets, stage stamps |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and layout pictures |
| `tests/` | bad cases for the project's own checks, and planted faults |

`make bank-final`, `make bank-eco`, `make bank-abstract BANK_VIEW_SOURCE=6_final`
and `make top-final BANK_VIEW_SOURCE=6_final` build the databases under
`build/` (a link to a cache folder, not committed).
