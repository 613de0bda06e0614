SHELL := /bin/bash
CONFIG := signoff/gaillac_txc.toml
SIGNOFF_JOBS ?= 8
# For instance SIGNOFF_FLAGS=--record, which renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: all model bench mutants coverage xprop cdc cdc-fault early check-floorplan picture picture-routed ci power-sources signoff signoff-base clean

all: place

include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include flow/pictures.mk
include eco/eco.mk

# FUNCTION
model:
	bash model/run.sh

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff/coverage

xprop:
	bash tests/xprop/run.sh

# The other domain's reset against arrival skew at the flops that read it,
# and the same test on the unsynchronized variant, which it must fail.
cdc:
	bash tests/cdc/run.sh

cdc-fault:
	bash tests/cases/cdc/run_fault.sh

# PLACED DATABASE CHECKS
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

# The picture in runs/ is this target's output, shrunk to 800 pixels.
picture: place
	mkdir -p build/picture
	PICTURE_ODB=$(PLACED_ODB) PICTURE_PNG=build/picture/placed.png PICTURE_VIEW=scripts/layout_view.tcl \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert build/picture/placed.png -resize 800x -colors 32 PNG8:runs/placed.png

# Signal wiring by layer pair and the clock tree, at the README's width
ROUTED_PICTURE ?= runs/routed.png

picture-routed: finish
	set -o pipefail; openroad -python -exit -threads 1 scripts/routing_picture.py routed \
		--odb $(FLOW_RESULTS)/6_final.odb --png $(ROUTED_PICTURE) 2>&1 | grep -v '^swig/python'

# The ECO stage, stopped in one of its sessions and started again, ends as
# without a stop; with a step command that forgets the recorded outcomes
# the same test must fail.
.PHONY: eco-resume-test eco-resume-fault

eco-resume-test:
	bash tests/cases/eco/resume/run.sh build/eco_resume_test

eco-resume-fault:
	@if bash tests/cases/eco/resume/run.sh build/eco_resume_fault tests/cases/eco/resume/eco_step_noreplay.sh; then \
		echo "eco-resume-fault: the test passed a step command that forgets outcomes"; exit 1; \
	fi
	@echo "eco-resume-fault: the bad step command was caught, as it must be"

ci: mutants coverage xprop cdc cdc-fault eco-bench eco-xprop eco-cdc pin-map-faults eco-resume-test eco-resume-fault \
	place early check-floorplan

# SIGN-OFF
# The IR-drop feed points follow the power grid of the floorplan; sign-off
# compares the committed copy with this one.
power-sources: floorplan
	mkdir -p build/power
	SOURCES_ODB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_TOML=build/power/power_sources.toml \
		openroad -no_init -exit scripts/power_sources.tcl

# Both revisions are signed off, and under -j2 the base's sign-off runs
# while revision 2 is built. The own checks run even when sign-off fails, and
# any failure fails the target. Two runs never write runs/signoff.csv at
# once.
signoff: signoff-base eco-signoff

signoff-base: finish power-sources
	@mkdir -p build/signoff
	status=0; \
	flock build/signoff/record.lock signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks xprop cdc || status=1; \
	exit $$status

clean:
	rm -rf build/*
