# ============================================================================
# bench.mk : testbench build and runs in Verilator
# ============================================================================

BENCH_DIR      ?= build/bench
BENCH_THREADS  ?= 2
BENCH_RUNS     ?= workload hot latency promotion batches resets ring bist sustained:1 sustained:2 sustained:3
BENCH_PERIOD   ?= 1.111
BENCH_PLUSARGS ?=
# The testbench's main process compiles to one very large coroutine, which
# gcc had not built after 50 minutes at -O1 and builds in two minutes at -O0
BENCH_CFLAGS   ?= -O0
PYTHON3        ?= python3

BENCH_RTL ?= rtl/ddu_pkg.sv $(filter-out rtl/ddu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB  := tb/fakeram_256x128.sv tb/ddu_tb_scoreboard.sv tb/ddu_tb.sv

# ----------------------------------------------------------------------------
# Clock gate model, read from the kit at build time
# ----------------------------------------------------------------------------

# The kit ships Verilog for the RVT clock gate only. The LVT cell that the
# wrapper names has the same function, so the RVT module is renamed into the
# build folder. Nothing of the kit is copied into the repository.
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(BENCH_DIR)/icg_model.v: mk/bench.mk
	@test -d "$(BENCH_CELLS)" || { echo "bench: no ASAP7 cell Verilog at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@awk '/^primitive altos_latch /,/^endprimitive/' $(BENCH_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $@.tmp
	@awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $(BENCH_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> $@.tmp
	@grep -q ICGx1_ASAP7_75t_L $@.tmp || { echo "bench: clock gate model not found in the kit"; exit 1; }
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(BENCH_DIR)/obj/Vddu_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_DIR)/icg_model.v
	@echo "bench: building $@, log in $(BENCH_DIR)/build.log"
	@verilator --binary --timing --top-module ddu_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique \
	  --build-jobs $(BENCH_THREADS) -CFLAGS '$(BENCH_CFLAGS)' \
	  --Mdir $(BENCH_DIR)/obj -o Vddu_tb \
	  $(BENCH_DIR)/icg_model.v $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

.PHONY: bench bench-build bench-model bench-vectors

bench-build: $(BENCH_DIR)/obj/Vddu_tb

# A run is a test name, or a test name and a seed as NAME:SEED
bench: bench-model $(BENCH_DIR)/obj/Vddu_tb
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/run.$$(echo $$run | tr : -).log; \
	  args="+test=$${run%%:*}"; \
	  case $$run in *:*) args="$$args +seed=$${run#*:}";; esac; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vddu_tb $$args $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  verdict=$$(grep -v '^- \|^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-12s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-12s FAIL %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 'ERROR\|timeout\|%Error' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE ' $$log | sed 's/^/             /'; \
	  total=$$(echo "$$total + $$seconds" | bc); \
	done; \
	printf 'all runs     %6.2f s, %d failed\n' $$total $$failed; \
	test $$failed -eq 0

bench-model:
	$(PYTHON3) model/ddu_ref.py selftest
	$(PYTHON3) model/ddu_ref.py check tests/cases/batches.txt

bench-vectors:
	$(PYTHON3) model/ddu_ref.py vectors --case batches --seed 1 --out tests/cases/batches.txt
