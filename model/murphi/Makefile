BUILD := ../../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR_FLAGS := --deadlock-detection off --threads $(THREADS) --colour off
CFLAGS := -O2 -mcx16 -std=c11

MODELS := hsp_messages hsp_messages_reset hsp_bank_cycle

FAULTS_hsp_messages := BUG_SNOOP_NEEDS_FETCH_CREDIT BUG_HOLD_WITHOUT_ARRIVING BUG_NO_DRAIN \
  BUG_CANCEL_CLEARS_READY BUG_NO_FILL_CANCEL BUG_SNOOP_PASSES_DATA
FAULTS_hsp_bank_cycle := BUG_NO_INTERLOCK BUG_NO_CORRECTION BUG_NO_REARM BUG_HOLD_WITHOUT_ARRIVING \
  BUG_NO_FILL_CANCEL BUG_NO_ARRIVE_SKEW

# survives because the set interlock makes the correction redundant; listed, not a pass
SURVIVING := hsp_bank_cycle.BUG_NO_CORRECTION

.PHONY: all model faults clean
all: model

model: $(MODELS:%=$(BUILD)/%.log)

# the reset variant allows one block reset
$(BUILD)/hsp_messages_reset.m: hsp_messages.m | $(BUILD)
	sed 's/^  RESETS: 0;/  RESETS: 1;/' $< > $@

$(BUILD)/hsp_messages_reset.log: $(BUILD)/hsp_messages_reset.m
$(BUILD)/hsp_messages.log: hsp_messages.m
$(BUILD)/hsp_bank_cycle.log: hsp_bank_cycle.m

# a run passes only on the checker's own clean summary line
$(BUILD)/%.log: | $(BUILD)
	rumur $(RUMUR_FLAGS) $(filter %.m,$^) -o $(BUILD)/$*.c
	cc $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	(time -p timeout $(TIME_LIMIT) $(BUILD)/$*) > $(BUILD)/$*.out 2>&1; echo "exit $$?" >> $(BUILD)/$*.out
	grep -q '^	No error found.' $(BUILD)/$*.out || { tail -30 $(BUILD)/$*.out; exit 1; }
	grep -q '^exit 0$$' $(BUILD)/$*.out || { tail -30 $(BUILD)/$*.out; exit 1; }
	grep -E 'states, .* rules fired|^real' $(BUILD)/$*.out
	mv $(BUILD)/$*.out $@

# every planted fault must make its model fail
faults: | $(BUILD)
	@missed=0; for model in hsp_messages hsp_bank_cycle; do \
	  case $$model in hsp_messages) list="$(FAULTS_hsp_messages)";; *) list="$(FAULTS_hsp_bank_cycle)";; esac; \
	  for fault in $$list; do \
	    name=$$model.$$fault; \
	    if ! grep -q "^  $$fault: false;" $$model.m; then echo "$$name: switch not found"; missed=1; continue; fi; \
	    sed -e "s/^  $$fault: false;/  $$fault: true;/" \
	      -e "$$(test $$fault = BUG_NO_DRAIN && echo 's/^  RESETS: 0;/  RESETS: 1;/')" $$model.m > $(BUILD)/$$name.m; \
	    rumur $(RUMUR_FLAGS) $(BUILD)/$$name.m -o $(BUILD)/$$name.c && \
	    cc $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || { echo "$$name: build failed"; missed=1; continue; }; \
	    status=0; (time -p timeout $(TIME_LIMIT) $(BUILD)/$$name) > $(BUILD)/$$name.out 2>&1 || status=$$?; \
	    if [ $$status -eq 124 ]; then echo "$$name: time-out"; missed=1; \
	    elif grep -q '^	No error found.' $(BUILD)/$$name.out; then \
	      case " $(SURVIVING) " in *" $$name "*) echo "$$name: not caught (listed survivor)";; \
	        *) echo "$$name: not caught"; missed=1;; esac; \
	    elif grep -q 'error(s) found' $(BUILD)/$$name.out; then \
	      echo "$$name: caught: $$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property .* violated' $(BUILD)/$$name.out | sed 's/^[[:space:]]*//')"; \
	    else echo "$$name: no result"; missed=1; fi; \
	  done; \
	done; exit $$missed

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
