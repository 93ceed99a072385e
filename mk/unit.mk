# Unit benches

UNIT_BUILD          ?= $(BUILD)/unit
UNIT_BENCHES        ?=
UNIT_SEED           ?= 1
UNIT_CORE_PERIOD_PS ?= 941

.PHONY: unit

unit:
	python3 tests/unit/run.py --build-dir $(UNIT_BUILD) --seed $(UNIT_SEED) --core-period-ps $(UNIT_CORE_PERIOD_PS) $(UNIT_BENCHES)

# Seed sweep of the top-level testbench, at the grade's core period

BENCH_SWEEP_BUILD      ?= $(BUILD)/bench_sweep
BENCH_SWEEP_RTL        ?= rtl
BENCH_SWEEP_PERIOD_PS  ?= $(CORE_PERIOD)
BENCH_SWEEP_SEEDS      ?= 20
BENCH_SWEEP_FEC_SEEDS  ?= 40
BENCH_SWEEP_GEN2_SEEDS ?= 40
BENCH_SWEEP_JOBS       ?= 6
BENCH_SWEEP_TIMEOUT    ?= 300

.PHONY: bench-sweep

bench-sweep:
	python3 tests/bench_sweep.py --build-dir $(BENCH_SWEEP_BUILD) --rtl $(BENCH_SWEEP_RTL) \
	  --period-ps $(BENCH_SWEEP_PERIOD_PS) --seeds $(BENCH_SWEEP_SEEDS) --count fec=$(BENCH_SWEEP_FEC_SEEDS) \
	  --count gen2=$(BENCH_SWEEP_GEN2_SEEDS) --jobs $(BENCH_SWEEP_JOBS) --timeout $(BENCH_SWEEP_TIMEOUT)
