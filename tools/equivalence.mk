# Equivalence of the placed, scan-stitched netlist with the RTL

EQUIV_TOOL ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 540
EQUIV_DIR = $(BUILD)/equiv
EQUIV_JOB = tools/equivalence/placed.yaml

# On a netlist with a fault eqcheck spends most of its budget before it
# gives the counterexample (490 to 770 s in four runs at 540 and 900 s), so
# the test of the check gets more room than the proof, which takes 70 s.
EQUIV_TEST_BUDGET_S ?= 900

# Slow-corner libraries, as synthesis reads them
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIB_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(EQUIV_LIB_GROUPS)))) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256,$(EQUIV_LIB_DIR)/$(macro).lib)
equiv_empty :=
equiv_comma := ,
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIBERTY_LIST = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(EQUIV_LIBERTY)))

# Job from the template: $(call equiv_job,NAME,NETLIST,BUDGET)
equiv_job = sed -e "s|@NETLIST@|$(2)|" -e "s|@NAME@|$(1)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
  -e "s|@BUDGET@|$(3)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" $(EQUIV_JOB) > $(EQUIV_DIR)/$(1).yaml

# eqcheck refuses a path through a symbolic link, and build/ is one, so it
# runs in the real folder with its inputs in in/ below it.
equiv_run = (cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV_TOOL) --config $(1).yaml > $(1).out 2>&1)

.PHONY: equivalence equivalence-test

$(PNR_DIR)/6_place.v: $(PNR_DIR)/6_place.odb

# Reference from the RTL, read as synthesis reads it
# The RTL ties scan_out low and the layout drives it from the chains, so the
# port leaves both designs.
$(EQUIV_DIR)/in/reference.v: $(STAMP_DIR)/synth.inputs
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top willamette_etx -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(@D)/reference.findings -o $@ $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# Stages of the same synthesis run guide the search
$(EQUIV_DIR)/in/stages/hints.lec: $(SYNTH_DIR)/willamette_etx.v
	@mkdir -p $(EQUIV_DIR)/in
	rm -rf $(EQUIV_DIR)/in/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

# Placed netlist with scan_out made a plain wire
$(EQUIV_DIR)/in/willamette_etx.v: $(PNR_DIR)/6_place.v
	@mkdir -p $(@D)
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/^ output (\[\d+:\d+\] )?scan_out;/ wire $$1scan_out;/m' $< > $@.new
	@grep -qE '^ wire (\[[0-9]+:[0-9]+\] )?scan_out;' $@.new || { echo "no scan_out output in $<"; rm $@.new; exit 1; }
	mv $@.new $@

EQUIV_INPUTS = $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/stages/hints.lec $(EQUIV_JOB) tools/equivalence.mk

# Only exit 0 passes: 1 is a difference, 2 no answer within the budget
$(STAMP_DIR)/equivalence.done: $(EQUIV_INPUTS) $(EQUIV_DIR)/in/willamette_etx.v
	@mkdir -p $(@D)
	@rm -f $@
	$(call equiv_job,placed,willamette_etx.v,$(EQUIV_BUDGET_S))
	$(call equiv_run,placed); status=$$?; \
	  grep -h 'Verdict' $(EQUIV_DIR)/placed.out || tail -20 $(EQUIV_DIR)/placed.out; exit $$status
	@touch $@

equivalence: $(STAMP_DIR)/equivalence.done

# The same job must find the fault in a copy with one AND gate made an OR
$(EQUIV_DIR)/in/broken.v: $(EQUIV_DIR)/in/willamette_etx.v
	perl -pe 'if (!$$done && s/^ AND2x2_ASAP7_75t_R (\S+)/ OR2x2_ASAP7_75t_R $$1/) { $$done = 1; print STDERR "changed $$1\n" }' \
	  $< > $@.new 2> $(EQUIV_DIR)/broken.txt
	@grep -q '^changed ' $(EQUIV_DIR)/broken.txt || { echo "no AND2x2 cell to change"; rm $@.new; exit 1; }
	mv $@.new $@

equivalence-test: $(EQUIV_INPUTS) $(EQUIV_DIR)/in/broken.v
	$(call equiv_job,broken,broken.v,$(EQUIV_TEST_BUDGET_S))
	@cat $(EQUIV_DIR)/broken.txt
	@$(call equiv_run,broken); status=$$?; grep -h 'Verdict' $(EQUIV_DIR)/broken.out; \
	  if [ $$status -eq 1 ]; then echo "equivalence check fails the broken netlist as expected"; \
	  else echo "equivalence check gave exit $$status on the broken netlist, not 1"; exit 1; fi
