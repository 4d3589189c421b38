# gate-level checks

GATE_NETLIST ?= $(FLOW_DIR)/6_final.v
GATE_DIR ?= build/scan_check
GATE_PYTHON := $(or $(PYTHON_EXE),python3)

# the flow's stitching report describes only a netlist of the same flow folder
GATE_STITCHED := $(if $(filter $(FLOW_DIR)/%,$(GATE_NETLIST)),--flow-report $(FLOW_DIR)/reports/scan_chains.txt)

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

scan-shift:
	$(GATE_PYTHON) scripts/scan_shift.py $(GATE_NETLIST) $(GATE_DIR)/shift $(GATE_STITCHED)

four-state:
	$(GATE_PYTHON) scripts/four_state.py $(GATE_NETLIST) $(GATE_DIR)/four_state

# each case writes a broken copy of the netlist, which the check must refuse with the case's message
define gate_bad_cases
	mkdir -p $(GATE_DIR)/$(1)
	for case in tests/cases/$(1)/*.py; do \
	  name=$$(basename $$case .py); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  [ -n "$$expected" ] || { echo "$$case has no '# expect:' line"; exit 1; }; \
	  $(GATE_PYTHON) $$case $(GATE_NETLIST) $(GATE_DIR)/$(1)/$$name.v; \
	  if $(GATE_PYTHON) scripts/$(2).py $(GATE_DIR)/$(1)/$$name.v $(GATE_DIR)/$(1)/$$name \
	      > $(GATE_DIR)/$(1)/$$name.log 2>&1; then \
	    echo "$(2) passed $$case, which must fail"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $(GATE_DIR)/$(1)/$$name.log || \
	    { echo "$(2) failed $$case without '$$expected', see $(GATE_DIR)/$(1)/$$name.log"; exit 1; }; \
	  echo "$(2) fails $$case as expected: $$(grep -m1 -F -- "$$expected" $(GATE_DIR)/$(1)/$$name.log)"; \
	done
endef

scan-shift-bad:
	$(call gate_bad_cases,scan_bad,scan_shift)

four-state-bad:
	$(call gate_bad_cases,four_state_bad,four_state)
