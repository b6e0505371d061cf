# Assisi-IPW

Assisi-IPW is the ingress packet writer of one pipe of a 3.2 Tb/s switch, in
ASAP7 at 1.0625 GHz (941 ps). It takes one 256-bit cell per cycle from the
parser, stores each packet's body once across eight bank partitions
(`ipw_bank`, 4 SRAM macros each, 32 in all), writes one rewritten header copy
per destination, hands two descriptors per cycle to the queue manager, serves
egress reads in six cycles and frees a packet's cells when its last copy is
released. The top level is `ipw_top`.

![routed bank](runs/ipw_bank_route.png)

The routed bank partition (110 x 108 um core) of bank-route-02, signed off: the two body
macros face one channel and the head and link macros another along the north
edge, and all 832 signal pins are on the south edge, towards the spine of the
top (flops blue, logic orange, buffers green).

## Status

Figures come from the runs named in each row, and `runs/runs.rst` gives each
run's commit. The bank's figures are from bank-route-02
(runs/bank-route-02.rst): this commit's bank flow, with its tree's SRAM
clock leaf split, routed and passed through its ECO, and **signed off**
(SIGNOFF PASS, 27 checks). The top's sign-off figures come from the whole runs on the routed
top-route-04 and top-route-05 (runs/top-signoff-02.rst and 03); its flow
figures from top-route-09 (the RTL and top flow of this commit, with
bank-eco-02's views) through global routing (runs/top-route-09.rst). The
top has not been run on bank-route-02's views.

| target | required | measured | run |
|---|---|---|---|
| bank sign-off run | pass | SIGNOFF PASS, 27 checks passed | bank-route-02 |
| bank setup and hold, every mode and corner, extracted | 0 or better | setup +10.8 ps, hold +5.3 ps (sign-off) | bank-route-02 |
| top setup at SS, placed with scan flops | WNS no worse than -47 ps | -35.0 ps (TNS -2.8 ns), with placement's own repair; -31.0 ps at top-route-08, repeated on this machine | top-route-09 |
| top setup and hold after global routing (flow) | 0 or better | setup -47.4 ps on 84 endpoints (-2.3 ns), 80 of them the descriptor output stage; hold +10.0 ps, both corners loaded | top-route-09 |
| top setup and hold, every mode and corner, extracted | 0 or better | setup -51.1 ps on 130 endpoints, output setup -45.2 ps, hold -18.9 ps at FF (sign-off) | top-signoff-03 |
| sustained ingress hold time | at least 99% | 99.18% (sign-off's bench, on every RTL change since `437bf90`) | top-signoff-02 and the function checks |
| egress read latency without contention | at most 6 cycles | 6 | bench `latency` |
| line and branch coverage of the bench | 90% | 100% of lines, 98.7% of branches (RTL of `437bf90`); passing on the RTL of `0bc50bb` | top-signoff-02, CI on `fbcccc6`, bank-route-02 |
| partition utilization | 53% | 53.5% placed, 55.6% routed | bank-place-03, bank-route-01 |
| SRAM macros as placed | 32 | 32 (4 per bank) | top-place-02 |
| cells as placed | about 173,000 | 143,004 at the freeze (8 x 13,003 + 38,980); planned size corrected | bank-place-03, top-place-02 |
| SLVT share per level | at most 32% | bank 18.9%, top 22.9% routed | `make targets` on top-signoff-02 |
| mutants | 26 of 30, 14 of 20 | pass on the RTL of `0bc50bb`, with the known survivors, two at the top and one in the bank (runs/mutants-01.rst) | CI on `fbcccc6`, bank-route-02 |
| static IR drop | 0.5% bank, 2.0% top, 2.5% together | bank 0.44% with the split SRAM clock leaf (sign-off; 1.03% at bank-eco-02); top 2.66% at top-signoff-01, not measured since (ipw_top:grid) | bank-route-02, top-signoff-01 |
| bank routing, DRC, LVS, antennas | clean | clean (sign-off) | bank-route-02 |
| spine global route | no overflow | none: converged in three extra iterations | top-route-09 |
| top routing, DRC, LVS | clean | no violation after detailed routing, DRC clean (314 windows), LVS traced clean (sign-off) | top-signoff-02, top-signoff-03 |
| top sign-off run, both modes | pass | FAIL: 23 checks passed; grid, levels and record failed (mended since), rtl, ir, slack, clocks and electrical open | top-signoff-03 |

The bank is signed off; the top, and so the design, is **not**. What is closed:

* specification, interface, review table and integration notes (`doc/`),
  with the RTL frozen as of `0c806c5` and the changes after the freeze each
  made for a reason from a report (specification, "RTL freeze");
* full RTL of both levels, the reference model and the self-checking bench
  (twelve runs, all passing, also as gate-level netlists), mutants, line and
  branch coverage, and a four-state reset simulation;
* the bank to GDS and signed off: clock tree, routing, a scripted ECO stage
  on the routed database, per-corner views, and SIGNOFF PASS on
  bank-route-02 (27 checks, DRC and LVS included);
* placed timing at both levels within 5% of the period at SS (issue 2):
  the top at -31.0 ps on top-route-08, after three RTL changes that take the
  scheduler's loops off the offer queues, the ingress data and the count's
  compare, placement's own setup repair, and a region for the descriptor
  output stage under its pins (runs/top-route-05.rst); repeated to the
  last digit on this machine, and -35.0 ps on top-route-09 with the
  scheduler ungated and the descriptor queue's entries packed
  (runs/top-route-09.rst);
* the bank's static drop: its tree splits the SRAMs' clock leaf, which
  had driven 85 um of wire from one buffer at the end of a row segment;
  bank-route-02 reads 0.44% (3.06 mV) against 0.5% (runs/bank-route-02.rst);
* the first whole passes of the top (issue 3) and two more: top-route-03,
  04 and 05 each through detailed routing without violation, fill, GDS and
  a whole sign-off run in both modes (runs/top-signoff-01.rst to 03), with
  the project's scan shift simulation (the top's four chains pass, the
  banks' chains on the routed bank), flat timing and targets on the routed
  tops of top-route-03 and 04;
* `clk_axi` against `clk` (runs/top-route-04.rst): since top-signoff-02
  the AXI4-Lite paths no longer fail, the port skew is down to the divider's
  flop, listed as clocked apart, and the scan enable is buffered; since
  top-signoff-03 no hold misses at SS in either mode.

What is open, each with its figure in `signoff/pending`:

* the top's sign-off timing at top-signoff-03 (top-route-05): setup
  -51.1 ps on 130 endpoints, the worst into a clock gate's enable in the
  scheduler; output setup -45.2 ps on the descriptor output stage, which
  that run's placement put away from its pins; hold -18.9 ps at FF on 20
  scan inputs. After global routing, top-route-09 (scheduler ungated)
  misses by 47.4 ps on 84 endpoints, 80 of them the descriptor output
  stage's registers behind `qm_desc_ready`: with 612 ps of input and
  output budget the stage misses by about 40 ps between its two sides
  whichever way its clock moves, so the next fix is in its logic or the
  tree's insertion delay (runs/top-route-09.rst). `make top-eco`, a sizing
  and hold ECO on the routed top, is written and has not run;
* the top's electrical and grid failures (a tie cell that drove 64 gates,
  the divider clock's cells on no supply net), mended in the flow
  (`12a76e0`, `3e1ae2a`) and not yet routed; with them the top's static
  drop, which sign-off could not measure since top-signoff-01;
* a clock slew of 124 ps against 60 ps at TT behind a clock gate of the
  scheduler at top-signoff-03; the scheduler has no clock gates since
  `0bc50bb`, not yet signed off;
* the `rtl` check, which found 366 registers without an RTL counterpart at
  top-signoff-03, the descriptor queue's entries rebuilt as a memory with
  words paired; with the entries packed (`0bc50bb`) the check passes on
  top-route-09's placed netlist, and has not run on a routed top;
* flat timing: the write broadcast misses the far banks' input registers by
  69 ps at SS (top-signoff-02; 170 ps at top-signoff-01); the skew across
  levels, read as 208 ps at top-signoff-02 with the divider's flop counted,
  which `make targets` leaves out since `eb05098`;
* the top on bank-route-02's views, which differ from those it was built
  on, so the top runs again from its tree; the top through detailed
  routing, its ECO,
  sign-off and `make handoff` (top-route-09 was stopped in detailed
  routing, 2,448 violations after the second pass, once the bank's tree
  had changed);
* the late change in the routed bank. Its RTL, bench and model patches
  pass the hazard run and the bench (`make eco-hazard`, Assisi-IPW late
  change), and the ECO that takes them into the routed bank follows
  closure.

![routed top](runs/ipw_top_route.png)

The routed top of top-route-03 (535.7 x 281.3 um): two rows of four banks
around the 59.4 um spine, the ingress in the west column, the rewrite table,
descriptor queue and registers along the spine's west and middle part, and
the read return's stages beside the bank columns (flops blue, logic orange,
buffers green).

![top-route-09 after global routing](runs/ipw_top_place.png)

Top-route-09 after global routing: the scheduler, its offer copies and the
descriptor queue in the middle of the spine, the descriptor output stage in
its region along the spine's north edge under the queue manager's pins, the
ingress in the west column, and the AXI4-Lite logic in its fence at the
south side of the spine's centre.

Weaknesses known and left as they are:

* the bad cases of the placement gate, the floorplan check and the scan
  shift simulation pass when the check fails for any reason, not only for
  the planted fault (the four-state and coverage bad cases do check the
  reason);
* the flow repairs every failing endpoint after the tree and after global
  routing (`TNS_END_PERCENT` 100 since `0bc50bb`), which took 1,297 s at
  top-route-09's global routing against 1,155 s for the worst 5% at
  top-route-08, and would take much longer if the misses grew again;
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
  routed tops of top-route-03 and top-route-04;
* the flow's make rules rebuild from synthesis when an RTL file is newer
  than the results: editing RTL while a run of the top goes on restarts its
  later steps from synthesis (seen once, at top-route-03's final stage,
  stopped within a minute);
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
* the descriptor output stage's rewrite (`747780e`, the ready in the last
  gate) was not shown to help on its own: the stage's placed misses moved
  with global placement from -33 to -363 ps until the region held it
  (top-route-05 to 08);
* the top's placed figure moved by up to 330 ps between netlists that
  differ a little (-41.5, -116.6, -362.9 and -31.0 ps on top-route-05 to
  08), so one placement meeting the bar says little about the next;
* `make targets` estimates the top's drop with its own analysis when
  sign-off has not measured it, and its leaving out of the registers that
  are clocked apart has not yet run on a routed top;
* the top's placed figure repeats exactly at eight threads on a new
  machine (top-route-08), but top-route-09's detailed routing took 55
  minutes for its first pass beside other runs, against 87 minutes for the
  whole of top-route-05's;
* the bank's ECO on bank-route-02, with its old keep-out and again
  without it and with nothing to change, stood at 160 spacing violations
  on M1 and M2 in its detailed routing, where the routed bank's own had
  ended at none; the cause was not found. Since `6c0bf69` the ECO skips
  detailed routing when no net changed, which passes such a bank through
  as routed;
* the scheduler's copy of an offer queue's valid bits (`ipw_offer_ready`)
  repeats the queue's own valid-bit logic line for line; the queue could
  take its bits from an instance of the copy, driven by its delayed pop;
* the stage stamps are written when `make` starts: a stage input edited
  while a run goes on makes the next `make` redo that stage (top-route-06's
  placement ran twice).

## Test

The test command is `bash .ci/run`, which calls `make ci` (about 13 minutes
on the 15-core machine alone, 17 minutes beside two flow runs; passed on
commit `e26aede` in a clean clone with an empty HOME, 16 minutes on an
idle machine; the commits after it change the README and the top's
layout picture only). It
runs, with eight flow threads:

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
