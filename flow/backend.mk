# Layout stages from the clock tree to GDS, and the hand-off views

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
VIEWS_DIR = $(PNR_DIR)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_CORNER_FILES = $(VIEWS_DIR)/willamette_etx_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/willamette_etx_$(corner).lib $(VIEWS_DIR)/willamette_etx_$(corner).spef)
VIEW_FILES = $(VIEWS_DIR)/willamette_etx.lef $(VIEW_CORNER_FILES) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/willamette_etx_$(mode).sdc)
BACKEND_COMMON = flow/settings.tcl flow/spare_list.tcl flow/load_corners.tcl tools/backend_hooks.tcl $(FUNC_SDC) \
  constraints/interfaces.sdc $(FLOW_VARIANT_FILE)

# Inputs of each stage
cts_INPUTS = $(BACKEND_COMMON) flow/cts.tcl $(PNR_DIR)/6_place.odb
route_INPUTS = $(BACKEND_COMMON) flow/route.tcl $(PNR_DIR)/7_cts.odb
eco_INPUTS = $(BACKEND_COMMON) flow/eco.tcl $(PNR_DIR)/9_route.odb $(PNR_DIR)/9_route.spef
finish_INPUTS = $(BACKEND_COMMON) flow/finish.tcl $(PNR_DIR)/9_eco.odb
gds_INPUTS = flow/gds.py $(PNR_DIR)/10_final.def
views_INPUTS = $(BACKEND_COMMON) constraints/shift.sdc flow/views.tcl $(PNR_DIR)/10_final.odb

$(STAMP_DIR)/cts.inputs: $(PNR_DIR)/6_place.odb
$(STAMP_DIR)/route.inputs: $(PNR_DIR)/7_cts.odb
$(STAMP_DIR)/eco.inputs: $(PNR_DIR)/9_route.odb
$(STAMP_DIR)/finish.inputs: $(PNR_DIR)/9_eco.odb
$(STAMP_DIR)/gds.inputs: $(PNR_DIR)/10_final.def
$(STAMP_DIR)/views.inputs: $(PNR_DIR)/10_final.odb

.PHONY: cts route eco finish gds views

cts: $(PNR_DIR)/7_cts.odb
route: $(PNR_DIR)/9_route.odb
eco: $(PNR_DIR)/9_eco.odb
finish: $(PNR_DIR)/10_final.odb
gds: $(PNR_DIR)/10_final.gds
views: $(VIEW_FILES)

# Stage script, result
define backend_stage
$(PNR_DIR)/$(2).odb: $(STAMP_DIR)/$(1).inputs
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	$$(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 || { tail -30 $(PNR_DIR)/logs/$(2).log; exit 1; }
	@cat $(PNR_DIR)/reports/$(3)_figures.rpt
endef
$(eval $(call backend_stage,cts,7_cts,cts))
$(eval $(call backend_stage,route,9_route,route))
$(eval $(call backend_stage,eco,9_eco,eco))
$(eval $(call backend_stage,finish,10_final,final))

$(PNR_DIR)/7_cts.def: $(PNR_DIR)/7_cts.odb
$(PNR_DIR)/8_groute.odb $(PNR_DIR)/8_groute.def $(PNR_DIR)/9_route.def $(PNR_DIR)/9_route.spef: $(PNR_DIR)/9_route.odb
$(PNR_DIR)/9_eco.def $(PNR_DIR)/9_eco.spef: $(PNR_DIR)/9_eco.odb
$(PNR_DIR)/10_final.def $(PNR_DIR)/10_final.v $(PNR_DIR)/10_final.spef: $(PNR_DIR)/10_final.odb

# GDS: the final DEF with the kit's cell layouts. The SRAMs have none and
# stay empty abstracts.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/10_final.gds: $(STAMP_DIR)/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(PNR_DIR)/10_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --allow-empty 'fake.*' \
	  --out $@.part > $(PNR_DIR)/logs/10_gds.log 2>&1 || { tail -30 $(PNR_DIR)/logs/10_gds.log; exit 1; }
	mv $@.part $@
	@tail -1 $(PNR_DIR)/logs/10_gds.log

# Views: parasitics and Liberty at each corner, each in a session of its
# own, with the abstract and the netlist with supplies from the slow one
$(VIEWS_DIR)/willamette_etx.lef: $(STAMP_DIR)/views.inputs
	@mkdir -p $(VIEWS_DIR) $(PNR_DIR)/logs
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl > $(PNR_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(PNR_DIR)/logs/views_$$corner.log; rm -f $@; exit 1; }; \
	done

$(VIEW_CORNER_FILES): $(VIEWS_DIR)/willamette_etx.lef

# Constraints by mode, on the parasitics of all three corners
$(VIEWS_DIR)/willamette_etx_%.sdc: $(VIEWS_DIR)/willamette_etx.lef
	VIEW_MODE=$* $(PNR_RUN) flow/views.tcl > $(PNR_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/logs/views_$*.log; exit 1; }
