# ============================================================================
# Makefile
# Build, test and release targets
# ============================================================================

SHELL      := /bin/bash
TOP        := gte_top
DEVICE     := --85k --package CABGA554 --speed 8
LPF        := constraints/gte_top.lpf
SOURCES    := $(shell grep -v '^\s*\(//\|#\|$$\)' rtl/design.f)
SEEDS      := 1 2 3 4
SEED       := 1
BUILD      := build

.PHONY: all test lint synth pack pnr pins model ooc release clean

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

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
$(BUILD)/synth/$(TOP).json: $(SOURCES) rtl/design.f
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/synth.log -p "read_slang -I rtl -f rtl/design.f --top $(TOP); \
	    synth_ecp5 -top $(TOP) -nowidelut -json $@; tee -o $(BUILD)/synth/stat.txt stat"

synth: $(BUILD)/synth/$(TOP).json

pack: $(BUILD)/synth/$(TOP).json $(LPF)
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only -l $(BUILD)/synth/pack.log

$(BUILD)/pnr/seed%/report.json: $(BUILD)/synth/$(TOP).json $(LPF)
	mkdir -p $(dir $@)
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer static --seed $* \
	    --textcfg $(dir $@)/$(TOP).config --report $@ --detailed-timing-report \
	    -l $(dir $@)/pnr.log
	ecppack --compress $(dir $@)/$(TOP).config $(dir $@)/$(TOP).bit

pnr: $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/report.json)
	python3 scripts/pnr_summary.py $(SEED) $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))

ooc:
	bash flow/ooc_all.sh

# ----------------------------------------------------------------------------
# Release: every result from committed files
# ----------------------------------------------------------------------------
release:
	$(MAKE) test
	$(MAKE) -j4 pnr
	$(MAKE) ooc

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tests $(BUILD)/ooc
