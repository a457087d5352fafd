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
INPUTS_route := $(STAMPS)/cts.sum flow/global_route.tcl flow/grt_repair.tcl
INPUTS_final := $(STAMPS)/route.sum flow/final_report.tcl

STEPS_synth := do-yosys-canonicalize do-yosys do-1_synth
STEPS_floorplan := do-floorplan
STEPS_globalplace := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
STEPS_place := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
STEPS_cts := do-cts
STEPS_route := do-route
STEPS_final := do-finish do-gds

PREVIOUS_floorplan := synth
PREVIOUS_globalplace := floorplan
PREVIOUS_place := globalplace
PREVIOUS_cts := place
PREVIOUS_route := cts
PREVIOUS_final := route

STAGES := synth floorplan globalplace place cts route final

.PHONY: all synth floorplan globalplace place cts route final signoff views ci-flow check-placed early clean-flow FORCE
all: place

$(foreach stage,$(STAGES),$(eval $(stage): $(STAMPS)/$(stage).done))

# A stage's sum is rewritten only when the content of its inputs changes, so dates alone
# never rerun a stage.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
$(foreach stage,$(filter-out synth,$(STAGES)),$(eval $(call stage_rule,$(stage))))

# own checks of a placed database, in the flow's environment
CHECKED ?= $(RESULTS)/3_3_place_gp.odb
VARS := $(FLOW_WORK)/objects/asap7/kahala_demap/base/vars.sh
CHECK := source $(VARS) && DATABASE=$(CHECKED) OUTLINE_REPORT=$(REPORTS)/2_outline.rpt

check-placed: $(STAMPS)/globalplace.done
	$(ORFS) vars > /dev/null
	$(CHECK) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.log
	$(CHECK) SDC=constraints/func.sdc $(OPENROAD) -no_splash -exit scripts/check_constraints.tcl \
		2>&1 | tee $(REPORTS)/check_flow_sdc.log
	$(CHECK) TEST_PINS=held SDC=constraints/func.sdc $(OPENROAD) -no_splash -exit scripts/check_constraints.tcl \
		2>&1 | tee $(REPORTS)/check_func_sdc.log
	$(CHECK) TEST_PINS=held LIFT_CASE=test_mode SDC=constraints/shift.sdc $(OPENROAD) -no_splash -exit scripts/check_constraints.tcl \
		2>&1 | tee $(REPORTS)/check_shift_sdc.log

ci-flow: check-placed

early: $(STAMPS)/place.done
	signoff run signoff/kahala_demap.toml -j 8 --early $(RESULTS)/3_place.odb --out build/signoff-early

# The sign-off command over every check, then the own scripts for what it does not measure
# (flow/own_checks.mk). Every one runs; the target fails if any of them fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv for the record check.
SIGNOFF_ARGS ?=
signoff: $(STAMPS)/final.done
	status=0; signoff run signoff/kahala_demap.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k -f flow/own_checks.mk own-checks RESULTS=$(RESULTS) \
		OWN_CLOCK_SPEF=$(RESULTS)/6_final.spef || status=1; \
	exit $$status

# hand-off views: GDS, abstract LEF, Liberty a corner, netlist, SPEF and SDC
# Each Liberty view is written in a session of its own, because with both corners loaded the fast
# view takes the slow clock-to-output delays.
VIEWS := build/views
views: $(STAMPS)/final.done
	for corner in slow fast; do \
		$(ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	done
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc \
		$(RESULTS)/kahala_demap.lef $(RESULTS)/kahala_demap_slow.lib $(RESULTS)/kahala_demap_fast.lib $(VIEWS)/

clean-flow:
	rm -rf $(FLOW_WORK)

# continuous integration: function, then the flow through global placement
CI_OUT := build/ci
CI_CHECKS := model function flow early

.PHONY: ci $(addprefix ci-,$(CI_CHECKS))

ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/*.result
	@for check in $(CI_CHECKS); do \
		if $(MAKE) --no-print-directory ci-$$check > $(CI_OUT)/$$check.log 2>&1; then \
			echo "pass ci-$$check" | tee $(CI_OUT)/$$check.result; \
		else \
			echo "FAIL ci-$$check (log $(CI_OUT)/$$check.log)" | tee $(CI_OUT)/$$check.result; tail -n 20 $(CI_OUT)/$$check.log; \
		fi; \
	done
	@passed=$$(grep -l '^pass' $(CI_OUT)/*.result | wc -l); failed=$$(grep -l '^FAIL' $(CI_OUT)/*.result | wc -l); \
		echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-model:
	python3 model/test_model.py

# signoff ends in PARTIAL or OPEN with exit 0 when every failure is listed as pending
ci-function:
	signoff run signoff/kahala_demap.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function


ci-early: $(STAMPS)/globalplace.done
	signoff run signoff/kahala_demap.toml -j 8 --early $(RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/early
