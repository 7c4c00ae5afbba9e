# Proofs that a surviving mutant changes no output of its module (README.rst beside this file)
ifndef TOOLS_FLOW_MK
include tools/flow.mk
endif

MUTANT_BUILD ?= build/mutants
MUTANT_CASES := tests/cases/mutants

# module and sources of each proof, with the clock gate model where the module has gates
MUTANT_MERGE = mae_merge rtl/mae_merge.v rtl/mae_sram_64x256.v rtl/mae_sram_64x28.v \
	models/fakeram7_64x256.v models/fakeram7_64x28.v
MUTANT_GHASH = mae_ghash rtl/mae_ghash.v rtl/mae_ghash_lane.v rtl/mae_clock_gate.v \
	tb/ICGx1_ASAP7_75t_R.v
MUTANT_WALKER = mae_walker rtl/mae_walker.v
MUTANT_SRAM = mae_sram_256x128 rtl/mae_sram_256x128.v models/fakeram_256x128.v

# $(call mutant_prove,NAME,PATCH,EXPECT,TOP FILES..) compares TOP as it is with a copy
# to which PATCH is applied, and passes when the verdict is EXPECT (equal or different).
mutant_prove = rm -rf $(MUTANT_BUILD)/$(1) && mkdir -p $(MUTANT_BUILD)/$(1) && \
	$(PIN) tests/mutants/prove.sh $(MUTANT_BUILD)/$(1) $(2) $(3) $(4)

.PHONY: mutant-proofs mutant-proof-15 mutant-proof-16 mutant-proof-23 mutant-proof-109 mutant-proof-cases
mutant-proofs: mutant-proof-15 mutant-proof-16 mutant-proof-23 mutant-proof-109

mutant-proof-15:
	$(call mutant_prove,m15,$(MUTANT_CASES)/m15_mask_high_write.diff,equal,$(MUTANT_MERGE))

mutant-proof-16:
	$(call mutant_prove,m16,$(MUTANT_CASES)/m16_side_valid1.diff,equal,$(MUTANT_GHASH))

mutant-proof-23:
	$(call mutant_prove,m23,$(MUTANT_CASES)/m23_data_address.diff,equal,$(MUTANT_SRAM))

mutant-proof-109:
	$(call mutant_prove,m109,$(MUTANT_CASES)/m109_choice_dirty_way.diff,equal,$(MUTANT_WALKER))

# Each module's proof must find the difference that a change of its output makes.
mutant-proof-cases:
	$(call mutant_prove,case_merge,$(MUTANT_CASES)/merge_store_before_ready.diff,different,$(MUTANT_MERGE))
	$(call mutant_prove,case_sram,$(MUTANT_CASES)/sram_write_address_inverted.diff,different,$(MUTANT_SRAM))
	$(call mutant_prove,case_ghash,$(MUTANT_CASES)/ghash_pad_dropped.diff,different,$(MUTANT_GHASH))
	$(call mutant_prove,case_walker,$(MUTANT_CASES)/walker_dirty_inverted.diff,different,$(MUTANT_WALKER))

# Every bench run on a copy of the RTL that counts, for each mutant, the cycles in which the
# mutated signal differs and those in which the difference is used.
MUTANT_WATCH_RTL = $(MUTANT_BUILD)/watch_rtl
MUTANT_WATCH_TB = $(MUTANT_BUILD)/tb_watch

.PHONY: mutant-watch
mutant-watch:
	rm -rf $(MUTANT_WATCH_RTL) && mkdir -p $(MUTANT_WATCH_RTL)
	cp rtl/*.v $(MUTANT_WATCH_RTL)/
	patch -s -d $(MUTANT_WATCH_RTL) -p1 < $(MUTANT_CASES)/watch.diff
	$(PIN) $(MAKE) -f tb/tb.mk TB_DIR=$(MUTANT_WATCH_TB) TB_RTL_DIR=$(MUTANT_WATCH_RTL) TB_THREADS=$(THREADS) \
		$(MUTANT_WATCH_TB)/verilator/Vtupiza_mae_tb
	$(PIN) tests/mutants/watch.sh $(MUTANT_WATCH_TB)/verilator/Vtupiza_mae_tb $(MUTANT_WATCH_TB)/runs $(TB_RUNS)
