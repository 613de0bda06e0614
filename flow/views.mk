# HAND-OFF VIEWS
# Each revision is written from its own flow results into build/views, and
# nothing here is committed. The ECO revision is FLOW_VARIANT=eco.
FLOW_VARIANT ?= base
VIEWS_RESULTS ?= $(patsubst %/base,%/$(FLOW_VARIANT),$(FLOW_RESULTS))
VIEWS_STAGE ?= finish
VIEWS := build/views/$(FLOW_VARIANT)
VIEWS_WORK := $(VIEWS)/work
VIEWS_CORNERS := slow typical fast
VIEWS_THREADS ?= 4
# Python with the klayout module
PYTHON_EXE ?= python3
# Largest difference allowed between a model arc and the block's own timing
VIEWS_TOLERANCE_PS ?= 1.0

# Kit Liberty for each corner, as the platform lists it for the Vt flavours in
# use. The register files have a typical view only, which every corner reads.
platform_files = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
VIEWS_MACRO_LIBERTY = $(call platform_files,ADDITIONAL_LIBS)
VIEWS_LIBERTY_slow = $(call platform_files,WC_NLDM_LIB_FILES) $(VIEWS_MACRO_LIBERTY)
VIEWS_LIBERTY_typical = $(call platform_files,TC_NLDM_LIB_FILES) $(VIEWS_MACRO_LIBERTY)
VIEWS_LIBERTY_fast = $(call platform_files,BC_NLDM_LIB_FILES) $(VIEWS_MACRO_LIBERTY)

VIEWS_FILES := $(VIEWS)/gaillac_txc.gds $(VIEWS)/gaillac_txc.lef $(VIEWS)/gaillac_txc.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/gaillac_txc_$(corner).lib $(VIEWS)/gaillac_txc_$(corner).spef) \
	$(VIEWS)/gaillac_txc_func.sdc $(VIEWS)/gaillac_txc_shift.sdc
VIEWS_CHECKS := $(VIEWS_WORK)/abstract.pass $(VIEWS_WORK)/edge_strip.pass $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/model_$(corner).pass)

.PHONY: views views-check views-faults pin-map pin-map-faults

views: $(VIEWS_STAGE)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check

views-check: $(VIEWS_FILES) $(VIEWS_CHECKS)

# LAYOUT AND NETLIST
$(VIEWS)/gaillac_txc.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/gaillac_txc.v: $(VIEWS_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/gaillac_txc.lef: $(VIEWS_RESULTS)/6_final.odb scripts/views/write_abstract.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_ODB=$< VIEWS_LEF=$@ openroad -no_init -exit -threads 1 scripts/views/write_abstract.tcl \
		> $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; rm -f $@; exit 1; }

# PARASITICS
# ASAP7 ships one set of extraction rules, so the three corners carry the same
# parasitics, those the flow extracted from the final layout. The names
# follow the corners of the timing models.
$(VIEWS)/gaillac_txc_%.spef: $(VIEWS_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# Each mode is written flat from the slow corner's session, with the port
# budgets as numbers.
VIEWS_MODE_SDC_func = constraints/gaillac_txc.sdc
VIEWS_MODE_SDC_shift = constraints/gaillac_txc_shift.sdc

$(VIEWS)/gaillac_txc_%.sdc: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef constraints/gaillac_txc.sdc \
		constraints/gaillac_txc_shift.sdc scripts/views/write_sdc.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_LIBERTY='$(VIEWS_LIBERTY_slow)' VIEWS_ODB=$< VIEWS_SPEF=$(word 2,$^) \
		VIEWS_MODE_SDC=$(VIEWS_MODE_SDC_$*) VIEWS_OUT_SDC=$@ \
		openroad -no_init -exit -threads 1 scripts/views/write_sdc.tcl \
		> $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	@! grep -q 'signoff' $@ || { echo "$@ still names the sign-off installation"; rm -f $@; exit 1; }

# TIMING MODELS
# write_timing_model counts the clock port's driving cell into every arc, so
# the models are written from the functional SDC without set_driving_cell.
$(VIEWS_WORK)/model.sdc: constraints/gaillac_txc.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/gaillac_txc_%.lib: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef $(VIEWS_WORK)/model.sdc \
		scripts/views/write_model.tcl
	@mkdir -p $(@D)
	VIEWS_CORNER=$* VIEWS_LIBERTY='$(VIEWS_LIBERTY_$*)' VIEWS_ODB=$< VIEWS_SPEF=$(word 2,$^) \
		VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_LIB=$@ \
		openroad -no_init -exit -threads $(VIEWS_THREADS) scripts/views/write_model.tcl \
		> $(VIEWS_WORK)/model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$*.log; rm -f $@; exit 1; }

# CHECKS
# Each check leaves its report in the work folder and a .pass file only when
# it passed.
$(VIEWS_WORK)/abstract.pass: $(VIEWS)/gaillac_txc.lef $(VIEWS_RESULTS)/6_final.odb scripts/views/check_abstract.py
	set -o pipefail; openroad -python -exit -threads 1 scripts/views/check_abstract.py --odb $(word 2,$^) --lef $< \
		2>&1 | grep -v '^swig/python' | tee $(VIEWS_WORK)/abstract_check.log
	touch $@

# The strips between the abstract's obstructions and the block's edges hold
# no shape of the GDS, so the top may route there.
$(VIEWS_WORK)/edge_strip.pass: $(VIEWS)/gaillac_txc.lef $(VIEWS)/gaillac_txc.gds scripts/views/edge_strip.py
	set -o pipefail; $(PYTHON_EXE) scripts/views/edge_strip.py --lef $< --gds $(word 2,$^) | tee $(VIEWS_WORK)/edge_strip.log
	touch $@

$(VIEWS_WORK)/model_%.pass: $(VIEWS)/gaillac_txc_%.lib $(VIEWS)/gaillac_txc_%.spef $(VIEWS_RESULTS)/6_final.odb \
		$(VIEWS_WORK)/model.sdc scripts/views/check_model.py scripts/views/model_reference.tcl
	set -o pipefail; python3 scripts/views/check_model.py --model $< --corner $* --liberty '$(VIEWS_LIBERTY_$*)' \
		--odb $(word 3,$^) --spef $(word 2,$^) --sdc $(VIEWS_WORK)/model.sdc --out $(VIEWS_WORK)/check_$* \
		--tolerance-ps $(VIEWS_TOLERANCE_PS) --threads $(VIEWS_THREADS) | tee $(VIEWS_WORK)/model_$*_check.log
	touch $@

# Every check must fail on bad views made from the good ones.
views-faults: views-check pin-map-faults
	bash tests/cases/views/run_faults.sh $(VIEWS) $(VIEWS_RESULTS) '$(VIEWS_LIBERTY_slow)' '$(VIEWS_LIBERTY_fast)'

# PIN MAP
# doc/pin_map.csv is committed and written again from the abstract here.
pin-map: $(VIEWS)/gaillac_txc.lef scripts/views/pin_map.py
	python3 scripts/views/pin_map.py --lef $< --csv doc/pin_map.csv

# Each hand-made bad abstract must stop the map with a message and leave no
# file. These need no flow results.
PIN_MAP_FAULTS := tests/cases/views/no_pins.lef tests/cases/views/pin_off_edge.lef
PIN_MAP_FAULTS_OUT := $(VIEWS_WORK)/pin_map_faults

pin-map-faults: scripts/views/pin_map.py $(PIN_MAP_FAULTS)
	@rm -rf $(PIN_MAP_FAULTS_OUT) && mkdir -p $(PIN_MAP_FAULTS_OUT)
	@missed=0; \
	for lef in $(PIN_MAP_FAULTS); do \
		name=pin_map_$$(basename $$lef .lef); \
		out=$(PIN_MAP_FAULTS_OUT)/$$name; \
		if python3 scripts/views/pin_map.py --lef $$lef --csv $$out.csv > $$out.log 2>&1; then \
			echo "MISSED $$name: the map was written"; missed=$$((missed + 1)); \
		elif [ -e $$out.csv ] || ! grep -q 'FAIL' $$out.log; then \
			echo "MISSED $$name: the map stopped without a verdict or left a file"; missed=$$((missed + 1)); \
		else \
			echo "caught $$name: $$(grep -m1 'FAIL' $$out.log)"; \
		fi; \
	done; \
	[ $$missed -eq 0 ] || { echo "PIN MAP FAULTS FAIL: $$missed bad abstracts passed"; exit 1; }; \
	echo "PIN MAP FAULTS PASS: every bad abstract stopped the map"
