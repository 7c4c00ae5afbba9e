# Checks on the netlists of both levels: scan flush, four-state control outputs, flat timing
ifndef TOOLS_FLOW_MK
include tools/flow.mk
endif
ifndef KIT_LIB
include flow/common/asap7.mk
endif

NETLIST_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
NETLIST_CHECKS ?= build/netlist_checks
CHECK_SLICE_BUILD ?= build/mae_slice
CHECK_TOP_BUILD ?= build/tupiza_mae
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_BUILD)/6_final.v

# The top's newest database, routed where it exists; its netlist is written from it.
CHECK_TOP_DB ?= $(firstword $(wildcard $(CHECK_TOP_BUILD)/6_final.odb $(CHECK_TOP_BUILD)/5_route.odb \
	$(CHECK_TOP_BUILD)/4_place.odb))
CHECK_TOP_STAGE := $(basename $(notdir $(CHECK_TOP_DB)))
CHECK_TOP_NETLIST := $(NETLIST_CHECKS)/tupiza_mae_$(CHECK_TOP_STAGE).v

$(NETLIST_CHECKS)/tupiza_mae_%.v: $(CHECK_TOP_BUILD)/%.odb tests/flat_timing/top_netlist.tcl
	mkdir -p $(@D)
	TOP_DB=$< TOP_NETLIST=$@ $(call pnr,tests/flat_timing/top_netlist.tcl,$(@:.v=.log))

.PHONY: check-top-database
check-top-database:
	@test -n "$(CHECK_TOP_DB)" || { echo "FAIL no placed or routed database of the top in $(CHECK_TOP_BUILD)"; exit 1; }
	@$(NETLIST_MAKE) $(CHECK_TOP_NETLIST)

# kit cell models: the regular flavour as the kit gives it, the others as wrappers of it
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(sort $(filter-out %/dff.v,$(wildcard $(KIT_MODELS)/*.v))) $(NETLIST_CHECKS)/cell_flavours.v \
	$(sort $(wildcard models/*.v))

$(NETLIST_CHECKS)/cell_flavours.v: tests/scan/cell_models.py
	mkdir -p $(@D)
	python3 tests/scan/cell_models.py $(KIT_MODELS) $@

# Scan flush
# The chains are traced in the netlist, then a pattern is shifted through all of them at once
# with scan_en at the value that the shift mode's constraints hold it to.
# $(call scan_flush,FOLDER,DUT,TRACE_ARGUMENTS,NETLISTS,SDC)
define scan_flush
	@mkdir -p $(1)
	@status=0; \
	for netlist in $(4); do \
	  test -f $$netlist || { echo "FAIL scan $(2): no netlist $$netlist"; exit 1; }; \
	done; \
	scan_en=$$(sed -n 's/^set_case_analysis \([01]\) \[get_ports scan_en\].*/\1/p' $(5)); \
	test -n "$$scan_en" || { echo "FAIL scan $(2): $(5) holds scan_en at no value"; exit 1; }; \
	python3 tests/scan/chains.py $(3) --out $(1)/chains.svh > $(1)/chains.log 2>&1 || status=1; \
	grep -v '^chain' $(1)/chains.log | head -20; \
	test -f $(1)/chains.svh || exit 1; \
	printf '%s\n' -nospecify +incdir+$(1) +define+SCAN_DUT=$(2) $(CELL_MODELS) $(4) tests/scan/scan_tb.sv \
	  +scan_en=$$scan_en > $(1)/files.f; \
	start=$$(date +%s); \
	$(call simulate,$(1)/files.f,scan_tb,1,$(1)/flush.log) || status=1; \
	grep -E '^(scan:|chain [0-9]+: .*(wrong|would))' $(1)/flush.log | head -30; \
	verdict=$$(grep -E '^SCAN (PASS|FAIL)' $(1)/flush.log | tail -1); \
	echo "scan $(2): $${verdict:-no verdict} in $$(( $$(date +%s) - start )) s ($(1)/flush.log)"; \
	[ "$$verdict" = "SCAN PASS" ] || status=1; \
	exit $$status
endef

.PHONY: check-scan check-scan-slice check-scan-top check-scan-case
check-scan:
	@failed=0; \
	$(NETLIST_MAKE) check-scan-slice || failed=1; \
	$(NETLIST_MAKE) check-scan-top || failed=1; \
	exit $$failed

check-scan-slice: $(NETLIST_CHECKS)/cell_flavours.v
	$(call scan_flush,$(NETLIST_CHECKS)/scan_slice,mae_slice,--slice $(CHECK_SLICE_NETLIST),$(CHECK_SLICE_NETLIST),constraints/mae_slice.shift.sdc)

check-scan-top: $(NETLIST_CHECKS)/cell_flavours.v check-top-database
	$(call scan_flush,$(NETLIST_CHECKS)/scan_top,tupiza_mae,--slice $(CHECK_SLICE_NETLIST) --top $(CHECK_TOP_NETLIST),$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST),constraints/tupiza_mae.shift.sdc)

# The flush must refuse a slice whose chain is cut at one link.
SCAN_CASE := $(NETLIST_CHECKS)/scan_case
check-scan-case: $(NETLIST_CHECKS)/cell_flavours.v
	@mkdir -p $(SCAN_CASE)
	python3 tests/scan/cut_link.py $(CHECK_SLICE_NETLIST) $(SCAN_CASE)/mae_slice_cut.v
	! $(NETLIST_MAKE) check-scan-slice NETLIST_CHECKS=$(SCAN_CASE) \
		CHECK_SLICE_NETLIST=$(SCAN_CASE)/mae_slice_cut.v > $(SCAN_CASE)/check.log 2>&1
	grep -E '^(FAIL scan chains|chain [0-9]+: [0-9]+ of)' $(SCAN_CASE)/check.log
	grep '^SCAN FAIL' $(SCAN_CASE)/scan_slice/flush.log

# Four-state control outputs
# Every run of the testbench on the RTL, with a monitor bound into both levels that fails on a
# valid, ready, request or grant signal that is unknown in a cycle after reset. The verdict is
# the monitors' own: seven lines of CONTROL KNOWN a run, one a level and slice.
ifndef TB_FILES
-include tb/tb.mk
endif
FOUR_STATE := $(NETLIST_CHECKS)/four_state
FOUR_STATE_FILES := tests/four_state/control_known.sv tests/four_state/control_binds.sv
FOUR_STATE_RUNS ?= $(TB_RUNS)

# $(call four_state_run,RUN,LOG,MORE_FILES)
define four_state_run
	( list=$(2:.log=.f); \
	printf '%s\n' $(TB_RTL) $(TB_FILES) $(FOUR_STATE_FILES) $(3) > $$list; \
	echo "+$(1)" | sed 's/,/\n+/g' >> $$list; \
	echo "+period_ns=$(TB_PERIOD)" >> $$list; \
	$(call simulate,$$list,tupiza_mae_tb,1,$(2)) || true; \
	known=$$(grep -c '^CONTROL KNOWN' $(2)); \
	unknown=$$(grep -c '^CONTROL UNKNOWN' $(2)); \
	bench=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -1); \
	echo "$(1): $$known levels known, $$unknown with unknowns ($${bench:-no bench verdict})"; \
	grep -m 5 ' is [xz] at ' $(2); \
	[ $$known -eq 7 ] && [ $$unknown -eq 0 ] )
endef

.PHONY: check-four-state check-four-state-case
check-four-state:
	@test -n "$(TB_FILES)" || { echo "FAIL four-state: tb/tb.mk gives no testbench"; exit 1; }
	@mkdir -p $(FOUR_STATE)
	@failed=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  $(call four_state_run,$$run,$(FOUR_STATE)/$$run.log) || failed=1; \
	done; \
	exit $$failed

# The monitors must refuse a run in which one slice's response request is forced unknown.
check-four-state-case:
	@test -n "$(TB_FILES)" || { echo "FAIL four-state: tb/tb.mk gives no testbench"; exit 1; }
	@mkdir -p $(FOUR_STATE)
	! $(call four_state_run,test=latency,$(FOUR_STATE)/case.log,tests/cases/four_state_forced_x.sv --top four_state_forced_x)
	grep 'u_slice2.control_known_slice: xb_rsp_req is x' $(FOUR_STATE)/case.log
