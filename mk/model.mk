# Protocol models and reference model

MODEL_BUILD ?= $(BUILD)/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_NAMES := deskew lane_init

.PHONY: model reference cases $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# Generate, compile and run one model checker
# A run that times out or reports anything but a clean finish fails.
$(MODEL_NAMES:%=model-%): model-%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating checker"
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --output $(MODEL_BUILD)/$*.c $<
	@echo "model $*: compiling"
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, limit $(MODEL_TIME_LIMIT) s"
	@bash -o pipefail -c "timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* 2>&1 | tee $(MODEL_BUILD)/$*.log"
	@grep -q "No error found" $(MODEL_BUILD)/$*.log
	@echo "model $*: PASS"

reference:
	python3 -m unittest discover -v -s tests/model

cases:
	python3 model/gen_cases.py
