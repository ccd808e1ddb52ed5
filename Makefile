# ============================================================================
# Makefile  Build, test and sign-off targets of johnstone_iotlb
# ============================================================================

CONFIG      := signoff/johnstone_iotlb.toml
NUM_THREADS ?= 8
SIGNOFF     := signoff run $(CONFIG) -j $(NUM_THREADS)

export NUM_THREADS
export TMPDIR := /tmp

.PHONY: ci lint bench mutants coverage place early floorplan-check model cases equiv-miss-queue synth gds views outline-def-bad signoff clean

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Unused bits of packed fields and unconnected arbiter outputs are by design.
# Every other warning, a second driver among them, stops the build.
lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    --top-module johnstone_iotlb tb/lint/ICGx1_ASAP7_75t_R.sv tb/macros/*.v $(RTL_FILES)

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

cases:
	python3 model/make_cases.py

model:
	$(MAKE) -C model/murphi

# Miss queue change b7fb303, proofs and controls
equiv-miss-queue:
	python3 tests/cases/miss_queue_equiv/run.py --work build/checks/miss_queue_equiv

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
synth place:
	$(MAKE) -f flow/Makefile $@

early: place
	$(SIGNOFF) --early build/flow/place.odb --out build/signoff/early

floorplan-check: place
	$(MAKE) -f flow/Makefile -o place check

# ----------------------------------------------------------------------------
# Clock tree to GDS, hand-off views and the whole sign-off
# ----------------------------------------------------------------------------
# Without signal wires (detailed routing left out, flow/droute.tcl) finish
# writes no SPEF, and the implementation report uses placement estimates,
# which it names in its report.
FINAL_SPEF_SLOW := $(if $(wildcard build/flow/final_slow.spef),build/flow/final_slow.spef,placement)
FINAL_SPEF_FAST := $(if $(wildcard build/flow/final_fast.spef),build/flow/final_fast.spef,placement)

include scripts/checks.mk

gds:
	$(MAKE) -f flow/Makefile $@

views:
	$(MAKE) -f flow/Makefile views outline_def

# The outline DEF writer must stop on a pin section that misses a pin
outline-def-bad:
	@mkdir -p build
	@if python3 flow/outline_def.py tests/cases/outline_def/bad_pin_count.def build/outline_def_bad.def \
	        > build/outline_def_bad.log 2>&1; then \
	    echo "outline-def-bad: the writer passed a bad input"; exit 1; \
	elif grep -q "PINS declares 3 pins and holds 2" build/outline_def_bad.log; then \
	    echo "outline-def-bad: failed, as it must: $$(cat build/outline_def_bad.log)"; \
	else \
	    echo "outline-def-bad: failed without the expected line, see build/outline_def_bad.log"; exit 1; \
	fi

# Every result is rebuilt as needed, then signoff judges all of it and the
# project's own scripts run on the RTL and the final netlist. A failing step
# does not stop the others, and the target fails if any of them failed.
# The GDS is needed by sign-off; the hand-off views are built after it, so
# that a fault in them does not keep sign-off from running.
# RELEASE=1 applies the release bars, under which an open item fails. The
# release run compares its figures with the committed record and may not
# write one.
RELEASE ?=
# Each step stands on a line of its own: make -n runs every line that names
# $(MAKE), and sign-off must not run under it.
SIGNOFF_FAILED := build/signoff/failed-steps
signoff:
	$(MAKE) -f flow/Makefile gds
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) $(if $(RELEASE),--release,--record) --out build/signoff/johnstone_iotlb || echo signoff >> $(SIGNOFF_FAILED)
	$(MAKE) checks-rtl || echo checks-rtl >> $(SIGNOFF_FAILED)
	$(MAKE) checks-netlist || echo checks-netlist >> $(SIGNOFF_FAILED)
	$(MAKE) -f flow/Makefile views outline_def || echo views >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed steps: $$(cat $(SIGNOFF_FAILED))"; exit 1; fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# CI leaves the timing-driven round out of global placement (flow/place_global.tcl).
# make place and make signoff keep it.
ci: export TIMING_DRIVEN := 0
ci:
	bash .ci/steps.sh

clean:
	rm -rf build/flow build/signoff
