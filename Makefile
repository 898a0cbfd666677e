SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
export NUM_THREADS FLOW_DIR RTL_FILES

OPENROAD := openroad -no_init -exit
YOSYS := yosys

# physical flow, synthesis to detailed placement
# A stage runs again when the content of its inputs changes, not their dates: each stage keeps a hash of
# its scripts, settings, constraints and the previous database, rewritten only when it differs.
FLOW_COMMON := flow/settings.tcl
OPENROAD_COMMON := $(FLOW_COMMON) flow/setup.tcl
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

SYNTH_INPUTS := flow/synth.tcl flow/abc.script $(FLOW_COMMON) $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl $(OPENROAD_COMMON) $(FLOW_DIR)/synth.v
MACROS_INPUTS := flow/macros.tcl $(OPENROAD_COMMON) $(FLOW_DIR)/2_1_floorplan.odb
SCAN_INPUTS := flow/scan.tcl flow/scan_replace.tcl $(OPENROAD_COMMON) $(FLOW_DIR)/2_2_macros.odb
PDN_INPUTS := flow/pdn.tcl $(OPENROAD_COMMON) $(FLOW_DIR)/2_3_scan.odb
PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/2_4_pdn.odb
DETAIL_INPUTS := flow/detail.tcl flow/layout_image.py $(OPENROAD_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/3_place.odb

define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	rm -f $@
	$(1) >$(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

define update_hash
	@mkdir -p $(@D)
	@{ echo "$(NUM_THREADS) $(PDK_ROOT) $(FLOW_HOME)"; sha256sum $(filter-out FORCE,$^); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan macros scan pdn global-place place ci-flow early clean-flow FORCE

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
macros: $(FLOW_DIR)/2_2_macros.odb
scan: $(FLOW_DIR)/2_3_scan.odb
pdn: $(FLOW_DIR)/2_4_pdn.odb
global-place: $(FLOW_DIR)/3_place.odb
place: $(FLOW_DIR)/4_detail.odb
ci-flow: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/synth.inputs: $(SYNTH_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/macros.inputs: $(MACROS_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/scan.inputs: $(SCAN_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/pdn.inputs: $(PDN_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/place.inputs: $(PLACE_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/detail.inputs: $(DETAIL_INPUTS) FORCE
	$(update_hash)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,synth)
	@tail -n 8 $(FLOW_DIR)/reports/synth_summary.txt

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/macros.inputs
	$(call run_stage,$(OPENROAD) flow/macros.tcl,macros)

$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/scan.inputs
	$(call run_stage,$(OPENROAD) flow/scan.tcl,scan)

$(FLOW_DIR)/2_4_pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,pdn)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.inputs
	$(call run_stage,$(OPENROAD) flow/place.tcl,place)
	@cat $(FLOW_DIR)/reports/3_place.txt

$(FLOW_DIR)/4_detail.odb: $(FLOW_DIR)/detail.inputs
	$(call run_stage,$(OPENROAD) flow/detail.tcl,detail)
	@cat $(FLOW_DIR)/reports/4_detail.txt

early: $(FLOW_DIR)/3_place.odb
	@test -f signoff/clownfish.toml || { echo "signoff/clownfish.toml is missing"; exit 1; }
	signoff run signoff/clownfish.toml --early $(FLOW_DIR)/3_place.odb

clean-flow:
	rm -rf $(FLOW_DIR)

# reference model and test cases
CASE_NAMES := $(notdir $(patsubst %/,%,$(sort $(dir $(wildcard tests/cases/*/meta.hex)))))

.PHONY: ci model-selftest order-check cases check-cases bench coverage mutants check-floorplan check-floorplan-faults early-check

model-selftest:
	python3 model/clownfish_model.py --selftest

# order of the candidates on random frames at peak level through the model, on frames of lines that fork once
# and on frames with forks in every column; either exits 1 on a pair out of order
ORDER_PROCESSES ?= $(or $(NUM_THREADS),4)
order-check:
	cd model && python3 order_check.py branching 0 12000 $(ORDER_PROCESSES)
	cd model && python3 order_check.py forks 0 8000 $(ORDER_PROCESSES)

cases: model-selftest
	python3 model/generate_cases.py

# the committed cases must be what the generator writes
check-cases: model-selftest
	rm -rf build/cases-check
	CASES_DIR=build/cases-check python3 model/generate_cases.py >/dev/null
	for name in $(CASE_NAMES); do diff -r -q tests/cases/$$name build/cases-check/$$name || exit 1; done

# sign-off of the sources and the bench
bench:
	signoff run signoff/clownfish.toml --only lock,design,bench --out build/signoff/bench

# line and branch coverage of the bench on the rtl, in CI from rtl freeze on
coverage:
	signoff run signoff/clownfish.toml --only coverage --out build/signoff/coverage

MUTANT_JOBS ?= 8
mutants:
	signoff run signoff/clownfish.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants

# the whole of CI: each step runs, and the last line counts the steps that passed and failed
ci:
	scripts/ci.sh

# floorplan and scan targets on the placed design, and the check's own fault test
check-floorplan: $(FLOW_DIR)/4_detail.odb
	openroad -exit -no_init -db $(FLOW_DIR)/4_detail.odb scripts/check_floorplan.tcl

# the check must name every fault that tests/cases/floorplan_faults.tcl plants in a copy
FAULT_LOG := build/scan/check/floorplan_faults.log
check-floorplan-faults: $(FLOW_DIR)/4_detail.odb
	mkdir -p build/scan/check
	openroad -exit -no_init -db $(FLOW_DIR)/4_detail.odb tests/cases/floorplan_faults.tcl >build/scan/check/plant.log
	openroad -exit -no_init -db build/scan/check/floorplan_faults.odb scripts/check_floorplan.tcl >$(FAULT_LOG); test $$? -eq 1
	grep -q 'miss: pins of u_core.u_frag1.u_macro' $(FAULT_LOG)
	grep -q 'miss: pad u_pad_spi_miso of port spi_miso is on the east edge' $(FAULT_LOG)
	grep -q 'miss: pad u_pad_out_data_0 of port out_data\[0\] is on the south edge' $(FAULT_LOG)
	grep -q 'miss: pad u_pad_out_valid faces the reserved corner' $(FAULT_LOG)
	grep -q 'miss: chain lengths differ' $(FAULT_LOG)
	@echo "floorplan check named every planted fault"

# physical flow, clock trees to gds
TREE_INPUTS := flow/cts.tcl flow/reports.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/4_detail.odb
REPAIR_INPUTS := flow/cts_repair.tcl flow/reports.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/5_1_tree.odb
SHIFT_INPUTS := flow/cts_shift.tcl flow/reports.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/5_2_repair.odb
ROUTE_INPUTS := flow/route.tcl flow/reports.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/5_cts.odb
ECO_BALANCE_INPUTS := flow/eco_balance.tcl flow/eco.tcl flow/extract.tcl flow/reports.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) \
  $(FLOW_DIR)/6_route.odb
ECO_FUNC_INPUTS := flow/eco_func.tcl flow/eco.tcl flow/reports.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/7_0_balance.odb
ECO_SHIFT_INPUTS := flow/eco_shift.tcl flow/eco.tcl flow/reports.tcl $(OPENROAD_COMMON) $(CONSTRAINTS) \
  $(FLOW_DIR)/7_1_eco_func.odb
ECO_TRIM_INPUTS := flow/eco_trim.tcl flow/extract.tcl flow/modes.tcl flow/eco.tcl flow/reports.tcl $(OPENROAD_COMMON) \
  $(CONSTRAINTS) $(FLOW_DIR)/7_2_eco_shift.odb
ECO_MODES_INPUTS := flow/eco_modes.tcl flow/hold_relocate.tcl flow/modes.tcl flow/eco.tcl flow/reports.tcl $(OPENROAD_COMMON) \
  $(CONSTRAINTS) $(FLOW_DIR)/7_3_trim.odb
ECO_ELECTRICAL_INPUTS := flow/eco_electrical.tcl flow/extract.tcl flow/modes.tcl flow/eco.tcl flow/reports.tcl \
  $(OPENROAD_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/7_4_eco_modes.odb
ECO_SETUP_INPUTS := flow/eco_setup.tcl flow/extract.tcl flow/modes.tcl flow/eco.tcl flow/reports.tcl \
  $(OPENROAD_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/7_5_electrical.odb
FINAL_INPUTS := flow/final.tcl flow/reports.tcl flow/layout_image.py $(OPENROAD_COMMON) $(CONSTRAINTS) \
  $(FLOW_DIR)/7_6_setup.odb
GDS_INPUTS := flow/gds.py flow/fill.py $(FLOW_COMMON) $(FLOW_DIR)/final.def

TIMING_INPUTS := flow/timing.tcl flow/reports.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/final.odb
TIMING_RUNS := $(foreach mode,func bist shift capture,$(foreach corner,slow fast,$(mode):$(corner)))

.PHONY: cts route eco final gds timing hold-cells

cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/7_6_setup.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
timing: $(FLOW_DIR)/reports/final_timing_modes.txt

$(FLOW_DIR)/tree.inputs: $(TREE_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/repair.inputs: $(REPAIR_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/shift.inputs: $(SHIFT_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/route.inputs: $(ROUTE_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/eco_balance.inputs: $(ECO_BALANCE_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/eco_func.inputs: $(ECO_FUNC_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/eco_shift.inputs: $(ECO_SHIFT_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/eco_trim.inputs: $(ECO_TRIM_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/eco_modes.inputs: $(ECO_MODES_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/eco_electrical.inputs: $(ECO_ELECTRICAL_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/eco_setup.inputs: $(ECO_SETUP_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/final.inputs: $(FINAL_INPUTS) FORCE
	$(update_hash)
$(FLOW_DIR)/gds.inputs: $(GDS_INPUTS) FORCE
	$(update_hash)

$(FLOW_DIR)/5_1_tree.odb: $(FLOW_DIR)/tree.inputs
	$(call run_stage,$(OPENROAD) flow/cts.tcl,cts)
	@cat $(FLOW_DIR)/reports/5_1_tree_groups.txt

$(FLOW_DIR)/5_2_repair.odb: $(FLOW_DIR)/repair.inputs
	$(call run_stage,$(OPENROAD) flow/cts_repair.tcl,cts_repair)
	@cat $(FLOW_DIR)/reports/5_2_repair_timing.txt

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/shift.inputs
	$(call run_stage,$(OPENROAD) flow/cts_shift.tcl,cts_shift)
	@cat $(FLOW_DIR)/reports/5_3_shift_timing.txt $(FLOW_DIR)/reports/5_cts_cells.txt

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/route.inputs
	$(call run_stage,$(OPENROAD) flow/route.tcl,route)
	@cat $(FLOW_DIR)/reports/6_route_timing.txt $(FLOW_DIR)/reports/6_route_figures.txt

$(FLOW_DIR)/7_0_balance.odb: $(FLOW_DIR)/eco_balance.inputs
	$(call run_stage,EXTRACT_DB=$(FLOW_DIR)/6_route.odb EXTRACT_PREFIX=$(FLOW_DIR)/6_route \
	  $(OPENROAD) flow/extract.tcl,extract_route)
	$(call run_stage,$(OPENROAD) flow/eco_balance.tcl,eco_balance)
	@cat $(FLOW_DIR)/reports/7_0_balance_before_spread.txt $(FLOW_DIR)/reports/7_0_balance_spread.txt \
	  $(FLOW_DIR)/reports/7_0_balance_changes.txt

$(FLOW_DIR)/7_1_eco_func.odb: $(FLOW_DIR)/eco_func.inputs
	$(call run_stage,ECO_SOURCE=7_0_balance ECO_STAGE=7_1_eco_func $(OPENROAD) flow/eco_func.tcl,eco_func)
	@cat $(FLOW_DIR)/reports/7_1_eco_func_timing.txt $(FLOW_DIR)/reports/7_1_eco_func_changes.txt

$(FLOW_DIR)/7_2_eco_shift.odb: $(FLOW_DIR)/eco_shift.inputs
	$(call run_stage,$(OPENROAD) flow/eco_shift.tcl,eco_shift)
	@cat $(FLOW_DIR)/reports/7_2_eco_shift_timing.txt $(FLOW_DIR)/reports/7_2_eco_shift_changes.txt

$(FLOW_DIR)/7_3_trim.odb: $(FLOW_DIR)/eco_trim.inputs
	$(call run_stage,$(OPENROAD) flow/eco_trim.tcl,eco_trim)
	EXTRACT_DB=$(FLOW_DIR)/7_3_trim.odb EXTRACT_PREFIX=$(FLOW_DIR)/7_3_trim $(OPENROAD) flow/extract.tcl \
	  >$(FLOW_DIR)/logs/extract_trim.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/extract_trim.log; exit 1; }
	@cat $(FLOW_DIR)/reports/7_3_trim_before_timing.txt $(FLOW_DIR)/reports/7_3_trim_trim.txt \
	  $(FLOW_DIR)/reports/7_3_trim_changes.txt

$(FLOW_DIR)/7_4_eco_modes.odb: $(FLOW_DIR)/eco_modes.inputs
	$(call run_stage,$(OPENROAD) flow/eco_modes.tcl,eco_modes)
	@cat $(FLOW_DIR)/reports/7_4_eco_modes_before_timing.txt $(FLOW_DIR)/reports/7_4_eco_modes_relocate.txt \
	  $(FLOW_DIR)/reports/7_4_eco_modes_repaired_timing.txt $(FLOW_DIR)/reports/7_4_eco_modes_changes.txt

$(FLOW_DIR)/7_5_electrical.odb: $(FLOW_DIR)/eco_electrical.inputs
	@mkdir -p $(FLOW_DIR)/logs
	rm -f $@
	EXTRACT_DB=$(FLOW_DIR)/7_4_eco_modes.odb EXTRACT_PREFIX=$(FLOW_DIR)/7_4_eco_modes $(OPENROAD) flow/extract.tcl \
	  >$(FLOW_DIR)/logs/extract_modes.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/extract_modes.log; exit 1; }
	$(call run_stage,$(OPENROAD) flow/eco_electrical.tcl,eco_electrical)
	@cat $(FLOW_DIR)/reports/7_5_electrical_before_timing.txt $(FLOW_DIR)/reports/7_5_electrical.txt \
	  $(FLOW_DIR)/reports/7_5_electrical_changes.txt

$(FLOW_DIR)/7_6_setup.odb: $(FLOW_DIR)/eco_setup.inputs
	@mkdir -p $(FLOW_DIR)/logs
	rm -f $@
	EXTRACT_DB=$(FLOW_DIR)/7_5_electrical.odb EXTRACT_PREFIX=$(FLOW_DIR)/7_5_electrical $(OPENROAD) flow/extract.tcl \
	  >$(FLOW_DIR)/logs/extract_electrical.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/extract_electrical.log; exit 1; }
	$(call run_stage,$(OPENROAD) flow/eco_setup.tcl,eco_setup)
	@cat $(FLOW_DIR)/reports/7_6_setup_before_timing.txt $(FLOW_DIR)/reports/7_6_setup_repaired_timing.txt \
	  $(FLOW_DIR)/reports/7_6_setup_changes.txt

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(foreach corner,slow typ fast,$(FLOW_DIR)/final_$(corner).spef) &: \
  $(FLOW_DIR)/final.inputs
	$(call run_stage,$(OPENROAD) flow/final.tcl,final)
	@cat $(FLOW_DIR)/reports/final_timing.txt $(FLOW_DIR)/reports/final_cells.txt

$(FLOW_DIR)/timing.inputs: $(TIMING_INPUTS) FORCE
	$(update_hash)

# each mode at each corner in a session of its own, four at a time, as sign-off times them
$(FLOW_DIR)/reports/final_timing_modes.txt: $(FLOW_DIR)/timing.inputs
	@mkdir -p $(FLOW_DIR)/logs
	rm -f $@
	echo $(TIMING_RUNS) | tr ' ' '\n' | xargs -P 4 -I RUN sh -c 'run=RUN; mode=$${run%:*}; corner=$${run#*:}; \
	  NUM_THREADS=2 TIMING_DB=$(FLOW_DIR)/final.odb TIMING_SPEF_PREFIX=$(FLOW_DIR)/final TIMING_MODE=$$mode \
	  TIMING_CORNER=$$corner TIMING_STAGE=final $(OPENROAD) flow/timing.tcl \
	  >$(FLOW_DIR)/logs/timing_$${mode}_$$corner.log 2>&1 || { echo "timing of $$mode at $$corner failed"; exit 1; }'
	{ head -n 1 $(FLOW_DIR)/reports/final_func_slow.txt; for run in $(TIMING_RUNS); do \
	  tail -n 1 $(FLOW_DIR)/reports/final_$${run%:*}_$${run#*:}.txt; done; } >$@.new
	mv $@.new $@
	@cat $@

# every hold cell by the crossing, mode and corner that need it, each scene in a session of its own
HOLD_DB ?= $(FLOW_DIR)/final.odb
HOLD_SPEF_PREFIX ?= $(FLOW_DIR)/final
HOLD_DIR ?= $(FLOW_DIR)/hold_cells
hold-cells:
	@mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/*
	HOLD_DB=$(HOLD_DB) HOLD_OUT=$(HOLD_DIR)/cells.tsv HOLD_GROUPS=$(HOLD_DIR)/groups.tsv \
	  $(OPENROAD) scripts/hold_cells/cells.tcl >$(HOLD_DIR)/cells.log 2>&1 || { tail -n 20 $(HOLD_DIR)/cells.log; exit 1; }
	echo $(TIMING_RUNS) | tr ' ' '\n' | xargs -P 4 -I RUN sh -c 'run=RUN; mode=$${run%:*}; corner=$${run#*:}; \
	  NUM_THREADS=2 HOLD_DB=$(HOLD_DB) HOLD_SPEF_PREFIX=$(HOLD_SPEF_PREFIX) HOLD_CELLS=$(HOLD_DIR)/cells.tsv \
	  HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_OUT=$(HOLD_DIR)/scene_$${mode}_$$corner.tsv \
	  $(OPENROAD) scripts/hold_cells/scene.tcl >$(HOLD_DIR)/scene_$${mode}_$$corner.log 2>&1 || \
	  { echo "hold cells: $$mode at $$corner failed"; exit 1; }'
	python3 scripts/hold_cells/table.py $(HOLD_DIR)/cells.tsv $(HOLD_DIR)/groups.tsv $(HOLD_DIR)/scene_*.tsv \
	  >$(HOLD_DIR)/table.txt
	@cat $(HOLD_DIR)/table.txt

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.inputs
	$(call run_stage,klayout -n sg13g2 -zz -r flow/gds.py,gds)

# own simulations: scan shift through every chain of a netlist, and reset with four-state values on the rtl
OWN_SIMS := build/own-sims
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,512x16 512x32 512x64,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

SHIFT_ODB ?= $(FLOW_DIR)/4_detail.odb
SHIFT_DIR := $(OWN_SIMS)/shift
SHIFT_FAULT_DIR := $(OWN_SIMS)/shift-fault
NETLIST ?= $(SHIFT_DIR)/netlist.v
CHAIN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.rpt
SHIFT_SEED ?= 1
SHIFT_OPENROAD := openroad -exit -no_init -threads 1
SHIFT_SOURCES := scripts/shift_sim/shift_tb.sv scripts/shift_sim/clock_gate_cell.sv $(OWN_SIMS)/cells.v $(SRAM_MODELS)

SHIFT_VERILATOR := verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --trace-saif --trace-underscore --top-module shift_tb

# the build takes minutes, so it runs again only when its command or the content of its sources changes
define shift_hash
	@mkdir -p $(@D)
	@{ echo "$(SHIFT_VERILATOR)"; sha256sum $(filter-out FORCE,$^); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define shift_build
	@mkdir -p $(@D)
	$(SHIFT_VERILATOR) --Mdir $(@D) -o shift_sim $(SHIFT_SOURCES) $(1) >$(@D)/../build.log 2>&1 \
	  || { tail -n 20 $(@D)/../build.log; exit 1; }
	@touch $@
endef

define shift_trace
	SHIFT_NETLIST=$(1) SHIFT_CHAINS=$(2) SHIFT_CHAIN_REPORT=$(CHAIN_REPORT) $(SHIFT_OPENROAD) scripts/shift_sim/chains.tcl
endef

.PHONY: shift-netlist shift-chains shift-sim shift-sim-fault four-state four-state-fault

shift-netlist: $(SHIFT_DIR)/netlist.v

$(SHIFT_DIR)/netlist.v: $(SHIFT_ODB) scripts/shift_sim/netlist.tcl
	SHIFT_NETLIST=$@ $(SHIFT_OPENROAD) -db $(SHIFT_ODB) scripts/shift_sim/netlist.tcl

# logic of the kit's cells from their liberty, without the clock gate, whose model is the project's own
$(OWN_SIMS)/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(SHIFT_DIR)/sim.inputs: $(NETLIST) $(SHIFT_SOURCES) FORCE
	$(shift_hash)

$(SHIFT_DIR)/obj/shift_sim: $(SHIFT_DIR)/sim.inputs
	$(call shift_build,$(NETLIST))

shift-chains: $(NETLIST)
	@mkdir -p $(SHIFT_DIR)
	$(call shift_trace,$(NETLIST),$(SHIFT_DIR)/chains.hex) >$(SHIFT_DIR)/chains.log 2>&1 || { grep 'shift chains' $(SHIFT_DIR)/chains.log; exit 1; }
	grep -A 9 '^chain ' $(SHIFT_DIR)/chains.txt

# chains are traced ahead of the long build, so that a broken chain stops at once
shift-sim: shift-chains $(SHIFT_DIR)/obj/shift_sim
	$(SHIFT_DIR)/obj/shift_sim +chains=$(SHIFT_DIR)/chains.hex +seed=$(SHIFT_SEED) +activity=$(SHIFT_DIR)/shift.saif \
	  >$(SHIFT_DIR)/run.log 2>&1 || { grep -v '^- ' $(SHIFT_DIR)/run.log | tail -n 60; exit 1; }
	grep -E '^(chain|FIGURE|SHIFT)' $(SHIFT_DIR)/run.log
	grep -q '^SHIFT PASS$$' $(SHIFT_DIR)/run.log
	SHIFT_NETLIST=$(NETLIST) SHIFT_ACTIVITY=$(SHIFT_DIR)/shift.saif $(SHIFT_OPENROAD) scripts/shift_sim/activity.tcl \
	  >$(SHIFT_DIR)/activity.log 2>&1 || { tail -n 5 $(SHIFT_DIR)/activity.log; exit 1; }
	grep 'shift activity' $(SHIFT_DIR)/activity.log

# flop 100 of chain 2 and flop 400 of chain 5 exchange scan inputs: the trace and the simulation must both fail
$(SHIFT_FAULT_DIR)/netlist.v: $(SHIFT_ODB) tests/cases/shift_faults.tcl scripts/shift_sim/netlist.tcl
	@mkdir -p $(@D)
	SHIFT_NETLIST=$@ $(SHIFT_OPENROAD) -db $(SHIFT_ODB) tests/cases/shift_faults.tcl >$(SHIFT_FAULT_DIR)/plant.log

$(SHIFT_FAULT_DIR)/sim.inputs: $(SHIFT_FAULT_DIR)/netlist.v $(SHIFT_SOURCES) FORCE
	$(shift_hash)

$(SHIFT_FAULT_DIR)/obj/shift_sim: $(SHIFT_FAULT_DIR)/sim.inputs
	$(call shift_build,$(SHIFT_FAULT_DIR)/netlist.v)

shift-sim-fault: $(SHIFT_DIR)/netlist.v $(SHIFT_FAULT_DIR)/obj/shift_sim
	$(call shift_trace,$(SHIFT_DIR)/netlist.v,$(SHIFT_FAULT_DIR)/chains.hex) >$(SHIFT_FAULT_DIR)/chains.log 2>&1
	$(call shift_trace,$(SHIFT_FAULT_DIR)/netlist.v,$(SHIFT_FAULT_DIR)/fault_chains.hex) >$(SHIFT_FAULT_DIR)/trace.log 2>&1; test $$? -eq 1
	grep 'shift chains: fault' $(SHIFT_FAULT_DIR)/trace.log
	grep -q 'fault: chain 2 has [0-9]* flops in the netlist' $(SHIFT_FAULT_DIR)/trace.log
	grep -q 'fault: chain 5 has [0-9]* flops in the netlist' $(SHIFT_FAULT_DIR)/trace.log
	$(SHIFT_FAULT_DIR)/obj/shift_sim +chains=$(SHIFT_FAULT_DIR)/chains.hex +seed=$(SHIFT_SEED) >$(SHIFT_FAULT_DIR)/run.log 2>&1; test $$? -ne 0
	grep -E '^chain|SHIFT FAIL' $(SHIFT_FAULT_DIR)/run.log
	test $$(grep -c -E '^chain [25] length .* [1-9][0-9]* wrong;' $(SHIFT_FAULT_DIR)/run.log) -eq 2
	test $$(grep -c -E '^chain [013467] length .* 0 wrong;' $(SHIFT_FAULT_DIR)/run.log) -eq 6
	@echo "shift simulation failed on the two chains whose links were exchanged, and only on them"

FOUR_STATE_DIR := $(OWN_SIMS)/four-state
FOUR_STATE_FAULT_DIR := $(OWN_SIMS)/four-state-fault
ICARUS := iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	$(ICARUS) -o $(FOUR_STATE_DIR)/four_state.vvp scripts/four_state/four_state_tb.sv $(RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS) \
	  >$(FOUR_STATE_DIR)/build.log 2>&1 || { grep -v 'ifnone with an edge' $(FOUR_STATE_DIR)/build.log | tail -n 20; exit 1; }
	vvp -n $(FOUR_STATE_DIR)/four_state.vvp >$(FOUR_STATE_DIR)/run.log 2>&1 || { tail -n 30 $(FOUR_STATE_DIR)/run.log; exit 1; }
	grep -E '^(four-state|FIGURE|FOUR-STATE)' $(FOUR_STATE_DIR)/run.log
	grep -q '^FOUR-STATE PASS$$' $(FOUR_STATE_DIR)/run.log

# a copy of the output formatter whose out_data register has lost its reset must fail
four-state-fault:
	rm -rf $(FOUR_STATE_FAULT_DIR)
	mkdir -p $(FOUR_STATE_FAULT_DIR)/rtl
	cp $(RTL_FILES) $(FOUR_STATE_FAULT_DIR)/rtl/
	sed -i "/^      out_data <= 8'd0;$$/d" $(FOUR_STATE_FAULT_DIR)/rtl/out_formatter.v
	test $$(diff rtl/out_formatter.v $(FOUR_STATE_FAULT_DIR)/rtl/out_formatter.v | grep -c '^<') -eq 1
	$(ICARUS) -o $(FOUR_STATE_FAULT_DIR)/four_state.vvp scripts/four_state/four_state_tb.sv $(addprefix $(FOUR_STATE_FAULT_DIR)/,$(RTL_FILES)) \
	  $(CELL_MODELS) $(SRAM_MODELS) >$(FOUR_STATE_FAULT_DIR)/build.log 2>&1
	vvp -n $(FOUR_STATE_FAULT_DIR)/four_state.vvp >$(FOUR_STATE_FAULT_DIR)/run.log 2>&1; test $$? -ne 0
	grep -m 3 'FOUR-STATE ERROR' $(FOUR_STATE_FAULT_DIR)/run.log
	grep -q 'out_data xxxxxxxx' $(FOUR_STATE_FAULT_DIR)/run.log
	grep -q 'FOUR-STATE FAIL' $(FOUR_STATE_FAULT_DIR)/run.log
	@echo "four-state simulation failed on the register without reset"

# link and merge time of the heaviest known column at each PEAKS on the rtl, against the specification's
# budget. Verilator takes the parameter only on the top module, so each build gets a copy of the chip's
# top whose core instance sets PEAKS and is otherwise unchanged.
COLUMN_DIR := $(OWN_SIMS)/column-budget
COLUMN_FAULT_DIR := $(OWN_SIMS)/column-budget-fault
COLUMN_PEAKS ?= 12 13 14 15 16 17 18
COLUMN_BUDGET ?= 512
COLUMN_JOBS ?= 4
COLUMN_SOURCES := tb/clownfish_tb.sv $(filter-out rtl/clownfish.v,$(RTL_FILES)) scripts/shift_sim/clock_gate_cell.sv \
  $(OWN_SIMS)/cells.v $(SRAM_MODELS)
COLUMN_CASE_SOURCES := model/clownfish_model.py model/scenes.py model/generate_cases.py

# -O0 because the compiler spends minutes on one large function at -Os, and the run takes seconds either way
COLUMN_VERILATOR := verilator --binary --timing -j 1 --threads 1 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module clownfish_tb
COLUMN_MODELS := $(foreach peaks,$(COLUMN_PEAKS),$(COLUMN_DIR)/peaks_$(peaks)/obj/column_sim)
COLUMN_CASE_FILES := $(foreach peaks,$(COLUMN_PEAKS),$(COLUMN_DIR)/peaks_$(peaks)/column_budget/meta.hex)

.PHONY: column-budget column-budget-models column-budget-fault
.PRECIOUS: $(COLUMN_DIR)/peaks_%/clownfish.v $(COLUMN_DIR)/peaks_%/sim.inputs $(COLUMN_DIR)/peaks_%/obj/column_sim \
  $(COLUMN_DIR)/peaks_%/column_budget/meta.hex

$(COLUMN_DIR)/peaks_%/clownfish.v: rtl/clownfish.v
	@mkdir -p $(@D)
	sed 's/^  clownfish_core u_core (/  clownfish_core #(.PEAKS($*)) u_core (/' $< >$@.new
	test $$(diff $< $@.new | grep -c '^> .*#(.PEAKS($*)) u_core') -eq 1
	mv $@.new $@

$(COLUMN_DIR)/peaks_%/sim.inputs: $(COLUMN_DIR)/peaks_%/clownfish.v $(COLUMN_SOURCES) FORCE
	@{ echo "$(COLUMN_VERILATOR)"; sha256sum $(filter-out FORCE,$^); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COLUMN_DIR)/peaks_%/obj/column_sim: $(COLUMN_DIR)/peaks_%/sim.inputs
	@mkdir -p $(@D)
	@echo "verilator: bench at PEAKS $* into $(@D)"
	@$(COLUMN_VERILATOR) --Mdir $(@D) -o column_sim $(COLUMN_DIR)/peaks_$*/clownfish.v $(COLUMN_SOURCES) \
	  >$(@D)/../build.log 2>&1 || { tail -n 20 $(@D)/../build.log; exit 1; }
	@touch $@

$(COLUMN_DIR)/peaks_%/column_budget/meta.hex: $(COLUMN_CASE_SOURCES)
	@mkdir -p $(COLUMN_DIR)/peaks_$*
	CASES_DIR=$(COLUMN_DIR)/peaks_$* python3 model/generate_cases.py --peaks $* >$(COLUMN_DIR)/peaks_$*/case.log

column-budget-models: $(COLUMN_MODELS) $(COLUMN_CASE_FILES)

# the builds are the slow part, so they run COLUMN_JOBS at a time on one core each
column-budget: $(OWN_SIMS)/cells.v
	$(MAKE) --no-print-directory -j $(COLUMN_JOBS) column-budget-models
	COLUMN_DIR=$(COLUMN_DIR) COLUMN_BUDGET=$(COLUMN_BUDGET) scripts/column_budget/measure.sh $(COLUMN_PEAKS)

# at PEAKS 18 a run whose bound is its own figure must pass and one cycle less must fail, and a run whose
# case cannot be loaded must fail for want of a figure
COLUMN_MEASURE := COLUMN_DIR=$(COLUMN_DIR) scripts/column_budget/measure.sh

column-budget-fault: $(COLUMN_DIR)/peaks_18/obj/column_sim $(COLUMN_DIR)/peaks_18/column_budget/meta.hex
	rm -rf $(COLUMN_FAULT_DIR)
	mkdir -p $(COLUMN_FAULT_DIR)/no_case
	COLUMN_BUDGET=65535 COLUMN_OUT=$(COLUMN_FAULT_DIR)/open $(COLUMN_MEASURE) 18 >$(COLUMN_FAULT_DIR)/open.txt \
	  || { cat $(COLUMN_FAULT_DIR)/open.txt; exit 1; }
	cycles=$$(sed -n 's/^column budget: PEAKS 18, \([0-9]*\) core cycles, .*/\1/p' $(COLUMN_FAULT_DIR)/open.txt); \
	  test -n "$$cycles" || exit 1; \
	  COLUMN_BUDGET=$$cycles COLUMN_OUT=$(COLUMN_FAULT_DIR)/figure $(COLUMN_MEASURE) 18 >$(COLUMN_FAULT_DIR)/figure.txt \
	    || { cat $(COLUMN_FAULT_DIR)/figure.txt; exit 1; }; \
	  cat $(COLUMN_FAULT_DIR)/figure.txt; \
	  COLUMN_BUDGET=$$((cycles - 1)) COLUMN_OUT=$(COLUMN_FAULT_DIR)/below $(COLUMN_MEASURE) 18 >$(COLUMN_FAULT_DIR)/below.txt; \
	  test $$? -eq 1 || exit 1; \
	  cat $(COLUMN_FAULT_DIR)/below.txt; \
	  grep -q "^ERROR .*COLUMN_CYCLES_MAX $$cycles is above the budget of $$((cycles - 1))$$" \
	    $(COLUMN_FAULT_DIR)/below/peaks_18.log
	grep -q '^COLUMN BUDGET FAIL at 1 of 1 PEAKS values$$' $(COLUMN_FAULT_DIR)/below.txt
	COLUMN_BUDGET=512 COLUMN_CASES=$(COLUMN_FAULT_DIR)/no_case COLUMN_OUT=$(COLUMN_FAULT_DIR)/no_case $(COLUMN_MEASURE) 18 \
	  >$(COLUMN_FAULT_DIR)/no_case.txt; test $$? -eq 1
	cat $(COLUMN_FAULT_DIR)/no_case.txt
	grep -q '^column budget: PEAKS 18, no figure, budget 512, FAIL' $(COLUMN_FAULT_DIR)/no_case.txt
	@echo "column budget check failed one cycle below the measured figure and on a run without a figure"

# cycles of a column whose move walks the nodes of many ended pieces for the carry, at PEAKS 16: each count
# of pieces in WALK_PIECES is one run, judged against WALK_BUDGET
WALK_DIR := $(OWN_SIMS)/column-walk
WALK_PIECES ?= 10 40 80
WALK_BUDGET ?= 512

.PHONY: column-walk
column-walk: $(OWN_SIMS)/cells.v
	$(MAKE) --no-print-directory $(COLUMN_DIR)/peaks_16/obj/column_sim
	rm -rf $(WALK_DIR)
	for pieces in $(WALK_PIECES); do \
	  mkdir -p $(WALK_DIR)/pieces_$$pieces && \
	  CASES_DIR=$(WALK_DIR)/pieces_$$pieces python3 model/generate_cases.py --walk $$pieces \
	    >$(WALK_DIR)/pieces_$$pieces/case.log || exit 1; \
	done
	failed=0; for pieces in $(WALK_PIECES); do \
	  log=$(WALK_DIR)/pieces_$$pieces.log; \
	  $(COLUMN_DIR)/peaks_16/obj/column_sim +test=column_walk +cases=$(WALK_DIR)/pieces_$$pieces \
	    +budget=$(WALK_BUDGET) >$$log 2>&1; status=$$?; \
	  cycles=$$(sed -n 's/^FIGURE column_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	  if [ $$status -eq 0 ] && [ -n "$$cycles" ] && grep -q '^BENCH PASS$$' $$log; then \
	    echo "column walk: $$pieces pieces, $$cycles core cycles, budget $(WALK_BUDGET), pass"; \
	  else \
	    echo "column walk: $$pieces pieces, $${cycles:-no figure} core cycles, budget $(WALK_BUDGET), FAIL (exit $$status)"; \
	    grep -m 3 -E '^(ERROR|%Error)' $$log; failed=1; \
	  fi; \
	done; test $$failed -eq 0

# shift stagger and group skew on the routed database with the flow's parasitics at each corner
STAGGER_ODB ?= $(FLOW_DIR)/final.odb
STAGGER_SPEF_FAST ?= $(FLOW_DIR)/final_fast.spef
STAGGER_SPEF_SLOW ?= $(FLOW_DIR)/final_slow.spef
export STAGGER_ODB STAGGER_SPEF_FAST STAGGER_SPEF_SLOW
STAGGER_FAULT_DIR := build/stagger/faults

.PHONY: stagger stagger-faults

stagger:
	tclsh scripts/stagger/stagger.tcl

# the last delay step built from buffers must fail on that step, and a clock net missing from the
# parasitics and a missing parasitics file must each fail the run
stagger-faults:
	@mkdir -p $(STAGGER_FAULT_DIR)
	STAGGER_FAULTS=$(STAGGER_FAULT_DIR) openroad -exit -no_init -threads 1 -db $(STAGGER_ODB) tests/cases/stagger_faults.tcl \
	  >$(STAGGER_FAULT_DIR)/plant.log
	grep 'stagger faults' $(STAGGER_FAULT_DIR)/plant.log
	STAGGER_ODB=$(STAGGER_FAULT_DIR)/delay_line.odb STAGGER_OUT=$(STAGGER_FAULT_DIR)/delay_line tclsh scripts/stagger/stagger.tcl \
	  >$(STAGGER_FAULT_DIR)/delay_line.log; test $$? -eq 1
	grep -E '^(FAIL|STAGGER)' $(STAGGER_FAULT_DIR)/delay_line.log
	grep -q '^FAIL step G2 -> G3 at fast_1p32V_m40C' $(STAGGER_FAULT_DIR)/delay_line.log
	! grep -q -E 'session|items judged' $(STAGGER_FAULT_DIR)/delay_line.log
	STAGGER_SPEF_FAST=$(STAGGER_FAULT_DIR)/clock_net_dropped.spef STAGGER_OUT=$(STAGGER_FAULT_DIR)/clock_net \
	  tclsh scripts/stagger/stagger.tcl >$(STAGGER_FAULT_DIR)/clock_net.log; test $$? -eq 1
	grep -E '^(FAIL|STAGGER)' $(STAGGER_FAULT_DIR)/clock_net.log
	grep -q '^FAIL fast_1p32V_m40C shift session: clock nets without parasitics' $(STAGGER_FAULT_DIR)/clock_net.log
	rm -f $(STAGGER_FAULT_DIR)/missing.spef
	STAGGER_SPEF_SLOW=$(STAGGER_FAULT_DIR)/missing.spef STAGGER_OUT=$(STAGGER_FAULT_DIR)/missing \
	  tclsh scripts/stagger/stagger.tcl >$(STAGGER_FAULT_DIR)/missing.log; test $$? -eq 1
	grep -q 'cannot read the parasitics of slow_1p08V_125C' $(STAGGER_FAULT_DIR)/missing.log
	@echo "stagger measurement failed on the short step, the clock net without parasitics and the missing file"

# worst setup and hold slack of each port budget's ports, each mode at each corner in a session of its own
PORTS_DB ?= $(FLOW_DIR)/final.odb
PORTS_SPEF_PREFIX ?= $(FLOW_DIR)/final
PORTS_DIR ?= $(FLOW_DIR)/port_budgets

.PHONY: port-budgets scan-in-cells

port-budgets:
	@mkdir -p $(PORTS_DIR)
	rm -f $(PORTS_DIR)/*
	echo $(TIMING_RUNS) | tr ' ' '\n' | xargs -P 4 -I RUN sh -c 'run=RUN; mode=$${run%:*}; corner=$${run#*:}; \
	  PORTS_DB=$(PORTS_DB) PORTS_SPEF_PREFIX=$(PORTS_SPEF_PREFIX) PORTS_MODE=$$mode PORTS_CORNER=$$corner \
	  PORTS_RESULT=$(PORTS_DIR)/$${mode}_$$corner.txt openroad -no_init -exit -threads 1 scripts/port_budgets/ports.tcl \
	  >$(PORTS_DIR)/$${mode}_$$corner.log 2>&1 || { echo "port budgets: $$mode at $$corner failed"; exit 1; }'
	cat $(addprefix $(PORTS_DIR)/,$(foreach run,$(TIMING_RUNS),$(subst :,_,$(run)).txt)) >$(PORTS_DIR)/table.txt
	@cat $(PORTS_DIR)/table.txt

# cells on each chain's scan-in path in the final database
scan-in-cells:
	SCAN_IN_CHAINS=$(FLOW_DIR)/reports/scan_chains.rpt openroad -no_init -exit -threads 1 -db $(FLOW_DIR)/final.odb \
	  scripts/scan_in_cells.tcl >$(FLOW_DIR)/reports/scan_in_cells.log 2>&1 || { tail -n 3 $(FLOW_DIR)/reports/scan_in_cells.log; exit 1; }
	grep -A 8 '^chain' $(FLOW_DIR)/reports/scan_in_cells.log | tee $(FLOW_DIR)/reports/scan_in_cells.txt

# shift timed under the tester clock alone and under the group clocks, on the routed database at each
# corner in sessions of their own: the same register arrivals, no endpoint kinder, the same stagger report
GROUPS_ODB ?= $(FLOW_DIR)/final.odb
GROUPS_SPEF_PREFIX ?= $(FLOW_DIR)/final
GROUPS_DIR ?= build/clock_groups
GROUPS_RUNS := slow:shift_one_clock slow:shift fast:shift_one_clock fast:shift
GROUPS_FAULT_SDC := tests/cases/shift_groups_zero_latency.sdc

define groups_dump
GROUPS_ODB=$(GROUPS_ODB) GROUPS_SPEF=$(GROUPS_SPEF_PREFIX)_$(1).spef GROUPS_CORNER=$(1) GROUPS_SDC=$(2) \
	  GROUPS_RESULT=$(3).txt openroad -no_init -exit -threads 1 scripts/clock_groups/dump.tcl >$(3).log 2>&1
endef

.PHONY: clock-groups clock-groups-fault

clock-groups:
	@mkdir -p $(GROUPS_DIR)
	rm -rf $(GROUPS_DIR)/*
	echo $(GROUPS_RUNS) | tr ' ' '\n' | xargs -P 4 -I RUN sh -c 'run=RUN; corner=$${run%:*}; sdc=$${run#*:}; \
	  $(call groups_dump,$$corner,constraints/$$sdc.sdc,$(GROUPS_DIR)/$${sdc}_$$corner) || \
	  { echo "clock groups: $$sdc at $$corner failed"; tail -n 5 $(GROUPS_DIR)/$${sdc}_$$corner.log; exit 1; }'
	STAGGER_ODB=$(GROUPS_ODB) STAGGER_SPEF_SLOW=$(GROUPS_SPEF_PREFIX)_slow.spef STAGGER_SPEF_FAST=$(GROUPS_SPEF_PREFIX)_fast.spef \
	  STAGGER_SHIFT_SDC=constraints/shift_one_clock.sdc STAGGER_OUT=$(GROUPS_DIR)/stagger_one_clock \
	  tclsh scripts/stagger/stagger.tcl >$(GROUPS_DIR)/stagger_one_clock.log
	STAGGER_ODB=$(GROUPS_ODB) STAGGER_SPEF_SLOW=$(GROUPS_SPEF_PREFIX)_slow.spef STAGGER_SPEF_FAST=$(GROUPS_SPEF_PREFIX)_fast.spef \
	  STAGGER_SHIFT_SDC=constraints/shift.sdc STAGGER_OUT=$(GROUPS_DIR)/stagger_groups \
	  tclsh scripts/stagger/stagger.tcl >$(GROUPS_DIR)/stagger_groups.log
	{ python3 scripts/clock_groups/compare.py $(GROUPS_DIR)/shift_one_clock_slow.txt $(GROUPS_DIR)/shift_slow.txt && \
	  python3 scripts/clock_groups/compare.py $(GROUPS_DIR)/shift_one_clock_fast.txt $(GROUPS_DIR)/shift_fast.txt && \
	  python3 scripts/clock_groups/compare.py --stagger $(GROUPS_DIR)/stagger_one_clock/stagger.txt \
	    $(GROUPS_DIR)/stagger_groups/stagger.txt; } | tee $(GROUPS_DIR)/compare.txt; test $${PIPESTATUS[0]} -eq 0

# a group clock whose source latency is set to zero must be found kinder than the tester clock
clock-groups-fault:
	@mkdir -p $(GROUPS_DIR)/fault
	$(call groups_dump,slow,constraints/shift_one_clock.sdc,$(GROUPS_DIR)/fault/shift_one_clock_slow)
	$(call groups_dump,slow,$(GROUPS_FAULT_SDC),$(GROUPS_DIR)/fault/zero_latency_slow)
	python3 scripts/clock_groups/compare.py $(GROUPS_DIR)/fault/shift_one_clock_slow.txt \
	  $(GROUPS_DIR)/fault/zero_latency_slow.txt >$(GROUPS_DIR)/fault/compare.txt; test $$? -eq 1
	grep -E 'FAIL|kinder' $(GROUPS_DIR)/fault/compare.txt | tail -n 4
	grep -q 'FAIL, findings by kind: arrival [0-9]*, kinder [0-9]*' $(GROUPS_DIR)/fault/compare.txt
	@echo "clock group comparison failed on the group clock with zero source latency"

# no signal wire or via above Metal5 on the routed database, and the check's own fault test
ROUTING_CHECK_DIR ?= build/routing-check

.PHONY: check-routing-layers check-routing-layers-fault

check-routing-layers: $(FLOW_DIR)/final.odb
	openroad -exit -no_init -threads 1 -db $(FLOW_DIR)/final.odb scripts/check_routing_layers.tcl

# a copy with one signal wire on TopMetal1 must fail, and the check must name that net and layer
check-routing-layers-fault: $(FLOW_DIR)/final.odb
	@mkdir -p $(ROUTING_CHECK_DIR)
	ROUTING_FAULT_DB=$(ROUTING_CHECK_DIR)/routing_layer_fault.odb openroad -exit -no_init -threads 1 \
	  -db $(FLOW_DIR)/final.odb tests/cases/routing_layer_fault.tcl >$(ROUTING_CHECK_DIR)/plant.log
	grep 'routing layer fault' $(ROUTING_CHECK_DIR)/plant.log
	openroad -exit -no_init -threads 1 -db $(ROUTING_CHECK_DIR)/routing_layer_fault.odb scripts/check_routing_layers.tcl \
	  >$(ROUTING_CHECK_DIR)/check.log; test $$? -eq 1
	grep -E '^(routing layers|ROUTING LAYERS)' $(ROUTING_CHECK_DIR)/check.log
	net=$$(sed -n 's/^routing layer fault: net \([^ ]*\) on TopMetal1 .*/\1/p' $(ROUTING_CHECK_DIR)/plant.log); \
	  test -n "$$net" && grep -q -F "routing layers: net $$net wire on TopMetal1 " $(ROUTING_CHECK_DIR)/check.log
	tail -n 1 $(ROUTING_CHECK_DIR)/check.log | grep -q '^ROUTING LAYERS FAIL'
	@echo "routing layer check named the planted TopMetal1 wire"

# TopMetal2 space beside wide lines (TM2.bR) in the streamed die, by the rule's text (scripts/check_wide_space.py)
WIDE_SPACE_DIR ?= build/wide_space
.PHONY: check-wide-space check-wide-space-fault

check-wide-space: $(FLOW_DIR)/final.gds
	@mkdir -p $(WIDE_SPACE_DIR)
	klayout -b -r scripts/check_wide_space.py -rd input=$(FLOW_DIR)/final.gds -rd report=$(WIDE_SPACE_DIR)/final.txt

# the check must fail on the two planted breaks, name both places, and pass the shapes at the rule's edges
check-wide-space-fault:
	@mkdir -p $(WIDE_SPACE_DIR)
	klayout -b -r tests/cases/wide_space_fault.py -rd bad=$(WIDE_SPACE_DIR)/bad.gds -rd good=$(WIDE_SPACE_DIR)/good.gds
	klayout -b -r scripts/check_wide_space.py -rd input=$(WIDE_SPACE_DIR)/bad.gds >$(WIDE_SPACE_DIR)/bad.log; \
	  test $$? -eq 1
	cat $(WIDE_SPACE_DIR)/bad.log
	tail -n 1 $(WIDE_SPACE_DIR)/bad.log | grep -q '^WIDE SPACE FAIL$$'
	grep -q -F 'TM2.bR space 4.000 um over 300.0 um at (150.00, 12.00)' $(WIDE_SPACE_DIR)/bad.log
	grep -q -F 'TM2.bR space 3.000 um over 70.0 um at (518.50, 35.00)' $(WIDE_SPACE_DIR)/bad.log
	test $$(grep -c '^wide space: TM2.bR ' $(WIDE_SPACE_DIR)/bad.log) -eq 2
	klayout -b -r scripts/check_wide_space.py -rd input=$(WIDE_SPACE_DIR)/good.gds >$(WIDE_SPACE_DIR)/good.log
	tail -n 1 $(WIDE_SPACE_DIR)/good.log | grep -q '^WIDE SPACE PASS$$'
	@echo "wide space check failed the two planted breaks and passed the shapes at the rule's edges"

# hand-off views of the routed die, each written by the tool in a session of its own corner or mode
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_SPEF_SLOW ?= $(FLOW_DIR)/final_slow.spef
HANDOFF_SPEF_TYP ?= $(FLOW_DIR)/final_typ.spef
HANDOFF_SPEF_FAST ?= $(FLOW_DIR)/final_fast.spef
HANDOFF_MODES := func bist shift capture
HANDOFF_VIEWS := clownfish.gds clownfish.lef clownfish.v clownfish_physical.v \
  $(foreach corner,slow typ fast,clownfish_$(corner).lib clownfish_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),clownfish_$(mode).sdc)
HANDOFF_OPENROAD := HANDOFF_DB=$(FLOW_DIR)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) openroad -exit -no_init -threads $(NUM_THREADS)

define handoff_session
	$(2) $(HANDOFF_OPENROAD) $(3) >$(HANDOFF_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: handoff

handoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/clownfish.gds
	cp $(HANDOFF_SPEF_SLOW) $(HANDOFF_DIR)/clownfish_slow.spef
	cp $(HANDOFF_SPEF_TYP) $(HANDOFF_DIR)/clownfish_typ.spef
	cp $(HANDOFF_SPEF_FAST) $(HANDOFF_DIR)/clownfish_fast.spef
	$(call handoff_session,layout,,flow/handoff.tcl)
	$(call handoff_session,timing_slow,HANDOFF_CORNER=slow HANDOFF_SPEF=$(HANDOFF_SPEF_SLOW),flow/handoff_timing.tcl)
	$(call handoff_session,timing_typ,HANDOFF_CORNER=typ HANDOFF_SPEF=$(HANDOFF_SPEF_TYP),flow/handoff_timing.tcl)
	$(call handoff_session,timing_fast,HANDOFF_CORNER=fast HANDOFF_SPEF=$(HANDOFF_SPEF_FAST),flow/handoff_timing.tcl)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,sdc_$(mode),HANDOFF_MODE=$(mode),flow/handoff_modes.tcl);)
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view missing or empty"; exit 1; }; done
	@ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# the whole sign-off from a clean checkout, outside CI: flow to gds, both sign-off runs and the own scripts
.PHONY: signoff

signoff:
	scripts/signoff.sh
