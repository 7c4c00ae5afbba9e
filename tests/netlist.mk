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
CHECK_TOP_STAGES := 8_final 7_route 6_groute 5_cts 4_place
CHECK_TOP_DB ?= $(firstword $(wildcard $(foreach stage,$(CHECK_TOP_STAGES),$(CHECK_TOP_BUILD)/$(stage).odb)))
CHECK_TOP_STAGE := $(basename $(notdir $(CHECK_TOP_DB)))
CHECK_TOP_NETLIST := $(NETLIST_CHECKS)/tupiza_mae_$(CHECK_TOP_STAGE).v

$(NETLIST_CHECKS)/tupiza_mae_%.v: $(CHECK_TOP_BUILD)/%.odb tests/flat_timing/top_netlist.tcl
	mkdir -p $(@D)
	TOP_DB=$< TOP_NETLIST=$@ $(call pnr,tests/flat_timing/top_netlist.tcl,$(@:.v=.log))

# A routed stage that wrote no parasitics of its own is extracted here.
CHECK_TOP_ROUTED := $(filter 7_route 8_final,$(CHECK_TOP_STAGE))
$(NETLIST_CHECKS)/tupiza_mae_%.spef: $(CHECK_TOP_BUILD)/%.odb tests/flat_timing/top_netlist.tcl
	mkdir -p $(@D)
	TOP_DB=$< TOP_NETLIST=$(@:.spef=.v) TOP_SPEF=$@ RCX_RULES=$(RCX_RULES) \
		$(call pnr,tests/flat_timing/top_netlist.tcl,$(@:.spef=.log))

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

# Flat timing
# The top and six slices in one design, one corner a call (FLAT_CORNER=SS or FF), each mode
# in a session of its own, reported under a folder named after the top's stage. The top's
# parasitics are read where its stage wrote them; before routing it has none, and before
# its clock tree its registers are clocked through wires alone, which the summary states.
FLAT_CORNER ?= SS
FLAT_MODES ?= func shift
FLAT_CORNER_NAME = $(if $(filter SS,$(FLAT_CORNER)),slow,fast)
FLAT_VT := L R SL
FLAT_LIBS = $(foreach vt,$(FLAT_VT),$(call cell_libs,$(vt),$(FLAT_CORNER))) \
	$(foreach macro,$(SLICE_MACROS),$(KIT_LIB)/$(macro).lib)
FLAT_SLICE_SPEF ?= $(CHECK_SLICE_BUILD)/6_final.spef
FLAT_TOP_SPEF = $(if $(CHECK_TOP_ROUTED),$(firstword $(wildcard $(CHECK_TOP_BUILD)/$(CHECK_TOP_STAGE).spef) \
	$(NETLIST_CHECKS)/tupiza_mae_$(CHECK_TOP_STAGE).spef))
FLAT_TIMING = $(NETLIST_CHECKS)/flat_timing/$(CHECK_TOP_STAGE)
STA := taskset -c $(CPUS) sta -no_init -no_splash -threads $(THREADS) -exit
# A run that needs more memory than this stops with an error, and the kernel ends it first
# when memory runs out, so that other runs keep theirs.
FLAT_MEMORY_GB ?= 24
# Each session waits, for at most FLAT_WAIT_MINUTES, until this much memory is free.
FLAT_MEMORY_FREE_GB ?= 16
FLAT_WAIT_MINUTES ?= 60

.PHONY: flat-timing
flat-timing: check-top-database
	@test -z "$(FLAT_TOP_SPEF)" || test -f $(FLAT_TOP_SPEF) || $(NETLIST_MAKE) $(FLAT_TOP_SPEF)
	@case "$(FLAT_CORNER)" in SS|FF) ;; *) echo "FAIL flat timing: FLAT_CORNER is SS or FF"; exit 1;; esac
	@for file in $(CHECK_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_LIBS); do \
	  test -f $$file || { echo "FAIL flat timing: no $$file"; exit 1; }; \
	done
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  out=$(FLAT_TIMING)/$(FLAT_CORNER)_$$mode; \
	  mkdir -p $$out; rm -f $$out/summary.txt; \
	  waited=0; \
	  while [ $$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo) -lt $(FLAT_MEMORY_FREE_GB) ]; do \
	    [ $$waited -lt $$(( $(FLAT_WAIT_MINUTES) * 60 )) ] || { echo "FAIL flat timing $$mode: less than $(FLAT_MEMORY_FREE_GB) GB free for $(FLAT_WAIT_MINUTES) minutes"; exit 1; }; \
	    sleep 30; waited=$$(( waited + 30 )); \
	  done; \
	  CORNER=$(FLAT_CORNER) MODE=$$mode OUT=$$out SDC=constraints/tupiza_mae.$$mode.sdc \
	    LIBS="$(FLAT_LIBS)" SLICE_NETLIST=$(CHECK_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	    TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_STAGE=$(CHECK_TOP_STAGE) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    TOP_CLOCK_TREE=$(if $(filter 4_place,$(CHECK_TOP_STAGE)),0,1) \
	    /usr/bin/time -f "%e s, %M kB" -o $$out/resources.txt \
	    bash -c 'ulimit -v $(FLAT_MEMORY_GB)000000 && echo 1000 > /proc/self/oom_score_adj && exec $(STA) tests/flat_timing/flat.tcl' > $$out/sta.log 2>&1 || failed=1; \
	  grep -q '^time:' $$out/summary.txt 2>/dev/null || { failed=1; tail -5 $$out/sta.log; }; \
	  cat $$out/summary.txt; \
	  echo "resources: $$(cat $$out/resources.txt | tail -1) ($$out)"; \
	  ! grep -q '^$(FLAT_CORNER) .* WNS -' $$out/summary.txt || { failed=1; echo "FAIL flat timing $(FLAT_CORNER) $$mode: negative slack"; }; \
	done; \
	echo "each level's own timing:"; \
	cat $(CHECK_SLICE_BUILD)/6_final.summary $(CHECK_SLICE_BUILD)/6_final_shift.summary 2>/dev/null | grep -i ' $(FLAT_CORNER_NAME): '; \
	if [ -f $(CHECK_TOP_BUILD)/$(CHECK_TOP_STAGE).summary ]; then grep -i ' $(FLAT_CORNER_NAME): ' $(CHECK_TOP_BUILD)/$(CHECK_TOP_STAGE).summary; \
	else echo "tupiza_mae $(CHECK_TOP_STAGE) slow, ideal clock, slices as black boxes:" \
	  $$(grep -E '^(wns|tns) max' $(CHECK_TOP_BUILD)/$(CHECK_TOP_STAGE).timing.rpt 2>/dev/null | tr '\n' ' '); fi; \
	exit $$failed
