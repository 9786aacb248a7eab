# The project's own checks beside sign-off: four-state reset, scan shift,
# SLVT share, clock tree figures, power by bench run and the read-back of
# the hand-off views. Simulator commands
# come from tools/checks.mk, layout commands from tools/tools.mk.

CHECKS_DIR = $(BUILD)/checks
CHECK_CELLS = $(BUILD)/checks/cells
CHECK_SCRIPTS = scripts/checks

# Inputs, each replaceable on the command line
RESET_NETLIST ?= $(SYNTH_DIR)/willamette_etx.v
RESET_SWAP ?=
FINAL_DEF ?= $(PNR_DIR)/10_final.def
FINAL_SPEF ?= $(PNR_DIR)/10_final.spef
PLACED_DEF ?= $(PNR_DIR)/6_place.def
LAYOUT_DEF ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))
LAYOUT_SPEF ?= $(if $(filter $(FINAL_DEF),$(LAYOUT_DEF)),$(wildcard $(FINAL_SPEF)))
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
SCAN_NETLIST ?=
CHECK_DESIGN ?= design.json
CHECK_TARGETS ?= $(CHECK_SCRIPTS)/targets.toml
# core clock period of the design description, for the bench runs
CHECK_PERIOD_NS = $(shell python3 -c "import json, sys; print(*[c['period_ns'] for c in json.load(open(sys.argv[1]))['clocks'] if c['port'] == 'clk'])" $(CHECK_DESIGN))
CHECK_TB ?= tb
VT_LAYOUT ?= $(LAYOUT_DEF)
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_SPEF ?= $(wildcard $(FINAL_SPEF))
POWER_LAYOUT ?= $(LAYOUT_DEF)
POWER_SPEF ?= $(LAYOUT_SPEF)
POWER_CORNER ?= TT
POWER_RUNS = workload one_lane idle

# Figures and verdict of the three runs in POWER_DIR
power_summary = python3 $(CHECK_SCRIPTS)/power_summary.py $(POWER_DIR) --design $(CHECK_DESIGN) --targets $(CHECK_TARGETS) > $(CHECKS_DIR)/power_summary.txt; \
  status=$$?; cat $(CHECKS_DIR)/power_summary.txt; exit $$status

# Gate netlist of a DEF, for simulation: $(call netlist_of,DEF,OUT)
netlist_of = NETLIST_DEF=$(abspath $(1)) NETLIST_OUT=$(abspath $(2)) \
  $(PNR_RUN) $(CHECK_SCRIPTS)/write_netlist.tcl > $(2).log 2>&1 || { rm -f $(2); tail -20 $(2).log; exit 1; }

# Standard-cell power of one activity file: $(call power_of,SAIF,RESULT)
power_of = POWER_LAYOUT=$(abspath $(POWER_LAYOUT)) POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
  POWER_SAIF=$(abspath $(1)) POWER_CORNER=$(POWER_CORNER) POWER_RESULT=$(abspath $(2)) \
  $(PNR_RUN) $(CHECK_SCRIPTS)/power.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

.PHONY: checks check-bench-rtl check-reset check-reset-rtl check-reset-gates check-scan check-vt report-clock check-power \
  power-summary power-activity checks-netlist check-scan-enable FORCE

checks: check-reset check-scan check-scan-enable check-vt report-clock check-power

# Four-state reset
check-reset: check-reset-rtl check-reset-gates

check-reset-rtl:
	@mkdir -p $(CHECKS_DIR)/reset
	python3 $(CHECK_SCRIPTS)/sim_files.py --rtl --design $(CHECK_DESIGN) $(if $(RESET_SWAP),--swap $(RESET_SWAP)) \
	  --bench $(CHECK_TB)/checks/reset_check_tb.sv --out $(CHECKS_DIR)/reset/rtl.f
	$(CHECK_SCRIPTS)/run_logged.sh "reset (RTL)" $(CHECKS_DIR)/reset/rtl.log \
	  $(call sim_run,reset_check_tb,$(CHECKS_DIR)/reset/rtl.f,)

check-reset-gates: $(RESET_NETLIST)
	@mkdir -p $(CHECKS_DIR)/reset
	python3 $(CHECK_SCRIPTS)/sim_files.py --netlist $(RESET_NETLIST) --design $(CHECK_DESIGN) --cells $(CHECK_CELLS) \
	  --bench $(CHECK_TB)/checks/reset_check_tb.sv --out $(CHECKS_DIR)/reset/gates.f
	$(CHECK_SCRIPTS)/run_logged.sh "reset ($(RESET_NETLIST))" $(CHECKS_DIR)/reset/gates.log \
	  $(call sim_run,reset_check_tb,$(CHECKS_DIR)/reset/gates.f,$(SIM_NETLIST))

# One run of the top-level bench on the RTL, for the tests of the bench's
# own checks: BENCH_RUN holds its plusargs, BENCH_SWAP a damaged copy of an
# RTL file. It passes on exit 0 with BENCH PASS as the last line.
BENCH_RUN ?= +test=workload
BENCH_SWAP ?=

check-bench-rtl:
	@mkdir -p $(CHECKS_DIR)/bench
	python3 $(CHECK_SCRIPTS)/sim_files.py --rtl --design $(CHECK_DESIGN) $(if $(BENCH_SWAP),--swap $(BENCH_SWAP)) \
	  --bench $(CHECK_TB)/willamette_etx_tb.sv --out $(CHECKS_DIR)/bench/rtl.f
	@$(call sim_run,willamette_etx_tb,$(CHECKS_DIR)/bench/rtl.f,$(BENCH_RUN) +period_ns=$(CHECK_PERIOD_NS)) \
	  > $(CHECKS_DIR)/bench/rtl.log 2>&1; status=$$?; \
	  errors=$$(grep -c -E '^(ERROR|BENCH FAIL)' $(CHECKS_DIR)/bench/rtl.log); \
	  grep -m 6 -E '^(ERROR|BENCH FAIL)' $(CHECKS_DIR)/bench/rtl.log; \
	  grep -E '^(FIGURE|power window|lane [0-9]: busy)' $(CHECKS_DIR)/bench/rtl.log; \
	  if [ $$status -ne 0 ] || [ $$errors -ne 0 ] || [ "$$(tail -1 $(CHECKS_DIR)/bench/rtl.log)" != "BENCH PASS" ]; then \
	    echo "CHECK FAIL bench ($(BENCH_RUN)): exit status $$status, $$errors failed assertions or BENCH FAIL lines (log $(CHECKS_DIR)/bench/rtl.log)"; exit 1; fi; \
	  echo "CHECK PASS bench ($(BENCH_RUN))"

# Lane rate on the dense I cases, each held to the specification's 0.9 in
# a bench run of its own under THROUGHPUT_DIR/CASE. THROUGHPUT_CASE may
# name a single case. The bench run's own failure is left to the rate
# check, which then finds no BENCH PASS. Every case runs even when another
# fails, so that the log gives every rate.
THROUGHPUT_CASE ?= dense_8x8 dense_8x8_light dense_mixed_light dense_8x8_empty_ac dense_8x8_heavy_luma dense_8x8_thin_chroma
THROUGHPUT_RUN ?= +test=workload +case=$*
THROUGHPUT_DIR = $(CHECKS_DIR)/throughput
THROUGHPUT_JOBS ?= 3
LANE_RATE_MIN = 0.9

.PHONY: check-throughput-8x8
check-throughput-8x8:
	@$(if $(strip $(THROUGHPUT_CASE)),,echo "CHECK FAIL lane rate: THROUGHPUT_CASE names no case"; exit 1)
	@rm -rf $(THROUGHPUT_DIR)
	-@$(MAKE) --no-print-directory -k -j $(THROUGHPUT_JOBS) --output-sync=target \
	  $(addprefix throughput-,$(THROUGHPUT_CASE))
	@status=0; \
	for case in $(THROUGHPUT_CASE); do \
	  verdict=$(THROUGHPUT_DIR)/$$case/lane_rate.txt; \
	  grep -s '^CHECK' $$verdict || echo "CHECK FAIL lane rate ($$case): no verdict in $$verdict"; \
	  grep -qs '^CHECK PASS' $$verdict || status=1; \
	done; \
	exit $$status

throughput-%:
	@mkdir -p $(THROUGHPUT_DIR)/$*
	-@$(MAKE) --no-print-directory check-bench-rtl CHECKS_DIR=$(THROUGHPUT_DIR)/$* BENCH_RUN="$(THROUGHPUT_RUN)"
	@python3 $(CHECK_SCRIPTS)/lane_rate.py $(THROUGHPUT_DIR)/$*/bench/rtl.log --case $(CHECK_CASES_DIR)/$* \
	  --at-least $(LANE_RATE_MIN) > $(THROUGHPUT_DIR)/$*/lane_rate.txt; \
	  status=$$?; cat $(THROUGHPUT_DIR)/$*/lane_rate.txt; exit $$status

# Scan shift through every chain of the stitched layout
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_GATES = $(or $(SCAN_NETLIST),$(SCAN_DIR)/netlist.v)

check-scan: $(or $(SCAN_NETLIST),$(LAYOUT_DEF)) $(SCAN_CHAINS)
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	$(if $(SCAN_NETLIST),,$(call netlist_of,$(LAYOUT_DEF),$(SCAN_GATES)))
	python3 $(CHECK_SCRIPTS)/scan_plan.py --chains $(SCAN_CHAINS) --netlist $(SCAN_GATES) \
	  --out $(SCAN_DIR)/chains.args
	python3 $(CHECK_SCRIPTS)/sim_files.py --netlist $(SCAN_GATES) --design $(CHECK_DESIGN) --cells $(CHECK_CELLS) \
	  --bench $(CHECK_TB)/checks/scan_shift_tb.sv --out $(SCAN_DIR)/files.f
	$(CHECK_SCRIPTS)/run_logged.sh "scan ($(or $(SCAN_NETLIST),$(LAYOUT_DEF)))" $(SCAN_DIR)/shift.log \
	  $(call sim_run,scan_shift_tb,$(SCAN_DIR)/files.f,$(SIM_NETLIST) $(call sim_arguments,$(SCAN_DIR)/chains.args))

# SLVT share of the standard cells
check-vt: $(VT_LAYOUT)
	python3 $(CHECK_SCRIPTS)/vt_share.py $(VT_LAYOUT) --targets $(CHECK_TARGETS)

# Insertion delay and skew once the clock tree is built
report-clock: $(CLOCK_DEF)
	@mkdir -p $(CHECKS_DIR)/clock
	CLOCK_LAYOUT=$(abspath $(CLOCK_DEF)) CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))) \
	  CLOCK_RESULT=$(abspath $(CHECKS_DIR)/clock/figures.txt) \
	  $(PNR_RUN) $(CHECK_SCRIPTS)/clock_tree.tcl > $(CHECKS_DIR)/clock/clock.log 2>&1; \
	  status=$$?; grep -vE '^(\[INFO|read |wrote |generated-by)' $(CHECKS_DIR)/clock/clock.log; exit $$status

# scan_en through its tree to every SE pin, in the functional mode at the
# slow corner. SCAN_ENABLE_SDC replaces the functional SDC.
SCAN_ENABLE_SDC ?=
check-scan-enable: $(CLOCK_DEF)
	@mkdir -p $(CHECKS_DIR)/scan_enable
	SCAN_ENABLE_LAYOUT=$(abspath $(CLOCK_DEF)) SCAN_ENABLE_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))) \
	  SCAN_ENABLE_SDC=$(if $(SCAN_ENABLE_SDC),$(abspath $(SCAN_ENABLE_SDC))) \
	  SCAN_ENABLE_RESULT=$(abspath $(CHECKS_DIR)/scan_enable/figures.txt) \
	  $(PNR_RUN) $(CHECK_SCRIPTS)/scan_enable.tcl > $(CHECKS_DIR)/scan_enable/scan_enable.log 2>&1; \
	  status=$$?; grep -E '^(scan_en|  |FAIL|scan enable|Error)' $(CHECKS_DIR)/scan_enable/scan_enable.log | grep -v '^  *[0-9.-]* ' ; exit $$status

# Power of the full-load, one-lane and idle runs. Each run is simulated
# twice on the layout's gate netlist: whole, where it must pass and give the
# bench's power window, then again with activity written over that window
# alone. Results are kept until an input changes.
POWER_DIR = $(CHECKS_DIR)/power
POWER_NETLIST = $(if $(filter %.def,$(POWER_LAYOUT)),$(POWER_DIR)/netlist.v,$(POWER_LAYOUT))
CHECK_CASES_DIR ?= tests/cases
POWER_CASES = $(foreach run,$(POWER_RUNS),$(wildcard $(CHECK_CASES_DIR)/$(run)/*.hex))
POWER_SOURCES = $(CHECK_TB)/willamette_etx_tb.sv $(POWER_CASES) $(wildcard rtl/macro_models/*.v) \
  $(CHECK_SCRIPTS)/power.tcl $(CHECK_SCRIPTS)/sim_files.py $(CHECK_SCRIPTS)/bench_window.py tools/checks.mk

check-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).json)
	$(power_summary)

power-summary:
	$(power_summary)

$(POWER_DIR)/inputs: $(POWER_LAYOUT) $(POWER_SPEF) FORCE
	@mkdir -p $(@D)
	@{ echo "layout $(POWER_LAYOUT) spef $(POWER_SPEF) corner $(POWER_CORNER)"; \
	   sha256sum $(POWER_LAYOUT) $(POWER_SPEF) $(POWER_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/netlist.v: $(POWER_DIR)/inputs
	$(call netlist_of,$(POWER_LAYOUT),$@)

$(POWER_DIR)/files.f: $(POWER_DIR)/inputs $(POWER_NETLIST)
	python3 $(CHECK_SCRIPTS)/sim_files.py --netlist $(POWER_NETLIST) --design $(CHECK_DESIGN) --cells $(CHECK_CELLS) \
	  --bench $(CHECK_TB)/willamette_etx_tb.sv --out $@

$(POWER_DIR)/%.window: $(POWER_DIR)/files.f
	$(call sim_run,willamette_etx_tb,$<,$(SIM_NETLIST) +test=$* +period_ns=$(CHECK_PERIOD_NS)) > $(POWER_DIR)/$*.bench.log 2>&1 \
	  || { tail -12 $(POWER_DIR)/$*.bench.log; echo "CHECK FAIL power: the $* run fails on $(POWER_NETLIST)"; exit 1; }
	python3 $(CHECK_SCRIPTS)/bench_window.py $(POWER_DIR)/$*.bench.log --out $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.window
	$(call sim_window,willamette_etx_tb,$(POWER_DIR)/files.f,$(SIM_NETLIST) +test=$* +period_ns=$(CHECK_PERIOD_NS),$@,\
	  willamette_etx_tb.dut,$(word 1,$(file <$<)),$(word 2,$(file <$<))) > $(POWER_DIR)/$*.activity.log 2>&1 \
	  || { rm -f $@; tail -12 $(POWER_DIR)/$*.activity.log; echo "CHECK FAIL power: the $* run stops early"; exit 1; }
	@if grep -q '^BENCH FAIL' $(POWER_DIR)/$*.activity.log; then \
	  rm -f $@; echo "CHECK FAIL power: the $* run fails inside its window"; exit 1; fi

$(POWER_DIR)/%.json: $(POWER_DIR)/%.saif
	$(call power_of,$<,$@)

# Power of any activity file of the layout's netlist
power-activity: $(POWER_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	$(call power_of,$(POWER_ACTIVITY),$(CHECKS_DIR)/power_activity.json)

# Hand-off views read back against the layout they were written from. Any
# folder with 10_final.odb, 10_final.def and views/ as make writes them can
# be given as VIEWS_LAYOUT.
VIEWS_LAYOUT ?= $(PNR_DIR)
VIEWS_INPUT ?= $(if $(filter $(PNR_DIR),$(VIEWS_LAYOUT)),$(VIEWS_DIR),$(VIEWS_LAYOUT)/views)
VIEWS_SLOW_LIB ?= $(VIEWS_INPUT)/willamette_etx_slow.lib
VIEWS_TYPICAL_LIB ?= $(VIEWS_INPUT)/willamette_etx_typical.lib
VIEWS_FAST_LIB ?= $(VIEWS_INPUT)/willamette_etx_fast.lib
VIEWS_CHECK_DIR = $(CHECKS_DIR)/views

# One layout session of the read-back: settings, result name. A session
# that fails leaves no result, and the report fails its items.
views_session = VIEWS_LAYOUT=$(abspath $(VIEWS_LAYOUT)) VIEWS_INPUT=$(abspath $(VIEWS_INPUT)) $(1) \
  VIEWS_RESULT=$(abspath $(VIEWS_CHECK_DIR))/$(2) $(PNR_RUN) $(CHECK_SCRIPTS)/views_readback.tcl \
  > $(VIEWS_CHECK_DIR)/$(2).log 2>&1 || echo "views: the $(2) session failed (log $(VIEWS_CHECK_DIR)/$(2).log)"

.PHONY: check-views check-views-test

check-views:
	@rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)
	for corner in $(VIEW_CORNERS); do $(call views_session,VIEWS_CORNER=$$corner,timing_$$corner); done
	$(call views_session,VIEWS_SDC=$(abspath $(VIEWS_INPUT))/willamette_etx_func.sdc,func)
	$(call views_session,VIEWS_SDC=$(abspath $(VIEWS_INPUT))/willamette_etx_shift.sdc,shift)
	$(call views_session,VIEWS_SDC=$(abspath constraints/shift.sdc),shift_committed)
	$(PYTHON_EXE) $(CHECK_SCRIPTS)/views_readback.py --layout $(VIEWS_LAYOUT) --views $(VIEWS_INPUT) \
	  --liberty $(VIEWS_SLOW_LIB) $(VIEWS_TYPICAL_LIB) $(VIEWS_FAST_LIB) --sessions $(VIEWS_CHECK_DIR) \
	  --committed constraints/shift.sdc --out $(VIEWS_CHECK_DIR)/readback.txt

# check-views must fail on each damaged view of tests/cases/views
check-views-test:
	python3 tests/checks/run_cases.py --make "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" \
	  --work $(CHECKS_DIR)/views_tests $(wildcard tests/cases/views/*.case)

# Netlist of the layout, and the value of a setting, for the tests
checks-netlist: $(LAYOUT_DEF)
	@mkdir -p $(CHECKS_DIR)
	$(call netlist_of,$(LAYOUT_DEF),$(CHECKS_DIR)/netlist.v)

checks-print-%:
	@echo '$($*)'

.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).window $(POWER_DIR)/$(run).saif)

FORCE:

include tests/checks/checks.mk
