# Synthesis and layout stages through placement

LANES ?= 2
BUILD ?= build
SYNTH_DIR = $(BUILD)/synth
PNR_DIR = $(BUILD)/pnr
STAMP_DIR = $(BUILD)/stamps

# A build variant names its own design description, functional
# constraints and layout settings (see g900/g900.mk)
DESIGN_JSON ?= design.json
FUNC_SDC ?= constraints/func.sdc
FLOW_VARIANT_FILE ?=
export FLOW_VARIANT := $(if $(FLOW_VARIANT_FILE),$(abspath $(FLOW_VARIANT_FILE)))
export SYNTH_SDC := $(abspath $(FUNC_SDC))
PIN_SOURCE ?=
export FLOW_PIN_SOURCE := $(if $(PIN_SOURCE),$(abspath $(PIN_SOURCE)))

# The RTL as the design description lists it
RTL_FILES := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))
FLOW_COMMON = flow/settings.tcl flow/spare_list.tcl flow/load.tcl $(FUNC_SDC) constraints/interfaces.sdc $(FLOW_VARIANT_FILE)

export FLOW_RESULTS = $(abspath $(PNR_DIR))
export FLOW_REPORTS = $(abspath $(PNR_DIR))/reports
export FLOW_NETLIST = $(abspath $(SYNTH_DIR))/willamette_etx.v

# Inputs of each stage
synth_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) constraints/interfaces.sdc
floorplan_INPUTS = $(FLOW_COMMON) flow/floorplan.tcl $(SYNTH_DIR)/willamette_etx.v $(PIN_SOURCE)
scan_swap_INPUTS = $(FLOW_COMMON) flow/scan_swap.tcl $(PNR_DIR)/1_floorplan.odb
pdn_INPUTS = $(FLOW_COMMON) flow/pdn.tcl $(PNR_DIR)/2_scan.odb
global_place_INPUTS = $(FLOW_COMMON) flow/global_place.tcl $(PNR_DIR)/3_pdn.odb
scan_stitch_INPUTS = $(FLOW_COMMON) flow/scan_stitch.tcl $(PNR_DIR)/4_global_place.odb
spares_INPUTS = $(FLOW_COMMON) flow/spares.tcl $(PNR_DIR)/5_scan_stitch.odb
place_INPUTS = $(FLOW_COMMON) flow/place.tcl flow/check_place.tcl $(PNR_DIR)/5_spares.odb
picture_INPUTS = flow/picture.tcl $(PNR_DIR)/6_place.def
check_floorplan_INPUTS = scripts/check_floorplan.tcl flow/settings.tcl $(FLOW_VARIANT_FILE) $(PNR_DIR)/1_floorplan.def \
  $(PNR_DIR)/6_place.def $(PNR_DIR)/scan_chains.txt

.PHONY: synth floorplan place picture check-floorplan check-floorplan-test flow-ci FORCE

synth: $(SYNTH_DIR)/willamette_etx.v
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/6_place.odb
picture: $(PNR_DIR)/willamette_etx.png
check-floorplan: $(STAMP_DIR)/check_floorplan.done
flow-ci: check-floorplan check-floorplan-test

# Content hash of a stage's inputs, with the lane count
# A stage's .inputs file is rewritten only when the hash moves, so make's
# date test follows content: touching a file redoes nothing, and an edit
# redoes the stages behind it.
$(STAMP_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "LANES=$(LANES)"; sha256sum $($*_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Results of earlier stages among the inputs are made first
$(STAMP_DIR)/floorplan.inputs: $(SYNTH_DIR)/willamette_etx.v
$(STAMP_DIR)/scan_swap.inputs: $(PNR_DIR)/1_floorplan.odb
$(STAMP_DIR)/pdn.inputs: $(PNR_DIR)/2_scan.odb
$(STAMP_DIR)/global_place.inputs: $(PNR_DIR)/3_pdn.odb
$(STAMP_DIR)/scan_stitch.inputs: $(PNR_DIR)/4_global_place.odb
$(STAMP_DIR)/spares.inputs: $(PNR_DIR)/5_scan_stitch.odb
$(STAMP_DIR)/place.inputs: $(PNR_DIR)/5_spares.odb
$(STAMP_DIR)/picture.inputs: $(PNR_DIR)/6_place.odb
$(STAMP_DIR)/check_floorplan.inputs: $(PNR_DIR)/6_place.odb

$(SYNTH_DIR)/willamette_etx.v: $(STAMP_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTH_RUN) $(abspath $(SYNTH_DIR)) $(LANES) $(abspath $(SYNTH_DIR))/files.f > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log || true

# Layout stages: stage script, result
define pnr_stage
$(PNR_DIR)/$(2).odb: $(STAMP_DIR)/$(1).inputs
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	$$(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 || { tail -30 $(PNR_DIR)/logs/$(2).log; exit 1; }
endef
$(eval $(call pnr_stage,floorplan,1_floorplan))
$(eval $(call pnr_stage,scan_swap,2_scan))
$(eval $(call pnr_stage,pdn,3_pdn))
$(eval $(call pnr_stage,global_place,4_global_place))
$(eval $(call pnr_stage,scan_stitch,5_scan_stitch))
$(eval $(call pnr_stage,spares,5_spares))

$(PNR_DIR)/1_floorplan.def: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/5_scan_stitch.odb
$(PNR_DIR)/power_sources.toml: $(PNR_DIR)/3_pdn.odb
$(PNR_DIR)/6_place.def: $(PNR_DIR)/6_place.odb

# Placement, its timing reports, then the checks that stop CI
$(PNR_DIR)/6_place.odb: $(STAMP_DIR)/place.inputs
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	$(PNR_RUN) flow/place.tcl > $(PNR_DIR)/logs/6_place.log 2>&1 || { tail -30 $(PNR_DIR)/logs/6_place.log; exit 1; }
	@cat $(PNR_DIR)/reports/place_slack.rpt
	$(PNR_RUN) flow/check_place.tcl > $(PNR_DIR)/logs/6_check_place.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/logs/6_check_place.log; rm -f $@; exit 1; }
	@tail -1 $(PNR_DIR)/logs/6_check_place.log

$(PNR_DIR)/willamette_etx.png: $(STAMP_DIR)/picture.inputs
	PICTURE_DEF=$(abspath $(PNR_DIR))/6_place.def PICTURE_FILE=$(abspath $@) \
	  $(VIEWER_RUN) flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 || { tail -30 $(PNR_DIR)/logs/picture.log; exit 1; }

$(STAMP_DIR)/check_floorplan.done: $(STAMP_DIR)/check_floorplan.inputs
	@mkdir -p $(PNR_DIR)/logs
	CHECK_RESULTS=$(abspath $(PNR_DIR)) $(PNR_RUN) scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |check_floorplan|Error)' $(PNR_DIR)/logs/check_floorplan.log; exit $$status
	@touch $@

# The check must fail on each broken copy in tests/cases/check_floorplan,
# and a build variant's on those in its own folder
CHECK_BREAK_CASES ?= tests/cases/check_floorplan
check-floorplan-test: $(PNR_DIR)/6_place.odb $(PNR_DIR)/scan_chains.txt
	@for case in $(CHECK_BREAK_CASES)/*.tcl; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_RESULTS=$(abspath $(PNR_DIR)) CHECK_BREAK=$(abspath $$case) \
	       $(PNR_RUN) scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_$$(basename $$case .tcl).log 2>&1; then \
	    echo "check_floorplan passed the broken copy $$case"; exit 1; \
	  elif ! grep -q "FAIL $$expected" $(PNR_DIR)/logs/check_$$(basename $$case .tcl).log; then \
	    echo "check_floorplan failed $$case without 'FAIL $$expected'"; exit 1; \
	  else \
	    echo "check_floorplan fails $$case as expected ($$expected)"; \
	  fi; \
	done

# Cell counts by lane for each allowed lane count, into runs/
.PHONY: lane-counts
LANE_COUNTS = 2 3 4
lane-counts: $(foreach lanes,$(LANE_COUNTS),$(SYNTH_DIR)/lanes_$(lanes)/willamette_etx.v)
	python3 scripts/lane_cell_counts.py --target 50000 \
	  $(foreach lanes,$(LANE_COUNTS),$(lanes)=$(SYNTH_DIR)/lanes_$(lanes)/willamette_etx.v) > runs/lane_count_table.rst

$(SYNTH_DIR)/lanes_%/willamette_etx.v: $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/interfaces.sdc
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $(@D)/files.f
	$(SYNTH_RUN) $(abspath $(@D)) $* $(abspath $(@D))/files.f > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
