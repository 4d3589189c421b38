POWER_DIR ?= build/power_gating
POWER_PYTHON := $(or $(PYTHON_EXE),python3)
POWER_DESIGN ?= $(DESIGN_JSON)

.PHONY: power-gating power-gating-bad

power-gating:
	$(POWER_PYTHON) scripts/power_gating.py $(POWER_DIR) --design $(POWER_DESIGN)

# each case patches a copy of rtl/, which the check must refuse with the case's message
power-gating-bad:
	for case in tests/cases/power_gating_bad/*.patch; do \
	  name=$$(basename $$case .patch); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  [ -n "$$expected" ] || { echo "$$case has no '# expect:' line"; exit 1; }; \
	  copy=$(POWER_DIR)/bad/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	  patch -s -p1 -d $$copy < $$case || { echo "$$case does not apply to rtl/"; exit 1; }; \
	  if $(POWER_PYTHON) scripts/power_gating.py $$copy --rtl $$copy/rtl --design $(POWER_DESIGN) > $$copy/check.log 2>&1; then \
	    echo "power_gating passed $$case, which must fail"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $$copy/check.log || \
	    { echo "power_gating failed $$case without '$$expected', see $$copy/check.log"; exit 1; }; \
	  echo "power_gating fails $$case as expected: $$(grep -m1 -F -- "$$expected" $$copy/check.log | sed 's/^ *//')"; \
	done
