DESIGN := tomball_snd
BUILD := build/$(DESIGN)
THREADS ?= 8

TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export THREADS TOP
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(RTL)
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
SETTINGS := $(BUILD)/settings

# a stage depends on the shared part of flow/config.tcl and on its own sections, so that a
# setting of a later stage leaves the earlier ones built
define split_settings
import re, sys
keep = True
for line in sys.stdin:
    header = re.match(r"# (synth|floorplan|scan|pdn|place|cts|route|finish|eco|reports)$$", line)
    if header:
        keep = header.group(1) in sys.argv[1:]
    if keep:
        sys.stdout.write(line)
endef
export split_settings

$(SETTINGS)/%.tcl: flow/config.tcl
	@mkdir -p $(@D)
	@python3 -c "$$split_settings" $(subst +, ,$*) < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run a tool with its log in the stage folder, and show the log's end when it fails
define logged
	@mkdir -p $(dir $(2))
	@echo "$(1) -> $(2)"
	@$(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

.PHONY: synth floorplan scan pdn place ci-flow
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.odb
scan: $(BUILD)/scan/scan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb

$(BUILD)/synth/synth.v: flow/synth.tcl $(SETTINGS)/synth.tcl design.json $(RTL)
	$(call logged,yosys -c flow/synth.tcl,$(BUILD)/synth/synth.log)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/synth/synth.v flow/floorplan.tcl flow/load.tcl $(SETTINGS)/floorplan.tcl
	$(call logged,$(OPENROAD) flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)

$(BUILD)/scan/scan.odb: $(BUILD)/floorplan/floorplan.odb flow/scan.tcl flow/load.tcl $(SETTINGS)/scan.tcl
	$(call logged,$(OPENROAD) flow/scan.tcl,$(BUILD)/scan/scan.log)

$(BUILD)/pdn/pdn.odb: $(BUILD)/scan/scan.odb flow/pdn.tcl flow/load.tcl $(SETTINGS)/pdn.tcl
	$(call logged,$(OPENROAD) flow/pdn.tcl,$(BUILD)/pdn/pdn.log)

$(BUILD)/place/place.odb: $(BUILD)/pdn/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/report.tcl \
		flow/layout_image.py flow/load.tcl constraints/func.sdc $(SETTINGS)/place+reports.tcl
	$(call logged,$(OPENROAD) flow/place.tcl,$(BUILD)/place/place.log)

# CI: the flow through placement, its own checks, then sign-off's early checks
ci-flow: place
	$(call logged,$(OPENROAD) flow/checks.tcl,$(BUILD)/ci/checks.log)
	$(call logged,$(OPENROAD) scripts/check_floorplan.tcl,$(BUILD)/ci/check_floorplan.log)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place/place.odb --out $(BUILD)/early
