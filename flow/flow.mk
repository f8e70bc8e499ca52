NUM_THREADS ?= 4

# the finish and views rules name their prerequisites through variables of the level
.SECONDEXPANSION:
FLOW_BUILD ?= build/flow
FLOW_LEVELS ?= hsp_bank akola_hsp

flow_rtl = $(or $(RTL_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))'))
flow_env = env LEVEL=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) NUM_THREADS=$(NUM_THREADS) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen RTL_FILES="$(call flow_rtl,$(1))"

# each level has its own cores, so that the two can run side by side; an empty range leaves the tool unpinned
FLOW_CPUS_hsp_bank ?= 0-3
FLOW_CPUS_akola_hsp ?= 4-7
flow_run = $(if $(FLOW_CPUS_$(1)),taskset -c $(FLOW_CPUS_$(1)))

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
	$(call flow_env,$*) $(call flow_run,$*) yosys -c flow/scripts/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; exit 1)

# the top places on the bank's views, so a new view redoes the top from its floorplan
flow_views_akola_hsp = $(foreach view,hsp_bank.lef hsp_bank_SS.lib hsp_bank_FF.lib hsp_bank_TT.lib hsp_bank_clock_SS.txt,$(FLOW_BUILD)/hsp_bank/$(view))

$(FLOW_BUILD)/%/stamps/floorplan: $(FLOW_BUILD)/%/1_synth.v FORCE
	$(call flow_stamp,$< $(flow_views_$*) flow/scripts/floorplan.tcl flow/scripts/pdn_thin.tcl flow/scripts/setup.tcl flow/scripts/kit.tcl flow/scripts/scan_swap.tcl $(wildcard flow/$*/*.tcl) $(wildcard constraints/$*_*.sdc))

$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/stamps/floorplan
	@mkdir -p $(@D)/logs
	$(call flow_env,$*) $(call flow_run,$*) openroad -no_init -exit flow/scripts/floorplan.tcl > $(@D)/logs/2_floorplan.log 2>&1 || (tail -20 $(@D)/logs/2_floorplan.log; exit 1)

$(FLOW_BUILD)/%/stamps/place: $(FLOW_BUILD)/%/2_floorplan.odb FORCE
	$(call flow_stamp,$< flow/scripts/place.tcl flow/scripts/setup.tcl flow/scripts/kit.tcl flow/scripts/scan_stitch.tcl $(wildcard flow/$*/*.tcl) $(wildcard flow/$*/*.places) $(wildcard constraints/$*_*.sdc))

$(FLOW_BUILD)/%/3_place.odb: $(FLOW_BUILD)/%/stamps/place
	@mkdir -p $(@D)/logs
	$(call flow_env,$*) $(call flow_run,$*) openroad -no_init -exit flow/scripts/place.tcl > $(@D)/logs/3_place.log 2>&1 || (tail -20 $(@D)/logs/3_place.log; exit 1)

flow_stage_inputs = flow/scripts/setup.tcl flow/scripts/kit.tcl flow/scripts/report.tcl flow/scripts/block_clocks.tcl flow/scripts/hold_fix.tcl $(wildcard flow/$(1)/*.tcl) $(wildcard constraints/$(1)_*.sdc)

$(FLOW_BUILD)/%/stamps/cts: $(FLOW_BUILD)/%/3_place.odb FORCE
	$(call flow_stamp,$< flow/scripts/cts.tcl flow/scripts/macro_clock_site.tcl $(call flow_stage_inputs,$*))

$(FLOW_BUILD)/%/4_cts.odb: $(FLOW_BUILD)/%/stamps/cts
	@mkdir -p $(@D)/logs
	$(call flow_env,$*) $(call flow_run,$*) openroad -no_init -exit flow/scripts/cts.tcl > $(@D)/logs/4_cts.log 2>&1 || (tail -20 $(@D)/logs/4_cts.log; exit 1)

$(FLOW_BUILD)/%/stamps/global_route: $(FLOW_BUILD)/%/4_cts.odb FORCE
	$(call flow_stamp,$< flow/scripts/global_route.tcl flow/scripts/global_route_settings.tcl flow/scripts/pdn_guard.tcl $(call flow_stage_inputs,$*))

$(FLOW_BUILD)/%/5_1_global_route.odb: $(FLOW_BUILD)/%/stamps/global_route
	@mkdir -p $(@D)/logs
	$(call flow_env,$*) $(call flow_run,$*) openroad -no_init -exit flow/scripts/global_route.tcl > $(@D)/logs/5_1_global_route.log 2>&1 || (tail -20 $(@D)/logs/5_1_global_route.log; exit 1)

$(FLOW_BUILD)/%/stamps/route: $(FLOW_BUILD)/%/5_1_global_route.odb FORCE
	$(call flow_stamp,$< $(FLOW_BUILD)/$*/5_1_global_route.guide flow/scripts/route.tcl flow/scripts/refresh_views.tcl flow/scripts/pdn_guard.tcl $(call flow_stage_inputs,$*))

$(FLOW_BUILD)/%/5_route.odb: $(FLOW_BUILD)/%/stamps/route
	@mkdir -p $(@D)/logs
	$(call flow_env,$*) $(call flow_run,$*) openroad -no_init -exit flow/scripts/route.tcl > $(@D)/logs/5_route.log 2>&1 || (tail -20 $(@D)/logs/5_route.log; exit 1)

# ECO round on the routed database: it reads the detailed route, or what ECO_SOURCE_LEVEL names
# (5_2_vt_eco, where a level runs the round after the threshold ECO)
eco_source = $(or $(ECO_SOURCE_$(1)),5_route)
ECO_SOURCE_akola_hsp ?= 5_2_vt_eco
ECO_SOURCE_hsp_bank ?= 5_2_vt_eco

$(FLOW_BUILD)/%/stamps/eco: $(FLOW_BUILD)/%/$$(call eco_source,$$*).odb FORCE
	$(call flow_stamp,$< flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/slice_balance.tcl flow/scripts/port_balance.tcl flow/scripts/macro_clock_site.tcl flow/scripts/global_route_settings.tcl $(call flow_stage_inputs,$*))

$(FLOW_BUILD)/%/5_3_eco.odb: $(FLOW_BUILD)/%/stamps/eco
	@mkdir -p $(@D)/logs
	$(call flow_env,$*) ECO_SOURCE=$(call eco_source,$*) $(call flow_run,$*) openroad -no_init -exit flow/scripts/eco.tcl > $(@D)/logs/5_3_eco.log 2>&1 || (tail -20 $(@D)/logs/5_3_eco.log; exit 1)

# threshold ECO: cells on the failing setup paths move to a faster flavour, and no wire changes;
# it reads the detailed route, or what VT_ECO_SOURCE_LEVEL names (5_3_eco for the ECO round)
vt_eco_source = $(or $(VT_ECO_SOURCE_$(1)),5_route)

$(FLOW_BUILD)/%/stamps/vt_eco: $(FLOW_BUILD)/%/$$(call vt_eco_source,$$*).odb FORCE
	$(call flow_stamp,$< flow/scripts/vt_eco.tcl flow/scripts/vt_eco_apply.tcl flow/scripts/slice_balance.tcl flow/scripts/clock_vt_balance.tcl flow/scripts/port_vt_balance.tcl $(call flow_stage_inputs,$*))

$(FLOW_BUILD)/%/5_2_vt_eco.odb: $(FLOW_BUILD)/%/stamps/vt_eco
	@mkdir -p $(@D)/logs
	$(call flow_env,$*) VT_ECO_SOURCE=$(call vt_eco_source,$*) $(call flow_run,$*) openroad -no_init -exit flow/scripts/vt_eco.tcl > $(@D)/logs/5_2_vt_eco.log 2>&1 || (tail -20 $(@D)/logs/5_2_vt_eco.log; exit 1)

# Finishing reads the threshold ECO, or what FINISH_SOURCE_LEVEL names: 5_route for the
# detailed route as it stands, 5_3_eco for the ECO round, which has not yet ended in a converged
# route on a routed bank (runs B25 and B28).
finish_source = $(or $(FINISH_SOURCE_$(1)),5_2_vt_eco)

$(FLOW_BUILD)/%/stamps/finish: $(FLOW_BUILD)/%/$$(call finish_source,$$*).odb FORCE
	$(call flow_stamp,$< flow/scripts/finish.tcl flow/scripts/refresh_views.tcl $(call flow_stage_inputs,$*))

$(FLOW_BUILD)/%/6_final.odb: $(FLOW_BUILD)/%/stamps/finish
	@mkdir -p $(@D)/logs
	$(call flow_env,$*) FINISH_SOURCE=$(call finish_source,$*) $(call flow_run,$*) openroad -no_init -exit flow/scripts/finish.tcl > $(@D)/logs/6_finish.log 2>&1 || (tail -20 $(@D)/logs/6_finish.log; exit 1)

# the views come from the finished block, with its layout beside them; ABSTRACT_SOURCE=4_cts writes them from the tree, with
# placement parasitics, so that the top can start before the block is routed
ABSTRACT_SOURCE ?= 6_final
$(FLOW_BUILD)/%/stamps/abstract: $(FLOW_BUILD)/%/$(ABSTRACT_SOURCE).odb FORCE
	$(call flow_stamp,$< $(wildcard $(FLOW_BUILD)/$*/$(ABSTRACT_SOURCE).spef) flow/scripts/abstract.tcl $(call flow_stage_inputs,$*))

# one session for each corner, since a view written with several corners loaded takes the
# slow corner's clock-to-output times
flow_views = $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/$(level).lef)
$(flow_views): $$(@D)/stamps/abstract
	@mkdir -p $(@D)/logs
	rm -f $(@D)/$(notdir $(@D)).gds
	if [ -f $(@D)/$(ABSTRACT_SOURCE).gds ]; then cp $(@D)/$(ABSTRACT_SOURCE).gds $(@D)/$(notdir $(@D)).gds; fi
	for corner in SS FF TT; do \
	    $(call flow_env,$(notdir $(@D))) VIEW_CORNER=$$corner VIEW_SOURCE=$(ABSTRACT_SOURCE) $(call flow_run,$(notdir $(@D))) openroad -no_init -exit flow/scripts/abstract.tcl > $(@D)/logs/7_abstract_$$corner.log 2>&1 || { tail -20 $(@D)/logs/7_abstract_$$corner.log; exit 1; }; \
	done

.PRECIOUS: $(foreach stage,synth floorplan place cts global_route route vt_eco eco finish abstract,$(FLOW_BUILD)/%/stamps/$(stage))
.PRECIOUS: $(foreach stage,1_synth.v 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_global_route.odb 5_route.odb 5_2_vt_eco.odb 5_3_eco.odb 6_final.odb,$(FLOW_BUILD)/%/$(stage))

flow_targets = synth floorplan place cts global_route route vt_eco eco finish abstract check-floorplan
.PHONY: $(foreach level,$(FLOW_LEVELS),$(foreach target,$(flow_targets),$(target)-$(level)))
$(foreach level,$(FLOW_LEVELS),synth-$(level)): synth-%: $(FLOW_BUILD)/%/1_synth.v
$(foreach level,$(FLOW_LEVELS),floorplan-$(level)): floorplan-%: $(FLOW_BUILD)/%/2_floorplan.odb
$(foreach level,$(FLOW_LEVELS),place-$(level)): place-%: $(FLOW_BUILD)/%/3_place.odb
$(foreach level,$(FLOW_LEVELS),cts-$(level)): cts-%: $(FLOW_BUILD)/%/4_cts.odb
$(foreach level,$(FLOW_LEVELS),global_route-$(level)): global_route-%: $(FLOW_BUILD)/%/5_1_global_route.odb
$(foreach level,$(FLOW_LEVELS),route-$(level)): route-%: $(FLOW_BUILD)/%/5_route.odb
$(foreach level,$(FLOW_LEVELS),vt_eco-$(level)): vt_eco-%: $(FLOW_BUILD)/%/5_2_vt_eco.odb
$(foreach level,$(FLOW_LEVELS),eco-$(level)): eco-%: $(FLOW_BUILD)/%/5_3_eco.odb
$(foreach level,$(FLOW_LEVELS),finish-$(level)): finish-%: $(FLOW_BUILD)/%/6_final.odb
$(foreach level,$(FLOW_LEVELS),abstract-$(level)): abstract-%: $(FLOW_BUILD)/%/$$*.lef

# the register places of a placed database, for a level's register_seed_file (not a stage):
# make register-places-LEVEL PLACES_ODB=... PLACES_RUN=... writes flow/LEVEL/registers.places
.PHONY: $(foreach level,$(FLOW_LEVELS),register-places-$(level))
$(foreach level,$(FLOW_LEVELS),register-places-$(level)): register-places-%:
	env ODB=$(PLACES_ODB) OUT=flow/$*/registers.places SEED_RUN="$(PLACES_RUN)" openroad -no_init -exit flow/scripts/register_places.tcl

# layout picture of one stage's database, such as PICTURE_SOURCE=3_place
PICTURE_SOURCE ?= 6_final
.PHONY: $(foreach level,$(FLOW_LEVELS),picture-$(level))
$(foreach level,$(FLOW_LEVELS),picture-$(level)): picture-%:
	$(call flow_env,$*) PICTURE_SOURCE=$(PICTURE_SOURCE) $(call flow_run,$*) openroad -no_init -exit flow/scripts/picture.tcl > $(FLOW_BUILD)/$*/logs/picture_$(PICTURE_SOURCE).log 2>&1 || (tail -20 $(FLOW_BUILD)/$*/logs/picture_$(PICTURE_SOURCE).log; exit 1)

$(foreach level,$(FLOW_LEVELS),check-floorplan-$(level)): check-floorplan-%: $(FLOW_BUILD)/%/3_place.odb
	env LEVEL=$* ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl
