DESIGN := ransac
BUILD := build/$(DESIGN)
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
FINAL_DIR := $(BUILD)/final
STAMP_DIR := $(BUILD)/stamps
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RTL_LIST := $(BUILD)/rtl.f
DESIGN_JSON := design.json
RTL := $(shell python3 scripts/design_files.py $(DESIGN_JSON) 2>/dev/null)
FUNC_SDC := constraints/ransac_func.sdc
SHIFT_SDC := constraints/ransac_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FUNC_SDC) $(FLOW_OVERRIDES)

export FLOW_HOME THREADS
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan place cts route eco final views check-views equiv early check-floorplan picture \
	clock-report ci signoff clean FORCE
.DELETE_ON_ERROR:

all: final views

include tools/tools.mk
include tools/checks.mk

# STAGE STAMPS
# A stage depends on the checksums of its inputs, not on their dates. The stamp is worked out on every call and
# rewritten only when a checksum changes, so a touched file reruns nothing. Build folder names are taken out, so a
# copied build folder keeps its stamps.
$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's|  $(BUILD)/|  |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
synth: $(NETLIST)

$(RTL_LIST): $(DESIGN_JSON) scripts/design_files.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/design_files.py $(DESIGN_JSON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMP_DIR)/synth.sum: $(RTL_LIST) $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT)

$(NETLIST): $(STAMP_DIR)/synth.sum
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)

# LAYOUT
floorplan: $(LAYOUT_DIR)/2_3_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/6_eco.odb
final: $(FINAL_DIR)/$(DESIGN).gds

$(STAMP_DIR)/floorplan.sum: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
$(LAYOUT_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(call run_layout,floorplan)

$(STAMP_DIR)/scan_swap.sum: $(LAYOUT_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(LAYOUT_DIR)/2_2_scan.odb: $(STAMP_DIR)/scan_swap.sum
	$(call run_layout,scan_swap)

$(STAMP_DIR)/pdn.sum: $(LAYOUT_DIR)/2_2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
$(LAYOUT_DIR)/2_3_pdn.odb: $(STAMP_DIR)/pdn.sum
	$(call run_layout,pdn)

$(STAMP_DIR)/place.sum: $(LAYOUT_DIR)/2_3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
$(LAYOUT_DIR)/3_place.odb: $(STAMP_DIR)/place.sum
	$(call run_layout,place)

$(STAMP_DIR)/cts.sum: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl $(FLOW_COMMON)
$(LAYOUT_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sum
	$(call run_layout,cts)

$(STAMP_DIR)/route.sum: $(LAYOUT_DIR)/4_cts.odb flow/route.tcl $(FLOW_COMMON)
$(LAYOUT_DIR)/5_route.odb: $(STAMP_DIR)/route.sum
	$(call run_layout,route)

# The repair round on the routed layout leaves it as it is when nothing needs repair.
$(STAMP_DIR)/eco.sum: $(LAYOUT_DIR)/5_route.odb flow/eco.tcl $(FLOW_COMMON)
$(LAYOUT_DIR)/6_eco.odb: $(STAMP_DIR)/eco.sum
	$(call run_layout,eco)

# HAND-OFF VIEWS
# The final stage writes the DEF, the netlist, the SPEF, the abstract LEF, both SDCs and the scan chains. Each
# timing model is written in a session of its own, so that it never mixes the delays of two corners.
$(STAMP_DIR)/final.sum: $(LAYOUT_DIR)/6_eco.odb flow/final.tcl $(SHIFT_SDC) $(FLOW_COMMON)
$(FINAL_DIR)/$(DESIGN).def: $(STAMP_DIR)/final.sum
	$(call run_layout,final)

# The scan chains as a DEF SCANCHAINS section, for test and reordering tools, beside the readable table.
$(FINAL_DIR)/$(DESIGN).scan_chains.def: $(FINAL_DIR)/$(DESIGN).def scripts/scan_chains.py
	python3 scripts/scan_chains.py def $(FINAL_DIR)/$(DESIGN).scan_chains.tsv $< $@

$(STAMP_DIR)/gds.sum: $(FINAL_DIR)/$(DESIGN).def scripts/merge_gds.py
$(FINAL_DIR)/$(DESIGN).gds: $(STAMP_DIR)/gds.sum
	python3 scripts/merge_gds.py $(FINAL_DIR)/$(DESIGN).def $@

views: $(FINAL_DIR)/$(DESIGN)_ss.lib $(FINAL_DIR)/$(DESIGN)_ff.lib

$(STAMP_DIR)/views.sum: $(FINAL_DIR)/$(DESIGN).def flow/views.tcl $(FLOW_COMMON)
$(FINAL_DIR)/$(DESIGN)_%.lib: export VIEW_CORNER = $*
$(FINAL_DIR)/$(DESIGN)_%.lib: $(STAMP_DIR)/views.sum
	$(call run_layout,views,_$*)

check-views: views scripts/check_views.tcl
	VIEW_DIR=$(FINAL_DIR) openroad -exit -no_init scripts/check_views.tcl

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
