# Misty-DC

SIGNOFF ?= signoff
CONFIG = signoff/misty_dc.toml
CONFIG_B = signoff/misty_dc_b.toml

include flow/Makefile

.PHONY: all model model-check bench mutants coverage early ci signoff clean

all: flow-place

# reference model and bench cases
model:
	python3 model/generate_cases.py
	python3 model/test_model.py

model-check:
	python3 model/test_model.py

# testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff-coverage

# constraints and taps on the placed databases
early: flow-ci
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff-early

# what CI runs on every landing
ci: model-check xcheck mutants
	$(MAKE) early REVISION=base
	$(MAKE) flow-ci REVISION=b
	$(MAKE) flow-check-bad REVISION=b

clean:
	rm -rf build/*

# own checks
.PHONY: xcheck idle-power

# four-state reset simulation of the RTL
xcheck:
	scripts/reset_xcheck.sh

# standard-cell idle power against full load; POWER_ODB and POWER_SPEF select the database
idle-power:
	scripts/idle_power.sh
