# Guapore-QEC build

TOP := guapore_qec
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := build/signoff

.DEFAULT_GOAL := all

# a line with the time at each phase of a long run, such as make signoff
phase = @date -u +"make: %F %T UTC: $(1)"

include Makefile.flow
include Makefile.sim

.PHONY: all model-test cases unit bench function-ci own-checks check-own-pending-bad

all: final views

# the project's own checks beside sign-off, each also seen to fail on its bad input
OWN_CHECKS := model-test unit clock-report utilization check-clocks-bad check-floorplan check-floorplan-bad check-spares-bad check-captures-bad \
  scan-sim scan-sim-bad xsim xsim-netlist xsim-final check-views check-views-bad exceptions check-exceptions-bad check-recovery-bad check-power-bad check-unit-power-bad \
  reset-trees reset-trees-final check-reset-trees-bad check-own-pending-bad
PENDING ?= tb/pending

# Run every own check in turn, also after one has failed. A failure is let through only where the
# pending list has a row own:CHECK for it, and a listed check that passes fails, so the list stays true.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  listed=0; \
	  if [ -f $(PENDING) ] && grep -qE "^own:$$check[[:space:]]" $(PENDING); then listed=1; fi; \
	  if $(MAKE) --no-print-directory $$check; then \
	    if [ $$listed = 1 ]; then echo "own-checks: $$check passed, but the pending list still holds it"; status=1; fi; \
	  elif [ $$listed = 1 ]; then \
	    echo "own-checks: $$check failed, pending: $$(grep -E "^own:$$check[[:space:]]" $(PENDING) | head -1)"; \
	  else \
	    echo "own-checks: $$check FAILED"; status=1; \
	  fi; \
	done; \
	exit $$status
	$(call phase,own checks done)

# The runner must fail on a pending row for a check that passes and on a failing check with no row.
check-own-pending-bad:
	@mkdir -p build
	printf 'own:model-test listed although it passes\n' > build/pending_bad
	! $(MAKE) --no-print-directory own-checks OWN_CHECKS=model-test PENDING=build/pending_bad
	! $(MAKE) --no-print-directory own-checks OWN_CHECKS=no-such-check PENDING=build/pending_bad
	@echo "check-own-pending-bad: both bad inputs fail as expected"

# a whole sign-off run also runs the own checks
signoff: own-checks

# reference model and its vectors
model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

cases:
	python3 model/make_cases.py

# unit benches of the fabric, framer, ingress, FFT, estimator, fit, ramp and ring
unit:
	UNIT_BUILD=build/unit bash tb/unit/run.sh
	bash tb/unit/run_fft.sh build/unit/fft
	bash tb/unit/run_estfit.sh build/unit/estfit
	bash tb/unit/run_rampring.sh build/unit/rampring

# bench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# what CI runs on the sources
function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function
