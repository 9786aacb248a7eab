# Metal revision 0x12 on release 1.1's routed layout: the patched copy of
# the RTL and benches, its synthesis, the metal-only stage and its views

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_PATCH = eco/error_counter_clear.patch

# Patched copy
# rtl/, tb/ and design.json are copied and patched. The copy's design.json
# names its files from the project's root, as sign-off reads it.
ECO_COPIED = design.json $(RTL_FILES) $(wildcard rtl/macro_models/*.v) tb/README.rst $(wildcard tb/*.sv tb/unit/* tb/checks/*.sv)
eco_src_INPUTS = $(ECO_PATCH) $(ECO_COPIED) eco/design_copy.py

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH_DIR)/willamette_etx.v

$(ECO_SRC)/design.json: $(STAMP_DIR)/eco_src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	python3 eco/design_copy.py --copy $(ECO_SRC) --out $@

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Synthesis of the copy by the same script
eco_synth_INPUTS = $(ECO_RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/interfaces.sdc
$(STAMP_DIR)/eco_synth.inputs: $(ECO_SRC)/design.json

$(ECO_SYNTH_DIR)/willamette_etx.v: $(STAMP_DIR)/eco_synth.inputs
	@mkdir -p $(ECO_SYNTH_DIR)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/files.f
	$(SYNTH_RUN) $(abspath $(ECO_SYNTH_DIR)) $(LANES) $(abspath $(ECO_SYNTH_DIR))/files.f > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# Metal-only stage on release 1.1's final layout
ECO_START = $(PNR_DIR)/10_final.odb
metal_eco_INPUTS = $(BACKEND_COMMON) flow/metal_eco.tcl $(ECO_START) $(PNR_DIR)/10_final.spef \
  $(PNR_DIR)/spares.txt $(PNR_DIR)/scan_chains.txt
metal_eco_gds_INPUTS = flow/gds.py $(ECO_PNR_DIR)/10_final.def
$(STAMP_DIR)/metal_eco.inputs: $(ECO_START) $(PNR_DIR)/10_final.spef $(PNR_DIR)/scan_chains.txt
$(STAMP_DIR)/metal_eco_gds.inputs: $(ECO_PNR_DIR)/10_final.def

.PHONY: metal-eco eco-gds eco-views eco

metal-eco: $(ECO_PNR_DIR)/10_final.odb
eco-gds: $(ECO_PNR_DIR)/10_final.gds
eco: eco-synth eco-gds eco-views

$(ECO_PNR_DIR)/10_final.odb: $(STAMP_DIR)/metal_eco.inputs
	@mkdir -p $(ECO_PNR_DIR)/logs
	ECO_START=$(abspath $(ECO_START)) ECO_RESULTS=$(abspath $(ECO_PNR_DIR)) $(PNR_RUN) flow/metal_eco.tcl \
	  > $(ECO_PNR_DIR)/logs/11_metal_eco.log 2>&1 || { tail -30 $(ECO_PNR_DIR)/logs/11_metal_eco.log; exit 1; }
	@grep '^ECO:' $(ECO_PNR_DIR)/logs/11_metal_eco.log
	@cat $(ECO_PNR_DIR)/reports/eco_spares.rpt $(ECO_PNR_DIR)/reports/eco_figures.rpt

$(ECO_PNR_DIR)/10_final.def $(ECO_PNR_DIR)/10_final.v $(ECO_PNR_DIR)/10_final.spef $(ECO_PNR_DIR)/scan_chains.txt: \
  $(ECO_PNR_DIR)/10_final.odb

$(ECO_PNR_DIR)/10_final.gds: $(STAMP_DIR)/metal_eco_gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(ECO_PNR_DIR)/10_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --allow-empty 'fake.*' \
	  --out $@.part > $(ECO_PNR_DIR)/logs/11_gds.log 2>&1 || { tail -30 $(ECO_PNR_DIR)/logs/11_gds.log; exit 1; }
	mv $@.part $@
	@tail -1 $(ECO_PNR_DIR)/logs/11_gds.log

# Timing of release 1.1's layout and of the revision's, by mode and corner,
# each in a session of its own, with the twin flop's leaf net; the three
# corners of one layout and mode run side by side
ECO_TIMING_DIR = $(ECO_DIR)/timing
ECO_TIMING_CORNERS = slow typical fast

.PHONY: eco-timing
eco-timing: $(ECO_PNR_DIR)/10_final.odb
	@rm -rf $(ECO_TIMING_DIR)
	@mkdir -p $(ECO_TIMING_DIR)
	for layout in before:$(PNR_DIR) after:$(ECO_PNR_DIR); do \
	  for mode in func shift; do \
	    for corner in $(ECO_TIMING_CORNERS); do \
	      name=$${layout%%:*}_$${mode}_$$corner; \
	      TIMING_LAYOUT=$(abspath .)/$${layout#*:} TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	        TIMING_LEAF=$$(cat $(ECO_PNR_DIR)/reports/eco_leaf.txt) TIMING_OUT=$(abspath $(ECO_TIMING_DIR))/$$name.txt \
	        $(PNR_RUN) flow/eco_timing.tcl > $(ECO_TIMING_DIR)/$$name.log 2>&1 & \
	    done; \
	    wait; \
	  done; \
	done
	@for file in $(ECO_TIMING_DIR)/*.txt; do head -1 $$file; done
	@test $$(ls $(ECO_TIMING_DIR)/*.txt | wc -l) -eq 12 || { echo "eco-timing: a session failed (logs in $(ECO_TIMING_DIR))"; exit 1; }

# Hand-off views of the revision's layout, by the same script
ECO_VIEWS_DIR = $(ECO_PNR_DIR)/views
eco_views_INPUTS = $(BACKEND_COMMON) constraints/shift.sdc flow/views.tcl $(ECO_PNR_DIR)/10_final.odb
$(STAMP_DIR)/eco_views.inputs: $(ECO_PNR_DIR)/10_final.odb

eco-views: $(ECO_VIEWS_DIR)/willamette_etx_shift.sdc

$(ECO_VIEWS_DIR)/willamette_etx.lef: $(STAMP_DIR)/eco_views.inputs
	@mkdir -p $(ECO_VIEWS_DIR) $(ECO_PNR_DIR)/logs
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner FLOW_RESULTS=$(abspath $(ECO_PNR_DIR)) $(PNR_RUN) flow/views.tcl \
	    > $(ECO_PNR_DIR)/logs/views_$$corner.log 2>&1 || { tail -30 $(ECO_PNR_DIR)/logs/views_$$corner.log; rm -f $@; exit 1; }; \
	done

$(ECO_VIEWS_DIR)/willamette_etx_func.sdc: $(ECO_VIEWS_DIR)/willamette_etx.lef
	VIEW_MODE=func FLOW_RESULTS=$(abspath $(ECO_PNR_DIR)) $(PNR_RUN) flow/views.tcl > $(ECO_PNR_DIR)/logs/views_func.log 2>&1 \
	  || { tail -30 $(ECO_PNR_DIR)/logs/views_func.log; exit 1; }

$(ECO_VIEWS_DIR)/willamette_etx_shift.sdc: $(ECO_VIEWS_DIR)/willamette_etx_func.sdc
	VIEW_MODE=shift FLOW_RESULTS=$(abspath $(ECO_PNR_DIR)) $(PNR_RUN) flow/views.tcl > $(ECO_PNR_DIR)/logs/views_shift.log 2>&1 \
	  || { tail -30 $(ECO_PNR_DIR)/logs/views_shift.log; exit 1; }

# The project's own checks on the revision's layout, with the patched
# copy's design description and benches
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_DIR)/checks FINAL_DEF=$(ECO_PNR_DIR)/10_final.def \
  FINAL_SPEF=$(ECO_PNR_DIR)/10_final.spef RESET_NETLIST=$(ECO_SYNTH_DIR)/willamette_etx.v \
  SCAN_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt CHECK_DESIGN=$(ECO_SRC)/design.json CHECK_TB=$(ECO_SRC)/tb \
  VIEWS_LAYOUT=$(ECO_PNR_DIR)

.PHONY: eco-checks eco-check-views eco-signoff-run

eco-checks: eco
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS)

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views $(ECO_CHECK_SETTINGS)
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/eco_liberty_diff.py $(VIEWS_DIR)/willamette_etx_$$corner.lib \
	    $(ECO_VIEWS_DIR)/willamette_etx_$$corner.lib || exit 1; \
	done

# Sign-off of the revision under its own configuration
eco-signoff-run:
	signoff run signoff/willamette_etx_eco.toml $(SIGNOFF_FLAGS)

# Design-rule check of a box round every touched net, on the revision's
# layout and then on release 1.1's (flow/eco_drc.tcl)
ECO_DRC_DIR = $(ECO_PNR_DIR)/reports/eco_drc
eco_drc_INPUTS = flow/settings.tcl flow/eco_drc.tcl $(ECO_PNR_DIR)/10_final.def $(PNR_DIR)/10_final.def
$(STAMP_DIR)/eco_drc.inputs: $(ECO_PNR_DIR)/10_final.def $(PNR_DIR)/10_final.def

.PHONY: eco-drc eco-drc-test

eco-drc: $(ECO_DRC_DIR)/summary.rpt

eco_drc_session = ECO_RESULTS=$(abspath $(ECO_PNR_DIR)) $(1) $(DRC_RUN) flow/eco_drc.tcl > $(2) 2>&1
$(ECO_DRC_DIR)/summary.rpt: $(STAMP_DIR)/eco_drc.inputs
	@mkdir -p $(ECO_PNR_DIR)/logs
	$(call eco_drc_session,,$(ECO_PNR_DIR)/logs/11_drc_eco.log) || { tail -20 $(ECO_PNR_DIR)/logs/11_drc_eco.log; exit 1; }
	$(call eco_drc_session,DRC_START=$(abspath $(PNR_DIR))/10_final.def,$(ECO_PNR_DIR)/logs/11_drc_start.log) \
	  || { rm -f $@; tail -20 $(ECO_PNR_DIR)/logs/11_drc_start.log; exit 1; }
	@grep '^ECO DRC' $(ECO_PNR_DIR)/logs/11_drc_start.log

# The check must fail on the broken copy of tests/cases/eco_drc
eco-drc-test: $(ECO_DRC_DIR)/summary.rpt
	@rm -rf $(ECO_DIR)/drc_test
	@for case in tests/cases/eco_drc/*.tcl; do \
	  out=$(abspath $(ECO_DIR))/drc_test/$$(basename $$case .tcl); mkdir -p $$out; \
	  $(call eco_drc_session,DRC_BREAK=$(abspath .)/$$case DRC_OUT=$$out,$$out/eco.log) || { echo "eco_drc: $$case stopped on the revision's side"; exit 1; }; \
	  if $(call eco_drc_session,DRC_START=$(abspath $(PNR_DIR))/10_final.def DRC_OUT=$$out,$$out/start.log); then \
	    echo "eco_drc passed the broken copy $$case"; exit 1; \
	  elif ! grep -q 'new markers' $$out/start.log; then \
	    echo "eco_drc failed $$case without 'new markers'"; exit 1; \
	  else \
	    echo "eco_drc fails $$case as expected: $$(grep -m1 -o '[0-9]* new markers' $$out/start.log)"; \
	  fi; \
	done

# Pictures of the revision's nets over its layout, whole and zoomed to the
# nets with 10 um round them. draw_die and label_die work in PNR_DIR, which
# this target alone sets to the revision's.
ECO_PICTURE_TITLE = metal revision 0x12: new nets (magenta) and rerouted nets (yellow)
eco_picture_nets = PICTURE_NETS=$(abspath $(ECO_PNR_DIR)/reports/eco_nets.txt)

.PHONY: eco-picture
eco-picture: private PNR_DIR = $(ECO_PNR_DIR)
eco-picture: $(ECO_PNR_DIR)/10_final.def
	@mkdir -p $(PICTURE_DIR) $(PNR_DIR)/logs
	$(eco_picture_nets) $(call draw_die,metal_revision,10_final,none)
	$(eco_picture_nets) PICTURE_ZOOM=10 $(call draw_die,metal_revision_zoom,10_final,none)
	$(call label_die,metal_revision,--width 1000 --text 12 --dim 0.75 --islands --wires \
	  --title "$(ECO_PICTURE_TITLE)" --out doc/metal_revision.png)
	$(call label_die,metal_revision_zoom,--width 900 --text 12 --dim 0.9 --islands --wires \
	  --title "$(ECO_PICTURE_TITLE)" --out doc/metal_revision_zoom.png)

# What the revision changed: registers and their sources in the two
# synthesized and the two final netlists (scan pins left out of the
# latter), and the layers whose shapes differ between the final DEFs
.PHONY: eco-compare

eco-compare: $(ECO_PNR_DIR)/10_final.odb $(ECO_SYNTH_DIR)/willamette_etx.v
	{ echo "## synthesized netlists, release 1.1 and patched"; \
	  python3 scripts/eco_netlist_diff.py $(SYNTH_DIR)/willamette_etx.v $(ECO_SYNTH_DIR)/willamette_etx.v; \
	  echo "## final netlists, release 1.1 and revision, without SI and SE"; \
	  python3 scripts/eco_netlist_diff.py --skip-pins SI,SE $(PNR_DIR)/10_final.v $(ECO_PNR_DIR)/10_final.v; \
	  echo "## routing shapes of the final DEFs"; \
	  python3 scripts/eco_layers.py $(PNR_DIR)/10_final.def $(ECO_PNR_DIR)/10_final.def; } > $(ECO_DIR)/compare.txt
	cut -c1-200 $(ECO_DIR)/compare.txt

# Which of sign-off's DRC windows hold the revision's wires, read from the
# last sign-off run of the revision's configuration
.PHONY: eco-drc-windows

eco-drc-windows:
	$(PYTHON_EXE) scripts/eco_drc_windows.py --windows $(BUILD)/signoff/willamette_etx_eco/drc \
	  --def $(ECO_PNR_DIR)/10_final.def --nets $(ECO_PNR_DIR)/reports/eco_nets.txt | tee $(ECO_DIR)/drc_windows.txt

# Other draws of sign-off's DRC windows (--seed), a review of the revision's
# wires beyond the default draw; not part of make signoff. Each draw runs
# the deck alone, about 20 minutes on 4 cores; make -j runs them side by side.
ECO_DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
ECO_DRC_SEED_FLAGS ?= -j 4
ECO_DRC_SEED_RUNS = $(addprefix eco-drc-seed-,$(ECO_DRC_SEEDS))

.PHONY: eco-drc-seeds $(ECO_DRC_SEED_RUNS)

$(ECO_DRC_SEED_RUNS): eco-drc-seed-%:
	signoff run signoff/willamette_etx_eco.toml --only drc --seed $* $(ECO_DRC_SEED_FLAGS) \
	  --out $(BUILD)/signoff/eco_drc_seed$* > $(ECO_DIR)/drc_seed$*.log 2>&1 || { tail -20 $(ECO_DIR)/drc_seed$*.log; exit 1; }
	@grep -E '^(PASS|FAIL) +drc' $(ECO_DIR)/drc_seed$*.log

eco-drc-seeds: $(ECO_DRC_SEED_RUNS)
	$(PYTHON_EXE) scripts/eco_drc_windows.py --windows $(BUILD)/signoff/willamette_etx_eco/drc \
	  $(foreach seed,$(ECO_DRC_SEEDS),--windows $(BUILD)/signoff/eco_drc_seed$(seed)/drc) \
	  --def $(ECO_PNR_DIR)/10_final.def --nets $(ECO_PNR_DIR)/reports/eco_nets.txt | tee $(ECO_DIR)/drc_windows_seeds.txt
