# Top level: synthesis through routing and the merged GDS, each stage saved under build/tupiza_mae
ifndef TOOLS_FLOW_MK
include tools/flow.mk
endif
ifndef KIT_LIB
include flow/common/asap7.mk
endif

TOP_BUILD ?= build/tupiza_mae
TOP_RTL := $(sort $(wildcard rtl/*.v))
TOP_SDC := constraints/tupiza_mae.func.sdc
# The reset synchronizer is the top's only register with an asynchronous clear, so that
# flip-flop is free here.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))

# The crossbar's one-cycle crossings need the fast flavours too; SLVT stays under 28% of cells.
TOP_VT ?= L R SL

# The crossings' repeaters are many, and with SLVT buffers the top reached 43% SLVT, so the
# layout's buffers and inverters keep to the other flavours.
TOP_LAYOUT_DONT_USE := BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL
TOP_LIBS := $(foreach vt,$(TOP_VT),$(call cell_libs,$(vt),SS))
TOP_LIBS_FF := $(foreach vt,$(TOP_VT),$(call cell_libs,$(vt),FF))
TOP_CELL_LEFS := $(foreach vt,$(TOP_VT),$(call cell_lef,$(vt)))

# The slices are timed by the routed slice's views, one file a corner; they are black boxes
# until these exist.
TOP_SLICE_VIEWS ?= build/mae_slice/views
TOP_SLICE_LIBS ?= $(wildcard $(TOP_SLICE_VIEWS)/mae_slice_SS.lib)
TOP_SLICE_LIBS_FF ?= $(wildcard $(TOP_SLICE_VIEWS)/mae_slice_FF.lib)

# The slice's abstract comes from its newest database, routed where it exists.
TOP_SLICE_DB ?= $(firstword $(wildcard build/mae_slice/6_final.odb build/mae_slice/*route*.odb build/mae_slice/2_place.odb \
	build/mae_slice/1_floorplan.odb))
TOP_SLICE_GDS ?= build/mae_slice/6_final.gds
TOP_SLICE_LEF ?= $(TOP_BUILD)/mae_slice.lef

# synthesis, with the slice as a black box
TOP_SYNTH_WORDS = $(foreach lib,$(TOP_LIBS),lib $(lib)) $(foreach cell,$(TOP_DONT_USE),dont_use '$(cell)') \
	blackbox mae_slice sdc_dir /opt/signoff

$(TOP_BUILD)/files.f: $(TOP_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $@

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/files.f $(TOP_SDC) tools/synth.tcl
	$(call synthesize,tupiza_mae,$<,$(TOP_SDC),$@,$(TOP_BUILD)/synth.log,$(TOP_SYNTH_WORDS) \
		stat $(TOP_BUILD)/synth.stat report $(TOP_BUILD)/synth.rpt)

# layout stages
TOP_ENV = BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_SDC=$(TOP_SDC) \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(TOP_CELL_LEFS)" SLICE_LEF=$(TOP_SLICE_LEF) \
	LIBS="$(TOP_LIBS)" SLICE_LIBS="$(TOP_SLICE_LIBS)" DONT_USE="$(TOP_DONT_USE) $(TOP_LAYOUT_DONT_USE)" \
	RC_TCL=$(RC_TCL) TRACKS_TCL=$(TRACKS_TCL)

$(TOP_SLICE_LEF): $(TOP_SLICE_DB) flow/tupiza_mae/slice_abstract.tcl
	@test -n "$(TOP_SLICE_DB)" || { echo "no database of the slice under build/mae_slice"; exit 1; }
	mkdir -p $(@D)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(TOP_CELL_LEFS)" SLICE_MACRO_LEFS="$(SLICE_MACRO_LEF)" \
		SLICE_DB=$(TOP_SLICE_DB) SLICE_LEF=$@ \
		$(call pnr,flow/tupiza_mae/slice_abstract.tcl,$(TOP_BUILD)/slice_abstract.log)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_SLICE_LEF) flow/tupiza_mae/floorplan.tcl flow/tupiza_mae/setup.tcl
	$(TOP_ENV) $(call pnr,flow/tupiza_mae/floorplan.tcl,$(TOP_BUILD)/1_floorplan.log)

$(TOP_BUILD)/2_power.odb: $(TOP_BUILD)/1_floorplan.odb flow/tupiza_mae/power.tcl
	$(TOP_ENV) $(call pnr,flow/tupiza_mae/power.tcl,$(TOP_BUILD)/2_power.log)

$(TOP_BUILD)/3_pins.odb: $(TOP_BUILD)/2_power.odb flow/tupiza_mae/pins.tcl
	$(TOP_ENV) $(call pnr,flow/tupiza_mae/pins.tcl,$(TOP_BUILD)/3_pins.log)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pins.odb flow/tupiza_mae/place.tcl flow/tupiza_mae/scan.tcl flow/tupiza_mae/ties.tcl \
		$(TOP_SLICE_LIBS)
	$(TOP_ENV) $(call pnr,flow/tupiza_mae/place.tcl,$(TOP_BUILD)/4_place.log)

# Clock tree and the stages after it time and repair the slow and fast corners together,
# the slices by their views of each corner.
TOP_CORNER_ENV = $(TOP_ENV) CORNERS="slow fast" LIBS_slow="$(TOP_LIBS) $(TOP_SLICE_LIBS)" \
	LIBS_fast="$(TOP_LIBS_FF) $(TOP_SLICE_LIBS_FF)"

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb flow/tupiza_mae/cts.tcl flow/tupiza_mae/clock_balance.tcl flow/tupiza_mae/report.tcl \
		$(TOP_SLICE_LIBS_FF)
	$(TOP_CORNER_ENV) START=$< $(call pnr,flow/tupiza_mae/cts.tcl,$(TOP_BUILD)/5_cts.log)

$(TOP_BUILD)/6_groute.odb: $(TOP_BUILD)/5_cts.odb flow/tupiza_mae/groute.tcl flow/tupiza_mae/clock_balance.tcl flow/tupiza_mae/report.tcl
	$(TOP_CORNER_ENV) START=$< $(call pnr,flow/tupiza_mae/groute.tcl,$(TOP_BUILD)/6_groute.log)

# Detailed routing stops at this many seconds, with its violations reported; then this
# many rounds of repair on the extracted wires follow, each routed again.
TOP_ROUTE_SECONDS ?= 3600
TOP_ROUTE_REPAIR_ROUNDS ?= 1

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/6_groute.odb flow/tupiza_mae/route.tcl flow/tupiza_mae/report.tcl
	$(TOP_CORNER_ENV) START=$< ROUTE_SECONDS=$(TOP_ROUTE_SECONDS) REPAIR_ROUNDS=$(TOP_ROUTE_REPAIR_ROUNDS) \
		RCX_RULES=$(RCX_RULES) $(call pnr,flow/tupiza_mae/route.tcl,$(TOP_BUILD)/7_route.log)

$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/7_route.odb flow/tupiza_mae/final.tcl flow/tupiza_mae/report.tcl
	$(TOP_CORNER_ENV) START=$< RCX_RULES=$(RCX_RULES) $(call pnr,flow/tupiza_mae/final.tcl,$(TOP_BUILD)/8_final.log)

# GDS of the top with the routed slice's layout in place of its abstract; the kit has no
# layout for the slice's SRAMs.
$(TOP_BUILD)/8_final.gds: $(TOP_BUILD)/8_final.odb $(TOP_SLICE_GDS) flow/tupiza_mae/gds.py
	$(PIN) klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF)" \
		-rd cells="$(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd slice=$(TOP_SLICE_GDS) -rd empty='fakeram.*' -rd design=tupiza_mae \
		-rd routed=$(TOP_BUILD)/8_final.def -rd out=$@ -r flow/tupiza_mae/gds.py > $(TOP_BUILD)/8_final.gds.log 2>&1

# Hand-off views of the routed top, one corner a session, from the constraints without a
# driving cell and the slices' views of that corner; the abstract comes with the slow
# corner's.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_LIBS_TT := $(foreach vt,$(TOP_VT),$(call cell_libs,$(vt),TT))
TOP_SLICE_LIBS_TT ?= $(wildcard $(TOP_SLICE_VIEWS)/mae_slice_TT.lib)
TOP_VIEW_LIBS_SS = $(TOP_LIBS)
TOP_VIEW_LIBS_TT = $(TOP_LIBS_TT)
TOP_VIEW_LIBS_FF = $(TOP_LIBS_FF)
TOP_VIEW_SLICE_LIBS_SS = $(TOP_SLICE_LIBS)
TOP_VIEW_SLICE_LIBS_TT = $(TOP_SLICE_LIBS_TT)
TOP_VIEW_SLICE_LIBS_FF = $(TOP_SLICE_LIBS_FF)
TOP_VIEW_ENV = $(TOP_ENV) PORT_DRIVERS=0 START=$(TOP_BUILD)/8_final.odb SPEF=$(TOP_BUILD)/8_final.spef \
	VIEWS=$(TOP_VIEWS)

$(TOP_VIEWS)/tupiza_mae_SS.lib $(TOP_VIEWS)/tupiza_mae_TT.lib $(TOP_VIEWS)/tupiza_mae_FF.lib: \
$(TOP_VIEWS)/tupiza_mae_%.lib: $(TOP_BUILD)/8_final.odb flow/tupiza_mae/views.tcl flow/tupiza_mae/setup.tcl
	@test -n "$(TOP_VIEW_SLICE_LIBS_$*)" || { echo "FAIL no $* view of the slice in $(TOP_SLICE_VIEWS)"; exit 1; }
	$(TOP_VIEW_ENV) VIEW_CORNER=$* LIBS="$(TOP_VIEW_LIBS_$*)" SLICE_LIBS="$(TOP_VIEW_SLICE_LIBS_$*)" \
		$(call pnr,flow/tupiza_mae/views.tcl,$(TOP_BUILD)/views_$*.log)
$(TOP_VIEWS)/tupiza_mae.lef: $(TOP_VIEWS)/tupiza_mae_SS.lib

# The set that chip integration takes, each file with its size; the top's netlist and
# parasitics need the slice's for flat timing. The list is written again at every call, and
# a missing or empty file fails.
TOP_HANDOFF = GDS:$(TOP_BUILD)/8_final.gds LEF:$(TOP_VIEWS)/tupiza_mae.lef \
	$(foreach corner,SS TT FF,Liberty:$(TOP_VIEWS)/tupiza_mae_$(corner).lib) \
	netlist:$(TOP_BUILD)/8_final.v SPEF:$(TOP_BUILD)/8_final.spef \
	netlist:$(SLICE_BUILD)/6_final.v SPEF:$(SLICE_BUILD)/6_final.spef \
	SDC:constraints/tupiza_mae.func.sdc SDC:constraints/tupiza_mae.shift.sdc

top-handoff: $(TOP_BUILD)/8_final.gds $(foreach corner,SS TT FF,$(TOP_VIEWS)/tupiza_mae_$(corner).lib)
	@rm -f $(TOP_VIEWS)/handoff.txt
	@for entry in $(TOP_HANDOFF); do \
	  kind=$${entry%%:*}; file=$${entry#*:}; \
	  test -s $$file || { echo "FAIL no $$kind file $$file" >&2; exit 1; }; \
	  printf '%-8s %12d  %s\n' $$kind $$(stat -c %s $$file) $$file; \
	done > $(TOP_VIEWS)/handoff.part
	@mv $(TOP_VIEWS)/handoff.part $(TOP_VIEWS)/handoff.txt
	@cat $(TOP_VIEWS)/handoff.txt

# bump feed points for the sign-off configuration, written from the mesh
flow/tupiza_mae/bump_sources.toml: $(TOP_BUILD)/2_power.odb flow/tupiza_mae/bump_sources.tcl
	$(TOP_ENV) SOURCES=$@ $(call pnr,flow/tupiza_mae/bump_sources.tcl,$(TOP_BUILD)/bump_sources.log)

# pictures of the placed and the routed top
runs/tupiza_mae_placed.png: $(TOP_BUILD)/4_place.odb flow/tupiza_mae/picture.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(TOP_CELL_LEFS)" SLICE_LEF=$(TOP_SLICE_LEF) \
		PICTURE_DEF=$(TOP_BUILD)/4_place.def PICTURE_PNG=$@ \
		$(call picture,flow/tupiza_mae/picture.tcl,$(TOP_BUILD)/picture.log)

runs/tupiza_mae_routed.png: $(TOP_BUILD)/8_final.odb flow/tupiza_mae/picture.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(TOP_CELL_LEFS)" SLICE_LEF=$(TOP_SLICE_LEF) \
		PICTURE_DEF=$(TOP_BUILD)/8_final.def PICTURE_PNG=$(TOP_BUILD)/8_final.png \
		$(call picture,flow/tupiza_mae/picture.tcl,$(TOP_BUILD)/picture_routed.log)
	convert $(TOP_BUILD)/8_final.png -colors 64 $@

.PHONY: top-synth top-slice-lef top-floorplan top-power top-pins top-place top-cts top-groute top-route top-final \
	top-gds top-views top-handoff top-bumps top-picture top-picture-routed
top-synth: $(TOP_BUILD)/synth.v
top-slice-lef: $(TOP_SLICE_LEF)
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-power: $(TOP_BUILD)/2_power.odb
top-pins: $(TOP_BUILD)/3_pins.odb
top-place: $(TOP_BUILD)/4_place.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-groute: $(TOP_BUILD)/6_groute.odb
top-route: $(TOP_BUILD)/7_route.odb
top-final: $(TOP_BUILD)/8_final.odb
top-gds: $(TOP_BUILD)/8_final.gds
top-views: $(foreach corner,SS TT FF,$(TOP_VIEWS)/tupiza_mae_$(corner).lib) $(TOP_VIEWS)/tupiza_mae.lef
top-bumps: flow/tupiza_mae/bump_sources.toml
top-picture: runs/tupiza_mae_placed.png
top-picture-routed: runs/tupiza_mae_routed.png

# floorplan and scan targets of both levels, on their newest databases
CHECK_ENV = CHECK_LEFS="$(TECH_LEF) $(TOP_CELL_LEFS) $(SLICE_MACRO_LEF) $(TOP_SLICE_LEF)" \
	TOP_DEF=$(TOP_BUILD)/4_place.def TOP_FLOW=flow/tupiza_mae \
	SLICE_FLOORPLAN_DEF=build/mae_slice/1_floorplan.def SLICE_DEF=build/mae_slice/2_place.def SLICE_FLOW=flow/mae_slice

.PHONY: check-floorplan
check-floorplan:
	$(CHECK_ENV) PENDING=tb/pending $(PNR) tests/check_floorplan.tcl

# The check must refuse a flow that routes the top above M7.
.PHONY: check-floorplan-case
check-floorplan-case:
	mkdir -p $(TOP_BUILD)
	! $(CHECK_ENV) TOP_FLOW=tests/cases/check_floorplan_top_m8 $(PNR) tests/check_floorplan.tcl > $(TOP_BUILD)/check_case.log 2>&1
	grep "^FAIL layers/top_flow" $(TOP_BUILD)/check_case.log
