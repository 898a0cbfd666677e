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

.PHONY: model-selftest cases check-cases bench mutants check-floorplan check-floorplan-faults early-check

model-selftest:
	python3 model/clownfish_model.py --selftest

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

mutants:
	signoff run signoff/clownfish.toml --only mutants --out build/signoff/mutants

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
