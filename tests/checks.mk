# Own checks of the targets that the sign-off command does not measure
# The guard lets the steps' own make calls name this file beside the Makefile that includes it.
ifndef CHECKS_MK
CHECKS_MK := $(lastword $(MAKEFILE_LIST))

ifndef CHECK_ENV
include flow/tupiza_mae.mk
endif
ifndef SLICE_BUILD
include flow/mae_slice.mk
endif

CHECKS_BUILD ?= build/checks

# routed layouts, as each level's last stage writes them
SLICE_FINAL_DEF ?= $(SLICE_BUILD)/6_final.def
SLICE_FINAL_SPEF ?= $(SLICE_BUILD)/6_final.spef
TOP_FINAL_DEF ?= $(TOP_BUILD)/8_final.def
TOP_FINAL_SPEF ?= $(TOP_BUILD)/8_final.spef

CHECK_LEF_LIST = $(TECH_LEF) $(TOP_CELL_LEFS) $(SLICE_MACRO_LEF) $(TOP_SLICE_LEF)
CHECK_FINAL_ENV = CHECK_LEFS="$(CHECK_LEF_LIST)" STAGE=final \
	TOP_DEF=$(TOP_FINAL_DEF) SLICE_FLOORPLAN_DEF=$(SLICE_BUILD)/1_floorplan.def SLICE_DEF=$(SLICE_FINAL_DEF)

# Runs a check with its log under CHECKS_BUILD and prints its verdicts.
# $(call own_check,ENV,SCRIPT,LOG)
own_check = mkdir -p $(CHECKS_BUILD) && set -o pipefail && \
	$(1) $(PNR) $(2) 2>&1 | tee $(CHECKS_BUILD)/$(3) | grep -E '^(PASS|OPEN|FAIL|note)|passed'

# floorplan, pin, flavour and scan targets of the routed layouts
.PHONY: check-layout-final
check-layout-final:
	@$(call own_check,$(CHECK_FINAL_ENV) PENDING=tb/pending,tests/check_floorplan.tcl,layout_final.log)

# Clock insertion and skew of each level at the slow and fast corners, then across the
# levels at the top, from the slice's figures of the same corner
CLOCK_CORNERS := SS FF
clock_figures = $(CHECKS_BUILD)/clocks_slice_$(1).txt
slice_clock_env = LEVEL=slice CORNER=$(1) PORT_DRIVERS=0 LEFS="$(SLICE_LEFS)" \
	LIBS="$(foreach vt,$(SLICE_VT),$(call cell_libs,$(vt),$(1))) $(SLICE_MACRO_LIB)" \
	DEF=$(SLICE_FINAL_DEF) SPEF=$(SLICE_FINAL_SPEF) SDC=$(SLICE_SDC) RC_TCL=$(RC_TCL) FIGURES=$(call clock_figures,$(1))
top_clock_env = LEVEL=top CORNER=$(1) LEFS="$(TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF)" \
	LIBS="$(foreach vt,$(TOP_VT),$(call cell_libs,$(vt),$(1))) $(SLICE_VIEWS)/mae_slice_$(1).lib" \
	DEF=$(TOP_FINAL_DEF) SPEF=$(TOP_FINAL_SPEF) SDC=$(TOP_SDC) RC_TCL=$(RC_TCL) SLICE_FIGURES=$(call clock_figures,$(1)) \
	FIGURES=$(CHECKS_BUILD)/clocks_top_$(1).txt

.PHONY: $(foreach corner,$(CLOCK_CORNERS),check-clocks-slice-$(corner) check-clocks-top-$(corner))
$(foreach corner,$(CLOCK_CORNERS),check-clocks-slice-$(corner)): check-clocks-slice-%:
	@$(call own_check,$(call slice_clock_env,$*),tests/check_clocks.tcl,clocks_slice_$*.log)
$(foreach corner,$(CLOCK_CORNERS),check-clocks-top-$(corner)): check-clocks-top-%:
	@$(call own_check,$(call top_clock_env,$*),tests/check_clocks.tcl,clocks_top_$*.log)

CLOCK_STEPS := $(foreach level,slice top,$(foreach corner,$(CLOCK_CORNERS),check-clocks-$(level)-$(corner)))

# runs steps in order, each even when one before it failed, and counts them
run_steps = passed=0; failed=0; failures=""; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(CHECKS_MK) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: check-clocks
check-clocks:
	@$(call run_steps,$(CLOCK_STEPS))

# every own check
CHECK_OWN_STEPS := check-floorplan check-layout-final $(CLOCK_STEPS)

.PHONY: check-own
check-own:
	@$(call run_steps,$(CHECK_OWN_STEPS))

# Failing cases. Each damages one layout in memory after it is read (tests/cases/NAME.tcl);
# the check must then fail, and say what the case planted.
# $(call case_check,NAME,ENV,SCRIPT,PATTERN)
case_check = mkdir -p $(CHECKS_BUILD) && \
	! $(2) CHECK_CASE=tests/cases/$(1).tcl $(PNR) $(3) > $(CHECKS_BUILD)/case_$(1).log 2>&1 && \
	grep -E '$(4)' $(CHECKS_BUILD)/case_$(1).log
floorplan_case = $(call case_check,$(1),$(CHECK_ENV),tests/check_floorplan.tcl,$(2))
final_case = $(call case_check,$(1),$(CHECK_FINAL_ENV),tests/check_floorplan.tcl,$(2))
case_log = $(CHECKS_BUILD)/case_$(1).log

.PHONY: check-case-slvt check-case-utilization check-case-pending-stale check-case-outline check-case-channels \
	check-case-keepout-cell check-case-keepout-wires check-case-keepout-rows check-case-pins-slice-side \
	check-case-pins-slice-order check-case-pins-top-channel check-case-pins-top-clock check-case-layers-slice \
	check-case-clocks-slice check-case-clocks-levels

check-case-slvt:
	@$(call floorplan_case,slvt_over,^FAIL slvt/slice:)
	@grep '^FAIL slvt/block:' $(call case_log,slvt_over)
check-case-utilization:
	@$(call floorplan_case,utilization_grown_netlist,^FAIL slice/utilization:)

# A pending row under which nothing fails must fail too: here one for the slice's outline.
check-case-pending-stale:
	@mkdir -p $(CHECKS_BUILD)
	@! $(CHECK_ENV) PENDING=tests/cases/pending_stale $(PNR) tests/check_floorplan.tcl > $(call case_log,pending_stale) 2>&1
	@grep '^FAIL slice/outline: .*remove the row' $(call case_log,pending_stale)
check-case-outline:
	@$(call floorplan_case,outline_moved_sram,^FAIL slice/outline: .*with 1 SRAMs placed elsewhere .u_merge)
check-case-channels:
	@$(call floorplan_case,channels_wide,^FAIL slices/channels: .*14\.368)
check-case-keepout-cell:
	@$(call floorplan_case,keepout_cell,^FAIL keepout/cells: .*case_cell)
check-case-keepout-wires:
	@$(call floorplan_case,keepout_wires,^FAIL keepout/wires: .*case_strap.*case_wire)
check-case-keepout-rows:
	@$(call floorplan_case,keepout_rows,^FAIL keepout/rows: .*case_row)
	@grep '^FAIL keepout/blockage: no 30 x 30' $(call case_log,keepout_rows)
	@grep '^FAIL keepout/routing_blockages: .*missing: M1, M2, M3, M4, M5' $(call case_log,keepout_rows)
check-case-pins-slice-side:
	@$(call final_case,pins_slice_side,^FAIL pins/slice_sides: .*mc_rreq_valid on north)
check-case-pins-slice-order:
	@$(call final_case,pins_slice_order,^FAIL pins/slice_north_order:)
check-case-pins-top-channel:
	@$(call floorplan_case,pins_top_channel,^FAIL pins/top_order: .*south pins of slice 2 start west)
check-case-pins-top-clock:
	@$(call floorplan_case,pins_top_clock,^FAIL pins/top_clock: .*30\.0)
check-case-layers-slice:
	@$(call floorplan_case,layers_slice_m7,^FAIL layers/slice_used: signal wires and pins reach layer 7)
check-case-clocks-slice:
	@$(call case_check,clocks_slice_leaf,$(call slice_clock_env,SS) FIGURES=$(CHECKS_BUILD)/case_clocks.txt,tests/check_clocks.tcl,^FAIL clocks/slice_SS: .* [1-9][0-9]* without a clock arrival)
check-case-clocks-levels: check-clocks-slice-SS
	@$(call case_check,clocks_top_late_slice,$(call top_clock_env,SS) FIGURES=$(CHECKS_BUILD)/case_clocks.txt,tests/check_clocks.tcl,^FAIL clocks/top_SS.*/levels: .*worst at u_slice3;)

CHECK_OWN_CASES := check-floorplan-case check-case-slvt check-case-utilization check-case-pending-stale check-case-outline check-case-channels \
	check-case-keepout-cell check-case-keepout-wires check-case-keepout-rows check-case-pins-slice-side \
	check-case-pins-slice-order check-case-pins-top-channel check-case-pins-top-clock check-case-layers-slice \
	check-case-clocks-slice check-case-clocks-levels

.PHONY: check-own-cases
check-own-cases:
	@$(call run_steps,$(CHECK_OWN_CASES))

endif
