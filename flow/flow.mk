FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/gaillac_txc/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
# Stamps are named relative to the checkout in the stage inputs, so that the
# hashes do not depend on where it lies.
STAMPS := build/flow/stamps
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
NUM_CORES ?= 4
# Global and detailed routing and the ECO routes get more threads: the pin
# access step before global routing took 9 minutes on four (run
# release-1.1). Results repeat only at the same counts.
ROUTE_CORES ?= 14

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# extend it. DFFHQx4 has no scan twin and must stay out of the netlist.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS's own steps must not run side by side, whatever -j this make has.
ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# STAGE INPUTS
# Each stage hashes its own files and its own section of config.mk. The
# stamp of the stage before it is one of its inputs.
config_section = awk '/^\# $(1)$$/ {keep = 1; next} /^\# [A-Z ]+$$/ {keep = 0} keep' flow/config.mk

SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/gaillac_txc.sdc flow/scripts/synth_keep.tcl
SYNTH_SETTINGS := $(call config_section,DESIGN); $(call config_section,SYNTHESIS); echo '$(FLOW_DONT_USE)'
FLOORPLAN_INPUTS := $(STAMPS)/synth flow/scripts/revision_ties.tcl flow/scripts/macro_row.tcl flow/scripts/pins.tcl \
	flow/scripts/macros.tcl flow/scripts/scan_replace.tcl flow/scripts/pdn.tcl
FLOORPLAN_SETTINGS := $(call config_section,FLOORPLAN)
PLACE_INPUTS := $(STAMPS)/floorplan flow/scripts/place_repair.tcl flow/scripts/rule_margin.tcl flow/scripts/spares.tcl \
	flow/spares.tsv
PLACE_SETTINGS := $(call config_section,REPAIR); $(call config_section,PLACEMENT); $(call config_section,ROUTING)
CTS_INPUTS := $(STAMPS)/place flow/scripts/cts_pre.tcl flow/scripts/scan_stitch.tcl flow/scripts/cts_post.tcl \
	flow/scripts/macro_clock.tcl flow/scripts/port_clock.tcl flow/scripts/rule_margin.tcl
CTS_SETTINGS := $(call config_section,CLOCK TREE)
GRT_INPUTS := $(STAMPS)/cts flow/scripts/grt_layers.tcl flow/scripts/rule_margin.tcl
GRT_SETTINGS := $(call config_section,GLOBAL ROUTE)
ROUTE_INPUTS := $(STAMPS)/grt
ROUTE_SETTINGS := $(call config_section,DETAILED ROUTE)
ECO_INPUTS := $(STAMPS)/route $(sort $(wildcard flow/scripts/eco*.tcl)) flow/scripts/rule_margin.tcl flow/scripts/eco_corners.sh scripts/checks/clock_wiring.py \
	constraints/gaillac_txc.sdc constraints/gaillac_txc_shift.sdc $(ECO_EDITS_TCL)
ECO_SETTINGS := $(call config_section,ECO)
FINISH_INPUTS := $(STAMPS)/eco flow/scripts/final_pre.tcl
FINISH_SETTINGS := $(call config_section,FINISHING)

# A stage runs again only when the content of its inputs changed. Dates are
# not looked at. The recipe line calls make, so make runs it even under -n;
# a dry run leaves the stamps as they are, since its stage only prints what
# it would do.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

define run_command
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$({ tail -n +1 $(2); $(3); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, keeping $(notdir $(4))"; \
	elif [ -n "$(DRY_RUN)" ]; then \
		echo "$(1): inputs changed, would run"; $(5); \
	else \
		rm -f $(FLOW_STAMPS)/$(1) && $(5) && echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

run_stage = $(call run_command,$(1),$(2),$(3),$(4),$(ORFS) $(5))

.PHONY: synth floorplan place cts grt route eco finish

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),$(FLOW_RESULTS)/1_synth.odb,clean_synth synth)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS),$(FLOW_RESULTS)/2_floorplan.odb,do-floorplan)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),$(PLACE_SETTINGS),$(PLACED_ODB),do-place)

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(CTS_SETTINGS),$(FLOW_RESULTS)/4_cts.odb,do-cts)

grt: cts
	$(call run_stage,grt,$(GRT_INPUTS),$(GRT_SETTINGS),$(FLOW_RESULTS)/5_1_grt.odb,NUM_CORES=$(ROUTE_CORES) do-grt)

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),$(ROUTE_SETTINGS),$(FLOW_RESULTS)/5_3_fillcell.odb,NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell)

# The ECO stage edits and repairs the routed database and writes it as the
# flow's 5_route.odb. The first session extracts the database as routed and
# lists the Vt swaps, the second makes the edits and the repair. Then one
# session finds the rule frames that would meet the wiring of a net released
# from the hold, the next holds every net that keeps its wire and routes the
# others, and the next checks that route. The three run again, with more
# nets routed afresh or released, where the router stops on a pin without
# access point or leaves markers, or the check finds a marker or a net too
# near a rule trunk; after markers, from the router or from the check, the
# next attempt starts from that route and routes only the nets in its
# markers again. The last extracts the result. Before and after, each
# corner and mode is timed in a session of its own, as sign-off times them.
# The detailed router sweeps the whole die twice even for a few nets, so the
# routing session gets the router's threads. ORFS runs from its own folder,
# so an edit script is passed with its absolute path.
# The test of the stage's resumption (make eco-resume-test) gives both
# commands' doubles.
ECO_STEP := flow/scripts/eco_step.sh
ECO_CORNERS := flow/scripts/eco_corners.sh
ECO_EDITS_ARG = $(if $(ECO_EDITS_TCL),ECO_EDITS_TCL=$(abspath $(ECO_EDITS_TCL)))

# Routing attempts. $(1): the results folder, $(2): the FLOW_VARIANT,
# $(3): the settings of every session, $(4): the stem of the logs. An
# attempt that asks for another (5_5_eco_retry) is followed by one, up to
# eight; any other stop ends the stage. Revision 2 of run mend-eco-e asked
# for a sixth. Each attempt is one step of eco_step.sh: with a checkpoint
# folder in ECO_CHECKPOINT, a stage started again with the same inputs
# resumes after its last finished step (outcome 3: another attempt asked).
define eco_route_attempts
for attempt in 1 2 3 4 5 6 7 8; do \
		$(ECO_STEP) $(4)attempt_$$attempt "rm -f $(1)/5_5_eco_retry && \
			$(ORFS) FLOW_VARIANT=$(2) $(3) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_frames.tcl \
				RUN_LOG_NAME_STEM=$(4)frames_$$attempt && \
			$(ORFS) FLOW_VARIANT=$(2) $(3) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_droute.tcl \
				RUN_LOG_NAME_STEM=$(4)route_$$attempt && \
			$(ORFS) FLOW_VARIANT=$(2) $(3) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_verify.tcl \
				RUN_LOG_NAME_STEM=$(4)verify_$$attempt" retry; \
		status=$$?; \
		[ $$status -eq 0 ] && break; \
		{ [ $$status -eq 3 ] || [ -f $(1)/5_5_eco_retry ]; } && [ $$attempt -lt 8 ] || exit 1; \
	done
endef

# $(1): the results folder, $(2): the FLOW_VARIANT, $(3): extra settings of
# the second session, $(4): extra settings of every session. With
# ECO_POST_REPAIR=1 among the settings, the verified route is repaired
# once more on its own extraction (eco_post.tcl), and the nets of the cells
# that this repair changed are routed and verified as above. Every session
# is a step of eco_step.sh, and between steps only files that a step wrote
# and no later step changes are read.
define eco_sessions
	$(ECO_STEP) 5_4_eco "$(ORFS) FLOW_VARIANT=$(2) $(4) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco"
	$(ECO_STEP) 5_4_eco_corners "$(ECO_CORNERS) $(1)/5_3_fillcell.odb $(1)/5_4_eco_before.spef \
		$(1)/5_4_eco_before"
	$(ECO_STEP) 5_5_eco_apply "$(ORFS) FLOW_VARIANT=$(2) $(4) $(3) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply"
	$(call eco_route_attempts,$(1),$(2),$(4),5_5_eco_)
	$(ECO_STEP) 5_6_eco_report "$(ORFS) FLOW_VARIANT=$(2) $(4) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report"
	if [ -n "$(filter ECO_POST_REPAIR=1,$(4))" ]; then \
		for phase in swaps repair; do \
			$(ECO_STEP) 5_6_eco_post_$$phase "$(ORFS) FLOW_VARIANT=$(2) $(4) ECO_POST_PHASE=$$phase run \
				RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_post.tcl RUN_LOG_NAME_STEM=5_6_eco_post_$$phase" || exit 1; \
		done; \
		if [ -f $(1)/5_5_eco_post_changed ]; then \
			$(call eco_route_attempts,$(1),$(2),$(4),5_6_eco_post_); \
		fi; \
		if [ -f $(1)/5_5_eco_post_changed ] || [ -f $(1)/5_5_eco_post_swapped ]; then \
			$(ECO_STEP) 5_6_eco_report_post "$(ORFS) FLOW_VARIANT=$(2) $(4) run \
				RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report_post" || exit 1; \
		fi; \
	fi
	$(ECO_STEP) 5_6_eco_corners "$(ECO_CORNERS) $(1)/5_route.odb $(1)/5_6_eco_after.spef \
		$(1)/5_6_eco_after"
endef

.PHONY: eco-run

eco: route
	$(call run_command,eco,$(ECO_INPUTS),$(ECO_SETTINGS),$(FLOW_RESULTS)/5_route.odb,$(MAKE) --no-print-directory eco-run)

eco-run:
	$(ORFS) do-5_route.sdc
	$(call eco_sessions,$(FLOW_RESULTS),base,$(ECO_EDITS_ARG))

# The route's verification must refuse a bad copy of the base's verified
# ECO database: one cell on a net routed again moved onto its neighbour.
# It must stop with FLW-152 (another attempt asked for) or FLW-151.
VERIFY_FAULT := $(FLOW_WORK)/results/asap7/gaillac_txc/eco_verify_fault

.PHONY: eco-verify-fault

eco-verify-fault:
	FAULT_FROM=$(FLOW_RESULTS) FAULT_TO=$(VERIFY_FAULT) openroad -no_init -exit -threads 1 \
		tests/cases/eco/verify_fault.tcl
	rm -rf $(FLOW_WORK)/logs/asap7/gaillac_txc/eco_verify_fault
	@if $(ORFS) FLOW_VARIANT=eco_verify_fault NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_verify.tcl \
			RUN_LOG_NAME_STEM=5_5_eco_verify > $(VERIFY_FAULT)/verify.log 2>&1; then \
		echo "eco-verify-fault: the verification passed a database with a moved cell"; exit 1; \
	fi
	@grep -E 'FLW-015[12]' $(VERIFY_FAULT)/verify.log \
		|| { echo "eco-verify-fault: the verification stopped for another reason"; tail -5 $(VERIFY_FAULT)/verify.log; exit 1; }
	@! grep -q 'FLW-0152' $(VERIFY_FAULT)/verify.log || [ -f $(VERIFY_FAULT)/5_5_eco_retry ] \
		|| { echo "eco-verify-fault: no retry was asked for"; exit 1; }
	@echo "eco-verify-fault: the moved cell was refused, as it must be"

finish: eco
	$(call run_stage,finish,$(FINISH_INPUTS),$(FINISH_SETTINGS),$(FLOW_RESULTS)/6_final.gds,do-finish do-gds)
