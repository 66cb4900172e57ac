BUILD_DIR ?= build/vpr
FLOW_THREADS ?= 6
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_PARAMETERS ?=

export BUILD_DIR FLOW_THREADS RTL_FILES TOP_PARAMETERS

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
OPENROAD := openroad -no_init -exit

# STAGE INPUTS
# A stage reruns when the content of one of its inputs, or a setting, changes.
synth_inputs := $(RTL_FILES) flow/synth.tcl flow/synth_report.tcl flow/common.tcl
synth_settings := $(RTL_FILES) $(TOP_PARAMETERS)
synth_output := $(BUILD_DIR)/synth.v

floorplan_inputs := $(synth_output) flow/common.tcl flow/floorplan.tcl constraints/vpr_func.sdc
floorplan_output := $(BUILD_DIR)/floorplan.odb

pdn_inputs := $(floorplan_output) flow/common.tcl flow/pdn.tcl
pdn_output := $(BUILD_DIR)/pdn.odb

global_place_inputs := $(pdn_output) flow/common.tcl flow/global_place.tcl constraints/vpr_func.sdc
global_place_output := $(BUILD_DIR)/global_place.odb

place_inputs := $(global_place_output) flow/common.tcl flow/place.tcl flow/picture.py constraints/vpr_func.sdc
place_output := $(BUILD_DIR)/place.odb

# $(call stage,NAME,COMMAND)
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@hash=$$( { md5sum $($(1)_inputs); echo "$(FLOW_THREADS) $($(1)_settings)"; } | md5sum | cut -d' ' -f1); \
	if [ -f $($(1)_output) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).md5 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1).md5; \
	  echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(2) ) > $(LOGS)/$(1).log 2>&1; then \
	    tail -n 25 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(STAMPS)/$(1).md5; \
	fi
endef

.PHONY: synth floorplan pdn global_place place ci-place check-floorplan check-floorplan-bad clean-flow

synth:
	$(call stage,synth,yosys -c flow/synth.tcl && $(OPENROAD) flow/synth_report.tcl)
	@cat $(BUILD_DIR)/reports/synth_cells.rpt

floorplan: synth
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD_DIR)/reports/floorplan.rpt

pdn: floorplan
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

global_place: pdn
	$(call stage,global_place,$(OPENROAD) flow/global_place.tcl)

place: global_place
	$(call stage,place,$(OPENROAD) flow/place.tcl && klayout -zz -r flow/picture.py)
	@cat $(BUILD_DIR)/reports/place_summary.rpt

# CI
# Every stage stops on its own checks: a constraint that names nothing, an
# unconstrained endpoint, a supply pin off the grid, an illegal placement.
ci-place: place

check-floorplan:
	CHECK_DB=$(place_output) $(OPENROAD) scripts/check_floorplan.tcl

# The damaged copy must fail, and on each rule that it breaks.
check-floorplan-bad:
	@mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(LOGS)/floorplan_bad.log 2>&1
	@if CHECK_DB=$(BUILD_DIR)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@for rule in "u_node_mem2.g_size.u_macro outside the west corridor" "node group: lower row mirrored" \
	             "feature pins not over a macro" "every flop is sg13g2_sdfrbpq_1"; do \
	  grep -q "^FAIL  $$rule" $(LOGS)/check_floorplan_bad.log || { echo "not caught: $$rule"; exit 1; }; \
	done
	@grep "^FAIL" $(LOGS)/check_floorplan_bad.log
	@echo "check_floorplan rejects the bad floorplan"

clean-flow:
	rm -rf $(BUILD_DIR)

# PROJECT SIMULATIONS
.PHONY: sim-capacity sim-four-state sim-four-state-bad

sim-capacity:
	scripts/sim_capacity.sh

sim-four-state:
	scripts/sim_four_state.sh

# Without the resets every control output stays unknown, and the check must say so.
sim-four-state-bad:
	@if scripts/sim_four_state.sh +skip_reset; then \
	  echo "the four-state check passed a run with no reset"; exit 1; \
	fi
	@echo "the four-state check rejects a run with no reset"
