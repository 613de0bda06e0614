# EARLY DBID RELEASE
# The frozen RTL, model and bench stay as they are, so that make still
# rebuilds the base database. The ECO revision is a copy of them with the
# patches below applied, and has its own sign-off configuration.
ECO_COPY := build/eco/src
ECO_DESIGN := build/eco/design.json
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_CONFIG := signoff/gaillac_txc_eco.toml
ECO_SIGNOFF_JOBS ?= 4

.PHONY: eco-src eco-bench eco-mutants eco-coverage eco-synth

# A hunk that does not apply exactly, without fuzz, fails the target.
eco-src:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl model tb tests $(ECO_COPY)/
	for file in $(ECO_PATCHES); do \
		patch -p1 -d $(ECO_COPY) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	python3 eco/design_json.py $(ECO_DESIGN) $(ECO_COPY)

# FUNCTION
eco-bench: eco-src
	signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco_bench

eco-mutants: eco-src
	signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/eco_mutants

eco-coverage: eco-src
	signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff/eco_coverage

# SYNTHESIS
# The patched RTL is synthesized with the flow's own settings. Its netlist is
# what equivalence compares the ECO database with, and the source of the
# cones that the database ECO copies.
ECO_FLOW_WORK := $(CURDIR)/build/eco/flow
ECO_VERILOG = $(CURDIR)/$(ECO_COPY)/rtl/txc_pkg.sv $(filter-out %/txc_pkg.sv,$(shell ls $(CURDIR)/$(ECO_COPY)/rtl/*.sv))

eco-synth: eco-src
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(ECO_FLOW_WORK) \
		FLOW_VARIANT=eco \
		NUM_CORES=$(NUM_CORES) \
		DONT_USE_CELLS='$(FLOW_DONT_USE)' \
		VERILOG_FILES='$(ECO_VERILOG)' \
		clean_synth synth

# ECO REVISION DATABASE
# The patch is made on the base's routed database by the flow's ECO stage,
# as FLOW_VARIANT eco, and only the changed nets are routed again. The cone
# data is generated from the base being patched, so it is never committed.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/gaillac_txc/eco
ECO_CONE := $(CURDIR)/build/eco/netlist_cone.tcl
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
	$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*) $(wildcard $(ECO_LIB_DIR)/fakeregfile_*.lib)
# The new revision number in ID changes these read bits only when ID is read,
# which random words do not reach.
ECO_RARE_REGISTERS := 'ahb_hrdata\[24\]' 'ahb_hrdata\[25\]'
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco-db

eco-db: eco-synth finish
	python3 eco/cone_copy.py --eco $(ECO_FLOW_WORK)/results/asap7/gaillac_txc/eco/1_2_yosys.v \
		--base $(FLOW_RESULTS)/6_final.v --liberty $(ECO_LIBERTY) --changed $(ECO_RARE_REGISTERS) --out $(ECO_CONE)
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/gaillac_txc/eco $(FLOW_WORK)/reports/asap7/gaillac_txc/eco
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_3_fillcell.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS_ECO) NUM_CORES=$(ROUTE_CORES) ECO_EDITS_TCL=$(CURDIR)/eco/netlist_patch.tcl ECO_CONE_TCL=$(ECO_CONE) \
		ECO_CHANGED_NETS=$(ECO_RESULTS)/5_5_eco_nets.txt ECO_CHANGED_CELLS=$(ECO_RESULTS)/5_5_eco_cells.txt \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report
	$(ORFS_ECO) do-finish do-gds
