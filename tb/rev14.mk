# Revision 1.4 bench runs

# These runs simulate the SRAM macros with the project's models, which plant
# the read faults that +sram_stuck0 names and behave as the kit's without it,
# because the bist_fault run needs a failing memory.
REV14_MODELS := $(filter-out %/RM_IHPSG13_1P_256x48_c2_bm_bist.v %/RM_IHPSG13_2P_256x32_c2_bm_bist.v,$(KIT_MODELS)) \
  tb/ctp_sram_models.sv
REV14_BIST_ARGS := +sram_stuck0=12,9 +bist_expect=12,9
REV14_FAULTS := $(BUILD)/rev14-faults

.PHONY: rev14-faults sim-eco14-all
rev14-faults sim-eco14-all: KIT_MODELS := $(REV14_MODELS)

# Show the 1.4 checks failing on the 1.3 RTL
# Each run must fail on its own check: core_reset on a read that a core
# reset turned into OKAY with 0, bist_fault on BIST_STATUS showing the
# failed memories as passed, and pause on a depth segment that left before
# the camera had sent the frames that it reads. The pause run may also
# stop on the sequencer's assertion that no frame is written into a stack
# that already counts 128, but only after the bench's own error line.
rev14-faults: $(BUILD)/lists/bench_eco.f
	@mkdir -p $(REV14_FAULTS)
	@echo "rev14-faults: +test=core_reset +revision=1.4 on the 1.3 RTL, seed $(SEED)"
	@if $(call simulate,core_reset +revision=1.4,$(BUILD)/lists/bench_eco.f,$(REV14_FAULTS)/core_reset.log); then \
	  tail -n 1 $(REV14_FAULTS)/core_reset.log; echo "rev14-faults: the core_reset run passed on the 1.3 RTL"; exit 1; fi
	grep -m 3 -E "ERROR AHB read of (CTRL|BG\[77\]) met by a core reset [0-9]+ core cycles into its data phase: OKAY with 00000000, expected" $(REV14_FAULTS)/core_reset.log
	grep -m 1 '^BENCH FAIL: core_reset' $(REV14_FAULTS)/core_reset.log
	@echo "rev14-faults: +test=bist_fault $(REV14_BIST_ARGS) +revision=1.4 on the 1.3 RTL, seed $(SEED)"
	@if $(call simulate,bist_fault $(REV14_BIST_ARGS) +revision=1.4,$(BUILD)/lists/bench_eco.f,$(REV14_FAULTS)/bist_fault.log); then \
	  tail -n 1 $(REV14_FAULTS)/bist_fault.log; echo "rev14-faults: the bist_fault run passed on the 1.3 RTL"; exit 1; fi
	grep -m 3 -E "ERROR BIST_STATUS captured [0-2] tck edges after a core reset \([0-9.]+ ns before the capture\): 000006, expected 009002" $(REV14_FAULTS)/bist_fault.log
	grep -m 1 '^BENCH FAIL: bist_fault' $(REV14_FAULTS)/bist_fault.log
	@echo "rev14-faults: +test=pause +revision=1.4 on the 1.3 RTL, seed $(SEED)"
	@if $(call simulate,pause +revision=1.4,$(BUILD)/lists/bench_eco.f,$(REV14_FAULTS)/pause.log); then \
	  tail -n 1 $(REV14_FAULTS)/pause.log; echo "rev14-faults: the pause run passed on the 1.3 RTL"; exit 1; fi
	grep -m 3 -E "ERROR depth beat [0-9]+ of case segment [0-9]+ left with [0-9]+ camera beats of that segment accepted, before beat [0-9]+" $(REV14_FAULTS)/pause.log
	grep -m 1 -E "ERROR early_frames: [0-9]+ depth beats left while the camera was held before segment 3" $(REV14_FAULTS)/pause.log
	grep -m 2 -E '^BENCH FAIL: pause|ctp_sequencer\.sv:[0-9]+' $(REV14_FAULTS)/pause.log
	@echo "rev14-faults: all three 1.4 runs fail on the 1.3 RTL"

# Run the 1.4 runs on the 1.4 RTL: name, plusargs
define rev14_run
	@echo "sim-eco14-all: +test=$(1) $(2), seed $(SEED)"
	$(call simulate,$(1) $(2),$(BUILD)/lists/bench_eco14.f,$(BUILD)/sim-eco14/$(1).log) || { tail -n 20 $(BUILD)/sim-eco14/$(1).log; exit 1; }
	tail -n 1 $(BUILD)/sim-eco14/$(1).log | grep -qx 'BENCH PASS'
endef

sim-eco14-all: $(BUILD)/lists/bench_eco14.f
	@mkdir -p $(BUILD)/sim-eco14
	$(call rev14_run,workload,+case=fringe_power)
	$(call rev14_run,core_reset,+revision=1.4)
	$(call rev14_run,bist_fault,$(REV14_BIST_ARGS) +revision=1.4)
	$(call rev14_run,pause,+revision=1.4)
	@echo "sim-eco14-all: the workload and the three 1.4 runs pass on the 1.4 RTL"
