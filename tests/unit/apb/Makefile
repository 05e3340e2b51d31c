ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BENCH := $(ROOT)/tests/unit/apb
BUILD := $(ROOT)/build/unit_apb
SEED ?= 1
DESIGN ?= $(ROOT)/rtl/apb_registers.sv
GATE := $(ROOT)/rtl/clock_gate.sv $(ROOT)/sim/icg_asap7.sv

SOURCES := $(BENCH)/apb_registers_tb.sv $(DESIGN) $(ROOT)/rtl/sync_cell.sv $(GATE)

VERILATOR_FLAGS := --binary --timing -j 2 --quiet -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps --top-module apb_registers_tb

.PHONY: all lint verilator icarus synth

all: lint verilator icarus

# the cell model goes in as a library, because its file is not named after the cell
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SYMRSVDWORD --top-module apb_registers $(DESIGN) $(ROOT)/rtl/sync_cell.sv $(ROOT)/rtl/clock_gate.sv -v $(ROOT)/sim/icg_asap7.sv

# both simulators run the same bench and fail unless it prints PASS
verilator:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator -o apb_registers_tb $(SOURCES)
	$(BUILD)/verilator/apb_registers_tb +seed=$(SEED) | tee $(BUILD)/verilator.log
	grep -q '^PASS' $(BUILD)/verilator.log

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -s apb_registers_tb -o $(BUILD)/apb_registers_tb.vvp $(SOURCES)
	vvp -n $(BUILD)/apb_registers_tb.vvp +seed=$(SEED) | tee $(BUILD)/icarus.log
	grep -q '^PASS' $(BUILD)/icarus.log

# generic cell count, with the kit's clock-gate cell as a black box
SEQ_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

synth:
	mkdir -p $(BUILD)
	cd $(BUILD) && yosys -q -l synth.log -p "read_liberty -lib $(SEQ_LIB); read_slang --top apb_registers $(DESIGN) $(ROOT)/rtl/sync_cell.sv $(ROOT)/rtl/clock_gate.sv; synth -top apb_registers -flatten; tee -o cells.txt stat"
