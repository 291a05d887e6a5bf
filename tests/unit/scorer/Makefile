ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
UNIT := $(ROOT)/tests/unit/scorer
BUILD ?= $(ROOT)/build/unit/scorer

RTL := $(addprefix $(ROOT)/rtl/,ransac_pkg.sv prefix_adder.sv score_mac.sv score_lane.sv outlier_tree.sv \
	score_index_fifo.sv score_ctrl.sv scorer.sv)
BENCH := $(UNIT)/scorer_tb.sv $(UNIT)/scorer_bench.c $(ROOT)/model/score.c -I$(ROOT)/model

.PHONY: all lanes_6 lanes_8 lanes_10

all: lanes_6 lanes_8 lanes_10

# SIMULATOR
# The simulator and its options are named in tools/tools.mk, as simulate(top, files, plusargs).
include $(ROOT)/tools/tools.mk
ifndef simulate
$(error tools/tools.mk defines no simulate function)
endif

# BENCHES
# The lane count is a parameter of the bench top, given among the files.
lanes_6 lanes_8 lanes_10: lanes_%: | $(BUILD)
	$(call simulate,scorer_tb,$(RTL) $(BENCH) -GLANES=$*,+test=all)

$(BUILD):
	mkdir -p $@
