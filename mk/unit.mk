# Unit benches

UNIT_BUILD   ?= $(BUILD)/unit
UNIT_BENCHES ?=
UNIT_SEED    ?= 1

.PHONY: unit

unit:
	python3 tests/unit/run.py --build-dir $(UNIT_BUILD) --seed $(UNIT_SEED) $(UNIT_BENCHES)
