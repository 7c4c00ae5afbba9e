# Testbench of tupiza_mae: every run in Verilator and in the four-state simulator

TB_DIR := build/tb
TB_RTL_DIR := rtl
TB_RTL = $(sort $(wildcard $(TB_RTL_DIR)/*.v)) $(sort $(wildcard models/*.v)) tb/ICGx1_ASAP7_75t_R.v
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

# a run passes when its last line is BENCH PASS and the simulator exits 0
.PHONY: bench
bench: $(TB_BINARY)
	mkdir -p $(TB_DIR)/runs
	@failed=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  timeout 600 $(TB_BINARY) $$args +period_ns=$(TB_PERIOD) > $(TB_DIR)/runs/$$run.log 2>&1; status=$$?; \
	  verdict=$$(grep -v '^- ' $(TB_DIR)/runs/$$run.log | tail -1); \
	  grep '^FIGURE' $(TB_DIR)/runs/$$run.log; \
	  echo "$$run: $$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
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
	  $(call simulate,$$list,tupiza_mae_tb,1,$(TB_DIR)/four_state/$$run.log); status=$$?; \
	  verdict=$$(grep 'BENCH \(PASS\|FAIL\)' $(TB_DIR)/four_state/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}, exit $$status"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

