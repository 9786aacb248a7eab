# Three-lane derivative (release 1.4): release 1.2's function with three
# lanes and 11 macros on new base layers, at 800 MHz in an outline of its own

LANE3_DIR = $(BUILD)/lane3
LANE3_SRC = $(LANE3_DIR)/src
LANE3_PATCH ?= lane3/three_lanes.patch

# The derivative is a build of its own: the same stage scripts and rules in
# build/lane3 with three lanes, its design description, layout settings and
# check targets. Its pins are placed by the block's edge rules on its outline.
LANE3_SETTINGS = BUILD=$(LANE3_DIR) LANES=3 DESIGN_JSON=$(LANE3_SRC)/design.json \
  FLOW_VARIANT_FILE=flow/settings_3lane.tcl CHECK_DESIGN=$(LANE3_SRC)/design.json CHECK_TB=$(LANE3_SRC)/tb \
  CHECK_TARGETS=scripts/checks/targets_3lane.toml CHECK_CASES_DIR=tests/cases_3lane
LANE3_MAKE = $(MAKE) --no-print-directory $(LANE3_SETTINGS)

# Patched copy
# Release 1.2's copy of rtl/, tb/ and design.json, then the derivative's
# patch (three lanes, revision 0x31, its bench and cases).
lane3_src_INPUTS = $(ECO_PATCH) $(LANE3_PATCH) $(ECO_COPIED) eco/design_copy.py

.PHONY: lane3-src
lane3-src: $(LANE3_SRC)/design.json

$(LANE3_SRC)/design.json: $(STAMP_DIR)/lane3_src.inputs
	rm -rf $(LANE3_SRC)
	mkdir -p $(LANE3_SRC)
	cp -r --parents $(ECO_COPIED) $(LANE3_SRC)/
	patch -d $(LANE3_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	patch -d $(LANE3_SRC) -p1 --no-backup-if-mismatch -s < $(LANE3_PATCH)
	python3 eco/design_copy.py --copy $(LANE3_SRC) --out $@

# Stages and checks of the derivative, by the block's own targets
LANE3_GOALS = synth floorplan place check-floorplan cts route eco finish gds views picture checks check-views power-activity
LANE3_TARGETS = $(addprefix lane3-,$(LANE3_GOALS))

.PHONY: lane3 $(LANE3_TARGETS) lane3-signoff-run

lane3: lane3-gds lane3-views lane3-picture lane3-check-floorplan

$(LANE3_TARGETS): lane3-%: $(LANE3_SRC)/design.json
	$(LANE3_MAKE) $*

# The floorplan check fails on the derivative's broken copies
.PHONY: lane3-check-floorplan-test
lane3-check-floorplan-test: $(LANE3_SRC)/design.json
	$(LANE3_MAKE) CHECK_BREAK_CASES=tests/cases/check_floorplan_3lane check-floorplan-test

# Sign-off of the derivative under its own configuration
lane3-signoff-run:
	signoff run signoff/willamette_etx_3lane.toml $(SIGNOFF_FLAGS)

# Synthesized cells by unit against the plan of 165,000, beside release
# 1.2's two-lane netlist
.PHONY: lane3-unit-cells
lane3-unit-cells: lane3-synth eco-synth
	python3 scripts/unit_cell_counts.py --plan 165000 --reference $(ECO_SYNTH_DIR)/willamette_etx.v \
	  $(LANE3_DIR)/synth/willamette_etx.v

# Worst paths by group (flow/timing_groups.tcl) of the placed and final layouts
LANE3_GROUPS_DIR = $(LANE3_DIR)/pnr/reports
lane3_groups = FLOW_VARIANT=$(abspath flow/settings_3lane.tcl) GROUPS_DB=$(abspath $(LANE3_DIR)/pnr/$(1)).odb \
  $(if $(2),GROUPS_SPEF=$(abspath $(LANE3_DIR)/pnr/$(1)).spef) GROUPS_OUT=$(abspath $(LANE3_GROUPS_DIR))/groups_$(1).txt \
  $(PNR_RUN) flow/timing_groups.tcl > $(LANE3_GROUPS_DIR)/groups_$(1).log 2>&1 || { tail -20 $(LANE3_GROUPS_DIR)/groups_$(1).log; exit 1; }

.PHONY: lane3-groups-place lane3-timing-groups
lane3-groups-place: lane3-place
	$(call lane3_groups,6_place,)
	@cat $(LANE3_GROUPS_DIR)/groups_6_place.txt

lane3-timing-groups: lane3-groups-place lane3-finish
	$(call lane3_groups,10_final,spef)
	@cat $(LANE3_GROUPS_DIR)/groups_10_final.txt
