ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
UNIT := $(ROOT)/tests/unit/frame_stats
BUILD ?= $(ROOT)/build/unit/frame_stats
SEED ?= 1
THREADS ?= 4
SIM_THREADS ?= $(THREADS)
TIMEOUT_S ?= 120

ECO_RTL := $(ROOT)/build/eco1/src/rtl
BENCH := $(UNIT)/frame_stats_tb.sv
FAULTS := stats_no_saturation stats_retire_candidate stats_copy_after_update stats_revision_zero stats_one_group stats_slots_kept

.PHONY: all eco-src check-frame-stats check-frame-stats-fault check-frame-stats-verilator check-frame-stats-assertions

all: check-frame-stats

# SIMULATOR
# The simulator and its options are named in tools/tools.mk, as simulate(top, files, plusargs).
include $(ROOT)/tools/tools.mk
ifndef simulate
$(error tools/tools.mk defines no simulate function)
endif

# PATCHED SOURCE
eco-src:
	@$(MAKE) -C $(ROOT) --no-print-directory eco-src

# BENCH
# bench_run(rtl, log): passes only with exit 0 and the bench's own pass line, so that a run cut short by a
# crash or the time limit fails.
define bench_run
test -f $(1) || { echo "check frame-stats: FAIL ($(1) is missing)"; exit 1; }; \
	timeout $(TIMEOUT_S) $(call simulate,frame_stats_tb,$(1) $(BENCH),+seed=$(SEED)) > $(2) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^check frame-stats: pass' $(2); then \
		grep '^check frame-stats: pass' $(2); \
	else \
		grep -o 'check frame-stats: FAIL.*' $(2) \
			|| { tail -20 $(2); echo "check frame-stats: FAIL (exit $$status without a summary line)"; }; \
		false; \
	fi
endef

check-frame-stats: eco-src | $(BUILD)
	@$(call bench_run,$(ECO_RTL)/frame_stats.sv,$(BUILD)/bench.log)

# BROKEN RTL
# Each patch from tests/faults breaks a copy of the patched frame_stats.sv, and the bench must fail on it.
check-frame-stats-fault: eco-src | $(BUILD)
	@for fault in $(FAULTS); do \
		rm -rf $(BUILD)/faults/$$fault && mkdir -p $(BUILD)/faults/$$fault/rtl || exit 1; \
		cp $(ECO_RTL)/frame_stats.sv $(BUILD)/faults/$$fault/rtl/ || exit 1; \
		patch -s -p1 -d $(BUILD)/faults/$$fault < $(ROOT)/tests/faults/$$fault.patch \
			|| { echo "fault $$fault: the patch does not apply"; exit 1; }; \
		if ( $(call bench_run,$(BUILD)/faults/$$fault/rtl/frame_stats.sv,$(BUILD)/faults/$$fault.log) ) \
			> $(BUILD)/faults/$$fault.out 2>&1; then \
			cat $(BUILD)/faults/$$fault.out; echo "fault $$fault: the bench did not fail"; exit 1; \
		fi; \
		line=$$(grep -m1 -o 'frame_stats_tb: .*' $(BUILD)/faults/$$fault.log); \
		grep -q '^check frame-stats: FAIL' $(BUILD)/faults/$$fault.out && [ -n "$$line" ] \
			|| { cat $(BUILD)/faults/$$fault.out; echo "fault $$fault: no failing check"; exit 1; }; \
		echo "fault $$fault: $$line"; \
	done; \
	echo "faults: the bench failed on every broken frame_stats"

# ILLEGAL SEQUENCES
# Each sequence goes past what a frozen unit holds and runs alone. It passes only if the run fails with the message
# of the RTL assertion that covers it.
ILLEGAL := slot_reuse eleven_candidates queue_overflow count_empty
message_slot_reuse := whose sample had finished and not retired
message_eleven_candidates := more than ten candidates in one sample
message_queue_overflow := while 15 retirements waited
message_count_empty := counted while none waited

# illegal_run(sequence, message)
define illegal_run
log=$(BUILD)/illegal_$(1).log; \
	timeout $(TIMEOUT_S) $(call simulate,frame_stats_tb,$(ECO_RTL)/frame_stats.sv $(BENCH),+illegal=$(1)) \
		> $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q '$(2)' $$log; then \
		tail -20 $$log; echo "check frame-stats: FAIL (illegal $(1), exit $$status, the assertion did not fire)"; \
		exit 1; \
	fi; \
	echo "illegal $(1): $$(grep -m1 -o 'frame_stats_tb: .*' $$log || echo 'the reads matched the model')";
endef

check-frame-stats-assertions: eco-src | $(BUILD)
	@test -f $(ECO_RTL)/frame_stats.sv || { echo "check frame-stats: FAIL ($(ECO_RTL)/frame_stats.sv is missing)"; exit 1; }; \
	$(foreach sequence,$(ILLEGAL),$(call illegal_run,$(sequence),$(message_$(sequence)))) \
	echo "check frame-stats: pass (the RTL's assertion fired on every illegal sequence)"

# VERILATOR
# Sign-off runs benches in Verilator, so the bench must build and pass there as well.
check-frame-stats-verilator: eco-src | $(BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -j $(THREADS) -Mdir $(BUILD)/verilator \
		--top-module frame_stats_tb $(ECO_RTL)/frame_stats.sv $(BENCH) > $(BUILD)/verilator.log 2>&1 \
		|| { tail -20 $(BUILD)/verilator.log; echo "check frame-stats: FAIL (Verilator build)"; exit 1; }
	@timeout $(TIMEOUT_S) $(BUILD)/verilator/Vframe_stats_tb +seed=$(SEED) > $(BUILD)/verilator_run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^check frame-stats: pass' $(BUILD)/verilator_run.log; then \
		grep '^check frame-stats: pass' $(BUILD)/verilator_run.log; \
	else \
		tail -5 $(BUILD)/verilator_run.log; echo "check frame-stats: FAIL (Verilator, exit $$status)"; exit 1; \
	fi

$(BUILD):
	mkdir -p $@
