ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
UNIT := $(ROOT)/tests/unit/ports
BUILD ?= $(ROOT)/build/unit/ports
SEED ?= 1

.PHONY: all table ring loader queue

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

queue: | $(BUILD)
	$(call simulate,queue_tb,$(addprefix $(ROOT)/rtl/,sync_2ff.sv reset_sync.sv clock_gate.sv sram_256x64.sv \
		sample_queue.sv) $(ROOT)/sim/fakeram_256x64.sv $(ROOT)/sim/ICGx4_ASAP7_75t_L.sv $(UNIT)/queue_tb.sv)

$(BUILD):
	mkdir -p $@
