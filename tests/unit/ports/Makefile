ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
UNIT := $(ROOT)/tests/unit/ports
BUILD ?= $(ROOT)/build/unit/ports
SEED ?= 1

.PHONY: all table ring loader queue queue-fault

all: table ring loader queue

# SIMULATOR
# The simulator and its options are named in tools/tools.mk, as simulate(top, files, plusargs).
include $(ROOT)/tools/tools.mk
ifndef simulate
$(error tools/tools.mk defines no simulate function)
endif

# BENCHES
table:
	python3 $(UNIT)/table_reset.py --check $(ROOT)/rtl/config_regs.sv

ring: | $(BUILD)
	$(call simulate,ring_tb,$(addprefix $(ROOT)/rtl/,ransac_pkg.sv sync_2ff.sv reset_sync.sv ring_node.sv \
		config_regs.sv) $(UNIT)/ring_tb.sv)

loader: | $(BUILD)
	$(call simulate,loader_tb,$(addprefix $(ROOT)/rtl/,ransac_pkg.sv sync_2ff.sv reset_sync.sv clock_gate.sv \
		sram_128x64.sv corr_loader.sv corr_banks.sv) $(ROOT)/sim/fakeram7_128x64.sv \
		$(ROOT)/sim/ICGx4_ASAP7_75t_L.sv $(UNIT)/loader_tb.sv)

QUEUE_RTL ?= $(ROOT)/rtl/sample_queue.sv

queue: | $(BUILD)
	$(call simulate,queue_tb,$(addprefix $(ROOT)/rtl/,sync_2ff.sv reset_sync.sv clock_gate.sv sram_256x64.sv) \
		$(QUEUE_RTL) $(ROOT)/sim/fakeram_256x64.sv $(ROOT)/sim/ICGx4_ASAP7_75t_L.sv $(UNIT)/queue_tb.sv)

# The queue bench must fail on a queue that takes a marker buffered before the stop for the stop's answer.
QUEUE_FAULT := $(BUILD)/queue_marker_unstopped

queue-fault: | $(BUILD)
	rm -rf $(QUEUE_FAULT) && mkdir -p $(QUEUE_FAULT)/rtl && cp $(ROOT)/rtl/sample_queue.sv $(QUEUE_FAULT)/rtl/
	patch -s -d $(QUEUE_FAULT) -p1 < $(ROOT)/tests/faults/queue_marker_unstopped.patch
	if $(MAKE) --no-print-directory queue QUEUE_RTL=$(QUEUE_FAULT)/rtl/sample_queue.sv > $(QUEUE_FAULT).log 2>&1; then \
		echo "queue fault: the bench passed on the broken queue"; exit 1; \
	elif grep -q 'dsp_ready low while a stop waits for its marker' $(QUEUE_FAULT).log; then \
		echo "queue fault: dsp_ready low while a stop waits for its marker"; \
	else \
		tail -5 $(QUEUE_FAULT).log; echo "queue fault: the bench failed for another reason"; exit 1; \
	fi

$(BUILD):
	mkdir -p $@
