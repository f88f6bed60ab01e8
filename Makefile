include tools/tools.mk
include tools/bench.mk

DESIGN := viseu_ioa
BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/config.tcl flow/setup.tcl
LAYOUT_INPUTS := $(SETTINGS) $(CONSTRAINTS) flow/reports.tcl

# Items of the floorplan check whose failure is accepted for now.
FLOORPLAN_ALLOW ?=

.PHONY: synth floorplan global-place place clock flow-ci early check-floorplan test-floorplan-check pictures
.PHONY: scan-chains scan-sim test-scan-sim
.PHONY: equiv FORCE
.DELETE_ON_ERROR:

# STAMPS
# A stage is redone when the content of its inputs changes, not their dates. The stamp of a
# stage holds the tool version, the thread count and the sha256 of every input, the stamp of
# the stage before among them, and is replaced only when that content changes.
STAMPS := $(BUILD)/stamps
STAMP_SETTINGS = $(LAYOUT_VERSION)

$(STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@{ { $(STAMP_SETTINGS); echo threads $(THREADS); } | sed 's/^/# /'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

# SYNTHESIS
synth: $(BUILD)/synth/$(DESIGN).v

$(STAMPS)/synth: $(RTL_FILES) tools/synth.tcl flow/config.tcl $(CONSTRAINTS)
$(STAMPS)/synth: private STAMP_SETTINGS = $(SYNTH_VERSION)

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth
	mkdir -p $(@D)
	$(call synthesize,$(@D))

# LAYOUT
floorplan: $(BUILD)/floorplan.odb
global-place: $(BUILD)/global_place.odb
scan-chains: $(BUILD)/scan_chains.odb
place: $(BUILD)/placed.def

$(STAMPS)/floorplan: $(STAMPS)/synth flow/floorplan.tcl flow/power_grid.tcl flow/scan.tcl $(LAYOUT_INPUTS)
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan | $(BUILD)/synth/$(DESIGN).v
	$(call layout_step,floorplan)

$(STAMPS)/global_place: $(STAMPS)/floorplan flow/global_place.tcl $(LAYOUT_INPUTS)
$(BUILD)/global_place.odb: $(STAMPS)/global_place | $(BUILD)/floorplan.odb
	$(call layout_step,global_place)

$(STAMPS)/scan_chains: $(STAMPS)/global_place flow/scan_chains.tcl flow/scan.tcl $(LAYOUT_INPUTS)
$(BUILD)/scan_chains.odb $(BUILD)/reports/scan_chains.txt &: $(STAMPS)/scan_chains | $(BUILD)/global_place.odb
	$(call layout_step,scan_chains)

$(STAMPS)/placed: $(STAMPS)/scan_chains flow/detail_place.tcl $(LAYOUT_INPUTS)
$(BUILD)/placed.odb $(BUILD)/placed.def &: $(STAMPS)/placed | $(BUILD)/scan_chains.odb
	$(call layout_step,detail_place)

$(BUILD)/placed.v: $(STAMPS)/placed flow/write_netlist.tcl | $(BUILD)/placed.odb
	export NETLIST_STAGE=placed NETLIST_FILE=$@; $(call layout_step,write_netlist)

clock: $(BUILD)/clock.odb

$(STAMPS)/clock: $(STAMPS)/placed flow/clock.tcl $(LAYOUT_INPUTS)
$(BUILD)/clock.odb: $(STAMPS)/clock | $(BUILD)/placed.odb
	$(call layout_step,clock)

# ROUTING AND GDS
# The router runs on 8 threads. The memories have no GDS and stay black boxes in the merge.
.PHONY: route gds final
route: $(BUILD)/route.odb
gds: $(BUILD)/final/$(DESIGN).gds
final: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/routed.png

$(STAMPS)/clock: flow/corners.tcl

$(STAMPS)/route: $(STAMPS)/clock flow/route.tcl flow/corners.tcl $(LAYOUT_INPUTS)
$(STAMPS)/route $(BUILD)/route.odb: private THREADS = 8
$(BUILD)/route.odb $(BUILD)/route.def &: $(STAMPS)/route | $(BUILD)/clock.odb
	$(call layout_step,route)

$(STAMPS)/final: $(STAMPS)/route flow/final.tcl flow/corners.tcl $(LAYOUT_INPUTS)
$(BUILD)/final/$(DESIGN).def: $(STAMPS)/final | $(BUILD)/route.odb
	$(call layout_step,final)

PYTHON_EXE ?= python3
GDS_VERSION = $(PYTHON_EXE) -c 'import klayout.db; print("klayout", klayout.db.__version__)'
$(STAMPS)/gds: $(STAMPS)/final flow/gds.py
$(STAMPS)/gds: private STAMP_SETTINGS = $(GDS_VERSION)
$(BUILD)/final/$(DESIGN).gds: $(STAMPS)/gds | $(BUILD)/final/$(DESIGN).def
	FLOW_BUILD=$(BUILD) $(PYTHON_EXE) flow/gds.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

$(BUILD)/final/routed.png: $(STAMPS)/final | $(BUILD)/route.def
	$(call picture,route)
	cp $(BUILD)/route.png $@

pictures: $(BUILD)/placed.def
	$(call picture,floorplan)
	$(call picture,placed)

# EQUIVALENCE
# The netlist of EQUIV_STAGE, synth or a layout stage, against the RTL.
EQUIV_STAGE ?= placed
EQUIV_DIR := $(BUILD)/equiv/$(EQUIV_STAGE)
EQUIV_NETLIST := $(if $(filter synth,$(EQUIV_STAGE)),$(BUILD)/synth/$(DESIGN).v,$(BUILD)/$(EQUIV_STAGE).odb)

equiv: $(EQUIV_DIR)/verdict.txt

$(STAMPS)/equiv_$(EQUIV_STAGE): $(STAMPS)/$(EQUIV_STAGE) $(RTL_FILES) tools/equiv.tcl flow/write_netlist.tcl flow/config.tcl
$(STAMPS)/equiv_$(EQUIV_STAGE): private STAMP_SETTINGS = $(EQUIV_SETTINGS)

# The reference is written from the RTL as it stands, which must be the RTL that was synthesized.
$(EQUIV_DIR)/verdict.txt: $(STAMPS)/equiv_$(EQUIV_STAGE) | $(EQUIV_NETLIST)
	if sha256sum $(RTL_FILES) | grep -vxF -f $(STAMPS)/synth; then echo "the RTL changed after synthesis"; exit 1; fi
	$(call equivalence,$(EQUIV_STAGE),$(@D))

# CHECKS
flow-ci: $(BUILD)/placed.odb $(EQUIV_DIR)/verdict.txt
	$(call layout_step,ci_checks)
	$(call floorplan_check,$(BUILD)/placed.odb,$(FLOORPLAN_ALLOW),,$(BUILD)/reports/floorplan_check.txt) \
		|| { cat $(BUILD)/reports/floorplan_check.txt; exit 1; }
	grep -E '^(PASS|FAIL|ALLOWED)' $(BUILD)/reports/floorplan_check.txt

check-floorplan: $(BUILD)/placed.odb
	$(call floorplan_check,$(BUILD)/placed.odb,$(FLOORPLAN_ALLOW),,$(BUILD)/reports/floorplan_check.txt) \
		|| { cat $(BUILD)/reports/floorplan_check.txt; exit 1; }
	grep -E '^(PASS|FAIL|ALLOWED)' $(BUILD)/reports/floorplan_check.txt

# The check must fail on the bad input, by each of the items that it breaks.
test-floorplan-check: $(BUILD)/placed.odb
	if $(call floorplan_check,$(BUILD)/placed.odb,$(FLOORPLAN_ALLOW),tests/cases/floorplan_faults.tcl,$(BUILD)/reports/floorplan_faults.txt); then \
		echo "floorplan check passed a bad input"; exit 1; fi
	for item in macro_orientation pin_sides routing_layers m7_tracks chains; do \
		grep -q "^FAIL $$item:" $(BUILD)/reports/floorplan_faults.txt || { echo "floorplan check missed $$item"; exit 1; }; done
	echo "floorplan check failed the bad input as expected"

# SCAN
scan-sim: $(BUILD)/placed.v $(BUILD)/reports/scan_chains.txt tests/scan/scan_shift_tb.sv scripts/scan_shift_sim
	$(call scan_shift_sim,$(BUILD)/placed.v,$(BUILD)/reports/scan_chains.txt,$(BUILD)/scan_sim)

# The simulation must fail on a netlist with chain 3 cut, and pass the other chains.
test-scan-sim: $(BUILD)/placed.v $(BUILD)/reports/scan_chains.txt tests/scan/scan_shift_tb.sv scripts/scan_shift_sim
	mkdir -p $(BUILD)/scan_sim_cut
	python3 tests/cases/scan_chain_cut.py $(BUILD)/placed.v $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_sim_cut/placed.v
	if $(call scan_shift_sim,$(BUILD)/scan_sim_cut/placed.v,$(BUILD)/reports/scan_chains.txt,$(BUILD)/scan_sim_cut) \
		> $(BUILD)/scan_sim_cut/result.txt; then \
		cat $(BUILD)/scan_sim_cut/result.txt; echo "scan shift simulation passed a cut chain"; exit 1; fi
	cat $(BUILD)/scan_sim_cut/result.txt
	grep -q "^FAIL chain 3:" $(BUILD)/scan_sim_cut/result.txt || { echo "scan shift simulation missed chain 3"; exit 1; }
	test $$(grep -c "^PASS chain" $(BUILD)/scan_sim_cut/result.txt) -eq 7 || { echo "scan shift simulation failed a chain that is whole"; exit 1; }
	echo "scan shift simulation failed the cut chain as expected"

early: $(BUILD)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

# CONTINUOUS INTEGRATION
# Each step prints CI PASS or CI FAIL with its name; .ci/run counts them.
.PHONY: ci ci-function ci-flow ci-floorplan-check ci-scan ci-early
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

ci_step = if $(2); then echo "CI PASS $(1)"; else echo "CI FAIL $(1)"; exit 1; fi

ci: ci-function ci-flow ci-floorplan-check ci-scan ci-early

ci-function:
	@$(call ci_step,function,signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci-function)

ci-flow:
	@$(call ci_step,flow,$(MAKE) --no-print-directory flow-ci)

ci-floorplan-check: ci-flow
	@$(call ci_step,floorplan-check-fails-bad-input,$(MAKE) --no-print-directory test-floorplan-check)

ci-scan: ci-flow
	@$(call ci_step,scan-shift,$(MAKE) --no-print-directory scan-sim)
	@$(call ci_step,scan-shift-fails-cut-chain,$(MAKE) --no-print-directory test-scan-sim)

ci-early: ci-flow
	@$(call ci_step,early,signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def --out build/signoff/ci-early)

# RECORDS
# A small picture of a stage's DEF for runs/ and the README: make run-picture STAGE=placed OUT=runs/name.png
.PHONY: run-picture
run-picture:
	PICTURE_RESOLUTION=0.2 PICTURE_FILE=$(abspath $(basename $(OUT))) $(call picture,$(STAGE))
