NUM_THREADS ?= 4
export NUM_THREADS

LEVELS := hsp_bank akola_hsp
SIGNOFF_OUT := build/signoff_runs

include flow/flow.mk

.PHONY: all ci flow-ci model vectors bench early-hsp_bank early-akola_hsp function-hsp_bank function-akola_hsp

all: place-hsp_bank place-akola_hsp

# regenerates the directed cases the bench reads
vectors:
	python3 model/hsp_ref.py --write tests/cases

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi
	$(MAKE) -C model/murphi faults

# the bench, coverage and mutants of each level; the bank is tested where it stands in the top's bench
function-akola_hsp function-hsp_bank:
	signoff run signoff/$(@:function-%=%).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$@

bench:
	signoff run signoff/akola_hsp.toml --only lock,design,bench --out $(SIGNOFF_OUT)/akola_hsp_bench

# constraints and taps before routing: the bank on its placed database, the top on its netlist
early-hsp_bank: build/flow/hsp_bank/3_place.odb
	signoff run signoff/hsp_bank.toml --early $<

early-akola_hsp: build/flow/akola_hsp/1_synth.v
	signoff run signoff/akola_hsp.toml --early $<

flow-ci: place-hsp_bank
	$(MAKE) check-floorplan-hsp_bank
	$(MAKE) early-hsp_bank
	$(MAKE) synth-akola_hsp
	$(MAKE) early-akola_hsp

ci:
	$(MAKE) -j3 function-akola_hsp function-hsp_bank flow-ci check-wires-selftest

# own checks: reset and scan simulations, per-bank latency
CHECK_OUT ?= build/checks
SCAN_SOURCE ?= 4_cts
reset_netlists_hsp_bank = $(FLOW_BUILD)/hsp_bank/1_synth.v
reset_netlists_akola_hsp = $(FLOW_BUILD)/akola_hsp/1_synth.v $(FLOW_BUILD)/hsp_bank/1_synth.v
scan_databases_hsp_bank = $(FLOW_BUILD)/hsp_bank/$(SCAN_SOURCE).odb
scan_databases_akola_hsp = $(FLOW_BUILD)/akola_hsp/$(SCAN_SOURCE).odb $(FLOW_BUILD)/hsp_bank/$(SCAN_SOURCE).odb

.PHONY: checks bank-latency reset-sim-hsp_bank reset-sim-akola_hsp scan-shift-hsp_bank scan-shift-akola_hsp

reset-sim-hsp_bank reset-sim-akola_hsp: reset-sim-%:
	python3 scripts/reset_sim.py $* --out $(CHECK_OUT)/reset_sim
	python3 scripts/reset_sim.py $* $(reset_netlists_$*) --out $(CHECK_OUT)/reset_sim

# the top shifts through chain models of its banks, traced from the bank's netlist
scan-shift-hsp_bank scan-shift-akola_hsp: scan-shift-%:
	python3 scripts/scan_shift.py $(scan_databases_$*) --top $* $(if $(filter akola_hsp,$*),--block-models) --out $(CHECK_OUT)/scan_shift_$*

bank-latency:
	python3 scripts/bank_latency.py --out $(CHECK_OUT)/bank_latency

checks: reset-sim-hsp_bank reset-sim-akola_hsp scan-shift-hsp_bank scan-shift-akola_hsp bank-latency

# the names that make signoff calls
.PHONY: check-reset check-scan check-latency
check-reset: reset-sim-hsp_bank reset-sim-akola_hsp
check-scan: scan-shift-hsp_bank scan-shift-akola_hsp
check-latency: bank-latency

# sign-off of every level, the project's own checks across levels, and the hand-off views
# full runs go to the command's own folder, where the top's levels check looks for the bank's run
SIGNOFF_FULL ?= build/signoff
SIGNOFF_RUNS ?= build/signoff
FLAT_OUT ?= build/flat
REPORT_OUT ?= build/reports
HANDOFF ?= build/handoff
CHECK_CPUS ?=
check_run = $(if $(CHECK_CPUS),taskset -c $(CHECK_CPUS))

.PHONY: signoff check-flat check-slvt check-ir check-clocks check-wires check-wires-selftest drc-windows handoff

# the top reads the bank's views, so each level is built in its own make
signoff:
	$(MAKE) finish-hsp_bank abstract-hsp_bank
	$(MAKE) finish-akola_hsp
	status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --out $(SIGNOFF_FULL)/$$level || status=1; \
	    grep -q '"verdict": "PASS"' $(SIGNOFF_FULL)/$$level/report.json || { echo "signoff: $$level is not signed off"; status=1; }; \
	done; \
	$(MAKE) -k SIGNOFF_RUNS=$(SIGNOFF_FULL) check-flat check-slvt check-ir check-clocks check-wires check-reset check-scan check-latency || status=1; \
	exit $$status

# flat timing of the top with its four banks, one session for each mode and corner
check-flat:
	@mkdir -p $(FLAT_OUT)
	status=0; \
	for mode in func shift; do for corner in SS FF; do \
	    env FLAT_MODE=$$mode FLAT_CORNER=$$corner TOP_RUN=$(SIGNOFF_RUNS)/akola_hsp BANK_RUN=$(SIGNOFF_RUNS)/hsp_bank \
	        FLAT_REPORT=$(FLAT_OUT)/$${mode}_$$corner.rpt $(check_run) sta -no_splash -exit scripts/flat_timing.tcl \
	        > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(ok|MISS|u_bank)|^flat_timing' $(FLAT_OUT)/$${mode}_$$corner.log; \
	done; done; \
	exit $$status

check-slvt:
	status=0; \
	for level in $(LEVELS); do python3 scripts/slvt_share.py $(SIGNOFF_RUNS)/$$level/layout/final.v || status=1; done; \
	exit $$status

check-ir:
	python3 scripts/flat_ir_drop.py --top $(SIGNOFF_RUNS)/akola_hsp --bank $(SIGNOFF_RUNS)/hsp_bank --out $(REPORT_OUT)/flat_ir \
	    --sources signoff/akola_hsp.sources.toml $(if $(CHECK_CPUS),--cpus $(CHECK_CPUS))

# utilization, clock insertion and skew of each level, as figures for the run table
# The flow's own database and SPEF spell names alike. The sign-off SPEF writes the tree builder's
# cells at the top (clkbuf_0_u_crossbar/gated_clk_fill, a flat name with a slash) as paths into a
# unit, and left 2,073 drivers of the top unannotated (run T22).
check-clocks:
	@mkdir -p $(REPORT_OUT)
	status=0; \
	for level in $(LEVELS); do for corner in SS FF; do \
	    env LEVEL=$$level CORNER=$$corner ODB=$(FLOW_BUILD)/$$level/6_final.odb SPEF=$(FLOW_BUILD)/$$level/6_final.spef \
	        REPORT=$(REPORT_OUT)/clocks_$${level}_$$corner.txt $(check_run) openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	        > $(REPORT_OUT)/clocks_$${level}_$$corner.log 2>&1 || { tail -3 $(REPORT_OUT)/clocks_$${level}_$$corner.log; status=1; }; \
	done; done; \
	exit $$status

# spacing and width of the routing layers over each level's whole GDS, the file that sign-off reads
# (scripts/wire_drc.py): sign-off's deck runs on a sample of windows and leaves out gaps at short edges
check-wires:
	@mkdir -p $(REPORT_OUT)
	status=0; \
	for level in $(LEVELS); do \
	    $(check_run) python3 scripts/wire_drc.py $(FLOW_BUILD)/$$level/6_final.gds --top $$level \
	        --json $(REPORT_OUT)/wires_$$level.json > $(REPORT_OUT)/wires_$$level.txt 2>&1; code=$$?; \
	    cat $(REPORT_OUT)/wires_$$level.txt; [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# sign-off's DRC on further draws of each level's windows (--seed), and the windows that the
# draws cover together with the markers that they found (scripts/drc_windows.py); the verdict on
# each draw is the sign-off command's, in its folder
DRC_SEEDS ?= 1 2 3 4
DRC_JOBS ?= 4
DRC_SEED_OUT ?= build/signoff/drc_seeds
drc-windows:
	@mkdir -p $(REPORT_OUT)
	status=0; \
	for level in $(LEVELS); do \
	    runs=""; mkdir -p $(DRC_SEED_OUT)/$$level; \
	    for seed in $(DRC_SEEDS); do \
	        $(check_run) signoff run signoff/$$level.toml --only drc --seed $$seed -j $(DRC_JOBS) \
	            --out $(DRC_SEED_OUT)/$$level/seed$$seed > $(DRC_SEED_OUT)/$$level/seed$$seed.log 2>&1 || status=1; \
	        tail -1 $(DRC_SEED_OUT)/$$level/seed$$seed.log; runs="$$runs $(DRC_SEED_OUT)/$$level/seed$$seed"; \
	    done; \
	    python3 scripts/drc_windows.py $$runs --json $(REPORT_OUT)/drc_windows_$$level.json \
	        > $(REPORT_OUT)/drc_windows_$$level.txt 2>&1 || status=1; \
	    cat $(REPORT_OUT)/drc_windows_$$level.txt; \
	done; \
	exit $$status

# the wire check on inputs that it must refuse (scripts/wire_drc_selftest.py)
check-wires-selftest:
	python3 scripts/wire_drc_selftest.py --out $(CHECK_OUT)/wire_drc_selftest

# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level
# The SDC of each mode is written again for each corner with the mean clock arrival of the final
# database as a number (flow/scripts/handoff_sdc.tcl), so that it reads without the sign-off installation.
HANDOFF_CORNERS := SS TT FF
handoff:
	$(MAKE) finish-hsp_bank abstract-hsp_bank
	$(MAKE) finish-akola_hsp abstract-akola_hsp
	$(foreach level,$(LEVELS),for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	    $(call flow_env,$(level)) SDC_MODE=$$mode SDC_CORNER=$$corner SDC_SOURCE=6_final $(call flow_run,$(level)) \
	        openroad -no_init -exit flow/scripts/handoff_sdc.tcl > $(FLOW_BUILD)/$(level)/logs/8_handoff_sdc_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/$(level)/logs/8_handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done;)
	rm -rf $(HANDOFF)
	for level in $(LEVELS); do \
	    views=$(FLOW_BUILD)/$$level; \
	    mkdir -p $(HANDOFF)/$$level && \
	    cp $$views/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
	    cp $$views/$$level.lef $$views/$${level}_SS.lib $$views/$${level}_TT.lib $$views/$${level}_FF.lib $(HANDOFF)/$$level/ && \
	    cp $$views/6_final.v $(HANDOFF)/$$level/$$level.v && \
	    cp $$views/6_final.spef $(HANDOFF)/$$level/$$level.spef || exit 1; \
	    for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	        cp $$views/$${level}_$${mode}_$$corner.sdc $(HANDOFF)/$$level/ || exit 1; \
	    done; done; \
	done
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
