# Equivalence of each level's last netlist and its RTL, by the equivalence checker (tools/)
ifndef TOOLS_FLOW_MK
include tools/flow.mk
endif
ifndef KIT_LIB
include flow/common/asap7.mk
endif
ifndef SLICE_RTL
include flow/mae_slice.mk
endif
ifndef TOP_RTL
include flow/tupiza_mae.mk
endif

EQUIV_BUILD ?= build/equiv
EQUIV_BUDGET ?= 3600

# The netlists are compared in functional mode: scan_en is held at 0, and the scan outputs,
# which the RTL ties to 0 and the flow stitches, are left out of both designs.
EQUIV_WORDS = clock clk hold scan_en=0 remove_port scan_out budget $(EQUIV_BUDGET)

# $(call equiv_copy,DIR,NAME,NETLIST): a copy of a netlist in DIR/in without the scan outputs
# and the cells that have no pins (fill and taps)
equiv_copy = $(PIN) tclsh tests/equiv/netlist_copy.tcl $(3) $(1)/in/$(2).v scan_out

# $(call equiv_rtl,DIR,TOP,RTL,NETLIST,MORE): the proof of a netlist against the RTL
define equiv_rtl
	rm -rf $(1)
	mkdir -p $(1)/in
	printf '%s\n' $(3) > $(1)/files.f
	$(call equiv_copy,$(1),netlist,$(4))
	$(call equiv_job,$(1),$(2),$(1)/in/netlist.v,files $(1)/files.f $(EQUIV_WORDS) $(5))
	$(call equiv_prove,$(1))
endef

# slice: the routed netlist with scan, clock tree, repair buffers and fill, SRAMs compared at
# their pins. A direct proof against the RTL found no relation between the registers in 19
# minutes on the slice after its clock tree, so it goes in two steps: the synthesized netlist
# against the RTL, then the routed netlist against the synthesized one, register by register.
EQUIV_SLICE_SYNTH ?= $(SLICE_BUILD)/synth.v
EQUIV_SLICE_NETLIST ?= $(SLICE_BUILD)/6_final.v
EQUIV_SLICE_WORDS = $(foreach lib,$(SLICE_LIBS),lib $(lib)) $(foreach lib,$(SLICE_MACRO_LIB),macro $(lib)) \
	param LANES=$(SLICE_LANES)

# top: the database of its last stage, with the slices as black boxes on both sides
EQUIV_TOP_STAGES := 8_final 7_route 6_groute 5_cts 4_place
EQUIV_TOP_DB ?= $(firstword $(wildcard $(foreach stage,$(EQUIV_TOP_STAGES),$(TOP_BUILD)/$(stage).odb)))
EQUIV_TOP_WORDS = $(foreach lib,$(TOP_LIBS),lib $(lib)) blackbox mae_slice

# Each proof takes the netlists as they stand and never runs the flow, so it always runs again.
.PHONY: equiv-slice equiv-top equiv-case
equiv-slice:
	@test -f $(EQUIV_SLICE_SYNTH) || { echo "FAIL no synthesized slice netlist $(EQUIV_SLICE_SYNTH)"; exit 1; }
	@test -f $(EQUIV_SLICE_NETLIST) || { echo "FAIL no slice netlist $(EQUIV_SLICE_NETLIST)"; exit 1; }
	rm -rf $(EQUIV_BUILD)/slice
	$(call equiv_rtl,$(EQUIV_BUILD)/slice/synth,mae_slice,$(SLICE_RTL),$(EQUIV_SLICE_SYNTH),$(EQUIV_SLICE_WORDS))
	mkdir -p $(EQUIV_BUILD)/slice/final/in
	$(call equiv_copy,$(EQUIV_BUILD)/slice/final,synth,$(EQUIV_SLICE_SYNTH))
	$(call equiv_copy,$(EQUIV_BUILD)/slice/final,netlist,$(EQUIV_SLICE_NETLIST))
	$(call equiv_job,$(EQUIV_BUILD)/slice/final,mae_slice,$(EQUIV_BUILD)/slice/final/in/netlist.v,\
		golden $(EQUIV_BUILD)/slice/final/in/synth.v $(EQUIV_WORDS) $(EQUIV_SLICE_WORDS))
	$(call equiv_prove,$(EQUIV_BUILD)/slice/final)

equiv-top:
	@test -n "$(EQUIV_TOP_DB)" || { echo "FAIL no placed or routed database of the top in $(TOP_BUILD)"; exit 1; }
	mkdir -p $(EQUIV_BUILD)
	EQUIV_DB=$(EQUIV_TOP_DB) EQUIV_NETLIST=$(EQUIV_BUILD)/top.v \
		$(call pnr,tests/equiv/write_netlist.tcl,$(EQUIV_BUILD)/top_netlist.log)
	$(call equiv_rtl,$(EQUIV_BUILD)/top,tupiza_mae,$(TOP_RTL),$(EQUIV_BUILD)/top.v,$(EQUIV_TOP_WORDS))

# The check must find a difference once one AND gate of the top netlist that equiv-top proved
# becomes an OR gate. The case's reference must be that proof's, so the change alone differs.
EQUIV_CASE := $(EQUIV_BUILD)/top_case
equiv-case:
	@grep -qx equal $(EQUIV_BUILD)/top/verdict 2>/dev/null || { echo "FAIL the top netlist has no proof; run equiv-top first"; exit 1; }
	rm -rf $(EQUIV_CASE)
	mkdir -p $(EQUIV_CASE)/in
	$(PIN) tclsh tests/equiv/change_gate.tcl $(EQUIV_BUILD)/top/in/netlist.v $(EQUIV_CASE)/in/netlist.v \
		AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
	printf '%s\n' $(TOP_RTL) > $(EQUIV_CASE)/files.f
	$(call equiv_job,$(EQUIV_CASE),tupiza_mae,$(EQUIV_CASE)/in/netlist.v,\
		files $(EQUIV_CASE)/files.f $(EQUIV_WORDS) $(EQUIV_TOP_WORDS))
	cmp $(EQUIV_BUILD)/top/in/reference.v $(EQUIV_CASE)/in/reference.v
	! $(call equiv_prove,$(EQUIV_CASE))
	grep -qx different $(EQUIV_CASE)/verdict
