# Late change as an ECO on the signed-off bank

# The patched RTL is a copy of rtl/ made by LATE_RTL_TARGET
LATE_SOURCE ?= build/eco/src
LATE_RTL_TARGET ?= eco-rtl
LATE_FILES = $(LATE_SOURCE)/rtl/ipw_pkg.sv $(LATE_SOURCE)/rtl/common/*.sv $(LATE_SOURCE)/rtl/bank/*.sv

LATE_SYNTH_RESULTS = $(BANK_WORK)/results/asap7/ipw_bank/late_synth
LATE_RESULTS = $(BANK_WORK)/results/asap7/ipw_bank/late
LATE_REPORTS = $(BANK_WORK)/reports/asap7/ipw_bank/late
LATE_FLOW = $(BANK_FLOW) FLOW_VARIANT=late

.PHONY: eco-late-synth eco-late eco-late-except eco-late-scan-sim eco-late-paths

# The bank's own synthesis settings on the patched RTL. The file list is
# expanded by the shell, since the copy may be made in this same make run.
eco-late-synth: $(LATE_RTL_TARGET)
	scripts/stage_stamps.sh $(LATE_SYNTH_RESULTS) \
	  synth=1_:$$(echo $(LATE_FILES) flow/ipw_bank/config.mk flow/ipw_bank/synth.tcl sdc/ipw_bank.sdc | tr ' ' ',')
	$(BANK_FLOW) FLOW_VARIANT=late_synth VERILOG_FILES="$$(echo $(LATE_FILES))" synth
	cp $(LATE_SYNTH_RESULTS)/1_2_yosys.v $(LATE_SYNTH_RESULTS)/1_synth.v

# The cones are copied into the routed bank after its timing ECO. It runs
# again when the script, either database or a setting changes. A copied clock gate
# drives its registers without the buffers that the tree builder gave the
# routed gates: at the netlist's ICGx1 the first one took 75 ps and a 129 ps
# slew into eight flops, and missed hold by 54 ps. Hold takes the bank's own
# margin.
LATE_SETUP_MARGIN = 5
LATE_HOLD_MARGIN = 10
LATE_CLOCK_GATE = ICGx4_ASAP7_75t_L

eco-late: eco-late-synth
	@stamp="$$(cat flow/ipw_bank/eco_late.tcl $(BANK_ECO_RESULTS)/6_final.odb \
	  $(LATE_SYNTH_RESULTS)/1_synth.odb | sha256sum | cut -c1-64) $(LATE_SETUP_MARGIN) $(LATE_HOLD_MARGIN) $(LATE_CLOCK_GATE)"; \
	if [ -f $(LATE_RESULTS)/6_final.gds ] && [ "$$(cat $(LATE_RESULTS)/eco.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "$@: up to date"; \
	else \
	  rm -rf $(LATE_RESULTS) $(LATE_REPORTS) && mkdir -p $(LATE_RESULTS) && \
	  $(LATE_FLOW) run RUN_SCRIPT=flow/ipw_bank/eco_late.tcl RUN_LOG_NAME_STEM=eco_late \
	    IPW_ECO_SOURCE=$(CURDIR)/$(BANK_ECO_RESULTS) \
	    IPW_ECO_NETLIST=$(CURDIR)/$(LATE_SYNTH_RESULTS)/1_synth.odb \
	    IPW_ECO_SETUP_MARGIN=$(LATE_SETUP_MARGIN) IPW_ECO_HOLD_MARGIN=$(LATE_HOLD_MARGIN) \
	    IPW_ECO_CLOCK_GATE=$(LATE_CLOCK_GATE) && \
	  cp $(BANK_ECO_RESULTS)/6_final.sdc $(LATE_RESULTS)/6_final.sdc && \
	  $(LATE_FLOW) do-6_report do-gds && \
	  echo "$$stamp" > $(LATE_RESULTS)/eco.stamp; \
	fi

# The cells that the ECO swept, as its log lists them, for the [frozen]
# exceptions of signoff/ipw_bank_eco.toml. It locks every routed cell, so
# none moves.
LATE_LOG = $(BANK_WORK)/logs/asap7/ipw_bank/late/eco_late.log

eco-late-except:
	@sed -n 's/^eco_late: removed //p' $(LATE_LOG) | sort | \
	  awk '{item = " \"" $$0 "\","; if (length(line item) > 76) {print " " line; line = ""} line = line item} \
	    END {print " " line}'

eco-late-scan-sim: eco-late
	SCAN_SIM_DB=$(LATE_RESULTS)/6_final.odb SCAN_SIM_DIR=$(SCAN_SIM_WORK)/ipw_bank_late \
	  openroad -exit -no_splash -no_init scripts/scan_shift_sim.tcl
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift_sim.py \
	  $(SCAN_SIM_WORK)/ipw_bank_late $(LATE_REPORTS)/scan_chains.rpt

# The count write-back paths, on the signed-off bank and after the late
# change, one corner a session. The request register was named count_write
# while it equalled the port, and write_pending once they differ.
LATE_PATHS_FROM ?= u_count/count_write* u_count/write_pending*

eco-late-paths: eco-late
	for source in eco late; do \
	  for corner in slow fast; do \
	    $(LATE_FLOW) run RUN_SCRIPT=flow/ipw_bank/count_paths.tcl CORNERS=$$corner \
	      IPW_PATHS_SOURCE=$(CURDIR)/$(BANK_WORK)/results/asap7/ipw_bank/$$source \
	      IPW_PATHS_FROM='$(LATE_PATHS_FROM)' IPW_SDC=$(CURDIR)/sdc/ipw_bank.sdc \
	      RUN_LOG_NAME_STEM=count_paths_$${source}_$$corner || exit 1; \
	  done; \
	done
