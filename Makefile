DESIGN := ransac
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# SPEED GRADE
# GRADE picks the grade, 800 or 900 MHz. Its settings come from the grade block of flow/settings.tcl: the sign-off
# configuration's and build folder's name, the period, the half-period budget and the committed views' folder.
GRADES := 800 900
GRADE ?= 800
GRADE_SETTINGS := $(shell GRADE=$(GRADE) FLOW_HOME=$(FLOW_HOME) tclsh scripts/grade.tcl 2>&1)
$(if $(filter GRADE_NAME=%,$(GRADE_SETTINGS)),,$(error speed grade $(GRADE): $(GRADE_SETTINGS)))
$(foreach setting,$(GRADE_SETTINGS),$(eval $(setting)))
export GRADE CLK_PERIOD_PS HALF_PERIOD_PS

# ECO LEVEL
# ECO=eco1 builds a grade's revision 1: the patched RTL is synthesized whole as the reference, and the functional
# ECO script changes a copy of the grade's routed layout, which make builds first. The level has its own build
# folder, sign-off configuration and committed views.
ECO ?=
LEVEL_NAME := $(GRADE_NAME)$(if $(ECO),_$(ECO))
BASE_BUILD := build/$(GRADE_NAME)
BUILD := build/$(LEVEL_NAME)
SIGNOFF_CONFIG := signoff/$(LEVEL_NAME).toml
ifneq ($(ECO),)
GRADE_VIEWS := views/$(LEVEL_NAME)
endif

# The grades' budgets of full-load standard-cell power, in mW, which the idle check holds every level of a grade to.
FULL_LOAD_BUDGET_MW := $(if $(filter 900,$(GRADE)),13.07,12.67)

SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
FINAL_DIR := $(BUILD)/final
STAMP_DIR := $(BUILD)/stamps
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RTL_LIST := $(BUILD)/rtl.f
DESIGN_JSON := $(if $(ECO),design_$(ECO).json,design.json)
RTL := $(shell python3 scripts/design_files.py $(DESIGN_JSON) 2>/dev/null)
FUNC_SDC := constraints/ransac_func.sdc
SHIFT_SDC := constraints/ransac_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FUNC_SDC) $(FLOW_OVERRIDES)

export FLOW_HOME THREADS
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan place cts route hold eco final views check-views equiv early check-floorplan picture \
	integration-tables publish-views \
	clock-report ci signoff clean FORCE
.DELETE_ON_ERROR:

all: $(addprefix build-,$(GRADES))

include tools/tools.mk
include tools/checks.mk

# STAGE STAMPS
# A stage depends on the checksums of its inputs, not on their dates. The stamp is worked out on every call and
# rewritten only when a checksum changes, so a touched file reruns nothing. Build folder names are taken out, so a
# copied build folder keeps its stamps. Each call writes a scratch file of its own, so that two calls on one build
# folder, as in CI, cannot take each other's.
$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's|  $(BUILD)/|  |' > $@.$$$$ && \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FORCE:

# SYNTHESIS
synth: $(NETLIST)

$(RTL_LIST): $(DESIGN_JSON) scripts/design_files.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/design_files.py $(DESIGN_JSON) > $@.$$$$ && \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# The grade's settings as make reads them, rewritten only when they change, so that a new period reruns synthesis.
GRADE_FILE := $(BUILD)/grade.txt
$(GRADE_FILE): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(GRADE_SETTINGS) > $@.$$$$ && \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(STAMP_DIR)/synth.sum: $(RTL_LIST) $(GRADE_FILE) $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT)

$(NETLIST): $(STAMP_DIR)/synth.sum
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)

# LAYOUT
floorplan: $(LAYOUT_DIR)/2_3_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
hold: $(LAYOUT_DIR)/5_1_hold.odb
eco: $(LAYOUT_DIR)/6_eco.odb
final: $(FINAL_DIR)/$(DESIGN).gds

ifeq ($(ECO),)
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

# Hold is repaired on the routed layout in rounds, each judged on sign-off's extraction.
$(STAMP_DIR)/hold.sum: $(LAYOUT_DIR)/5_route.odb flow/hold_eco.tcl flow/reroute.tcl scripts/extract.tcl $(FLOW_COMMON)
$(LAYOUT_DIR)/5_1_hold.odb: $(STAMP_DIR)/hold.sum
	$(call run_layout,hold_eco)

# The repair round on the routed layout leaves it as it is when nothing needs repair.
$(STAMP_DIR)/eco.sum: $(LAYOUT_DIR)/5_1_hold.odb flow/eco.tcl flow/reroute.tcl $(FLOW_COMMON)
$(LAYOUT_DIR)/6_eco.odb: $(STAMP_DIR)/eco.sum
	$(call run_layout,eco)
else
# FUNCTIONAL ECO
# The new module's cells and the logic that feeds its ports come from a synthesis of the patched RTL that keeps the
# module whole, with the reference's settings. The ECO script takes them into a copy of the grade's routed layout in
# two steps: edit (cells, clock leaves, scan, placement and route) and repair.
BASE_LAYOUT := $(BASE_BUILD)/layout
FRAGMENT := $(BUILD)/fragment/$(DESIGN).v
ECO_PATCH := $(BUILD)/$(ECO)_patch.tsv
ECO_MODULE := frame_stats
ECO_INSTANCE := u_config.u_frame_stats
export ECO_BASE_DIR := $(BASE_LAYOUT)
export ECO_PATCH

$(BASE_LAYOUT)/6_eco.odb: FORCE
	$(MAKE) --no-print-directory GRADE=$(GRADE) ECO= eco

$(STAMP_DIR)/fragment.sum: $(RTL_LIST) $(GRADE_FILE) $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT)
$(FRAGMENT): $(STAMP_DIR)/fragment.sum
	mkdir -p $(@D)
	$(call synthesize_fragment,$(@D),$(ECO_MODULE))

$(ECO_PATCH): $(FRAGMENT) scripts/eco_patch.py
	python3 scripts/eco_patch.py $< $(ECO_MODULE) $(ECO_INSTANCE) read_data 'u_config.cfg_rdata[{}]$$_DFFE_PP_' \
		OR2x2_ASAP7_75t_L $(ECO)_ $@

$(STAMP_DIR)/eco_edit.sum: $(BASE_LAYOUT)/6_eco.odb $(ECO_PATCH) flow/functional_eco.tcl flow/eco_paths.tcl $(FLOW_COMMON)
$(LAYOUT_DIR)/6_2_eco_route.odb: export ECO_STEP = edit
$(LAYOUT_DIR)/6_2_eco_route.odb: $(STAMP_DIR)/eco_edit.sum
	$(call run_layout,functional_eco,_edit)

# The resynthesized RTL is the reference that sign-off proves the ECO's netlist against. Synthesis numbers the clock
# gates that it infers afresh, so a number can name a gate of another clock in the grade's layout (clockgate$$_209
# gates ring_clk there and clk here, which sign-off's register pairing took for one register). The reference's
# inferred gates are renamed apart, and its gates are then proved as enables like the others.
REFERENCE := $(SYNTH_DIR)/$(DESIGN)_reference.v

$(REFERENCE): $(NETLIST)
	sed 's/\bclockgate\$$_\([0-9]\)/resynthesis_clockgate$$_\1/g' $< > $@
	grep -q 'resynthesis_clockgate\$$_' $@ && ! grep -q '[^_]clockgate\$$_' $@

$(STAMP_DIR)/eco_repair.sum: $(LAYOUT_DIR)/6_2_eco_route.odb $(REFERENCE) flow/functional_eco.tcl flow/eco_paths.tcl \
	$(FLOW_COMMON)
$(LAYOUT_DIR)/6_eco.odb: export ECO_STEP = repair
$(LAYOUT_DIR)/6_eco.odb: $(STAMP_DIR)/eco_repair.sum
	$(call run_layout,functional_eco,_repair)
endif

# HAND-OFF VIEWS
# The final stage writes the DEF, the netlist, the abstract LEF and the scan chains.
$(STAMP_DIR)/final.sum: $(LAYOUT_DIR)/6_eco.odb flow/final.tcl $(SHIFT_SDC) $(FLOW_COMMON)
$(FINAL_DIR)/$(DESIGN).def: $(STAMP_DIR)/final.sum scripts/view_header.py
	$(call run_layout,final)
	python3 scripts/view_header.py $(FINAL_DIR)/$(DESIGN).lef '#' 'Abstract of $(DESIGN), written by flow/final.tcl'

# The hand-off SPEF is extracted from the final DEF as sign-off extracts it. The layout tool's own extraction, which
# its stages use, gave about 16% more capacitance per net.
$(STAMP_DIR)/spef.sum: $(FINAL_DIR)/$(DESIGN).def scripts/extract.tcl flow/settings.tcl
$(FINAL_DIR)/$(DESIGN).spef: $(STAMP_DIR)/spef.sum
	EXTRACT_DEF=$(FINAL_DIR)/$(DESIGN).def EXTRACT_SPEF=$@ openroad -exit -no_init -threads $(THREADS) \
		scripts/extract.tcl > $(LAYOUT_DIR)/extract.log 2>&1 || { tail -20 $(LAYOUT_DIR)/extract.log; exit 1; }

# The scan chains as a DEF SCANCHAINS section, for test and reordering tools, beside the readable table.
$(FINAL_DIR)/$(DESIGN).scan_chains.def: $(FINAL_DIR)/$(DESIGN).def scripts/scan_chains.py
	python3 scripts/scan_chains.py def $(FINAL_DIR)/$(DESIGN).scan_chains.tsv $< $@

$(STAMP_DIR)/gds.sum: $(FINAL_DIR)/$(DESIGN).def scripts/merge_gds.py
$(FINAL_DIR)/$(DESIGN).gds: $(STAMP_DIR)/gds.sum
	python3 scripts/merge_gds.py $(FINAL_DIR)/$(DESIGN).def $@

# The views stage resolves the SDC of each mode at each corner on the final layout, and writes a timing model for
# each mode and corner from it.
VIEW_MODES := func shift
VIEW_CHECK_DIR := $(BUILD)/checks/views
VIEW_CORNERS := ss ff
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_SDCS := $(foreach case,$(VIEW_CASES),$(FINAL_DIR)/$(DESIGN)_$(case).sdc)
MODELS := $(foreach case,$(VIEW_CASES),$(FINAL_DIR)/$(DESIGN)_$(case).lib)
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

views: $(HANDOFF_SDCS) $(MODELS) $(FINAL_DIR)/$(DESIGN).spef $(FINAL_DIR)/$(DESIGN).scan_chains.def

# The SDC of each mode is resolved at each corner in a session of that corner alone, as sign-off times it, so that
# each hand-off SDC names the reference pins that sign-off picks at its corner (finding E9).
$(foreach case,$(VIEW_CASES),$(eval $(STAMP_DIR)/handoff_$(case).sum: $(FINAL_DIR)/$(DESIGN).spef \
	constraints/$(DESIGN)_$(call mode_of,$(case)).sdc scripts/handoff_sdc.tcl $(FLOW_COMMON)))
$(FINAL_DIR)/$(DESIGN)_%.sdc: $(STAMP_DIR)/handoff_%.sum
	mkdir -p $(LAYOUT_DIR)
	HANDOFF_MODE=$(call mode_of,$*) VIEW_CORNER=$(call corner_of,$*) HANDOFF_SDC=$@ \
		HANDOFF_NETLIST=$(FINAL_DIR)/$(DESIGN).v HANDOFF_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
		openroad -exit -no_init -threads $(THREADS) scripts/handoff_sdc.tcl > $(LAYOUT_DIR)/handoff_$*.log 2>&1 \
		|| { grep -v '^\[INFO' $(LAYOUT_DIR)/handoff_$*.log | tail -20; rm -f $@; exit 1; }

# Each model is written in a session of its own, so that it never mixes the delays of two corners. Its clock tree
# paths give the mean insertion over all registers, while the port budgets count from the registers at the ports,
# so the hand-off model's clock tree paths are moved to the mean that flat timing finds there.
$(foreach case,$(VIEW_CASES),$(eval $(STAMP_DIR)/views_$(case).sum: $(FINAL_DIR)/$(DESIGN).spef \
	$(FINAL_DIR)/$(DESIGN)_$(case).sdc flow/views.tcl $(VIEW_HOOKS) $(FLOW_COMMON)))
$(LAYOUT_DIR)/model_%.lib: export VIEW_MODE = $(call mode_of,$*)
$(LAYOUT_DIR)/model_%.lib: export VIEW_CORNER = $(call corner_of,$*)
$(LAYOUT_DIR)/model_%.lib: $(STAMP_DIR)/views_%.sum
	$(call run_layout,views,_$*)

# The writer misses a port's worst path where it crosses an arc from one output pin of a cell to another. Each
# setup and hold arc whose worst path does so gets its table from the layout's own timing (scripts/model_arcs.tcl),
# and the control arcs, which the writer gets right, must come out within 1 ps of its tables. A control's worst path
# must cross no such arc, so dsp_valid, whose setup paths run through a full adder's CON to SN, is no control.
MODEL_ARC_CONTROLS := {pose_ready setup rise} {ring_in_data[31] setup rise} {ring_in_valid hold rise}
$(LAYOUT_DIR)/arcs_%.idx: $(LAYOUT_DIR)/model_%.lib scripts/model_arcs.py
	python3 scripts/model_arcs.py index $< $@
$(LAYOUT_DIR)/arcs_%.tsv: $(LAYOUT_DIR)/arcs_%.idx scripts/model_arcs.tcl
	VIEW_CORNER=$(call corner_of,$*) MODEL_ARC_INDEX=$< MODEL_ARC_SDC=$(LAYOUT_DIR)/views_$*.sdc \
		MODEL_ARC_CONTROLS="$(MODEL_ARC_CONTROLS)" TIMING_NETLIST=$(FINAL_DIR)/$(DESIGN).v \
		TIMING_SPEF=$(FINAL_DIR)/$(DESIGN).spef MODEL_ARC_OUT=$@ openroad -exit -no_init -threads $(THREADS) \
		scripts/model_arcs.tcl > $(basename $@).log 2>&1 || { grep -v '^\[INFO' $(basename $@).log | tail -5; \
		rm -f $@; exit 1; }
	grep '^model arcs' $(basename $@).log
$(LAYOUT_DIR)/arcs_%.lib: $(LAYOUT_DIR)/model_%.lib $(LAYOUT_DIR)/arcs_%.tsv scripts/model_arcs.py
	python3 scripts/model_arcs.py apply $(word 1,$^) $(word 2,$^) $@

$(LAYOUT_DIR)/model_%.tsv: $(LAYOUT_DIR)/arcs_%.lib scripts/port_timing.tcl
	$(call port_timing,$*,$(call MODEL_INPUTS,$<),$(FINAL_DIR),$@)
	test -s $@

# The raw models, their arc tables and their port figures stay for inspection.
.SECONDARY: $(foreach case,$(VIEW_CASES),$(addprefix $(LAYOUT_DIR)/,model_$(case).lib model_$(case).tsv \
	arcs_$(case).idx arcs_$(case).tsv arcs_$(case).lib))

$(FINAL_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/arcs_%.lib $(LAYOUT_DIR)/model_%.tsv $(VIEW_CHECK_DIR)/flat_%.tsv \
		scripts/model_insertion.py
	python3 scripts/model_insertion.py $(wordlist 1,3,$^) $@

# VIEW CHECKS
# make -k check-views runs every view check even when one fails. The hand-off SDC is compared with the figures of
# the last sign-off run, which must have timed this layout.
SIGNOFF_REPORT ?= build/signoff/$(LEVEL_NAME)/report.json
VIEW_SPEF ?= $(FINAL_DIR)/$(DESIGN).spef
FLAT_FIGURES := $(foreach case,$(VIEW_CASES),$(VIEW_CHECK_DIR)/flat_$(case).tsv)
MODEL_FIGURES := $(foreach case,$(VIEW_CASES),$(VIEW_CHECK_DIR)/model_$(case).tsv)

.PHONY: check-view-files check-models check-handoff-sdc check-views-faults port-registers check-dropin \
	check-dropin-faults dropin-record dropin-table check-grade-design

check-views: check-view-files check-models check-handoff-sdc check-dropin

check-view-files: views scripts/check_views.tcl
	VIEW_DIR=$(FINAL_DIR) openroad -exit -no_init scripts/check_views.tcl

check-models: $(FLAT_FIGURES) $(MODEL_FIGURES) scripts/check_models.tcl
	tclsh scripts/check_models.tcl $(VIEW_CHECK_DIR) $(VIEW_CASES)

check-handoff-sdc: $(FLAT_FIGURES) scripts/check_handoff_sdc.tcl
	tclsh scripts/check_handoff_sdc.tcl $(SIGNOFF_REPORT) $(VIEW_CHECK_DIR) $(FINAL_DIR) $(FINAL_DIR)/$(DESIGN).def \
		$(VIEW_CASES)

# DROP-IN CHECK
# Either grade must drop into the chip's floorplan and clock tree in place of release 1.1's macro: its abstract must
# match the pin map of record exactly (outline, signal pins, supply pins), and its models' and hand-off SDCs' clock
# insertion the record within 5 ps, the earliest and latest in each model and the mean at each corner.
DROPIN_PINS := constraints/pin_map.tsv
DROPIN_INSERTION := constraints/clock_insertion.tsv
DROPIN_TOLERANCE := 5

# dropin_views(folder[, hand-off SDC names]): the abstract, models and hand-off SDCs of a grade, as the drop-in
# script takes them. The SDCs are named by mode and corner, as since finding E9, unless the second argument names
# them by mode, as release 1.1's are.
dropin_views = --lef $(1)/$(DESIGN).lef \
	$(foreach case,$(VIEW_CASES),--model "$(call mode_of,$(case)) $(call corner_of,$(case))=$(1)/$(DESIGN)_$(case).lib") \
	$(foreach name,$(or $(2),$(VIEW_CASES)),--sdc $(call mode_of,$(name))=$(1)/$(DESIGN)_$(name).sdc) \
	--pins $(DROPIN_PINS) --insertion $(DROPIN_INSERTION)

check-dropin: views scripts/dropin.py $(DROPIN_PINS) $(DROPIN_INSERTION)
	python3 scripts/dropin.py check $(call dropin_views,$(FINAL_DIR)) --tolerance $(DROPIN_TOLERANCE)

# The check must fail on a pin moved by one M4 track and on a model whose latest insertion moved by 11 ps, more than
# the whole window of 5 ps either side, so that the shift leaves it wherever in the window the level lies.
DROPIN_FAULTS_DIR := $(BUILD)/checks/dropin_faults

check-dropin-faults: FAULTS_DIR := $(DROPIN_FAULTS_DIR)
check-dropin-faults: views tests/faults/lef_pin_moved.py tests/faults/model_arc_shifted.py
	rm -rf $(DROPIN_FAULTS_DIR)
	mkdir -p $(DROPIN_FAULTS_DIR)/pin $(DROPIN_FAULTS_DIR)/insertion
	cp $(FINAL_DIR)/$(DESIGN).lef $(FINAL_DIR)/$(DESIGN)_*.lib $(FINAL_DIR)/$(DESIGN)_*.sdc $(DROPIN_FAULTS_DIR)/pin/
	cp $(DROPIN_FAULTS_DIR)/pin/* $(DROPIN_FAULTS_DIR)/insertion/
	python3 tests/faults/lef_pin_moved.py $(FINAL_DIR)/$(DESIGN).lef $(DROPIN_FAULTS_DIR)/pin/$(DESIGN).lef dsp_valid 0.048
	$(call expect_failure,dropin,python3 scripts/dropin.py check $(call dropin_views,$(DROPIN_FAULTS_DIR)/pin))
	grep -o 'pin dsp_valid is .*' $(DROPIN_FAULTS_DIR)/dropin.out
	python3 tests/faults/model_arc_shifted.py $(FINAL_DIR)/$(DESIGN)_func_ss.lib \
		$(DROPIN_FAULTS_DIR)/insertion/$(DESIGN)_func_ss.lib clk max_clock_tree_path 11
	$(call expect_failure,dropin,python3 scripts/dropin.py check $(call dropin_views,$(DROPIN_FAULTS_DIR)/insertion))
	grep -o 'latest insertion of clk at func ss is .*' $(DROPIN_FAULTS_DIR)/dropin.out
	@echo "drop-in faults: the check failed on a moved pin and on a shifted insertion"

# The grade's insertion beside the record's, into the integration notes: make GRADE=900 dropin-table DOC_RUN="run 21"
dropin-table: scripts/dropin.py scripts/doc_block.py
	@test -n "$(DOC_RUN)" || { echo "drop-in table: FAIL (DOC_RUN names no run)"; exit 1; }
	python3 scripts/dropin.py table $(call dropin_views,$(FINAL_DIR)) --run "$(DOC_RUN)" \
		--label "$(GRADE) MHz$(if $(ECO), rev. 1)" --block "grade $(GRADE)$(if $(ECO), $(ECO)) insertion"

# The records were written once, by this target, from release 1.1's committed views. It is not part of any build,
# since a change to them moves the chip's floorplan or clock tree and needs its own reason.
DROPIN_SOURCE := cb784e1
DROPIN_SOURCE_DIR := $(BUILD)/dropin_source

dropin-record: scripts/dropin.py
	rm -rf $(DROPIN_SOURCE_DIR)
	mkdir -p $(DROPIN_SOURCE_DIR)
	for file in $(DESIGN).lef $(foreach case,$(VIEW_CASES),$(DESIGN)_$(case).lib) \
			$(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc); do \
		git show $(DROPIN_SOURCE):views/$$file > $(DROPIN_SOURCE_DIR)/$$file || exit 1; \
	done
	python3 scripts/dropin.py record $(call dropin_views,$(DROPIN_SOURCE_DIR),$(VIEW_MODES)) \
		--source "release 1.1's views of commit $(DROPIN_SOURCE)"

# The 900 MHz grade's design description is generated from design.json and committed, and must be current.
GRADE_900_NS = $(shell GRADE=900 FLOW_HOME=$(FLOW_HOME) tclsh scripts/grade.tcl | sed -n 's/^CLK_PERIOD_NS=//p')

check-grade-design: design.json scripts/grade_design.py
	mkdir -p build
	python3 scripts/grade_design.py design.json $(GRADE_900_NS) build/design_900.json
	cmp build/design_900.json design_900.json \
		|| { echo "check grade-design: FAIL (design_900.json is not what scripts/grade_design.py writes)"; exit 1; }
	@echo "check grade-design: pass (design_900.json is design.json at $(GRADE_900_NS) ns)"

# FUNCTIONAL ECO 1
# The frame statistics registers are a patch on copies of the frozen RTL and bench, in a source folder that both
# grades' ECO levels share. The copies are made again when the patches or the frozen files change.
ECO_SRC := build/eco1/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_ADDED := rtl/frame_stats.sv
ECO_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: eco-src check-eco-design

eco-src: $(ECO_SRC)/patched.sum

# The checksum goes to a scratch file of this shell's own, so that two make calls that find the copies current
# cannot remove each other's. make signoff makes the copies once, before the grades' builds start side by side.
$(ECO_SRC)/patched.sum: $(ECO_PATCHES) $(ECO_FROZEN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_FROZEN) > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else \
		rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && cp -r rtl tb $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || { rm -f $@.$$$$; exit 1; }; done && \
		mv $@.$$$$ $@ && echo "eco source: $(ECO_PATCHES) applied to copies in $(ECO_SRC)"; fi

$(addprefix $(ECO_SRC)/,$(ECO_ADDED) $(ECO_FROZEN)): $(ECO_SRC)/patched.sum ;

# The ECO levels' design descriptions are generated from the grades' and committed, and must be current.
ECO_DESIGNS := design.json:design_eco1.json design_900.json:design_900_eco1.json

check-eco-design: scripts/eco_design.py design.json design_900.json
	mkdir -p build
	for pair in $(ECO_DESIGNS); do \
		python3 scripts/eco_design.py $${pair%%:*} $(ECO_SRC) build/$${pair##*:} $(ECO_ADDED) || exit 1; \
		cmp build/$${pair##*:} $${pair##*:} || { echo "check eco-design: FAIL ($${pair##*:} is not what \
scripts/eco_design.py writes)"; exit 1; }; \
	done
	@echo "check eco-design: pass (the ECO levels' descriptions are their grades' with the patched copies)"

# The frame statistics' unit bench runs on the patched copy of frame_stats.sv, and once on each broken copy.
.PHONY: check-frame-stats check-frame-stats-fault check-frame-stats-verilator check-frame-stats-assertions

check-frame-stats check-frame-stats-fault check-frame-stats-verilator check-frame-stats-assertions:
	@$(MAKE) -C tests/unit/frame_stats --no-print-directory THREADS=$(THREADS) $@

# ECO COMPARISON
# The ECO level beside its grade's base, into the block "LEVEL comparison" of DOC_FILE, from finished builds that it
# never rebuilds: make GRADE=800 ECO=eco1 eco-compare DOC_FILE=runs/NN_name.rst DOC_RUN="run NN"
# A timing run is redone when its level's netlist, SPEF or SDC changes, and make -j2 runs two at once. Sign-off
# reports and idle check logs that do not exist yet are reported missing, but a sign-off report of another level or
# DEF stops the comparison. COMPARE_BUILD_ROOT names another build folder that the block calls build, such as a
# second checkout's.
COMPARE_LEVEL ?= $(BUILD)
COMPARE_BASE ?= $(BASE_BUILD)
COMPARE_DIR ?= $(BUILD)/checks/eco_compare
COMPARE_BLOCK ?= $(LEVEL_NAME) comparison
BASE_SIGNOFF_REPORT ?= build/signoff/$(GRADE_NAME)/report.json
COMPARE_BUILD_ROOT ?=
ECO_PICTURE ?= $(COMPARE_LEVEL)/final/$(DESIGN)_eco.png
COMPARE_LEFS := $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeram_256x64.lef)
compare_folder = $(if $(filter base,$(1)),$(COMPARE_BASE),$(COMPARE_LEVEL))

# Both levels are timed with their hand-off SDCs once both have every mode's and corner's, and with the flow's
# constraints until then. The choice is made once, as make starts, so that views written during a run cannot mix
# the two.
COMPARE_SDCS := $(foreach folder,$(COMPARE_LEVEL) $(COMPARE_BASE),\
	$(foreach case,$(VIEW_CASES),$(folder)/final/$(DESIGN)_$(case).sdc))
COMPARE_HANDOFF := $(if $(filter-out $(wildcard $(COMPARE_SDCS)),$(COMPARE_SDCS)),,yes)
compare_sdc = $(if $(COMPARE_HANDOFF),$(1)/final/$(DESIGN)_$(2).sdc,constraints/$(DESIGN)_$(call mode_of,$(2)).sdc)
compare_inputs = $(addprefix $(1)/final/$(DESIGN).,v spef) \
	$(foreach case,$(VIEW_CASES),$(call compare_sdc,$(1),$(case)))

.PHONY: eco-compare eco-picture

$(COMPARE_DIR)/%/inputs.sum: FORCE
	@test -n "$(ECO)" || { echo "check eco-compare: FAIL (ECO names no level)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(call compare_inputs,$(call compare_folder,$*)) scripts/eco_timing.tcl flow/eco_paths.tcl > $@.new \
		|| { rm -f $@.new; echo "check eco-compare: FAIL (inputs of the $* timing runs are missing)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach side,base level,$(foreach case,$(VIEW_CASES),$(eval $(COMPARE_DIR)/$(side)/$(case).tsv: \
	$(COMPARE_DIR)/$(side)/inputs.sum)))
$(COMPARE_DIR)/%.tsv:
	VIEW_CORNER=$(call corner_of,$(notdir $*)) TIMING_NETLIST=$(call compare_folder,$(*D))/final/$(DESIGN).v \
		TIMING_SPEF=$(call compare_folder,$(*D))/final/$(DESIGN).spef \
		TIMING_SDC=$(call compare_sdc,$(call compare_folder,$(*D)),$(notdir $*)) \
		ECO_PREFIX=$(ECO)_ ECO_REGISTERS='$(ECO_INSTANCE).*' TIMING_OUT=$@ \
		openroad -exit -no_init -threads $(THREADS) scripts/eco_timing.tcl > $(basename $@).log 2>&1 \
		|| { grep -v '^\[\(INFO\|WARNING\)' $(basename $@).log | tail -5; rm -f $@; \
			echo "check eco-compare: FAIL (timing run $* stopped)"; exit 1; }

eco-compare: $(foreach side,base level,$(foreach case,$(VIEW_CASES),$(COMPARE_DIR)/$(side)/$(case).tsv)) \
		scripts/eco_compare.py scripts/doc_block.py
	@test -n "$(DOC_RUN)" || { echo "check eco-compare: FAIL (DOC_RUN names no run)"; exit 1; }
	python3 scripts/eco_compare.py --base-def $(COMPARE_BASE)/final/$(DESIGN).def \
		--def $(COMPARE_LEVEL)/final/$(DESIGN).def --base-chains $(COMPARE_BASE)/final/$(DESIGN).scan_chains.tsv \
		--chains $(COMPARE_LEVEL)/final/$(DESIGN).scan_chains.tsv --base-report $(BASE_SIGNOFF_REPORT) \
		--report $(SIGNOFF_REPORT) --base-power $(COMPARE_BASE)/checks/power/power.log \
		--power $(COMPARE_LEVEL)/checks/power/power.log --base-sta $(COMPARE_DIR)/base --sta $(COMPARE_DIR)/level \
		$(COMPARE_LEFS) --prefix $(ECO)_ --registers $(ECO_INSTANCE). --label $(LEVEL_NAME) \
		--base-label $(GRADE_NAME) --run "$(DOC_RUN)" --document $(DOC_FILE) --block "$(COMPARE_BLOCK)" \
		--out $(COMPARE_DIR)/table.rst $(addprefix --build-root ,$(COMPARE_BUILD_ROOT))

# The comparison must refuse a sign-off report of another DEF. The case's report of ransac_eco1 lists the base's DEF
# under the level's own path, as the ECO level's report lists its [frozen] start.
COMPARE_FAULTS_DIR := $(BUILD)/checks/eco_compare_faults
COMPARE_CASE := $(COMPARE_FAULTS_DIR)/case

.PHONY: check-eco-compare-fault
check-eco-compare-fault: FAULTS_DIR := $(COMPARE_FAULTS_DIR)
check-eco-compare-fault: scripts/eco_compare.py tests/cases/eco_compare/write_case.py
	rm -rf $(COMPARE_FAULTS_DIR)
	mkdir -p $(COMPARE_FAULTS_DIR)
	python3 tests/cases/eco_compare/write_case.py $(COMPARE_CASE)
	printf '.. begin ransac_eco1 comparison\n.. end ransac_eco1 comparison\n' > $(COMPARE_FAULTS_DIR)/record.rst
	$(call expect_failure,eco-compare,python3 scripts/eco_compare.py --base-def $(COMPARE_CASE)/base.def \
		--def $(COMPARE_CASE)/level.def --base-chains $(COMPARE_FAULTS_DIR)/none.tsv \
		--chains $(COMPARE_FAULTS_DIR)/none.tsv --base-report $(COMPARE_FAULTS_DIR)/none.json \
		--report $(COMPARE_CASE)/report.json --base-power $(COMPARE_FAULTS_DIR)/none.log \
		--power $(COMPARE_FAULTS_DIR)/none.log --base-sta $(COMPARE_FAULTS_DIR) --sta $(COMPARE_FAULTS_DIR) \
		--label ransac_eco1 --base-label ransac --run "the broken case" --document $(COMPARE_FAULTS_DIR)/record.rst \
		--block "ransac_eco1 comparison")
	grep -o 'judged build/ransac_eco1/final/ransac.def .* not the compared DEF [^ ]*' \
		$(COMPARE_FAULTS_DIR)/eco-compare.out

# The level's layout with its ECO cells drawn over it, at the width of the README's pictures.
eco-picture: scripts/eco_picture.tcl
	@test -n "$(ECO)" || { echo "eco picture: FAIL (ECO names no level)"; exit 1; }
	@test -f $(COMPARE_LEVEL)/final/$(DESIGN).def \
		|| { echo "eco picture: FAIL (no $(COMPARE_LEVEL)/final/$(DESIGN).def)"; exit 1; }
	mkdir -p $(COMPARE_DIR) $(dir $(ECO_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPARE_LEVEL)/final/$(DESIGN).def PICTURE_FILE=$(ECO_PICTURE) \
		ECO_PREFIX=$(ECO)_ ECO_REGISTERS='$(ECO_INSTANCE).*' PICTURE_TITLE="$(LEVEL_NAME), $(DESIGN).def $$(sha256sum \
		$(COMPARE_LEVEL)/final/$(DESIGN).def | cut -c1-12)" openroad -exit -no_init -threads $(THREADS) \
		scripts/eco_picture.tcl > $(COMPARE_DIR)/picture.log 2>&1 || { tail -5 $(COMPARE_DIR)/picture.log; exit 1; }
	@grep '^eco cells' $(COMPARE_DIR)/picture.log

# Port figures of the final netlist, and of a top that holds the model, under the hand-off SDC at one corner. A run
# that fails leaves no figures, which the checks then report.
FLAT_INPUTS = TIMING_NETLIST=$(FINAL_DIR)/$(DESIGN).v TIMING_SPEF=$(VIEW_SPEF)
MODEL_INPUTS = TIMING_MODEL=$(1) TIMING_LEF=$(FINAL_DIR)/$(DESIGN).lef

$(foreach case,$(VIEW_CASES),$(eval $(VIEW_CHECK_DIR)/flat_$(case).tsv: $(FINAL_DIR)/$(DESIGN).spef \
	$(FINAL_DIR)/$(DESIGN)_$(case).sdc scripts/port_timing.tcl))
$(VIEW_CHECK_DIR)/flat_%.tsv:
	$(call port_timing,$*,$(FLAT_INPUTS),$(FINAL_DIR),$@)
	test -s $@

$(VIEW_CHECK_DIR)/model_%.tsv: views scripts/port_timing.tcl
	$(call port_timing,$*,$(call MODEL_INPUTS,$(FINAL_DIR)/$(DESIGN)_$*.lib),$(FINAL_DIR),$@)

# port_timing(case, inputs, SDC folder, figures)
define port_timing
mkdir -p $(dir $(4))
	VIEW_CORNER=$(call corner_of,$(1)) TIMING_SDC=$(3)/$(DESIGN)_$(1).sdc $(2) TIMING_OUT=$(4) \
		openroad -exit -no_init -threads $(THREADS) scripts/port_timing.tcl > $(basename $(4)).log 2>&1 \
		|| { grep -v '^\[INFO' $(basename $(4)).log | tail -5; rm -f $(4); }
endef

# The checks that one edge of an input port reaches, each with the terms of its port figure, for the diagnosis of a
# model figure: make port-registers PORT=dsp_valid EDGE=rise SIDE=max CASE=func_ss
port-registers: $(FINAL_DIR)/$(DESIGN).spef views scripts/port_registers.tcl
	@VIEW_CORNER=$(call corner_of,$(CASE)) TIMING_SDC=$(FINAL_DIR)/$(DESIGN)_$(CASE).sdc \
		TIMING_NETLIST=$(FINAL_DIR)/$(DESIGN).v TIMING_SPEF=$(FINAL_DIR)/$(DESIGN).spef PORT_NAME='$(PORT)' \
		PORT_EDGE=$(EDGE) PORT_SIDE=$(SIDE) openroad -exit -no_init -threads $(THREADS) scripts/port_registers.tcl \
		> $(VIEW_CHECK_DIR)/port_registers.log 2>&1 || { tail -5 $(VIEW_CHECK_DIR)/port_registers.log; exit 1; }
	@sed -n '/^port registers/,$$p' $(VIEW_CHECK_DIR)/port_registers.log

# VIEW FAULTS
# Each view check runs once on a broken input from tests/faults and must fail with its own line. The real models
# may fail the model check too, so the broken arc must also show among the figures outside the tolerance.
VIEW_FAULTS_DIR := $(BUILD)/checks/views_faults
FAULT_MODELS := $(VIEW_FAULTS_DIR)/models
FAULT_FIGURES := $(FAULT_MODELS)/model_func_ss.tsv
FAULT_SDC := $(VIEW_FAULTS_DIR)/sdc

check-views-faults: FAULTS_DIR := $(VIEW_FAULTS_DIR)
check-views-faults: views $(VIEW_CHECK_DIR)/flat_func_ss.tsv $(LAYOUT_DIR)/arcs_func_ss.tsv
	rm -rf $(VIEW_FAULTS_DIR)
	mkdir -p $(VIEW_FAULTS_DIR)/views $(FAULT_MODELS) $(FAULT_SDC)
	python3 tests/faults/view_arcs_dropped.py $(FINAL_DIR) $(VIEW_FAULTS_DIR)/views $(DESIGN)_shift_ff.lib 'scan_in[3]'
	$(call expect_failure,views,VIEW_DIR=$(VIEW_FAULTS_DIR)/views openroad -exit -no_init scripts/check_views.tcl)
	python3 tests/faults/model_arc_shifted.py $(FINAL_DIR)/$(DESIGN)_func_ss.lib $(FAULT_MODELS)/$(DESIGN)_func_ss.lib \
		dsp_valid setup_rising 25
	cp $(VIEW_CHECK_DIR)/flat_func_ss.tsv $(FAULT_MODELS)
	$(call port_timing,func_ss,$(call MODEL_INPUTS,$(FAULT_MODELS)/$(DESIGN)_func_ss.lib),$(FINAL_DIR),$(FAULT_FIGURES))
	$(call expect_failure,models,tclsh scripts/check_models.tcl $(FAULT_MODELS) func_ss)
	grep '^outside: func_ss dsp_valid setup clk' $(VIEW_FAULTS_DIR)/models.out
	python3 tests/faults/model_arc_shifted.py $(LAYOUT_DIR)/model_func_ss.lib $(FAULT_MODELS)/model_func_ss.lib \
		pose_ready setup_rising 3
	$(call expect_failure,model-arcs,python3 scripts/model_arcs.py apply $(FAULT_MODELS)/model_func_ss.lib \
		$(LAYOUT_DIR)/arcs_func_ss.tsv $(FAULT_MODELS)/arcs_func_ss.lib)
	grep -o 'control pose_ready setup clk rise is [0-9.]* ps' $(VIEW_FAULTS_DIR)/model-arcs.out
	python3 tests/faults/handoff_sdc_unreferenced.py $(FINAL_DIR)/$(DESIGN)_func_ff.sdc $(FAULT_SDC)/$(DESIGN)_func_ff.sdc
	$(call port_timing,func_ff,$(FLAT_INPUTS),$(FAULT_SDC),$(FAULT_SDC)/flat_func_ff.tsv)
	$(call expect_failure,handoff-sdc,tclsh scripts/check_handoff_sdc.tcl $(SIGNOFF_REPORT) $(FAULT_SDC) $(FAULT_SDC) \
		$(FINAL_DIR)/$(DESIGN).def func_ff)
	grep -o 'func ff hold [^,)]*' $(VIEW_FAULTS_DIR)/handoff-sdc.out
	@echo "view faults: every view check failed on its broken input"

# INTEGRATION TABLES
# The pin map, the clock insertion that each model carries and the scan chains, written into the integration notes
# from a finished run's files. DOC_RUN names that run.
integration-tables: scripts/integration_tables.py scripts/doc_block.py
	@test -n "$(DOC_RUN)" || { echo "integration tables: FAIL (DOC_RUN names no run)"; exit 1; }
	python3 scripts/integration_tables.py $(FINAL_DIR)/$(DESIGN).def \
		$(foreach case,$(VIEW_CASES),"$(call mode_of,$(case)) $(shell echo $(call corner_of,$(case)) | tr a-z A-Z)=$(FINAL_DIR)/$(DESIGN)_$(case).lib") \
		--chains $(FINAL_DIR)/$(DESIGN).scan_chains.tsv --run "$(DOC_RUN)"

# VIEWS FOR THE CHIP
# The release's abstract, timing models, hand-off SDCs and scan chain definition are committed in views/, and
# sign-off holds each to the one just built.
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN).scan_chains.def $(notdir $(HANDOFF_SDCS) $(MODELS))

publish-views: views
	mkdir -p $(GRADE_VIEWS)
	cp $(addprefix $(FINAL_DIR)/,$(COMMITTED_VIEWS)) $(GRADE_VIEWS)/

# CHECKS
# An ECO level is not placed in CI, so its early run reads the reference netlist, where no taps are judged.
ifeq ($(ECO),)
early: $(LAYOUT_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def
else
early: $(REFERENCE)
	signoff run $(SIGNOFF_CONFIG) --early $(REFERENCE)
endif

picture: $(FINAL_DIR)/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(FINAL_DIR)/$(DESIGN).png \
		openroad -exit -no_init scripts/picture.tcl

# UNIT MAP
# The placed and the final layout with every cell coloured by its RTL unit, the placed layout's routing congestion,
# and the unit tables. OpenROAD draws the pictures in a session of its own for each layout, on four threads.
UNIT_DIR ?= $(BUILD)/units
UNIT_PLACED ?= $(LAYOUT_DIR)/3_place.def
UNIT_FINAL ?= $(FINAL_DIR)/$(DESIGN).def
UNIT_LEFS := $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeram_256x64.lef)

# unit_map(def, name, congestion picture): draws one layout, and routes it globally when a congestion picture is named.
define unit_map
	THREADS=4 QT_QPA_PLATFORM=offscreen UNIT_DEF=$(1) UNIT_CELLS=$(UNIT_DIR)/$(2)_cells.tsv \
		UNIT_PICTURE=$(UNIT_DIR)/$(2)_units.png UNIT_CONGESTION=$(3) \
		UNIT_TITLE="$(2), $$(basename $(1)) $$(sha256sum $(1) | cut -c1-8)" \
		openroad -exit -no_init -threads 4 scripts/unit_map.tcl > $(UNIT_DIR)/$(2)_map.log 2>&1 \
		|| { tail -20 $(UNIT_DIR)/$(2)_map.log; exit 1; }
endef

.PHONY: unit-map
unit-map: $(LAYOUT_DIR)/3_place.odb $(FINAL_DIR)/$(DESIGN).def scripts/unit_cells.py scripts/unit_map.tcl
	mkdir -p $(UNIT_DIR)
	python3 scripts/unit_cells.py label $(UNIT_LEFS) --layout placed=$(UNIT_PLACED) --layout final=$(UNIT_FINAL) \
		--holdout 0.2 --out $(UNIT_DIR) > $(UNIT_DIR)/label.log || { tail -5 $(UNIT_DIR)/label.log; exit 1; }
	$(call unit_map,$(UNIT_PLACED),placed,$(UNIT_DIR)/placed_congestion.png)
	$(call unit_map,$(UNIT_FINAL),final,)
	python3 scripts/unit_cells.py congestion $(UNIT_LEFS) --layout $(UNIT_PLACED) --cells $(UNIT_DIR)/placed_cells.tsv \
		--heatmap $(UNIT_DIR)/placed_congestion.csv --out $(UNIT_DIR)/congestion.rst
	@grep -h 'unlabelled\|holdout\|same unit' $(UNIT_DIR)/label.log

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	CHECK_DEF=$(LAYOUT_DIR)/3_place.def CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.tsv \
		openroad -exit -no_init scripts/check_floorplan.tcl

ci:
	bash scripts/ci.sh

# Both grades and their ECO levels are built side by side, then signed off one after the other: two sign-offs side
# by side ran out of memory in their routing checks, whose tiles take about 6.5 GB each. For each level, sign-off,
# the own checks, the view checks and their broken inputs all run, so that one failure does not hide another.
# SIGNOFF_FLAGS passes options to sign-off, such as --release.
ECOS := eco1
SIGNOFF_FLAGS ?=

.PHONY: signoff-grade $(addprefix build-,$(GRADES))

signoff: $(addprefix build-,$(GRADES))
	status=0; \
	for grade in $(GRADES); do \
		for eco in "" $(ECOS); do \
			$(MAKE) --no-print-directory GRADE=$$grade ECO=$$eco signoff-grade \
				|| { echo "level $$grade $$eco: make signoff-grade failed"; status=1; }; \
		done; \
	done; \
	exit $$status

$(addprefix build-,$(GRADES)): build-%: eco-src
	$(MAKE) --no-print-directory GRADE=$* final views
	for eco in $(ECOS); do $(MAKE) --no-print-directory GRADE=$* ECO=$$eco final views || exit 1; done

# An ECO level runs the frame statistics' unit bench and its broken copies too.
signoff-grade: final views $(if $(ECO),$(REFERENCE))
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k check-own check-views $(if $(ECO),check-frame-stats) || status=1; \
	$(MAKE) --no-print-directory check-faults $(if $(ECO),check-frame-stats-fault check-frame-stats-assertions) \
		|| status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
