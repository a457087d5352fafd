SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
RESULTS ?= build/flow/results/asap7/kahala_demap/base

OWN_REPORTS ?= build/own/reports
OWN_CLOCK_DATABASE ?= $(RESULTS)/6_final.odb
OWN_CLOCK_SPEF ?=
OWN_CELL_DATABASE ?= $(RESULTS)/6_final.odb
OWN_RESET_NETLIST ?= $(RESULTS)/6_final.v
OWN_SCAN_NETLIST ?= $(RESULTS)/6_final.v

OWN_RUN = mkdir -p $(OWN_REPORTS) && set -o pipefail && FLOW_HOME=$(FLOW_HOME)

.PHONY: own-checks own-clocks own-cells own-reset own-reset-rtl own-scan

own-checks: own-clocks own-cells own-reset own-scan

own-clocks:
	$(OWN_RUN) scripts/report_clocks.tcl $(OWN_CLOCK_DATABASE) constraints/func.sdc \
		$(OWN_REPORTS)/clock_insertion.csv $(OWN_CLOCK_SPEF) 2>&1 | tee $(OWN_REPORTS)/report_clocks.log

own-cells:
	$(OWN_RUN) scripts/report_cells.tcl $(OWN_CELL_DATABASE) 2>&1 | tee $(OWN_REPORTS)/report_cells.log

own-reset:
	$(OWN_RUN) scripts/sim_reset_x.sh $(OWN_RESET_NETLIST) 2>&1 | tee $(OWN_REPORTS)/sim_reset_x.log

own-reset-rtl:
	$(OWN_RUN) scripts/sim_reset_x.sh 2>&1 | tee $(OWN_REPORTS)/sim_reset_x_rtl.log

own-scan:
	$(OWN_RUN) scripts/sim_scan_shift.sh $(OWN_SCAN_NETLIST) 2>&1 | tee $(OWN_REPORTS)/sim_scan_shift.log
