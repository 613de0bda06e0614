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
