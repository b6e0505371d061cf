# The late change to the bank is built by rules of its own into this folder,
# which then holds its routed 6_final.odb, .gds and .v.
BANK_LATE_RESULTS = $(BANK_WORK)/results/asap7/ipw_bank/late

HANDOFF = build/handoff

BANK_LATE_FLOW = $(BANK_FLOW) FLOW_VARIANT=$(notdir $(BANK_LATE_RESULTS)) \
	RESULTS_DIR=$(abspath $(BANK_LATE_RESULTS))

.PHONY: handoff handoff-bank handoff-late handoff-top bank-late-abstract

# Both levels are built as for sign-off, so that the hand-off holds the
# databases that sign-off judges, and the folder is written anew.
handoff:
	$(MAKE) --no-print-directory bank-abstract $(FULL)
	$(MAKE) --no-print-directory eco-late
	$(MAKE) --no-print-directory bank-late-abstract
	$(MAKE) --no-print-directory top-abstract $(FULL)
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-bank handoff-late handoff-top
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# Views of the late change, one corner a session as for the bank
bank-late-abstract: $(BANK_LATE_RESULTS)/6_final.spef
	for corner in slow typ fast; do \
	  $(BANK_LATE_FLOW) run RUN_SCRIPT=flow/common/abstract.tcl \
	    CORNERS=$$corner IPW_ABSTRACT_SOURCE=6_final IPW_SDC=$(CURDIR)/sdc/ipw_bank.sdc \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# The late change need not come with the final report's SPEF, and abstract.tcl
# would fall back to placement parasitics without one.
$(BANK_LATE_RESULTS)/6_final.spef: $(BANK_LATE_RESULTS)/6_final.odb flow/common/extract.tcl
	$(BANK_LATE_FLOW) run RUN_SCRIPT=flow/common/extract.tcl RUN_LOG_NAME_STEM=extract

# One level's hand-off: $(1) results, $(2) design, $(3) folder, $(4) SDC files
define handoff_level
	mkdir -p $(3)
	for kind in odb gds v spef; do cp $(1)/6_final.$$kind $(3)/$(2).$$kind || exit 1; done
	cp $(1)/$(2).lef $(1)/$(2)_slow.lib $(1)/$(2)_typ.lib $(1)/$(2)_fast.lib $(4) $(3)/
endef

# Copies of results already built, for handoff
handoff-bank:
	$(call handoff_level,$(BANK_ECO_RESULTS),ipw_bank,$(HANDOFF)/ipw_bank,sdc/ipw_bank.sdc)

handoff-late:
	$(call handoff_level,$(BANK_LATE_RESULTS),ipw_bank,$(HANDOFF)/ipw_bank/late,sdc/ipw_bank.sdc)

handoff-top:
	$(call handoff_level,$(TOP_FINAL_RESULTS),ipw_top,$(HANDOFF)/ipw_top,sdc/ipw_top.sdc sdc/ipw_top_shift.sdc)

# The top on the late change's bank. The top's database does not change; its
# layout is merged again with the late bank's GDS (the flow's own GDS merge,
# as a variant of its own), so that the top's sign-off on the late bank's
# views reads the layout that it judges. Run after make signoff: it has no
# prerequisites, so that it never rebuilds a level.
TOP_LATE_VARIANT = late
TOP_LATE_RESULTS = $(TOP_WORK)/results/asap7/ipw_top/$(TOP_LATE_VARIANT)
TOP_LATE_SIGNOFF = build/signoff/ipw_top_late

.PHONY: top-late-gds signoff-top-late
top-late-gds:
	for file in $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.def $(BANK_LATE_RESULTS)/6_final.gds; do \
	  test -f $$file || { echo "$$file is missing: run make signoff first"; exit 1; }; done
	for file in ipw_bank.lef ipw_bank_slow.lib ipw_bank_typ.lib ipw_bank_fast.lib; do \
	  test -f $(BANK_LATE_RESULTS)/$$file || { echo "$(BANK_LATE_RESULTS)/$$file is missing: run make bank-late-abstract first"; exit 1; }; done
	rm -rf $(TOP_LATE_RESULTS)
	mkdir -p $(TOP_LATE_RESULTS) $(TOP_WORK)/logs/asap7/ipw_top/$(TOP_LATE_VARIANT)
	cp $(addprefix $(TOP_FINAL_RESULTS)/6_final.,odb def v spef sdc) $(TOP_LATE_RESULTS)/
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_LATE_VARIANT) BANK_VIEWS=$(BANK_LATE_RESULTS) do-gds

signoff-top-late: top-late-gds
	signoff run signoff/ipw_top.toml -D bank_views=$(BANK_LATE_RESULTS) -D top_final=$(TOP_LATE_RESULTS) \
	  -j $(SIGNOFF_JOBS) --out $(TOP_LATE_SIGNOFF)
