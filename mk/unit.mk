# Unit benches

UNIT_BUILD          ?= $(BUILD)/unit
UNIT_BENCHES        ?=
UNIT_SEED           ?= 1
UNIT_CORE_PERIOD_PS ?= 941

.PHONY: unit

unit:
	python3 tests/unit/run.py --build-dir $(UNIT_BUILD) --seed $(UNIT_SEED) --core-period-ps $(UNIT_CORE_PERIOD_PS) $(UNIT_BENCHES)
