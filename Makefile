DESIGN := ransac
BUILD := build/$(DESIGN)
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
FINAL_DIR := $(BUILD)/final
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RTL_LIST := $(BUILD)/rtl.f
DESIGN_JSON := design.json
RTL := $(shell python3 scripts/design_files.py $(DESIGN_JSON) 2>/dev/null)
FUNC_SDC := constraints/ransac_func.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FUNC_SDC)

export FLOW_HOME THREADS
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan place cts route final views eco equiv early check-floorplan picture ci signoff clean
.DELETE_ON_ERROR:

all: final views

include tools/tools.mk
include tools/checks.mk

# SYNTHESIS
synth: $(NETLIST)

$(RTL_LIST): $(DESIGN_JSON) scripts/design_files.py
	mkdir -p $(@D)
	python3 scripts/design_files.py $(DESIGN_JSON) > $@

$(NETLIST): $(RTL_LIST) $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)

# LAYOUT
floorplan: $(LAYOUT_DIR)/2_3_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
final: $(FINAL_DIR)/$(DESIGN).gds

$(LAYOUT_DIR)/2_1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_layout,floorplan)

$(LAYOUT_DIR)/2_2_scan.odb: $(LAYOUT_DIR)/2_1_floorplan.odb flow/scan_swap.tcl
	$(call run_layout,scan_swap)

$(LAYOUT_DIR)/2_3_pdn.odb: $(LAYOUT_DIR)/2_2_scan.odb flow/pdn.tcl
	$(call run_layout,pdn)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_3_pdn.odb flow/place.tcl flow/scan_stitch.tcl
	$(call run_layout,place)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl
	$(call run_layout,cts)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/4_cts.odb flow/route.tcl
	$(call run_layout,route)

# HAND-OFF VIEWS
# One session for each corner, so that a model never mixes the delays of two.
views: $(FINAL_DIR)/$(DESIGN)_ss.lib $(FINAL_DIR)/$(DESIGN)_ff.lib

$(FINAL_DIR)/$(DESIGN)_%.lib: export VIEW_CORNER = $*
$(FINAL_DIR)/$(DESIGN)_%.lib: $(FINAL_DIR)/$(DESIGN).def flow/views.tcl
	$(call run_layout,views,_$*)

# A repair round on the routed database, run only when sign-off asks for one.
eco: $(LAYOUT_DIR)/6_eco.odb

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/5_route.odb flow/eco.tcl
	$(call run_layout,eco)

$(FINAL_DIR)/$(DESIGN).def: $(LAYOUT_DIR)/5_route.odb flow/final.tcl
	$(call run_layout,final)

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def scripts/merge_gds.py
	python3 scripts/merge_gds.py $< $@

# CHECKS
early: $(LAYOUT_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(LAYOUT_DIR)/3_place.def

picture: $(FINAL_DIR)/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(FINAL_DIR)/$(DESIGN).png \
		openroad -exit -no_init scripts/picture.tcl

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	CHECK_DEF=$(LAYOUT_DIR)/3_place.def CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.tsv \
		openroad -exit -no_init scripts/check_floorplan.tcl

ci:
	bash scripts/ci.sh

# Sign-off and the own checks both run, so that one failure does not hide the other.
signoff: final
	status=0; \
	signoff run signoff/$(DESIGN).toml || status=1; \
	$(MAKE) --no-print-directory -k check-own || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
