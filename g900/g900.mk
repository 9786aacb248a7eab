# 900 MHz grade (release 1.3): release 1.2's function on new base layers,
# laid out again for clk at 1.111 ns in release 1.2's outline and pins

G900_DIR = $(BUILD)/g900
G900_SRC = $(G900_DIR)/src
G900_PATCH ?= g900/speed_grade.patch

# The grade is a build of its own: the same stage scripts and rules in
# build/g900 with the grade's design description, constraints, layout
# settings and check targets
G900_SETTINGS = BUILD=$(G900_DIR) DESIGN_JSON=$(G900_SRC)/design.json FUNC_SDC=constraints/func_900.sdc \
  FLOW_VARIANT_FILE=flow/settings_900.tcl CHECK_DESIGN=$(G900_SRC)/design.json CHECK_TB=$(G900_SRC)/tb \
  CHECK_TARGETS=scripts/checks/targets_900.toml PIN_SOURCE=$(G900_PIN_SOURCE)
G900_MAKE = $(MAKE) --no-print-directory $(G900_SETTINGS)

# The pins are release 1.2's, which are release 1.1's floorplan pins: the
# metal revision kept them, and sign-off's frozen check holds the grade to
# release 1.2's final DEF.
G900_PIN_SOURCE = $(PNR_DIR)/1_floorplan.def

# Patched copy
# Release 1.2's copy of rtl/, tb/ and design.json, then the grade's patch
# (revision 0x21, the clock, the RTL changes for speed and their unit
# benches). The copy's design.json names its files from the project's root.
g900_src_INPUTS = $(ECO_PATCH) $(G900_PATCH) $(ECO_COPIED) eco/design_copy.py

.PHONY: g900-src
g900-src: $(G900_SRC)/design.json

$(G900_SRC)/design.json: $(STAMP_DIR)/g900_src.inputs
	rm -rf $(G900_SRC)
	mkdir -p $(G900_SRC)
	cp -r --parents $(ECO_COPIED) $(G900_SRC)/
	patch -d $(G900_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	patch -d $(G900_SRC) -p1 --no-backup-if-mismatch -s < $(G900_PATCH)
	python3 eco/design_copy.py --copy $(G900_SRC) --out $@

# Stages and checks of the grade, by the block's own targets
G900_GOALS = synth place check-floorplan cts route eco finish gds views picture checks check-views
G900_TARGETS = $(addprefix g900-,$(G900_GOALS))

.PHONY: g900 $(G900_TARGETS) g900-signoff-run

g900: g900-gds g900-views g900-picture g900-check-floorplan

$(G900_TARGETS): g900-%: $(G900_SRC)/design.json $(G900_PIN_SOURCE)
	$(G900_MAKE) $*

# Sign-off of the grade under its own configuration
g900-signoff-run:
	signoff run signoff/willamette_etx_900.toml $(SIGNOFF_FLAGS)

# Worst paths by group (flow/timing_groups.tcl) of the grade's placed and
# final layouts, and of release 1.1's final layout at the grade's clock
G900_GROUPS_DIR = $(G900_DIR)/pnr/reports
timing_groups = FLOW_VARIANT=$(abspath flow/settings_900.tcl) GROUPS_DB=$(abspath $(1)).odb \
  $(if $(2),GROUPS_SPEF=$(abspath $(1)).spef) GROUPS_OUT=$(abspath $(3)) $(PNR_RUN) flow/timing_groups.tcl \
  > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

.PHONY: g900-timing-groups
g900-timing-groups: g900-finish
	$(call timing_groups,$(G900_DIR)/pnr/6_place,,$(G900_GROUPS_DIR)/groups_place.txt)
	$(call timing_groups,$(G900_DIR)/pnr/10_final,spef,$(G900_GROUPS_DIR)/groups_final.txt)
	$(call timing_groups,$(PNR_DIR)/10_final,spef,$(G900_GROUPS_DIR)/groups_release_1_1.txt)
	@cat $(G900_GROUPS_DIR)/groups_place.txt $(G900_GROUPS_DIR)/groups_final.txt $(G900_GROUPS_DIR)/groups_release_1_1.txt

# The grade's abstract against the block's: size and every pin's
# direction, use, layers, shapes and order
G900_ABSTRACT ?= $(G900_DIR)/pnr/views/willamette_etx.lef

.PHONY: g900-compare-abstracts
g900-compare-abstracts: $(VIEWS_DIR)/willamette_etx.lef
	$(if $(filter $(G900_DIR)/pnr/views/willamette_etx.lef,$(G900_ABSTRACT)),$(MAKE) --no-print-directory g900-views)
	python3 scripts/compare_abstracts.py $(VIEWS_DIR)/willamette_etx.lef $(G900_ABSTRACT)
