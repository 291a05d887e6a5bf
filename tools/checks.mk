# OWN CHECKS (poppy, laypnr)
# Each check ends with "check NAME: pass (...)" or "check NAME: FAIL (...)", and fails with the latter.
# make -k check-own runs every check even when one fails.
CHECKS_DIR := $(BUILD)/checks
FAULTS_DIR := $(CHECKS_DIR)/faults
CHECK_SIM = poppy sim --threads $(THREADS)
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_L.v $(CHECKS_DIR)/cells/asap7_SL.v
SRAM_MODELS := sim/fakeram7_128x64.sv sim/fakeram_256x64.sv
PACKAGE := rtl/ransac_pkg.sv
# The RTL that the checks and their broken copies start from: an ECO level's patched copy, else the design's.
RTL_SOURCE = $(if $(ECO),$(ECO_SRC)/rtl,rtl)
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	$(DESIGN_JSON) 2>/dev/null)

# The routed layout once the flow has made it, else the placed one. Parasitics come from the final extraction.
ifneq ($(wildcard $(FINAL_DIR)/$(DESIGN).def),)
CHECK_DEF := $(FINAL_DIR)/$(DESIGN).def
CHECK_NETLIST := $(FINAL_DIR)/$(DESIGN).v
CHECK_CHAINS := $(FINAL_DIR)/$(DESIGN).scan_chains.tsv
CHECK_SPEF := $(FINAL_DIR)/$(DESIGN).spef
else
CHECK_DEF := $(LAYOUT_DIR)/3_place.def
CHECK_NETLIST := $(LAYOUT_DIR)/3_place.v
CHECK_CHAINS := $(LAYOUT_DIR)/scan_chains.tsv
CHECK_SPEF :=
endif

.PHONY: check-own check-idle check-vt check-cells check-reset-x check-reset-x-rtl check-reset-x-netlist check-scan \
	check-abort check-faults

check-own: check-idle check-vt check-cells check-reset-x check-scan check-abort check-sram-access

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(CHECKS_DIR)/cells

# IDLE POWER
# The idle window starts where the bench says, so a first run finds it and a second records the activity.
# The bench prints the start in ns, and --activity-from counts simulator ticks, which the SAIF's TIMESCALE gives.
POWER_DIR := $(CHECKS_DIR)/power

check-idle: $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_SPEF) $(CELL_MODELS) scripts/idle_power.tcl scripts/power_setup.tcl scripts/saif_pins.py
	@test -n "$(BENCH_FILES)" || { echo "check idle: FAIL ($(DESIGN_JSON) names no bench files)"; exit 1; }
	mkdir -p $(POWER_DIR)
	$(call power_run,idle,+test=idle)
	start_ns=$$(sed -n 's/^idle from \([0-9][0-9.]*\) ns$$/\1/p' $(POWER_DIR)/idle.log); \
	tick=$$(sed -n 's/^(TIMESCALE \([0-9][0-9]*\) *\([munpf]\{0,1\}s\))$$/\1 \2/p' $(POWER_DIR)/idle.saif); \
	test -n "$$start_ns" || { echo "check idle: FAIL (the idle run gave no start time)"; exit 1; }; \
	test -n "$$tick" || { echo "check idle: FAIL (the idle activity gives no time scale)"; exit 1; }; \
	start=$$(echo "$$start_ns $$tick" | awk '{ split("s ms us ns ps fs", units, " "); \
		for (i = 1; i <= 6; i++) if (units[i] == $$3) exponent = 3 * (i - 1); \
		printf "%.0f", $$1 * 10 ^ (exponent - 9) / $$2 }'); \
	echo "idle window from $$start_ns ns, tick $$tick, $$start ticks"; \
	$(call power_run,idle_window,+test=idle --activity-from $$start)
	$(call power_run,workload,+test=workload)
	$(call power_report,$(POWER_DIR)/idle_window_pins.saif,$(POWER_DIR)/power.log)

# power_run(name, options): the bench on the layout's netlist, its activity by cell pin in NAME_pins.saif.
define power_run
$(CHECK_SIM) -nospecify $(PACKAGE) $(BENCH_FILES) $(CHECK_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) --top ransac_tb \
		--activity $(POWER_DIR)/$(1).saif --activity-scope ransac_tb.dut $(2) +period_ns=$(CLK_PERIOD_NS) \
		> $(POWER_DIR)/$(1).log 2>&1 && grep -q '^BENCH PASS$$' $(POWER_DIR)/$(1).log \
		|| { tail -5 $(POWER_DIR)/$(1).log; echo "check idle: FAIL (gate-level run $(1) did not pass)"; exit 1; }; \
	python3 scripts/saif_pins.py $(POWER_DIR)/$(1).saif $(CHECK_DEF) $(POWER_DIR)/$(1)_pins.saif
endef

# power_report(idle activity, log)
define power_report
POWER_FULL_LOAD_MW=$(FULL_LOAD_BUDGET_MW) POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(CHECK_SPEF) POWER_SCOPE=ransac_tb/dut POWER_IDLE=$(1) \
		POWER_WORKLOAD=$(POWER_DIR)/workload_pins.saif laypnr -exit scripts/idle_power.tcl > $(2) 2>&1; \
	status=$$?; grep -E '^(idle|full-load|FIGURE|check) ' $(2) || tail -5 $(2); exit $$status
endef

# VT MIX AND CELL COUNT
check-vt: $(CHECK_DEF) scripts/layout_cells.py
	python3 scripts/layout_cells.py vt $(CHECK_DEF)

check-cells: $(CHECK_DEF) scripts/layout_cells.py
	python3 scripts/layout_cells.py count $(CHECK_DEF) $(PACKAGE)

# FOUR-STATE RESET
RESET_DIR := $(CHECKS_DIR)/reset_x

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: $(RTL_LIST)
	mkdir -p $(RESET_DIR)
	$(call reset_run,rtl,$(RTL) $(SRAM_MODELS) sim/ICGx4_ASAP7_75t_L.sv,$(RESET_DIR)/rtl.log)

check-reset-x-netlist: $(NETLIST) $(CELL_MODELS)
	mkdir -p $(RESET_DIR)
	$(call reset_run,netlist,-nospecify $(NETLIST) $(CELL_MODELS) $(SRAM_MODELS),$(RESET_DIR)/netlist.log)

# reset_run(name, files, log): the reset bench in four states, every register starting unknown.
define reset_run
$(CHECK_SIM) $(2) tests/reset_x/reset_x_tb.sv --top reset_x_tb > $(3) 2>&1; status=$$?; \
	grep -v warning $(3) | tail -8; \
	if [ $$status -ne 0 ]; then echo "check reset-x: FAIL ($(1))"; exit 1; fi; \
	echo "check reset-x: pass ($(1))"
endef

# SCAN SHIFT
# The bench reads the scan DEF, written from the chain table and the layout, not the table itself.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_DEF := $(CHECK_CHAINS:.tsv=.def)

$(LAYOUT_DIR)/scan_chains.def: $(LAYOUT_DIR)/3_place.odb scripts/scan_chains.py
	python3 scripts/scan_chains.py def $(LAYOUT_DIR)/scan_chains.tsv $(LAYOUT_DIR)/3_place.def $@

check-scan: $(CHECK_NETLIST) $(SCAN_DEF) $(CELL_MODELS) scripts/scan_chains.py tests/scan/scan_tb.sv
	$(call scan_run,$(SCAN_DEF),$(SCAN_DIR))

# scan_run(scan DEF, folder)
define scan_run
python3 scripts/scan_chains.py bench $(1) $(CHECK_DEF) $(2) || exit 1; \
	$(CHECK_SIM) -nospecify tests/scan/scan_tb.sv $(2)/scan_probes.sv $(CHECK_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
		--top scan_tb +chains=$(2)/chains.hex +elements=$(2)/elements.hex > $(2)/scan.log 2>&1; status=$$?; \
	grep '^chain [0-9]*: [0-9]* flops' $(2)/scan.log || tail -5 $(2)/scan.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS$$' $(2)/scan.log; then \
		echo "check scan: FAIL (a chain does not shift as $(notdir $(1)) defines it)"; exit 1; \
	fi; \
	echo "check scan: pass ($(CHECK_NETLIST) against $(notdir $(1)))"
endef

# ABORT LATENCY
# The scorer's own bench runs at each end of the lane range and at the plan, with a monitor bound into the scorer.
ABORT_DIR := $(CHECKS_DIR)/abort
SCORER_RTL := ransac_pkg.sv prefix_adder.sv score_mac.sv score_lane.sv outlier_tree.sv score_index_fifo.sv \
	score_ctrl.sv scorer.sv
SCORER_BENCH := tests/unit/scorer/scorer_tb.sv tests/unit/scorer/scorer_bench.c model/score.c -Imodel

check-abort:
	mkdir -p $(ABORT_DIR)
	$(call abort_run,$(RTL_SOURCE),$(ABORT_DIR))

# abort_run(RTL folder, folder)
define abort_run
for lanes in 6 8 10; do \
		log=$(2)/lanes_$$lanes.log; \
		$(CHECK_SIM) $(addprefix $(1)/,$(SCORER_RTL)) $(SCORER_BENCH) scripts/abort_latency.sv -GLANES=$$lanes \
			--top scorer_tb +test=all > $$log 2>&1; \
		echo "simulation exit status $$?" >> $$log; \
		echo "$$lanes lanes"; \
		python3 scripts/check_abort.py $$log || exit 1; \
	done
endef

# FAULTS
# Each check runs once on a broken input from tests/faults and must fail with its own line. The inputs are made
# from the files that check-own leaves.
check-faults: $(CHECK_DEF) $(SCAN_DEF) $(POWER_DIR)/workload_pins.saif $(CELL_MODELS)
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)/scan $(FAULTS_DIR)/abort
	python3 tests/faults/idle_workload_activity.py $(POWER_DIR)/workload_pins.saif $(FAULTS_DIR)/idle.saif
	$(call expect_failure,idle,$(call power_report,$(FAULTS_DIR)/idle.saif,$(FAULTS_DIR)/power.log))
	python3 tests/faults/vt_slvt_swap.py $(CHECK_DEF) $(FAULTS_DIR)/vt.def
	$(call expect_failure,vt,python3 scripts/layout_cells.py vt $(FAULTS_DIR)/vt.def)
	python3 tests/faults/cells_oversized.py $(CHECK_DEF) $(FAULTS_DIR)/cells.def $(FAULTS_DIR)/cells_pkg.sv
	$(call expect_failure,cells,python3 scripts/layout_cells.py count $(FAULTS_DIR)/cells.def $(FAULTS_DIR)/cells_pkg.sv)
	cp -r $(RTL_SOURCE) $(FAULTS_DIR)/reset_x && patch -s -d $(FAULTS_DIR)/reset_x -p2 < tests/faults/reset_x_pose_last.patch
	$(call expect_failure,reset-x,$(call reset_run,rtl,$(patsubst $(RTL_SOURCE)/%,$(FAULTS_DIR)/reset_x/%,$(RTL)) \
		$(SRAM_MODELS) sim/ICGx4_ASAP7_75t_L.sv,$(FAULTS_DIR)/reset_x.log))
	for fault in swap missing stop; do \
		python3 tests/faults/scan_broken_def.py $$fault $(SCAN_DEF) $(FAULTS_DIR)/scan/$$fault.def || exit 1; \
		$(call expect_failure,scan,$(call scan_run,$(FAULTS_DIR)/scan/$$fault.def,$(FAULTS_DIR)/scan/$$fault)); \
	done
	cp -r $(RTL_SOURCE) $(FAULTS_DIR)/abort_rtl && patch -s -d $(FAULTS_DIR)/abort_rtl -p2 < tests/faults/abort_late.patch
	$(call expect_failure,abort,$(call abort_run,$(FAULTS_DIR)/abort_rtl,$(FAULTS_DIR)/abort))
	$(MAKE) --no-print-directory check-faults-sram
	$(MAKE) --no-print-directory check-views-faults
	$(MAKE) --no-print-directory check-dropin-faults
	$(MAKE) --no-print-directory check-invariants-faults
	$(MAKE) --no-print-directory check-ready-bound-fault
	@echo "faults: every check failed on its broken input"

# expect_failure(name, command): the command must fail and print "check NAME: FAIL".
define expect_failure
( $(2) ) > $(FAULTS_DIR)/$(1).out 2>&1; \
	if [ $$? -ne 0 ] && grep -q '^check $(1): FAIL' $(FAULTS_DIR)/$(1).out; then \
		echo "fault $(1): $$(grep '^check $(1): FAIL' $(FAULTS_DIR)/$(1).out | head -1)"; \
	else \
		tail -5 $(FAULTS_DIR)/$(1).out; echo "fault $(1): the check did not fail"; exit 1; \
	fi
endef

# POWER TABLE AND SRAM ACCESSES (laypnr, poppy)
# The tables are made from the files of a finished run and never rebuild them, so they can be renewed after any
# layout and its own power check. DOC_RUN names that run in the document, DOC_FILE the document (the integration
# notes by default, a run record for the other grade), and SRAM_RUN the RTL and bench run.
DOC_RUN ?=
DOC_FILE ?= doc/integration.rst
SRAM_RUN ?=
TABLE_DIR := $(CHECKS_DIR)/power_table
SRAM_DIR := $(CHECKS_DIR)/sram

.PHONY: power-table check-sram-access check-faults-sram

power-table: scripts/power_table.tcl scripts/power_setup.tcl scripts/power_table.py scripts/doc_block.py
	@test -n "$(DOC_RUN)" || { echo "power table: FAIL (DOC_RUN names no run)"; exit 1; }
	mkdir -p $(TABLE_DIR)
	for corner in tt ss; do \
		POWER_DEF=$(FINAL_DIR)/$(DESIGN).def POWER_SPEF=$(FINAL_DIR)/$(DESIGN).spef POWER_SCOPE=ransac_tb/dut \
			POWER_IDLE=$(POWER_DIR)/idle_window_pins.saif POWER_WORKLOAD=$(POWER_DIR)/workload_pins.saif \
			POWER_CORNER=$$corner POWER_OUT=$(TABLE_DIR) laypnr -exit scripts/power_table.tcl \
			> $(TABLE_DIR)/$$corner.log 2>&1 \
			|| { tail -5 $(TABLE_DIR)/$$corner.log; echo "power table: FAIL (the $$corner session stopped)"; exit 1; }; \
	done
	python3 scripts/power_table.py $(TABLE_DIR) $(FINAL_DIR)/$(DESIGN).def $(POWER_DIR)/idle_window_pins.saif \
		$(POWER_DIR)/workload_pins.saif --run "$(DOC_RUN)" --document $(DOC_FILE)

# POWER BY UNIT AND CLASS (laypnr)
# The same layout and activity as the power table, at TT. The session reports each activity twice, the second time
# with every register pin but the clock held, for the clock part of the registers' internal power.
BREAKDOWN_DIR := $(CHECKS_DIR)/power_breakdown

.PHONY: power-breakdown check-faults-power-breakdown

power-breakdown: scripts/power_breakdown.tcl scripts/power_setup.tcl scripts/power_breakdown.py scripts/unit_cells.py scripts/doc_block.py
	@test -n "$(DOC_RUN)" || { echo "check power-breakdown: FAIL (DOC_RUN names no run)"; exit 1; }
	mkdir -p $(BREAKDOWN_DIR)
	$(call power_breakdown,$(POWER_DIR)/workload_pins.saif,$(BREAKDOWN_DIR),$(DOC_FILE),$(DOC_RUN))

# A workload activity cut in half must stop the breakdown, which then writes into a copy of the notes.
BREAKDOWN_FAULT := $(FAULTS_DIR)/power_breakdown

check-faults-power-breakdown: $(POWER_DIR)/workload_pins.saif
	rm -rf $(BREAKDOWN_FAULT)
	mkdir -p $(BREAKDOWN_FAULT)
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $(BREAKDOWN_FAULT)/workload_pins.saif
	cp doc/integration.rst $(BREAKDOWN_FAULT)/integration.rst
	$(call expect_failure,power-breakdown,$(breakdown_fault_run))

define breakdown_fault_run
$(call power_breakdown,$(BREAKDOWN_FAULT)/workload_pins.saif,$(BREAKDOWN_FAULT),$(BREAKDOWN_FAULT)/integration.rst,fault)
endef

# power_breakdown(workload activity, folder, document, run)
define power_breakdown
POWER_DEF=$(FINAL_DIR)/$(DESIGN).def POWER_SPEF=$(FINAL_DIR)/$(DESIGN).spef POWER_SCOPE=ransac_tb/dut \
		POWER_IDLE=$(POWER_DIR)/idle_window_pins.saif POWER_WORKLOAD=$(1) POWER_OUT=$(2) \
		laypnr -exit scripts/power_breakdown.tcl > $(2)/session.log 2>&1 \
		|| { tail -5 $(2)/session.log; echo "check power-breakdown: FAIL (the session stopped)"; exit 1; }; \
	grep '^power ' $(2)/session.log; \
	python3 scripts/power_breakdown.py $(2) $(FINAL_DIR)/$(DESIGN).def $(POWER_DIR)/idle_window_pins.saif $(1) \
		$(UNIT_LEFS) --run "$(4)" --document $(3)
endef

# The RTL workload run with the access monitor bound in. The monitor only reads, so the bench's log is that of
# the plain run.
check-sram-access: $(RTL_LIST) sim/sram_access_monitor.sv scripts/sram_accesses.py
	mkdir -p $(SRAM_DIR)
	$(call sram_run,$(RTL),$(SRAM_DIR))
	python3 scripts/sram_accesses.py $(SRAM_DIR)/counts.txt $(SRAM_DIR)/workload.log \
		$(if $(SRAM_RUN),--run "$(SRAM_RUN)" --document doc/integration.rst)

# sram_run(RTL files, folder)
define sram_run
$(CHECK_SIM) $(1) $(SRAM_MODELS) sim/ICGx4_ASAP7_75t_L.sv $(BENCH_FILES) sim/sram_access_monitor.sv \
		--top ransac_tb +test=workload +sram_counts=$(2)/counts.txt > $(2)/workload.log 2>&1 \
		|| { tail -5 $(2)/workload.log; echo "check sram-access: FAIL (the workload run did not pass)"; exit 1; }
endef

# To go into check-faults, whose first line clears FAULTS_DIR.
SRAM_FAULT_RTL = $(patsubst $(RTL_SOURCE)/%,$(FAULTS_DIR)/sram_rtl/%,$(RTL))

check-faults-sram:
	rm -rf $(FAULTS_DIR)/sram $(FAULTS_DIR)/sram_rtl
	mkdir -p $(FAULTS_DIR)/sram
	cp -r $(RTL_SOURCE) $(FAULTS_DIR)/sram_rtl && patch -s -d $(FAULTS_DIR)/sram_rtl -p2 < tests/faults/bank_column_read.patch
	$(call expect_failure,sram-access,$(sram_fault_run))

define sram_fault_run
$(call sram_run,$(SRAM_FAULT_RTL),$(FAULTS_DIR)/sram) \
		&& python3 scripts/sram_accesses.py $(FAULTS_DIR)/sram/counts.txt $(FAULTS_DIR)/sram/workload.log
endef

# INVARIANT ASSERTIONS
# The RTL asserts the invariant that each surviving control mutant's reason rests on, in every simulation. Each
# assertion must fail once on a broken RTL from tests/faults, in the bench named with it.
SOLVER_RTL := prefix_adder.sv fp_leading_zeros.sv fp_product_tree.sv fp_fma.sv solver_seed.sv solver_q14.sv \
	solver_bound.sv solver_threads.sv solver.sv
SOLVER_BENCH := tests/unit/solver/solver_tb.sv tests/unit/solver/solver_dpi.c model/solver.c model/fp32.c \
	model/fivept.c -Imodel +random=300

invariant_bench_scorer = $(CHECK_SIM) $(addprefix $(1)/,$(SCORER_RTL)) $(SCORER_BENCH) -GLANES=8 --top scorer_tb +test=all
invariant_bench_solver = $(CHECK_SIM) $(addprefix $(1)/,$(SOLVER_RTL)) $(SOLVER_BENCH) --top solver_tb
invariant_bench_top = $(CHECK_SIM) $(patsubst $(RTL_SOURCE)/%,$(1)/%,$(RTL)) $(SRAM_MODELS) sim/ICGx4_ASAP7_75t_L.sv \
	$(BENCH_FILES) --top ransac_tb +test=workload

.PHONY: check-invariants-faults

check-invariants-faults:
	mkdir -p $(FAULTS_DIR)
	$(call invariant_fault,90,scorer,older candidate buffer not released within 17 cycles of the next post)
	$(call invariant_fault,90,solver,candidate buffer wanted within 17 cycles of a post)
	$(call invariant_fault,92,top,index FIFO not empty at a flush)
	$(call invariant_fault,94,solver,operand register read before its own fetch wrote it)
	$(call invariant_fault,109,scorer,final pass closed before every flag of its candidate was counted)
	@echo "invariant faults: every assertion failed on its broken RTL"

# invariant_fault(mutant, bench, message): the bench on the broken RTL must fail with the assertion's message.
define invariant_fault
dir=$(FAULTS_DIR)/invariant_$(1)_$(2); rm -rf $$dir; cp -r $(RTL_SOURCE) $$dir; \
	patch -s -d $$dir -p2 < tests/faults/invariant_$(1).patch || exit 1; \
	$(call invariant_bench_$(2),$$dir) > $$dir.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $$dir.log; then \
		echo "fault invariant $(1): $(3) ($(2) bench)"; \
	else \
		tail -5 $$dir.log; echo "fault invariant $(1): the assertion did not fail in the $(2) bench"; exit 1; \
	fi
endef

# DSP READY BOUND
# The DSP source's bound on dsp_ready's low runs in the first samples of a RUN must fail once on a broken RTL: the
# small run, in two states as sign-off runs the bench, on the solver whose flush leaves its fetch slot valid.
.PHONY: check-ready-bound-fault

check-ready-bound-fault:
	mkdir -p $(FAULTS_DIR)
	dir=$(FAULTS_DIR)/ready_low_94; rm -rf $$dir; cp -r $(RTL_SOURCE) $$dir; \
		patch -s -d $$dir -p2 < tests/faults/ready_low_94.patch || exit 1; \
		$(CHECK_SIM) --two-state=0 --two-state-module ransac $(patsubst $(RTL_SOURCE)/%,$$dir/%,$(RTL)) $(SRAM_MODELS) \
			sim/ICGx4_ASAP7_75t_L.sv $(BENCH_FILES) --top ransac_tb +test=small > $$dir.log 2>&1; \
		if grep -q '^BENCH FAIL' $$dir.log && grep -q 'dsp_ready low for more than 7 cycles' $$dir.log; then \
			echo "fault ready-bound: $$(grep -m1 -o 'dsp_ready low for more than 7 cycles.*' $$dir.log)"; \
		else \
			tail -5 $$dir.log; echo "fault ready-bound: the bench did not fail on the bound"; exit 1; \
		fi

# MODEL WRITER CASE (laypnr)
# The small case behind scripts/model_arcs.tcl: where the timer's worst path from an input crosses a cell's arc from
# one output pin to another, the model's setup arc falls short of it (tools/README.rst).
.PHONY: model-writer-case
MODEL_CASE_DIR := $(CHECKS_DIR)/model_writer

model-writer-case: tools/model_writer_case.tcl tests/cases/model_writer/fa_case.v tests/cases/model_writer/fa_case.sdc
	mkdir -p $(MODEL_CASE_DIR)
	MODEL_CASE_DIR=$(MODEL_CASE_DIR) laypnr -exit tools/model_writer_case.tcl > $(MODEL_CASE_DIR)/case.log 2>&1 \
		|| { tail -20 $(MODEL_CASE_DIR)/case.log; exit 1; }
	grep '^model writer case' $(MODEL_CASE_DIR)/case.log
