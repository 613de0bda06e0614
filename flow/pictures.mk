# PICTURES
# Written to build/pictures. The copies in runs/ are taken from the closing
# run.
PICTURES := build/pictures
PICTURES_STAGE ?= place
UNITS_ODB ?= $(PLACED_ODB)
IR_RESULTS ?= build/signoff/gaillac_txc/ir
IR_ODB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: picture-units picture-ir picture-eco

# Placed cells coloured by unit
picture-units: $(PICTURES_STAGE)
	@mkdir -p $(PICTURES)
	set -o pipefail; openroad -python -exit -threads 1 scripts/unit_picture.py --odb $(UNITS_ODB) \
		--png $(PICTURES)/units.png 2>&1 | grep -v '^swig/python'

# Static IR drop of each rail, drawn from the last sign-off run
picture-ir: $(PICTURES)/ir_VDD.png $(PICTURES)/ir_VSS.png

$(PICTURES)/ir_%.png: $(IR_RESULTS)/%.voltage.csv $(IR_ODB) scripts/ir_picture.py
	@mkdir -p $(PICTURES)
	set -o pipefail; openroad -python -exit -threads 1 scripts/ir_picture.py --odb $(IR_ODB) \
		--voltages $< --net $* --png $@ 2>&1 | grep -v '^swig/python'

# Cells and wiring that revision 2 changed, over the base's cells
picture-eco: eco-db
	@mkdir -p $(PICTURES)
	set -o pipefail; openroad -python -exit -threads 1 scripts/routing_picture.py eco --base $(FLOW_RESULTS)/6_final.odb \
		--revision $(ECO_RESULTS)/6_final.odb --png $(PICTURES)/eco.png 2>&1 | grep -v '^swig/python'
