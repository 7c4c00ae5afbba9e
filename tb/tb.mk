# Testbench of tupiza_mae: every run in Verilator and in the four-state simulator, and coverage

TB_DIR := build/tb
TB_RTL = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v)) tb/ICGx1_ASAP7_75t_R.v
TB_FILES := tb/mae_tb_pkg.sv tb/mae_tb_memory.sv tb/mae_tb_cipher.sv tb/mae_tb_port.sv \
            tb/tupiza_mae_tb.sv
TB_PERIOD := 0.740
TB_THREADS ?= 8

# Each run is named as sign-off names it, with its plusargs joined by commas.
# The reset run starts Verilator's registers from random values.
TB_RUNS := test=workload test=streams test=latency test=collisions test=tree test=overflow \
           test=tamper test=config test=backpressure test=reset,verilator+rand+reset+2 \
           test=random test=review3

TB_BINARY := $(TB_DIR)/verilator/Vtupiza_mae_tb

$(TB_BINARY): $(TB_RTL) $(TB_FILES) tb/tb.mk
	mkdir -p $(TB_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tupiza_mae_tb \
	  -Mdir $(TB_DIR)/verilator --build-jobs $(TB_THREADS) --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(TB_RTL) $(TB_FILES) \
	  > $(TB_DIR)/verilator.log 2>&1 || { tail -20 $(TB_DIR)/verilator.log; exit 1; }

# a run passes when its last line is BENCH PASS
.PHONY: bench
bench: $(TB_BINARY)
	mkdir -p $(TB_DIR)/runs
	@failed=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  timeout 600 $(TB_BINARY) $$args +period_ns=$(TB_PERIOD) > $(TB_DIR)/runs/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(TB_DIR)/runs/$$run.log | tail -1); \
	  grep '^FIGURE' $(TB_DIR)/runs/$$run.log; \
	  echo "$$run: $$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

.PHONY: bench-4state
bench-4state:
	mkdir -p $(TB_DIR)/four_state
	@failed=0; \
	for run in $(TB_RUNS); do \
	  list=$(TB_DIR)/four_state/$$run.f; \
	  printf '%s\n' $(TB_RTL) $(TB_FILES) > $$list; \
	  echo "+$$run" | sed 's/,/\n+/g' >> $$list; \
	  echo "+period_ns=$(TB_PERIOD)" >> $$list; \
	  $(call simulate,$$list,tupiza_mae_tb,1,$(TB_DIR)/four_state/$$run.log); \
	  verdict=$$(grep 'BENCH \(PASS\|FAIL\)' $(TB_DIR)/four_state/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Line and branch coverage of the RTL over every run, against TB_COVERAGE_MIN
# percent. A run that fails still counts its coverage.
TB_COVERAGE_DIR := build/tb_coverage
TB_COVERAGE_MIN ?= 90
TB_COVERAGE_BINARY := $(TB_COVERAGE_DIR)/verilator/Vtupiza_mae_tb

# The RTL is compiled from a copy, which the report reads, so that its
# line numbers stay those of the build while the RTL is edited.
TB_COVERAGE_RTL = $(addprefix $(TB_COVERAGE_DIR)/,$(sort $(wildcard rtl/*.v))) \
                  $(sort $(wildcard models/*.v)) tb/ICGx1_ASAP7_75t_R.v

$(TB_COVERAGE_BINARY): $(TB_RTL) $(TB_FILES) tb/tb.mk
	rm -rf $(TB_COVERAGE_DIR)/rtl
	mkdir -p $(TB_COVERAGE_DIR)/verilator $(TB_COVERAGE_DIR)/rtl
	cp rtl/*.v $(TB_COVERAGE_DIR)/rtl/
	verilator --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tupiza_mae_tb -Mdir $(TB_COVERAGE_DIR)/verilator --build-jobs $(TB_THREADS) \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(TB_COVERAGE_RTL) $(TB_FILES) \
	  > $(TB_COVERAGE_DIR)/verilator.log 2>&1 || { tail -20 $(TB_COVERAGE_DIR)/verilator.log; exit 1; }

.PHONY: coverage
coverage: $(TB_COVERAGE_BINARY)
	rm -rf $(TB_COVERAGE_DIR)/runs
	mkdir -p $(TB_COVERAGE_DIR)/runs
	@for run in $(TB_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  timeout 600 $(TB_COVERAGE_BINARY) $$args +period_ns=$(TB_PERIOD) \
	    +verilator+coverage+file+$(TB_COVERAGE_DIR)/runs/$$run.dat > $(TB_COVERAGE_DIR)/runs/$$run.log 2>&1; \
	  [ -s $(TB_COVERAGE_DIR)/runs/$$run.dat ] || { echo "$$run: no coverage written"; exit 1; }; \
	done
	verilator_coverage --write $(TB_COVERAGE_DIR)/merged.dat $(TB_COVERAGE_DIR)/runs/*.dat
	tclsh tb/coverage.tcl $(TB_COVERAGE_DIR)/merged.dat tb/coverage_exclusions.txt \
	  $(TB_COVERAGE_MIN) $(TB_COVERAGE_DIR)/uncovered.txt
