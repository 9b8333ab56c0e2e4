# The hand-off Liberty models against flat timing of the final database

MODEL_CHECK_DIR ?= build/modelcheck
MODEL_CHECK_SOURCE ?= build/handoff/gmundena_rra_slow.lib
MODEL_CHECK_THREADS ?= 8

# Both corners, each its own run; both run before the target fails
model-check:
	@mkdir -p $(MODEL_CHECK_DIR); failed=0; \
	for corner in slow fast; do \
	  TIMING_CORNER=$$corner taskset -c $(SIGNOFF_CPUS) openroad -exit -no_splash -threads $(MODEL_CHECK_THREADS) \
	    scripts/model_check.tcl > $(MODEL_CHECK_DIR)/model_check_$$corner.txt 2>&1 || failed=1; \
	  tail -n 1 $(MODEL_CHECK_DIR)/model_check_$$corner.txt; \
	done; \
	test $$failed = 0

# A slow model whose out_tdata[0] clock-to-output is 30 ps late must fail on
# that port's setup, and on no other port. A pass, a crash or any other
# failure fails the target.
model-check-bad:
	@mkdir -p $(MODEL_CHECK_DIR)
	python3 tests/cases/model_spoiled_bad.py $(MODEL_CHECK_SOURCE) $(MODEL_CHECK_DIR)/gmundena_rra_slow_spoiled.lib
	@log=$(MODEL_CHECK_DIR)/model-check-bad.log; \
	MODEL_LIB=$(MODEL_CHECK_DIR)/gmundena_rra_slow_spoiled.lib TIMING_CORNER=slow \
	  openroad -exit -no_splash -threads $(MODEL_CHECK_THREADS) scripts/model_check.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|model_check:|Error)" $$log; \
	if [ $$status -eq 0 ]; then \
	  echo "model-check-bad: the spoiled model passed"; exit 1; \
	elif ! tail -n 1 $$log | grep -q "^model_check: FAIL$$" || ! grep -q "^FAIL out_tdata\[0\] setup " $$log \
	    || grep "^FAIL" $$log | grep -qv "^FAIL out_tdata\[0\] "; then \
	  echo "model-check-bad: the run did not fail for the expected reason ($$log)"; exit 1; \
	else \
	  echo "model-check-bad: the spoiled model failed, as it must"; \
	fi

.PHONY: model-check model-check-bad
