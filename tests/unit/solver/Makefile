ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
UNIT := $(ROOT)/tests/unit/solver
BUILD ?= $(ROOT)/build/unit/solver
SEED ?= 1
RANDOM ?= 300

RTL := $(addprefix $(ROOT)/rtl/,prefix_adder.sv fp_leading_zeros.sv fp_product_tree.sv fp_fma.sv \
	solver_seed.sv solver_q14.sv solver_bound.sv solver_threads.sv solver.sv)
MODEL := $(addprefix $(ROOT)/model/,solver.c fp32.c fivept.c)

.PHONY: all check solver

all: check solver

include $(ROOT)/tools/tools.mk
ifndef simulate
$(error tools/tools.mk defines no simulate function)
endif

# MODEL AGAINST DOUBLE PRECISION
check: | $(BUILD)
	$(CC) -std=gnu11 -O2 -Wall -I$(ROOT)/model $(ROOT)/model/solver_check.c $(MODEL) -lm -o $(BUILD)/solver_check
	$(BUILD)/solver_check 2000

# RTL AGAINST THE MODEL
solver: | $(BUILD)
	$(call simulate,solver_tb,$(RTL) $(UNIT)/solver_tb.sv $(UNIT)/solver_dpi.c $(MODEL) -I$(ROOT)/model,+random=$(RANDOM))

$(BUILD):
	mkdir -p $@
