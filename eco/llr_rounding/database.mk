# the patch on release 1.0's final database
# Each step has a sum of its inputs' content, as the release's stages do: synthesis of the patched
# copy, the patch (its registers, cones and placement), the detailed route, the
# repair on the extracted wires, and the final stage.
ECO_LLR_FLOW := $(CURDIR)/$(ECO_LLR_WORK)/flow
ECO_LLR_STAMPS := $(ECO_LLR_FLOW)/stamps
ECO_LLR_RESULTS := $(ECO_LLR_FLOW)/results/asap7/kahala_demap/base
ECO_LLR_LOGS := $(ECO_LLR_FLOW)/logs/asap7/kahala_demap/base
ECO_LLR_REPORTS := $(ECO_LLR_FLOW)/reports/asap7/kahala_demap/base
ECO_LLR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_LLR_FLOW) NUM_CORES=$(CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'
ECO_LLR_VARS := $(ECO_LLR_FLOW)/objects/asap7/kahala_demap/base/vars.sh
ECO_LLR_RUN = export FLOW_HOME=$(FLOW_HOME) && source $(ECO_LLR_VARS) && NUM_CORES=$(CORES_eco)

INPUTS_llr_synth := $(ECO_LLR_WORK)/rtl.sum constraints/func.sdc flow/config.mk flow/synth.tcl
INPUTS_llr_patch := $(ECO_LLR_STAMPS)/llr_synth.sum $(STAMPS)/final.sum $(ECO_LLR)/changed.py $(ECO_LLR)/cones.py \
	$(ECO_LLR)/patch.tcl $(ECO_LLR)/frozen.py
INPUTS_llr_route := $(ECO_LLR_STAMPS)/llr_patch.sum flow/eco_route.tcl
INPUTS_llr_repair := $(ECO_LLR_STAMPS)/llr_route.sum flow/eco_extract.tcl flow/eco_vt.tcl constraints/func.sdc \
	constraints/shift.sdc
INPUTS_llr_final := $(ECO_LLR_STAMPS)/llr_repair.sum flow/final_report.tcl

.PHONY: eco-llr
eco-llr: $(ECO_LLR_STAMPS)/llr_final.done

$(ECO_LLR_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# The patched copy is synthesized by the release's own script, registers keeping their names.
$(ECO_LLR_STAMPS)/llr_synth.sum: $(ECO_LLR_WORK)/rtl.sum
$(ECO_LLR_STAMPS)/llr_synth.done: $(ECO_LLR_STAMPS)/llr_synth.sum $(ECO_LLR_SOURCE)/design.json
	rm -f $(ECO_LLR_RESULTS)/clock_period.txt
	$(ECO_LLR_ORFS) VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO_LLR_SOURCE)/rtl/*.v)))" \
		do-yosys-canonicalize do-yosys
	$(ECO_LLR_ORFS) vars > /dev/null
	cp $< $@

# The registers whose next state the patch changes are proven on the demapper alone. Their cones
# from the new netlist go into the frozen database, stopping at values that it already computes,
# and into the frozen netlist, which then serves sign-off as the patched synthesis.
ECO_LLR_PATCH := $(ECO_LLR_WORK)/patch
$(ECO_LLR_STAMPS)/llr_patch.sum: $(ECO_LLR_STAMPS)/llr_synth.sum $(STAMPS)/final.sum
$(ECO_LLR_STAMPS)/llr_patch.done: $(ECO_LLR_STAMPS)/llr_patch.sum $(ECO_LLR_STAMPS)/llr_synth.done $(STAMPS)/final.done
	mkdir -p $(ECO_LLR_PATCH)
	python3 $(ECO_LLR)/changed.py kd_demapper rtl/kd_demapper.v $(ECO_LLR_SOURCE)/rtl/kd_demapper.v \
		u_demapper_a u_demapper_b > $(ECO_LLR_PATCH)/registers.txt
	export FLOW_HOME=$(FLOW_HOME) && source $(VARS) && python3 $(ECO_LLR)/cones.py $(RESULTS)/1_2_yosys.v \
		$(ECO_LLR_RESULTS)/1_2_yosys.v $(RESULTS)/6_final.v $(ECO_LLR_PATCH)/registers.txt \
		$(ECO_LLR_PATCH)/cones.tcl $(ECO_LLR_PATCH)/1_2_yosys_patched.v $(ECO_LLR_PATCH)/cones.txt \
		$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS 2>&1 | tee $(ECO_LLR_LOGS)/7_1_cones.log
	$(ECO_LLR_RUN) ECO_INPUT=$(RESULTS)/6_final.odb ECO_PATCH=$(ECO_LLR_PATCH)/cones.tcl \
		ECO_OUTPUT=$(ECO_LLR_RESULTS)/7_1_patched.odb ECO_REMOVED=$(ECO_LLR_PATCH)/removed.txt \
		$(OPENROAD) -no_splash -exit $(ECO_LLR)/patch.tcl 2>&1 | tee $(ECO_LLR_LOGS)/7_1_patch.log
	cp signoff/kahala_demap_llr.toml $(ECO_LLR_PATCH)/frozen_check.toml
	python3 $(ECO_LLR)/frozen.py $(ECO_LLR_PATCH)/removed.txt $(ECO_LLR_PATCH)/frozen_check.toml
	cmp -s signoff/kahala_demap_llr.toml $(ECO_LLR_PATCH)/frozen_check.toml \
		|| { echo "ERROR: the frozen table does not list the removed gates: run eco/llr_rounding/frozen.py"; exit 1; }
	cp $< $@

# The patch's open nets are routed with every other net's wires held (route_held.tcl), in rounds:
# a round that ends with violations releases the held nets that they name, which are then routed
# again beside the patch's nets in the next round, from their own guides. A round that ends clean
# is spliced into the patched database and checked (check_held.tcl). If no round ends clean, the
# release's own ECO route runs instead, from the guides with every signal wire removed: a route that
# kept the unchanged wires in the database stopped three times on pins without an access point
# (run e01). The rounds take the release's route thread count and nothing runs beside them.
ECO_LLR_HELD := $(ECO_LLR_WORK)/held
ECO_HELD_ROUNDS := 1:8 2:20 3:20
INPUTS_llr_route += $(ECO_LLR)/route_held.tcl $(ECO_LLR)/check_held.tcl
$(ECO_LLR_STAMPS)/llr_route.sum: $(ECO_LLR_STAMPS)/llr_patch.sum
$(ECO_LLR_STAMPS)/llr_route.done: $(ECO_LLR_STAMPS)/llr_route.sum $(ECO_LLR_STAMPS)/llr_patch.done
	rm -rf $(ECO_LLR_HELD) $(ECO_LLR_RESULTS)/7_2_routed.odb
	mkdir -p $(ECO_LLR_HELD) && touch $(ECO_LLR_HELD)/release.txt
	export ECO_HELD_WORK=$(CURDIR)/$(ECO_LLR_HELD) ECO_HELD_RELEASE=$(CURDIR)/$(ECO_LLR_HELD)/release.txt \
		ECO_INPUT=$(ECO_LLR_RESULTS)/7_1_patched.odb REPORTS_DIR=$(ECO_LLR_REPORTS); \
	report=$(ECO_LLR_REPORTS)/5_5_eco_held_drc.rpt; \
	for round in $(ECO_HELD_ROUNDS); do \
		IFS=: read number iterations <<< "$$round"; \
		log=$(ECO_LLR_LOGS)/7_2_held_$$number; \
		$(ECO_LLR_RUN) NUM_CORES=$(CORES_route) ECO_HELD_STEP=prepare $(OPENROAD) -no_splash -exit \
			$(ECO_LLR)/route_held.tcl > $$log.prepare.log 2>&1 || { tail -n 20 $$log.prepare.log; break; }; \
		rm -f $$report; \
		( cd $(FLOW_HOME) && $(ECO_LLR_RUN) NUM_CORES=$(CORES_route) ECO_HELD_STEP=route \
			ECO_HELD_END_ITERATION=$$iterations $(OPENROAD) -no_splash -exit $(CURDIR)/$(ECO_LLR)/route_held.tcl ) \
			> $$log.route.log 2>&1 || { tail -n 20 $$log.route.log; break; }; \
		test -f $$report || { echo "ERROR: round $$number wrote no violation report"; exit 1; }; \
		cp $$report $(ECO_LLR_HELD)/round$${number}_drc.rpt; \
		violations=$$(grep -c 'violation type' $$report || true); \
		echo "held route round $$number: $$violations violations after at most $$iterations iterations"; \
		if [ "$$violations" = 0 ]; then \
			$(ECO_LLR_RUN) ECO_HELD_STEP=splice ECO_INPUT=$(CURDIR)/$(ECO_LLR_HELD)/released.odb \
				ECO_OUTPUT=$(ECO_LLR_RESULTS)/7_2_routed.odb $(OPENROAD) -no_splash -exit \
				$(ECO_LLR)/route_held.tcl 2>&1 | tee $(ECO_LLR_LOGS)/7_2_held_splice.log || exit 1; \
			break; \
		fi; \
		$(ECO_LLR_RUN) ECO_HELD_STEP=release ECO_HELD_REPORT=$$report $(OPENROAD) -no_splash -exit \
			$(ECO_LLR)/route_held.tcl > $$log.release.log 2>&1 || { tail -n 5 $$log.release.log; break; }; \
		tail -n 3 $$log.release.log; \
	done
	if [ ! -f $(ECO_LLR_RESULTS)/7_2_routed.odb ]; then \
		echo "held route did not end clean: the release's ECO route from the guides runs instead"; \
		$(ECO_LLR_RUN) NUM_CORES=$(CORES_route) ECO_INPUT=$(ECO_LLR_RESULTS)/7_1_patched.odb \
			ECO_OUTPUT=$(ECO_LLR_RESULTS)/7_2_routed.odb REPORTS_DIR=$(ECO_LLR_REPORTS) \
			$(OPENROAD) -no_splash -exit flow/eco_route.tcl 2>&1 | tee $(ECO_LLR_LOGS)/7_2_route.log || exit 1; \
	fi
	cp $< $@

# Threshold-voltage swaps on the routed wires, as the release's ECO stage makes them: the
# registers' setup slack at SS in both modes, slew at FF and SS, hold at FF and setup at SS in
# each mode, one mode and corner a session, and then the checks of hold at both corners and of
# setup at SS.
ECO_LLR_SPEF := $(ECO_LLR_RESULTS)/7_3_routed.spef
ECO_LLR_REPAIRED := $(ECO_LLR_RESULTS)/7_3_vt_setup_shift_SS.odb
$(ECO_LLR_STAMPS)/llr_repair.sum: $(ECO_LLR_STAMPS)/llr_route.sum
$(ECO_LLR_STAMPS)/llr_repair.done: $(ECO_LLR_STAMPS)/llr_repair.sum $(ECO_LLR_STAMPS)/llr_route.done
	$(ECO_LLR_RUN) ECO_INPUT=$(ECO_LLR_RESULTS)/7_2_routed.odb ECO_SPEF=$(ECO_LLR_SPEF) \
		$(OPENROAD) -no_splash -exit flow/eco_extract.tcl > $(ECO_LLR_LOGS)/7_3_extract.log 2>&1 \
		|| { tail -n 20 $(ECO_LLR_LOGS)/7_3_extract.log; exit 1; }
	export ECO_SPEF=$(ECO_LLR_SPEF) REPORTS_DIR=$(ECO_LLR_REPORTS); \
	for mode in $(ECO_MODES); do \
		$(ECO_LLR_RUN) ECO_VT_STEP=slack ECO_CORNER=SS ECO_MODE=$$mode ECO_INPUT=$(ECO_LLR_RESULTS)/7_2_routed.odb \
			ECO_VT_TABLE=$(ECO_LLR_RESULTS)/7_3_vt_slack_$$mode.txt $(OPENROAD) -no_splash -exit flow/eco_vt.tcl 2>&1 \
			| tee $(ECO_LLR_LOGS)/7_3_vt_slack_$$mode.log || exit 1; \
	done
	export ECO_SPEF=$(ECO_LLR_SPEF) REPORTS_DIR=$(ECO_LLR_REPORTS); \
	export ECO_VT_TABLES="$(foreach mode,$(ECO_MODES),$(ECO_LLR_RESULTS)/7_3_vt_slack_$(mode).txt)"; \
	input=$(ECO_LLR_RESULTS)/7_2_routed.odb; \
	for pass in $(ECO_VT_PASSES); do \
		IFS=: read step mode corner <<< "$$pass"; \
		output=$(ECO_LLR_RESULTS)/7_3_vt_$${step}_$${mode}_$$corner.odb; \
		$(ECO_LLR_RUN) ECO_VT_STEP=$$step ECO_CORNER=$$corner ECO_MODE=$$mode ECO_INPUT=$$input \
			ECO_OUTPUT=$$output $(OPENROAD) -no_splash -exit flow/eco_vt.tcl 2>&1 \
			| tee $(ECO_LLR_LOGS)/7_3_vt_$${step}_$${mode}_$$corner.log || exit 1; \
		input=$$output; \
	done
	export ECO_SPEF=$(ECO_LLR_SPEF) REPORTS_DIR=$(ECO_LLR_REPORTS); \
	status=0; checks=""; \
	for corner in $(ECO_CORNERS); do \
		for mode in $(ECO_MODES); do \
			log=$(ECO_LLR_LOGS)/7_4_check_$${mode}_$$corner.log; \
			( $(ECO_LLR_RUN) ECO_VT_STEP=check ECO_CORNER=$$corner ECO_MODE=$$mode ECO_INPUT=$(ECO_LLR_REPAIRED) \
				NUM_CORES=4 $(OPENROAD) -no_splash -exit flow/eco_vt.tcl > $$log 2>&1 ) & checks="$$checks $$!"; \
		done; \
	done; \
	for check in $$checks; do wait $$check || status=1; done; \
	for corner in $(ECO_CORNERS); do for mode in $(ECO_MODES); do \
		cat $(ECO_LLR_LOGS)/7_4_check_$${mode}_$$corner.log; done; done; \
	exit $$status
	cp $< $@

# The final stage of the flow, on the repaired database, in the patch's own work folder.
$(ECO_LLR_STAMPS)/llr_final.sum: $(ECO_LLR_STAMPS)/llr_repair.sum
$(ECO_LLR_STAMPS)/llr_final.done: $(ECO_LLR_STAMPS)/llr_final.sum $(ECO_LLR_STAMPS)/llr_repair.done
	cp $(ECO_LLR_REPAIRED) $(ECO_LLR_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_LLR_RESULTS)/5_route.sdc
	$(ECO_LLR_ORFS) do-finish do-gds
	cp $< $@

# sign-off of the patched database, and the own scripts on it
.PHONY: signoff-llr
signoff-llr: $(ECO_LLR_STAMPS)/llr_final.done
	status=0; signoff run signoff/kahala_demap_llr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k -f flow/own_checks.mk own-checks RESULTS=$(ECO_LLR_RESULTS) \
		OWN_REPORTS=build/own-llr/reports OWN_CLOCK_SPEF=$(ECO_LLR_RESULTS)/6_final.spef || status=1; \
	exit $$status

# hand-off views of release 1.1, from the patched database, beside release 1.0's in build/views
ECO_LLR_VIEWS := build/views-1.1
.PHONY: views-llr check-views-llr
views-llr: $(ECO_LLR_STAMPS)/llr_final.done
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(ECO_LLR_RESULTS) VIEWS_OUT=$(ECO_LLR_VIEWS)

check-views-llr: views-llr
	$(MAKE) --no-print-directory check-views VIEWS_RESULTS=$(ECO_LLR_RESULTS) VIEWS_OUT=$(ECO_LLR_VIEWS)
