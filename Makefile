DESIGN := tomball_snd
BUILD := build/$(DESIGN)
THREADS ?= 8
# detailed routing on all but three cores; it repeats exactly only at a fixed count
ROUTE_THREADS ?= 12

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
    header = re.match(r"# (synth|floorplan|scan|pdn|place|cts|route|eco|swap|finish|reports)$$", line)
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

# a source is a prerequisite through a stamp of its content, so that a fresh checkout of the same
# files leaves the stages of an earlier build in place
STAMPS := $(BUILD)/stamps
sha = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# run a tool with its log in the stage folder, and show the log's end when it fails; each step's
# wall time (s) and peak memory (KB) go to stage_times.tsv
define logged
	@mkdir -p $(dir $(2)) $(BUILD)
	@echo "$(1) -> $(2)"
	@/usr/bin/time -a -o $(BUILD)/stage_times.tsv -f "$(2)\t%e\t%M" $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

.PHONY: synth floorplan scan pdn place cts global_route route eco final gds handoff signoff own-checks ci ci-flow model unit survivors xreset checks-fail FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.odb
scan: $(BUILD)/scan/scan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb
cts: $(BUILD)/cts/cts.odb
global_route: $(BUILD)/route/global_route.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/swap.odb
final: $(BUILD)/final/final.odb
gds: $(BUILD)/final/final.gds

$(BUILD)/synth/synth.v: $(call sha,flow/synth.tcl design.json $(RTL)) $(SETTINGS)/synth.tcl
	$(call logged,yosys -c flow/synth.tcl,$(BUILD)/synth/synth.log)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/synth/synth.v $(call sha,flow/floorplan.tcl flow/load.tcl) $(SETTINGS)/floorplan.tcl
	$(call logged,$(OPENROAD) flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)

$(BUILD)/scan/scan.odb: $(BUILD)/floorplan/floorplan.odb $(call sha,flow/scan.tcl flow/load.tcl) $(SETTINGS)/scan.tcl
	$(call logged,$(OPENROAD) flow/scan.tcl,$(BUILD)/scan/scan.log)

$(BUILD)/pdn/pdn.odb: $(BUILD)/scan/scan.odb $(call sha,flow/pdn.tcl flow/load.tcl) $(SETTINGS)/pdn.tcl
	$(call logged,$(OPENROAD) flow/pdn.tcl,$(BUILD)/pdn/pdn.log)

$(BUILD)/place/place.odb: $(BUILD)/pdn/pdn.odb $(call sha,flow/place.tcl flow/scan_stitch.tcl flow/report.tcl \
		flow/layout_image.py flow/load.tcl constraints/func.sdc) $(SETTINGS)/place+reports.tcl
	$(call logged,$(OPENROAD) flow/place.tcl,$(BUILD)/place/place.log)

# CI: the flow through placement, its own checks, then sign-off's early checks
ci-flow: place
	$(call logged,$(OPENROAD) flow/checks.tcl,$(BUILD)/ci/checks.log)
	$(call logged,$(OPENROAD) scripts/check_floorplan.tcl,$(BUILD)/ci/check_floorplan.log)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place/place.odb --out $(BUILD)/early

$(BUILD)/cts/cts.odb: $(BUILD)/place/place.odb $(call sha,flow/cts.tcl flow/clock_balance.tcl flow/port_clocks.tcl flow/scan_stitch.tcl flow/report.tcl flow/load.tcl \
		constraints/func.sdc) $(SETTINGS)/cts+place+reports.tcl
	$(call logged,$(OPENROAD) flow/cts.tcl,$(BUILD)/cts/cts.log)

$(BUILD)/route/global_route.odb: $(BUILD)/cts/cts.odb $(call sha,flow/global_route.tcl flow/report.tcl flow/load.tcl \
		constraints/func.sdc) $(SETTINGS)/route+cts+place+reports.tcl
	$(call logged,$(OPENROAD) flow/global_route.tcl,$(BUILD)/route/global_route.log)

$(BUILD)/route/route.odb: $(BUILD)/route/global_route.odb $(call sha,flow/route.tcl flow/fill.tcl flow/load.tcl) $(SETTINGS)/route.tcl
	$(call logged,env THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl,$(BUILD)/route/route.log)

# The routed block takes swaps only. ECO_ROUTE=1 puts a repair with buffers on the extracted wires
# and a second detailed route of the whole block ahead of them, about three hours more.
ECO_ROUTE ?= 0
ifeq ($(ECO_ROUTE),1)
SWAP_INPUT := $(BUILD)/eco/route.odb
else
SWAP_INPUT := $(BUILD)/route/route.odb
endif
export SWAP_INPUT

$(BUILD)/eco/route.spef: $(BUILD)/route/route.odb $(call sha,flow/extract.tcl flow/load.tcl) $(SETTINGS)/eco+route.tcl
	$(call logged,$(OPENROAD) flow/extract.tcl,$(BUILD)/eco/extract.log)

$(BUILD)/eco/repair.odb: $(BUILD)/route/route.odb $(BUILD)/eco/route.spef \
		$(call sha,flow/eco.tcl flow/port_clocks.tcl flow/report.tcl flow/load.tcl constraints/func.sdc) \
		$(SETTINGS)/eco+route+cts+place+reports.tcl
	$(call logged,$(OPENROAD) flow/eco.tcl,$(BUILD)/eco/eco.log)

$(BUILD)/eco/route.odb: $(BUILD)/eco/repair.odb $(call sha,flow/eco_route.tcl flow/fill.tcl flow/load.tcl) $(SETTINGS)/eco+route.tcl
	$(call logged,env THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco_route.tcl,$(BUILD)/eco/eco_route.log)

# the last setup, slew and hold misses, by swaps that keep every wire
$(BUILD)/eco/swap.spef: $(SWAP_INPUT) $(call sha,flow/swap_extract.tcl flow/load.tcl) $(SETTINGS)/swap+eco.tcl
	$(call logged,$(OPENROAD) flow/swap_extract.tcl,$(BUILD)/eco/swap_extract.log)

$(BUILD)/eco/swap.odb: $(SWAP_INPUT) $(BUILD)/eco/swap.spef \
		$(call sha,flow/eco_swap.tcl flow/report.tcl flow/load.tcl constraints/func.sdc) $(SETTINGS)/swap+eco+reports.tcl
	$(call logged,$(OPENROAD) flow/eco_swap.tcl,$(BUILD)/eco/eco_swap.log)

$(BUILD)/final/final.odb: $(BUILD)/eco/swap.odb $(call sha,flow/finish.tcl flow/report.tcl flow/load.tcl flow/layout_image.py \
		constraints/func.sdc) $(SETTINGS)/finish+reports.tcl
	$(call logged,$(OPENROAD) flow/finish.tcl,$(BUILD)/final/finish.log)

# GDS from the final DEF and the kit's cell layouts, by the flow's KLayout scripts where they lie
$(BUILD)/final/final.gds: $(BUILD)/final/final.odb $(call sha,flow/gds.sh)
	$(call logged,bash flow/gds.sh $(BUILD)/final,$(BUILD)/final/gds.log)

# hand-off views from the final database: SPEF, abstract, pin order, a timing view at SS and at FF,
# the SDC and timing reports of each mode, and the drop on each rail
handoff: $(BUILD)/final/handoff/$(DESIGN).lef $(BUILD)/final/handoff/pin_order_west.txt \
		$(BUILD)/final/handoff/$(DESIGN)_SS.lib $(BUILD)/final/handoff/$(DESIGN)_FF.lib \
		$(BUILD)/final/handoff/timing/func/summary.txt $(BUILD)/final/handoff/timing/shift/summary.txt \
		$(BUILD)/final/handoff/$(DESIGN)_func.sdc $(BUILD)/final/handoff/$(DESIGN)_shift.sdc \
		$(BUILD)/final/handoff/ir/VDD.rpt $(BUILD)/final/handoff/ir/VSS.rpt

$(BUILD)/final/handoff/$(DESIGN)_SS.spef $(BUILD)/final/handoff/$(DESIGN)_TT.spef $(BUILD)/final/handoff/$(DESIGN)_FF.spef &: \
		$(BUILD)/final/final.odb $(call sha,flow/handoff.tcl flow/load.tcl)
	$(call logged,env STEP=spef $(OPENROAD) flow/handoff.tcl,$(BUILD)/final/handoff/spef.log)

$(BUILD)/final/handoff/$(DESIGN).lef: $(BUILD)/final/final.odb $(call sha,flow/handoff.tcl flow/load.tcl)
	$(call logged,env STEP=abstract $(OPENROAD) flow/handoff.tcl,$(BUILD)/final/handoff/abstract.log)

$(BUILD)/final/handoff/pin_order_west.txt $(BUILD)/final/handoff/pin_order_east.txt &: $(BUILD)/final/final.odb \
		$(call sha,scripts/pin_order.tcl)
	$(call logged,env DB=$(BUILD)/final/final.odb OUT=$(BUILD)/final/handoff $(OPENROAD) scripts/pin_order.tcl,$(BUILD)/final/handoff/pin_order.log)

# one session for each corner: with several corners loaded, the fast view gets the slow clock-to-output
$(BUILD)/final/handoff/$(DESIGN)_SS.lib $(BUILD)/final/handoff/$(DESIGN)_FF.lib: $(BUILD)/final/handoff/$(DESIGN)_%.lib: \
		$(BUILD)/final/handoff/$(DESIGN)_%.spef $(call sha,flow/handoff.tcl flow/load.tcl constraints/func.sdc)
	$(call logged,env STEP=liberty CORNER=$* $(OPENROAD) flow/handoff.tcl,$(BUILD)/final/handoff/liberty_$*.log)

# timing of each mode at SS, TT and FF; the SDC of a mode is the one that its SS session wrote
$(BUILD)/final/handoff/timing/func/summary.txt: $(BUILD)/final/handoff/$(DESIGN)_SS.spef \
		$(call sha,scripts/timing_report.tcl flow/report.tcl constraints/func.sdc) $(SETTINGS)/reports.tcl
	$(call logged,env MODE=func CORNERS="SS TT FF" DB=$(BUILD)/final/final.odb SPEF_DIR=$(BUILD)/final/handoff \
		OUT=$(BUILD)/final/handoff/timing/func $(OPENROAD) scripts/timing_report.tcl,$(BUILD)/final/handoff/timing/func.log)

$(BUILD)/final/handoff/timing/shift/summary.txt: $(BUILD)/final/handoff/$(DESIGN)_SS.spef \
		$(call sha,scripts/timing_report.tcl flow/report.tcl constraints/shift.sdc) $(SETTINGS)/reports.tcl
	$(call logged,env MODE=shift CORNERS="SS TT FF" DB=$(BUILD)/final/final.odb SPEF_DIR=$(BUILD)/final/handoff \
		OUT=$(BUILD)/final/handoff/timing/shift $(OPENROAD) scripts/timing_report.tcl,$(BUILD)/final/handoff/timing/shift.log)

$(BUILD)/final/handoff/$(DESIGN)_%.sdc: $(BUILD)/final/handoff/timing/%/summary.txt
	cp $(BUILD)/final/handoff/timing/$*/constraints_SS.sdc $@

$(BUILD)/final/handoff/ir/VDD.rpt $(BUILD)/final/handoff/ir/VSS.rpt: $(BUILD)/final/handoff/ir/%.rpt: \
		$(BUILD)/final/handoff/$(DESIGN)_TT.spef $(call sha,flow/handoff.tcl flow/load.tcl constraints/func.sdc)
	$(call logged,env STEP=ir NET=$* $(OPENROAD) flow/handoff.tcl,$(BUILD)/final/handoff/ir/$*.log)

# sign-off of the whole block, then the project's own scripts on the final views; its checks run
# side by side, SIGNOFF_JOBS at a time
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_JOBS ?= $(THREADS)

signoff: gds handoff
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	bash scripts/xreset.sh
	bash scripts/scan_shift.sh $(BUILD)/final/final.v $(BUILD)/cts/scan_chains.tsv
	python3 scripts/check_feedthrough.py $(BUILD)/final/final.v
	python3 scripts/check_vt.py $(BUILD)/final/final.v
	DB=$(BUILD)/final/final.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics OUT=$(BUILD)/final/timing \
		$(OPENROAD) scripts/timing_report.tcl

# reference model and schedule tests
model:
	python3 -m pytest -q -p no:cacheprovider model

# unit benches of each part
unit:
	$(MAKE) -C tests/unit/datapath
	$(MAKE) -C tests/unit/engine
	$(MAKE) -C tests/unit/front feedthrough ingest_store feedback
	$(MAKE) -C tests/unit/apb

# equivalence proofs of the mutants that survive the bench
survivors:
	bash tests/formal/run.sh

# four-state reset simulation
xreset:
	bash scripts/xreset.sh

# the project's own checks on inputs that must fail them; some are made from the placed netlist
checks-fail:
	bash scripts/checks_fail.sh

# continuous integration: the README's test command
ci:
	$(MAKE) model
	$(MAKE) xreset
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) ci-flow
	$(MAKE) checks-fail
