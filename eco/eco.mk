# EARLY DBID RELEASE
# The frozen RTL, model and bench stay as they are, so that make still
# rebuilds the base database. The ECO revision is a copy of them with the
# patches below applied, and has its own sign-off configuration.
ECO_COPY := build/eco/src
ECO_DESIGN := build/eco/design.json
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_CONFIG := signoff/gaillac_txc_eco.toml
ECO_SIGNOFF_JOBS ?= 4

.PHONY: eco-src eco-bench eco-mutants eco-coverage eco-xprop eco-cdc eco-synth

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

# The four-state check after reset, on the patched RTL with the base's
# testbench.
eco-xprop: eco-src
	XPROP_RTL=$(CURDIR)/$(ECO_COPY)/rtl XPROP_OUT=$(CURDIR)/build/tb/eco_xprop bash tests/xprop/run.sh

eco-cdc: eco-src
	CDC_RTL=$(CURDIR)/$(ECO_COPY)/rtl CDC_OUT=$(CURDIR)/build/tb/eco_cdc bash tests/cdc/run.sh

# SYNTHESIS
# The patched RTL is synthesized with the flow's own settings. Its netlist is
# what equivalence compares the ECO database with, and the source of the
# cones that the database ECO copies.
ECO_FLOW_WORK := $(CURDIR)/build/eco/flow
ECO_SYNTH := $(ECO_FLOW_WORK)/results/asap7/gaillac_txc/eco/1_2_yosys.v
ECO_VERILOG = $(CURDIR)/$(ECO_COPY)/rtl/txc_pkg.sv $(filter-out %/txc_pkg.sv,$(shell ls $(CURDIR)/$(ECO_COPY)/rtl/*.sv))
ECO_SYNTH_INPUTS := $(ECO_COPY)/rtl/*.sv constraints/gaillac_txc.sdc flow/scripts/synth_keep.tcl

eco-synth: eco-src
	$(call run_command,eco_synth,$(ECO_SYNTH_INPUTS),$(SYNTH_SETTINGS),$(ECO_SYNTH),$(MAKE) -j1 --no-print-directory \
		-C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=eco \
		NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(ECO_VERILOG)' clean_synth synth)

# ECO REVISION DATABASE
# The patch is made on the base's routed database by the flow's ECO stage,
# as FLOW_VARIANT eco, and only the changed nets are routed again. The new
# logic is built of new cells, which the stage places and repairs. The cone
# data is generated from the base being patched, so it is never committed.
# The base's early-release room is not applied here. ECO_METHOD = metal maps
# the new logic onto the base's spare cells instead, in metal only; revision
# 2 no longer takes that way (README, Revision 2).
ECO_METHOD ?= cells
# The trial below runs the same steps as another variant, on another start.
ECO_VARIANT ?= eco
ECO_DATA ?= build/eco
ECO_BASE_ODB ?= $(FLOW_RESULTS)/5_route.odb
ECO_BASE_SDC ?= $(FLOW_RESULTS)/5_route.sdc
ECO_BASE_NETLIST ?= $(FLOW_RESULTS)/6_final.v
ECO_RESULTS := $(FLOW_WORK)/results/asap7/gaillac_txc/$(ECO_VARIANT)
ECO_CONE := $(CURDIR)/$(ECO_DATA)/netlist_cone.tcl
ECO_CONE_VERILOG := $(CURDIR)/$(ECO_DATA)/netlist_cone.v
ECO_SPARE_SITES := $(CURDIR)/$(ECO_DATA)/spare_sites.tsv
ECO_SPARE_DATA := $(CURDIR)/$(ECO_DATA)/spare_map.tcl
ECO_SPARE_REPORT := $(CURDIR)/$(ECO_DATA)/spare_map.rpt
# On run metal-1 the worst path into the rule-vector registers entered the
# new logic at this base net, behind the base's own rule-vector fan-in. The
# spare mapping gives the stages from there to the registers their spares
# first, along a path that runs one way.
ECO_LATE_NETS := _41239_
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
	$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*) $(wildcard $(ECO_LIB_DIR)/fakeregfile_*.lib)
# The revision number in ID comes from tie cells, whose moves the cone data
# lists, so no cone is copied for the ID bits. The reissue's service, line
# and hash are inserted in front of the base's nets, which take over their
# loads, so that the lookup behind them stays as it is. The hashes are
# compared for equality, so they get correlated words in the matching.
ECO_INSERTS := 'u_datapath.u_rule_engine.served_rsp=u_datapath.u_rule_engine.served_rsp_base' \
	'u_datapath.u_rule_engine.rsp_address[*]=u_datapath.u_rule_engine.rsp_address_base[*]' \
	'u_datapath.u_addr_match.rsp_hash[*]=u_datapath.u_addr_match.rsp_hash_base[*]'
ECO_CORRELATED := '*u_addr_match.g_hash*.stored*=14' '*u_addr_match.g_copy*.event_hash*=14'
ORFS_ECO = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_DB_INPUTS := $(STAMPS)/eco $(STAMPS)/finish $(STAMPS)/eco_synth eco/cone_copy.py eco/netlist_patch.tcl \
	eco/spare_sites.tcl eco/spare_map.py eco/spare_patch.tcl constraints/gaillac_txc.sdc \
	$(sort $(wildcard flow/scripts/eco*.tcl)) flow/scripts/eco_corners.sh flow/scripts/eco_step.sh \
	flow/scripts/eco_checkpoint.sh flow/scripts/final_pre.tcl flow/flow.mk eco/eco.mk
ECO_DB_SETTINGS := $(call config_section,ECO); $(call config_section,FINISHING); echo $(ECO_METHOD) $(ECO_INSERTS) $(ECO_CORRELATED) $(ECO_LATE_NETS)

ifeq ($(ECO_METHOD),metal)
ECO_EDIT_SETTINGS = ECO_EDITS_TCL=$(CURDIR)/eco/spare_patch.tcl ECO_CONE_TCL=$(ECO_CONE) ECO_SPARE_TCL=$(ECO_SPARE_DATA) \
	ECO_CHANGED_NETS=$(ECO_RESULTS)/5_5_eco_nets.txt
ECO_SESSION_SETTINGS = ECO_REPAIR=0 ECO_METAL_ONLY=1
else
ECO_EDIT_SETTINGS = ECO_EDITS_TCL=$(CURDIR)/eco/netlist_patch.tcl ECO_CONE_TCL=$(ECO_CONE) \
	ECO_PROJECT_SDC=$(CURDIR)/constraints/gaillac_txc.sdc ECO_CHANGED_NETS=$(ECO_RESULTS)/5_5_eco_nets.txt \
	ECO_CHANGED_CELLS=$(ECO_RESULTS)/5_5_eco_cells.txt
ECO_SESSION_SETTINGS = ECO_POST_REPAIR=1
endif

.PHONY: eco-db eco-db-run eco-cone eco-spares eco-signoff eco-checks

# The stage's hash names its checkpoints (flow/scripts/eco_step.sh): a
# stage stopped part way and started again with the same inputs resumes
# after its last finished session or route attempt.
eco-db: eco-synth finish
	$(call run_command,eco_db,$(ECO_DB_INPUTS),$(ECO_DB_SETTINGS),$(ECO_RESULTS)/6_final.gds,\
		ECO_STAGE_HASH=$$hash $(MAKE) --no-print-directory eco-db-run)

eco-cone:
	@mkdir -p $(ECO_DATA)
ifeq ($(ECO_METHOD),metal)
	python3 eco/cone_copy.py --eco $(ECO_SYNTH) --base $(ECO_BASE_NETLIST) --liberty $(ECO_LIBERTY) \
		--verilog $(ECO_CONE_VERILOG) --out $(ECO_CONE)
else
	python3 eco/cone_copy.py --eco $(ECO_SYNTH) --base $(ECO_BASE_NETLIST) --liberty $(ECO_LIBERTY) \
		--insert $(ECO_INSERTS) --correlated $(ECO_CORRELATED) --out $(ECO_CONE)
endif

# The spare mapping fails when a kind has too few free spares, and names it.
# The rule-vector registers' paths take SLVT x2 spares where there are any.
eco-spares: eco-cone
	SPARE_ODB=$(ECO_BASE_ODB) ECO_CONE_TCL=$(ECO_CONE) SPARE_SITES=$(ECO_SPARE_SITES) \
		openroad -no_init -exit -threads 1 eco/spare_sites.tcl > $(ECO_DATA)/spare_sites.log 2>&1 \
		|| { tail -5 $(ECO_DATA)/spare_sites.log; exit 1; }
	python3 eco/spare_map.py --cone $(ECO_CONE_VERILOG) --liberty $(ECO_LIBERTY) --sites $(ECO_SPARE_SITES) \
		--critical $(foreach register,$(ECO_PATH_REGISTERS),'$(register)') --late $(ECO_LATE_NETS) \
		--out $(ECO_SPARE_DATA) --report $(ECO_SPARE_REPORT)

# The insertions must be refused on a base that reads the replaced service
# through a second copy of its logic. The leaf proof must refuse a net that
# equals a base net on random words only, and stop when it cannot run.
.PHONY: eco-insert-fault eco-leaf-fault

eco-leaf-fault:
	python3 tests/cases/eco/leaf_fault.py --liberty $(ECO_LIBERTY) --out build/eco_leaf_fault

# The base net that the service insertion replaces is read from the cone
# data of the last patch (eco-cone), since the base's final netlist need not
# keep the RTL's name for it.
INSERT_FAULT_NET = $(shell awk '$$3 == "{u_datapath.u_rule_engine.served_rsp}" {gsub(/[{}]/, "", $$4); print $$4; exit}' \
	$(ECO_CONE) 2>/dev/null)

eco-insert-fault: eco-synth
	@[ -n "$(INSERT_FAULT_NET)" ] || { echo "insert-fault: no move of served_rsp in $(ECO_CONE); run make eco-cone first"; exit 1; }
	python3 tests/cases/eco/insert_fault.py --base $(ECO_BASE_NETLIST) --net $(INSERT_FAULT_NET) \
		--out build/eco_insert_fault -- --eco $(ECO_SYNTH) --liberty $(ECO_LIBERTY) \
		--insert $(ECO_INSERTS) --correlated $(ECO_CORRELATED)

eco-db-run: eco-patch
	$(ORFS_ECO) do-finish do-gds

# Only under eco-db, which gives the stage's hash, are checkpoints kept.
ECO_CHECKPOINT := $(if $(ECO_STAGE_HASH),$(FLOW_WORK)/checkpoints/$(ECO_VARIANT))
eco-patch: export ECO_CHECKPOINT := $(ECO_CHECKPOINT)
eco-patch: export ECO_CHECKPOINT_RESULTS := $(ECO_RESULTS)

eco-patch: $(if $(filter metal,$(ECO_METHOD)),eco-spares,eco-cone)
	status=0; flow/scripts/eco_checkpoint.sh '$(ECO_CHECKPOINT)' $(ECO_RESULTS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
		rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/gaillac_txc/$(ECO_VARIANT) \
			$(FLOW_WORK)/reports/asap7/gaillac_txc/$(ECO_VARIANT) && \
		mkdir -p $(ECO_RESULTS) && \
		cp $(ECO_BASE_ODB) $(ECO_RESULTS)/5_3_fillcell.odb && \
		cp $(ECO_BASE_SDC) $(ECO_RESULTS)/5_route.sdc && \
		grep -E '^set_(max_delay|false_path) .*first_stage' constraints/gaillac_txc.sdc >> $(ECO_RESULTS)/5_route.sdc; \
	else \
		[ $$status -eq 0 ]; \
	fi
	$(call eco_sessions,$(ECO_RESULTS),$(ECO_VARIANT),$(ECO_EDIT_SETTINGS),EARLY_RELEASE_MARGIN=0 $(ECO_SESSION_SETTINGS))

# METAL-ONLY TRIAL
# Before the base is accepted, revision 2 is mapped onto the spares of a
# copy of its routed database, routed through the held-clock route,
# extracted and timed per corner as the ECO stage does, without finishing.
# TRIAL_START names another routed database of the base, for instance
# 5_3_fillcell.odb before the base's own ECO stage.
TRIAL_START ?= $(FLOW_RESULTS)/5_route.odb
TRIAL_SDC ?= $(FLOW_RESULTS)/5_1_grt.sdc
TRIAL_DATA := build/eco_trial
TRIAL_RESULTS := $(FLOW_WORK)/results/asap7/gaillac_txc/eco_trial

.PHONY: eco-patch eco-trial

eco-trial: eco-synth
	@mkdir -p $(TRIAL_DATA)
	CHECK_ODB=$(TRIAL_START) CHECK_NETLIST=$(TRIAL_DATA)/base.v \
		openroad -no_init -exit -threads 1 scripts/checks/write_netlist.tcl > $(TRIAL_DATA)/base_netlist.log 2>&1 \
		|| { tail -5 $(TRIAL_DATA)/base_netlist.log; exit 1; }
	$(MAKE) --no-print-directory eco-patch ECO_METHOD=metal ECO_VARIANT=eco_trial ECO_DATA=$(TRIAL_DATA) \
		ECO_BASE_ODB=$(TRIAL_START) ECO_BASE_SDC=$(TRIAL_SDC) ECO_BASE_NETLIST=$(CURDIR)/$(TRIAL_DATA)/base.v
	@set -o pipefail; FLOW_HOME=$(FLOW_HOME) PATH_ODB=$(TRIAL_RESULTS)/5_route.odb PATH_SPEF=$(TRIAL_RESULTS)/5_6_eco_after.spef \
		PATH_SDC=constraints/gaillac_txc.sdc PATH_REGISTERS='$(ECO_PATH_REGISTERS)' \
		openroad -no_init -exit -threads 1 scripts/eco/path_slack.tcl > $(TRIAL_DATA)/path.log 2>&1 \
		|| { tail -5 $(TRIAL_DATA)/path.log; exit 1; }; \
		[ $$(grep -c '^FIGURE' $(TRIAL_DATA)/path.log) -eq 5 ] || { echo "eco-trial: no complete set of figures"; exit 1; }; \
		grep '^FIGURE' $(TRIAL_DATA)/path.log | sed 's/^FIGURE/trial/'

# SIGN-OFF
eco-signoff: eco-db power-sources
	@mkdir -p build/signoff
	status=0; \
	flock build/signoff/record.lock signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks eco-cdc eco-insert-fault || status=1; \
	exit $$status

# Our layout checks on revision 2. Its starting utilization is the base's.
# The patch lists the spare pins that it connects.
ECO_USED_SPARES := $(ECO_RESULTS)/5_5_eco_spares.tsv

eco-checks:
	$(MAKE) --no-print-directory checks CHECKS_OUT=build/checks/eco FLOW_RESULTS=$(ECO_RESULTS) \
		CHECK_SYNTH=$(FLOW_RESULTS)/1_synth.odb CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb \
		CHECK_START=$(ECO_RESULTS)/5_3_fillcell.odb CHECK_SPARES_USED=$(ECO_USED_SPARES)

# RULE ENGINE PATHS
# Worst setup and hold at SS into the registers whose next state the early
# release changes, and into the whole rule engine, on both revisions.
ECO_PATH_OUT := build/checks/eco_path
ECO_PATH_REGISTERS := u_datapath.u_rule_engine.rule_vector\[0\]\[0\]* u_datapath.u_rule_engine.rule_vector\[3\]\[8\]* \
	u_datapath.u_rule_engine.rule_vector\[3\]\[9\]* u_datapath.u_rule_engine.rule_vector\[3\]\[11\]*

.PHONY: eco-path

eco-path:
	@mkdir -p $(ECO_PATH_OUT)
	@set -o pipefail; for revision in base eco; do \
		results=$(FLOW_WORK)/results/asap7/gaillac_txc/$$revision; \
		FLOW_HOME=$(FLOW_HOME) PATH_ODB=$$results/6_final.odb PATH_SPEF=$$results/6_final.spef \
		PATH_SDC=constraints/gaillac_txc.sdc PATH_REGISTERS='$(ECO_PATH_REGISTERS)' \
		openroad -no_init -exit -threads 1 scripts/eco/path_slack.tcl > $(ECO_PATH_OUT)/$$revision.log 2>&1 \
			|| { tail -5 $(ECO_PATH_OUT)/$$revision.log; exit 1; }; \
		[ $$(grep -c '^FIGURE' $(ECO_PATH_OUT)/$$revision.log) -eq 5 ] \
			|| { echo "eco-path: $$revision gave no complete set of figures"; exit 1; }; \
		grep '^FIGURE' $(ECO_PATH_OUT)/$$revision.log | sed "s/^FIGURE/$$revision/"; \
	done
