NUM_THREADS ?= 4
FLOW_CPUS ?= 0-$(shell expr $(NUM_THREADS) - 1)
FLOW_BUILD ?= build/flow
FLOW_LEVELS ?= hsp_bank akola_hsp

flow_rtl = $(or $(RTL_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))'))
flow_env = env LEVEL=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) NUM_THREADS=$(NUM_THREADS) TMPDIR=/tmp RTL_FILES="$(call flow_rtl,$(1))"
flow_run = taskset -c $(FLOW_CPUS)

# A stage is redone when the hash of its inputs changes. The stamp keeps its date otherwise,
# so touching a file changes nothing.
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_BUILD)/%/stamps/synth: FORCE
	$(call flow_stamp,$(call flow_rtl,$*) flow/scripts/synth.tcl flow/scripts/kit.tcl flow/scripts/abc_speed.script flow/$*/settings.tcl)

$(FLOW_BUILD)/%/1_synth.v: $(FLOW_BUILD)/%/stamps/synth
	@mkdir -p $(@D)/logs
	$(call flow_env,$*) $(flow_run) yosys -c flow/scripts/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; exit 1)

$(FLOW_BUILD)/%/stamps/floorplan: $(FLOW_BUILD)/%/1_synth.v FORCE
	$(call flow_stamp,$< flow/scripts/floorplan.tcl flow/scripts/setup.tcl flow/scripts/kit.tcl flow/scripts/scan_swap.tcl $(wildcard flow/$*/*.tcl) $(wildcard constraints/$*_*.sdc))

$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/stamps/floorplan
	@mkdir -p $(@D)/logs
	$(call flow_env,$*) $(flow_run) openroad -no_init -exit flow/scripts/floorplan.tcl > $(@D)/logs/2_floorplan.log 2>&1 || (tail -20 $(@D)/logs/2_floorplan.log; exit 1)

$(FLOW_BUILD)/%/stamps/place: $(FLOW_BUILD)/%/2_floorplan.odb FORCE
	$(call flow_stamp,$< flow/scripts/place.tcl flow/scripts/setup.tcl flow/scripts/kit.tcl flow/scripts/scan_stitch.tcl $(wildcard flow/$*/*.tcl) $(wildcard constraints/$*_*.sdc))

$(FLOW_BUILD)/%/3_place.odb: $(FLOW_BUILD)/%/stamps/place
	@mkdir -p $(@D)/logs
	$(call flow_env,$*) $(flow_run) openroad -no_init -exit flow/scripts/place.tcl > $(@D)/logs/3_place.log 2>&1 || (tail -20 $(@D)/logs/3_place.log; exit 1)

.PRECIOUS: $(FLOW_BUILD)/%/stamps/synth $(FLOW_BUILD)/%/stamps/floorplan $(FLOW_BUILD)/%/stamps/place $(FLOW_BUILD)/%/1_synth.v $(FLOW_BUILD)/%/2_floorplan.odb $(FLOW_BUILD)/%/3_place.odb

.PHONY: $(foreach level,$(FLOW_LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-floorplan-$(level))
$(foreach level,$(FLOW_LEVELS),synth-$(level)): synth-%: $(FLOW_BUILD)/%/1_synth.v
$(foreach level,$(FLOW_LEVELS),floorplan-$(level)): floorplan-%: $(FLOW_BUILD)/%/2_floorplan.odb
$(foreach level,$(FLOW_LEVELS),place-$(level)): place-%: $(FLOW_BUILD)/%/3_place.odb

$(foreach level,$(FLOW_LEVELS),check-floorplan-$(level)): check-floorplan-%: $(FLOW_BUILD)/%/3_place.odb
	env LEVEL=$* ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl
