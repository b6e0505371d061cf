# Assisi-IPW physical flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Bank partition
BANK_WORK = build/flow/ipw_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/ipw_bank/base

# The platform sets DONT_USE_CELLS after it reads the design config, so the
# whole list goes on the command line. DFFHQx4 is barred because it has no
# scan twin, and the scan flops are let in so that repair can size them.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# Stage inputs, for scripts/stage_stamps.sh
comma = ,
empty =
space = $(empty) $(empty)
join_files = $(subst $(space),$(comma),$(strip $(1)))
RTL_COMMON = rtl/ipw_pkg.sv $(sort $(wildcard rtl/common/*.sv))
BANK_STAGES = \
	synth=1_:$(call join_files,$(RTL_COMMON) $(sort $(wildcard rtl/bank/*.sv)) flow/ipw_bank/config.mk flow/ipw_bank/synth.tcl sdc/ipw_bank.sdc) \
	floorplan=2_:$(call join_files,$(addprefix flow/ipw_bank/,floorplan.tcl pins.tcl macros.tcl pdn.tcl) flow/common/scan_replace.tcl) \
	place=3_:flow/common/scan_stitch.tcl,flow/common/connect_supplies.tcl \
	cts=4_:flow/common/cts_pre.tcl,flow/common/cts_post.tcl \
	route=5_: \
	finish=6_: \
	abstract=ipw_bank:flow/common/abstract.tcl

# The flow's own makefile is not safe under make -j: with -j2 given to make
# signoff, the bank's floorplan stopped on "No rule to make target
# 2_1_floorplan.sdc". Each flow call runs one job; NUM_CORES sets its threads.
BANK_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/ipw_bank/config.mk \
	WORK_HOME=$(BANK_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: bank-synth bank-floorplan bank-gpl bank-place bank-cts bank-route bank-final
.PHONY: bank-abstract bank-gate bank-gate-bad bank-check bank-check-bad bank-image bank-clean

# signoff reads the synthesized netlist as 1_synth.v.
bank-synth:
	scripts/stage_stamps.sh $(BANK_RESULTS) $(BANK_STAGES)
	$(BANK_FLOW) synth
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_synth.v

bank-floorplan: bank-synth
	$(BANK_FLOW) floorplan

bank-gpl: bank-floorplan
	$(BANK_FLOW) 3_3_place_gp

bank-place: bank-floorplan
	$(BANK_FLOW) place

bank-cts: bank-place
	$(BANK_FLOW) cts

bank-route: bank-cts
	$(BANK_FLOW) route

# Fill, the final report and GDS
bank-final: bank-route
	$(BANK_FLOW) finish

# ECO on the routed bank, as a variant of its own: sizing on the last setup
# misses, then the stock final report and GDS from its 6_1_fill. Its keep-out
# (the top rows between the head and link macros, where a clock leaf buffer
# had dropped 7.7 mV against 3.5 mV) is gone since the tree splits the
# SRAMs' clock leaf (flow/common/cts_post.tcl): with it, the ECO moved the
# east buffer of the split out of the box. Its detailed routing then stood at
# 160 spacing violations on M1 and M2, which the clock nets' rules caused
# with or without a change (the record ECO route 01).
BANK_ECO_KEEPOUT =
BANK_ECO_SETUP_MARGIN = 5
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/ipw_bank/eco
BANK_ECO_FLOW = $(BANK_FLOW) FLOW_VARIANT=eco

# An ECO stage: $(1) the flow, $(2) the source results, $(3) the ECO's
# results, $(4) keep-outs, $(5) setup margin, $(6) hold margin (none: no
# hold repair), $(7) the reach in um around changed cells whose nets are
# routed again too (none: only the changed cells' nets), $(8) the longest
# such neighbour's net, in um of half perimeter, that is routed again, $(9)
# a script of the level's own that runs ahead of the repairs, $(10) 1 to let
# setup repair insert buffers, $(11) a slew limit in ps for the whole design
# (IPW_ECO_MAX_SLEW, read by the top's pre-script), $(12) 1 to give the
# banks' clock trunk a root buffer a side (IPW_ECO_CLOCK_TRUNK, read by the
# top's pre-script), $(13) a slew limit in ps at the banks' data inputs
# (IPW_ECO_BANK_SLEW, read by the top's second pre-script), $(14) scripts that
# the pre-script sources. It runs again when a script, the source database
# or a setting changes.
define eco_stage
	@stamp="$$(cat flow/common/eco_timing.tcl $(9) $(14) $(2)/6_final.odb | sha256sum | cut -c1-64) $(strip $(4) $(5) $(6) $(7) $(8) $(10) $(11) $(12) $(13))"; \
	if [ -f $(3)/6_final.gds ] && [ "$$(cat $(3)/eco.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "$@: up to date"; \
	else \
	  rm -rf $(3) && mkdir -p $(3) && \
	  $(1) run RUN_SCRIPT=flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing \
	    IPW_ECO_SOURCE=$(CURDIR)/$(2) IPW_ECO_SETUP_MARGIN=$(5) IPW_ECO_HOLD_MARGIN=$(6) \
	    IPW_ECO_KEEPOUT='$(4)' IPW_ECO_NEIGHBOUR_UM=$(7) IPW_ECO_NEIGHBOUR_SPAN_UM=$(8) \
	    IPW_ECO_PRE_TCL=$(9) IPW_ECO_SETUP_BUFFERING=$(10) IPW_ECO_MAX_SLEW=$(11) IPW_ECO_CLOCK_TRUNK=$(12) IPW_ECO_BANK_SLEW=$(13) && \
	  cp $(2)/6_final.sdc $(3)/6_final.sdc && \
	  $(1) do-6_report do-gds && \
	  echo "$$stamp" > $(3)/eco.stamp; \
	fi
endef

.PHONY: bank-eco
bank-eco: bank-final
	$(call eco_stage,$(BANK_ECO_FLOW),$(BANK_RESULTS),$(BANK_ECO_RESULTS),$(BANK_ECO_KEEPOUT),$(BANK_ECO_SETUP_MARGIN),)

# Abstract for the top: LEF and one Liberty view a corner, each corner in a
# session of its own, since a session with both corners loaded gives the fast
# view the slow clock-to-output. CI takes them from the placed bank, the full
# build from the routed bank after its timing ECO.
BANK_VIEW_SOURCE ?= 3_place
BANK_VIEW_VARIANT = $(if $(filter 6_final,$(BANK_VIEW_SOURCE)),eco,base)
BANK_VIEWS = $(BANK_WORK)/results/asap7/ipw_bank/$(BANK_VIEW_VARIANT)

bank-abstract: $(if $(filter 6_final,$(BANK_VIEW_SOURCE)),bank-eco,bank-place)
	for corner in slow typ fast; do \
	  $(BANK_FLOW) FLOW_VARIANT=$(BANK_VIEW_VARIANT) run RUN_SCRIPT=flow/common/abstract.tcl \
	    CORNERS=$$corner IPW_ABSTRACT_SOURCE=$(BANK_VIEW_SOURCE) IPW_SDC=$(CURDIR)/sdc/ipw_bank.sdc \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# The placed bank must be legal, fully constrained by an SDC whose every
# constraint matches, and have every supply pin connected.
bank-gate: bank-place
	$(BANK_FLOW) run RUN_SCRIPT=scripts/check_placed.tcl CHECK_STAGE=placed \
	  CHECK_DESIGN=$(CURDIR)/$(BANK_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/sdc/ipw_bank.sdc \
	  RUN_LOG_NAME_STEM=gate

# The gate must fail on an SDC with a constraint that matches nothing, and
# for that reason alone: one failed check, the SDC's, naming the port.
GATE_BAD_SDC = tests/cases/gate_bad/unmatched.sdc
bank-gate-bad:
	@mkdir -p $(BANK_WORK)
	@if $(BANK_FLOW) run RUN_SCRIPT=scripts/check_placed.tcl CHECK_STAGE=placed \
	    CHECK_DESIGN=$(CURDIR)/$(BANK_RESULTS)/3_place.odb \
	    CHECK_SDC=$(CURDIR)/$(GATE_BAD_SDC) RUN_LOG_NAME_STEM=gate_bad > $(BANK_WORK)/gate_bad.out 2>&1; then \
	  echo "the placement gate passed an SDC with an unmatched constraint"; exit 1; \
	fi
	@grep -q "^FAIL sdc: messages while reading" $(BANK_WORK)/gate_bad.out && \
	  grep -q "port 'bank_number' not found" $(BANK_WORK)/gate_bad.out && \
	  grep -q "^GATE FAIL: 1 checks failed" $(BANK_WORK)/gate_bad.out || \
	  { tail -20 $(BANK_WORK)/gate_bad.out; echo "the placement gate failed, but not on the unmatched constraint alone"; exit 1; }

bank-check: bank-place
	FLOW_HOME=$(FLOW_HOME) CHECK_DESIGN=$(BANK_RESULTS)/3_place.odb \
	  CHECK_CONFIG=flow/ipw_bank/config.mk \
	  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# The bad case must fail, so this target passes only when the check does
# not, and each planted fault must be named: its FAIL lines must be those
# listed beside the case.
CHECK_BAD_CASE = tests/cases/check_floorplan_bad
bank-check-bad:
	@mkdir -p $(BANK_WORK)
	@if FLOW_HOME=$(FLOW_HOME) CHECK_DESIGN=$(CHECK_BAD_CASE)/bank.def \
	    CHECK_CONFIG=$(CHECK_BAD_CASE)/config.mk \
	    openroad -exit -no_splash -no_init scripts/check_floorplan.tcl > $(BANK_WORK)/check_bad.out 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep "^FAIL" $(BANK_WORK)/check_bad.out | diff $(CHECK_BAD_CASE)/expected_fails.txt - || \
	  { echo "check_floorplan failed, but not on the planted faults as listed"; exit 1; }

# Scan shift through every chain, checked against the stitch's chain report:
# CI on the placed bank, the full build on the routed levels. The bad case
# cuts the first flop of chain 0 out.
BANK_REPORTS = $(BANK_WORK)/reports/asap7/ipw_bank/base
SCAN_SIM_WORK = build/scan_sim
BANK_SCAN_DB ?= $(BANK_RESULTS)/3_place.odb

.PHONY: scan-sim-bank scan-sim-bank-bad scan-sim-top

scan-sim-bank: bank-place
	SCAN_SIM_DB=$(BANK_SCAN_DB) SCAN_SIM_DIR=$(SCAN_SIM_WORK)/ipw_bank \
	  openroad -exit -no_splash -no_init scripts/scan_shift_sim.tcl
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift_sim.py \
	  $(SCAN_SIM_WORK)/ipw_bank $(BANK_REPORTS)/scan_chains.rpt

# The chain that the bad case breaks: its target expects chain 0 broken.
SCAN_BAD_CHAIN = 0
scan-sim-bank-bad: bank-place
	SCAN_SIM_DB=$(BANK_RESULTS)/3_place.odb SCAN_SIM_DIR=$(SCAN_SIM_WORK)/ipw_bank_bad \
	  SCAN_SIM_BREAK=$(SCAN_BAD_CHAIN) openroad -exit -no_splash -no_init scripts/scan_shift_sim.tcl
	@if FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift_sim.py \
	    $(SCAN_SIM_WORK)/ipw_bank_bad $(BANK_REPORTS)/scan_chains.rpt > $(SCAN_SIM_WORK)/ipw_bank_bad.out 2>&1; then \
	  echo "scan_shift_sim passed a broken chain"; exit 1; \
	fi
	@grep -q "^FAIL chain 0 on clk" $(SCAN_SIM_WORK)/ipw_bank_bad.out && \
	  grep -q "^PASS chain 1 on clk" $(SCAN_SIM_WORK)/ipw_bank_bad.out && \
	  grep -q "^scan_shift_sim: 1 failed" $(SCAN_SIM_WORK)/ipw_bank_bad.out || \
	  { cat $(SCAN_SIM_WORK)/ipw_bank_bad.out; echo "scan_shift_sim failed, but not on the broken chain 0 alone"; exit 1; }

scan-sim-top:
	SCAN_SIM_DB=$(TOP_FINAL_RESULTS)/6_final.odb SCAN_SIM_DIR=$(SCAN_SIM_WORK)/ipw_top \
	  openroad -exit -no_splash -no_init scripts/scan_shift_sim.tcl
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift_sim.py \
	  $(SCAN_SIM_WORK)/ipw_top $(TOP_WORK)/reports/asap7/ipw_top/base/scan_chains.rpt

bank-image: bank-place
	openroad -python -no_splash flow/ipw_bank/image.py \
	  $(BANK_RESULTS)/3_place.odb runs/ipw_bank_place.png

bank-clean:
	rm -rf $(BANK_WORK)

# Top level
# The top takes the bank's abstract from BANK_VIEWS (LEF and a Liberty view
# for each corner) and keeps the bank's cell restrictions.
TOP_WORK = build/flow/ipw_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/ipw_top/base

# The bank's views are inputs of the top: its LEF from the floorplan on, its
# timing from the clock tree on.
TOP_STAGES = \
	synth=1_:$(call join_files,$(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) flow/ipw_top/config.mk flow/ipw_bank/synth.tcl sdc/ipw_top.sdc) \
	floorplan=2_:$(call join_files,$(addprefix flow/ipw_top/,floorplan.tcl pins.tcl macros.tcl pdn.tcl bumps.tcl) flow/common/scan_replace.tcl $(BANK_VIEWS)/ipw_bank.lef) \
	place=3_:flow/common/scan_stitch.tcl,flow/common/connect_supplies.tcl,flow/ipw_top/place_post.tcl,flow/ipw_top/place_repair.tcl,flow/ipw_top/tie_split.tcl \
	cts=4_:$(call join_files,flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/ipw_top/cts_pre.tcl flow/ipw_top/cts_post.tcl flow/ipw_top/flow_exceptions.sdc $(BANK_VIEWS)/ipw_bank_slow.lib $(BANK_VIEWS)/ipw_bank_fast.lib) \
	route=5_:flow/ipw_top/global_route.tcl,flow/ipw_top/grt_layers.tcl,flow/ipw_top/bank_straps.tcl,flow/ipw_top/pdn.tcl,flow/ipw_top/floorplan.tcl,flow/ipw_top/detail_route.tcl \
	finish=6_:

TOP_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/ipw_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(NUM_CORES) \
	BANK_VIEWS=$(BANK_VIEWS) \
	DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-early top-clean

# signoff reads the synthesized netlist as 1_synth.v.
top-synth:
	scripts/stage_stamps.sh $(TOP_RESULTS) $(TOP_STAGES)
	$(TOP_FLOW) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

# The kit has no diode cell, so the flow's antenna repair after detailed
# routing can only check. Its script checks the whole top three times after
# detailed routing (the repair, the loop's test and the report); at
# top-route-03 the first two took about 25 minutes each and found nothing,
# and the third was still running when the session ended. The one check
# that writes the report stays (about 30 minutes at top-route-03's rerun).
top-route: top-cts
	$(TOP_FLOW) SKIP_ANTENNA_REPAIR_POST_DRT=1 route

top-final: top-route
	$(TOP_FLOW) finish

# ECO on the routed top, as a variant of its own: sizing on the last setup
# misses and delay cells on the last hold misses, against the flow's
# extracted parasitics at both corners, then the stock final report and GDS.
# The margin covers the new nets, which setup repair times without
# parasitics: at top-route-14's ECO its last figure was -21.6 ps, and
# sign-off's -30.6.
TOP_ECO_SETUP_MARGIN = 10
# No common hold repair: flow/ipw_top/eco_pre.tcl puts delay cells on the
# hold misses first, with the extracted parasitics, since the common repair,
# run after setup repair, timed the new nets without parasitics and left
# hold worse at top-route-14's first ECO (-23.2 to -42.0 ps).
TOP_ECO_HOLD_MARGIN =
TOP_ECO_PRE_TCL = flow/ipw_top/eco_pre.tcl
# Setup repair may buffer: sizing alone left -9.8 ps at that ECO.
TOP_ECO_SETUP_BUFFERING = 1
# The nets of cells within this many um of a changed cell are routed again
# too, so that detailed routing finds pin access (DRT-1231 at top-route-13).
TOP_ECO_NEIGHBOUR_UM = 1.0
# A neighbour's net longer than this (half perimeter of its pins) keeps its
# wires: rerouted, the write broadcast came back 52 ps slower (top-route-13).
# The first round, which buffers some 400 nets for the slew limit, reroutes
# every neighbour's net: with the limit and 100 um, detailed routing stopped
# on DRT-1231 twice (runs/top-eco-02.rst, variants b and c).
TOP_ECO_NEIGHBOUR_SPAN_UM = 10000
# A slew limit in ps for the whole design, ahead of the ECO's repairs, so
# that the nets into the banks are buffered (flow/ipw_top/eco_pre.tcl): the
# bank's views show the top no slew limit at their pins, and flat timing's
# worst miss was 1.03 ns of slew into two banks (top-eco-02). With 320 it
# puts 717 buffers on 408 nets.
TOP_ECO_MAX_SLEW = 320
# 1 gives the banks' clock trunk a root buffer for each side, so that each
# drives one side's wire (flow/ipw_top/eco_pre.tcl).
TOP_ECO_CLOCK_TRUNK = 1
TOP_ECO_VARIANT = eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/ipw_top/$(TOP_ECO_VARIANT)

.PHONY: top-eco top-eco2 top-eco3 top-eco4 top-eco5
top-eco: top-final
	$(call eco_stage,$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT),$(TOP_RESULTS),$(TOP_ECO_RESULTS),,$(TOP_ECO_SETUP_MARGIN),$(TOP_ECO_HOLD_MARGIN),$(TOP_ECO_NEIGHBOUR_UM),$(TOP_ECO_NEIGHBOUR_SPAN_UM),$(TOP_ECO_PRE_TCL),$(TOP_ECO_SETUP_BUFFERING),$(TOP_ECO_MAX_SLEW),$(TOP_ECO_CLOCK_TRUNK))

# A second round on the first round's routed database, for what that round
# left: the buffers into the banks' slow data inputs sized up, its own hold
# repair with every net extracted, and the drivers of the nets over the slew
# limit sized up (flow/ipw_top/eco2_pre.tcl). The common
# slew repair is off, since it stopped on a net whose incremental global
# route reached 1 of its 23 pins (RSZ-0074), and setup repair only sizes.
# Every neighbour's net is routed again, as in the first round: with only
# those within 100 um (the rest keeping their wires, since the write
# broadcast's had come back slower when routed again at top-route-13),
# detailed routing stopped on DRT-1231 at u_desc_queue/entry[338]/SI
# (top-eco-03, round 2 b), and with all of them it ended clean (c).
TOP_ECO2_SETUP_MARGIN = 5
TOP_ECO2_NEIGHBOUR_SPAN_UM = 10000
# The buffers into the banks' data inputs over this slew (ps) are sized up
# (empty: none): the bank was signed off with a BUFx4 on each input, and
# flat timing's misses between the levels went with it (top-eco-03, c).
TOP_ECO2_BANK_SLEW = 150
# The round starts with useful skew on the nobody flag's paths
# (flow/ipw_top/eco2_skew.tcl), which then sources the round's own steps.
TOP_ECO2_PRE_TCL = flow/ipw_top/eco2_skew.tcl
TOP_ECO2_PRE_SOURCES = flow/ipw_top/eco2_pre.tcl
# Round 2 runs at the thread count that variant c ran at (top-eco-03), since
# detailed routing's result may follow the thread count.
TOP_ECO2_CORES = 6
TOP_ECO2_VARIANT = eco2
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/ipw_top/$(TOP_ECO2_VARIANT)

top-eco2: top-eco
	$(call eco_stage,$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO2_VARIANT) NUM_CORES=$(TOP_ECO2_CORES) IPW_ECO_REPAIR_DESIGN=,$(TOP_ECO_RESULTS),$(TOP_ECO2_RESULTS),,$(TOP_ECO2_SETUP_MARGIN),,$(TOP_ECO_NEIGHBOUR_UM),$(TOP_ECO2_NEIGHBOUR_SPAN_UM),$(TOP_ECO2_PRE_TCL),,$(TOP_ECO_MAX_SLEW),,$(TOP_ECO2_BANK_SLEW),$(TOP_ECO2_PRE_SOURCES))

# A third round on the second round's routed database, for what its
# sign-off left (flow/ipw_top/eco3_pre.tcl): the second round's hold and
# slew steps again, the inverters and ports that drive a net over the slew
# limit, and the setup misses by sizing, with a margin for the nets routed
# again (the second round's repair ended at +5.6 ps on
# u_registers/read_data[6], which read -10.7 ps once routed).
TOP_ECO3_SETUP_MARGIN = 15
TOP_ECO3_PRE_TCL = flow/ipw_top/eco3_pre.tcl
TOP_ECO3_PRE_SOURCES = flow/ipw_top/eco2_pre.tcl
TOP_ECO3_CORES = 6
TOP_ECO3_VARIANT = eco3
TOP_ECO3_RESULTS = $(TOP_WORK)/results/asap7/ipw_top/$(TOP_ECO3_VARIANT)

top-eco3: top-eco2
	$(call eco_stage,$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO3_VARIANT) NUM_CORES=$(TOP_ECO3_CORES) IPW_ECO_REPAIR_DESIGN=,$(TOP_ECO2_RESULTS),$(TOP_ECO3_RESULTS),,$(TOP_ECO3_SETUP_MARGIN),,$(TOP_ECO_NEIGHBOUR_UM),$(TOP_ECO2_NEIGHBOUR_SPAN_UM),$(TOP_ECO3_PRE_TCL),,$(TOP_ECO_MAX_SLEW),,,$(TOP_ECO3_PRE_SOURCES))

# A fourth round on the third round's routed database, for the two hold
# misses at FF that its sign-off left on paths from input ports
# (flow/ipw_top/eco4_pre.tcl, which holds its margins): a delay cell in
# front of each endpoint of a path from an input port with less than 20 ps
# of hold at the fast corner, unless its setup slack is under 40 ps. The
# flow reads those two misses (-0.65 ps at sign-off) at +13.8 ps, since its
# port budgets count from another register and without sign-off's hold
# uncertainty. Setup repair only sizes, with no margin.
TOP_ECO4_PRE_TCL = flow/ipw_top/eco4_pre.tcl
TOP_ECO4_VARIANT = eco4
TOP_ECO4_RESULTS = $(TOP_WORK)/results/asap7/ipw_top/$(TOP_ECO4_VARIANT)

top-eco4: top-eco3
	$(call eco_stage,$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO4_VARIANT) NUM_CORES=$(TOP_ECO3_CORES) IPW_ECO_REPAIR_DESIGN=,$(TOP_ECO3_RESULTS),$(TOP_ECO4_RESULTS),,0,,$(TOP_ECO_NEIGHBOUR_UM),$(TOP_ECO2_NEIGHBOUR_SPAN_UM),$(TOP_ECO4_PRE_TCL),,,,,)

# A fifth round on the fourth round's routed database, for two of the
# project's targets that it missed (flow/ipw_top/eco5_pre.tcl, which holds
# its margins): delay buffers ahead of the registers that the tree clocks
# far before the mean arrival (the skew across levels), repeaters on the
# long wires of the paths that this leaves under 10 ps of setup, then delay
# cells on hold paths under a margin for their kind, the paths between the
# levels with one that covers the bank view's error against flat timing.
# The common setup repair only sizes, with a margin of 10 ps: it times a
# net that it buffers without parasitics, and a buffer that it put on
# qm_desc_ready's tree at the round's second try added a 26 ps stage to
# that input's paths, which sign-off then failed by 3.1 ps.
TOP_ECO5_SETUP_MARGIN = 10
TOP_ECO5_PRE_TCL = flow/ipw_top/eco5_pre.tcl
TOP_ECO5_PRE_SOURCES = flow/ipw_top/eco_common.tcl
TOP_ECO5_VARIANT = eco5
TOP_ECO5_RESULTS = $(TOP_WORK)/results/asap7/ipw_top/$(TOP_ECO5_VARIANT)

top-eco5: top-eco4
	$(call eco_stage,$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO5_VARIANT) NUM_CORES=$(TOP_ECO3_CORES) IPW_ECO_REPAIR_DESIGN=,$(TOP_ECO4_RESULTS),$(TOP_ECO5_RESULTS),,$(TOP_ECO5_SETUP_MARGIN),,$(TOP_ECO_NEIGHBOUR_UM),$(TOP_ECO2_NEIGHBOUR_SPAN_UM),$(TOP_ECO5_PRE_TCL),,,,,$(TOP_ECO5_PRE_SOURCES))

# The top that sign-off judges and the hand-off holds: the routed top after
# its five ECO rounds
TOP_FINAL_RESULTS = $(TOP_ECO5_RESULTS)
TOP_FINAL_VARIANT = $(TOP_ECO5_VARIANT)

# Pictures of the top that sign-off judges: one at 6 pixels per um, and the
# README's small one at 2
.PHONY: top-image
top-image:
	openroad -python -no_splash flow/ipw_bank/image.py $(TOP_FINAL_RESULTS)/6_final.odb runs/ipw_top_route.png
	openroad -python -no_splash flow/ipw_bank/image.py $(TOP_FINAL_RESULTS)/6_final.odb runs/ipw_top_small.png 2

top-early: top-synth
	signoff run signoff/ipw_top.toml --early $(TOP_RESULTS)/1_synth.v

top-clean:
	rm -rf $(TOP_WORK)

# Top views for chip integration, from the routed top after its ECO, one
# corner a session
top-abstract: top-eco5
	for corner in slow typ fast; do \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=flow/common/abstract.tcl CORNERS=$$corner \
	    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(BANK_VIEWS)/ipw_bank_typ.lib' \
	    IPW_ABSTRACT_SOURCE=6_final IPW_SDC=$(CURDIR)/sdc/ipw_top.sdc \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# Full build and sign-off
# Every level from a clean checkout to GDS, the bank's ECO included, then the
# sign-off command on each level and the project's own scripts, with a log of
# each under build/logs. It takes hours and runs outside CI.
FULL = BANK_VIEW_SOURCE=6_final
LOGS = build/logs
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-bank signoff-late signoff-top signoff-scripts top-abstract

signoff: signoff-bank signoff-late signoff-top signoff-scripts

signoff-bank:
	mkdir -p $(LOGS)
	$(MAKE) --no-print-directory bank-abstract $(FULL) > $(LOGS)/bank_flow.log 2>&1
	signoff run signoff/ipw_bank.toml -j $(SIGNOFF_JOBS) --record > $(LOGS)/signoff_bank.log 2>&1 || \
	  { tail -40 $(LOGS)/signoff_bank.log; exit 1; }

# The late change as an ECO on the bank as signed off
signoff-late: signoff-bank
	$(MAKE) --no-print-directory eco-late $(FULL) > $(LOGS)/late_flow.log 2>&1
	signoff run signoff/ipw_bank_eco.toml -j $(SIGNOFF_JOBS) --record > $(LOGS)/signoff_late.log 2>&1 || \
	  { tail -40 $(LOGS)/signoff_late.log; exit 1; }

signoff-top: signoff-bank
	$(MAKE) --no-print-directory top-eco5 $(FULL) > $(LOGS)/top_flow.log 2>&1
	signoff run signoff/ipw_top.toml -j $(SIGNOFF_JOBS) --record > $(LOGS)/signoff_top.log 2>&1 || \
	  { tail -40 $(LOGS)/signoff_top.log; exit 1; }

signoff-scripts: signoff-top
	$(MAKE) --no-print-directory -k scan-sim-bank scan-sim-top fourstate flat-timing targets \
	  BANK_SCAN_DB=$(BANK_ECO_RESULTS)/6_final.odb > $(LOGS)/scripts.log 2>&1 || \
	  { tail -40 $(LOGS)/scripts.log; exit 1; }

# Continuous integration
# The bench, the lock and mutants run beside the bank
# flow, on the cores that the flow leaves free.
CI_OUT = build/ci
SIGNOFF_CORES ?= 4

.PHONY: ci ci-function ci-flow ci-early

ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & \
	  function_job=$$!; \
	  $(MAKE) --no-print-directory ci-flow; flow_status=$$?; \
	  wait $$function_job; function_status=$$?; \
	  cat $(CI_OUT)/function.log; \
	  echo "ci: flow exit $$flow_status, function exit $$function_status"; \
	  test $$flow_status -eq 0 -a $$function_status -eq 0

ci-function: fourstate fourstate-bad coverage coverage-bad eco-hazard eco-hazard-frozen eco-rtl-bad eco-hazard-frozen-bad
	signoff run signoff/ipw_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/top-function
	signoff run signoff/ipw_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/bank-function

ci-flow: bank-gate bank-gate-bad bank-check bank-check-bad scan-sim-bank scan-sim-bank-bad ci-early

ci-early: bank-abstract top-synth
	signoff run signoff/ipw_bank.toml --early $(BANK_RESULTS)/3_place.odb --out $(CI_OUT)/bank-early
	signoff run signoff/ipw_top.toml -D bank_views=$(BANK_VIEWS) --early $(TOP_RESULTS)/1_synth.v --out $(CI_OUT)/top-early

include mk/verify.mk
include mk/scripts.mk
include mk/handoff.mk
include mk/eco.mk
include mk/eco_flow.mk
