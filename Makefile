# Guapore-QEC build

TOP := guapore_qec
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := build/signoff

.DEFAULT_GOAL := all

include Makefile.flow
include Makefile.sim

.PHONY: all model-test cases bench function-ci signoff-function

all: final

# reference model and its vectors
model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

cases:
	python3 model/make_cases.py

# bench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# what CI runs on the sources
function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function
