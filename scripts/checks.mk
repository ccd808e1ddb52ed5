# ============================================================================
# checks.mk  Own checks of scan, reset, hit latency and implementation
# ============================================================================
CHECKS          := build/checks
CHECKS_DEV      := build/checks_dev
CHECKS_THREADS  ?= 3
CHECKS_PYTHON   ?= python3

FINAL_NETLIST   ?= build/flow/final.v
FINAL_ODB       ?= build/flow/final.odb
FINAL_SPEF      ?= build/flow/final.spef
FINAL_SPEF_SLOW ?= $(FINAL_SPEF)
FINAL_SPEF_FAST ?= $(FINAL_SPEF)
STITCH_REPORT   ?= build/flow/reports/scan_chains.txt
PLACED_ODB      ?= build/flow/place.odb
CHECKS_RUN      ?= commit $(shell git rev-parse --short HEAD 2>/dev/null), build $(abspath build/flow)

.PHONY: checks-rtl checks-netlist checks-placed checks-bad checks-model-bad

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
checks-rtl:
	@status=0; \
	$(CHECKS_PYTHON) scripts/reset_unknown.py --design rtl \
	    --work $(CHECKS)/reset_rtl --report $(CHECKS)/reset_unknown_rtl.txt || status=1; \
	$(CHECKS_PYTHON) scripts/hit_latency.py --design rtl --threads $(CHECKS_THREADS) --run "$(CHECKS_RUN)" \
	    --work $(CHECKS)/latency_rtl --report $(CHECKS)/hit_latency_rtl.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Netlist and database
# ----------------------------------------------------------------------------
# Arguments: output folder, netlist, database, slow SPEF, fast SPEF
define netlist_checks
	@status=0; \
	$(CHECKS_PYTHON) scripts/scan_flush.py --netlist $(2) --stitch-report $(STITCH_REPORT) \
	    --work $(1)/flush --report $(1)/scan_flush.txt || status=1; \
	$(CHECKS_PYTHON) scripts/reset_unknown.py --design netlist --netlist $(2) \
	    --work $(1)/reset_netlist --report $(1)/reset_unknown_netlist.txt || status=1; \
	$(CHECKS_PYTHON) scripts/hit_latency.py --design netlist --netlist $(2) --threads $(CHECKS_THREADS) --run "$(CHECKS_RUN)" \
	    --work $(1)/latency_netlist --report $(1)/hit_latency_netlist.txt || status=1; \
	$(CHECKS_PYTHON) scripts/implementation_report.py --odb $(3) --spef-slow $(4) --spef-fast $(5) \
	    --parallel $(if $(filter 1,$(CHECKS_THREADS)),1,2) \
	    --work $(1)/implementation --report $(1)/implementation.txt || status=1; \
	exit $$status
endef

checks-netlist:
	$(call netlist_checks,$(CHECKS),$(FINAL_NETLIST),$(FINAL_ODB),$(FINAL_SPEF_SLOW),$(FINAL_SPEF_FAST))

# The placed database has no clock tree and no extraction, so its clock
# figures are development figures with placement parasitics.
checks-placed:
	@mkdir -p $(CHECKS_DEV)
	CHECKS_ODB=$(PLACED_ODB) CHECKS_NETLIST=$(CHECKS_DEV)/place.v \
	    openroad -no_init -threads 1 -exit scripts/write_netlist.tcl > $(CHECKS_DEV)/write_netlist.log 2>&1
	$(call netlist_checks,$(CHECKS_DEV),$(CHECKS_DEV)/place.v,$(PLACED_ODB),placement,placement)

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail its script
# ----------------------------------------------------------------------------
checks-bad:
	CHECKS_DEV=$(CHECKS_DEV) PLACED_ODB=$(PLACED_ODB) STITCH_REPORT=$(STITCH_REPORT) \
	    CHECKS_PYTHON=$(CHECKS_PYTHON) bash scripts/bad_inputs.sh

# ----------------------------------------------------------------------------
# Hand-off timing model
# ----------------------------------------------------------------------------
# A spoiled copy of the slow model must fail the comparison with the flat
# block on each of its faults, and the two faults at one table point each
# only at the point of comparison that reads them. The fifth fault leaves one
# output without a bound at twice its load, and that point must fail too.
MODEL_BUILD ?= build/flow
MODEL_VTS   ?= L R SL
MODEL_SPEF  := $(if $(wildcard $(MODEL_BUILD)/final_slow.spef),$(MODEL_BUILD)/final_slow.spef,placement)
MODEL_FAILS := '^axi_awaddr\[2\] +input +setup +sdc .* FAIL$$' '^dma0_rsp_valid +output +setup +sdc .* FAIL$$' \
               '^axi_rvalid +output +setup +load_above .* FAIL$$' '^axi_wdata\[3\] +input +setup +slew_5 .* FAIL$$' \
               '^dma1_rsp_data\[55\] +output +setup +load_double .* no bound +FAIL$$'
MODEL_PASSES := '^axi_rvalid +output +setup +sdc .* ok$$' '^axi_wdata\[3\] +input +setup +sdc .* ok$$' \
                '^dma1_rsp_data\[55\] +output +setup +load_above .* ok$$'

checks-model-bad:
	@mkdir -p $(CHECKS_DEV)
	$(CHECKS_PYTHON) tests/cases/views_spoiled_model.py $(MODEL_BUILD)/views/johnstone_iotlb_slow.lib \
	    $(CHECKS_DEV)/spoiled_four.lib
	$(CHECKS_PYTHON) tests/cases/model_check_no_bound.py $(CHECKS_DEV)/spoiled_four.lib $(CHECKS_DEV)/spoiled_slow.lib
	@if KIT_DIR=$(MODEL_BUILD)/kit FLOW_VTS="$(MODEL_VTS)" \
	        $(CHECKS_PYTHON) scripts/model_check.py --corner slow --odb $(MODEL_BUILD)/final.odb \
	        --spef $(MODEL_SPEF) --model $(CHECKS_DEV)/spoiled_slow.lib \
	        --early $(MODEL_BUILD)/views/johnstone_iotlb_slow_early.lib \
	        --netlist $(MODEL_BUILD)/views/johnstone_iotlb_logic.v --threads $(CHECKS_THREADS) \
	        --work $(CHECKS_DEV)/bad_model --report $(CHECKS_DEV)/bad_model.txt > $(CHECKS_DEV)/bad_model.log 2>&1; then \
	    echo "model check: passed a spoiled model"; exit 1; \
	fi; \
	for pattern in $(MODEL_FAILS) $(MODEL_PASSES); do \
	    grep -Eq "$$pattern" $(CHECKS_DEV)/bad_model.txt || { echo "model check: no line /$$pattern/, see $(CHECKS_DEV)/bad_model.txt"; exit 1; }; \
	    echo "model check: as it must: $$(grep -Em1 "$$pattern" $(CHECKS_DEV)/bad_model.txt)"; \
	done

# ----------------------------------------------------------------------------
# ECO routing stage on a routed chain with a short
# ----------------------------------------------------------------------------
.PHONY: eco-route-bad

eco-route-bad:
	bash tests/cases/eco_route_fail/run.sh $(CHECKS_DEV)/eco_route_fail
