ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BENCH := $(ROOT)/tests/unit/engine
BUILD := $(ROOT)/build/unit_engine
SEED ?= 1

RTL := $(addprefix $(ROOT)/rtl/, givens_schedule_pkg.sv clock_gate.sv givens_regfile.sv \
  cordic_vectoring.sv cordic_rotation.sv givens_sequencer.sv angle_quantizer.sv givens_engine.sv)
SOURCES := $(ROOT)/sim/icg_asap7.sv $(RTL) $(BENCH)/givens_engine_tb.sv
VECTORS := $(BUILD)/vectors/words.hex

VERILATOR_FLAGS := --binary --timing -j 2 --quiet -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique
LINT_FLAGS := --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY

USER_TONES_RUNS := 4 5 6 7 8

.PHONY: all schedule lint $(addprefix engine_, $(USER_TONES_RUNS)) icarus

all: schedule lint $(addprefix engine_, $(USER_TONES_RUNS)) icarus

schedule:
	cd $(ROOT)/model && python3 -m pytest -q test_schedule.py

# the cell model goes in as a library, because its file is not named after the cell
lint:
	for user_tones in $(USER_TONES_RUNS); do \
	  verilator $(LINT_FLAGS) -GUSER_TONES=$$user_tones --top-module givens_engine $(RTL) -v $(ROOT)/sim/icg_asap7.sv || exit 1; \
	done

$(VECTORS): $(BENCH)/make_vectors.py $(ROOT)/model/tomball_snd_model.py $(ROOT)/model/cordic.py
	python3 $(BENCH)/make_vectors.py --out $(BUILD)/vectors --seed $(SEED)

# the whole engine at each size, every word bit-exact against the model
$(addprefix engine_, $(USER_TONES_RUNS)): engine_%: $(VECTORS)
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) -GUSER_TONES=$* --top-module givens_engine_tb --Mdir $(BUILD)/$@ \
	  -o givens_engine_tb $(SOURCES)
	$(BUILD)/$@/givens_engine_tb +vectors=$(BUILD)/vectors +verilator+rand+reset+2 \
	  +verilator+seed+$(SEED) | tee $(BUILD)/$@/run.log
	grep -q '^PASS' $(BUILD)/$@/run.log


# four-state run at the planned size
icarus: $(VECTORS)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s givens_engine_tb -o $(BUILD)/icarus/givens_engine_tb.vvp $(SOURCES)
	vvp -n $(BUILD)/icarus/givens_engine_tb.vvp +vectors=$(BUILD)/vectors | tee $(BUILD)/icarus/run.log
	grep -q '^PASS' $(BUILD)/icarus/run.log
