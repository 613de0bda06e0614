REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(REPOSITORY)/flow/scripts
MACRO_VIEWS = $(PLATFORM_DIR)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = gaillac_txc
export VERILOG_FILES = $(REPOSITORY)/rtl/txc_pkg.sv $(filter-out %/txc_pkg.sv,$(sort $(wildcard $(REPOSITORY)/rtl/*.sv)))
export SDC_FILE = $(REPOSITORY)/constraints/gaillac_txc.sdc
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeregfile_128x64.lef $(MACRO_VIEWS)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeregfile_128x64.lib $(MACRO_VIEWS)/lib/NLDM/fakeregfile_64x64.lib

# Timing is repaired at both corners. The macros have one typical view,
# which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
# The outline is the one fixed at RTL freeze, which 48% utilization, an
# aspect ratio of 0.5 and margins of 1 and 2 um gave for the frozen
# netlist (specification, RTL freeze).
export DIE_AREA = 0 0 200.514 100.257
export CORE_AREA = 2.052 1.080 198.504 99.090
# The revision ties are marked dont_touch before the tie fan-out repair.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/revision_ties.tcl
# The pin script runs as the footprint step, right after rows and tracks
# are made.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# The scan swap rebuilds every flop, which would leave the exceptions of the
# timer's SDC pointing at deleted pins. It runs once the floorplan step has
# written its SDC, whose names still match, and before taps and placement.
export PRE_TAPCELL_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# REPAIR
# Every repair of placement, the clock tree and global routing uses these
# margins. They cover what routing takes from the earlier estimates: hold
# slack fell by up to 20 ps from the tree to the routed database (run
# route-96c), and slew rose over the limit on long scan nets. A hold margin
# of 20 ps at the tree asked for 4,967 hold buffers, against 1,417 at 10 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
# Extra setup uncertainty (ps) for the four rule-vector registers that
# revision 2 changes, in every repair of the base (rule_margin.tcl). Without
# repair the change took about 300 ps from the worst of them (specification,
# Spare cells).
export EARLY_RELEASE_MARGIN = 300

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# CLOCK TREE
# Scan chains are stitched and the macro clock pins taken off hn_clk before
# the tree; after it the macros are hung on the register tree, the SDC is
# read again (the port budgets follow the tree) and timing is repaired at
# both corners. The flow's own repair in this step is skipped, since it
# would run before the SDC is read again.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export TXC_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GLOBAL ROUTE
# Overflow stops the flow here. After the route, slew and timing are
# repaired on global-route parasitics and the changed nets routed again.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 0
# ASAP7 has no antenna rules and no diode cell, and the stage's antenna
# repair leaves the global routes unusable for the next parasitic estimate
# (EST-0005), so it is skipped here. The router's own antenna check stays.
export SKIP_ANTENNA_REPAIR = 1

# ECO
# Timing misses left on the routed database are repaired on it, and only
# the nets that the repair touched are routed again, before fill and GDS.
export ECO_REPAIR = 1
# Setup is repaired to 5 ps, so that a later change of the routed database
# finds some room. At a
# margin of 0 the base's stage ended at +0.004 ps at SS (copy 2's read
# address, run base-2), and in release 1.1 the stage's figure equalled
# sign-off's.
export ECO_SETUP_MARGIN = 5
# Hold is repaired to 8 ps (in the SDC's unit), above the block's goal of
# 6 ps at sign-off. The stage times both corners in one session, and on the
# released base its hold read within 0.5 ps of sign-off's sessions of one
# corner each; the new nets are timed on placement estimates until they are
# extracted, which takes another 1.5 ps.
export ECO_HOLD_MARGIN = 8
# A functional ECO names its edit script on the command line
# (make eco ECO_EDITS_TCL=...). It runs before the repair.
export ECO_EDITS_TCL ?=
# A metal-only change keeps every cell where it is, fill included: no filler
# is removed or placed again, and the stage stops if a cell was added,
# removed, moved, resized or swapped to another Vt.
export ECO_METAL_ONLY ?= 0

# FINISHING
# The register files have no layout in the kit, so the GDS keeps them as
# empty cells of their LEF size.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
export GDS_ALLOW_EMPTY = fakeregfile_.*
