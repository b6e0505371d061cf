# Flat timing over both levels, and the targets that sign-off does not measure

FLOW_HOME ?= /opt/orfs/flow
BANK_RESULTS ?= build/flow/ipw_bank/results/asap7/ipw_bank/base
TOP_RESULTS ?= build/flow/ipw_top/results/asap7/ipw_top/base
BANK_FINAL_RESULTS ?= build/flow/ipw_bank/results/asap7/ipw_bank/eco
TOP_FINAL_RESULTS ?= build/flow/ipw_top/results/asap7/ipw_top/eco5
SIGNOFF_OUT ?= build/signoff

# Flat timing
# Four runs, slow and fast corner in each mode, each in an sta process of its
# own. Every level takes sign-off's netlist and SPEF of the corner when both
# are there, else the flow's final views.
FLAT_WORK ?= build/flat
FLAT_RUNS = SS-func SS-shift FF-func FF-shift
FLAT_JOBS ?= 4
FLAT_BANKS ?= 0 1 2 3 4 5 6 7

# Before the top is routed, a test can give FLAT_TOP_NETLIST (written from
# 3_place.odb) with FLAT_NO_TOP_SPEF=1. Such a run judges only the banks'
# parasitics, and its verdict says so.
FLAT_TOP_NETLIST ?=
FLAT_NO_TOP_SPEF ?=

flat_corner = $(firstword $(subst -, ,$(1)))
flat_mode = $(lastword $(subst -, ,$(1)))
flat_sdc = $(if $(filter shift,$(1)),sdc/ipw_top_shift.sdc,sdc/ipw_top.sdc)

# Liberty as the flow loads it, every VT in use and the bank's SRAMs
flat_libs = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/ipw_bank/config.mk print-$(if $(filter SS,$(1)),WC,BC)_NLDM_LIB_FILES \
	print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')

# Netlist and SPEF, from $(call flat_view,signoff folder,flow results,corner)
flat_view = $(if $(and $(wildcard $(1)/layout/final.v),$(wildcard $(1)/parasitics/$(3).spef)),\
	$(1)/layout/final.v $(1)/parasitics/$(3).spef,$(2)/6_final.v $(2)/6_final.spef)
# The bank's sign-off folder and results; the late change's are
# FLAT_BANK_SIGNOFF=$(SIGNOFF_OUT)/ipw_bank_eco FLAT_BANK_RESULTS=.../late
FLAT_BANK_SIGNOFF ?= $(SIGNOFF_OUT)/ipw_bank
FLAT_BANK_RESULTS ?= $(BANK_FINAL_RESULTS)
flat_bank = $(call flat_view,$(FLAT_BANK_SIGNOFF),$(FLAT_BANK_RESULTS),$(1))
flat_top = $(call flat_view,$(SIGNOFF_OUT)/ipw_top,$(TOP_FINAL_RESULTS),$(1))

flat_spefs = $(if $(FLAT_NO_TOP_SPEF),,ipw_top $(word 2,$(call flat_top,$(1)))) \
	$(foreach bank,$(FLAT_BANKS),u_bank_$(bank) $(word 2,$(call flat_bank,$(1))))

.PHONY: flat-timing flat-timing-bad $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_WORK)/$*
	@rm -f $(FLAT_WORK)/$*/summary.txt
	@echo "flat timing $*: $(FLAT_WORK)/$*.log"
	@FLAT_CORNER=$(call flat_corner,$*) FLAT_MODE=$(call flat_mode,$*) FLAT_OUT=$(FLAT_WORK)/$* \
	  FLAT_LIBS="$(call flat_libs,$(call flat_corner,$*))" \
	  FLAT_BANK_NETLIST=$(word 1,$(call flat_bank,$(call flat_corner,$*))) \
	  FLAT_TOP_NETLIST=$(or $(FLAT_TOP_NETLIST),$(word 1,$(call flat_top,$(call flat_corner,$*)))) \
	  FLAT_SPEFS="$(strip $(call flat_spefs,$(call flat_corner,$*)))" \
	  FLAT_SDC=$(call flat_sdc,$(call flat_mode,$*)) FLAT_NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) \
	  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1

flat-timing:
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(FLAT_JOBS) $(addprefix flat-timing-,$(FLAT_RUNS)) || status=1; \
	  printf "%-6s %-6s %12s %14s %12s %14s %10s %10s %13s %13s  %s\n" corner mode \
	    setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps endpoints violating \
	    cross_setup cross_hold verdict > $(FLAT_WORK)/summary.txt; \
	  for run in $(FLAT_RUNS); do \
	    cat $(FLAT_WORK)/$$run/summary.txt 2>/dev/null || \
	      echo "$$run: no figures, see $(FLAT_WORK)/$$run.log"; \
	  done >> $(FLAT_WORK)/summary.txt; \
	  cat $(FLAT_WORK)/summary.txt; \
	  exit $$status

# The slow functional run without the SPEF of u_bank_5 must fail on the
# annotation of the bank copies.
flat-timing-bad:
	@mkdir -p $(FLAT_WORK)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLAT_BANKS="0 1 2 3 4 6 7" FLAT_WORK=$(FLAT_WORK)/bad \
	    flat-timing-SS-func; then \
	  echo "flat timing passed with the SPEF of u_bank_5 left out"; exit 1; \
	fi
	@grep "^FAIL" $(FLAT_WORK)/bad/SS-func.log
	@grep -q "^FAIL annotation: .* inside the bank copies" $(FLAT_WORK)/bad/SS-func.log || \
	  { echo "flat timing failed for another reason than the bank annotation"; exit 1; }

# Design targets
# Both levels' routed databases. TARGETS_ARGS=--placed takes the placed ones
# instead (--placed ipw_top for the top alone), as a test before routing.
TARGETS_WORK = build/targets
TARGETS_ARGS ?=

.PHONY: targets targets-bad

targets:
	BANK_RESULTS=$(BANK_RESULTS) BANK_FINAL_RESULTS=$(BANK_FINAL_RESULTS) TOP_RESULTS=$(TOP_RESULTS) \
	  TOP_FINAL_RESULTS=$(TOP_FINAL_RESULTS) FLOW_HOME=$(FLOW_HOME) FLAT_WORK=$(FLAT_WORK) \
	  python3 scripts/check_targets.py --out $(TARGETS_WORK) $(TARGETS_ARGS)

# A configuration that wants the egress pins on the west edge must fail the
# top's pin sides, and only those.
targets-bad:
	@mkdir -p $(TARGETS_WORK)
	@if BANK_RESULTS=$(BANK_RESULTS) BANK_FINAL_RESULTS=$(BANK_FINAL_RESULTS) TOP_RESULTS=$(TOP_RESULTS) FLOW_HOME=$(FLOW_HOME) \
	    python3 scripts/check_targets.py --only pins --config tests/cases/targets_bad/targets.toml \
	    --out $(TARGETS_WORK)/bad $(TARGETS_ARGS) > $(TARGETS_WORK)/bad.log 2>&1; then \
	  cat $(TARGETS_WORK)/bad.log; \
	  echo "check_targets passed with the egress pins wanted on the west edge"; exit 1; \
	fi
	@cat $(TARGETS_WORK)/bad.log
	@grep -q "^ipw_bank pin sides .* PASS$$" $(TARGETS_WORK)/bad.log && \
	  grep -q "^ipw_top pin sides .*eg_[a-z_]*\[*[0-9]*\]* east (wants west).* FAIL$$" $(TARGETS_WORK)/bad.log || \
	  { echo "check_targets failed for another reason than the egress pin side"; exit 1; }
