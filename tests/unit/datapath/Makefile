ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BENCH := $(ROOT)/tests/unit/datapath
BUILD := $(ROOT)/build/unit_datapath
SEED ?= 1
GATE := $(ROOT)/rtl/clock_gate.sv $(ROOT)/sim/icg_asap7.sv

VERILATOR_FLAGS := --binary --timing -j 2 --quiet
LINT_FLAGS := --lint-only -Wall -Wno-UNUSEDSIGNAL

VECTORS := $(BUILD)/vectors/vectoring.hex $(BUILD)/vectors/rotation.hex

.PHONY: all lint vectoring rotation regfile synth

all: lint vectoring rotation regfile

# the cell model goes in as a library, because its file is not named after the cell
lint:
	verilator $(LINT_FLAGS) --top-module givens_regfile $(ROOT)/rtl/givens_regfile.sv $(ROOT)/rtl/clock_gate.sv -v $(ROOT)/sim/icg_asap7.sv
	verilator $(LINT_FLAGS) --top-module cordic_vectoring $(ROOT)/rtl/cordic_vectoring.sv $(ROOT)/rtl/clock_gate.sv -v $(ROOT)/sim/icg_asap7.sv
	verilator $(LINT_FLAGS) --top-module cordic_rotation $(ROOT)/rtl/cordic_rotation.sv $(ROOT)/rtl/clock_gate.sv -v $(ROOT)/sim/icg_asap7.sv

$(VECTORS) &: $(BENCH)/make_vectors.py $(ROOT)/model/cordic.py
	python3 $(BENCH)/make_vectors.py --out $(BUILD)/vectors --seed $(SEED)

# cordic pipelines, bit-exact against the model
vectoring: $(VECTORS) $(BENCH)/cordic_bench.svh
	verilator $(VERILATOR_FLAGS) --top-module cordic_vectoring_tb -I$(BENCH) -Mdir $(BUILD)/vectoring_obj $(BENCH)/cordic_vectoring_tb.sv $(ROOT)/rtl/cordic_vectoring.sv $(GATE)
	$(BUILD)/vectoring_obj/Vcordic_vectoring_tb +vectors=$(BUILD)/vectors/vectoring.hex +seed=$(SEED)
	iverilog -g2012 -I $(BENCH) -o $(BUILD)/vectoring.vvp $(BENCH)/cordic_vectoring_tb.sv $(ROOT)/rtl/cordic_vectoring.sv $(GATE)
	vvp -n $(BUILD)/vectoring.vvp +vectors=$(BUILD)/vectors/vectoring.hex +seed=$(SEED)

rotation: $(VECTORS) $(BENCH)/cordic_bench.svh
	verilator $(VERILATOR_FLAGS) --top-module cordic_rotation_tb -I$(BENCH) -Mdir $(BUILD)/rotation_obj $(BENCH)/cordic_rotation_tb.sv $(ROOT)/rtl/cordic_rotation.sv $(GATE)
	$(BUILD)/rotation_obj/Vcordic_rotation_tb +vectors=$(BUILD)/vectors/rotation.hex +seed=$(SEED)
	iverilog -g2012 -I $(BENCH) -o $(BUILD)/rotation.vvp $(BENCH)/cordic_rotation_tb.sv $(ROOT)/rtl/cordic_rotation.sv $(GATE)
	vvp -n $(BUILD)/rotation.vvp +vectors=$(BUILD)/vectors/rotation.hex +seed=$(SEED)

# register file against a reference array, at the sizes of four, six and eight slots
regfile:
	for entries in 48 32 64; do \
	  verilator $(VERILATOR_FLAGS) -GENTRIES=$$entries --top-module givens_regfile_tb -Mdir $(BUILD)/regfile_$${entries}_obj $(BENCH)/givens_regfile_tb.sv $(ROOT)/rtl/givens_regfile.sv $(GATE) || exit 1 ; \
	  $(BUILD)/regfile_$${entries}_obj/Vgivens_regfile_tb +seed=$(SEED) || exit 1 ; \
	  iverilog -g2012 -P givens_regfile_tb.ENTRIES=$$entries -o $(BUILD)/regfile_$$entries.vvp $(BENCH)/givens_regfile_tb.sv $(ROOT)/rtl/givens_regfile.sv $(GATE) || exit 1 ; \
	  vvp -n $(BUILD)/regfile_$$entries.vvp +seed=$(SEED) || exit 1 ; \
	done

# trial synthesis at SS, LVT, for cell counts and a timing estimate without wires
LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := $(BUILD)/lib
LIBS := asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120 asap7sc7p5t_AO_LVT_SS_nldm_211120 asap7sc7p5t_OA_LVT_SS_nldm_211120 asap7sc7p5t_INVBUF_LVT_SS_nldm_220122
MODULES := givens_regfile cordic_vectoring cordic_rotation
PERIOD ?= 1000

$(LIB_DIR)/%.lib: $(LIBERTY)/%.lib.gz
	mkdir -p $(LIB_DIR)
	zcat $< > $@

$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib: $(LIBERTY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
	mkdir -p $(LIB_DIR)
	cp $< $@

synth: $(foreach lib,$(LIBS),$(LIB_DIR)/$(lib).lib) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
	mkdir -p $(BUILD)/synth
	for top in $(MODULES); do \
	  rm -f $(BUILD)/synth/$$top.* ; \
	  ROOT=$(ROOT) TOP=$$top OUT=$(BUILD)/synth LIB_DIR=$(LIB_DIR) yosys -q -l $(BUILD)/synth/$$top.log -c $(BENCH)/synth.tcl > /dev/null || exit 1 ; \
	  TOP=$$top OUT=$(BUILD)/synth LIB_DIR=$(LIB_DIR) PERIOD=$(PERIOD) sta -no_init -exit $(BENCH)/sta.tcl > $(BUILD)/synth/$$top.timing 2>&1 || exit 1 ; \
	done
	@for top in $(MODULES); do \
	  grep -q '^wns' $(BUILD)/synth/$$top.timing || { echo "$$top: no timing result" ; exit 1 ; } ; \
	  echo "$$top: $$(grep -E 'cells$$' $(BUILD)/synth/$$top.stat | awk '{print $$1}') cells" ; \
	  grep '^summary' $(BUILD)/synth/$$top.timing ; \
	done
	@! grep -l VIOLATED $(foreach top,$(MODULES),$(BUILD)/synth/$(top).timing)
