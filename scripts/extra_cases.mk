# the bench on the case files that the command's twelve runs leave out, and
# the RTL changes that it must fail on
EXTRA_DIR ?= build/extra_cases
EXTRA_PYTHON := $(or $(PYTHON_EXE),python3)
EXTRA_DESIGN ?= $(DESIGN_JSON)

.PHONY: extra-cases extra-cases-bad

extra-cases:
	$(EXTRA_PYTHON) scripts/extra_cases.py $(EXTRA_DIR) --design $(EXTRA_DESIGN)

extra-cases-bad:
	for case in tests/cases/extra_cases_bad/*.patch; do \
	  name=$$(basename $$case .patch); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  [ -n "$$expected" ] || { echo "$$case has no '# expect:' line"; exit 1; }; \
	  copy=$(EXTRA_DIR)/bad/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	  patch -s -p1 -d $$copy < $$case || { echo "$$case does not apply to rtl/"; exit 1; }; \
	  if $(EXTRA_PYTHON) scripts/extra_cases.py $$copy --rtl $$copy/rtl --design $(EXTRA_DESIGN) > $$copy/check.log 2>&1; then \
	    echo "extra_cases passed $$case, which must fail"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $$copy/check.log || \
	    { echo "extra_cases failed $$case without '$$expected', see $$copy/check.log"; exit 1; }; \
	  echo "extra_cases fails $$case as expected: $$(grep -m1 -F -- "$$expected" $$copy/check.log)"; \
	done
