# ============================================================================
# Makefile  Build and checks of the anmf block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

TOP         := anmf
DESIGN_JSON ?= design.json
BUILD       ?= build/$(TOP)
PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
SIGNOFF_OUT ?= $(BUILD)/signoff_early
YOSYS       ?= yosys
OPENROAD    ?= openroad -exit -no_init
MODES       := func shift
SDC_FILES   := $(foreach mode,$(MODES),constraints/$(mode).sdc)

export BUILD_DIR := $(BUILD)
export SDC_FUNC  := constraints/func.sdc
export DESIGN_JSON PDK_ROOT FLOW_HOME

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SETTINGS  := flow/settings.tcl

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the content of one of its inputs changes. Its stamp
# holds the inputs' hashes and is rewritten only when they differ, so that
# a touched but unchanged file rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage with its log in the stage folder, showing the log's end on
# a failure
define stage
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(1)"
	@$(2) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Flow stages
# ============================================================================

$(BUILD)/synth/stamp: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(SETTINGS))
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/stamp
	$(call stage,synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/floorplan/stamp: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< flow/floorplan.tcl $(SETTINGS) $(SDC_FUNC) constraints/long_life.tcl)
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/stamp
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/macros/stamp: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$< flow/macros.tcl $(SETTINGS))
$(BUILD)/macros/$(TOP).odb: $(BUILD)/macros/stamp
	$(call stage,macros,$(OPENROAD) flow/macros.tcl)

$(BUILD)/pins/stamp: $(BUILD)/macros/$(TOP).odb FORCE
	$(call stamp,$< flow/pins.tcl $(SETTINGS))
$(BUILD)/pins/$(TOP).odb: $(BUILD)/pins/stamp
	$(call stage,pins,$(OPENROAD) flow/pins.tcl)

$(BUILD)/pdn/stamp: $(BUILD)/pins/$(TOP).odb FORCE
	$(call stamp,$< flow/pdn.tcl $(SETTINGS))
$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/stamp
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/place/stamp: $(BUILD)/pdn/$(TOP).odb FORCE
	$(call stamp,$< flow/place.tcl $(SETTINGS) $(SDC_FUNC) constraints/long_life.tcl)
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/stamp
	$(call stage,place,$(OPENROAD) flow/place.tcl)

.PHONY: synth floorplan macros pins pdn place
synth:     $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
macros:    $(BUILD)/macros/$(TOP).odb
pins:      $(BUILD)/pins/$(TOP).odb
pdn:       $(BUILD)/pdn/$(TOP).odb
place:     $(BUILD)/place/$(TOP).odb

# ============================================================================
# Back-end stages
# ============================================================================

PYTHON_EXE ?= python3
SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TIMED_STAGE  := $(SETTINGS) flow/figures.tcl $(SDC_FUNC) constraints/long_life.tcl

$(BUILD)/scan/stamp: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$< flow/scan.tcl $(TIMED_STAGE))
$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/stamp
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/cts/stamp: $(BUILD)/scan/$(TOP).odb FORCE
	$(call stamp,$< flow/cts.tcl flow/clock_fishbone.tcl $(TIMED_STAGE))
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/stamp
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/grt/stamp: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/clock_ndr.tcl $(TIMED_STAGE))
$(BUILD)/grt/$(TOP).odb: $(BUILD)/grt/stamp
	$(call stage,grt,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/trunk/stamp: $(BUILD)/grt/$(TOP).odb FORCE
	$(call stamp,$< flow/trunk_route.tcl flow/trunk_wiring.tcl $(SETTINGS))
$(BUILD)/trunk/trunk_wiring.txt: $(BUILD)/trunk/stamp
	$(call stage,trunk,$(OPENROAD) flow/trunk_route.tcl)

$(BUILD)/route/stamp: $(BUILD)/grt/$(TOP).odb $(BUILD)/trunk/trunk_wiring.txt FORCE
	$(call stamp,$< $(BUILD)/trunk/trunk_wiring.txt flow/detailed_route.tcl flow/trunk_wiring.tcl $(SETTINGS))
$(BUILD)/route/$(TOP).odb: $(BUILD)/route/stamp
	$(call stage,route,$(OPENROAD) flow/detailed_route.tcl)

$(BUILD)/eco/stamp: $(BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$< flow/eco.tcl flow/trunk_wiring.tcl $(SETTINGS) $(SDC_FUNC) constraints/long_life.tcl)
$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/stamp
	$(call stage,eco,ECO_ROUND=1 $(OPENROAD) flow/eco.tcl)

$(BUILD)/eco2/stamp: $(BUILD)/eco/$(TOP).odb FORCE
	$(call stamp,$< flow/eco.tcl flow/trunk_wiring.tcl $(SETTINGS) $(SDC_FUNC) constraints/long_life.tcl)
$(BUILD)/eco2/$(TOP).odb: $(BUILD)/eco2/stamp
	$(call stage,eco2,ECO_ROUND=2 $(OPENROAD) flow/eco.tcl)

$(BUILD)/final/stamp: $(BUILD)/eco2/$(TOP).odb FORCE
	$(call stamp,$< flow/finish.tcl $(TIMED_STAGE))
$(BUILD)/final/$(TOP).odb: $(BUILD)/final/stamp
	$(call stage,final,$(OPENROAD) flow/finish.tcl)

$(BUILD)/gds/stamp: $(BUILD)/final/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/final/$(TOP).def flow/gds.py)
$(BUILD)/final/$(TOP).gds: $(BUILD)/gds/stamp
	$(call stage,gds,$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/$(TOP).def --top $(TOP) --out $@ --macros $(SRAM_MASTERS))

.PHONY: scan cts grt trunk route eco eco2 final gds
scan:  $(BUILD)/scan/$(TOP).odb
cts:   $(BUILD)/cts/$(TOP).odb
grt:   $(BUILD)/grt/$(TOP).odb
trunk: $(BUILD)/trunk/trunk_wiring.txt
route: $(BUILD)/route/$(TOP).odb
eco:   $(BUILD)/eco/$(TOP).odb
eco2:  $(BUILD)/eco2/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds:   $(BUILD)/final/$(TOP).gds

# ============================================================================
# Hand-off views
# ============================================================================

# Each mode and corner's early and late Liberty views are written in a
# session of their own from the corner's SPEF, so that no other corner's
# delays leak into them
VIEW_CORNERS := slow typical fast
VIEW_SIDES   := early late
VIEW_DIR     := $(BUILD)/views
VIEW_INPUTS  := $(BUILD)/final/$(TOP).odb flow/views.tcl $(SETTINGS)
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBS    := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,$(VIEW_SIDES), \
  $(VIEW_DIR)/$(TOP)_$(mode)_$(corner)_$(side).lib)))
VIEW_FILES   := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_SPEFS) $(VIEW_LIBS) \
  $(foreach mode,$(MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)

$(VIEW_DIR)/$(TOP).lef: $(VIEW_INPUTS) flow/abstract.py
	$(call stage,views,VIEW=abstract $(OPENROAD) flow/views.tcl)
	@$(OPENROAD) -python flow/abstract.py --top $(TOP) --bare $(VIEW_DIR)/$(TOP)_bare.lef --out $@ \
	  > $(VIEW_DIR)/abstract.log 2>&1 || { tail -n 30 $(VIEW_DIR)/abstract.log; exit 1; }
	@rm -f $(VIEW_DIR)/$(TOP)_bare.lef

# The final stage writes the nominal extraction under the stage's own name
$(VIEW_DIR)/$(TOP)_typical.spef: $(BUILD)/final/$(TOP).odb
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD)/final/$(TOP).spef $@

$(VIEW_DIR)/$(TOP)_%.spef: $(BUILD)/final/$(TOP).odb
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD)/final/$(TOP)_$*.spef $@

# Both views of a mode and corner come from one session
define liberty_views
$(VIEW_DIR)/$(TOP)_$(1)_$(2)_early.lib $(VIEW_DIR)/$(TOP)_$(1)_$(2)_late.lib &: $(VIEW_DIR)/$(TOP)_$(2).spef \
  $(VIEW_INPUTS) flow/timing_views.tcl constraints/$(1).sdc constraints/long_life.tcl
	VIEW=$(2) VIEW_MODE=$(1) $(OPENROAD) flow/views.tcl > $(VIEW_DIR)/liberty_$(1)_$(2).log 2>&1 || { tail -n 30 $(VIEW_DIR)/liberty_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_views,$(mode),$(corner)))))

$(VIEW_DIR)/$(TOP)_%.sdc: constraints/%.sdc constraints/long_life.tcl $(VIEW_SPEFS) $(VIEW_INPUTS)
	VIEW=$* $(OPENROAD) flow/views.tcl > $(VIEW_DIR)/sdc_$*.log 2>&1 || { tail -n 30 $(VIEW_DIR)/sdc_$*.log; exit 1; }

$(VIEW_DIR)/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

.PHONY: views
views: $(VIEW_FILES)

# The flat layout's derated port arcs in one mode at one corner, and the
# project's SDC of one mode on the database, for the view checks to compare
# with
VIEW_CHECKS     := $(BUILD)/checks/views
VIEW_REFERENCES := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/flat_arcs_$(mode)_$(corner).txt)) \
  $(foreach mode,$(MODES),$(VIEW_CHECKS)/sdc_reference_$(mode).txt)

define flat_arcs
$(VIEW_CHECKS)/flat_arcs_$(1)_$(2).txt: $(BUILD)/final/$(TOP).odb $(VIEW_DIR)/$(TOP)_$(1).sdc $(VIEW_DIR)/$(TOP)_$(2).spef \
  scripts/check_views.tcl
	@mkdir -p $(VIEW_CHECKS)
	@CHECK_VIEW=flat CHECK_MODE=$(1) CHECK_CORNER=$(2) $(OPENROAD) scripts/check_views.tcl > $(VIEW_CHECKS)/flat_$(1)_$(2).log 2>&1 || { tail -n 20 $(VIEW_CHECKS)/flat_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call flat_arcs,$(mode),$(corner)))))

$(VIEW_CHECKS)/sdc_reference_%.txt: $(VIEW_FILES) scripts/check_views.tcl constraints/%.sdc constraints/long_life.tcl
	@mkdir -p $(VIEW_CHECKS)
	@CHECK_VIEW=sdc_reference CHECK_MODE=$* $(OPENROAD) scripts/check_views.tcl > $(VIEW_CHECKS)/sdc_reference_$*.log 2>&1 || { tail -n 20 $(VIEW_CHECKS)/sdc_reference_$*.log; exit 1; }

.PHONY: check-views check-views-negative

# LEF against the database, SPEF by corner, Liberty arcs against the flat
# timing and each mode's SDC read alone, one session each
check-views: $(VIEW_FILES) $(VIEW_REFERENCES)
	@failed=0; \
	view_check() { \
	  log=$(VIEW_CHECKS)/$$1.log; shift; \
	  if env "$$@" $(OPENROAD) scripts/check_views.tcl > $$log 2>&1; then \
	    grep -E "^(PASS|FAIL|NOTE)" $$log || failed=1; \
	  else grep -E "^(PASS|FAIL|NOTE)" $$log || true; tail -n 3 $$log; failed=1; fi; \
	}; \
	view_check lef CHECK_VIEW=lef; \
	view_check spef CHECK_VIEW=spef; \
	for mode in $(MODES); do for corner in $(VIEW_CORNERS); do for side in $(VIEW_SIDES); do \
	  view_check liberty_$${mode}_$${corner}_$$side CHECK_VIEW=liberty CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SIDE=$$side; \
	done; done; done; \
	for mode in $(MODES); do view_check sdc_$$mode CHECK_VIEW=sdc CHECK_MODE=$$mode; done; \
	exit $$failed

# Both slow func views written with the derates turned off, for the negative
# check
VIEW_UNDERATED := $(foreach side,$(VIEW_SIDES),$(VIEW_CHECKS)/negative/underated/$(TOP)_func_slow_$(side).lib)

$(VIEW_UNDERATED) &: $(VIEW_DIR)/$(TOP)_slow.spef $(VIEW_INPUTS) flow/timing_views.tcl constraints/func.sdc \
  constraints/long_life.tcl tests/cases/views_liberty_underated.tcl
	@mkdir -p $(VIEW_CHECKS)/negative
	@VIEW=slow VIEW_MODE=func $(OPENROAD) tests/cases/views_liberty_underated.tcl > $(VIEW_CHECKS)/negative/underated.log 2>&1 || \
	  { tail -n 20 $(VIEW_CHECKS)/negative/underated.log; exit 1; }

# The view checks must reject damaged copies of the views: the late slow
# func Liberty with a moved arc of each kind, a moved transition, another
# temperature and a renamed pin, the slow func views without their early
# arcs and written without the derates, a missing view, the
# LEF with a pin moved and one dropped, a supply shape, an obstruction
# dropped, one short of the outline and one over a pin, a gate area dropped,
# a diffusion area doubled and a narrower outline, the func SDC with a
# changed budget, an unknown port and a variable, and the slow SPEF taken
# from the nominal extraction
check-views-negative: $(VIEW_FILES) $(VIEW_CHECKS)/flat_arcs_func_slow.txt $(VIEW_CHECKS)/sdc_reference_func.txt \
  $(VIEW_UNDERATED)
	@mkdir -p $(VIEW_CHECKS)/negative
	@for case in liberty lef sdc spef; do \
	  log=$(VIEW_CHECKS)/negative/$$case.log; \
	  if CHECK_VIEW=$$case CHECK_CORNER=slow CHECK_MODE=func CHECK_SIDE=late $(OPENROAD) tests/cases/views_$${case}_damage.tcl > $$log 2>&1; then \
	    grep -E "^(PASS|FAIL|NOTE)" $$log || true; echo "check_views passed a damaged $$case view"; exit 1; fi; \
	  grep -E "^FAIL" $$log || { tail -n 20 $$log; exit 1; }; \
	done
	@for line in corner pins setup hold clock_to_output transition; do \
	  grep -q "FAIL  liberty_func_slow_late_$$line " $(VIEW_CHECKS)/negative/liberty.log || { echo "no FAIL liberty_func_slow_late_$$line"; exit 1; }; done
	@for line in lef_outline lef_pins lef_supplies lef_obstructions lef_pin_access lef_antenna; do \
	  grep -q "FAIL  $$line " $(VIEW_CHECKS)/negative/lef.log || { echo "no FAIL $$line"; exit 1; }; done
	@for line in sdc_func_resolved sdc_func_read sdc_func_timing; do \
	  grep -q "FAIL  $$line " $(VIEW_CHECKS)/negative/sdc.log || { echo "no FAIL $$line"; exit 1; }; done
	@grep -q "FAIL  spef_slow " $(VIEW_CHECKS)/negative/spef.log || { echo "no FAIL spef_slow"; exit 1; }
	@for case in early_dropped underated; do for side in $(VIEW_SIDES); do \
	  log=$(VIEW_CHECKS)/negative/liberty_$${case}_$$side.log; \
	  if CHECK_VIEW=liberty CHECK_CORNER=slow CHECK_MODE=func CHECK_SIDE=$$side $(OPENROAD) tests/cases/views_liberty_$$case.tcl > $$log 2>&1; then \
	    grep -E "^(PASS|FAIL|NOTE)" $$log || true; echo "check_views passed the $$side view of case $$case"; exit 1; fi; \
	  grep -E "^FAIL" $$log || { tail -n 20 $$log; exit 1; }; \
	done; done
	@for line in early_dropped_early:hold early_dropped_early:clock_to_output early_dropped_late:hold \
	    underated_early:setup underated_early:hold underated_early:clock_to_output \
	    underated_late:setup underated_late:hold underated_late:clock_to_output; do \
	  log=$${line%%:*}; \
	  grep -q "FAIL  liberty_func_slow_$${log##*_}_$${line#*:} " $(VIEW_CHECKS)/negative/liberty_$$log.log || { echo "no FAIL $$line"; exit 1; }; done
	@if CHECK_VIEW=liberty CHECK_CORNER=slow CHECK_MODE=func CHECK_SIDE=early $(OPENROAD) tests/cases/views_liberty_missing.tcl \
	  > $(VIEW_CHECKS)/negative/liberty_missing.log 2>&1; then echo "check_views passed a missing Liberty view"; exit 1; fi
	@grep -q "cannot read .*anmf_func_slow_early_missing.lib" $(VIEW_CHECKS)/negative/liberty_missing.log || \
	  { tail -n 5 $(VIEW_CHECKS)/negative/liberty_missing.log; exit 1; }
	@echo "check_views rejects damaged views"

# ============================================================================
# Back-end checks
# ============================================================================

CHECK_MODES   := func shift
CHECK_CORNERS := slow typical fast

.PHONY: check-clock-tree check-clock-tree-negative scan-shift scan-shift-negative

# Clock-path slew, skew and trunk layers, one session per mode and corner
check-clock-tree: $(BUILD)/final/$(TOP).odb
	@mkdir -p $(BUILD)/checks
	@failed=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(BUILD)/checks/clock_tree_$${mode}_$${corner}.log; \
	  if CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clock_tree.tcl > $$log 2>&1; then \
	    grep -E "^(PASS|FAIL|NOTE)" $$log; \
	  else grep -E "^(PASS|FAIL|NOTE)" $$log || tail -n 20 $$log; failed=1; fi; \
	done; done; \
	exit $$failed

# The clock tree check must reject a tree that a case script has damaged
# (one trunk net without its rule, one clock buffer made weak)
check-clock-tree-negative: $(BUILD)/final/$(TOP).odb
	@mkdir -p $(BUILD)/checks
	@if CHECK_MODE=func CHECK_CORNER=slow $(OPENROAD) tests/cases/clock_tree_damage.tcl > $(BUILD)/checks/clock_tree_negative.log 2>&1; then \
	  cat $(BUILD)/checks/clock_tree_negative.log; echo "check_clock_tree passed a damaged clock tree"; exit 1; fi
	@grep -q "FAIL  trunk_rule" $(BUILD)/checks/clock_tree_negative.log
	@grep -q "FAIL  clock_slew" $(BUILD)/checks/clock_tree_negative.log
	@echo "check_clock_tree rejects a damaged clock tree"

scan-shift: $(VIEW_DIR)/$(TOP).lef
	scripts/scan_shift.sh $(VIEW_DIR)/$(TOP).v $(BUILD)/scan/chains.txt $(BUILD)/checks/scan_shift

# The shift simulation must fail on a netlist with one chain cut
scan-shift-negative: $(VIEW_DIR)/$(TOP).lef
	@mkdir -p $(BUILD)/checks
	CUT_NETLIST=$(BUILD)/checks/scan_cut.v $(OPENROAD) tests/cases/scan_cut.tcl > $(BUILD)/checks/scan_cut.log 2>&1
	@if scripts/scan_shift.sh $(BUILD)/checks/scan_cut.v $(BUILD)/scan/chains.txt $(BUILD)/checks/scan_shift_negative > $(BUILD)/checks/scan_shift_negative.log 2>&1; then \
	  cat $(BUILD)/checks/scan_shift_negative.log; echo "scan_shift passed a netlist with a cut chain"; exit 1; fi
	@grep -q "FAIL  chain 3" $(BUILD)/checks/scan_shift_negative.log
	@echo "scan_shift rejects a netlist with a cut chain"

# ============================================================================
# Sign-off
# ============================================================================

# Every project check runs even when an earlier one fails, and the sign-off
# run follows them, then the same for the release 1.2 ECO. The target fails
# when any of them did.
SIGNOFF_DIR ?= build/signoff/$(TOP)
SIGNOFF_CHECKS := check-derates check-derates-negative check-floorplan check-floorplan-negative \
  four-state scan-shift scan-shift-negative check-clock-tree check-clock-tree-negative \
  check-views check-views-negative internal-checks internal-checks-negative \
  norm-launch-proof norm-launch-proof-negative

.PHONY: signoff
signoff: gds views
	@mkdir -p $(BUILD)/checks
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory BUILD=$(BUILD) $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --out $(SIGNOFF_DIR) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) eco-signoff || failed="$$failed eco-signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# ============================================================================
# Flow checks
# ============================================================================

.PHONY: check-derates check-derates-negative check-flow-faults check-floorplan check-floorplan-negative signoff-early ci-flow

check-derates:
	tclsh scripts/check_derates.tcl $(SDC_FILES)

# The derate check must reject an SDC that lacks the aging term
check-derates-negative:
	@mkdir -p $(BUILD)/checks
	@if tclsh scripts/check_derates.tcl tests/cases/func_without_aging.sdc > $(BUILD)/checks/derates_negative.log 2>&1; then \
	  cat $(BUILD)/checks/derates_negative.log; echo "check_derates passed an SDC without the aging derate"; exit 1; fi
	@grep -q "FAIL .*late cell derate is 1.05" $(BUILD)/checks/derates_negative.log
	@echo "check_derates rejects an SDC without the aging derate"

# The flow's own checks must stop an unconstrained endpoint, a constraint
# that matches nothing, overlapping macros and an unconnected supply
check-flow-faults: $(BUILD)/pdn/$(TOP).odb
	@mkdir -p $(BUILD)/checks
	$(OPENROAD) tests/cases/flow_faults.tcl 2>&1 | tee $(BUILD)/checks/flow_faults.log | grep -E "^(REJECTED|ACCEPTED|WRONG|every)"

check-floorplan: $(BUILD)/place/$(TOP).odb
	@mkdir -p $(BUILD)/checks
	PLACED_DB=$< FLOORPLAN_DB=$(BUILD)/floorplan/$(TOP).odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/checks/floorplan.log

# The floorplan check must reject a placed design that a case script has
# damaged (a mirrored macro, a pin on the wrong edge, a missing keep-out)
check-floorplan-negative: $(BUILD)/place/$(TOP).odb
	@mkdir -p $(BUILD)/checks
	@if PLACED_DB=$< FLOORPLAN_DB=$(BUILD)/floorplan/$(TOP).odb \
	  $(OPENROAD) tests/cases/floorplan_damage.tcl > $(BUILD)/checks/floorplan_negative.log 2>&1; then \
	  cat $(BUILD)/checks/floorplan_negative.log; echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	@grep -q "FAIL  orientation_u_factor0" $(BUILD)/checks/floorplan_negative.log
	@grep -q "FAIL  pin_sides" $(BUILD)/checks/floorplan_negative.log
	@grep -q "FAIL  hold_keep_outs" $(BUILD)/checks/floorplan_negative.log
	@echo "check_floorplan rejects a damaged floorplan"

signoff-early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $< --out $(SIGNOFF_OUT)

ci-flow: place check-derates check-derates-negative check-flow-faults check-floorplan check-floorplan-negative signoff-early

# ============================================================================
# Model, testbench and RTL checks
# ============================================================================

.PHONY: model cases-check bench verify four-state ring-race ci

model:
	python3 model/test_model.py
	python3 model/check_float.py

cases-check:
	python3 model/make_cases.py --check

bench:
	signoff run signoff/$(TOP).toml --only design,bench --out $(BUILD)/signoff_bench

# Lock, testbench, coverage and mutants in one sign-off run
verify:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_verify

four-state:
	scripts/four_state.sh $(BUILD)/four_state

# The ring slice alone with synchronizers that may lose a cycle
ring-race:
	scripts/ring_race.sh -o $(BUILD)/ring_race

# The testbench with assertions bound inside the covariance wrappers, and
# the proof that the whitener never holds a norm-phase launch on term 7.
# Each must fail on the fault that it covers.
.PHONY: internal-checks internal-checks-negative norm-launch-proof norm-launch-proof-negative

internal-checks:
	tb/internal_checks.sh -o $(BUILD)/internal_checks

internal-checks-negative:
	@mkdir -p $(BUILD)/checks
	@if tb/internal_checks.sh -o $(BUILD)/internal_checks_negative -p tests/cases/cov_read_every_token.patch > $(BUILD)/checks/internal_checks_negative.log 2>&1; then \
	  cat $(BUILD)/checks/internal_checks_negative.log; echo "internal checks passed the covariance read fault"; exit 1; fi
	@grep -q "read 3 times since its last write" $(BUILD)/internal_checks_negative/*.log
	@echo "internal checks reject the covariance read fault"

norm-launch-proof:
	tests/formal/norm_launch.sh -o $(BUILD)/norm_launch

norm-launch-proof-negative:
	@mkdir -p $(BUILD)/checks
	@if tests/formal/norm_launch.sh -o $(BUILD)/norm_launch_negative -p tests/cases/norm_launch_fault.patch > $(BUILD)/checks/norm_launch_negative.log 2>&1; then \
	  cat $(BUILD)/checks/norm_launch_negative.log; echo "the norm-phase proof passed its fault"; exit 1; fi
	@grep -q "FAIL  norm-phase launch proof" $(BUILD)/checks/norm_launch_negative.log
	@grep -q "DONE (FAIL" $(BUILD)/norm_launch_negative/sby.log
	@echo "the norm-phase proof rejects its fault"

# ============================================================================
# Release 1.2: bin mask ECO on the release 1.1 database
# ============================================================================

# The ECO reads the base build's final database and writes only into its
# own folder. Its RTL, testbench and model are the project's files with the
# patches in eco/ applied to a copy.
ECO           := bin_mask
ECO_BUILD     ?= $(BUILD)_$(ECO)
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED    := $(sort $(shell find rtl tb model tests scripts constraints -type f 2>/dev/null)) design.json
ECO_SIGNOFF   ?= build/signoff/$(TOP)_$(ECO)
CELL_LIBERTY  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LAYOUT_IN := flow/eco_layout.tcl flow/trunk_wiring.tcl $(TIMED_STAGE)

define eco_stage
	@mkdir -p $(ECO_BUILD)/$(1)
	@echo "== eco $(1)"
	@$(2) > $(ECO_BUILD)/$(1)/$(1).log 2>&1 || { tail -n 30 $(ECO_BUILD)/$(1)/$(1).log; exit 1; }
endef

$(ECO_BUILD)/stamps/source: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) flow/eco_source.py)
$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/source
	$(call eco_stage,source,python3 flow/eco_source.py --out $(ECO_SRC) --design $@ $(ECO_PATCHES))

# The release synthesis script on the patched RTL
$(ECO_BUILD)/stamps/synth: $(ECO_BUILD)/design.json FORCE
	$(call stamp,$< $(ECO_SRC)/rtl/*.sv flow/synth.tcl $(SETTINGS))
$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/stamps/synth
	$(call eco_stage,synth,BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_BUILD)/design.json $(YOSYS) -c flow/synth.tcl)

# The ring slice's own registers (not its frame decoder, synchronizers or
# core port) and the ring output word are copied whole, because their
# decodes lie beyond the reach of the patch's random patterns
ECO_WHOLE := 'u_ring.[!u]*' 'ring_out_data*'

$(ECO_BUILD)/stamps/patch: $(BUILD)/final/$(TOP).odb $(ECO_BUILD)/synth/$(TOP).v FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	@echo "$(ECO_WHOLE)" > $(ECO_BUILD)/stamps/whole
	$(call stamp,$(BUILD)/final/$(TOP).odb $(ECO_BUILD)/synth/$(TOP).v flow/eco_patch.py $(ECO_BUILD)/stamps/whole)
$(ECO_BUILD)/patch/$(TOP).odb: $(ECO_BUILD)/stamps/patch
	$(call eco_stage,patch,openroad -python -exit flow/eco_patch.py --db $(BUILD)/final/$(TOP).odb \
	  --netlist $(ECO_BUILD)/synth/$(TOP).v --liberty $(CELL_LIBERTY) --prefix eco_$(ECO)_ \
	  --whole $(ECO_WHOLE) --out-db $@ --report $(ECO_BUILD)/patch/patch.json)

# Three rounds: the patch placed, joined and routed on the start
# parasitics, then two repairs, each on the round before's extraction. The
# last round writes eco2, where the release's final stage reads.
$(ECO_BUILD)/stamps/eco: $(ECO_BUILD)/patch/$(TOP).odb FORCE
	$(call stamp,$< $(ECO_BUILD)/patch/patch.json $(BUILD)/final/$(TOP)_slow.spef $(BUILD)/final/$(TOP)_fast.spef \
	  $(BUILD)/scan/chains.txt $(ECO_LAYOUT_IN))
$(ECO_BUILD)/eco/$(TOP).odb: $(ECO_BUILD)/stamps/eco
	$(call eco_stage,eco,ECO_ROUND=1 BUILD_DIR=$(ECO_BUILD) BASE_BUILD_DIR=$(BUILD) $(OPENROAD) flow/eco_layout.tcl)

$(ECO_BUILD)/stamps/eco_repair: $(ECO_BUILD)/eco/$(TOP).odb FORCE
	$(call stamp,$< $(ECO_BUILD)/eco/$(TOP).spef $(ECO_LAYOUT_IN))
$(ECO_BUILD)/eco_repair/$(TOP).odb: $(ECO_BUILD)/stamps/eco_repair
	$(call eco_stage,eco_repair,ECO_ROUND=2 BUILD_DIR=$(ECO_BUILD) BASE_BUILD_DIR=$(BUILD) $(OPENROAD) flow/eco_layout.tcl)

$(ECO_BUILD)/stamps/eco2: $(ECO_BUILD)/eco_repair/$(TOP).odb FORCE
	$(call stamp,$< $(ECO_BUILD)/eco_repair/$(TOP).spef $(ECO_LAYOUT_IN))
$(ECO_BUILD)/eco2/$(TOP).odb: $(ECO_BUILD)/stamps/eco2
	$(call eco_stage,eco2,ECO_ROUND=3 BUILD_DIR=$(ECO_BUILD) BASE_BUILD_DIR=$(BUILD) $(OPENROAD) flow/eco_layout.tcl)

# The release's own final stage and stream-out
$(ECO_BUILD)/stamps/final: $(ECO_BUILD)/eco2/$(TOP).odb FORCE
	$(call stamp,$< flow/finish.tcl $(TIMED_STAGE))
$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/stamps/final
	$(call eco_stage,final,BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/finish.tcl)

$(ECO_BUILD)/stamps/gds: $(ECO_BUILD)/final/$(TOP).odb FORCE
	$(call stamp,$(ECO_BUILD)/final/$(TOP).def flow/gds.py)
$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/stamps/gds
	$(call eco_stage,gds,$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/final/$(TOP).def --top $(TOP) --out $@ --macros $(SRAM_MASTERS))

.PHONY: eco-source eco-synth eco-patch eco-layout eco-final eco-gds eco-views
eco-source: $(ECO_BUILD)/design.json
eco-synth:  $(ECO_BUILD)/synth/$(TOP).v
eco-patch:  $(ECO_BUILD)/patch/$(TOP).odb
eco-layout: $(ECO_BUILD)/eco2/$(TOP).odb
eco-final:  $(ECO_BUILD)/final/$(TOP).odb
eco-gds:    $(ECO_BUILD)/final/$(TOP).gds

# The hand-off views and layout checks of the ECO are the release's own
# targets run on the ECO folder, which must not rebuild its final stage
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final/$(TOP).odb -o $(ECO_BUILD)/final/$(TOP).gds

eco-views: $(ECO_BUILD)/final/$(TOP).gds
	$(ECO_MAKE) views

# Checks on the patched sources run inside the patched copy
ECO_SRC_ABS = $(abspath $(ECO_SRC))
ECO_ABS     = $(abspath $(ECO_BUILD))

.PHONY: eco-four-state eco-internal-checks eco-internal-checks-negative eco-norm-launch-proof eco-norm-launch-proof-negative
eco-four-state: $(ECO_BUILD)/design.json
	cd $(ECO_SRC) && scripts/four_state.sh $(ECO_ABS)/four_state

eco-internal-checks: $(ECO_BUILD)/design.json
	cd $(ECO_SRC) && tb/internal_checks.sh -o $(ECO_ABS)/internal_checks

eco-internal-checks-negative: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_BUILD)/checks
	@if (cd $(ECO_SRC) && tb/internal_checks.sh -o $(ECO_ABS)/internal_checks_negative -p tests/cases/cov_read_every_token.patch) \
	  > $(ECO_BUILD)/checks/internal_checks_negative.log 2>&1; then \
	  cat $(ECO_BUILD)/checks/internal_checks_negative.log; echo "internal checks passed the covariance read fault"; exit 1; fi
	@grep -q "read 3 times since its last write" $(ECO_BUILD)/internal_checks_negative/*.log
	@echo "internal checks reject the covariance read fault on the patched RTL"

eco-norm-launch-proof: $(ECO_BUILD)/design.json
	cd $(ECO_SRC) && tests/formal/norm_launch.sh -o $(ECO_ABS)/norm_launch

eco-norm-launch-proof-negative: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_BUILD)/checks
	@if (cd $(ECO_SRC) && tests/formal/norm_launch.sh -o $(ECO_ABS)/norm_launch_negative -p tests/cases/norm_launch_fault.patch) \
	  > $(ECO_BUILD)/checks/norm_launch_negative.log 2>&1; then \
	  cat $(ECO_BUILD)/checks/norm_launch_negative.log; echo "the norm-phase proof passed its fault"; exit 1; fi
	@grep -q "FAIL  norm-phase launch proof" $(ECO_BUILD)/checks/norm_launch_negative.log
	@grep -q "DONE (FAIL" $(ECO_BUILD)/norm_launch_negative/sby.log
	@echo "the norm-phase proof rejects its fault on the patched RTL"

# The floorplan and scan targets on the ECO's final database, against the
# release floorplan
.PHONY: eco-check-floorplan
eco-check-floorplan: $(ECO_BUILD)/final/$(TOP).odb
	@mkdir -p $(ECO_BUILD)/checks
	PLACED_DB=$(ECO_BUILD)/final/$(TOP).odb FLOORPLAN_DB=$(BUILD)/floorplan/$(TOP).odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_BUILD)/checks/floorplan.log

ECO_LAYOUT_CHECKS := scan-shift scan-shift-negative check-clock-tree check-clock-tree-negative \
  check-views check-views-negative
ECO_CHECKS := check-derates check-derates-negative eco-check-floorplan eco-four-state eco-internal-checks \
  eco-internal-checks-negative eco-norm-launch-proof eco-norm-launch-proof-negative $(ECO_LAYOUT_CHECKS)

# Every check runs even when an earlier one fails, then the ECO's sign-off
.PHONY: eco-signoff eco-verify eco-full-deck
eco-signoff: eco-views
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  case " $(ECO_LAYOUT_CHECKS) " in \
	    *" $$check "*) $(ECO_MAKE) $$check || failed="$$failed $$check" ;; \
	    *) $(MAKE) --no-print-directory $$check || failed="$$failed $$check" ;; \
	  esac; \
	done; \
	signoff run signoff/$(TOP)_$(ECO).toml -D base=$(BUILD) -D eco=$(ECO_BUILD) --out $(ECO_SIGNOFF) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Testbench, coverage and mutants of the patched design
eco-verify: $(ECO_BUILD)/design.json
	signoff run signoff/$(TOP)_$(ECO).toml -D base=$(BUILD) -D eco=$(ECO_BUILD) --only design,bench,coverage,mutants \
	  --out $(ECO_BUILD)/signoff_verify

# Every fault of tests/cases/bin_mask, planted on top of the ECO's patches,
# must fail the ECO's testbench (about three minutes a fault)
.PHONY: eco-bench-faults
eco-bench-faults:
	@failed=""; \
	for fault in tests/cases/bin_mask/*.patch; do \
	  name=$$(basename $$fault .patch); folder=$(ECO_BUILD)/faults/$$name; \
	  python3 flow/eco_source.py --out $$folder/src --design $$folder/design.json $(ECO_PATCHES) $$fault > /dev/null || { failed="$$failed $$name"; continue; }; \
	  if signoff run signoff/$(TOP)_$(ECO).toml -D eco=$$folder --only design,bench --out $$folder/signoff > $$folder/bench.log 2>&1; then \
	    echo "$$name: the testbench passed"; failed="$$failed $$name"; \
	  else echo "$$name: $$(grep -c 'BENCH FAIL' $$folder/bench.log) runs fail"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "faults not caught:$$failed"; exit 1; fi

# The kit's whole DRC deck on the ECO's GDS (hours)
eco-full-deck: $(ECO_BUILD)/final/$(TOP).gds
	signoff run signoff/$(TOP)_$(ECO)_full_deck.toml -D base=$(BUILD) -D eco=$(ECO_BUILD) --only drc \
	  --out build/signoff/$(TOP)_$(ECO)_full_deck

# ============================================================================
# Continuous integration
# ============================================================================

# The release 1.1 RTL and testbench are frozen, so CI runs the base's lock,
# design and bench, and coverage and mutants on the patched design only
.PHONY: ci-verify
ci-verify:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff_ci

ci: model cases-check ci-verify eco-verify four-state ring-race ci-flow

# ============================================================================
# Layout picture
# ============================================================================

PICTURE_STAGE ?= final
PICTURE_DB    := $(BUILD)/$(PICTURE_STAGE)/$(TOP).odb
PICTURE_DEF   := $(BUILD)/picture/$(TOP).def
PYTHON_EXE    ?= python3

# The stage is built only when its database is missing. An existing one is
# drawn as it stands, so that a copied final folder needs no flow behind it.
# The picture DEF has a folder of its own, because the final stage's DEF
# feeds the GDS.
.PHONY: picture
picture: $(if $(wildcard $(PICTURE_DB)),,$(PICTURE_DB))
	$(call stage,picture,PICTURE_DB=$(PICTURE_DB) PICTURE_DEF=$(PICTURE_DEF) $(OPENROAD) flow/picture_def.tcl)
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=runs/layout.png PICTURE_WIDTH=1600 $(PYTHON_EXE) flow/picture.py
	@ls -l runs/layout.png
