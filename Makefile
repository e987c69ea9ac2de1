# ============================================================================
# Makefile
# Build, test and release targets
# ============================================================================

SHELL      := /bin/bash
TOP        := gte_top
DEVICE     := --85k --package CABGA554 --speed 8
LPF        := constraints/gte_top.lpf
SEEDS      := 1 2 3 4
# Seed 4 cannot be legalised by the static placer at 94.0 % fill (run 29), so
# the committed seed is 2, one of the two seeds that place.
SEED       := 2
BUILD      := build

.PHONY: all test lint synth pack pnr pins model ooc coverage netlist-smoke long release clean

all: test

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
test:
	python3 scripts/run_tests.py

lint:
	bash tests/checks/lint.sh

pins:
	python3 scripts/gen_pins.py
	python3 scripts/check_pins.py constraints/pins.tsv

model:
	$(MAKE) -C model all

coverage:
	bash flow/coverage.sh $(COVERAGE_FOLDERS)

netlist-smoke:
	bash flow/netlist.sh

long:
	python3 scripts/long_runs.py $(LONG_ARGS)

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
synth:
	bash flow/synth.sh

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pack-only \
	    -l $(BUILD)/synth/pack.log > /dev/null

pnr-seed%: synth
	bash flow/pnr.sh $*

pnr: $(foreach s,$(SEEDS),pnr-seed$(s))
	python3 scripts/pnr_summary.py --committed $(SEED) $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))

ooc:
	bash flow/ooc_all.sh

# ----------------------------------------------------------------------------
# Release: every result from committed files
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one failed, unless it needs that one's
# result. The last line judges them all and fails on any failed or skipped step.
# The netlist smoke test, the full-length runs and coverage share the machine
# with place and route, which takes one core a seed, to keep the release under
# two hours.
STEP          := bash flow/release_step.sh
RELEASE_STEPS := clean_start lint test synth netlist_smoke long coverage pnr pnr_summary pack xcheck

release:
	rm -rf $(BUILD)/release
	$(STEP) clean_start -- bash flow/clean_start.sh
	$(STEP) lint -- bash tests/checks/lint.sh
	$(STEP) test -- python3 scripts/run_tests.py
	$(STEP) synth -- bash flow/synth.sh
	$(STEP) netlist_smoke --needs synth -- bash flow/netlist.sh & \
	$(STEP) long -- python3 scripts/long_runs.py & \
	$(STEP) coverage -- env JOBS=4 bash flow/coverage.sh & \
	$(STEP) pnr --needs synth -- bash -c 'for s in $(SEEDS); do bash flow/pnr.sh $$s & done; wait'; \
	wait
	$(STEP) pnr_summary --needs pnr -- python3 scripts/pnr_summary.py --committed $(SEED) \
	    $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))
	$(STEP) pack --needs pnr -- bash -c 'grep -qx 0 $(BUILD)/pnr/seed$(SEED)/ecppack.rc && test -s $(BUILD)/pnr/seed$(SEED)/gte_top.bit'
	$(STEP) xcheck -- python3 scripts/run_tests.py --only '^top/xcheck\.icarus$$'
	python3 scripts/release_summary.py $(BUILD)/release/steps.tsv $(RELEASE_STEPS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tests $(BUILD)/ooc
