DESIGN ?= nalanda_cpl
# the top module; the eight-lane derivative (DESIGN=nalanda_cpl_l8) keeps it
TOP := nalanda_cpl
DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
NUM_THREADS ?= 8
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
PARAMS ?=

# LANES=4 synthesizes a run-time copy of the package with that lane count
ifdef LANES
LANES_PACKAGE := $(FLOW_DIR)/src/cpl_pkg.sv
DESIGN_FILES := $(patsubst rtl/cpl_pkg.sv,$(LANES_PACKAGE),$(DESIGN_FILES))
endif

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export FLOW_DIR NUM_THREADS
export FLOW_DESIGN := $(DESIGN)
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
RUN := flow/run.sh $(FLOW_DIR)
STAMP := flow/stamp.sh
STAMPS := $(FLOW_DIR)/stamps

# a derivative's setup reads the top's, so both count (one file for release 1.x)
DESIGN_SETUP := $(sort flow/$(TOP)/setup.tcl flow/$(DESIGN)/setup.tcl)
SETUP := flow/kit.tcl flow/common.tcl $(DESIGN_SETUP)
SDC := $(wildcard constraints/$(TOP).*.sdc)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null | head -1)
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)

.PHONY: all synth synth-count floorplan place cts groute route eco final ci-flow ci-checks \
        check-floorplan check-floorplan-bad clean FORCE

all: final eco-final l8-final

# stages
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_groute.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
final: $(FLOW_DIR)/6_final.gds

synth-count: $(FLOW_DIR)/1_synth.v
	@cat $(FLOW_DIR)/reports/synth_cells_by_unit.txt

$(STAMPS)/synth: FORCE | $(LANES_PACKAGE)
	@$(STAMP) $@ $(DESIGN_FILES) flow/synth.tcl flow/unit_count.py flow/kit.tcl $(DESIGN_SETUP) -- "$(PARAMS)" "$(YOSYS_VERSION)"

$(LANES_PACKAGE): rtl/cpl_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )[0-9]+/\1$(LANES)/' $< > $@
	grep -q 'parameter int LANES = $(LANES);' $@

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth
	FLOW_OUT=$(FLOW_DIR) FLOW_FILES="$(DESIGN_FILES)" FLOW_PARAMS="$(PARAMS)" $(RUN) 1_synth yosys -c flow/synth.tcl
	python3 flow/unit_count.py $(FLOW_DIR)/reports/synth_stat_units.json $(FLOW_DIR)/reports/synth_cells_by_unit.txt \
	  $(TOP) $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib > /dev/null

$(STAMPS)/floorplan: FORCE | $(FLOW_DIR)/1_synth.v
	@$(STAMP) $@ $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/$(DESIGN)/outline.tcl $(wildcard flow/$(DESIGN)/outline_frozen.tcl) \
	  flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/$(DESIGN)/pin_order.txt $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)"

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(RUN) 2_floorplan $(OPENROAD) flow/floorplan.tcl

# a design's own placement script, where it has one, runs release 1.x's
PLACE_SCRIPT := $(or $(wildcard flow/$(DESIGN)/place.tcl),flow/place.tcl)

$(STAMPS)/place: FORCE | $(FLOW_DIR)/2_floorplan.odb
	@$(STAMP) $@ $(FLOW_DIR)/2_floorplan.odb flow/place.tcl $(filter-out flow/place.tcl,$(PLACE_SCRIPT)) flow/scan.tcl $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)"

$(FLOW_DIR)/3_place.odb: $(STAMPS)/place
	$(RUN) 3_place $(OPENROAD) $(PLACE_SCRIPT)

$(STAMPS)/cts: FORCE | $(FLOW_DIR)/3_place.odb
	@$(STAMP) $@ $(FLOW_DIR)/3_place.odb flow/cts.tcl $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)"

$(FLOW_DIR)/4_cts.odb: $(STAMPS)/cts
	$(RUN) 4_cts $(OPENROAD) flow/cts.tcl

$(STAMPS)/groute: FORCE | $(FLOW_DIR)/4_cts.odb
	@$(STAMP) $@ $(FLOW_DIR)/4_cts.odb flow/groute.tcl flow/macro_diodes.tcl $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)"

$(FLOW_DIR)/5_groute.odb: $(STAMPS)/groute
	$(RUN) 5_groute $(OPENROAD) flow/groute.tcl

$(STAMPS)/route: FORCE | $(FLOW_DIR)/5_groute.odb
	@$(STAMP) $@ $(FLOW_DIR)/5_groute.odb flow/route.tcl $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)"

$(FLOW_DIR)/5_route.odb: $(STAMPS)/route
	$(RUN) 5_route $(OPENROAD) flow/route.tcl

$(STAMPS)/eco: FORCE | $(FLOW_DIR)/5_route.odb
	@$(STAMP) $@ $(FLOW_DIR)/5_route.odb $(if $(FLOW_HELD_MARKERS),eco/held_markers.py flow/$(DESIGN)/held_markers.py) flow/extract.tcl flow/$(DESIGN)/eco_extract.tcl flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/eco_guides.tcl flow/$(DESIGN)/eco_route.tcl $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)" "$(ECO_PASSES)" "$(ECO_RIP_ROUNDS)"

$(FLOW_DIR)/5_eco.odb: $(STAMPS)/eco
	for pass in $$(seq 1 $(ECO_PASSES)); do \
	  export ECO_PASS=$$pass; \
	  $(RUN) 5_eco_extract_$$pass $(OPENROAD) flow/$(DESIGN)/eco_extract.tcl || exit 1; \
	  $(RUN) 5_eco_$$pass $(OPENROAD) flow/$(DESIGN)/eco.tcl || exit 1; \
	  $(RUN) 5_eco_guides_$$pass $(OPENROAD) flow/$(DESIGN)/eco_guides.tcl || exit 1; \
	  $(RUN) 5_eco_route_$$pass $(OPENROAD) flow/$(DESIGN)/eco_route.tcl || exit 1; \
	  $(FLOW_HELD_MARKERS) \
	  for round in $$(seq 1 $(ECO_RIP_ROUNDS)); do \
	    read markers antennas unrouted < $(FLOW_DIR)/5_eco.state; \
	    [ "$$markers" -gt 0 ] || [ "$$antennas" -gt 0 ] || [ "$$unrouted" -gt 0 ] || break; \
	    ECO_RIP=$$round $(RUN) 5_eco_rip_$$pass.$$round $(OPENROAD) flow/$(DESIGN)/eco_guides.tcl || exit 1; \
	    $(RUN) 5_eco_route_$$pass.$$round $(OPENROAD) flow/$(DESIGN)/eco_route.tcl || exit 1; \
	    $(FLOW_HELD_MARKERS) \
	  done; \
	done

# the derivative's rounds hold the router's spacing markers on clock nets that
# its ECO left alone, as release 1.1's do (flow/nalanda_cpl_l8/held_markers.py
# runs eco/held_markers.py with the supply nets kept out of the changed nets);
# release 1.0's rounds route them again
FLOW_HELD_MARKERS = $(if $(filter nalanda_cpl_l8,$(DESIGN)),[ "$$(cat $(FLOW_DIR)/5_eco_repaired.changed)" = 0 ] || \
  python3 flow/nalanda_cpl_l8/held_markers.py $(FLOW_DIR) || exit 1;)

# ECO=1 puts the ECO stage between routing and the final stage: timing, slew,
# capacitance and antenna repair on the extracted database, routed again with
# rounds that reroute the older nets which the router's markers name, put
# diodes on nets above the antenna ratio and route nets left without wires.
# A pass whose input keeps the repair margins changes nothing, and the third
# pass is there to judge the second one's routes
ECO ?= 1
ECO_PASSES ?= 3
ECO_RIP_ROUNDS ?= 5
export FLOW_FINAL_INPUT := $(if $(filter 1,$(ECO)),5_eco,5_route)

$(STAMPS)/final: FORCE | $(FLOW_DIR)/$(FLOW_FINAL_INPUT).odb
	@$(STAMP) $@ $(FLOW_DIR)/$(FLOW_FINAL_INPUT).odb flow/final.tcl flow/extract.tcl flow/gds.py flow/layout_png.py $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)" "$(FLOW_FINAL_INPUT)"

$(FLOW_DIR)/6_final.gds: $(STAMPS)/final
	$(RUN) 6_final $(OPENROAD) flow/final.tcl
	$(RUN) 6_gds $(PYTHON_EXE) flow/gds.py $(FLOW_DIR)
	$(RUN) 6_picture $(PYTHON_EXE) flow/layout_png.py $(FLOW_DIR)/6_final.gds \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(FLOW_DIR)/reports/6_final.layout.png

# release 1.1, an ECO on release 1.0's final database: the ECO works on a copy
# of the database and its sign-off extraction, and repeats until a pass finds
# the routes of the one before within every margin. A pass that still changes
# the database at ECO_MAX_PASSES fails, since its routes would be judged only
# by the sign-off. Its rounds route again only what the router's markers name
# outside the clock nets that the ECO left alone (eco/held_markers.py): in
# every session the router marks 83 spacings of those nets to the rails by
# their non-default rule, which the sign-off's check of the LEF's rules does
# not see, and routing them again moved lane 3's clock by 30 ps
ECO_DIR ?= build/eco
ECO_MAX_PASSES ?= 4
# the ECO's routes repeat exactly only at one thread count, so it is pinned
# apart from NUM_THREADS
ECO_THREADS := 8
ECO_RUN := NUM_THREADS=$(ECO_THREADS) FLOW_DIR=$(ECO_DIR) flow/run.sh $(ECO_DIR)
ECO_OPENROAD := openroad -no_init -exit -threads $(ECO_THREADS)
ECO_STAMPS := $(ECO_DIR)/stamps

.PHONY: eco-final eco-check eco-check-bad eco-own-checks

eco-final: $(ECO_DIR)/6_final.gds

# an interrupted ECO keeps its last routed database for inspection
.PRECIOUS: $(ECO_DIR)/5_eco.odb

$(ECO_STAMPS)/repair: FORCE | $(FLOW_DIR)/6_final.gds
	@$(STAMP) $@ $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.slow.spef $(FLOW_DIR)/6_final.fast.spef eco/repair.tcl eco/held_markers.py \
	  flow/extract.tcl flow/$(DESIGN)/eco_extract.tcl flow/$(DESIGN)/eco_guides.tcl flow/$(DESIGN)/eco_route.tcl $(SETUP) $(SDC) \
	  -- "$(OPENROAD_VERSION)" "$(ECO_MAX_PASSES)" "$(ECO_RIP_ROUNDS)"

$(ECO_DIR)/5_eco.odb: $(ECO_STAMPS)/repair
	mkdir -p $(ECO_DIR)/start
	cp $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.slow.spef $(FLOW_DIR)/6_final.fast.spef $(ECO_DIR)/start/
	rm -f $(ECO_DIR)/5_eco.odb $(ECO_DIR)/reports/5_eco.drc.rpt
	judged=0; \
	for pass in $$(seq 1 $(ECO_MAX_PASSES)); do \
	  export ECO_PASS=$$pass ECO_START=$(ECO_DIR)/start; \
	  if [ $$pass -gt 1 ]; then $(ECO_RUN) 5_eco_extract_$$pass $(ECO_OPENROAD) flow/$(DESIGN)/eco_extract.tcl || exit 1; fi; \
	  $(ECO_RUN) 5_eco_repair_$$pass $(ECO_OPENROAD) eco/repair.tcl || exit 1; \
	  if [ "$$(cat $(ECO_DIR)/5_eco_repaired.changed)" = 0 ]; then judged=1; break; fi; \
	  $(ECO_RUN) 5_eco_guides_$$pass $(ECO_OPENROAD) flow/$(DESIGN)/eco_guides.tcl || exit 1; \
	  $(ECO_RUN) 5_eco_route_$$pass $(ECO_OPENROAD) flow/$(DESIGN)/eco_route.tcl || exit 1; \
	  python3 eco/held_markers.py $(ECO_DIR) || exit 1; \
	  for round in $$(seq 1 $(ECO_RIP_ROUNDS)); do \
	    read markers antennas unrouted < $(ECO_DIR)/5_eco.state; \
	    [ "$$markers" -gt 0 ] || [ "$$antennas" -gt 0 ] || [ "$$unrouted" -gt 0 ] || break; \
	    ECO_RIP=$$round $(ECO_RUN) 5_eco_rip_$$pass.$$round $(ECO_OPENROAD) flow/$(DESIGN)/eco_guides.tcl || exit 1; \
	    $(ECO_RUN) 5_eco_route_$$pass.$$round $(ECO_OPENROAD) flow/$(DESIGN)/eco_route.tcl || exit 1; \
	    python3 eco/held_markers.py $(ECO_DIR) || exit 1; \
	  done; \
	  read markers antennas unrouted < $(ECO_DIR)/5_eco.state; \
	  [ "$$markers" -eq 0 ] && [ "$$antennas" -eq 0 ] && [ "$$unrouted" -eq 0 ] || \
	    { echo "ECO pass $$pass: $$markers markers, $$antennas antenna nets, $$unrouted unrouted nets after the rounds"; exit 1; }; \
	done; \
	[ $$judged -eq 1 ] || { echo "ECO: pass $(ECO_MAX_PASSES) still changed the database"; rm -f $(ECO_DIR)/5_eco.odb; exit 1; }

# the GDS and the parasitics carry no write time, so a repeat gives the same files
$(ECO_STAMPS)/final: FORCE | $(ECO_DIR)/5_eco.odb
	@$(STAMP) $@ $(ECO_DIR)/5_eco.odb flow/final.tcl flow/extract.tcl flow/gds.py flow/layout_png.py eco/fixed_dates.py \
	  $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)"

$(ECO_DIR)/6_final.gds: $(ECO_STAMPS)/final
	FLOW_FINAL_INPUT=5_eco $(ECO_RUN) 6_final $(ECO_OPENROAD) flow/final.tcl
	$(ECO_RUN) 6_gds $(PYTHON_EXE) flow/gds.py $(ECO_DIR)
	python3 eco/fixed_dates.py $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.slow.spef $(ECO_DIR)/6_final.fast.spef
	$(ECO_RUN) 6_picture $(PYTHON_EXE) flow/layout_png.py $(ECO_DIR)/6_final.gds \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(ECO_DIR)/reports/6_final.layout.png

# the ECO's targets on its final database, and on release 1.0's, which must fail
ECO_CHECK = ECO_CHECK_DIR=$(1) NUM_THREADS=$(PORT_THREADS) FLOW_DIR=build/eco_check $(PORT_OPENROAD) scripts/eco_check.tcl

eco-check: $(ECO_DIR)/6_final.gds
	mkdir -p build/eco_check
	$(call ECO_CHECK,$(ECO_DIR)) > build/eco_check/eco_check.log 2>&1 || { grep -E '^(PASS|FAIL) ' build/eco_check/eco_check.log; tail -5 build/eco_check/eco_check.log; exit 1; }
	grep -E '^(PASS|FAIL) ' build/eco_check/eco_check.log

eco-check-bad: $(FLOW_DIR)/6_final.gds
	mkdir -p build/eco_check
	if $(call ECO_CHECK,$(FLOW_DIR)) > build/eco_check/eco_check_release1.log 2>&1; then \
	  echo "eco_check passed release 1.0's database, which must fail"; exit 1; fi
	for expected in "FAIL diodes" "FAIL max_slew"; do \
	  grep -q "^$$expected" build/eco_check/eco_check_release1.log || \
	    { echo "eco_check failed release 1.0's database without '$$expected'"; exit 1; }; \
	  echo "eco_check fails release 1.0's database as expected: $$(grep -m1 "^$$expected" build/eco_check/eco_check_release1.log)"; \
	done

# the project's own checks on the ECO's database; the scan chains are release 1.0's
ECO_OWN = GATE_NETLIST=$(ECO_DIR)/6_final.v GATE_STITCHED="--flow-report $(FLOW_DIR)/reports/scan_chains.txt" \
  GATE_DIR=build/eco_checks/scan_check PORT_DATABASE=$(ECO_DIR)/6_final.odb PORT_SPEF=$(ECO_DIR)/6_final.spef \
  PORT_NETLIST=$(ECO_DIR)/6_final.v PORT_DIR=build/eco_checks/port_targets POWER_DIR=build/eco_checks/power_gating \
  EXTRA_DIR=build/eco_checks/extra_cases

eco-own-checks: $(ECO_DIR)/6_final.gds
	$(MAKE) --no-print-directory -k $(ECO_OWN) own-checks eco-check eco-check-bad eco-antenna-strict

# the eight-lane derivative, in a build folder of its own. Its stages are
# release 1.0's with its own setup, floorplan and ECO stage (input diodes and
# slew by extraction, then release 1.0's repair); its thread count is pinned,
# since its routes repeat exactly only at one count
L8_DIR ?= build/l8
L8_THREADS ?= 12
L8_VARS = DESIGN=nalanda_cpl_l8 DESIGN_JSON=design_l8.json FLOW_DIR=$(L8_DIR) NUM_THREADS=$(L8_THREADS)
L8_CHECKS ?= build/l8_checks
L8_OWN = GATE_DIR=$(L8_CHECKS)/scan_check PORT_DIR=$(L8_CHECKS)/port_targets POWER_DIR=$(L8_CHECKS)/power_gating \
  EXTRA_DIR=$(L8_CHECKS)/extra_cases

.PHONY: l8-final l8-place l8-signoff l8-own-checks l8-floorplan-checks l8-eco-check l8-bench l8-early l8-ci-flow ci-l8

l8-final:
	$(MAKE) --no-print-directory $(L8_VARS) final

l8-place:
	$(MAKE) --no-print-directory $(L8_VARS) place

# the floorplan check on the floorplan, the placement, the clock tree and the
# final database: the channels' density counts every cell in them (L8-3)
L8_CHECK_STAGES ?= 2_floorplan 3_place 4_cts 6_final

l8-floorplan-checks:
	for stage in $(L8_CHECK_STAGES); do \
	  CHECK_DATABASE=$(L8_DIR)/$$stage.odb FLOW_DESIGN=nalanda_cpl_l8 flow/run.sh $(L8_DIR) check_floorplan_$$stage \
	    openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl || status=1; \
	done; exit $${status:-0}

# release 1.1's own check of diodes, slew and capacitance by extraction
l8-eco-check:
	mkdir -p $(L8_CHECKS)
	$(call ECO_CHECK,$(L8_DIR)) > $(L8_CHECKS)/eco_check.log 2>&1 || { grep -E '^(PASS|FAIL) ' $(L8_CHECKS)/eco_check.log; tail -5 $(L8_CHECKS)/eco_check.log; exit 1; }
	grep -E '^(PASS|FAIL) ' $(L8_CHECKS)/eco_check.log

# the derivative's RTL freeze: every file of its design description as in the
# manifest (scripts/rtl_freeze.py write design_l8.json $(L8_FREEZE) writes it)
L8_FREEZE := flow/nalanda_cpl_l8/rtl_freeze.sha256

.PHONY: l8-freeze-check l8-freeze-check-bad
l8-freeze-check:
	python3 scripts/rtl_freeze.py check design_l8.json $(L8_FREEZE)

l8-freeze-check-bad:
	mkdir -p $(L8_CHECKS)
	if python3 scripts/rtl_freeze.py check design_l8.json tests/cases/rtl_freeze_bad/changed_lane.sha256 \
	    > $(L8_CHECKS)/rtl_freeze_bad.log 2>&1; then \
	  echo "rtl_freeze.py passed tests/cases/rtl_freeze_bad/changed_lane.sha256, which must fail"; exit 1; fi
	grep -q '^FAIL rtl/cpl_lane.sv changed' $(L8_CHECKS)/rtl_freeze_bad.log || \
	  { echo "rtl_freeze.py failed changed_lane.sha256 without 'FAIL rtl/cpl_lane.sv changed'"; exit 1; }
	echo "rtl_freeze.py fails changed_lane.sha256 as expected: $$(grep -m1 '^FAIL' $(L8_CHECKS)/rtl_freeze_bad.log)"

l8-own-checks:
	status=0; \
	$(MAKE) --no-print-directory -k l8-freeze-check l8-freeze-check-bad || status=1; \
	$(MAKE) --no-print-directory -k $(L8_VARS) $(L8_OWN) own-checks || status=1; \
	$(MAKE) --no-print-directory -k l8-floorplan-checks || status=1; \
	$(MAKE) --no-print-directory -k l8-eco-check || status=1; \
	$(MAKE) --no-print-directory -k l8-antenna-strict || status=1; \
	exit $$status

# the derivative's whole sign-off and own checks
l8-signoff: l8-final
	status=0; \
	$(call SIGNOFF_RUN,nalanda_cpl_l8) || status=1; \
	$(MAKE) --no-print-directory -k l8-own-checks || status=1; \
	exit $$status

l8-bench:
	signoff run signoff/nalanda_cpl_l8.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/l8_bench

l8-early: l8-place
	signoff run signoff/nalanda_cpl_l8.toml --early $(L8_DIR)/3_place.odb -j $(NUM_THREADS) --out build/signoff/l8_early

# the derivative's views, in a folder of their own, against one another,
# read back and accepted by a top with 480 um west wires (L8-2)
L8_HANDOFF ?= build/l8_handoff

.PHONY: l8-handoff
l8-handoff: l8-final
	$(MAKE) --no-print-directory $(L8_VARS) handoff-views handoff-check VIEWS_DIR=$(L8_DIR) HANDOFF_DIR=$(L8_HANDOFF)

# the derivative in CI: its bench, mutants and flow through placement with
# the flow's checks and the floorplan check, then the command's early run
l8-ci-flow: l8-place
	$(MAKE) --no-print-directory l8-freeze-check l8-freeze-check-bad
	$(MAKE) --no-print-directory $(L8_VARS) ci-checks
	$(MAKE) --no-print-directory l8-floorplan-checks L8_CHECK_STAGES="2_floorplan 3_place"

ci-l8:
	mkdir -p build/logs
	status=0; \
	$(MAKE) --no-print-directory l8-bench NUM_THREADS=$(CI_L8_BENCH_THREADS) > build/logs/ci_l8_bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory l8-ci-flow l8-early || status=1; \
	wait $$bench || status=1; \
	cat build/logs/ci_l8_bench.log; \
	exit $$status

# checks
ci-flow: $(FLOW_DIR)/3_place.odb
	$(MAKE) --no-print-directory ci-checks check-floorplan check-floorplan-bad

ci-checks:
	for mode in func shift flow; do \
	  FLOW_MODE=$$mode $(RUN) ci_$$mode $(OPENROAD) flow/ci_checks.tcl; \
	done

check-floorplan: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/3_place.odb
	CHECK_DATABASE=$(FLOW_DIR)/2_floorplan.odb $(RUN) check_floorplan_2 $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DATABASE=$(FLOW_DIR)/3_place.odb $(RUN) check_floorplan_3 $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad: $(FLOW_DIR)/2_floorplan.odb
	mkdir -p $(FLOW_DIR)/logs
	for case in tests/cases/floorplan_bad/*.tcl; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_APPLY=$$case CHECK_DATABASE=$(FLOW_DIR)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed $$case, which must fail"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $(FLOW_DIR)/logs/check_floorplan_bad.log || \
	    { echo "check_floorplan failed $$case without '$$expected'"; exit 1; }; \
	  echo "check_floorplan fails $$case as expected: $$expected"; \
	done

clean:
	rm -rf $(FLOW_DIR)

# own gate-level, port and power checks
include scripts/gate_checks.mk scripts/port_targets.mk scripts/power_gating.mk scripts/extra_cases.mk

OWN_CHECKS := scan-shift scan-shift-bad four-state four-state-bad port-targets port-targets-bad \
  power-gating power-gating-bad extra-cases extra-cases-bad

.PHONY: signoff own-checks

own-checks: $(OWN_CHECKS)

# every check runs, whatever an earlier one gave, and any failure fails the
# target. Release 1.0's sign-off and own checks run while the ECO builds
# release 1.1, whose sign-off and own checks follow; then the eight-lane
# derivative is built in its own folder and signed off (l8-signoff alone does
# only that). RELEASE=1 applies the
# release bars, under which nothing may be open and the figures are compared
# with runs/signoff.csv. The command refuses to record in a release run, so
# the two are refused here before the flow starts
ifeq ($(filter 1,$(RECORD))$(filter 1,$(RELEASE)),11)
$(error RECORD=1 and RELEASE=1 exclude each other: a release run compares its figures with runs/signoff.csv, which a run of its own records)
endif
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $(NUM_THREADS) --out build/signoff/$(1) \
  $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)

signoff: final
	status=0; \
	mkdir -p build/logs; \
	$(MAKE) --no-print-directory eco-final > build/logs/eco_final.log 2>&1 & eco=$$!; \
	$(call SIGNOFF_RUN,$(DESIGN)) || status=1; \
	$(MAKE) --no-print-directory -k own-checks antenna-strict || status=1; \
	if wait $$eco; then \
	  cat build/logs/eco_final.log; \
	  $(call SIGNOFF_RUN,$(DESIGN)_eco) || status=1; \
	  $(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	else \
	  tail -40 build/logs/eco_final.log; echo "the ECO failed, see build/logs/eco_final.log"; status=1; \
	fi; \
	$(MAKE) --no-print-directory -k l8-signoff || status=1; \
	exit $$status

# hand-off views of the final database: GDS, abstract LEF, Liberty at the slow
# and fast corners, netlist, extracted parasitics at both corners, the SDC of
# each mode and the pin order. The Liberty views are written one corner to a
# session and the sessions one after another: of four view sessions started
# side by side here once, the fast one wrote the slow corner's delays (three
# repeats side by side did not, and the cause was not found), and the check
# refuses such a view
HANDOFF_DIR ?= build/handoff
VIEWS_DIR ?= $(ECO_DIR)
VIEW_RUN = FLOW_DIR=$(VIEWS_DIR) flow/run.sh $(VIEWS_DIR)
# the inputs of release 1.1 and of the derivative carry a diode of 2.0 um2 each
HANDOFF_CHECK = python3 scripts/handoff_check.py --top $(TOP) --pin-order flow/$(DESIGN)/pin_order.txt \
  --def $(VIEWS_DIR)/6_final.def $(if $(filter $(ECO_DIR) $(L8_DIR),$(VIEWS_DIR)),--input-diffusion 2.0)

.PHONY: handoff handoff-views handoff-check handoff-accept handoff-bad handoff-release1 handoff-refused integration-figures

# release 1.1's views, checked and accepted, then release 1.0's, which the
# acceptance must refuse
handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check handoff-bad integration-figures
	$(MAKE) --no-print-directory handoff-release1

# the metal density and the static pins' latency that the integration notes give
integration-figures:
	$(PYTHON_EXE) scripts/layer_density.py $(VIEWS_DIR)/6_final.gds | tee $(VIEWS_DIR)/reports/layer_density.txt
	FLOW_DIR=$(VIEWS_DIR) STATIC_VIEWS=$(HANDOFF_DIR) NUM_THREADS=$(PORT_THREADS) $(PORT_OPENROAD) scripts/static_pins.tcl \
	  > $(VIEWS_DIR)/reports/static_pins.log 2>&1 || { tail -5 $(VIEWS_DIR)/reports/static_pins.log; exit 1; }
	grep -v -E '^\[|^OpenROAD|^Features|^This program|^Components' $(VIEWS_DIR)/reports/static_pins.log | tee $(VIEWS_DIR)/reports/static_pins.txt

# the Liberty sessions run one after another, never side by side
handoff-views: $(VIEWS_DIR)/6_final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	VIEW=lef VIEW_OUT=$(HANDOFF_DIR) $(VIEW_RUN) 7_view_lef $(OPENROAD) flow/views.tcl
	python3 flow/lef_antenna.py $(VIEWS_DIR)/reports/handoff_abstract.lef $(VIEWS_DIR)/reports/handoff_ports.txt \
	  $(HANDOFF_DIR)/$(TOP).lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	for mode in func shift; do for corner in slow fast; do \
	  VIEW=lib VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_OUT=$(HANDOFF_DIR) \
	    $(VIEW_RUN) 7_view_lib_$${mode}_$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done; done
	for mode in func shift; do \
	  VIEW=sdc VIEW_MODE=$$mode VIEW_OUT=$(HANDOFF_DIR) $(VIEW_RUN) 7_view_sdc_$$mode $(OPENROAD) flow/views.tcl || exit 1; \
	done
	cp $(VIEWS_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(VIEWS_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	for corner in slow fast; do cp $(VIEWS_DIR)/6_final.$$corner.spef $(HANDOFF_DIR)/$(TOP).$$corner.spef; done
	cp flow/$(DESIGN)/pin_order.txt $(HANDOFF_DIR)/pin_order.txt
	$(call handoff_sums,$(HANDOFF_DIR))

handoff_sums = cd $(1) && rm -f SHA256SUMS && sha256sum $$(ls | grep -vx SHA256SUMS) > SHA256SUMS.new && \
  mv SHA256SUMS.new SHA256SUMS

# a top built from the views of a folder alone, routed once and timed in
# each mode at each corner, with its work files next to the folder
handoff_accept = status=0; work=$(1).work; rm -rf $$work; mkdir -p $$work; \
  export HANDOFF_DIR=$(1) HANDOFF_TOP=$(TOP) ACCEPT_DIR=$$work; \
  ACCEPT_STEP=route $(OPENROAD) scripts/handoff_accept.tcl 2>&1 | tee $$work/route.log | grep -E '^(PASS|FAIL) ' || status=1; \
  for mode in func shift; do for corner in slow fast; do \
    ACCEPT_STEP=time ACCEPT_MODE=$$mode ACCEPT_CORNER=$$corner $(OPENROAD) scripts/handoff_accept.tcl 2>&1 | \
      tee $$work/time_$${mode}_$$corner.log | grep -E '^(PASS|FAIL) ' || status=1; \
  done; done; \
  [ $$status -eq 0 ]

# the views against one another, read back, and accepted by a top: any of
# the three fails the folder
handoff_verify = status=0; $(HANDOFF_CHECK) $(1) || status=1; \
  HANDOFF_DIR=$(1) HANDOFF_TOP=$(TOP) openroad -no_init -exit scripts/handoff_read.tcl 2>&1 | grep -E '^(PASS|FAIL) ' || status=1; \
  ( $(call handoff_accept,$(1)) ) || status=1; \
  [ $$status -eq 0 ]

handoff-check:
	mkdir -p $(FLOW_DIR)/reports
	{ $(call handoff_verify,$(HANDOFF_DIR)); } | tee $(FLOW_DIR)/reports/handoff_check.txt

handoff-accept:
	mkdir -p $(FLOW_DIR)/reports
	{ $(call handoff_accept,$(HANDOFF_DIR)); } | tee $(FLOW_DIR)/reports/handoff_accept.txt

# each bad case changes one view in a linked copy of the hand-off, which the
# checks must refuse with the case's expected line; the sums are written anew
# unless the case changed them itself
handoff-bad:
	mkdir -p $(FLOW_DIR)/logs
	for bad in tests/cases/handoff_bad/*.py; do \
	  expected=$$(sed -n 's/^# expect: //p' $$bad); \
	  [ -n "$$expected" ] || { echo "$$bad has no '# expect:' line"; exit 1; }; \
	  copy=$(HANDOFF_DIR).bad; rm -rf $$copy; cp -rs $$(realpath $(HANDOFF_DIR)) $$copy; \
	  log=$(FLOW_DIR)/logs/handoff_bad_$$(basename $$bad .py).log; \
	  python3 $$bad $$copy > $$log 2>&1 || { echo "$$bad could not change the copy, see $$log"; exit 1; }; \
	  if [ -L $$copy/SHA256SUMS ]; then ( $(call handoff_sums,$$copy) ); fi; \
	  if { $(call handoff_verify,$$copy); } >> $$log 2>&1; then echo "handoff checks passed $$bad, which must fail"; exit 1; fi; \
	  grep -q -- "$$expected" $$log || { echo "handoff checks failed $$bad without '$$expected', see $$log"; exit 1; }; \
	  echo "handoff checks fail $$bad as expected: $$expected"; \
	done; \
	rm -rf $(HANDOFF_DIR).bad $(HANDOFF_DIR).bad.work

# release 1.0's views from its final database: they must pass the check
# against one another and the read-back, and the acceptance must refuse them
# by the antenna rule, since their inputs have no diodes for the top's long
# wires
RELEASE1_HANDOFF ?= build/handoff-1.0

handoff-release1:
	$(MAKE) --no-print-directory handoff-views handoff-refused VIEWS_DIR=$(FLOW_DIR) HANDOFF_DIR=$(RELEASE1_HANDOFF)

handoff-refused:
	mkdir -p $(VIEWS_DIR)/reports
	{ status=0; $(HANDOFF_CHECK) $(HANDOFF_DIR) || status=1; \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(TOP) openroad -no_init -exit scripts/handoff_read.tcl 2>&1 | grep -E '^(PASS|FAIL) ' || status=1; \
	  [ $$status -eq 0 ]; } | tee $(VIEWS_DIR)/reports/handoff_refused_check.txt
	if { $(call handoff_accept,$(HANDOFF_DIR)); } > $(VIEWS_DIR)/reports/handoff_refused_accept.txt 2>&1; then \
	  echo "the acceptance passed $(HANDOFF_DIR), which it must refuse"; exit 1; fi
	grep -E '^FAIL accept antennas: .* over ANTENNACUMAREARATIO' $(VIEWS_DIR)/reports/handoff_refused_accept.txt || \
	  { echo "the acceptance refused $(HANDOFF_DIR) without the antenna rule"; cat $(VIEWS_DIR)/reports/handoff_refused_accept.txt; exit 1; }
	! grep -E '^FAIL' $(VIEWS_DIR)/reports/handoff_refused_accept.txt | grep -v '^FAIL accept antennas: ' || \
	  { echo "the acceptance refused $(HANDOFF_DIR) on more than the antenna rule"; exit 1; }
	echo "the acceptance refuses $(HANDOFF_DIR) as expected"

# verification and continuous integration
# the kit's antenna rules on a final GDS with a diffusion counted only from
# the metal that joins it (scripts/antenna_strict.py), with the metal and gates
# inside the macros: the command's DRC counts a diffusion that only a higher
# metal joins, and check_antennas sees no macro's own wire. The check is seen
# to fail on two small layouts and pass on a third (tests/cases/antenna_strict)
ANTENNA_THREADS ?= 4
ANTENNA_CASES := build/antenna_strict/cases
ANTENNA_STRICT = python3 scripts/antenna_strict.py $(1)/6_final.gds $(TOP) build/antenna_strict/$(notdir $(1)) \
  --def $(1)/6_final.def --threads $(ANTENNA_THREADS)

.PHONY: antenna-strict eco-antenna-strict l8-antenna-strict antenna-strict-cases

antenna-strict: $(FLOW_DIR)/6_final.gds
	$(call ANTENNA_STRICT,$(FLOW_DIR))

eco-antenna-strict: $(ECO_DIR)/6_final.gds
	$(call ANTENNA_STRICT,$(ECO_DIR))

l8-antenna-strict:
	$(MAKE) --no-print-directory $(L8_VARS) antenna-strict

antenna-strict-cases:
	$(PYTHON_EXE) tests/cases/antenna_strict/make_gds.py $(ANTENNA_CASES)
	for case in no_diode diode_metal3; do \
	  if python3 scripts/antenna_strict.py $(ANTENNA_CASES)/$$case.gds antenna_case $(ANTENNA_CASES)/$$case --threads 1 \
	      > $(ANTENNA_CASES)/$$case.log 2>&1; then \
	    echo "antenna_strict.py passed $$case.gds, which must fail"; exit 1; fi; \
	  grep -q '^FAIL antenna_strict: .*Ant.b_Metal2' $(ANTENNA_CASES)/$$case.log || \
	    { cat $(ANTENNA_CASES)/$$case.log; echo "antenna_strict.py failed $$case.gds without Ant.b_Metal2"; exit 1; }; \
	  echo "antenna_strict.py fails $$case.gds as expected: $$(grep '^FAIL' $(ANTENNA_CASES)/$$case.log)"; \
	done
	python3 scripts/antenna_strict.py $(ANTENNA_CASES)/diode_metal2.gds antenna_case $(ANTENNA_CASES)/diode_metal2 --threads 1

.PHONY: ci model-test bench early

model-test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/bench

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/3_place.odb -j $(NUM_THREADS)

# release 1.x's checks and the derivative's run side by side: the
# derivative's flow on CI_L8_THREADS of the cores and its bench on
# CI_L8_BENCH_THREADS
CI_L8_THREADS ?= 4
CI_L8_BENCH_THREADS ?= 3

ci:
	mkdir -p build/logs
	status=0; \
	$(MAKE) --no-print-directory ci-l8 NUM_THREADS=$(CI_L8_THREADS) L8_THREADS=$(CI_L8_THREADS) > build/logs/ci_l8.log 2>&1 & l8=$$!; \
	$(MAKE) --no-print-directory model-test bench ci-flow early antenna-strict-cases || status=1; \
	wait $$l8 || { status=1; echo "the derivative's CI checks failed"; }; \
	echo "--- the derivative's CI checks (build/logs/ci_l8.log)"; cat build/logs/ci_l8.log; \
	exit $$status
