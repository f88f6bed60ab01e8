include tools/tools.mk

DESIGN := viseu_ioa
BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/config.tcl flow/setup.tcl

# Items of the floorplan check that may fail for now: the chains, until scan is inserted.
FLOORPLAN_ALLOW ?= chains

.PHONY: synth floorplan global-place place clock flow-ci early check-floorplan test-floorplan-check pictures

# SYNTHESIS
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) tools/synth.tcl $(SETTINGS) $(CONSTRAINTS)
	mkdir -p $(@D)
	$(call synthesize,$(@D))

# LAYOUT
floorplan: $(BUILD)/floorplan.odb
global-place: $(BUILD)/global_place.odb
place: $(BUILD)/placed.def

$(BUILD)/floorplan.odb: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl flow/power_grid.tcl $(SETTINGS) $(CONSTRAINTS)
	$(call layout_step,floorplan)

$(BUILD)/global_place.odb: $(BUILD)/floorplan.odb flow/global_place.tcl flow/reports.tcl
	$(call layout_step,global_place)

$(BUILD)/placed.odb $(BUILD)/placed.def: $(BUILD)/global_place.odb flow/detail_place.tcl flow/reports.tcl
	$(call layout_step,detail_place)

clock: $(BUILD)/clock.odb

$(BUILD)/clock.odb: $(BUILD)/placed.odb flow/clock.tcl flow/reports.tcl
	$(call layout_step,clock)

pictures: $(BUILD)/placed.def
	$(call picture,floorplan)
	$(call picture,placed)

# CHECKS
flow-ci: $(BUILD)/placed.odb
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
	for item in macro_orientation pin_sides routing_layers m7_tracks; do \
		grep -q "^FAIL $$item:" $(BUILD)/reports/floorplan_faults.txt || { echo "floorplan check missed $$item"; exit 1; }; done
	echo "floorplan check failed the bad input as expected"

early: $(BUILD)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def
