# Each check must fail on the broken inputs of tests/cases/checks
CHECK_CASES = $(sort $(wildcard tests/cases/checks/*.case))

.PHONY: checks-test

checks-test:
	python3 tests/checks/run_cases.py --make "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" \
	  --work $(BUILD)/checks/tests $(CHECK_CASES)
