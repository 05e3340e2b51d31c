ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_front
SEED ?= 1

GATE := $(ROOT)/rtl/clock_gate.sv $(ROOT)/sim/icg_asap7.sv
STORE_MODEL := $(ROOT)/rtl/sram_256x256.sv $(ROOT)/sim/fakeram7_256x256.sv
FIFO_MODEL := $(ROOT)/rtl/sram_256x64.sv $(ROOT)/sim/fakeram_256x64.sv

feedthrough_SOURCES := $(GATE) $(ROOT)/rtl/feedthrough_pipe.sv feedthrough_tb.sv
ingest_store_SOURCES := $(GATE) $(STORE_MODEL) $(ROOT)/rtl/sounding_ingest.sv $(ROOT)/rtl/channel_store.sv ingest_store_tb.sv
feedback_SOURCES := $(GATE) $(FIFO_MODEL) $(ROOT)/rtl/feedback_buffer.sv feedback_tb.sv

BENCHES := feedthrough ingest_store feedback

VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
VERILATOR_RUN := +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED)

.PHONY: all $(BENCHES)

all: $(BENCHES)

# each bench runs in both simulators and fails unless both print PASS
$(BENCHES):
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) --top-module $@_tb --Mdir $(BUILD)/$@/verilator -o $@_tb $($@_SOURCES) > $(BUILD)/$@/verilator_build.log
	$(BUILD)/$@/verilator/$@_tb $(VERILATOR_RUN) | tee $(BUILD)/$@/verilator.log
	grep -q '^PASS' $(BUILD)/$@/verilator.log
	iverilog -g2012 -s $@_tb -o $(BUILD)/$@/$@_tb.vvp $($@_SOURCES)
	vvp -n $(BUILD)/$@/$@_tb.vvp +seed=$(SEED) | tee $(BUILD)/$@/icarus.log
	grep -q '^PASS' $(BUILD)/$@/icarus.log
