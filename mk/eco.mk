# Late change
# The frozen RTL, bench and model stay as they are, so that the signed-off
# databases can still be rebuilt. Every change to them is a patch under
# eco/, applied to a copy under build/eco.

ECO_WORK = build/eco
ECO_DIR = eco/late_change
ECO_BENCH_PATCHES ?= $(ECO_DIR)/bench.patch
ECO_RTL_PATCHES ?= $(ECO_DIR)/rtl.patch
ECO_FROZEN_PATCHES ?= $(ECO_BENCH_PATCHES)
ECO_JOBS ?= 3
ECO_HAZARD = +test=late_release

# The failure that the hazard run must end with on the frozen RTL: a chain
# left in the banks, or a release dropped and counted
ECO_HAZARD_MISS = ^BENCH FAIL \(FREE\[[0-9]\] reads\|register 0x01c reads\) .*(test late_release,

# Copy rtl/, tb/ and model/ to $(1) and apply the patches $(2) in order.
# Fuzz is off, so a patch whose context has moved fails too.
define eco_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r rtl tb model $(1)/
	@for patch in $(2); do \
	  echo "eco: $$patch on $(1)"; \
	  patch -p1 -s -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || \
	    { echo "eco: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
endef

.PHONY: eco-rtl eco-hazard eco-hazard-frozen eco-rtl-bad eco-hazard-frozen-bad

# The sources with every patch
eco-rtl:
	$(call eco_copy,$(ECO_WORK)/src,$(ECO_BENCH_PATCHES) $(ECO_RTL_PATCHES))

# The hazard run and every run of the bench on the patched copy
eco-hazard: eco-rtl
	ECO_JOBS=$(ECO_JOBS) scripts/eco_bench.sh $(ECO_WORK)/src $(ECO_WORK)/hazard --design-runs $(ECO_HAZARD)

# The hazard run on the frozen RTL, with the bench and model patched, must
# fail, and fail on the chain that the early release leaves behind.
eco-hazard-frozen:
	$(call eco_copy,$(ECO_WORK)/frozen,$(ECO_FROZEN_PATCHES))
	@if ECO_JOBS=$(ECO_JOBS) scripts/eco_bench.sh $(ECO_WORK)/frozen $(ECO_WORK)/hazard-frozen $(ECO_HAZARD); then \
	  echo "eco: the hazard run passed on the frozen RTL"; exit 1; \
	fi
	@grep -q "$(ECO_HAZARD_MISS)" $(ECO_WORK)/hazard-frozen/run.test=late_release.log || \
	  { echo "eco: the hazard run failed for another reason than a chain left in the banks"; exit 1; }
	@grep "^late_release round\|^BENCH FAIL" $(ECO_WORK)/hazard-frozen/run.test=late_release.log
	@echo "eco: the hazard run fails on the frozen RTL as expected"

# A patch made against other sources must not apply.
eco-rtl-bad:
	@mkdir -p $(ECO_WORK)
	@if $(MAKE) --no-print-directory -f mk/eco.mk eco-rtl \
	    ECO_WORK=$(ECO_WORK)/bad ECO_RTL_PATCHES=tests/cases/eco_bad/rtl.patch > $(ECO_WORK)/rtl_bad.log 2>&1; then \
	  cat $(ECO_WORK)/rtl_bad.log; \
	  echo "eco-rtl applied a patch made against other sources"; exit 1; \
	fi
	@cat $(ECO_WORK)/rtl_bad.log
	@grep -q "tests/cases/eco_bad/rtl.patch does not apply" $(ECO_WORK)/rtl_bad.log || \
	  { echo "eco-rtl failed for another reason than the patch"; exit 1; }

# The frozen check on the fixed RTL must fail, since the hazard run passes.
eco-hazard-frozen-bad:
	@mkdir -p $(ECO_WORK)
	@if $(MAKE) --no-print-directory -f mk/eco.mk eco-hazard-frozen \
	    ECO_WORK=$(ECO_WORK)/bad ECO_FROZEN_PATCHES="$(ECO_BENCH_PATCHES) $(ECO_RTL_PATCHES)" \
	    > $(ECO_WORK)/hazard_frozen_bad.log 2>&1; then \
	  cat $(ECO_WORK)/hazard_frozen_bad.log; \
	  echo "eco-hazard-frozen passed on the fixed RTL"; exit 1; \
	fi
	@cat $(ECO_WORK)/hazard_frozen_bad.log
	@grep -q "the hazard run passed on the frozen RTL" $(ECO_WORK)/hazard_frozen_bad.log || \
	  { echo "eco-hazard-frozen failed for another reason than the passing hazard run"; exit 1; }
