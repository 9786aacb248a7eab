# Simulator commands for the unit benches. Other make files and scripts
# name only these targets.

SIM_TOOL ?= poppy
SIM_THREADS ?= 2
SIM_RUN = $(SIM_TOOL) sim --threads $(SIM_THREADS)

LANE_BACK_CASES = random_intra random_inter random_short stream_short stream_narrow stream_p_references stream_wide
SHARED_BENCHES = tb_dispatch_fifo tb_rewriter tb_registers
LANE_FRONT_CASES = intra dense refs weighted bframes written narrow pair wide slots broken scope short headers header_errors
ICG_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# name, file list, top and arguments; every run must end on BENCH PASS
UNIT_RUNS = $(foreach b,$(SHARED_BENCHES),$(b)@tb/unit/$(b).f@$(b)@--seed=1) \
  bit_reader@tb/unit/tb_bit_reader.f@tb_bit_reader@--seed=1 \
  $(foreach c,$(LANE_BACK_CASES),lane_back_$(c)@tb/unit/etx_lane_back_tb.f@etx_lane_back_tb@+case=tests/cases/lane_back/$(c)) \
  lane_back_gaps@tb/unit/etx_lane_back_tb.f@etx_lane_back_tb@+case=tests/cases/lane_back/stream_p_references,+gaps,+seed=3 \
  $(foreach c,$(LANE_FRONT_CASES),lane_front_$(c)@tb/unit/tb_lane_front.f@tb_lane_front@$(ICG_MODEL),+case=tests/cases/lane/$(c)) \
  lane_front_gaps@tb/unit/tb_lane_front.f@tb_lane_front@$(ICG_MODEL),+case=tests/cases/lane/refs,+seed=5,+input_gaps=80,+output_stalls=50 \
  lane_back_stall@tb/unit/etx_lane_back_tb.f@etx_lane_back_tb@+case=tests/cases/lane_back/stream_wide,+stall=40

# Runs each name@list@top@arguments of $(1) from folder $(2), logs in $(3)
unit_runs = mkdir -p $(3); failed=0; passed=0; \
	for run in $(1); do \
	  name=$${run%%@*}; rest=$${run\#*@}; list=$${rest%%@*}; rest=$${rest\#*@}; top=$${rest%%@*}; args=$$(echo $${rest\#*@} | tr ',' ' '); \
	  if (cd $(2) && $(SIM_RUN) -f $$list --top $$top $$args) > $(3)/$$name.log 2>&1 && [ "$$(tail -1 $(3)/$$name.log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "unit $$name: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "unit $$name: FAIL ($(3)/$$name.log)"; tail -5 $(3)/$$name.log; \
	  fi; \
	done; \
	echo "unit benches: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: unit-tests

unit-tests:
	@$(call unit_runs,$(UNIT_RUNS),.,$(abspath $(BUILD)/unit))

# The benches that the metal revision's patch changes, on its patched copy
# (eco/eco.mk); they run inside the copy, whose file lists name rtl/ and tb/
.PHONY: eco-unit-tests

eco-unit-tests: eco-src
	@mkdir -p $(ECO_DIR)/unit
	@failed=0; \
	for bench in $(SHARED_BENCHES); do \
	  if (cd $(ECO_SRC) && $(SIM_RUN) -f tb/unit/$$bench.f --top $$bench --seed=1) > $(ECO_DIR)/unit/$$bench.log 2>&1 \
	     && [ "$$(tail -1 $(ECO_DIR)/unit/$$bench.log)" = "BENCH PASS" ]; then \
	    echo "unit $$bench (patched): pass"; \
	  else \
	    failed=$$((failed + 1)); echo "unit $$bench (patched): FAIL ($(ECO_DIR)/unit/$$bench.log)"; tail -5 $(ECO_DIR)/unit/$$bench.log; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# The 900 MHz grade's unit benches on its patched copy (g900/g900.mk): every
# unit run above, and the arithmetic coder's directed context hazard cases,
# plain and with input gaps and long output stalls
CODER_CASES = same_context distance_two same_word mixed
G900_UNIT_RUNS = $(subst +case=tests/,+case=$(abspath tests)/,$(UNIT_RUNS)) \
  $(foreach c,$(CODER_CASES),coder_$(c)@tb/unit/tb_coder_bypass.f@tb_coder_bypass@+case=$(abspath tests/cases/coder_bypass/$(c)) \
    coder_$(c)_stall@tb/unit/tb_coder_bypass.f@tb_coder_bypass@+case=$(abspath tests/cases/coder_bypass/$(c)),+gaps,+stall=500,+seed=2)

.PHONY: g900-unit-tests

g900-unit-tests: g900-src
	@$(call unit_runs,$(G900_UNIT_RUNS),$(G900_SRC),$(abspath $(G900_DIR)/unit))

# The three-lane derivative's unit benches on its patched copy
# (lane3/lane3.mk): every unit run above, with tb_registers expecting the
# derivative's revision. The shared units' benches build at LANES = 3 already.
LANE3_UNIT_RUNS = $(subst +case=tests/,+case=$(abspath tests)/,$(UNIT_RUNS))

.PHONY: lane3-unit-tests

lane3-unit-tests: lane3-src
	@$(call unit_runs,$(LANE3_UNIT_RUNS),$(LANE3_SRC),$(abspath $(LANE3_DIR)/unit))

# One run of the coder's unit bench on the grade's copy, for the tests of the
# bench's own checks: CODER_CASE names the case, CODER_RUN holds more
# plusargs and CODER_SWAP a damaged copy of the coder. It passes on exit 0
# with BENCH PASS as the last line.
CODER_CASE ?= mixed
CODER_RUN ?=
CODER_SWAP ?=
CODER_BENCH_DIR = $(CHECKS_DIR)/coder_bench

.PHONY: g900-coder-bench
g900-coder-bench: g900-src
	@mkdir -p $(CODER_BENCH_DIR)
	@sed 's|^rtl/etx_arith_coder.sv$$|$(or $(abspath $(CODER_SWAP)),rtl/etx_arith_coder.sv)|' \
	  $(G900_SRC)/tb/unit/tb_coder_bypass.f > $(abspath $(CODER_BENCH_DIR))/files.f
	@(cd $(G900_SRC) && $(SIM_RUN) -f $(abspath $(CODER_BENCH_DIR))/files.f --top tb_coder_bypass \
	  +case=$(abspath tests/cases/coder_bypass/$(CODER_CASE)) $(CODER_RUN)) \
	  > $(CODER_BENCH_DIR)/run.log 2>&1; status=$$?; grep -m 6 '^BENCH FAIL' $(CODER_BENCH_DIR)/run.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $(CODER_BENCH_DIR)/run.log)" != "BENCH PASS" ]; then \
	    echo "CHECK FAIL coder bench ($(CODER_CASE) $(CODER_RUN)): exit status $$status (log $(CODER_BENCH_DIR)/run.log)"; exit 1; fi; \
	  echo "CHECK PASS coder bench ($(CODER_CASE) $(CODER_RUN))"
