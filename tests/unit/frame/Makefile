ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
UNIT := $(ROOT)/tests/unit/frame
BUILD ?= $(ROOT)/build/unit/frame
SEED ?= 1
CC = gcc

MODEL := $(addprefix $(ROOT)/model/,frame.c solver.c score.c fp32.c)

.PHONY: all model terminator result_stream frame

all: model terminator result_stream frame

# SIMULATOR
# The simulator and its options are named in tools/tools.mk, as simulate(top, files, plusargs).
include $(ROOT)/tools/tools.mk
ifndef simulate
$(error tools/tools.mk defines no simulate function)
endif

# BENCHES
# The C model stands in for the stop rule and the header format.
model: | $(BUILD)
	$(CC) -std=gnu11 -O2 -Wall -Wextra -I$(ROOT)/model $(UNIT)/model_check.c $(ROOT)/model/frame.c -lm \
		-o $(BUILD)/model_check
	$(BUILD)/model_check

terminator: | $(BUILD)
	$(call simulate,terminator_tb,$(ROOT)/rtl/terminator.sv $(UNIT)/terminator_tb.sv $(MODEL))

result_stream: | $(BUILD)
	$(call simulate,result_stream_tb,$(ROOT)/rtl/result_stream.sv $(UNIT)/result_stream_tb.sv $(MODEL))

frame: | $(BUILD)
	$(call simulate,frame_tb,$(addprefix $(ROOT)/rtl/,frame_ctrl.sv terminator.sv result_stream.sv) \
		$(UNIT)/frame_tb.sv $(MODEL))

$(BUILD):
	mkdir -p $@
