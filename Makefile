# willamette-etx: RTL to GDS and hand-off views, the project's own checks,
# continuous integration and sign-off

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include tools/backend_tools.mk
include flow/flow.mk
include flow/backend.mk
include tools/equivalence.mk
include scripts/checks/checks.mk
include eco/eco.mk
include g900/g900.mk
include lane3/lane3.mk

.PHONY: all ci signoff signoff-run model-tests readme-picture

all: gds views picture check-floorplan g900 lane3

# the test command of the README
ci:
	scripts/ci.sh

# Pictures in doc/: flow/picture.tcl draws the die from a DEF of this build
# and flow/picture_labels.py marks the macros by lane and unit, the pin
# edges and the notch on it. doc/layout.png (the README's) and
# doc/layout_large.png and doc/spare_islands.png come from 10_final.def,
# doc/placement_density.png
# from 6_place.def and doc/routing_congestion.png from a global route of
# 10_final.def.
PICTURE_DIR = $(PNR_DIR)/pictures

# die picture: name, DEF, heat map
draw_die = PICTURE_DEF=$(abspath $(PNR_DIR)/$(2).def) PICTURE_FILE=$(abspath $(PICTURE_DIR)/$(1).png) \
  PICTURE_MARKS=$(abspath $(PICTURE_DIR)/$(1).marks) PICTURE_MAP=$(3) PICTURE_WIDTH=1800 \
  $(VIEWER_RUN) flow/picture.tcl > $(PNR_DIR)/logs/picture_$(1).log 2>&1 || { tail -30 $(PNR_DIR)/logs/picture_$(1).log; exit 1; }
# labelled copy: name, options
label_die = $(PYTHON_EXE) flow/picture_labels.py --image $(PICTURE_DIR)/$(1).png --marks $(PICTURE_DIR)/$(1).marks $(2)

.PHONY: doc-pictures layout-maps
doc-pictures: readme-picture layout-maps

readme-picture: $(PNR_DIR)/10_final.def
	@mkdir -p $(PICTURE_DIR) $(PNR_DIR)/logs
	$(call draw_die,layout,10_final,none)
	$(call label_die,layout,--width 600 --text 11 --out doc/layout.png)
	$(call label_die,layout,--width 1500 --text 14 --out doc/layout_large.png)
	$(call label_die,layout,--width 1000 --text 12 --dim 0.8 --spares 30 \
	  --title "spare islands (green) and 30 um round each" --out doc/spare_islands.png)

# The 900 MHz grade's final layout, to stand beside doc/layout.png
.PHONY: g900-doc-picture
g900-doc-picture: private PNR_DIR = $(G900_DIR)/pnr
g900-doc-picture: $(G900_DIR)/pnr/10_final.def
	@mkdir -p $(PICTURE_DIR) $(PNR_DIR)/logs
	$(call draw_die,layout,10_final,none)
	$(call label_die,layout,--width 600 --text 11 --title "900 MHz grade" --out doc/layout_900.png)

# The three-lane derivative's final layout, placement density and global
# route congestion
.PHONY: lane3-doc-pictures
lane3-doc-pictures: private PNR_DIR = $(LANE3_DIR)/pnr
lane3-doc-pictures: lane3-finish
	@mkdir -p $(PICTURE_DIR) $(PNR_DIR)/logs
	$(call draw_die,layout,10_final,none)
	$(call draw_die,density,6_place,density)
	$(call draw_die,congestion,10_final,congestion)
	$(call label_die,layout,--width 700 --text 11 --title "three-lane derivative" --out doc/layout_3lane.png)
	$(call label_die,density,--width 1000 --text 12 --dim 0 \
	  --title "three-lane derivative: placement density (blue low to red high)" --out doc/placement_density_3lane.png)
	$(call label_die,congestion,--width 1000 --text 12 --dim 0 \
	  --title "three-lane derivative: global route congestion (blue low to red high)" --out doc/routing_congestion_3lane.png)

layout-maps: $(PNR_DIR)/6_place.def $(PNR_DIR)/10_final.def
	@mkdir -p $(PICTURE_DIR) $(PNR_DIR)/logs
	$(call draw_die,density,6_place,density)
	$(call draw_die,congestion,10_final,congestion)
	$(call label_die,density,--width 1000 --text 12 --dim 0 \
	  --title "placement density (blue low to red high)" --out doc/placement_density.png)
	$(call label_die,congestion,--width 1000 --text 12 --dim 0 \
	  --title "global route congestion (blue low to red high)" --out doc/routing_congestion.png)

# reference model, and the decode check of every case stream
model-tests:
	python3 -m pytest -q tests/model tests/test_streams.py

# Sign-off rebuilds everything first, then runs the sign-off command and our
# own checks on the block's layout, the three-lane derivative's and the
# 900 MHz grade's, one sign-off run at a time
signoff: all checks signoff-run \
  lane3-checks lane3-check-views lane3-check-floorplan-test lane3-unit-tests lane3-signoff-run \
  g900-checks g900-check-views g900-compare-abstracts g900-unit-tests g900-signoff-run

# SIGNOFF_FLAGS adds options, such as --record or --release
signoff-run:
	signoff run signoff/willamette_etx.toml $(SIGNOFF_FLAGS)
