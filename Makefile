SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

FLOW_WORK := $(CURDIR)/build/flow
STAMPS := $(FLOW_WORK)/stamps
RESULTS := $(FLOW_WORK)/results/asap7/kahala_demap/base
REPORTS := $(FLOW_WORK)/reports/asap7/kahala_demap/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no
# scan twin, and SDF* and ICG* stay barred: scan flops come from flow/scan_swap.tcl.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Thread counts are fixed, so that a rebuild repeats a run exactly. Detailed routing is most of
# the run at this size; at 14 threads it peaked at 46 GB of the machine's 47 (run r08), so it
# takes 10.
CORES := 8
CORES_route := 10
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

# inputs of each stage, by content
INPUTS_synth := $(sort $(wildcard rtl/*.v)) constraints/func.sdc flow/config.mk flow/synth.tcl
INPUTS_floorplan := $(STAMPS)/synth.sum flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
INPUTS_globalplace := $(STAMPS)/floorplan.sum flow/scan_stitch.tcl flow/pins.tcl flow/supplies.tcl
INPUTS_place := $(STAMPS)/globalplace.sum flow/place_repair.tcl flow/supplies.tcl
INPUTS_cts := $(STAMPS)/place.sum flow/cts_repair.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/scan_order.tcl
INPUTS_grt := $(STAMPS)/cts.sum flow/global_route.tcl flow/grt_repair.tcl flow/eco_hold.tcl \
	flow/eco_setup.tcl constraints/func.sdc constraints/shift.sdc
INPUTS_route := $(STAMPS)/grt.sum
INPUTS_final := $(STAMPS)/route.sum flow/final_report.tcl

STEPS_synth := do-yosys-canonicalize do-yosys do-1_synth
STEPS_floorplan := do-floorplan
STEPS_globalplace := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
STEPS_place := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
STEPS_cts := do-cts
STEPS_final := do-finish do-gds

PREVIOUS_floorplan := synth
PREVIOUS_globalplace := floorplan
PREVIOUS_place := globalplace
PREVIOUS_cts := place
PREVIOUS_grt := cts
PREVIOUS_route := grt
PREVIOUS_final := route

STAGES := synth floorplan globalplace place cts grt route final

.PHONY: all synth floorplan globalplace place cts grt route final signoff views ci-flow check-placed early clean-flow FORCE
all: place

$(foreach stage,$(STAGES),$(eval $(stage): $(STAMPS)/$(stage).done))

# A stage's sum is rewritten only when the content of its inputs changes, so dates alone
# never rerun a stage. Each make writes its own temporary file, because CI reads the sums from
# two makes at once.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	rm -f $(RESULTS)/clock_period.txt
	$(ORFS) $(STEPS_synth)
	cp $< $@

define stage_rule
$(STAMPS)/$(1).sum: $(STAMPS)/$(PREVIOUS_$(1)).sum
$(STAMPS)/$(1).done: $(STAMPS)/$(1).sum $(STAMPS)/$(PREVIOUS_$(1)).done
	$$(ORFS) $$(if $$(CORES_$(1)),NUM_CORES=$$(CORES_$(1))) $$(STEPS_$(1))
	cp $$< $$@
endef
$(foreach stage,$(filter-out synth grt route,$(STAGES)),$(eval $(call stage_rule,$(stage))))

# Hold is repaired on the global routes, one mode and corner a session as sign-off times it, so
# that the one detailed route takes the hold buffers (flow/eco.mk). The flow's own repair after
# global routing would load both corners at once. Global routing with its repairs and detailed
# routing are stages of their own, so that a stopped detailed route restarts from the repaired
# global routes.
$(STAMPS)/grt.sum: $(STAMPS)/cts.sum
$(STAMPS)/grt.done: $(STAMPS)/grt.sum $(STAMPS)/cts.done
	$(ORFS) NUM_CORES=$(CORES_route) do-5_1_grt
	$(ORFS) vars > /dev/null
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_unrepaired.odb
	$(call REPAIR_PASSES,$(RESULTS)/5_1_grt_unrepaired.odb,$(RESULTS)/5_1_grt.odb,5_1_grt)
	cp $< $@

$(STAMPS)/route.sum: $(STAMPS)/grt.sum
$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/grt.done
	$(ORFS) NUM_CORES=$(CORES_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# own checks of a placed database, in the flow's environment, side by side
CHECKED ?= $(RESULTS)/3_3_place_gp.odb
VARS := $(FLOW_WORK)/objects/asap7/kahala_demap/base/vars.sh
CHECK := export FLOW_HOME=$(FLOW_HOME) && source $(VARS) && DATABASE=$(CHECKED) OUTLINE_REPORT=$(REPORTS)/2_outline.rpt
PLACED_CHECKS := floorplan flow_sdc func_sdc shift_sdc
PLACED_JOBS ?= 4
SCRIPT_floorplan := scripts/check_floorplan.tcl
ENV_flow_sdc := SDC=constraints/func.sdc
ENV_func_sdc := TEST_PINS=held SDC=constraints/func.sdc
ENV_shift_sdc := TEST_PINS=held LIFT_CASE=test_mode SDC=constraints/shift.sdc

check-placed: $(STAMPS)/globalplace.done
	$(ORFS) vars > /dev/null
	$(MAKE) --no-print-directory -k -j $(PLACED_JOBS) $(addprefix check-placed-,$(PLACED_CHECKS))

# Each log is printed whole when its check ends, so that the checks' lines do not interleave.
check-placed-%:
	$(CHECK) $(ENV_$*) $(OPENROAD) -no_splash -exit $(or $(SCRIPT_$*),scripts/check_constraints.tcl) \
		> $(REPORTS)/check_$*.log 2>&1; status=$$?; cat $(REPORTS)/check_$*.log; exit $$status

ci-flow: check-placed

early: $(STAMPS)/place.done
	signoff run signoff/kahala_demap.toml -j 8 --early $(RESULTS)/3_place.odb --out build/signoff-early

# The sign-off command over every check, then the own scripts for what it does not measure
# (flow/own_checks.mk). Every one runs; the target fails if any of them fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv for the record check.
# SIGNOFF_JOBS sets how many of its checks run side by side (each check keeps its own thread count).
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
signoff: $(STAMPS)/final.done
	status=0; signoff run signoff/kahala_demap.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k -f flow/own_checks.mk own-checks RESULTS=$(RESULTS) \
		OWN_CLOCK_SPEF=$(RESULTS)/6_final.spef || status=1; \
	exit $$status

# ECO stage between routing and the final stage
include flow/eco.mk

# hand-off views of the final database
include flow/views.mk

clean-flow:
	rm -rf $(FLOW_WORK)

# continuous integration: the model and function checks beside the flow through global placement,
# then the placed database's own checks beside the early sign-off
CI_OUT := build/ci
CI_CHECKS := model proof function flow early
CI_JOBS ?= 8

# CI places in a folder of its own and without the routability and timing-driven modes, which take
# 15 of the 18 minutes of global placement. No CI check judges congestion or timing, and no stage
# of the sign-off flow starts from this placement.
CI_FLOW := FLOW_WORK=$(CURDIR)/$(CI_OUT)/flow GPL_ROUTABILITY_DRIVEN=0 GPL_TIMING_DRIVEN=0

.PHONY: ci ci-placed $(addprefix ci-,$(CI_CHECKS))

ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/*.result
	@$(MAKE) --no-print-directory ci-run-model ci-run-proof ci-run-function & checks=$$!; \
		$(MAKE) --no-print-directory ci-placed; wait $$checks
	@passed=$$(grep -l '^pass' $(CI_OUT)/*.result | wc -l); failed=$$(($(words $(CI_CHECKS)) - passed)); \
		echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# A check without a result counts as failed.
ci-run-%:
	@if $(MAKE) --no-print-directory ci-$* $(CI_FLOW) > $(CI_OUT)/$*.log 2>&1; then \
		echo "pass ci-$*" | tee $(CI_OUT)/$*.result; \
	else \
		echo "FAIL ci-$* (log $(CI_OUT)/$*.log)" | tee $(CI_OUT)/$*.result; tail -n 20 $(CI_OUT)/$*.log; \
	fi

ci-placed:
	@if $(MAKE) --no-print-directory globalplace $(CI_FLOW) > $(CI_OUT)/place.log 2>&1; then \
		$(MAKE) --no-print-directory ci-run-early & early=$$!; \
		$(MAKE) --no-print-directory ci-run-flow; wait $$early; \
	else \
		for check in flow early; do \
			echo "FAIL ci-$$check (flow through global placement, log $(CI_OUT)/place.log)" | tee $(CI_OUT)/$$check.result; \
		done; \
		tail -n 20 $(CI_OUT)/place.log; \
	fi

ci-model:
	python3 model/test_model.py

# the staging unit's busy term that no test can reach (mutant 26 of the sign-off's draw)
ci-proof:
	tests/cases/stash_proof/prove.sh . $(CI_OUT)/stash_proof

# signoff ends in PARTIAL or OPEN with exit 0 when every failure is listed as pending
ci-function:
	signoff run signoff/kahala_demap.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-early: $(STAMPS)/globalplace.done
	signoff run signoff/kahala_demap.toml -j $(CI_JOBS) --early $(RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/early
