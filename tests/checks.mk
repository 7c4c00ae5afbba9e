# Own checks of the targets that the sign-off command does not measure
ifndef CHECK_ENV
include flow/tupiza_mae.mk
endif
ifndef SLICE_BUILD
include flow/mae_slice.mk
endif

CHECKS_BUILD ?= build/checks

# Routed layouts. The top's file names follow its sign-off configuration until its flow
# names them.
SLICE_FINAL_DEF ?= $(SLICE_BUILD)/6_final.def
SLICE_FINAL_SPEF ?= $(SLICE_BUILD)/6_final.spef
TOP_FINAL_DEF ?= $(TOP_BUILD)/6_final.def
TOP_FINAL_SPEF ?= $(TOP_BUILD)/6_final.spef

CHECK_LEF_LIST = $(TECH_LEF) $(TOP_CELL_LEFS) $(SLICE_MACRO_LEF) $(TOP_SLICE_LEF)
CHECK_FINAL_ENV = CHECK_LEFS="$(CHECK_LEF_LIST)" STAGE=final \
	TOP_DEF=$(TOP_FINAL_DEF) SLICE_FLOORPLAN_DEF=$(SLICE_BUILD)/1_floorplan.def SLICE_DEF=$(SLICE_FINAL_DEF)

# Runs a check with its log under CHECKS_BUILD and prints its verdicts.
# $(call own_check,ENV,SCRIPT,LOG)
own_check = mkdir -p $(CHECKS_BUILD) && set -o pipefail && \
	$(1) $(PNR) $(2) 2>&1 | tee $(CHECKS_BUILD)/$(3) | grep -E '^(PASS|FAIL|note)|passed'

# floorplan, pin, flavour and scan targets of the routed layouts
.PHONY: check-layout-final
check-layout-final:
	$(call own_check,$(CHECK_FINAL_ENV),tests/check_floorplan.tcl,layout_final.log)

# every own check; each runs even when one before it failed
CHECK_OWN_STEPS := check-floorplan check-layout-final

.PHONY: check-own
check-own:
	@passed=0; failed=0; failures=""; \
	for step in $(CHECK_OWN_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
