# SIMULATION (poppy)
# simulate(top, files, plusargs): compiles and runs a unit bench at once, in four states
SEED ?= 1
SIM_THREADS ?= 4
simulate = poppy sim --threads $(SIM_THREADS) --seed $(SEED) --top $(1) $(2) $(3)

# SYNTHESIS (gatesyn)
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = SYNTH_DIR=$(SYNTH_DIR) RTL_LIST=$(RTL_LIST) TOP=$(DESIGN) SDC=$(FUNC_SDC) \
	gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# synthesize_fragment(folder, module): the synthesis of a functional ECO, which keeps one module whole
synthesize_fragment = SYNTH_DIR=$(1) RTL_LIST=$(RTL_LIST) TOP=$(DESIGN) SDC=$(FUNC_SDC) SYNTH_KEEP=$(2) \
	gatesyn $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# LAYOUT (laypnr)
# Each stage is one session. The log keeps the whole run, and a failing stage shows its end. The hooks add the
# options that only laypnr has.
export LAYOUT_HOOKS := tools/laypnr_hooks.tcl
FLOW_COMMON += $(LAYOUT_HOOKS)

# The timing model's session reads hooks of its own, so that they leave the layout stages alone.
export VIEW_HOOKS := tools/laypnr_views.tcl

define run_layout
	mkdir -p $(LAYOUT_DIR)
	laypnr -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1)$(2).log 2>&1 \
		|| { grep -v '^read ' $(LAYOUT_DIR)/$(1)$(2).log | tail -30; exit 1; }
endef

# CLOCK TREE MEASURE (laypnr)
# Insertion delay and skew of the final layout, one session a corner, so that each corner has its own figures.
CLOCK_DB ?= $(FINAL_DIR)/$(DESIGN).odb
CLOCK_SPEF ?= $(FINAL_DIR)/$(DESIGN).spef

clock-report: $(FINAL_DIR)/$(DESIGN).def scripts/clock_report.tcl
	@for corner in ss ff; do \
		report=$(FINAL_DIR)/clock_$$corner.rpt; \
		CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) VIEW_CORNER=$$corner \
			laypnr -exit scripts/clock_report.tcl > $$report 2>&1 || { tail -20 $$report; exit 1; }; \
		sed -n '/^clock /,$$p' $$report; \
	done

# EQUIVALENCE (gatesyn ref, eqcheck)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder with the
# inputs one level down. The scan outputs are taken off both sides and the scan enable is held low. The reference
# holds x where the RTL reads past the end of an array (its findings list them), and such an x may take any value
# in the netlist, as in synthesis.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*)))) \
	$(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram_256x64.lib
EQUIV_NETLIST ?= $(LAYOUT_DIR)/3_place_functional.v
EQUIV_DIR ?= $(BUILD)/equiv

comma := ,
empty :=
space := $(empty) $(empty)

equiv: $(LAYOUT_DIR)/3_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(shell cat $(RTL_LIST)) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(DESIGN)'" \
		"verilog_design2_top: '$(DESIGN)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: ['clk', 'ring_clk']" \
		"constants: {scan_en: 0}" \
		"control_rule: off" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1200" \
		> $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > log.txt 2>&1 \
		|| { tail -5 log.txt; echo 'equivalence: not proved'; exit 1; }
	grep -h 'Verdict' $(EQUIV_DIR)/log.txt
	@echo 'equivalence: proved'

# LAYOUT REPORTS (laypnr)
# Hold buffers of the final layout by the endpoints they serve, and each endpoint's hold slack at both corners with
# and without them, each on its own extraction. The scan enable's buffer tree and its worst arrivals in shift.
REPORT_DIR := $(BUILD)/reports

HOLD_DIR := $(REPORT_DIR)/hold

# census_step(step, database, parasitics)
define census_step
CENSUS_STEP=$(1) CENSUS_ODB=$(2) CENSUS_SPEF=$(3) CENSUS_DIR=$(HOLD_DIR) CENSUS_ACTIVITY=$(POWER_DIR)/workload_pins.saif \
		laypnr -exit scripts/hold_census.tcl > $(HOLD_DIR)/$(1).log 2>&1 \
		|| { grep -v '^read ' $(HOLD_DIR)/$(1).log | tail -20; echo "hold census: FAIL (step $(1))"; exit 1; }
endef

# The layout without hold buffers is routed and extracted in the census's own folder. Power needs the workload's
# activity on the final netlist, so it must be newer than the final DEF.
hold-census: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).spef scripts/hold_census.tcl scripts/hold_census.py \
		scripts/extract.tcl
	test $(POWER_DIR)/workload_pins.saif -nt $(FINAL_DIR)/$(DESIGN).def \
		|| { echo "hold census: FAIL (no workload activity newer than the final DEF, run make check-idle)"; exit 1; }
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)
	$(call census_step,with,$(FINAL_DIR)/$(DESIGN).odb,$(FINAL_DIR)/$(DESIGN).spef)
	EXTRACT_DEF=$(HOLD_DIR)/without.def EXTRACT_SPEF=$(HOLD_DIR)/without.spef openroad -exit -no_init \
		-threads $(THREADS) scripts/extract.tcl > $(HOLD_DIR)/extract.log 2>&1 \
		|| { tail -20 $(HOLD_DIR)/extract.log; echo "hold census: FAIL (extraction without buffers)"; exit 1; }
	$(call census_step,without,$(HOLD_DIR)/without.odb,$(HOLD_DIR)/without.spef)
	VIEW_CORNER=tt $(call census_step,power,$(FINAL_DIR)/$(DESIGN).odb,$(FINAL_DIR)/$(DESIGN).spef)
	python3 scripts/hold_census.py $(HOLD_DIR) 5 > $(HOLD_DIR)/census.txt; status=$$?; cat $(HOLD_DIR)/census.txt; \
		exit $$status

scan-enable-report: $(FINAL_DIR)/$(DESIGN).def scripts/scan_enable_report.tcl
	mkdir -p $(REPORT_DIR)
	REPORT_ODB=$(FINAL_DIR)/$(DESIGN).odb REPORT_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
		laypnr -exit scripts/scan_enable_report.tcl > $(REPORT_DIR)/scan_enable.log 2>&1 \
		|| { tail -20 $(REPORT_DIR)/scan_enable.log; exit 1; }
	grep '^scan_en' $(REPORT_DIR)/scan_enable.log

# SETUP PATHS BY CLASS (laypnr)
# The worst setup path of each class (lane MACs, solver, SRAM reads, broadcast, abort, outlier count, clock gate
# enables, ports) at a stage: make path-classes STAGE=3_place, 4_cts or 5_route.
STAGE ?= 4_cts
CLASS_DIR := $(REPORT_DIR)/classes

.PHONY: path-classes
path-classes: $(LAYOUT_DIR)/$(STAGE).odb scripts/path_classes.tcl scripts/path_classes.py scripts/path_summary.py
	mkdir -p $(CLASS_DIR)
	CLASS_ODB=$< CLASS_REPORT=$(CLASS_DIR)/$(STAGE).rpt laypnr -exit scripts/path_classes.tcl \
		> $(CLASS_DIR)/$(STAGE).log 2>&1 || { grep -v '^read ' $(CLASS_DIR)/$(STAGE).log | tail -20; exit 1; }
	python3 scripts/path_classes.py $(CLASS_DIR)/$(STAGE).rpt "$(GRADE_NAME) $(STAGE)" | tee $(CLASS_DIR)/$(STAGE).tsv
