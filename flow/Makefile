# ============================================================================
# Makefile  Implementation stages of johnstone_iotlb through placement
# ============================================================================
ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD       ?= build/flow
BUILD_DIR   := $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD))
REPORTS     := $(BUILD_DIR)/reports
STAMPS      := $(BUILD_DIR)/stamps
KIT_DIR     := $(BUILD_DIR)/kit
PLATFORM    := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE  ?= python3

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
NUM_THREADS     ?= 8
CLOCK_PERIOD    ?= 889
TRACKER_ENTRIES ?=
SYNTH_VTS       ?= L
FLOW_VTS        ?= L R SL
UTILIZATION     ?= 47
PLACE_DENSITY   ?= 0.50
TIMING_DRIVEN   ?= 1
REPAIR_TNS      ?= 20
MAX_SLVT_PCT    ?= 25
SETUP_REPAIR_PASSES ?=
HOLD_MARGIN     ?= 5
ROUTE_SETUP_MARGIN ?= 20
# Hold margin at global route: 15 ps (the SS hold loss of corr-01) gave
# 5,494 endpoints, and repair_timing -hold had not finished one iteration
# after 53 minutes in signoff-03. 8 ps covers the FF hold loss of signoff-02
# from route to finish (-8.2 ps); the rest is repaired on extracted wires
# in the eco stage.
ROUTE_HOLD_MARGIN ?= 8
SLEW_MARGIN     ?= 10
CAP_MARGIN      ?= 10
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 3
# The router runs alone on the machine: 12 threads took 35.2 GB in the
# eco_route stage of signoff-03, against 32.3 GB at 8 threads in droute.
DRT_THREADS     ?= 12
DRT_ROUNDS      ?= 63
# Router sessions after the first in the eco_route stage, each on the nets
# that the previous session's markers name (flow/eco_route.tcl).
ECO_RIPUP_ROUNDS ?= 3
ECO_DRT_THREADS ?= 12
DRT_GCELL       ?= 1140

RTL_FILES ?= $(shell cd $(ROOT) && python3 -c 'import json, os, glob; \
    print(" ".join(json.load(open("design.json"))["files"]) if os.path.isfile("design.json") \
    else " ".join(sorted(glob.glob("rtl/*.sv"))))')

export FLOW_HOME KIT_DIR NUM_THREADS CLOCK_PERIOD TRACKER_ENTRIES SYNTH_VTS FLOW_VTS \
       UTILIZATION PLACE_DENSITY TIMING_DRIVEN REPAIR_TNS MAX_SLVT_PCT RTL_FILES SETUP_REPAIR_PASSES HOLD_MARGIN \
       ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN DRT_THREADS DRT_ROUNDS DRT_GCELL ECO_RIPUP_ROUNDS ECO_DRT_THREADS
export BUILD := $(BUILD_DIR)
export REPORTS
export TMPDIR := /tmp

STAGE      = cd $(ROOT) && python3 flow/stamp.py --stage $@ --stamp $(STAMPS)/$@ --log $(REPORTS)/$@.log
OPENROAD   = openroad -no_init -threads $(NUM_THREADS) -exit
ODB_PYTHON = openroad -python -threads $(NUM_THREADS) -exit
SDC_FILES  = constraints/func.sdc constraints/shift.sdc constraints/common.tcl

.PHONY: all kit synth floorplan scan pdn place_global stitch place check clean

all: place check

# ----------------------------------------------------------------------------
# Run-time copy of the slow-corner Liberty, unpacked for Yosys and ABC
# ----------------------------------------------------------------------------
KIT_LIBS = $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
           $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28,$(PLATFORM)/lib/NLDM/$(macro).lib)

kit:
	@$(STAGE) --inputs $(KIT_LIBS) --outputs $(KIT_DIR)/fakeram_256x64.lib -- \
	    sh -c 'mkdir -p $(KIT_DIR) && for lib in $(KIT_LIBS); do \
	        name=$$(basename $$lib .gz); \
	        case $$lib in *.gz) gunzip -c $$lib > $(KIT_DIR)/$$name ;; *) cp $$lib $(KIT_DIR)/$$name ;; esac || exit 1; \
	    done'

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: kit
	@$(STAGE) --inputs $(RTL_FILES) flow/synth.tcl $(KIT_DIR)/fakeram_256x64.lib \
	    --settings "$(CLOCK_PERIOD) $(TRACKER_ENTRIES) $(SYNTH_VTS)" \
	    --outputs $(BUILD_DIR)/synth.v -- yosys -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(REPORTS)/synth_stat.txt | awk '{print "synth: " $$1 " cells"}'

floorplan: synth
	@$(STAGE) --inputs $(BUILD_DIR)/synth.v flow/floorplan.py flow/kit.tcl \
	    --settings "$(UTILIZATION) $(FLOW_VTS)" \
	    --outputs $(BUILD_DIR)/floorplan.odb -- $(ODB_PYTHON) flow/floorplan.py

scan: floorplan
	@$(STAGE) --inputs $(BUILD_DIR)/floorplan.odb flow/scan.py \
	    --outputs $(BUILD_DIR)/scan.odb -- \
	    $(ODB_PYTHON) flow/scan.py swap $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/scan.odb

pdn: scan
	@$(STAGE) --inputs $(BUILD_DIR)/scan.odb flow/pdn.tcl flow/kit.tcl flow/checks.tcl \
	    --outputs $(BUILD_DIR)/pdn.odb -- $(OPENROAD) flow/pdn.tcl

place_global: pdn
	@$(STAGE) --inputs $(BUILD_DIR)/pdn.odb flow/place_global.tcl flow/kit.tcl flow/checks.tcl $(SDC_FILES) \
	    --settings "$(PLACE_DENSITY) $(FLOW_VTS) $(TIMING_DRIVEN)" \
	    --outputs $(BUILD_DIR)/place_global.odb -- $(OPENROAD) flow/place_global.tcl

stitch: place_global
	@$(STAGE) --inputs $(BUILD_DIR)/place_global.odb flow/scan.py \
	    --outputs $(BUILD_DIR)/stitched.odb -- \
	    $(ODB_PYTHON) flow/scan.py stitch $(BUILD_DIR)/place_global.odb $(BUILD_DIR)/stitched.odb

place: stitch
	@$(STAGE) --inputs $(BUILD_DIR)/stitched.odb flow/place.tcl flow/kit.tcl flow/checks.tcl flow/picture.py $(SDC_FILES) \
	    --settings "$(FLOW_VTS) $(REPAIR_TNS) $(MAX_SLVT_PCT)" \
	    --outputs $(BUILD_DIR)/place.odb -- \
	    sh -c '$(OPENROAD) flow/place.tcl && $(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/place.def $(REPORTS)/place.png'
	@sed -n '/^timing/,/^$$/p' $(REPORTS)/place_summary.txt

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed database
# ----------------------------------------------------------------------------
check: place
	cd $(ROOT) && $(ODB_PYTHON) flow/check_floorplan.py $(BUILD_DIR)/place.odb

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off
# ----------------------------------------------------------------------------
.PHONY: tree macro_clocks restitch cts route droute eco eco_route eco2 eco_route2 eco3 eco_route3 eco_fix eco_route_fix finish gds outline_def picture views signoff-flow

TIMED     = /usr/bin/time -f "stage time %e s, peak memory %M kB"
LATE_TCL  = flow/kit.tcl flow/checks.tcl flow/corners.tcl flow/clocks.tcl $(SDC_FILES)
VIEWS_DIR = $(BUILD_DIR)/views

tree: place
	@$(STAGE) --inputs $(BUILD_DIR)/place.odb flow/tree.tcl $(LATE_TCL) \
	    --settings "$(FLOW_VTS)" \
	    --outputs $(BUILD_DIR)/tree.odb -- $(TIMED) $(OPENROAD) flow/tree.tcl
	@sed -n '/^clock structure/,$$p' $(REPORTS)/tree_summary.txt

macro_clocks: tree
	@$(STAGE) --inputs $(BUILD_DIR)/tree.odb flow/macro_clocks.tcl $(LATE_TCL) \
	    --settings "$(FLOW_VTS) $(ROUTE_SETUP_MARGIN)" \
	    --outputs $(BUILD_DIR)/macro_clocks.odb -- $(TIMED) $(OPENROAD) flow/macro_clocks.tcl
	@sed -n '/^macro clocks/,/^$$/p' $(REPORTS)/macro_clocks_summary.txt

restitch: macro_clocks
	@$(STAGE) --inputs $(BUILD_DIR)/macro_clocks.odb flow/restitch.py $(wildcard $(KIT_DIR)/asap7sc7p5t_*.lib) \
	    --outputs $(BUILD_DIR)/restitched.odb -- \
	    $(ODB_PYTHON) flow/restitch.py $(BUILD_DIR)/macro_clocks.odb $(BUILD_DIR)/restitched.odb
	@cat $(REPORTS)/scan_restitch.txt

cts: restitch
	@$(STAGE) --inputs $(BUILD_DIR)/restitched.odb flow/cts.tcl $(LATE_TCL) \
	    --settings "$(FLOW_VTS) $(SETUP_REPAIR_PASSES) $(HOLD_MARGIN) $(REPAIR_TNS)" \
	    --outputs $(BUILD_DIR)/cts.odb -- $(TIMED) $(OPENROAD) flow/cts.tcl
	@sed -n '/^timing/,/^$$/p' $(REPORTS)/cts_summary.txt

route: cts
	@$(STAGE) --inputs $(BUILD_DIR)/cts.odb flow/route.tcl $(LATE_TCL) \
	    --settings "$(FLOW_VTS) $(SETUP_REPAIR_PASSES) $(ROUTE_SETUP_MARGIN) $(ROUTE_HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN)" \
	    --outputs $(BUILD_DIR)/groute.odb -- $(TIMED) $(OPENROAD) flow/route.tcl
	@cat $(REPORTS)/route_global.txt

droute: route
	@$(STAGE) --inputs $(BUILD_DIR)/groute.odb flow/droute.tcl $(LATE_TCL) \
	    --settings "$(DRT_THREADS) $(DRT_ROUNDS) $(DRT_GCELL)" \
	    --outputs $(BUILD_DIR)/route.odb -- $(TIMED) $(OPENROAD) flow/droute.tcl
	@sed -n '/^routing/,$$p' $(REPORTS)/route_summary.txt

# Timing and electrical repair on the extracted wires, then detailed routing
# of the changed nets in a session of its own. A second round repairs what
# the first left on its own new wires, which the first could only estimate
# (runs/signoff-05.rst); finish reads its result.
eco: droute
	@$(STAGE) --inputs $(BUILD_DIR)/route.odb flow/eco.tcl flow/extract.tcl $(LATE_TCL) \
	    --settings "$(FLOW_VTS) $(SLEW_MARGIN) $(CAP_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)" \
	    --outputs $(BUILD_DIR)/route_repaired.odb -- \
	    sh -c 'EXTRACT_ODB=$(BUILD_DIR)/route.odb EXTRACT_SPEF=$(BUILD_DIR)/route.spef $(OPENROAD) flow/extract.tcl && \
	        $(TIMED) $(OPENROAD) flow/eco.tcl'

eco_route: eco
	@$(STAGE) --inputs $(BUILD_DIR)/route_repaired.odb flow/eco_route.tcl flow/kit.tcl flow/checks.tcl flow/corners.tcl \
	    --settings "$(ECO_DRT_THREADS) $(DRT_ROUNDS) $(DRT_GCELL) $(ECO_RIPUP_ROUNDS)" \
	    --outputs $(BUILD_DIR)/route_eco.odb -- $(TIMED) $(OPENROAD) flow/eco_route.tcl
	@cat $(REPORTS)/eco_summary.txt

eco2: eco_route
	@$(STAGE) --inputs $(BUILD_DIR)/route_eco.odb flow/eco.tcl flow/extract.tcl $(LATE_TCL) \
	    --settings "$(FLOW_VTS) $(SLEW_MARGIN) $(CAP_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)" \
	    --outputs $(BUILD_DIR)/route_repaired2.odb -- \
	    sh -c 'EXTRACT_ODB=$(BUILD_DIR)/route_eco.odb EXTRACT_SPEF=$(BUILD_DIR)/route_eco.spef $(OPENROAD) flow/extract.tcl && \
	        ECO_NAME=eco2 ECO_INPUT=$(BUILD_DIR)/route_eco.odb ECO_SPEF=$(BUILD_DIR)/route_eco.spef \
	        ECO_OUTPUT=$(BUILD_DIR)/route_repaired2.odb $(TIMED) $(OPENROAD) flow/eco.tcl'

eco_route2: eco2
	@$(STAGE) --inputs $(BUILD_DIR)/route_repaired2.odb flow/eco_route.tcl flow/kit.tcl flow/checks.tcl flow/corners.tcl \
	    --settings "$(ECO_DRT_THREADS) $(DRT_ROUNDS) $(DRT_GCELL) $(ECO_RIPUP_ROUNDS)" \
	    --outputs $(BUILD_DIR)/route_eco2.odb -- \
	    sh -c 'ECO_NAME=eco2 ECO_ROUTE_INPUT=$(BUILD_DIR)/route_repaired2.odb \
	        ECO_ROUTE_OUTPUT=$(BUILD_DIR)/route_eco2.odb $(TIMED) $(OPENROAD) flow/eco_route.tcl'
	@cat $(REPORTS)/eco2_summary.txt

# A third round takes the last few picoseconds, which the second round's
# legalization cost after its last pass (runs/signoff-06.rst).
eco3: eco_route2
	@$(STAGE) --inputs $(BUILD_DIR)/route_eco2.odb flow/eco.tcl flow/extract.tcl $(LATE_TCL) \
	    --settings "$(FLOW_VTS) $(SLEW_MARGIN) $(CAP_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)" \
	    --outputs $(BUILD_DIR)/route_repaired3.odb -- \
	    sh -c 'EXTRACT_ODB=$(BUILD_DIR)/route_eco2.odb EXTRACT_SPEF=$(BUILD_DIR)/route_eco2.spef $(OPENROAD) flow/extract.tcl && \
	        ECO_NAME=eco3 ECO_INPUT=$(BUILD_DIR)/route_eco2.odb ECO_SPEF=$(BUILD_DIR)/route_eco2.spef \
	        ECO_OUTPUT=$(BUILD_DIR)/route_repaired3.odb $(TIMED) $(OPENROAD) flow/eco.tcl'

eco_route3: eco3
	@$(STAGE) --inputs $(BUILD_DIR)/route_repaired3.odb flow/eco_route.tcl flow/kit.tcl flow/checks.tcl flow/corners.tcl \
	    --settings "$(ECO_DRT_THREADS) $(DRT_ROUNDS) $(DRT_GCELL) $(ECO_RIPUP_ROUNDS)" \
	    --outputs $(BUILD_DIR)/route_eco3.odb -- \
	    sh -c 'ECO_NAME=eco3 ECO_ROUTE_INPUT=$(BUILD_DIR)/route_repaired3.odb \
	        ECO_ROUTE_OUTPUT=$(BUILD_DIR)/route_eco3.odb $(TIMED) $(OPENROAD) flow/eco_route.tcl'
	@cat $(REPORTS)/eco3_summary.txt

# Last repairs judged on the extraction alone: the resizer judges slew and
# hold on its own estimate, which left five scan-enable slews and one FF
# hold miss in signoff-06 (flow/eco_fix.tcl). Its changed nets are routed
# as in the rounds before.
eco_fix: eco_route3
	@$(STAGE) --inputs $(BUILD_DIR)/route_eco3.odb flow/eco_fix.tcl flow/extract.tcl $(LATE_TCL) \
	    --settings "$(FLOW_VTS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)" \
	    --outputs $(BUILD_DIR)/route_repaired_fix.odb -- \
	    sh -c 'EXTRACT_ODB=$(BUILD_DIR)/route_eco3.odb EXTRACT_SPEF=$(BUILD_DIR)/route_eco3.spef $(OPENROAD) flow/extract.tcl && \
	        ECO_NAME=eco_fix ECO_INPUT=$(BUILD_DIR)/route_eco3.odb ECO_SPEF=$(BUILD_DIR)/route_eco3.spef \
	        ECO_OUTPUT=$(BUILD_DIR)/route_repaired_fix.odb $(TIMED) $(OPENROAD) flow/eco_fix.tcl'
	@cat $(REPORTS)/eco_fix_summary.txt

eco_route_fix: eco_fix
	@$(STAGE) --inputs $(BUILD_DIR)/route_repaired_fix.odb flow/eco_route.tcl flow/kit.tcl flow/checks.tcl flow/corners.tcl \
	    --settings "$(ECO_DRT_THREADS) $(DRT_ROUNDS) $(DRT_GCELL) $(ECO_RIPUP_ROUNDS)" \
	    --outputs $(BUILD_DIR)/route_eco_fix.odb -- \
	    sh -c 'ECO_NAME=eco_fix ECO_ROUTE_INPUT=$(BUILD_DIR)/route_repaired_fix.odb \
	        ECO_ROUTE_OUTPUT=$(BUILD_DIR)/route_eco_fix.odb $(TIMED) $(OPENROAD) flow/eco_route.tcl'
	@tail -n 1 $(REPORTS)/eco_fix_summary.txt

finish: eco_route_fix
	@$(STAGE) --inputs $(BUILD_DIR)/route_eco_fix.odb flow/finish.tcl $(LATE_TCL) \
	    --settings "$(FLOW_VTS)" \
	    --outputs $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v \
	    -- sh -c 'FINISH_INPUT=$(BUILD_DIR)/route_eco_fix.odb $(TIMED) $(OPENROAD) flow/finish.tcl'
	@sed -n '/^every net/,$$p' $(REPORTS)/final_summary.txt

gds: finish
	@$(STAGE) --inputs $(BUILD_DIR)/final.def flow/gds.py \
	    --settings "$(FLOW_VTS)" \
	    --outputs $(BUILD_DIR)/final.gds -- \
	    $(TIMED) $(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds

# Outline and pins DEF for chip floorplanning, from the final DEF. It runs
# after views, whose stage empties the views folder.
outline_def: finish
	@$(STAGE) --inputs $(BUILD_DIR)/final.def flow/outline_def.py \
	    --outputs $(VIEWS_DIR)/johnstone_iotlb_outline.def -- \
	    sh -c 'mkdir -p $(VIEWS_DIR) && python3 flow/outline_def.py $(BUILD_DIR)/final.def $(VIEWS_DIR)/johnstone_iotlb_outline.def'

# Routed picture for the README: macros, cells, and the clock wires above M4
picture: finish
	$(PYTHON_EXE) flow/routed_picture.py $(BUILD_DIR)/final.def $(REPORTS)/routed.png

# The constraints of each mode are resolved first, with both corners loaded as
# in the finish stage. Then one OpenROAD session a corner writes the views, so
# that each timing model holds only its own corner's delays, and each model is
# compared with the flat block at its corner. VIEWS_PARASITICS = placement
# builds development views from a database without signal wires; every view
# then says so.
VIEWS_PARASITICS ?= spef
VIEWS_THREADS    ?= 4
VIEWS_SPEF        = $(if $(filter spef,$(VIEWS_PARASITICS)),$(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef)
VIEWS_OPENROAD    = openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_CHECK       = python3 scripts/model_check.py --odb $(BUILD_DIR)/final.odb \
                    --netlist $(VIEWS_DIR)/johnstone_iotlb_logic.v --threads $(VIEWS_THREADS)

views: export VIEWS_PARASITICS := $(VIEWS_PARASITICS)
views: export VIEWS_RUN := $(BUILD_DIR) at commit $(shell cd $(ROOT) && git describe --always --dirty)
views: finish gds
	@$(STAGE) --inputs $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(VIEWS_SPEF) \
	        flow/views.tcl scripts/hand_off_sdc.tcl scripts/model_check.py scripts/model_check.tcl $(LATE_TCL) \
	    --settings "$(FLOW_VTS) $(VIEWS_PARASITICS)" \
	    --outputs $(VIEWS_DIR)/johnstone_iotlb.gds $(VIEWS_DIR)/johnstone_iotlb.lef \
	        $(VIEWS_DIR)/johnstone_iotlb_slow.lib $(VIEWS_DIR)/johnstone_iotlb_fast.lib \
	        $(VIEWS_DIR)/johnstone_iotlb_slow_early.lib $(VIEWS_DIR)/johnstone_iotlb_fast_early.lib \
	        $(VIEWS_DIR)/johnstone_iotlb.v $(VIEWS_DIR)/johnstone_iotlb_logic.v \
	        $(VIEWS_DIR)/johnstone_iotlb_func.sdc $(VIEWS_DIR)/johnstone_iotlb_shift.sdc \
	        $(if $(VIEWS_SPEF),$(VIEWS_DIR)/johnstone_iotlb_slow.spef $(VIEWS_DIR)/johnstone_iotlb_fast.spef) -- \
	    sh -c 'set -e; rm -rf $(VIEWS_DIR); mkdir -p $(VIEWS_DIR); \
	        for mode in func shift; do \
	            MODE=$$mode HAND_OFF_SDC=$(VIEWS_DIR)/johnstone_iotlb_$$mode.sdc \
	                $(TIMED) $(VIEWS_OPENROAD) scripts/hand_off_sdc.tcl; \
	        done; \
	        for corner in slow fast; do CORNER=$$corner $(TIMED) $(VIEWS_OPENROAD) flow/views.tcl; done; \
	        status=0; for corner in slow fast; do \
	            $(VIEWS_CHECK) --corner $$corner --model $(VIEWS_DIR)/johnstone_iotlb_$$corner.lib \
	                --early $(VIEWS_DIR)/johnstone_iotlb_$${corner}_early.lib \
	                --spef $(if $(VIEWS_SPEF),$(BUILD_DIR)/final_$$corner.spef,placement) \
	                --work $(BUILD_DIR)/views_check/$$corner --report $(REPORTS)/views_model_$$corner.txt || status=1; \
	        done; exit $$status'
	@for corner in slow fast; do sed -n '/^ports/,/^[0-9]* port checks/p' $(REPORTS)/views_model_$$corner.txt; done

signoff-flow: gds views
