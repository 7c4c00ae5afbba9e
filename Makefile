# Tupiza-MAE build: RTL checks, both levels' layout flows, hand-off views and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk
include flow/common/asap7.mk
include flow/mae_slice.mk
include flow/tupiza_mae.mk
-include tb/tb.mk
-include model/model.mk
include tests/checks.mk
include tests/equiv.mk
include tests/netlist.mk
include tests/mutants/mutants.mk

LEVELS := mae_slice tupiza_mae

.PHONY: help
help:
	@echo "make test       checks of every landing (the test command)"
	@echo "make bench      the testbench on the RTL"
	@echo "make model      the protocol models (not part of make test)"
	@echo "make mutant-proofs  proofs that the top's surviving mutants change no output"
	@echo "make place      both levels through placement"
	@echo "make route      both levels through routing and GDS"
	@echo "make signoff    every level from a clean build to sign-off"

# placement of both levels
.PHONY: place route
place: slice-place top-place
route: slice-gds slice-views top-gds

# sign-off command; each partial run gets a folder of its own
SIGNOFF := signoff
SIGNOFF_CORES ?= 8
RTL_CHECKS := lock,design,bench,coverage,mutants
# What the landing checks judge on each routed level: illegal macros, unconnected supplies
# and, on the slice, slack. Unconstrained endpoints and constraints that match nothing are
# judged on the placed layouts by the early runs, since the constraint audit of the routed
# slice runs for over 40 minutes; make signoff runs it in the whole run.
#
# The sign-off command's routing check (unrouted nets and design rules) reads every wire in
# tiles: on the top over six million um, 94 minutes of the landing checks' three hours; on
# the slice of the mended read hold 77 minutes, since two tiles with markers are read again
# in parts. The landing checks hold each level to its router's own findings instead
# (check-router-slice, check-router-top), check-routing-slice runs the slice's check alone,
# and make signoff runs both in the whole runs. The top's slack check times three corners in
# two modes over 185,000 cells and took 72 minutes (run V); a landing run with it at the end
# of the layout lane did not end within the CI's three hours, so check-slack-top runs it
# alone, and make signoff in the whole run.
ROUTED_CHECKS := macros,grid,slack
TOP_ROUTED_CHECKS := macros,grid

# checks of every landing, in two lanes (tests/landing.sh)
.PHONY: test check-rtl-top check-rtl-slice check-routed-slice check-routing-slice check-routed-top check-slack-top \
	check-router-slice check-router-top check-router-case check-early-slice check-early-top
test:
	tests/landing.sh

check-rtl-top:
	$(SIGNOFF) run signoff/tupiza_mae.toml -j $(SIGNOFF_CORES) --only $(RTL_CHECKS) --out build/signoff/tupiza_mae.rtl

check-rtl-slice:
	$(SIGNOFF) run signoff/mae_slice.toml -j $(SIGNOFF_CORES) --only $(RTL_CHECKS) --out build/signoff/mae_slice.rtl

check-routed-slice: slice-gds
	$(SIGNOFF) run signoff/mae_slice.toml -j $(SIGNOFF_CORES) --only $(ROUTED_CHECKS) --out build/signoff/mae_slice.routed

check-routing-slice: slice-gds
	$(SIGNOFF) run signoff/mae_slice.toml -j $(SIGNOFF_CORES) --only routing --out build/signoff/mae_slice.routing

check-routed-top: top-gds
	$(SIGNOFF) run signoff/tupiza_mae.toml -j $(SIGNOFF_CORES) --only $(TOP_ROUTED_CHECKS) --out build/signoff/tupiza_mae.routed

check-slack-top: top-gds
	$(SIGNOFF) run signoff/tupiza_mae.toml -j $(SIGNOFF_CORES) --only slack --out build/signoff/tupiza_mae.slack

# the router's findings on the final top: no violation and no wiring fault
check-router-top: top-final
	python3 tests/router/check_router.py top $(TOP_BUILD)/8_final.log $(TOP_BUILD)/8_final.drc.rpt

# the router's findings on the final slice, whose closing stage counts the wiring faults
check-router-slice: slice-gds
	python3 tests/router/check_router.py slice $(SLICE_BUILD)/6_final.log $(SLICE_BUILD)/6_final.drc.rpt close

# its failing cases: a report with one short and a log with two wiring faults, and a log
# without the count of the stage named
check-router-case:
	! python3 tests/router/check_router.py case tests/cases/router_violation/8_final.log \
		tests/cases/router_violation/8_final.drc.rpt > build/check_router_case.log
	grep -q '^FAIL router/case: .*lists 1 violations; 2 wiring faults' build/check_router_case.log
	! python3 tests/router/check_router.py case tests/cases/router_violation/8_final.log \
		tests/cases/router_violation/8_final.drc.rpt close > build/check_router_case.log
	grep -q '^FAIL router/case: 0 counts of wiring faults' build/check_router_case.log

check-early-slice: slice-place
	$(SIGNOFF) run signoff/mae_slice.toml --early build/mae_slice/2_place.def --out build/signoff/mae_slice.early

check-early-top: top-place
	$(SIGNOFF) run signoff/tupiza_mae.toml --early build/tupiza_mae/4_place.def --out build/signoff/tupiza_mae.early

# every level from a clean build through the sign-off command and the project's own checks;
# runs outside the landing checks. Each step runs even when an earlier one failed.
SIGNOFF_STEPS := slice-all slice-views signoff-slice top-clean top-gds check-bumps check-bumps-case top-views top-handoff signoff-top \
	check-routed-slice check-routed-top check-own check-own-cases equiv-slice equiv-top equiv-case \
	check-scan check-scan-case check-four-state check-four-state-case flat-timing-SS flat-timing-FF

.PHONY: signoff signoff-slice signoff-top top-clean flat-timing-SS flat-timing-FF
signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-slice:
	$(SIGNOFF) run signoff/mae_slice.toml -j 4

signoff-top:
	$(SIGNOFF) run signoff/tupiza_mae.toml -j 4

top-clean:
	rm -rf $(TOP_BUILD)

flat-timing-SS flat-timing-FF: flat-timing-%:
	$(MAKE) --no-print-directory flat-timing FLAT_CORNER=$*

# The committed bump feed points must be those of the present power grid. The grid follows
# the slice's outline, which moves with the RTL until it is frozen, so the landing checks
# leave this out. The points are written afresh under build/ and compared with the committed
# file, which only top-bumps writes, by hand, to be committed.
BUMP_CHECK := $(TOP_BUILD)/bump_check
bump_compare = if cmp -s $(1) $(2); then echo "PASS bumps: $(1) holds the points of the present grid"; \
	else echo "FAIL bumps: $(1) differs from the points of the present grid ($(2))"; diff $(1) $(2) | head -8; exit 1; fi

$(BUMP_CHECK)/bump_sources.toml: $(TOP_BUILD)/2_power.odb flow/tupiza_mae/bump_sources.tcl
	mkdir -p $(@D)
	$(TOP_ENV) SOURCES=$@ $(call pnr,flow/tupiza_mae/bump_sources.tcl,$(BUMP_CHECK)/bump_sources.log)

.PHONY: check-bumps check-bumps-case
check-bumps: $(BUMP_CHECK)/bump_sources.toml
	@$(call bump_compare,flow/tupiza_mae/bump_sources.toml,$<)

# its failing case: the committed points with the first VDD point moved 10 um east
check-bumps-case: $(BUMP_CHECK)/bump_sources.toml
	sed '0,/^    \["M9", /s/^    \["M9", \([0-9]*\)\./    ["M9", 1\1./' flow/tupiza_mae/bump_sources.toml > $(BUMP_CHECK)/moved.toml
	! cmp -s flow/tupiza_mae/bump_sources.toml $(BUMP_CHECK)/moved.toml
	! ( $(call bump_compare,$(BUMP_CHECK)/moved.toml,$<) ) > $(BUMP_CHECK)/case.log
	grep -q '^FAIL bumps: ' $(BUMP_CHECK)/case.log
