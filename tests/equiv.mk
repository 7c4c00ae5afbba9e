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

# $(call equiv_level,DIR,TOP,RTL,SYNTH,NETLIST,MORE): a level in two steps, the synthesized
# netlist against the RTL, then the last netlist against the synthesized one, register by
# register. A direct proof of the slice after its clock tree against the RTL found no relation
# between the registers in 19 minutes, where the two steps take under two minutes.
define equiv_level
	@test -f $(4) || { echo "FAIL no synthesized netlist $(4)"; exit 1; }
	@test -f $(5) || { echo "FAIL no netlist $(5)"; exit 1; }
	rm -rf $(1)
	$(call equiv_rtl,$(1)/synth,$(2),$(3),$(4),$(6))
	mkdir -p $(1)/final/in
	printf '%s\n' $(3) > $(1)/final/files.f
	$(call equiv_copy,$(1)/final,synth,$(4))
	$(call equiv_copy,$(1)/final,netlist,$(5))
	$(call equiv_job,$(1)/final,$(2),$(1)/final/in/netlist.v,\
		golden $(1)/final/in/synth.v files $(1)/final/files.f $(EQUIV_WORDS) $(6))
	$(call equiv_prove,$(1)/final)
endef

# slice: the routed netlist with scan, clock tree, repair buffers and fill, SRAMs compared at
# their pins
EQUIV_SLICE_SYNTH ?= $(SLICE_BUILD)/synth.v
EQUIV_SLICE_NETLIST ?= $(SLICE_BUILD)/6_final.v
EQUIV_SLICE_WORDS = $(foreach lib,$(SLICE_LIBS),lib $(lib)) $(foreach lib,$(SLICE_MACRO_LIB),macro $(lib)) \
	param LANES=$(SLICE_LANES)

# top: the netlist of its last stage's database, with the slices as black boxes on both sides
EQUIV_TOP_STAGES := 8_final 7_route 6_groute 5_cts 4_place
EQUIV_TOP_DB ?= $(firstword $(wildcard $(foreach stage,$(EQUIV_TOP_STAGES),$(TOP_BUILD)/$(stage).odb)))
EQUIV_TOP_SYNTH ?= $(TOP_BUILD)/synth.v
EQUIV_TOP_WORDS = $(foreach lib,$(TOP_LIBS),lib $(lib)) blackbox mae_slice

# Each proof takes the netlists as they stand and never runs the flow, so it always runs again.
.PHONY: equiv-slice equiv-top equiv-case
equiv-slice:
	$(call equiv_level,$(EQUIV_BUILD)/slice,mae_slice,$(SLICE_RTL),$(EQUIV_SLICE_SYNTH),$(EQUIV_SLICE_NETLIST),\
		$(EQUIV_SLICE_WORDS))

equiv-top:
	@test -n "$(EQUIV_TOP_DB)" || { echo "FAIL no placed or routed database of the top in $(TOP_BUILD)"; exit 1; }
	mkdir -p $(EQUIV_BUILD)
	EQUIV_DB=$(EQUIV_TOP_DB) EQUIV_NETLIST=$(EQUIV_BUILD)/top.v \
		$(call pnr,tests/equiv/write_netlist.tcl,$(EQUIV_BUILD)/top_netlist.log)
	$(call equiv_level,$(EQUIV_BUILD)/top,tupiza_mae,$(TOP_RTL),$(EQUIV_TOP_SYNTH),$(EQUIV_BUILD)/top.v,\
		$(EQUIV_TOP_WORDS))

# The check must find a difference once one AND gate of the top netlist that equiv-top proved
# becomes an OR gate, against the same synthesized netlist.
EQUIV_PROVED := $(EQUIV_BUILD)/top/final
EQUIV_CASE := $(EQUIV_BUILD)/top_case
equiv-case:
	@grep -qx equal $(EQUIV_PROVED)/verdict 2>/dev/null || { echo "FAIL the top netlist has no proof; run equiv-top first"; exit 1; }
	rm -rf $(EQUIV_CASE)
	mkdir -p $(EQUIV_CASE)/in
	cp $(EQUIV_PROVED)/in/synth.v $(EQUIV_CASE)/in/synth.v
	$(PIN) tclsh tests/equiv/change_gate.tcl $(EQUIV_PROVED)/in/netlist.v $(EQUIV_CASE)/in/netlist.v \
		AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
	$(call equiv_job,$(EQUIV_CASE),tupiza_mae,$(EQUIV_CASE)/in/netlist.v,\
		golden $(EQUIV_CASE)/in/synth.v files $(EQUIV_PROVED)/files.f $(EQUIV_WORDS) $(EQUIV_TOP_WORDS))
	! $(call equiv_prove,$(EQUIV_CASE))
	grep -qx different $(EQUIV_CASE)/verdict
