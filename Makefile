DESIGN ?= nalanda_cpl
FLOW_DIR ?= build/flow
NUM_THREADS ?= 8
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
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

SETUP := flow/kit.tcl flow/common.tcl flow/$(DESIGN)/setup.tcl
SDC := $(wildcard constraints/$(DESIGN).*.sdc)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null | head -1)
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)

.PHONY: all synth synth-count floorplan place cts groute route eco final ci-flow ci-checks \
        check-floorplan check-floorplan-bad clean FORCE

all: final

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
	@$(STAMP) $@ $(DESIGN_FILES) flow/synth.tcl flow/unit_count.py flow/kit.tcl flow/$(DESIGN)/setup.tcl -- "$(PARAMS)" "$(YOSYS_VERSION)"

$(LANES_PACKAGE): rtl/cpl_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )[0-9]+/\1$(LANES)/' $< > $@
	grep -q 'parameter int LANES = $(LANES);' $@

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth
	FLOW_OUT=$(FLOW_DIR) FLOW_FILES="$(DESIGN_FILES)" FLOW_PARAMS="$(PARAMS)" $(RUN) 1_synth yosys -c flow/synth.tcl
	python3 flow/unit_count.py $(FLOW_DIR)/reports/synth_stat_units.json $(FLOW_DIR)/reports/synth_cells_by_unit.txt \
	  $(DESIGN) $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib > /dev/null

$(STAMPS)/floorplan: FORCE | $(FLOW_DIR)/1_synth.v
	@$(STAMP) $@ $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/$(DESIGN)/outline.tcl \
	  flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/$(DESIGN)/pin_order.txt $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)"

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(RUN) 2_floorplan $(OPENROAD) flow/floorplan.tcl

$(STAMPS)/place: FORCE | $(FLOW_DIR)/2_floorplan.odb
	@$(STAMP) $@ $(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)"

$(FLOW_DIR)/3_place.odb: $(STAMPS)/place
	$(RUN) 3_place $(OPENROAD) flow/place.tcl

$(STAMPS)/cts: FORCE | $(FLOW_DIR)/3_place.odb
	@$(STAMP) $@ $(FLOW_DIR)/3_place.odb flow/cts.tcl $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)"

$(FLOW_DIR)/4_cts.odb: $(STAMPS)/cts
	$(RUN) 4_cts $(OPENROAD) flow/cts.tcl

$(STAMPS)/groute: FORCE | $(FLOW_DIR)/4_cts.odb
	@$(STAMP) $@ $(FLOW_DIR)/4_cts.odb flow/groute.tcl $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)"

$(FLOW_DIR)/5_groute.odb: $(STAMPS)/groute
	$(RUN) 5_groute $(OPENROAD) flow/groute.tcl

$(STAMPS)/route: FORCE | $(FLOW_DIR)/5_groute.odb
	@$(STAMP) $@ $(FLOW_DIR)/5_groute.odb flow/route.tcl $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)"

$(FLOW_DIR)/5_route.odb: $(STAMPS)/route
	$(RUN) 5_route $(OPENROAD) flow/route.tcl

$(STAMPS)/eco: FORCE | $(FLOW_DIR)/5_route.odb
	@$(STAMP) $@ $(FLOW_DIR)/5_route.odb flow/extract.tcl flow/$(DESIGN)/eco_extract.tcl flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/eco_guides.tcl flow/$(DESIGN)/eco_route.tcl $(SETUP) $(SDC) -- "$(OPENROAD_VERSION)" "$(ECO_PASSES)" "$(ECO_RIP_ROUNDS)"

$(FLOW_DIR)/5_eco.odb: $(STAMPS)/eco
	for pass in $$(seq 1 $(ECO_PASSES)); do \
	  export ECO_PASS=$$pass; \
	  $(RUN) 5_eco_extract_$$pass $(OPENROAD) flow/$(DESIGN)/eco_extract.tcl || exit 1; \
	  $(RUN) 5_eco_$$pass $(OPENROAD) flow/$(DESIGN)/eco.tcl || exit 1; \
	  $(RUN) 5_eco_guides_$$pass $(OPENROAD) flow/$(DESIGN)/eco_guides.tcl || exit 1; \
	  $(RUN) 5_eco_route_$$pass $(OPENROAD) flow/$(DESIGN)/eco_route.tcl || exit 1; \
	  for round in $$(seq 1 $(ECO_RIP_ROUNDS)); do \
	    read markers antennas unrouted < $(FLOW_DIR)/5_eco.state; \
	    [ "$$markers" -gt 0 ] || [ "$$antennas" -gt 0 ] || [ "$$unrouted" -gt 0 ] || break; \
	    ECO_RIP=$$round $(RUN) 5_eco_rip_$$pass.$$round $(OPENROAD) flow/$(DESIGN)/eco_guides.tcl || exit 1; \
	    $(RUN) 5_eco_route_$$pass.$$round $(OPENROAD) flow/$(DESIGN)/eco_route.tcl || exit 1; \
	  done; \
	done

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
include scripts/gate_checks.mk scripts/port_targets.mk scripts/power_gating.mk

OWN_CHECKS := scan-shift scan-shift-bad four-state four-state-bad port-targets port-targets-bad \
  power-gating power-gating-bad

.PHONY: signoff own-checks

own-checks: $(OWN_CHECKS)

# every check runs, whatever an earlier one gave, and any failure fails the
# target. RELEASE=1 applies the release bars, under which nothing may be open
# and the figures are compared with runs/signoff.csv. The command refuses to
# record in a release run, so the two are refused here before the flow starts
ifeq ($(filter 1,$(RECORD))$(filter 1,$(RELEASE)),11)
$(error RECORD=1 and RELEASE=1 exclude each other: a release run compares its figures with runs/signoff.csv, which a run of its own records)
endif
signoff: final
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --out build/signoff/$(DESIGN) \
	  $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# hand-off views of the final database: GDS, abstract LEF, Liberty at the slow
# and fast corners, netlist, extracted parasitics at both corners, the SDC of
# each mode and the pin order. The Liberty views are written one corner to a
# session and the sessions one after another: of four view sessions started
# side by side here once, the fast one wrote the slow corner's delays (three
# repeats side by side did not, and the cause was not found), and the check
# refuses such a view
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK = python3 scripts/handoff_check.py --top $(DESIGN) --pin-order flow/$(DESIGN)/pin_order.txt \
  --def $(FLOW_DIR)/6_final.def

.PHONY: handoff handoff-views handoff-check handoff-accept handoff-bad

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check handoff-bad

# the Liberty sessions run one after another, never side by side
handoff-views: $(FLOW_DIR)/6_final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	VIEW=lef VIEW_OUT=$(HANDOFF_DIR) $(RUN) 7_view_lef $(OPENROAD) flow/views.tcl
	python3 flow/lef_antenna.py $(FLOW_DIR)/reports/handoff_abstract.lef $(FLOW_DIR)/reports/handoff_ports.txt \
	  $(HANDOFF_DIR)/$(DESIGN).lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	for mode in func shift; do for corner in slow fast; do \
	  VIEW=lib VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_OUT=$(HANDOFF_DIR) \
	    $(RUN) 7_view_lib_$${mode}_$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done; done
	for mode in func shift; do \
	  VIEW=sdc VIEW_MODE=$$mode VIEW_OUT=$(HANDOFF_DIR) $(RUN) 7_view_sdc_$$mode $(OPENROAD) flow/views.tcl || exit 1; \
	done
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/$(DESIGN).v
	for corner in slow fast; do cp $(FLOW_DIR)/6_final.$$corner.spef $(HANDOFF_DIR)/$(DESIGN).$$corner.spef; done
	cp flow/$(DESIGN)/pin_order.txt $(HANDOFF_DIR)/pin_order.txt
	$(call handoff_sums,$(HANDOFF_DIR))

handoff_sums = cd $(1) && rm -f SHA256SUMS && sha256sum $$(ls | grep -vx SHA256SUMS) > SHA256SUMS.new && \
  mv SHA256SUMS.new SHA256SUMS

# a top built from the views of a folder alone, routed once and timed in
# each mode at each corner, with its work files next to the folder
handoff_accept = status=0; work=$(1).work; rm -rf $$work; mkdir -p $$work; \
  export HANDOFF_DIR=$(1) HANDOFF_TOP=$(DESIGN) ACCEPT_DIR=$$work; \
  ACCEPT_STEP=route $(OPENROAD) scripts/handoff_accept.tcl 2>&1 | tee $$work/route.log | grep -E '^(PASS|FAIL) ' || status=1; \
  for mode in func shift; do for corner in slow fast; do \
    ACCEPT_STEP=time ACCEPT_MODE=$$mode ACCEPT_CORNER=$$corner $(OPENROAD) scripts/handoff_accept.tcl 2>&1 | \
      tee $$work/time_$${mode}_$$corner.log | grep -E '^(PASS|FAIL) ' || status=1; \
  done; done; \
  [ $$status -eq 0 ]

# the views against one another, read back, and accepted by a top: any of
# the three fails the folder
handoff_verify = status=0; $(HANDOFF_CHECK) $(1) || status=1; \
  HANDOFF_DIR=$(1) HANDOFF_TOP=$(DESIGN) openroad -no_init -exit scripts/handoff_read.tcl 2>&1 | grep -E '^(PASS|FAIL) ' || status=1; \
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

# verification and continuous integration
.PHONY: ci model-test bench early

model-test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/bench

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/3_place.odb -j $(NUM_THREADS)

ci: model-test bench ci-flow early
