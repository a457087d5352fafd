SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
RESULTS ?= build/flow/results/asap7/kahala_demap/base

# results to hand off and where their views go
# The flow's own results are built first, and results from elsewhere (VIEWS_RESULTS=...) are
# taken as they stand.
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 2
VIEWS_DEPENDS ?= $(if $(and $(STAMPS),$(filter $(abspath $(RESULTS)),$(abspath $(VIEWS_RESULTS)))),$(STAMPS)/final.done)

VIEWS_DESIGN := kahala_demap
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_WORK := $(VIEWS_OUT)/work
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEWS_REPORTS := $(VIEWS_OUT)/reports
VIEWS_DATABASE := $(VIEWS_RESULTS)/6_final.odb
VIEWS_VARS := $(VIEWS_WORK)/objects/asap7/$(VIEWS_DESIGN)/base/vars.sh
VIEWS_RUN = mkdir -p $(VIEWS_LOGS) && export FLOW_HOME=$(FLOW_HOME) && source $(VIEWS_VARS)

VIEWS_LAYOUT := $(addprefix $(VIEWS_OUT)/$(VIEWS_DESIGN),.lef .v _pg.v)
VIEWS_FILES := $(addprefix $(VIEWS_OUT)/$(VIEWS_DESIGN),.gds .def) $(VIEWS_LAYOUT) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(mode).sdc \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(mode)_$(corner).lib)) \
	$(VIEWS_REPORTS)/clock_insertion.csv $(VIEWS_REPORTS)/pins.csv $(VIEWS_REPORTS)/scan_chains.csv

.PHONY: views check-views
views: $(VIEWS_FILES)

# the flow's environment for these results, generated where the views are written
$(VIEWS_VARS): flow/config.mk
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(abspath $(VIEWS_WORK)) vars > /dev/null

# Liberty of one corner
# The clock gates' CLK to GCLK fall arc carries a condition that OpenSTA reads as no edge once
# ENA or SE is held at 1, as test_mode holds SE in shift mode, and the registers behind every
# gate would then have no arcs in the view. The condition is taken off in a copy of the sequential
# libraries.
VIEWS_LIBS_SS := WC_NLDM_LIB_FILES
VIEWS_LIBS_TT := TC_NLDM_LIB_FILES
VIEWS_LIBS_FF := BC_NLDM_LIB_FILES
$(VIEWS_WORK)/liberty/%.list: $(VIEWS_VARS)
	rm -rf $(@D)/$* && mkdir -p $(@D)/$*
	export FLOW_HOME=$(FLOW_HOME) && source $(VIEWS_VARS) && for lib in $${$(VIEWS_LIBS_$*)} $$ADDITIONAL_LIBS; do \
		case $$(basename $$lib) in \
		*_SEQ_*) \
			copy=$(@D)/$*/$$(basename $$lib); \
			sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$lib > $$copy; \
			[[ $$(( $$(wc -l < $$lib) - $$(wc -l < $$copy) )) -eq $$(grep -c 'cell (ICG' $$lib) ]] \
				|| { echo "FAIL views: $$lib does not have one conditional gate arc for each ICG cell"; exit 1; }; \
			echo $$copy ;; \
		*) echo $$lib ;; \
		esac; \
	done > $@.new
	[[ $$(wc -l < $@.new) -ge 16 ]] && mv $@.new $@

# SDC for the timing views
# write_timing_model counts a driving cell into every arc from its port, and the load on the
# outputs into every clock-to-output arc, so the clock ports keep no driving cell and the
# outputs no load. The other inputs keep theirs, from which the view takes its input transitions.
$(VIEWS_WORK)/%_views.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed -e 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' -e '/^set_load /d' $< > $@.new
	[[ $$(grep -c -- '-pin Y \[all_inputs -no_clocks\]$$' $@.new) -eq 1 ]] && ! grep -q '^set_load' $@.new \
		|| { echo "FAIL views: $< no longer sets one driving cell on all inputs and one load"; exit 1; }
	mv $@.new $@

ifneq ($(VIEWS_DEPENDS),)
$(VIEWS_DATABASE) $(VIEWS_RESULTS)/6_final.gds $(VIEWS_RESULTS)/6_final.def: $(VIEWS_DEPENDS)
endif

# layout
$(VIEWS_OUT)/$(VIEWS_DESIGN).gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@

$(VIEWS_OUT)/$(VIEWS_DESIGN).def: $(VIEWS_RESULTS)/6_final.def
	mkdir -p $(@D) && cp $< $@

$(VIEWS_LAYOUT) &: $(VIEWS_DATABASE) scripts/write_layout_views.tcl $(VIEWS_VARS)
	$(VIEWS_RUN) && VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_OUT=$(VIEWS_OUT) \
		$(OPENROAD) -no_splash -exit -threads $(VIEWS_THREADS) scripts/write_layout_views.tcl \
		2>&1 | tee $(VIEWS_LOGS)/write_layout_views.log

# parasitics, one session a corner
$(VIEWS_OUT)/$(VIEWS_DESIGN)_%.spef: $(VIEWS_DATABASE) scripts/write_spef.tcl $(VIEWS_VARS)
	$(VIEWS_RUN) && VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_CORNER=$* VIEW_SPEF=$@ \
		$(OPENROAD) -no_splash -exit -threads $(VIEWS_THREADS) scripts/write_spef.tcl \
		2>&1 | tee $(VIEWS_LOGS)/write_spef_$*.log

# timing views, one session for each mode and corner
define views_model
$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(1)_$(2).lib: $(VIEWS_DATABASE) $(VIEWS_OUT)/$(VIEWS_DESIGN)_$(2).spef \
		$(VIEWS_WORK)/$(1)_views.sdc $(VIEWS_WORK)/liberty/$(2).list scripts/write_timing_model.tcl
	$$(VIEWS_RUN) && VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_SPEF=$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(2).spef \
		VIEW_SDC=$(VIEWS_WORK)/$(1)_views.sdc VIEW_LIBERTY="$$$$(cat $(VIEWS_WORK)/liberty/$(2).list)" \
		VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$$@ \
		$(OPENROAD) -no_splash -exit -threads $(VIEWS_THREADS) scripts/write_timing_model.tcl \
		2>&1 | tee $(VIEWS_LOGS)/write_timing_model_$(1)_$(2).log
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# hand-off constraints, standalone
# The project's SDC is read in one session of every corner, and each of its constraints is written
# back with every sign-off procedure resolved. The session takes about 6 GB, so the two modes are
# not to be written at once.
$(VIEWS_OUT)/$(VIEWS_DESIGN)_%.sdc: $(VIEWS_DATABASE) constraints/%.sdc scripts/write_handoff_sdc.tcl \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(corner).spef $(VIEWS_WORK)/liberty/$(corner).list)
	$(VIEWS_RUN) && HANDOFF_DATABASE=$(VIEWS_DATABASE) HANDOFF_SDC=constraints/$*.sdc HANDOFF_MODE=$* \
		HANDOFF_CORNERS="$(VIEWS_CORNERS)" $(foreach corner,$(VIEWS_CORNERS),HANDOFF_SPEF_$(corner)=$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(corner).spef \
		HANDOFF_LIBERTY_$(corner)="$$(cat $(VIEWS_WORK)/liberty/$(corner).list)") HANDOFF_OUT=$@.new \
		$(OPENROAD) -no_splash -exit -threads $(VIEWS_THREADS) scripts/write_handoff_sdc.tcl \
		2>&1 | tee $(VIEWS_LOGS)/write_handoff_sdc_$*.log
	grep -q '^PASS write_handoff_sdc $*:' $(VIEWS_LOGS)/write_handoff_sdc_$*.log && mv $@.new $@

# clock insertion with the slow corner's parasitics
$(VIEWS_REPORTS)/clock_insertion.csv: $(VIEWS_DATABASE) $(VIEWS_OUT)/$(VIEWS_DESIGN)_SS.spef \
		scripts/report_clocks.tcl constraints/func.sdc
	mkdir -p $(@D) && FLOW_HOME=$(FLOW_HOME) scripts/report_clocks.tcl $(VIEWS_DATABASE) constraints/func.sdc \
		$@ $(VIEWS_OUT)/$(VIEWS_DESIGN)_SS.spef 2>&1 | tee $(VIEWS_REPORTS)/report_clocks.log

# pins against the interface specification and the integration manual
$(VIEWS_REPORTS)/pins.csv: $(VIEWS_DATABASE) scripts/report_pins.tcl doc/interface.rst doc/integration.rst
	mkdir -p $(@D) && scripts/report_pins.tcl $(VIEWS_DATABASE) $@ 2>&1 | tee $(VIEWS_REPORTS)/report_pins.log

# scan chains of the final netlist, with the clock of each
$(VIEWS_REPORTS)/scan_chains.csv: $(VIEWS_OUT)/$(VIEWS_DESIGN).v scripts/sim_scan_chains.py \
		scripts/write_scan_table.tcl constraints/shift.sdc $(VIEWS_WORK)/liberty/SS.list
	mkdir -p $(@D)
	python3 scripts/sim_scan_chains.py $< $(VIEWS_WORK)/scan_chains.txt 2>&1 | tee $(VIEWS_REPORTS)/scan_chains.log
	VIEW_NETLIST=$< VIEW_CHAINS=$(VIEWS_REPORTS)/scan_chains.log VIEW_SDC=constraints/shift.sdc \
		VIEW_LIBERTY="$$(cat $(VIEWS_WORK)/liberty/SS.list)" VIEW_TABLE=$@ \
		$(STA) -no_splash -exit -threads $(VIEWS_THREADS) scripts/write_scan_table.tcl \
		2>&1 | tee $(VIEWS_REPORTS)/write_scan_table.log

# check of the timing views against flat timing of the block's netlist and parasitics
# The views are held to flat timing without derates at the slow and the fast corner in both modes,
# and the margin column of the port budget table to flat timing with the block's derates. The check
# must reject a view written the wrong way (from the project's SDC as it stands, and with both
# corners in one session), a margin column lower than derated flat timing needs and a pin moved
# off its edge.
VIEWS_CHECK := $(VIEWS_OUT)/check
VIEWS_CHECK_CORNERS := SS FF
VIEWS_CHECKS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK)/view_$(mode)_$(corner).pass))
VIEWS_CHECK_RUN = $(STA) -no_splash -exit -threads $(VIEWS_THREADS) scripts/check_views.tcl

check-views: $(VIEWS_CHECKS) $(VIEWS_CHECK)/wrong_sdc.rejected $(VIEWS_CHECK)/wrong_corners.rejected \
		$(VIEWS_CHECK)/wrong_margin.rejected $(VIEWS_CHECK)/wrong_edge.rejected

define views_check
$(VIEWS_CHECK)/flat_$(1)_$(2).csv $(VIEWS_CHECK)/derated_$(1)_$(2).csv &: $(VIEWS_OUT)/$(VIEWS_DESIGN).v \
		$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(2).spef $(VIEWS_WORK)/liberty/$(2).list tests/cases/views/views_top.v \
		tests/cases/views/$(1).sdc constraints/$(1).sdc scripts/check_views.tcl
	mkdir -p $$(@D) && CHECK_ROLE=flat CHECK_MODE=$(1) CHECK_CORNER=$(2) \
		CHECK_LIBERTY="$$$$(cat $(VIEWS_WORK)/liberty/$(2).list)" CHECK_TOP=tests/cases/views/views_top.v \
		CHECK_SDC=tests/cases/views/$(1).sdc CHECK_TABLE=$(VIEWS_CHECK)/flat_$(1)_$(2).csv \
		CHECK_NETLIST=$(VIEWS_OUT)/$(VIEWS_DESIGN).v CHECK_SPEF=$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(2).spef \
		CHECK_DERATES=constraints/$(1).sdc CHECK_DERATED_TABLE=$(VIEWS_CHECK)/derated_$(1)_$(2).csv \
		$$(VIEWS_CHECK_RUN) 2>&1 | tee $(VIEWS_CHECK)/flat_$(1)_$(2).log

$(VIEWS_CHECK)/view_$(1)_$(2).pass: $(VIEWS_CHECK)/flat_$(1)_$(2).csv $(VIEWS_CHECK)/derated_$(1)_$(2).csv \
		$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(1)_$(2).lib doc/integration.rst
	CHECK_ROLE=view CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBERTY="$$$$(cat $(VIEWS_WORK)/liberty/$(2).list)" \
		CHECK_TOP=tests/cases/views/views_top.v CHECK_SDC=tests/cases/views/$(1).sdc \
		CHECK_TABLE=$(VIEWS_CHECK)/view_$(1)_$(2).csv CHECK_VIEW=$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(1)_$(2).lib \
		CHECK_FLAT_TABLE=$(VIEWS_CHECK)/flat_$(1)_$(2).csv CHECK_DERATED_TABLE=$(VIEWS_CHECK)/derated_$(1)_$(2).csv \
		CHECK_BUDGETS=doc/integration.rst $$(VIEWS_CHECK_RUN) 2>&1 | tee $$(@:.pass=.log)
	touch $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(eval $(call views_check,$(mode),$(corner)))))

# A wrong view must fail the check on the agreement itself, not on a crash.
VIEWS_REJECTED = grep -q '^FAIL check_views: .* port checks of the view differ from flat timing' $(@:.rejected=.log) \
	|| { echo "FAIL check-views: the check did not reject $(@F:.rejected=)"; exit 1; }

$(VIEWS_CHECK)/wrong_sdc.lib: $(VIEWS_DATABASE) $(VIEWS_OUT)/$(VIEWS_DESIGN)_FF.spef constraints/func.sdc \
		$(VIEWS_WORK)/liberty/FF.list scripts/write_timing_model.tcl
	mkdir -p $(@D) && $(VIEWS_RUN) && VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_SPEF=$(VIEWS_OUT)/$(VIEWS_DESIGN)_FF.spef \
		VIEW_SDC=constraints/func.sdc VIEW_LIBERTY="$$(cat $(VIEWS_WORK)/liberty/FF.list)" \
		VIEW_MODE=func VIEW_CORNER=FF VIEW_LIB=$@ \
		$(OPENROAD) -no_splash -exit -threads $(VIEWS_THREADS) scripts/write_timing_model.tcl 2>&1 | tee $(@:.lib=_write.log)

$(VIEWS_CHECK)/wrong_corners.lib: $(VIEWS_DATABASE) $(VIEWS_OUT)/$(VIEWS_DESIGN)_FF.spef $(VIEWS_WORK)/func_views.sdc \
		$(VIEWS_WORK)/liberty/SS.list $(VIEWS_WORK)/liberty/FF.list tests/cases/views/write_two_corner_view.tcl
	mkdir -p $(@D) && $(VIEWS_RUN) && VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_SPEF=$(VIEWS_OUT)/$(VIEWS_DESIGN)_FF.spef \
		VIEW_SDC=$(VIEWS_WORK)/func_views.sdc VIEW_LIBERTY_SLOW="$$(cat $(VIEWS_WORK)/liberty/SS.list)" \
		VIEW_LIBERTY_FAST="$$(cat $(VIEWS_WORK)/liberty/FF.list)" VIEW_LIB=$@ \
		$(OPENROAD) -no_splash -exit -threads $(VIEWS_THREADS) tests/cases/views/write_two_corner_view.tcl \
		2>&1 | tee $(@:.lib=_write.log)

$(VIEWS_CHECK)/wrong_%.rejected: $(VIEWS_CHECK)/wrong_%.lib $(VIEWS_CHECK)/flat_func_FF.csv \
		$(VIEWS_CHECK)/derated_func_FF.csv doc/integration.rst
	CHECK_ROLE=view CHECK_MODE=func CHECK_CORNER=FF CHECK_LIBERTY="$$(cat $(VIEWS_WORK)/liberty/FF.list)" \
		CHECK_TOP=tests/cases/views/views_top.v CHECK_SDC=tests/cases/views/func.sdc \
		CHECK_TABLE=$(@:.rejected=.csv) CHECK_VIEW=$< CHECK_FLAT_TABLE=$(VIEWS_CHECK)/flat_func_FF.csv \
		CHECK_DERATED_TABLE=$(VIEWS_CHECK)/derated_func_FF.csv CHECK_BUDGETS=doc/integration.rst \
		$(VIEWS_CHECK_RUN) > $(@:.rejected=.log) 2>&1 \
		&& { echo "FAIL check-views: the view $< passed"; exit 1; }; tail -n 25 $(@:.rejected=.log)
	$(VIEWS_REJECTED)
	touch $@

# the right view against a margin column of 0 ps, which derated flat timing must exceed
$(VIEWS_CHECK)/wrong_margin.rst: doc/integration.rst
	mkdir -p $(@D)
	sed 's/^\(``.*  \(core\|pclk\) \+\)[0-9.]\+ ps *$$/\10 ps/' $< > $@.new
	[[ $$(diff $< $@.new | grep -c '^>') -ge 6 ]] \
		|| { echo "FAIL check-views: the port budget table of $< has no margin column to lower"; exit 1; }
	mv $@.new $@

$(VIEWS_CHECK)/wrong_margin.rejected: $(VIEWS_CHECK)/wrong_margin.rst $(VIEWS_OUT)/$(VIEWS_DESIGN)_func_SS.lib \
		$(VIEWS_CHECK)/flat_func_SS.csv $(VIEWS_CHECK)/derated_func_SS.csv
	CHECK_ROLE=view CHECK_MODE=func CHECK_CORNER=SS CHECK_LIBERTY="$$(cat $(VIEWS_WORK)/liberty/SS.list)" \
		CHECK_TOP=tests/cases/views/views_top.v CHECK_SDC=tests/cases/views/func.sdc \
		CHECK_TABLE=$(@:.rejected=.csv) CHECK_VIEW=$(VIEWS_OUT)/$(VIEWS_DESIGN)_func_SS.lib \
		CHECK_FLAT_TABLE=$(VIEWS_CHECK)/flat_func_SS.csv CHECK_DERATED_TABLE=$(VIEWS_CHECK)/derated_func_SS.csv \
		CHECK_BUDGETS=$< $(VIEWS_CHECK_RUN) > $(@:.rejected=.log) 2>&1 \
		&& { echo "FAIL check-views: the margin column of $< passed"; exit 1; }; tail -n 25 $(@:.rejected=.log)
	grep -q '^FAIL check_views: .* exceed the derate margin' $(@:.rejected=.log) \
		|| { echo "FAIL check-views: the check did not reject the margin column of $<"; exit 1; }
	! grep -q '^FAIL check_views: .* differ from flat timing' $(@:.rejected=.log) \
		|| { echo "FAIL check-views: the right view failed its agreement with flat timing"; exit 1; }
	touch $@

$(VIEWS_CHECK)/wrong_edge.rejected: $(VIEWS_DATABASE) scripts/report_pins.tcl tests/cases/views/move_pin.tcl \
		doc/interface.rst doc/integration.rst
	mkdir -p $(@D) && VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_MOVED=$(VIEWS_CHECK)/wrong_edge.odb \
		$(OPENROAD) -no_splash -exit -threads $(VIEWS_THREADS) tests/cases/views/move_pin.tcl \
		2>&1 | tee $(VIEWS_CHECK)/wrong_edge_move.log
	scripts/report_pins.tcl $(VIEWS_CHECK)/wrong_edge.odb $(VIEWS_CHECK)/wrong_edge.csv > $(VIEWS_CHECK)/wrong_edge.log 2>&1 \
		&& { echo "FAIL check-views: report_pins passed a pin moved off its edge"; exit 1; }; \
		tail -n 5 $(VIEWS_CHECK)/wrong_edge.log
	grep -q '^  re_a_data\[0\] is on the east edge' $(VIEWS_CHECK)/wrong_edge.log \
		|| { echo "FAIL check-views: report_pins failed for another reason"; exit 1; }
	rm -f $(VIEWS_CHECK)/wrong_edge.odb
	touch $@

# abstract against the die, layer by layer
# Every layer of the block's routing and of the abstract must be obstruction or pin over the
# whole die, and the check must reject the abstract as the tool alone writes it.
.PHONY: check-abstract
check-views: check-abstract
check-abstract: $(VIEWS_CHECK)/abstract.pass $(VIEWS_CHECK)/wrong_abstract.rejected

VIEWS_ABSTRACT_CHECK = $(VIEWS_RUN) && python3 scripts/check_abstract.py $< $(VIEWS_OUT)/$(VIEWS_DESIGN).def $$TECH_LEF

$(VIEWS_CHECK)/abstract.pass: $(VIEWS_OUT)/$(VIEWS_DESIGN).lef $(VIEWS_OUT)/$(VIEWS_DESIGN).def \
		scripts/check_abstract.py $(VIEWS_VARS)
	mkdir -p $(@D) && $(VIEWS_ABSTRACT_CHECK) 2>&1 | tee $(@:.pass=.log)
	touch $@

$(VIEWS_CHECK)/wrong_abstract.lef: $(VIEWS_DATABASE) tests/cases/views/write_tool_abstract.tcl
	mkdir -p $(@D) && VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_LEF=$@ \
		$(OPENROAD) -no_splash -exit -threads $(VIEWS_THREADS) tests/cases/views/write_tool_abstract.tcl \
		2>&1 | tee $(@:.lef=_write.log)

$(VIEWS_CHECK)/wrong_abstract.rejected: $(VIEWS_CHECK)/wrong_abstract.lef $(VIEWS_OUT)/$(VIEWS_DESIGN).def \
		scripts/check_abstract.py $(VIEWS_VARS)
	$(VIEWS_ABSTRACT_CHECK) > $(@:.rejected=.log) 2>&1 \
		&& { echo "FAIL check-views: the abstract $< passed"; exit 1; }; tail -n 1 $(@:.rejected=.log)
	grep -q '^FAIL check_abstract: .* used layers are open over part of the die: .*\bM4\b' $(@:.rejected=.log) \
		|| { echo "FAIL check-views: check_abstract failed on $< for another reason"; exit 1; }
	touch $@

# check of the hand-off SDC against the project's SDC
# Both are timed on the final database at the slow and the fast corner in both modes, the project's
# SDC as sign-off reads it and the hand-off SDC on the final netlist alone, and the check must
# reject a hand-off SDC with one output budget moved by 10 ps.
HANDOFF_CHECKS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK)/handoff_$(mode)_$(corner).pass))

.PHONY: check-handoff-sdc
check-handoff-sdc: $(HANDOFF_CHECKS) $(VIEWS_CHECK)/handoff_moved_budget.rejected
check-views: check-handoff-sdc

define handoff_check
$(VIEWS_CHECK)/project_$(1)_$(2).csv: $(VIEWS_DATABASE) $(VIEWS_OUT)/$(VIEWS_DESIGN)_$(2).spef \
		$(VIEWS_WORK)/liberty/$(2).list constraints/$(1).sdc scripts/check_handoff_sdc.tcl
	mkdir -p $$(@D) && FLOW_HOME=$(FLOW_HOME) CHECK_ROLE=project CHECK_MODE=$(1) CHECK_CORNER=$(2) \
		CHECK_LIBERTY="$$$$(cat $(VIEWS_WORK)/liberty/$(2).list)" CHECK_SPEF=$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(2).spef \
		CHECK_DATABASE=$(VIEWS_DATABASE) CHECK_SDC=constraints/$(1).sdc CHECK_TABLE=$$@.new \
		$(OPENROAD) -no_splash -exit -threads $(VIEWS_THREADS) scripts/check_handoff_sdc.tcl 2>&1 | tee $$(@:.csv=.log)
	grep -q '^PASS check_handoff_sdc project $(1) $(2):' $$(@:.csv=.log) && mv $$@.new $$@

$(VIEWS_CHECK)/handoff_$(1)_$(2).pass: $(VIEWS_CHECK)/project_$(1)_$(2).csv $(VIEWS_OUT)/$(VIEWS_DESIGN)_$(1).sdc \
		$(VIEWS_OUT)/$(VIEWS_DESIGN).v
	CHECK_ROLE=handoff CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBERTY="$$$$(cat $(VIEWS_WORK)/liberty/$(2).list)" \
		CHECK_SPEF=$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(2).spef CHECK_NETLIST=$(VIEWS_OUT)/$(VIEWS_DESIGN).v \
		CHECK_SDC=$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(1).sdc CHECK_PROJECT_TABLE=$$< CHECK_TABLE=$$(@:.pass=.csv) \
		$(STA) -no_splash -exit -threads $(VIEWS_THREADS) scripts/check_handoff_sdc.tcl 2>&1 | tee $$(@:.pass=.log)
	grep -q '^PASS check_handoff_sdc $(1) $(2):' $$(@:.pass=.log)
	touch $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(eval $(call handoff_check,$(mode),$(corner)))))

# A hand-off SDC with a wrong budget must fail the check on the slacks themselves, not on a crash.
$(VIEWS_CHECK)/handoff_moved_budget.sdc: $(VIEWS_OUT)/$(VIEWS_DESIGN)_func.sdc
	mkdir -p $(@D)
	sed '/^set_output_delay .* -max 450 \[get_ports wl_ready\]$$/s/ -max 450 / -max 460 /' $< > $@.new
	[[ $$(diff $< $@.new | grep -c '^>') -eq 1 ]] \
		|| { echo "FAIL check-views: $< no longer has one budget of 450 ps at wl_ready"; exit 1; }
	mv $@.new $@

$(VIEWS_CHECK)/handoff_moved_budget.rejected: $(VIEWS_CHECK)/handoff_moved_budget.sdc $(VIEWS_CHECK)/project_func_SS.csv \
		$(VIEWS_OUT)/$(VIEWS_DESIGN).v
	CHECK_ROLE=handoff CHECK_MODE=func CHECK_CORNER=SS CHECK_LIBERTY="$$(cat $(VIEWS_WORK)/liberty/SS.list)" \
		CHECK_SPEF=$(VIEWS_OUT)/$(VIEWS_DESIGN)_SS.spef CHECK_NETLIST=$(VIEWS_OUT)/$(VIEWS_DESIGN).v CHECK_SDC=$< \
		CHECK_PROJECT_TABLE=$(VIEWS_CHECK)/project_func_SS.csv CHECK_TABLE=$(@:.rejected=.csv) \
		$(STA) -no_splash -exit -threads $(VIEWS_THREADS) scripts/check_handoff_sdc.tcl > $(@:.rejected=.log) 2>&1 \
		&& { echo "FAIL check-views: the hand-off SDC $< passed"; exit 1; }; tail -n 8 $(@:.rejected=.log)
	grep -q '^FAIL check_handoff_sdc: .* slacks of the hand-off SDC differ from the project' $(@:.rejected=.log) \
		|| { echo "FAIL check-views: the check did not reject $< on its slacks"; exit 1; }
	grep -q '^  setup at wl_ready: ' $(@:.rejected=.log) && grep -q '^FIGURE handoff_slacks_over_tolerance_func_SS 1$$' $(@:.rejected=.log) \
		|| { echo "FAIL check-views: the check did not reject wl_ready alone"; exit 1; }
	touch $@

# what write_timing_model does with a derate, on the functional view at SS
.PHONY: views-derate
views-derate: $(VIEWS_CHECK)/derate.log

$(VIEWS_CHECK)/derate.log: $(VIEWS_DATABASE) $(VIEWS_OUT)/$(VIEWS_DESIGN)_SS.spef $(VIEWS_WORK)/func_views.sdc \
		$(VIEWS_WORK)/liberty/SS.list tests/cases/views/write_derated_views.tcl
	mkdir -p $(@D) && $(VIEWS_RUN) && VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_SPEF=$(VIEWS_OUT)/$(VIEWS_DESIGN)_SS.spef \
		VIEW_SDC=$(VIEWS_WORK)/func_views.sdc VIEW_LIBERTY="$$(cat $(VIEWS_WORK)/liberty/SS.list)" \
		VIEW_OUT=$(VIEWS_CHECK)/derate $(OPENROAD) -no_splash -exit -threads $(VIEWS_THREADS) \
		tests/cases/views/write_derated_views.tcl 2>&1 | tee $@.new
	mv $@.new $@
