PORT_DIR ?= build/port_targets
PORT_DATABASE ?= $(FLOW_DIR)/6_final.odb
PORT_SPEF ?= $(FLOW_DIR)/6_final.spef
PORT_NETLIST ?= $(FLOW_DIR)/6_final.v
PORT_SYNTH_NETLIST ?= $(FLOW_DIR)/1_synth.v
PIN_ORDER ?= flow/$(DESIGN)/pin_order.txt
PORT_THREADS ?= 4

PORT_OPENROAD := openroad -no_init -exit -threads $(PORT_THREADS)
PORT_MACROS := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
PORT_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PORT_MACROS:%=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
PORT_TCL = PORT_DATABASE=$(PORT_DATABASE) PORT_SPEF=$(PORT_SPEF) PORT_SYNTH_NETLIST=$(PORT_SYNTH_NETLIST) \
  PORT_PIN_ORDER=$(PIN_ORDER) PORT_OUT=$(PORT_DIR) NUM_THREADS=$(PORT_THREADS) $(PORT_OPENROAD) scripts/port_targets.tcl
PORT_LATENCY = python3 scripts/passthrough_latency.py --top $(TOP) $(addprefix --liberty ,$(PORT_LIBERTY))

.PHONY: port-targets port-targets-bad

# both scripts run, so that every target is reported, and either one fails the run
port-targets:
	mkdir -p $(PORT_DIR)
	status=0; \
	$(PORT_TCL) > $(PORT_DIR)/port_targets.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |^\[ERROR|^Error' $(PORT_DIR)/port_targets.log || status=1; \
	$(PORT_LATENCY) $(PORT_NETLIST) --report $(PORT_DIR)/passthrough_latency.txt > $(PORT_DIR)/passthrough_latency.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(PORT_DIR)/passthrough_latency.log || { tail -5 $(PORT_DIR)/passthrough_latency.log; status=1; }; \
	exit $$status

port-targets-bad:
	mkdir -p $(PORT_DIR)/bad
	for bad in tests/cases/port_targets_bad/*.tcl tests/cases/port_targets_bad/*.py; do \
	  expected=$$(sed -n 's/^# expect: //p' $$bad); \
	  [ -n "$$expected" ] || { echo "$$bad has no '# expect:' line"; exit 1; }; \
	  log=$(PORT_DIR)/bad/$$(basename $$bad).log; \
	  if [[ $$bad == *.py ]]; then \
	    python3 $$bad $(PORT_NETLIST) $(PORT_DIR)/bad/netlist.v > $$log 2>&1 && \
	      $(PORT_LATENCY) $(PORT_DIR)/bad/netlist.v >> $$log 2>&1; \
	  else \
	    PORT_APPLY=$$bad $(PORT_TCL) > $$log 2>&1; \
	  fi && { echo "port targets passed $$bad, which must fail"; exit 1; }; \
	  grep -q -- "$$expected" $$log || { echo "port targets failed $$bad without '$$expected', see $$log"; exit 1; }; \
	  echo "port targets fail $$bad as expected: $$expected"; \
	done
