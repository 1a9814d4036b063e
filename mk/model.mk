# Murphi models of the swap protocol and the context pipeline (run outside CI)

MODEL_DIR := build/swap/model
MODEL_THREADS := 4
MURPHI_MODELS := swap_messages context_pipeline

.PHONY: model
model: $(MURPHI_MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a model that finds an error, or runs past five minutes, fails the target
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout 300 ./$< > $@ 2>&1 || (tail -40 $@; false)
	grep -q "No error found" $@
	grep "states," $@

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%

# each finding's rule switched off must give a counterexample
MESSAGE_RULES := CLEAR_BYPASS THAW_WAIT SKIP_RESET TORN_SETS_NEW HOST_LOCK REFUSE_DUPLICATE VALID_FROM_NEW RESTORE_FROZEN
PIPELINE_RULES := CLEAR_BYPASS THAW_WAIT LOCK_AT_ISSUE
FINDINGS_DIR := $(MODEL_DIR)/findings

.PHONY: model-findings
model-findings: $(MESSAGE_RULES:%=$(FINDINGS_DIR)/swap_messages_%.log) $(PIPELINE_RULES:%=$(FINDINGS_DIR)/context_pipeline_%.log)

$(FINDINGS_DIR)/swap_messages_%.m: model/murphi/swap_messages.m
	mkdir -p $(FINDINGS_DIR)
	sed "s/^  $*: true;/  $*: false;/" $< > $@
	grep -q "^  $*: false;" $@

$(FINDINGS_DIR)/context_pipeline_%.m: model/murphi/context_pipeline.m
	mkdir -p $(FINDINGS_DIR)
	sed "s/^  $*: true;/  $*: false;/" $< > $@
	grep -q "^  $*: false;" $@

$(FINDINGS_DIR)/%.log: $(FINDINGS_DIR)/%.m
	rumur --threads 2 --output $(FINDINGS_DIR)/$*.c $< > /dev/null
	cc -O2 -mcx16 -o $(FINDINGS_DIR)/$* $(FINDINGS_DIR)/$*.c -lpthread
	timeout 300 $(FINDINGS_DIR)/$* > $@ 2>&1 || true
	! grep -q "No error found" $@
	grep -m1 -A2 "error trace for" $@ | tail -1

# unit testbench of the sequencer and the store, against the cycle model
SWAP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SWAP_RTL := rtl/chip/rrx_swap_sequencer.v rtl/chip/rrx_context_store.v rtl/chip/rrx_context_bank.v \
            rtl/chip/rrx_context_lane_port.v rtl/chip/rrx_context_host_port.v \
            rtl/lib/rrx_sync.v rtl/lib/rrx_clock_gate.v rtl/lib/rrx_sram_256x64.v

.PHONY: swap-unit
swap-unit:
	mkdir -p build/swap
	python3 model/swap.py --hex build/swap/lengths.hex
	iverilog -g2005 -DFUNCTIONAL -o build/swap/tb_swap.vvp -s tb_swap \
	  tests/unit/swap/tb_swap.v tests/unit/swap/tb_lane.v tests/unit/swap/tb_icg_cell.v $(SWAP_RTL) \
	  $(SWAP_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SWAP_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	vvp -n build/swap/tb_swap.vvp | tee build/swap/tb_swap.log
	tail -2 build/swap/tb_swap.log | grep -q "BENCH PASS"
