# LAYOUT CHECKS
CHECKS_OUT := build/checks
CHECK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECK_SYNTH ?= $(FLOW_RESULTS)/1_synth.odb
CHECK_FLOORPLAN ?= $(FLOW_RESULTS)/2_floorplan.odb
CHECK_SDC ?= constraints/gaillac_txc.sdc
# The database that the ECO stage started from.
CHECK_START ?= $(FLOW_RESULTS)/5_3_fillcell.odb
# Set to 1 to let the clock check estimate parasitics from placement when
# CHECK_SPEF is empty.
CHECK_TRIAL ?=
SPARE_PLAN := flow/spares.tsv
# A metal-only change names the spare pins that it uses (instance, pin and
# net on each line, tab separated). The listed spares are then held to those
# connections, and every spare to its master and place in CHECK_START.
CHECK_SPARES_USED ?=

CHECK_LOG = set -o pipefail; mkdir -p $(CHECKS_OUT); $(1) 2>&1 | tee $(CHECKS_OUT)/$(2).log

.PHONY: checks check-scan check-clock check-vt check-utilization check-clock-wiring check-spares check-faults checks-trial

checks:
	@status=0; \
	for check in scan clock vt utilization clock-wiring spares; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || status=1; \
	done; \
	exit $$status

# A netlist asked for in the checks folder is written from the database
# of the same name in the flow's results.
$(CHECKS_OUT)/%.v: $(FLOW_RESULTS)/%.odb scripts/checks/write_netlist.tcl
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$< CHECK_NETLIST=$@ openroad -no_init -exit -threads 1 scripts/checks/write_netlist.tcl

check-scan: $(filter $(CHECKS_OUT)/%,$(CHECK_NETLIST))
	@$(call CHECK_LOG,python3 scripts/checks/check_scan.py --netlist $(CHECK_NETLIST) --out $(CHECKS_OUT)/scan \
		--macro-models rtl/models --testbench scripts/checks/scan_tb.sv,scan)

check-clock:
	@$(call CHECK_LOG,python3 scripts/checks/check_clock.py --odb $(CHECK_ODB) --sdc $(CHECK_SDC) \
		--spef '$(CHECK_SPEF)' $(if $(filter 1,$(CHECK_TRIAL)),--trial) --out $(CHECKS_OUT)/clock,clock)

check-vt:
	@$(call CHECK_LOG,python3 scripts/checks/check_vt.py --odb $(CHECK_ODB) --out $(CHECKS_OUT)/vt,vt)

check-utilization:
	@$(call CHECK_LOG,python3 scripts/checks/check_utilization.py --synth $(CHECK_SYNTH) --floorplan $(CHECK_FLOORPLAN) \
		--odb $(CHECK_ODB) --plan $(SPARE_PLAN) --out $(CHECKS_OUT)/utilization,utilization)

check-clock-wiring:
	@$(call CHECK_LOG,python3 scripts/checks/check_clock_wiring.py --start $(CHECK_START) --odb $(CHECK_ODB) \
		--out $(CHECKS_OUT)/clock_wiring,clock_wiring)

check-spares:
	@$(call CHECK_LOG,python3 scripts/checks/check_spares.py --odb $(CHECK_ODB) --plan $(SPARE_PLAN) \
		$(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED) --start $(CHECK_START)) --out $(CHECKS_OUT)/spares,spares)

# Every check must fail on its bad inputs, which are made from the good
# build named by the variables above.
check-faults: $(filter $(CHECKS_OUT)/%,$(CHECK_NETLIST))
	@$(call CHECK_LOG,python3 tests/cases/checks/run_faults.py --netlist $(CHECK_NETLIST) --odb $(CHECK_ODB) \
		--synth $(CHECK_SYNTH) --floorplan $(CHECK_FLOORPLAN) --spef '$(CHECK_SPEF)' --sdc $(CHECK_SDC) --start $(CHECK_START) --plan $(SPARE_PLAN) --out $(CHECKS_OUT)/faults,faults)

# Before routing: the clock-tree database, with estimated parasitics.
checks-trial:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks CHECK_ODB=$(FLOW_RESULTS)/4_cts.odb \
		CHECK_NETLIST=$(CHECKS_OUT)/4_cts.v CHECK_SPEF= CHECK_TRIAL=1
