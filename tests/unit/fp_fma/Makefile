ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
UNIT := $(ROOT)/tests/unit/fp_fma
BUILD ?= $(ROOT)/build/unit/fp_fma
SEED ?= 1
VECTORS ?= 1200000
CC = gcc

RTL := $(addprefix $(ROOT)/rtl/,prefix_adder.sv fp_leading_zeros.sv fp_product_tree.sv fp_fma.sv)
MODEL := $(ROOT)/model/fp32.c

.PHONY: all model prefix fma

.DEFAULT_GOAL := all

all: model prefix fma

# SIMULATOR
# The simulator and its options are named in tools/tools.mk, as simulate(top, files, plusargs).
include $(ROOT)/tools/tools.mk
ifndef simulate
$(error tools/tools.mk defines no simulate function)
endif

# BENCHES
model: | $(BUILD)
	$(CC) -std=c99 -O2 -Wall -Wextra -I$(ROOT)/model $(UNIT)/model_check.c $(MODEL) -lm -o $(BUILD)/model_check
	$(BUILD)/model_check

prefix: | $(BUILD)
	$(call simulate,tb_prefix_adder,$(ROOT)/rtl/prefix_adder.sv $(UNIT)/tb_prefix_adder.sv)

fma: | $(BUILD)
	$(call simulate,tb_fp_fma,$(RTL) $(UNIT)/tb_fp_fma.sv $(MODEL),+vectors=$(VECTORS))

$(BUILD):
	mkdir -p $@
