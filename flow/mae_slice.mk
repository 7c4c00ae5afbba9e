# Channel slice: synthesis to the routed GDS and timing views, each stage saved under build/mae_slice
ifndef TOOLS_FLOW_MK
include tools/flow.mk
endif
ifndef KIT_LIB
include flow/common/asap7.mk
endif

SLICE_BUILD ?= build/mae_slice
SLICE_LANES ?= 2
SLICE_RTL := $(sort $(wildcard rtl/*.v))
SLICE_SDC := constraints/mae_slice.func.sdc
SLICE_SDC_SHIFT := constraints/mae_slice.shift.sdc
SLICE_DONT_USE := $(DONT_USE)

# LVT and RVT with SLVT where repair needs it: placed, SLVT was 11% of the cells
# (the limit is 28%), and it took the worst slack from -236 to -191 ps.
SLICE_VT ?= L R SL
SLICE_LIBS := $(foreach vt,$(SLICE_VT),$(call cell_libs,$(vt),SS))
SLICE_LIBS_FF := $(foreach vt,$(SLICE_VT),$(call cell_libs,$(vt),FF))
SLICE_LIBS_TT := $(foreach vt,$(SLICE_VT),$(call cell_libs,$(vt),TT))
SLICE_LEFS := $(TECH_LEF) $(foreach vt,$(SLICE_VT),$(call cell_lef,$(vt))) $(SLICE_MACRO_LEF)

# synthesis
SLICE_SYNTH_WORDS = $(foreach lib,$(SLICE_LIBS),lib $(lib)) $(foreach lib,$(SLICE_MACRO_LIB),macro $(lib)) \
	$(foreach cell,$(SLICE_DONT_USE),dont_use '$(cell)') sdc_dir /opt/signoff

$(SLICE_BUILD)/files.f: $(SLICE_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(SLICE_RTL) > $@

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/files.f $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,mae_slice,$<,$(SLICE_SDC),$@,$(SLICE_BUILD)/synth.log,$(SLICE_SYNTH_WORDS) \
		param LANES=$(SLICE_LANES) stat $(SLICE_BUILD)/synth.stat report $(SLICE_BUILD)/synth.rpt)

# layout stages
SLICE_ENV = DESIGN=mae_slice BUILD=$(SLICE_BUILD) NETLIST=$(SLICE_BUILD)/synth.v \
	SDC=$(SLICE_SDC) LEFS="$(SLICE_LEFS)" LIBS="$(SLICE_LIBS) $(SLICE_MACRO_LIB)" \
	DONT_USE="$(SLICE_DONT_USE)" RC_TCL=$(RC_TCL) TRACKS_TCL=$(TRACKS_TCL) SITE=asap7sc7p5t \
	TAP_CELL=TAPCELL_ASAP7_75t_R

# The core is 150 um wide, so that six slices keep the die about 960 um wide and the
# crossbar's crossing under 900 um. Its height followed from the 53% rule at the RTL
# freeze (149.904 x 352.080 um) and is frozen with the outline and the pins, since the
# top is routed against that abstract.
SLICE_CORE_WIDTH ?= 150
SLICE_CORE_HEIGHT ?= 352.080

$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_BUILD)/synth.v flow/common/open.tcl \
		$(addprefix flow/mae_slice/,floorplan.tcl macros.tcl pdn.tcl pins.tcl)
	$(SLICE_ENV) CORE_WIDTH=$(SLICE_CORE_WIDTH) CORE_HEIGHT=$(SLICE_CORE_HEIGHT) \
		$(call pnr,flow/mae_slice/floorplan.tcl,$(SLICE_BUILD)/1_floorplan.log)

$(SLICE_BUILD)/2_place.odb: $(SLICE_BUILD)/1_floorplan.odb flow/mae_slice/place.tcl \
		flow/common/scan_swap.tcl flow/common/scan_stitch.tcl
	$(SLICE_ENV) START=$< $(call pnr,flow/mae_slice/place.tcl,$(SLICE_BUILD)/2_place.log)

# Clock tree and the stages after it time and repair the slow and fast corners together.
SLICE_CORNER_ENV = CORNERS="slow fast" LIBS_slow="$(SLICE_LIBS) $(SLICE_MACRO_LIB)" \
	LIBS_fast="$(SLICE_LIBS_FF) $(SLICE_MACRO_LIB)"

$(SLICE_BUILD)/3_cts.odb: $(SLICE_BUILD)/2_place.odb flow/mae_slice/cts.tcl flow/mae_slice/scan_order.tcl flow/mae_slice/report.tcl
	$(SLICE_ENV) $(SLICE_CORNER_ENV) START=$< $(call pnr,flow/mae_slice/cts.tcl,$(SLICE_BUILD)/3_cts.log)

$(SLICE_BUILD)/4_groute.odb: $(SLICE_BUILD)/3_cts.odb flow/mae_slice/groute.tcl flow/mae_slice/report.tcl
	$(SLICE_ENV) $(SLICE_CORNER_ENV) START=$< $(call pnr,flow/mae_slice/groute.tcl,$(SLICE_BUILD)/4_groute.log)

# Detailed routing stops at this many seconds, with its violations reported.
SLICE_ROUTE_SECONDS ?= 2400

$(SLICE_BUILD)/5_route.odb: $(SLICE_BUILD)/4_groute.odb flow/mae_slice/route.tcl flow/mae_slice/report.tcl
	$(SLICE_ENV) $(SLICE_CORNER_ENV) START=$< ROUTE_SECONDS=$(SLICE_ROUTE_SECONDS) RCX_RULES=$(RCX_RULES) \
		$(call pnr,flow/mae_slice/route.tcl,$(SLICE_BUILD)/5_route.log)

$(SLICE_BUILD)/6_1_fill.odb: $(SLICE_BUILD)/5_route.odb flow/mae_slice/fill.tcl flow/mae_slice/report.tcl
	$(SLICE_ENV) $(SLICE_CORNER_ENV) START=$< RCX_RULES=$(RCX_RULES) \
		$(call pnr,flow/mae_slice/fill.tcl,$(SLICE_BUILD)/6_1_fill.log)

# The ECO rounds on the filled database give the repaired database, DEF, netlist and
# parasitics. It times the layout by the parasitics that SLICE_ECO_SPEF names, by default
# those extracted after fill.
SLICE_ECO_SPEF ?= $(SLICE_BUILD)/6_1_fill.spef

SLICE_ECO_ROUNDS ?= 2

$(SLICE_BUILD)/6_2_eco.odb: $(SLICE_BUILD)/6_1_fill.odb flow/mae_slice/eco.tcl flow/mae_slice/report.tcl
	$(SLICE_ENV) $(SLICE_CORNER_ENV) START=$< SPEF=$(SLICE_ECO_SPEF) ROUTE_SECONDS=$(SLICE_ROUTE_SECONDS) \
		ECO_ROUNDS=$(SLICE_ECO_ROUNDS) \
		RCX_RULES=$(RCX_RULES) $(call pnr,flow/mae_slice/eco.tcl,$(SLICE_BUILD)/6_2_eco.log)

# The pin stage on the repaired database: a tie cell of its own for each constant output,
# and a buffer beside each output pin whose slew at SS is over 240 ps.
$(SLICE_BUILD)/6_3_pins.odb: $(SLICE_BUILD)/6_2_eco.odb flow/mae_slice/pins_eco.tcl flow/mae_slice/report.tcl
	$(SLICE_ENV) $(SLICE_CORNER_ENV) START=$< SPEF=$(SLICE_BUILD)/6_2_eco.spef ROUTE_SECONDS=$(SLICE_ROUTE_SECONDS) \
		RCX_RULES=$(RCX_RULES) $(call pnr,flow/mae_slice/pins_eco.tcl,$(SLICE_BUILD)/6_3_pins.log)

# The closing stage on the pin stage's database gives the final database, DEF, netlist and
# parasitics, and from these the GDS and timing views: the last setup misses, by rounds of
# repair on extracted wires.
$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/6_3_pins.odb flow/mae_slice/close.tcl flow/mae_slice/report.tcl
	$(SLICE_ENV) $(SLICE_CORNER_ENV) START=$< SPEF=$(SLICE_BUILD)/6_3_pins.spef ROUTE_SECONDS=$(SLICE_ROUTE_SECONDS) \
		RCX_RULES=$(RCX_RULES) $(call pnr,flow/mae_slice/close.tcl,$(SLICE_BUILD)/6_final.log)

# The final slice timed in scan shift too, as sign-off times every mode.
$(SLICE_BUILD)/6_final_shift.summary: $(SLICE_BUILD)/6_final.odb flow/mae_slice/timing.tcl flow/mae_slice/report.tcl \
		$(SLICE_SDC_SHIFT)
	$(SLICE_ENV) $(SLICE_CORNER_ENV) SDC=$(SLICE_SDC_SHIFT) START=$< SPEF=$(SLICE_BUILD)/6_final.spef STAGE=6_final_shift \
		$(call pnr,flow/mae_slice/timing.tcl,$(SLICE_BUILD)/6_final_shift.log)

# GDS from the final DEF and the cells' layouts; the kit has no layout for its SRAMs.
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb flow/common/gds.py
	$(PIN) klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(SLICE_LEFS)" \
		-rd cells="$(foreach vt,$(SLICE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd empty='fakeram.*' -rd design=mae_slice -rd routed=$(SLICE_BUILD)/6_final.def -rd out=$@ \
		-r flow/common/gds.py > $(SLICE_BUILD)/6_final.gds.log 2>&1

# Timing views, one corner a session, from the constraints without a driving cell; the
# abstract comes with the slow corner's.
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_VIEW_ENV = $(SLICE_ENV) PORT_DRIVERS=0 START=$(SLICE_BUILD)/6_final.odb SPEF=$(SLICE_BUILD)/6_final.spef \
	VIEWS=$(SLICE_VIEWS)

$(SLICE_VIEWS)/mae_slice_SS.lib: $(SLICE_BUILD)/6_final.odb flow/mae_slice/views.tcl
	$(SLICE_VIEW_ENV) VIEW_CORNER=SS LIBS="$(SLICE_LIBS) $(SLICE_MACRO_LIB)" \
		$(call pnr,flow/mae_slice/views.tcl,$(SLICE_BUILD)/views_SS.log)
$(SLICE_VIEWS)/mae_slice_TT.lib: $(SLICE_BUILD)/6_final.odb flow/mae_slice/views.tcl
	$(SLICE_VIEW_ENV) VIEW_CORNER=TT LIBS="$(SLICE_LIBS_TT) $(SLICE_MACRO_LIB)" \
		$(call pnr,flow/mae_slice/views.tcl,$(SLICE_BUILD)/views_TT.log)
$(SLICE_VIEWS)/mae_slice_FF.lib: $(SLICE_BUILD)/6_final.odb flow/mae_slice/views.tcl
	$(SLICE_VIEW_ENV) VIEW_CORNER=FF LIBS="$(SLICE_LIBS_FF) $(SLICE_MACRO_LIB)" \
		$(call pnr,flow/mae_slice/views.tcl,$(SLICE_BUILD)/views_FF.log)
$(SLICE_VIEWS)/mae_slice.lef: $(SLICE_VIEWS)/mae_slice_SS.lib

# picture of the placed slice, drawn large and scaled down to a small file
runs/mae_slice_placed.png: $(SLICE_BUILD)/2_place.odb flow/common/picture.tcl
	DEF=$(SLICE_BUILD)/2_place.def LEFS="$(SLICE_LEFS)" IMAGE=$(SLICE_BUILD)/2_place.png \
		$(call picture,flow/common/picture.tcl,$(SLICE_BUILD)/picture.log)
	mkdir -p $(@D)
	convert $(SLICE_BUILD)/2_place.png -resize 900x900 -colors 64 $@

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-groute slice-route slice-fill slice-eco slice-pins slice-final \
	slice-gds slice-shift slice-views slice-all slice-picture
slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/1_floorplan.odb
slice-place: $(SLICE_BUILD)/2_place.odb
slice-cts: $(SLICE_BUILD)/3_cts.odb
slice-groute: $(SLICE_BUILD)/4_groute.odb
slice-route: $(SLICE_BUILD)/5_route.odb
slice-fill: $(SLICE_BUILD)/6_1_fill.odb
slice-eco: $(SLICE_BUILD)/6_2_eco.odb
slice-pins: $(SLICE_BUILD)/6_3_pins.odb
slice-final: $(SLICE_BUILD)/6_final.odb
slice-gds: $(SLICE_BUILD)/6_final.gds
slice-shift: $(SLICE_BUILD)/6_final_shift.summary
slice-views: $(foreach corner,SS TT FF,$(SLICE_VIEWS)/mae_slice_$(corner).lib) $(SLICE_VIEWS)/mae_slice.lef

# every stage from a clean build, with the GDS and the placed picture
slice-all:
	rm -rf $(SLICE_VIEWS) $(addprefix $(SLICE_BUILD)/,files.f synth.* 1_* 2_* 3_* 4_* 5_* 6_* views_*.log picture.log)
	$(MAKE) slice-gds slice-shift slice-picture
slice-picture: runs/mae_slice_placed.png
