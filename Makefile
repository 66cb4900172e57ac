BUILD_DIR ?= build/vpr

# Every recorded run uses 8 threads. The placer and router give other results
# at other thread counts, so the count is fixed here.
override FLOW_THREADS := 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_PARAMETERS ?=
FUNC_SDC ?= constraints/vpr_func.sdc
SHIFT_SDC ?= constraints/vpr_shift.sdc
SYNTH_PERIOD_PS ?= 10000

export BUILD_DIR FLOW_THREADS RTL_FILES TOP_PARAMETERS FUNC_SDC SHIFT_SDC SYNTH_PERIOD_PS

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
OPENROAD := openroad -no_init -exit

# STAGE INPUTS
# A stage reruns when the content of one of its inputs, or a setting, changes.
# File names and dates do not count. flow/common.tcl reads the fitted layer
# table, so the two go together.
common := flow/common.tcl flow/layer_rc.tcl
synth_inputs := $(RTL_FILES) flow/synth.tcl flow/synth_report.tcl $(common)
synth_settings := $(RTL_FILES) $(TOP_PARAMETERS) $(SYNTH_PERIOD_PS)
synth_output := $(BUILD_DIR)/synth.v

floorplan_inputs := $(synth_output) $(common) flow/floorplan.tcl $(FUNC_SDC)
floorplan_output := $(BUILD_DIR)/floorplan.odb

pdn_inputs := $(floorplan_output) $(common) flow/pdn.tcl
pdn_output := $(BUILD_DIR)/pdn.odb

global_place_inputs := $(pdn_output) $(common) flow/global_place.tcl flow/spares.tcl $(FUNC_SDC)
global_place_output := $(BUILD_DIR)/global_place.odb

place_inputs := $(global_place_output) $(common) flow/place.tcl flow/picture.py $(FUNC_SDC)
place_output := $(BUILD_DIR)/place.odb

scan_inputs := $(place_output) $(common) flow/scan.tcl $(FUNC_SDC)
scan_output := $(BUILD_DIR)/scan.odb

cts_inputs := $(scan_output) $(common) flow/cts.tcl $(FUNC_SDC)
cts_output := $(BUILD_DIR)/cts.odb

global_route_inputs := $(cts_output) $(common) flow/routing.tcl flow/global_route.tcl $(FUNC_SDC)
global_route_output := $(BUILD_DIR)/global_route.odb

route_inputs := $(global_route_output) $(common) flow/routing.tcl flow/route.tcl $(FUNC_SDC)
route_output := $(BUILD_DIR)/route.odb

macro_diodes_inputs := $(route_output) $(common) flow/routing.tcl flow/edit.tcl flow/antenna.tcl flow/macro_diodes.tcl
macro_diodes_output := $(BUILD_DIR)/macro_diodes.odb

route_repair_inputs := $(macro_diodes_output) $(common) flow/routing.tcl flow/edit.tcl flow/extract.tcl flow/route_repair.tcl $(FUNC_SDC)
route_repair_output := $(BUILD_DIR)/route_repair.odb

eco_inputs := $(route_repair_output) $(common) flow/routing.tcl flow/edit.tcl flow/clock_edit.tcl flow/extract.tcl flow/eco.tcl $(FUNC_SDC)
eco_output := $(BUILD_DIR)/eco.odb

eco_diodes_inputs := $(eco_output) $(common) flow/routing.tcl flow/edit.tcl flow/antenna.tcl flow/macro_diodes.tcl
eco_diodes_output := $(BUILD_DIR)/eco_diodes.odb

final_inputs := $(eco_diodes_output) $(common) flow/final.tcl flow/picture.py $(FUNC_SDC)
final_output := $(BUILD_DIR)/final.odb

gds_inputs := $(BUILD_DIR)/final.def flow/stream_gds.py
gds_output := $(BUILD_DIR)/final.gds

views_inputs := $(final_output) $(gds_output) $(common) flow/abstract.tcl flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC)
views_output := $(BUILD_DIR)/views/vpr_fast.lib

# $(call stage,NAME,COMMAND)
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@hash=$$( { for input in $($(1)_inputs); do md5sum < $$input || echo "missing $$input"; done; \
	            echo "$(FLOW_THREADS) $($(1)_settings)"; } | md5sum | cut -d' ' -f1); \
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

.PHONY: synth floorplan pdn global_place place scan cts global_route route macro_diodes route_repair ci-place check-floorplan check-floorplan-revb check-floorplan-bad clean-flow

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
	$(call stage,place,$(OPENROAD) flow/place.tcl && klayout -zz -rd stage=place -r flow/picture.py)
	@cat $(BUILD_DIR)/reports/place_summary.rpt

scan: place
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

cts: scan
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD_DIR)/reports/cts_summary.rpt $(BUILD_DIR)/reports/cts_clock.rpt

global_route: cts
	$(call stage,global_route,$(OPENROAD) flow/global_route.tcl)
	@cat $(BUILD_DIR)/reports/global_route_summary.rpt

route: global_route
	$(call stage,route,$(OPENROAD) flow/route.tcl)

# Macro inputs whose route below their driver's layer is too long for their
# gate get a diode beside the pin.
macro_diodes: route
	$(call stage,macro_diodes,$(OPENROAD) flow/macro_diodes.tcl)
	@sed -n '1,/^$$/p' $(BUILD_DIR)/reports/macro_diodes.rpt

route_repair: macro_diodes
	$(call stage,route_repair,$(OPENROAD) flow/route_repair.tcl)
	@cat $(BUILD_DIR)/reports/route_repair_summary.rpt

# HAND-OFF
# Each view corner has an openroad session of its own.
.PHONY: eco eco_diodes final gds views
PYTHON_EXE ?= python3

# The ECO stage mends the pins that the repair round left near their slew
# and capacitance limits.
eco: route_repair
	$(call stage,eco,$(OPENROAD) flow/eco.tcl)
	@cat $(BUILD_DIR)/reports/eco_summary.rpt

# The repair round and the ECO stage reroute nets, so the macro inputs are
# looked at again on the ECO stage's database.
eco_diodes: eco
	$(call stage,eco_diodes,MACRO_DIODES_START=$(eco_output) MACRO_DIODES_OUTPUT=eco_diodes MACRO_DIODES_PREFIX=eco_macro_diode_ \
	  $(OPENROAD) flow/macro_diodes.tcl)
	@sed -n '1,/^$$/p' $(BUILD_DIR)/reports/eco_diodes.rpt

final: eco_diodes
	$(call stage,final,$(OPENROAD) flow/final.tcl && klayout -zz -rd stage=final -r flow/picture.py)

gds: final
	$(call stage,gds,$(PYTHON_EXE) flow/stream_gds.py $(BUILD_DIR)/final.def $(gds_output))

# The hand-off views land in $(BUILD_DIR)/views: the LEF abstract (vpr.lef),
# Liberty and SPEF for each corner (vpr_CORNER.lib, vpr_CORNER.spef), the GDS
# (vpr.gds), the netlists without and with supply pins (vpr.v, vpr_pg.v) and
# the constraints of each mode (vpr_func.sdc, vpr_shift.sdc).
views_command = $(OPENROAD) flow/abstract.tcl \
  && for corner in slow typical fast; do VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done \
  && rm $(BUILD_DIR)/views/vpr_func_no_drive.sdc \
  && cp $(FUNC_SDC) $(BUILD_DIR)/views/vpr_func.sdc && cp $(SHIFT_SDC) $(BUILD_DIR)/views/vpr_shift.sdc \
  && ln -f $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/vpr.gds \
  && ln -f $(BUILD_DIR)/final.v $(BUILD_DIR)/views/vpr.v \
  && ln -f $(BUILD_DIR)/final_pg.v $(BUILD_DIR)/views/vpr_pg.v

views: final gds
	$(call stage,views,$(views_command))
	@ls $(BUILD_DIR)/views

# SPEED GRADE
# vpr_111 is built from synthesis by the base's stage scripts into its own
# folder, with its own constraints and synthesis period. Any base target runs
# for the grade as grade-TARGET.
GRADE_DIR ?= build/vpr_111
grade_variables := BUILD_DIR=$(GRADE_DIR) FUNC_SDC=constraints/vpr_111_func.sdc SHIFT_SDC=constraints/vpr_111_shift.sdc \
  SYNTH_PERIOD_PS=9000

grade-%:
	$(MAKE) $* $(grade_variables)

# CI
# Every stage stops on its own checks: a constraint that names nothing, an
# unconstrained endpoint, a supply pin off the grid, an illegal placement.
ci-place: scan

check-floorplan:
	CHECK_DB=$(scan_output) $(OPENROAD) scripts/check_floorplan.tcl

# Revision B moves the feature pins to the lower half of the west edge.
check-floorplan-revb:
	CHECK_DB=$(REVB_DIR)/final.odb REVISION=b $(OPENROAD) scripts/check_floorplan.tcl

# The damaged copy must fail, and on each rule that it breaks.
check-floorplan-bad:
	@mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(LOGS)/floorplan_bad.log 2>&1
	@if CHECK_DB=$(BUILD_DIR)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@for rule in "u_node_mem2.g_size.u_macro outside the west corridor" "node group: rows face their channels" \
	             "feature pins not over a macro" "every flop is sg13g2_sdfrbpq_1" \
	             "synchronizer first stages feed only their second stage"; do \
	  grep -q "^FAIL  $$rule" $(LOGS)/check_floorplan_bad.log || { echo "not caught: $$rule"; exit 1; }; \
	done
	@grep "^FAIL" $(LOGS)/check_floorplan_bad.log
	@echo "check_floorplan rejects the bad floorplan"

# The damaged GDS must fail on each rule that it breaks.
.PHONY: check-gds-bad check-supply-bad
check-gds-bad:
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) tests/cases/gds_bad.py $(gds_output) $(BUILD_DIR)/gds_bad.gds > $(LOGS)/gds_bad.log 2>&1
	@if $(PYTHON_EXE) flow/stream_gds.py --check-only $(BUILD_DIR)/final.def $(BUILD_DIR)/gds_bad.gds > $(LOGS)/check_gds_bad.log 2>&1; then \
	  echo "the GDS check passed a bad GDS"; exit 1; \
	fi
	@for rule in "top cells are" "RM_IHPSG13_1P_512x16_c2_bm_bist: no GDS cell with content" "sg13g2_inv_1: instances differ" \
	             "Metal2: pins without a label" "Via2: used by the DEF, no shapes" "Metal3: no pin shapes"; do \
	  grep -q "^FAIL  $$rule" $(LOGS)/check_gds_bad.log || { echo "not caught: $$rule"; exit 1; }; \
	done
	@grep "^FAIL" $(LOGS)/check_gds_bad.log
	@echo "the GDS check rejects the bad GDS"

# A cell off its supply must stop the final stage, and a supply without its
# straps the abstract.
check-supply-bad:
	@mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/supply_bad.tcl > $(LOGS)/supply_bad.log 2>&1
	@if BUILD_DIR=$(BUILD_DIR)/supply_bad $(OPENROAD) flow/final.tcl > $(LOGS)/final_bad.log 2>&1; then \
	  echo "the final stage passed a cell off its supply"; exit 1; \
	fi
	@grep "supply pins are off a net of their kind" $(LOGS)/final_bad.log
	@if BUILD_DIR=$(BUILD_DIR)/supply_bad $(OPENROAD) flow/abstract.tcl > $(LOGS)/abstract_bad.log 2>&1; then \
	  echo "the abstract passed a supply without straps"; exit 1; \
	fi
	@grep "VSS has no" $(LOGS)/abstract_bad.log
	@echo "the final stage and the abstract reject the bad supplies"

# An input port that reaches no gate and an output port without a driver must
# stop the abstract's antenna figures, each by name.
.PHONY: check-antenna-figures-bad
check-antenna-figures-bad:
	@mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/antenna_bad.tcl > $(LOGS)/antenna_bad.log 2>&1
	@if BUILD_DIR=$(BUILD_DIR)/antenna_bad $(OPENROAD) flow/abstract.tcl > $(LOGS)/abstract_antenna_bad.log 2>&1; then \
	  echo "the abstract passed ports without a gate or a driver"; exit 1; \
	fi
	@for text in "feat_mode (INPUT) joins no gate" "cand_valid (OUTPUT) joins no driver"; do \
	  grep -qF "$$text" $(LOGS)/abstract_antenna_bad.log || { echo "not caught: $$text"; exit 1; }; \
	done
	@echo "the abstract's antenna figures reject ports without a gate or a driver"

# Revision C's router keeps every unchanged wire; a wire moved by one unit
# must be named.
.PHONY: check-revc-wires-bad
check-revc-wires-bad:
	@mkdir -p $(LOGS)
	@if $(OPENROAD) tests/cases/revc_wire_moved.tcl > $(LOGS)/revc_wire_moved.log 2>&1; then \
	  echo "the wire check passed a moved wire"; exit 1; \
	fi
	@moved=$$(sed -n 's/^moved one point of //p' $(LOGS)/revc_wire_moved.log); \
	grep -qF "1 unchanged wires are not as drawn after the route: $$moved" $(LOGS)/revc_wire_moved.log \
	  || { echo "not caught: the moved wire of $$moved"; exit 1; }
	@grep "not as drawn" $(LOGS)/revc_wire_moved.log
	@echo "the wire check names the moved wire"

# Revision C's short check finds no short on a routed net, and names the net
# of a Metal2 segment drawn over it.
.PHONY: check-revc-shorts-bad
check-revc-shorts-bad:
	@mkdir -p $(LOGS)
	@if $(OPENROAD) tests/cases/revc_short.tcl > $(LOGS)/revc_short.log 2>&1; then \
	  echo "the short check passed a drawn short"; exit 1; \
	fi
	@grep -q "^short check names .* alone" $(LOGS)/revc_short.log \
	  || { tail -n 5 $(LOGS)/revc_short.log; echo "not caught alone: the drawn short"; exit 1; }
	@grep "^shorts of\|^drew\|^short check" $(LOGS)/revc_short.log
	@echo "the short check names the drawn short"

comma := ,

# $(call failing_case,SCRIPT,LOG,SHOWN,EXPECTED,SAID): SCRIPT must end in an
# error, its log must show the lines that match SHOWN and a line that starts
# with EXPECTED, and SAID is printed.
define failing_case
	@mkdir -p $(LOGS)
	@if $(OPENROAD) $(1) > $(LOGS)/$(2).log 2>&1; then \
	  echo "$(1) ended without an error"; exit 1; \
	fi
	@grep "$(3)" $(LOGS)/$(2).log
	@grep -q "^$(4)" $(LOGS)/$(2).log || { tail -n 3 $(LOGS)/$(2).log; echo "$(1): not caught: $(4)"; exit 1; }
	@echo "$(5)"
endef

# Revision C's function check must pass the two decoder nets that the ID
# select takes and stop on each of three wrong nets.
.PHONY: check-revc-function-bad
check-revc-function-bad:
	$(call failing_case,tests/cases/revc_function_bad.tcl,revc_function,net$(comma) ,function check stopped on all 3 wrong nets and passed both right nets,the function check stops on each wrong net)

# Revision C's TopMetal1 check must name the one net of three that crosses
# to the register unit on TopMetal1.
.PHONY: check-revc-top-metal-bad
check-revc-top-metal-bad:
	$(call failing_case,tests/cases/revc_top_metal.tcl,revc_top_metal,TopMetal1,top-metal check names the dropped_feature output alone,the TopMetal1 check names the net on TopMetal1)

# A macro input still over the ratio must stop the diode step: with no round
# allowed, the pins of the routed base that need a diode are left over.
.PHONY: check-macro-diodes-bad
check-macro-diodes-bad:
	@mkdir -p $(LOGS) $(BUILD_DIR)/macro_diodes_bad/reports
	@ln -f $(route_output) $(BUILD_DIR)/macro_diodes_bad/route.odb
	@if BUILD_DIR=$(BUILD_DIR)/macro_diodes_bad $(OPENROAD) tests/cases/macro_diodes_over.tcl \
	    > $(LOGS)/macro_diodes_bad.log 2>&1; then \
	  echo "the diode step passed macro inputs over the ratio"; exit 1; \
	fi
	@grep "macro inputs still over the ratio after 0 rounds" $(LOGS)/macro_diodes_bad.log
	@echo "the diode step stops on macro inputs over the ratio"

# SIGN-OFF
# The whole build from a clean checkout to the four levels' GDS, and the
# sign-off command on each level as soon as it is built, one level at a time:
# two sign-off runs at once need more than the 47 GB of this machine (run 40).
# The grade builds beside the base from the start, each sign-off run overlaps
# the next level's build, and the project's own checks run beside revision C's
# sign-off run. Every level is run to its verdict even when another fails.
# SIGNOFF_FLAGS=--release gives the release bars. scripts/peak_memory.py
# records each job's peak memory. It fails unless every level gives SIGNOFF
# PASS and every check passes. It takes hours.
SIGNOFF_FLAGS ?=
signoff_levels := vpr vpr_revb vpr_revc vpr_111
project_checks := check-floorplan check-floorplan-revb check-floorplan-bad check-gds-bad check-supply-bad check-antenna-figures-bad \
  check-macro-diodes-bad check-revc-wires-bad check-revc-shorts-bad check-revc-function-bad check-revc-top-metal-bad \
  check-disturbance-bad check-compare-builds-bad check-compare-gds-bad check-compare-pins-bad check-revc-equiv-bad sim-scan-shift-bad \
  sim-four-state sim-four-state-bad sim-capacity sim-word-latency sim-word-latency-bad sim-idle-macros-bad \
  sim-readback-bad sim-revc-regport sim-revc-regport-bad sim-regport-timing sim-regport-timing-bad
grade_checks := grade-check-floorplan compare-pins-grade

.PHONY: signoff
signoff:
	@mkdir -p build/signoff
	@$(PYTHON_EXE) scripts/peak_memory.py $$$$ build/signoff/peak_memory.txt 5 & \
	failed=0; \
	run_signoff() { \
	  echo "signoff run signoff/$$1.toml $(SIGNOFF_FLAGS): start $$(date +%T)"; \
	  signoff run signoff/$$1.toml $(SIGNOFF_FLAGS) --out build/signoff/$$1 > build/signoff/$$1.log 2>&1; \
	  echo "signoff run signoff/$$1.toml: end $$(date +%T), $$(tail -n 1 build/signoff/$$1.log)"; \
	}; \
	echo "vpr_111 build: start $$(date +%T), log in build/signoff/vpr_111_build.log"; \
	$(MAKE) grade-gds grade-views > build/signoff/vpr_111_build.log 2>&1 & grade_build=$$!; \
	$(MAKE) gds views || failed=1; \
	run_signoff vpr & level_signoff=$$!; \
	$(MAKE) revb-views || failed=1; \
	wait $$level_signoff; \
	run_signoff vpr_revb & level_signoff=$$!; \
	$(MAKE) revc-views || failed=1; \
	wait $$level_signoff; \
	run_signoff vpr_revc & level_signoff=$$!; \
	for check in $(project_checks); do \
	  $(MAKE) $$check || failed=1; \
	done; \
	$(MAKE) sim-scan-shift SCAN_DB=$(final_output) || failed=1; \
	wait $$grade_build && echo "vpr_111 build: end $$(date +%T)" \
	  || { failed=1; echo "vpr_111 build: FAILED $$(date +%T)"; tail -n 25 build/signoff/vpr_111_build.log; }; \
	for check in $(grade_checks); do \
	  $(MAKE) $$check || failed=1; \
	done; \
	$(MAKE) grade-sim-scan-shift SCAN_DB=$(GRADE_DIR)/final.odb || failed=1; \
	wait $$level_signoff; \
	run_signoff vpr_111; \
	for level in $(signoff_levels); do \
	  tail -n 1 build/signoff/$$level.log | grep -q "^SIGNOFF PASS" || failed=1; \
	  echo "$$level: $$(tail -n 1 build/signoff/$$level.log)"; \
	done; \
	exit $$failed

clean-flow:
	rm -rf $(BUILD_DIR)

# PROJECT SIMULATIONS
.PHONY: sim-capacity sim-four-state sim-four-state-bad sim-word-latency sim-word-latency-bad sim-idle-macros-bad \
  sim-readback-bad sim-regport-timing sim-regport-timing-bad

sim-capacity:
	scripts/sim_capacity.sh

sim-four-state: synth
	scripts/sim_four_state.sh

# Without the resets every control output stays unknown, and the check must say so.
sim-four-state-bad: synth
	@if scripts/sim_four_state.sh +skip_reset; then \
	  echo "the four-state check passed a run with no reset"; exit 1; \
	fi
	@echo "the four-state check rejects a run with no reset"

sim-word-latency:
	scripts/sim_word_latency.sh

# A bound of 20 edges is below the 42 that every lone feature takes, so every
# run must fail on the bound and on nothing else.
sim-word-latency-bad:
	@mkdir -p build/word_latency
	@if scripts/sim_word_latency.sh +word_latency_bound=20 > build/word_latency/bad.log 2>&1; then \
	  cat build/word_latency/bad.log; echo "the word latency check passed a bound of 20 edges"; exit 1; \
	fi
	@if grep -v "BENCH PASS; WORD LATENCY FAIL [0-9]* over the bound" build/word_latency/bad.log | grep "^[a-z_]*: "; then \
	  echo "a run failed for another reason, or passed"; exit 1; \
	fi
	@grep "^[a-z_]*: " build/word_latency/bad.log
	@echo "the word latency check rejects a bound of 20 edges"

# The quantizer with two changes that the sign-off bench cannot see at the ports: the leaf
# address loaded on every idle edge (the condition of a vocabulary leaf access inverted),
# and quantizer slot 1 taken as loaded when it waits for level 1, which starts a descent
# right after a core reset. The smoke run must fail the idle macro check on both.
sim-idle-macros-bad:
	@mkdir -p build/idle_macros_bad
	@sed -e 's/leaf_issue_load | (vocab_start & vocab_leaf)/leaf_issue_load | ~(vocab_start \& vocab_leaf)/' \
	     -e 's/((slot_loaded\[s\] & (slot_state\[s\] == WAIT_LEVEL1))/(((slot_loaded[s] | (s == 1)) \& (slot_state[s] == WAIT_LEVEL1))/' \
	     rtl/vpr_quantizer.sv > build/idle_macros_bad/vpr_quantizer.sv
	@test "$$(diff rtl/vpr_quantizer.sv build/idle_macros_bad/vpr_quantizer.sv | grep -c '^>')" = 2 \
	  || { echo "the two changes did not both apply to rtl/vpr_quantizer.sv"; exit 1; }
	@if SIM_OUT=build/idle_macros_bad SIM_RTL_REPLACE=rtl/vpr_quantizer.sv=build/idle_macros_bad/vpr_quantizer.sv \
	  WORD_LATENCY_RUNS=smoke scripts/sim_word_latency.sh > build/idle_macros_bad/bad.log 2>&1; then \
	  cat build/idle_macros_bad/bad.log; echo "the idle macro check passed the changed quantizer"; exit 1; \
	fi
	@for text in "leaf address moved from .* with no leaf macro selected" "node macros selected .* after a core reset" \
	             "^smoke: .*IDLE MACROS FAIL [0-9]* errors"; do \
	  grep -q "$$text" build/idle_macros_bad/bad.log build/idle_macros_bad/smoke.log \
	    || { cat build/idle_macros_bad/bad.log; echo "not caught: $$text"; exit 1; }; \
	done
	@grep "^smoke: " build/idle_macros_bad/bad.log
	@echo "the idle macro check rejects the changed quantizer"

# The quantizer with vocab_target loaded on vocab_stage[0], one edge after
# vocab_start. Every read-back still returns the right data, but the select
# now changes two edges before the channel_rdata load, inside its multicycle.
# The register-port run must fail the read-back check and nothing else.
sim-readback-bad:
	@mkdir -p build/readback_bad
	@sed -e 's/^    if (vocab_start) begin$$/    if (vocab_stage[0]) begin/' \
	     rtl/vpr_quantizer.sv > build/readback_bad/vpr_quantizer.sv
	@test "$$(diff rtl/vpr_quantizer.sv build/readback_bad/vpr_quantizer.sv | grep -c '^>')" = 1 \
	  || { echo "the change did not apply exactly once to rtl/vpr_quantizer.sv"; exit 1; }
	@if SIM_OUT=build/readback_bad SIM_RTL_REPLACE=rtl/vpr_quantizer.sv=build/readback_bad/vpr_quantizer.sv \
	  WORD_LATENCY_RUNS=regport scripts/sim_word_latency.sh > build/readback_bad/bad.log 2>&1; then \
	  cat build/readback_bad/bad.log; echo "the read-back check passed the changed quantizer"; exit 1; \
	fi
	@grep -q "readback: channel_rdata load at edge" build/readback_bad/regport.log \
	  || { cat build/readback_bad/bad.log; echo "not caught: vocab_target changed before a channel_rdata load"; exit 1; }
	@grep -q "^regport: BENCH PASS; WORD LATENCY PASS .*; IDLE MACROS PASS .*; READBACK FAIL [0-9]* errors" \
	  build/readback_bad/bad.log || { cat build/readback_bad/bad.log; echo "the run failed for another reason"; exit 1; }
	@grep "^regport: " build/readback_bad/bad.log
	@echo "the read-back check rejects the changed quantizer"

sim-regport-timing:
	scripts/sim_regport_timing.sh

# The register port, register unit and top level of 3c92a1d, before a withdrawn access had its
# own rule. An acknowledge of the withdrawn access reaches the next request there, so the
# bench must fail in its withdrawal case and nowhere else.
regport_old := build/regport_timing_bad

sim-regport-timing-bad:
	@mkdir -p $(regport_old)
	@for name in vpr_regport vpr_regs vpr; do \
	  git show 3c92a1d:rtl/$$name.sv > $(regport_old)/$$name.sv || exit 1; \
	done
	@rtl=""; for file in $(RTL_FILES); do \
	  case $$file in \
	    rtl/vpr_regport.sv|rtl/vpr_regs.sv|rtl/vpr.sv) rtl="$$rtl $(regport_old)/$${file#rtl/}" ;; \
	    *) rtl="$$rtl $$file" ;; \
	  esac; \
	done; \
	test "$$(echo $$rtl | tr ' ' '\n' | grep -c "^$(regport_old)/")" = 3 \
	  || { echo "the RTL list does not hold vpr_regport.sv, vpr_regs.sv and vpr.sv"; exit 1; }; \
	if SIM_OUT=$(regport_old) SIM_RTL="$$rtl" scripts/sim_regport_timing.sh > $(regport_old)/bad.log 2>&1; then \
	  cat $(regport_old)/bad.log; echo "the register-port timing bench passed the old register port"; exit 1; \
	fi
	@grep -q "^REGPORT TIMING FAIL: withdrawal " $(regport_old)/bad.log \
	  || { cat $(regport_old)/bad.log; echo "the bench failed on the old register port for another reason"; exit 1; }
	@grep "^FIGURE\|^REGPORT TIMING FAIL\|^build\|^run" $(regport_old)/bad.log
	@echo "the register-port timing bench rejects the old register port"

.PHONY: sim-scan-shift sim-scan-shift-bad
SCAN_DB ?= $(BUILD_DIR)/scan.odb

sim-scan-shift:
	scripts/sim_scan_shift.sh $(SCAN_DB)

# Chains 0 and 1 crossed at one flop keep their lengths at the outputs, and
# the check must still fail on both of them and on no other.
sim-scan-shift-bad:
	@mkdir -p build/scan_shift_bad
	$(OPENROAD) tests/cases/scan_shift_bad.tcl > build/scan_shift_bad/edit.log 2>&1
	@if SIM_OUT=build/scan_shift_bad/sim scripts/sim_scan_shift.sh build/scan_shift_bad/scan.odb > build/scan_shift_bad/sim.log 2>&1; then \
	  echo "the scan shift check passed crossed chains"; exit 1; \
	fi
	@for chain in 0 1; do \
	  grep -q "^chain $$chain .*FAIL$$" build/scan_shift_bad/sim.log || { echo "not caught: chain $$chain"; exit 1; }; \
	done
	@if grep "^chain [2-8] .*FAIL$$" build/scan_shift_bad/sim.log; then echo "other chains fail too"; exit 1; fi
	@grep "^chain [01] \|^SCAN SHIFT" build/scan_shift_bad/sim.log
	@echo "the scan shift check rejects crossed chains"

# REVISION B
# The ECO runs on the routed base database and builds its own folder. The
# frozen synthesis is copied beside it for the equivalence check. To run it on
# a base that is already built without remaking the base, give make -o final.
REVB_DIR ?= build/vpr_revb
REVB_START ?= $(BUILD_DIR)/final.odb

revb_inputs := $(REVB_START) $(synth_output) $(common) flow/routing.tcl flow/edit.tcl flow/clock_edit.tcl flow/extract.tcl flow/eco.tcl \
  flow/antenna.tcl flow/macro_diodes.tcl \
  flow/stream_gds.py eco/revb.tcl eco/revb_final.tcl eco/report_disturbance.tcl constraints/vpr_func.sdc constraints/vpr_revb_func.sdc
revb_settings := $(REVB_START) $(REVB_DIR)
revb_output := $(REVB_DIR)/final.gds
revb_command = mkdir -p $(REVB_DIR) && cp $(synth_output) $(REVB_DIR)/synth.v \
  && REVB_START=$(REVB_START) BUILD_DIR=$(REVB_DIR) $(OPENROAD) eco/revb.tcl \
  && BUILD_DIR=$(REVB_DIR) MACRO_DIODES_START=$(REVB_DIR)/revb_repair.odb MACRO_DIODES_REFERENCE=$(REVB_START) \
     MACRO_DIODES_OUTPUT=revb_diodes MACRO_DIODES_PREFIX=revb_macro_diode_ $(OPENROAD) flow/macro_diodes.tcl \
  && BUILD_DIR=$(REVB_DIR) ECO_START=$(REVB_DIR)/revb_diodes.odb ECO_SDC=constraints/vpr_revb_func.sdc ECO_PREFIX=revb_eco_ \
     $(OPENROAD) flow/eco.tcl \
  && BUILD_DIR=$(REVB_DIR) MACRO_DIODES_START=$(REVB_DIR)/eco.odb MACRO_DIODES_REFERENCE=$(REVB_START) \
     MACRO_DIODES_OUTPUT=eco_diodes MACRO_DIODES_PREFIX=revb_eco_macro_diode_ $(OPENROAD) flow/macro_diodes.tcl \
  && BUILD_DIR=$(REVB_DIR) $(OPENROAD) eco/revb_final.tcl \
  && BASE_DB=$(REVB_START) REVB_DB=$(REVB_DIR)/final.odb $(OPENROAD) eco/report_disturbance.tcl

# The views are the base's, built from the revision's database. views.tcl
# times the Liberty models with the base's functional constraints, which is
# exact here because the model sets every port budget aside. Its run-time copy
# of those constraints carries the base budgets, so it is replaced by the
# revision's own constraints, one file per mode with the base file inlined.
revb_views_inputs := $(revb_output) $(REVB_DIR)/final.odb $(common) flow/abstract.tcl flow/views.tcl \
  constraints/vpr_func.sdc constraints/vpr_shift.sdc constraints/vpr_revb_func.sdc constraints/vpr_revb_shift.sdc
revb_views_settings := $(REVB_DIR)
revb_views_output := $(REVB_DIR)/views/vpr_fast.lib
revb_views_command = BUILD_DIR=$(REVB_DIR) $(OPENROAD) flow/abstract.tcl \
  && for corner in slow typical fast; do BUILD_DIR=$(REVB_DIR) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done \
  && rm $(REVB_DIR)/views/vpr_func_no_drive.sdc \
  && for mode in func shift; do \
       sed -e "/^source constraints\/vpr_$$mode.sdc$$/{r constraints/vpr_$$mode.sdc" -e 'd}' constraints/vpr_revb_$$mode.sdc \
         > $(REVB_DIR)/views/vpr_$$mode.sdc || exit 1; \
       ! grep -n "^source constraints" $(REVB_DIR)/views/vpr_$$mode.sdc || exit 1; \
     done \
  && ln -f $(REVB_DIR)/final.gds $(REVB_DIR)/views/vpr.gds \
  && ln -f $(REVB_DIR)/final.v $(REVB_DIR)/views/vpr.v \
  && ln -f $(REVB_DIR)/final_pg.v $(REVB_DIR)/views/vpr_pg.v

.PHONY: revb revb-views check-disturbance-bad

revb revb-views: private STAMPS := $(REVB_DIR)/stamps
revb revb-views: private LOGS := $(REVB_DIR)/logs
revb: final
	$(call stage,revb,$(revb_command))
	@cat $(REVB_DIR)/reports/revb_summary.rpt
	@sed -n '1,/^clock-tree differences/p' $(REVB_DIR)/reports/disturbance.rpt

revb-views: revb
	$(call stage,revb_views,$(revb_views_command))
	@ls $(REVB_DIR)/views

# A copy of the revision with a clock gate moved, a flop on another leaf,
# 4% of the cells shifted and a spare rewired in place must fail on all four.
check-disturbance-bad:
	@mkdir -p $(REVB_DIR)/disturbance_bad
	REVB_DB=$(REVB_DIR)/final.odb BAD_DB=$(REVB_DIR)/disturbance_bad/final.odb \
	  $(OPENROAD) tests/cases/disturbance_bad.tcl > $(REVB_DIR)/disturbance_bad/edit.log 2>&1
	@if BASE_DB=$(REVB_START) REVB_DB=$(REVB_DIR)/disturbance_bad/final.odb \
	  $(OPENROAD) eco/report_disturbance.tcl > $(REVB_DIR)/disturbance_bad/report.log 2>&1; then \
	  echo "report_disturbance passed a damaged revision"; exit 1; \
	fi
	@for text in "^FAIL  .* of instances disturbed" "^FAIL  the clock tree differs" \
	             "^  clock cell .* changed" "^  sink .* moved from leaf" "^rewired spare_channel_a_0_nand2_0$$"; do \
	  grep -q "$$text" $(REVB_DIR)/disturbance_bad/report.log $(REVB_DIR)/disturbance_bad/reports/disturbance.rpt \
	    || { echo "not caught: $$text"; exit 1; }; \
	done
	@grep "^FAIL" $(REVB_DIR)/disturbance_bad/report.log
	@echo "report_disturbance rejects the damaged revision"

# REVISION C
# The changed register unit, model and bench are patches to copies of the
# frozen files, so the base and revision B still build from rtl/, model/ and
# tb/ unchanged. eco/revc_design.json names the copies.
REVC_DIR ?= build/vpr_revc
revc_patches := rtl/vpr_regs.sv=eco/revc_regs.patch model/vpr_model_pkg.sv=eco/revc_model.patch tb/vpr_tb.sv=eco/revc_tb.patch

.PHONY: revc-sources
revc-sources:
	@for pair in $(revc_patches); do \
	  source=$${pair%%=*}; patch_file=$${pair#*=}; \
	  mkdir -p $(REVC_DIR)/$$(dirname $$source); \
	  cp $$source $(REVC_DIR)/$$source.new; \
	  patch --quiet --fuzz=0 --no-backup-if-mismatch $(REVC_DIR)/$$source.new < $$patch_file || exit 1; \
	  if cmp -s $(REVC_DIR)/$$source.new $(REVC_DIR)/$$source; then rm $(REVC_DIR)/$$source.new; \
	  else mv $(REVC_DIR)/$$source.new $(REVC_DIR)/$$source; fi; \
	done
	@echo "revision C sources in $(REVC_DIR): $(foreach pair,$(revc_patches),$(firstword $(subst =, ,$(pair))))"

# The changed RTL is synthesized by the base's script into revision C's folder,
# and the ECO runs on revision B's final database. No cell moves, so the stage
# ends with a comparison of the two databases' cells and special nets.
REVC_START ?= $(REVB_DIR)/final.odb
revc_rtl_files = $(patsubst rtl/vpr_regs.sv,$(REVC_DIR)/rtl/vpr_regs.sv,$(RTL_FILES))

revc_synth_inputs := $(RTL_FILES) eco/revc_regs.patch flow/synth.tcl flow/synth_report.tcl $(common)
revc_synth_settings := $(REVC_DIR) $(TOP_PARAMETERS)
revc_synth_output := $(REVC_DIR)/synth.v
revc_synth_command = BUILD_DIR=$(REVC_DIR) RTL_FILES="$(revc_rtl_files)" yosys -c flow/synth.tcl \
  && BUILD_DIR=$(REVC_DIR) $(OPENROAD) flow/synth_report.tcl

revc_inputs := $(REVC_START) $(revc_synth_output) $(common) flow/edit.tcl flow/routing.tcl flow/extract.tcl eco/revc_wires.tcl \
  flow/stream_gds.py eco/revc.tcl eco/revc_netlist.tcl eco/revc_equiv.tcl eco/revc_clock_gate.v eco/revc_final.tcl eco/report_disturbance.tcl \
  eco/revc_picture.py scripts/compare_builds.tcl constraints/vpr_func.sdc constraints/vpr_revb_func.sdc
revc_settings := $(REVC_START) $(REVC_DIR)
revc_output := $(REVC_DIR)/final.gds
revc_command = REVC_START=$(REVC_START) BUILD_DIR=$(REVC_DIR) $(OPENROAD) eco/revc.tcl \
  && BUILD_DIR=$(REVC_DIR) $(OPENROAD) eco/revc_final.tcl \
  && BASE_DB=$(REVC_START) REVB_DB=$(REVC_DIR)/final.odb $(OPENROAD) eco/report_disturbance.tcl \
  && { FIRST_DB=$(REVC_START) SECOND_DB=$(REVC_DIR)/final.odb REPORT=$(REVC_DIR)/reports/revc_layers.rpt \
         $(OPENROAD) scripts/compare_builds.tcl || true; } \
  && for part in "base layers" "outline and rows" "special nets" "block vias" "ports"; do \
       grep -q "^$$part: .* 0 differ" $(REVC_DIR)/reports/revc_layers.rpt \
         || { echo "revision C changed its $$part"; exit 1; }; \
     done \
  && BUILD_DIR=$(REVC_DIR) klayout -zz -r eco/revc_picture.py

revc_views_inputs := $(revc_output) $(REVC_DIR)/final.odb $(common) flow/abstract.tcl flow/views.tcl \
  constraints/vpr_func.sdc constraints/vpr_shift.sdc constraints/vpr_revb_func.sdc constraints/vpr_revb_shift.sdc
revc_views_settings := $(REVC_DIR)
revc_views_output := $(REVC_DIR)/views/vpr_fast.lib
revc_views_command = $(subst $(REVB_DIR),$(REVC_DIR),$(revb_views_command))

.PHONY: revc revc-views revc-synth
revc revc-views revc-synth: private STAMPS := $(REVC_DIR)/stamps
revc revc-views revc-synth: private LOGS := $(REVC_DIR)/logs
# The changed RTL's netlist alone, which CI's early sign-off of revision C reads.
revc-synth: revc-sources
	$(call stage,revc_synth,$(revc_synth_command))

revc: revb revc-synth
	$(call stage,revc,$(revc_command))
	@cat $(REVC_DIR)/reports/revc_summary.rpt $(REVC_DIR)/reports/revc_spares.rpt $(REVC_DIR)/reports/revc_rewired_cells.rpt
	@sed -n '1,/^clock-tree differences/p' $(REVC_DIR)/reports/disturbance.rpt
	@grep -v "^  " $(REVC_DIR)/reports/revc_layers.rpt

revc-views: revc
	$(call stage,revc_views,$(revc_views_command))
	@ls $(REVC_DIR)/views

# Revision C's bench on revision C's RTL: smoke and the register-port run, whose
# same-cycle sweep must lose no event of any of the four counters.
.PHONY: sim-revc-regport sim-revc-regport-bad
sim-revc-regport: revc-sources
	REVC_DIR=$(REVC_DIR) scripts/sim_revc_regport.sh

# The same bench on the base register unit, which loses an event cleared in its
# own cycle. The register-port run must fail on the ID and lose each counter's
# event at exactly one offset, and on nothing else.
sim-revc-regport-bad: revc-sources
	@mkdir -p $(REVC_DIR)/regport_bad
	@if REVC_DIR=$(REVC_DIR) SIM_OUT=$(REVC_DIR)/regport_bad REVC_REGS=rtl/vpr_regs.sv REVC_RUNS=regport \
	  scripts/sim_revc_regport.sh > $(REVC_DIR)/regport_bad/bad.log 2>&1; then \
	  cat $(REVC_DIR)/regport_bad/bad.log; echo "the revision C bench passed the base register unit"; exit 1; \
	fi
	@for counter in DROPPED_FEATURES SHORT_FEATURES REFUSED_INSERTS EMPTY_KEYFRAMES; do \
	  grep -q "^regport: $$counter same-cycle sweep offsets -4..4: lost at 1 offsets" $(REVC_DIR)/regport_bad/regport.log \
	    || { cat $(REVC_DIR)/regport_bad/bad.log; echo "$$counter: not lost at exactly one offset"; exit 1; }; \
	done
	@grep -q "register 000 reads 56505201, expected 56505202" $(REVC_DIR)/regport_bad/regport.log \
	  || { echo "the ID read did not fail"; exit 1; }
	@if grep "^ERROR" $(REVC_DIR)/regport_bad/regport.log | grep -v "register 000 re.* 56505201, expected 56505202" \
	  | grep -v "a clear in the cycle of an event lost it at 1 offsets, wrong at 0"; then \
	  echo "the run failed for another reason too"; exit 1; \
	fi
	@grep -e "same-cycle sweep" -e "^BENCH" $(REVC_DIR)/regport_bad/regport.log
	@echo "the revision C bench rejects the base register unit"

# BUILD COMPARISON
# Two builds of one commit from empty build folders must give the same layout.
# SECOND names the other build's folder. Both levels' final databases are
# compared in full, and the stage databases on their cells, to name the first
# stage at which the builds part.
.PHONY: compare-builds check-compare-builds-bad compare-gds check-compare-gds-bad compare-pins check-compare-pins-bad
FIRST_BUILD ?= build
SECOND_BUILD ?=
COMPARE_DIR ?= build/compare
base_stages := floorplan pdn global_place place scan cts global_route route macro_diodes route_repair eco eco_diodes final
revb_stages := eco_route revb_repair revb_diodes eco eco_diodes final

compare-builds:
	@test -n "$(SECOND_BUILD)" || { echo "compare-builds: give SECOND_BUILD, the other build's folder"; exit 1; }
	@mkdir -p $(COMPARE_DIR)
	@failed=0; \
	for name in vpr vpr_revb; do \
	  case $$name in vpr) stages="$(base_stages)";; *) stages="$(revb_stages)";; esac; \
	  FIRST_DB=$(FIRST_BUILD)/$$name/final.odb SECOND_DB=$(SECOND_BUILD)/$$name/final.odb \
	  FIRST_DIR=$(FIRST_BUILD)/$$name SECOND_DIR=$(SECOND_BUILD)/$$name STAGES="$$stages" \
	  REPORT=$(COMPARE_DIR)/$$name.rpt $(OPENROAD) scripts/compare_builds.tcl > $(COMPARE_DIR)/$$name.log 2>&1 || failed=1; \
	  echo "$$name:"; grep -v "^  " $(COMPARE_DIR)/$$name.rpt; \
	done; \
	exit $$failed

# A copy of the final database with one cell moved by a site, one cell
# mirrored and one wire shortened must differ on exactly those three, by name.
check-compare-builds-bad:
	@mkdir -p $(BUILD_DIR)/compare_bad
	GOOD_DB=$(final_output) BAD_DB=$(BUILD_DIR)/compare_bad/final.odb \
	  $(OPENROAD) tests/cases/compare_builds_bad.tcl > $(BUILD_DIR)/compare_bad/edit.log 2>&1
	@if FIRST_DB=$(final_output) SECOND_DB=$(BUILD_DIR)/compare_bad/final.odb REPORT=$(BUILD_DIR)/compare_bad/compare.rpt \
	  $(OPENROAD) scripts/compare_builds.tcl > $(BUILD_DIR)/compare_bad/compare.log 2>&1; then \
	  echo "compare_builds passed a changed database"; exit 1; \
	fi
	@report=$(BUILD_DIR)/compare_bad/compare.rpt; \
	for change in "moved:base layers" "flipped:base layers" "shortened:wires"; do \
	  name=$$(sed -n "s/^$${change%%:*} //p" $(BUILD_DIR)/compare_bad/edit.log); \
	  test -n "$$name" || { echo "the bad case names no $${change%%:*} item"; exit 1; }; \
	  awk -v part="$${change#*:}: " 'index($$0, part) == 1 {inside = 1; next} /^[^ ]/ {inside = 0} inside' $$report \
	    | grep -qxF "  $$name" || { echo "not caught: $$change $$name"; exit 1; }; \
	done; \
	grep -q "^base layers: .* 2 differ$$" $$report && grep -q "^wires: .* 1 differ " $$report \
	  && test $$(grep -c " 0 differ" $$report) -eq 5 && grep -q "^BUILDS DIFFER$$" $$report \
	  || { echo "compare_builds counts other differences than the three"; exit 1; }; \
	grep "differ\|^BUILDS" $$report
	@echo "compare_builds rejects the changed database"

# GDS COMPARISON
# Each level's GDS against another build's, record by record, with only the
# dates of the library and cell records left out (scripts/compare_gds.py).
# GDS_LEVELS names the levels that both builds hold.
GDS_LEVELS ?= vpr vpr_revb vpr_revc

compare-gds:
	@test -n "$(SECOND_BUILD)" || { echo "compare-gds: give SECOND_BUILD, the other build's folder"; exit 1; }
	@mkdir -p $(COMPARE_DIR)
	@failed=0; \
	for name in $(GDS_LEVELS); do \
	  echo "$$name:"; \
	  $(PYTHON_EXE) scripts/compare_gds.py $(FIRST_BUILD)/$$name/final.gds $(SECOND_BUILD)/$$name/final.gds \
	    > $(COMPARE_DIR)/$$name.gds.rpt 2>&1 || failed=1; \
	  cat $(COMPARE_DIR)/$$name.gds.rpt; \
	done; \
	exit $$failed

# A copy of the base's GDS with one coordinate moved by a database unit and
# every date changed must differ in exactly that record.
check-compare-gds-bad:
	@mkdir -p $(BUILD_DIR)/compare_gds_bad
	$(PYTHON_EXE) tests/cases/compare_gds_bad.py $(gds_output) $(BUILD_DIR)/compare_gds_bad/bad.gds \
	  > $(BUILD_DIR)/compare_gds_bad/edit.log
	@if $(PYTHON_EXE) scripts/compare_gds.py $(gds_output) $(BUILD_DIR)/compare_gds_bad/bad.gds \
	  > $(BUILD_DIR)/compare_gds_bad/compare.rpt 2>&1; then \
	  echo "compare_gds passed a changed GDS"; exit 1; \
	fi
	@moved=$$(sed -n 's/^moved \([^ ]*\) at byte \([0-9]*\)$$/  \1: XY at byte \2 \/ XY at byte \2/p' \
	  $(BUILD_DIR)/compare_gds_bad/edit.log); \
	test -n "$$moved" || { echo "the bad case names no moved record"; exit 1; }; \
	grep -qxF "$$moved" $(BUILD_DIR)/compare_gds_bad/compare.rpt \
	  && grep -q " 1 differ$$" $(BUILD_DIR)/compare_gds_bad/compare.rpt \
	  && grep -qx "GDS DIFFER" $(BUILD_DIR)/compare_gds_bad/compare.rpt \
	  || { echo "compare_gds did not find exactly the moved record"; cat $(BUILD_DIR)/compare_gds_bad/compare.rpt; exit 1; }
	@cat $(BUILD_DIR)/compare_gds_bad/compare.rpt
	@echo "compare_gds rejects the changed GDS"

# PIN COMPARISON
# Each revision's abstract must keep the committed pin tables and the outline,
# and, with OLDER_BUILD, the older release's pin shapes and size. The table
# holds positions from the core origin, which it does not state, so the core
# origin and the die are given here as the integration notes list them
# (Outline and layers).
OLDER_BUILD ?=
pin_outline := --core-origin 15.36 11.34 --die 3056.13 2037.42

compare-pins:
	@failed=0; \
	for level in vpr:$(BUILD_DIR) vpr_revb:$(REVB_DIR); do \
	  name=$${level%%:*}; folder=$${level#*:}; \
	  older=$$(test -z "$(OLDER_BUILD)" || echo "--older $(OLDER_BUILD)/$$name/views/vpr.lef"); \
	  $(PYTHON_EXE) scripts/compare_pins.py $$folder/views/vpr.lef doc/pins_$$name.rst $(pin_outline) $$older || failed=1; \
	done; \
	exit $$failed

# The grade's abstract must keep the base's pin table and outline, and the
# base abstract's pin shapes and size.
.PHONY: compare-pins-grade
compare-pins-grade:
	$(PYTHON_EXE) scripts/compare_pins.py $(GRADE_DIR)/views/vpr.lef doc/pins_vpr.rst $(pin_outline) \
	  --older $(BUILD_DIR)/views/vpr.lef

# A copy of revision B's abstract with one pin moved 2 um and another on the
# next metal up must fail on both, by name.
check-compare-pins-bad:
	@mkdir -p $(REVB_DIR)/pins_bad
	$(PYTHON_EXE) tests/cases/pins_bad.py $(REVB_DIR)/views/vpr.lef $(REVB_DIR)/pins_bad/vpr.lef > $(REVB_DIR)/pins_bad/edit.log
	@if $(PYTHON_EXE) scripts/compare_pins.py $(REVB_DIR)/pins_bad/vpr.lef doc/pins_vpr_revb.rst $(pin_outline) \
	  --older $(REVB_DIR)/views/vpr.lef > $(REVB_DIR)/pins_bad/compare.log 2>&1; then \
	  echo "compare_pins passed a changed abstract"; exit 1; \
	fi
	@log=$(REVB_DIR)/pins_bad/compare.log; \
	for change in "moved:position along the edge" "relayered:layer" "moved:pins and their shapes as in the older LEF" \
	          "relayered:pins and their shapes as in the older LEF"; do \
	  name=$$(sed -n "s/^$${change%%:*} \([^ ]*\).*/\1/p" $(REVB_DIR)/pins_bad/edit.log); \
	  test -n "$$name" || { echo "the bad case names no $${change%%:*} pin"; exit 1; }; \
	  awk -v rule="FAIL  $${change#*:} (" 'index($$0, rule) == 1 {inside = 1; next} /^[^ ]/ {inside = 0} inside' $$log \
	    | grep -qF "  $$name: " || { echo "not caught: $$change $$name"; exit 1; }; \
	done; \
	grep "^FAIL\|^PINS" $$log
	@echo "compare_pins rejects the changed abstract"

# The early equivalence of the ECO stage must fail on revision B's own
# netlist against the changed RTL, at every flop that the change reaches.
.PHONY: check-revc-equiv-bad
check-revc-equiv-bad:
	@mkdir -p $(REVC_DIR)/equiv_bad
	@if POINTS=$(REVC_DIR)/revc_points.txt GOLD=$(REVC_DIR)/synth.v GATE=$(REVB_DIR)/final.v \
	  REPORT=$(REVC_DIR)/equiv_bad/equiv.rpt yosys -q -c eco/revc_equiv.tcl -l $(REVC_DIR)/equiv_bad/equiv.log \
	  > /dev/null 2>&1; then \
	  echo "the early equivalence passed revision B against the changed RTL"; exit 1; \
	fi
	@points=$$(grep -c . $(REVC_DIR)/revc_points.txt); \
	grep -q "Of those cells 0 are proven and $$points are unproven" $(REVC_DIR)/equiv_bad/equiv.rpt \
	  || { cat $(REVC_DIR)/equiv_bad/equiv.rpt; echo "not every reached flop was caught"; exit 1; }; \
	echo "the early equivalence rejects revision B at all $$points flops that the change reaches"
