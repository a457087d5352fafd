# hold and setup ECO on the routed database
CORES_eco := 8
ECO_MODES := func shift
# Hold is repaired at the fast corner first, where nearly all of it fails, and then at the slow
# corner, where clock paths that are longer than the data stretch more.
ECO_CORNERS := FF SS
ECO_LOGS := $(FLOW_WORK)/logs/asap7/kahala_demap/base
# The stage has three steps with sums of their own, so that a change to a later step restarts
# from the database of the one before: the repair sessions (ecofix), which write
# 5_5_eco_setup.odb, the detailed route (ecoroute), which writes 5_5_eco.odb, and the threshold
# voltage swaps on the routed wires with the checks of the result (eco).
INPUTS_ecofix := $(STAMPS)/route.sum flow/eco_extract.tcl flow/eco_hold.tcl flow/eco_setup.tcl \
	constraints/func.sdc \
	constraints/shift.sdc
INPUTS_ecoroute := $(STAMPS)/ecofix.sum flow/eco_route.tcl
INPUTS_eco := $(STAMPS)/ecoroute.sum flow/eco.mk flow/eco_extract.tcl flow/eco_vt.tcl

# The stage starts from the route stage's own database, of which 5_route.odb is a copy. It writes
# 5_route.odb again, so that the final stage takes the patched design and a rerun of this stage
# still starts from the routed one.
ECO_START := $(RESULTS)/5_3_fillcell.odb
ECO_REPAIRED := $(RESULTS)/5_5_eco_setup.odb
ECO_ROUTED := $(RESULTS)/5_5_eco.odb
ECO_RESULT := $(RESULTS)/5_6_eco_vt_setup_shift_SS.odb
# the swap sessions in order, as step:mode:corner
ECO_VT_PASSES := $(foreach corner,$(ECO_CORNERS),slew:func:$(corner)) $(foreach mode,$(ECO_MODES),hold:$(mode):FF) \
	$(foreach mode,$(ECO_MODES),setup:$(mode):SS)
ECO_SPEF := $(RESULTS)/5_6_eco.spef
ECO_RUN := export FLOW_HOME=$(FLOW_HOME) && source $(VARS) && NUM_CORES=$(CORES_eco)
# parasitics of a database, extracted in a session that writes no database
ECO_EXTRACT = $(ECO_RUN) ECO_INPUT=$(1) ECO_SPEF=$(2) $(OPENROAD) -no_splash -exit flow/eco_extract.tcl \
	> $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

.PHONY: eco
eco: $(STAMPS)/eco.done

# Repair passes: hold at FF and then at SS in each mode, then setup, slew and capacitance at SS,
# one session each. $(1) is the input database, $(2) the output, $(3) the prefix of the passes'
# databases and logs. With $(4) set to spef, each pass times the wires extracted from its input;
# without it, the global routes.
define REPAIR_PASSES
input=$(1); \
for pass in $(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),hold:$(mode):$(corner))) setup:func:SS; do \
	IFS=: read step mode corner <<< "$$pass"; \
	output=$(RESULTS)/$(3)_$${step}_$${mode}_$$corner.odb; \
	spef=; \
	if [ "$(4)" = spef ]; then \
		spef=$(RESULTS)/$(3)_$${step}_$${mode}_$$corner.spef; \
		$(call ECO_EXTRACT,$$input,$$spef,$(ECO_LOGS)/$(3)_extract_$${step}_$${mode}_$$corner.log); \
	fi; \
	$(ECO_RUN) ECO_CORNER=$$corner ECO_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_SPEF=$$spef \
		$(OPENROAD) -no_splash -exit flow/eco_$$step.tcl 2>&1 | tee $(ECO_LOGS)/$(3)_$${step}_$${mode}_$$corner.log \
		|| exit 1; \
	rm -f $$spef; \
	input=$$output; \
done; \
cp $$input $(2)
endef

$(STAMPS)/ecofix.sum: $(STAMPS)/route.sum
$(STAMPS)/ecofix.done: $(STAMPS)/ecofix.sum $(STAMPS)/route.done
	$(ORFS) vars > /dev/null
	$(call REPAIR_PASSES,$(ECO_START),$(ECO_REPAIRED),5_4_eco,spef)
	cp $< $@

# The route takes the route stage's thread count and nothing runs beside it (about 45 GB).
$(STAMPS)/ecoroute.sum: $(STAMPS)/ecofix.sum
$(STAMPS)/ecoroute.done: $(STAMPS)/ecoroute.sum $(STAMPS)/ecofix.done
	$(ORFS) vars > /dev/null
	$(ECO_RUN) NUM_CORES=$(CORES_route) ECO_INPUT=$(ECO_REPAIRED) ECO_OUTPUT=$(ECO_ROUTED) \
		$(OPENROAD) -no_splash -exit flow/eco_route.tcl 2>&1 | tee $(ECO_LOGS)/5_5_eco_route.log
	cp $< $@

# Swaps of threshold voltage on the routed wires, which the detailed route from the guides moved:
# the registers' setup slack at SS in both modes, the drivers of nets over the slew limit at FF and
# then at SS (slew does not depend on the mode), hold at FF in both modes, then setup at SS, each
# mode and corner alone in a session, and then the checks of hold at both corners and of setup at
# SS, side by side.
$(STAMPS)/eco.sum: $(STAMPS)/ecoroute.sum
$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(STAMPS)/ecoroute.done
	$(ORFS) vars > /dev/null
	$(call ECO_EXTRACT,$(ECO_ROUTED),$(ECO_SPEF),$(ECO_LOGS)/5_6_eco_extract.log)
	export ECO_SPEF=$(ECO_SPEF); \
	for mode in $(ECO_MODES); do \
		$(ECO_RUN) ECO_VT_STEP=slack ECO_CORNER=SS ECO_MODE=$$mode ECO_INPUT=$(ECO_ROUTED) \
			ECO_VT_TABLE=$(RESULTS)/5_6_eco_vt_slack_$$mode.txt $(OPENROAD) -no_splash -exit flow/eco_vt.tcl 2>&1 \
			| tee $(ECO_LOGS)/5_6_eco_vt_slack_$$mode.log || exit 1; \
	done
	export ECO_SPEF=$(ECO_SPEF); \
	input=$(ECO_ROUTED); \
	export ECO_VT_TABLES="$(foreach mode,$(ECO_MODES),$(RESULTS)/5_6_eco_vt_slack_$(mode).txt)"; \
	for pass in $(ECO_VT_PASSES); do \
		IFS=: read step mode corner <<< "$$pass"; \
		output=$(RESULTS)/5_6_eco_vt_$${step}_$${mode}_$$corner.odb; \
		$(ECO_RUN) ECO_VT_STEP=$$step ECO_CORNER=$$corner ECO_MODE=$$mode ECO_INPUT=$$input \
			ECO_OUTPUT=$$output $(OPENROAD) -no_splash -exit flow/eco_vt.tcl 2>&1 \
			| tee $(ECO_LOGS)/5_6_eco_vt_$${step}_$${mode}_$$corner.log || exit 1; \
		input=$$output; \
	done
	export ECO_SPEF=$(ECO_SPEF); \
	status=0; checks=""; \
	for corner in $(ECO_CORNERS); do \
		for mode in $(ECO_MODES); do \
			log=$(ECO_LOGS)/5_7_eco_check_$${mode}_$$corner.log; \
			( $(ECO_RUN) ECO_VT_STEP=check ECO_CORNER=$$corner ECO_MODE=$$mode ECO_INPUT=$(ECO_RESULT) \
				NUM_CORES=4 $(OPENROAD) -no_splash -exit flow/eco_vt.tcl > $$log 2>&1 ) & checks="$$checks $$!"; \
		done; \
	done; \
	for check in $$checks; do wait $$check || status=1; done; \
	for corner in $(ECO_CORNERS); do for mode in $(ECO_MODES); do \
		cat $(ECO_LOGS)/5_7_eco_check_$${mode}_$$corner.log; done; done; \
	exit $$status
	cp $(ECO_RESULT) $(RESULTS)/5_route.odb
	cp $< $@

# the final stage follows the ECO
INPUTS_final += $(STAMPS)/eco.sum
$(STAMPS)/final.sum: $(STAMPS)/eco.sum
$(STAMPS)/final.done: $(STAMPS)/eco.done
