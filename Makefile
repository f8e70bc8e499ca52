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

# the bench and mutants of each level; the bank is tested where it stands in the top's bench
function-akola_hsp function-hsp_bank:
	signoff run signoff/$(@:function-%=%).toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/$@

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
	$(MAKE) -j3 function-akola_hsp function-hsp_bank flow-ci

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

scan-shift-hsp_bank scan-shift-akola_hsp: scan-shift-%:
	python3 scripts/scan_shift.py $(scan_databases_$*) --top $* --out $(CHECK_OUT)/scan_shift_$*

bank-latency:
	python3 scripts/bank_latency.py --out $(CHECK_OUT)/bank_latency

checks: reset-sim-hsp_bank reset-sim-akola_hsp scan-shift-hsp_bank scan-shift-akola_hsp bank-latency
