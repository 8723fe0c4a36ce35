SIGNOFF ?= signoff
CONFIG := signoff/sce.toml
PYTHON ?= python3
export BUILD := build

.PHONY: all test model cases bench mutants coverage xcheck early signoff lock clean

all: test

-include flow/flow.mk

# reference model
model:
	$(PYTHON) model/test_sce_model.py

cases:
	$(PYTHON) model/sce_cases.py

cases-check:
	$(PYTHON) model/sce_cases.py --check

# testbench and checks on the sources
lock:
	$(SIGNOFF) run $(CONFIG) --only lock --out $(BUILD)/signoff/lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only design,bench,coverage --out $(BUILD)/signoff/coverage

xcheck:
	bash scripts/xcheck.sh

# placed database against the constraints and taps
early: flow-place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED_ODB) --out $(BUILD)/signoff/early

# the project's checks, as run by CI on every landing
test:
	bash scripts/run_tests.sh

signoff:
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow
