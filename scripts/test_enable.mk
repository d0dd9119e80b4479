# CLOCK GATE TEST ENABLES
# With scan_en high every clock gate of both domains must pass its clock. The
# self-test ties the scan_en term of each domain's test enable to 0 in a copy
# of the RTL, and the check must then fail on that domain's gates.
TEST_ENABLE_OUT ?= build/checks/test_enable
TEST_ENABLE_JOBS ?= 4

.PHONY: test-enable selftest-test-enable

test-enable:
	CHECK_JOBS=$(TEST_ENABLE_JOBS) CHECK_OUT=$(TEST_ENABLE_OUT) bash scripts/test_enable_check.sh

selftest-test-enable:
	CHECK_JOBS=$(TEST_ENABLE_JOBS) CHECK_OUT=$(TEST_ENABLE_OUT) bash scripts/test_enable_check.sh --selftest
