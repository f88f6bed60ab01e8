# SPEED GRADE
# make builds the 1 GHz grade (release 3.1) in build/flow, and make GRADE=800 builds the
# 800 MHz grade (release 2.2) in build/flow-800, from the same RTL, flow and outline. The
# constraints take the core period from CORE_PERIOD, and each grade has its own sign-off
# configuration.
GRADE ?= 1000
CORE_PERIOD_1000 := 1000
CORE_PERIOD_800 := 1250
export CORE_PERIOD := $(CORE_PERIOD_$(GRADE))
ifeq ($(CORE_PERIOD),)
$(error GRADE is $(GRADE), not 1000 or 800)
endif
SIGNOFF_NAME_1000 := viseu_ioa
SIGNOFF_NAME_800 := viseu_ioa_800
SIGNOFF_NAME := $(SIGNOFF_NAME_$(GRADE))
BUILD_1000 := build/flow
BUILD_800 := build/flow-800
HANDOFF_1000 := handoff
HANDOFF_800 := handoff/800mhz

include tools/tools.mk
include tools/bench.mk
include tests/power/power.mk
include formal/model.mk

# The bench's include brings targets of its own, so the default goal is named. It builds
# the grade that GRADE names. Earlier releases are rebuilt at their own commits (EARLIER
# RELEASES).
.DEFAULT_GOAL := all
DESIGN := viseu_ioa
BUILD ?= $(BUILD_$(GRADE))

all: final views scan-sim clock-report latency $(BUILD)/design.json
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/config.tcl flow/setup.tcl
LAYOUT_INPUTS := $(SETTINGS) $(CONSTRAINTS) flow/reports.tcl

# Items of the floorplan check whose failure is accepted for now.
FLOORPLAN_ALLOW ?=

.PHONY: synth floorplan global-place place clock flow-ci early check-floorplan test-floorplan-check pictures
.PHONY: scan-chains scan-sim test-scan-sim
.PHONY: equiv FORCE
.PHONY: all views signoff
.DELETE_ON_ERROR:

# STAMPS
# A stage is redone when the content of its inputs changes, not their dates. The stamp of a
# stage holds the tool version, the thread count and the sha256 of every input, the stamp of
# the stage before among them, and is replaced only when that content changes.
STAMPS := $(BUILD)/stamps
STAMP_SETTINGS = $(LAYOUT_VERSION)

$(STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@{ { $(STAMP_SETTINGS); echo threads $(THREADS); echo core period $(CORE_PERIOD); } | sed 's/^/# /'; \
		sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

# DESIGN DESCRIPTION OF THE GRADE
# design.json gives the 1 GHz grade's core period. Sign-off of another grade reads a copy
# with its own period, written into its build folder.
$(BUILD)/design.json: design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		[clock.update(period_ns=$(CORE_PERIOD) / 1000, target_ns=$(CORE_PERIOD) / 1000) for clock in design["clocks"] if clock["port"] == "core_clk"]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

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

# ROUTING, ECO AND GDS
# The router runs on 8 threads, in the ECO stage too. The memories have no GDS and stay
# black boxes in the merge.
.PHONY: route eco gds final
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
gds: $(BUILD)/final/$(DESIGN).gds
final: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/routed.png

$(STAMPS)/clock: flow/corners.tcl

$(STAMPS)/route: $(STAMPS)/clock flow/route.tcl flow/corners.tcl $(LAYOUT_INPUTS)
$(STAMPS)/route $(BUILD)/route.odb: private THREADS = 8
$(BUILD)/route.odb $(BUILD)/route.def &: $(STAMPS)/route | $(BUILD)/clock.odb
	$(call layout_step,route)

$(STAMPS)/eco: $(STAMPS)/route flow/eco.tcl flow/corners.tcl $(LAYOUT_INPUTS)
$(STAMPS)/eco $(BUILD)/eco.odb: private THREADS = 8
$(BUILD)/eco.odb $(BUILD)/eco.def &: $(STAMPS)/eco | $(BUILD)/route.odb
	$(call layout_step,eco)

$(STAMPS)/final: $(STAMPS)/eco flow/final.tcl flow/corners.tcl $(LAYOUT_INPUTS)
$(BUILD)/final/$(DESIGN).def: $(STAMPS)/final | $(BUILD)/eco.odb
	$(call layout_step,final)

PYTHON_EXE ?= python3
GDS_VERSION = $(PYTHON_EXE) -c 'import klayout.db; print("klayout", klayout.db.__version__)'
$(STAMPS)/gds: $(STAMPS)/final flow/gds.py
$(STAMPS)/gds: private STAMP_SETTINGS = $(GDS_VERSION)
$(BUILD)/final/$(DESIGN).gds: $(STAMPS)/gds | $(BUILD)/final/$(DESIGN).def
	FLOW_BUILD=$(BUILD) $(PYTHON_EXE) flow/gds.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

$(BUILD)/final/routed.png: $(STAMPS)/final | $(BUILD)/eco.def
	$(call picture,eco)
	cp $(BUILD)/eco.png $@

pictures: $(BUILD)/placed.def
	$(call picture,floorplan)
	$(call picture,placed)

# CLOCK TREE TARGETS AND LATENCY FILE
# Skew, insertion and SLVT share of the final layout, and the latency file for the top, each
# corner in a session of its own. A report is kept when a target is missed (exit 2), and
# clock-report then fails on its summary.
.PHONY: clock-report test-clock-report latency test-latency
CLOCK_CORNERS := ss ff
CLOCK_INPUTS := $(BUILD)/final/$(DESIGN).def scripts/clock_corner.tcl flow/config.tcl flow/corners.tcl \
	flow/reports.tcl $(CONSTRAINTS)

$(BUILD)/reports/clock_report_%.txt: scripts/clock_report.tcl $(CLOCK_INPUTS)
	status=0; $(call clock_session,clock_report,$*,$@,) || status=$$?; \
	[ $$status -eq 0 ] || [ $$status -eq 2 ] || { tail -20 $(BUILD)/logs/clock_report_$*.log; exit 1; }; \
	$(call log_clean,$(BUILD)/logs/clock_report_$*.log,$(LAYOUT_LOG_FAULTS))

clock-report: $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/reports/clock_report_$(corner).txt)
	for corner in $(CLOCK_CORNERS); do \
		grep -E '^(PASS|FAIL) ' $(BUILD)/reports/clock_report_$$corner.txt | sed "s/^/$$(echo $$corner | tr a-z A-Z) /" || exit 1; \
	done > $(BUILD)/reports/clock_report.txt
	cat $(BUILD)/reports/clock_report.txt
	! grep -q ' FAIL ' $(BUILD)/reports/clock_report.txt || { echo "clock tree targets missed"; exit 1; }

# The report must miss the skew, crossing and insertion targets that the detours break, and
# meet the apb_clk skew, which they leave alone.
CLOCK_DETOURS := tests/cases/flit_root_detour.tcl tests/cases/core_register_detour.tcl

test-clock-report: scripts/clock_report.tcl $(CLOCK_DETOURS) $(CLOCK_INPUTS)
	rm -f $(BUILD)/tests/clock_report_detour.txt
	status=0; $(call clock_session,clock_report,ss,$(BUILD)/tests/clock_report_detour.txt,$(CLOCK_DETOURS)) \
		|| status=$$?; [ $$status -eq 2 ] || { tail -20 $(BUILD)/logs/clock_report_detour.log; \
		echo "clock report exited $$status on the detour, not 2"; exit 1; }
	for item in "skew core_clk" "insertion flit_clk" "skew core/divided crossings"; do \
		grep -q "^FAIL $$item " $(BUILD)/tests/clock_report_detour.txt || { echo "clock report missed $$item"; exit 1; }; done
	grep -q "^PASS skew apb_clk " $(BUILD)/tests/clock_report_detour.txt || { echo "clock report failed apb_clk skew"; exit 1; }
	echo "clock report failed the detour as expected"

# A latency file is kept only if flit_clk and sb_clk stand within 80 ps of core_clk.
latency: $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/final/$(DESIGN)_latency_$(corner).sdc)
	for file in $^; do echo "$$file"; sed -n '/^# DIVIDED CLOCKS/,$$p' $$file; done

# The latency sessions read the copy of the constraints without port drivers that the
# timing models use (HAND-OFF VIEWS).
LATENCY_SDC := $(BUILD)/timing_model/func.sdc

$(BUILD)/final/$(DESIGN)_latency_%.sdc: scripts/latency_file.tcl $(LATENCY_SDC) $(CLOCK_INPUTS)
	export CLOCK_SDC=$(LATENCY_SDC) CLOCK_EXTRACT=1; $(call clock_session,latency_file,$*,$@,) || { tail -20 $(BUILD)/logs/$(notdir $(basename $@)).log; exit 1; }
	$(call log_clean,$(BUILD)/logs/$(notdir $(basename $@)).log,$(LAYOUT_LOG_FAULTS))

# The late flit tree must miss the hand-off, and sb_clk must still meet it.
test-latency: scripts/latency_file.tcl tests/cases/flit_root_detour.tcl $(LATENCY_SDC) $(CLOCK_INPUTS)
	rm -f $(BUILD)/tests/latency_detour.sdc
	status=0; export CLOCK_SDC=$(LATENCY_SDC) CLOCK_EXTRACT=1; $(call clock_session,latency_file,ss,$(BUILD)/tests/latency_detour.sdc,tests/cases/flit_root_detour.tcl) \
		|| status=$$?; [ $$status -eq 2 ] || { tail -20 $(BUILD)/logs/latency_detour.log; \
		echo "latency file exited $$status on the detour, not 2"; exit 1; }
	grep -q "^# flit_clk .* no$$" $(BUILD)/tests/latency_detour.sdc || { echo "latency file passed flit_clk"; exit 1; }
	grep -q "^# sb_clk .* yes$$" $(BUILD)/tests/latency_detour.sdc || { echo "latency file failed sb_clk"; exit 1; }
	echo "latency file failed the detour as expected"

# MODEL ACCURACY
# The Liberty views against the flat layout on the port paths. At each corner one session times
# the flat block and keeps its port figures, and another times the model in a one-instance
# wrapper and compares. A report is kept when a figure is beyond tolerance (exit 2), and
# model-accuracy then fails on it. The views are named by path, since they are defined below.
.PHONY: model-accuracy test-model-accuracy
MODEL_INPUTS := scripts/model_accuracy.tcl flow/config.tcl flow/corners.tcl
MODEL_FLAT := $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/reports/port_timing_$(corner).txt)
.SECONDARY: $(MODEL_FLAT)

$(BUILD)/reports/port_timing_%.txt: $(MODEL_INPUTS) $(BUILD)/final/$(DESIGN).def $(BUILD)/views/$(DESIGN)_%.spef \
		$(BUILD)/timing_model/func.sdc $(CONSTRAINTS)
	export MODEL_PART=flat; $(call clock_session,model_accuracy,$*,$@,) || { tail -20 $(BUILD)/logs/port_timing_$*.log; exit 1; }
	$(call log_clean,$(BUILD)/logs/port_timing_$*.log,$(LAYOUT_LOG_FAULTS))

# $(call model_accuracy,CORNER,LIB,OUT): the model LIB against the flat figures of CORNER, into
# OUT. Every port is held to the tolerance, since each flit and sideband output comes from a
# register of its own clock (make port-check).
model_accuracy = export MODEL_PART=model MODEL_LIB=$(2) MODEL_FLAT=$(BUILD)/reports/port_timing_$(1).txt; \
	$(call clock_session,model_accuracy,$(1),$(3),)

$(BUILD)/reports/model_accuracy_%.txt: $(BUILD)/reports/port_timing_%.txt $(BUILD)/views/$(DESIGN)_%.lib \
		$(BUILD)/views/$(DESIGN).lef $(BUILD)/views/$(DESIGN)_latency_%.sdc $(MODEL_INPUTS)
	status=0; $(call model_accuracy,$*,$(BUILD)/views/$(DESIGN)_$*.lib,$@) || status=$$?; \
	[ $$status -eq 0 ] || [ $$status -eq 2 ] || { tail -20 $(BUILD)/logs/model_accuracy_$*.log; exit 1; }; \
	$(call log_clean,$(BUILD)/logs/model_accuracy_$*.log,$(LAYOUT_LOG_FAULTS))

model-accuracy: $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/reports/model_accuracy_$(corner).txt)
	for file in $^; do echo "$$file"; grep -E '^(verdict|PASS|FAIL) ' $$file || exit 1; done
	! grep -q '^FAIL ' $^ || { echo "model and flat timing differ beyond tolerance"; exit 1; }

# A copy of the SS model whose earliest clock-to-output of ring_out_valid is 25 ps later, as a
# driver on the clock port makes it, must fail the ring outputs' hold and leave every other
# verdict as it was.
MODEL_SHIFTED := $(BUILD)/tests/model_accuracy_shifted.txt

test-model-accuracy: $(BUILD)/reports/model_accuracy_ss.txt $(BUILD)/reports/port_timing_ss.txt tests/cases/model_arc_shift.py
	mkdir -p $(BUILD)/tests
	python3 tests/cases/model_arc_shift.py $(BUILD)/views/$(DESIGN)_ss.lib $(BUILD)/tests/$(DESIGN)_ss_shifted.lib
	rm -f $(MODEL_SHIFTED)
	status=0; $(call model_accuracy,ss,$(BUILD)/tests/$(DESIGN)_ss_shifted.lib,$(MODEL_SHIFTED)) || status=$$?; \
		[ $$status -eq 2 ] || { tail -20 $(BUILD)/logs/model_accuracy_shifted.log; \
		echo "model accuracy exited $$status on the shifted arc, not 2"; exit 1; }
	grep -q "^PASS  *ring  *output  *hold " $< || { echo "ring output hold fails without the shift"; exit 1; }
	grep -q "^FAIL  *ring  *output  *hold " $(MODEL_SHIFTED) || { echo "model accuracy missed the shifted arc"; exit 1; }
	for file in $< $(MODEL_SHIFTED); do grep -E '^(PASS|FAIL) ' $$file | grep -v ' ring  *output  *hold ' \
		| awk '{print $$1, $$2, $$3, $$4}' > $(BUILD)/tests/$$(basename $$file .txt).verdicts; done
	cmp -s $(BUILD)/tests/model_accuracy_ss.verdicts $(BUILD)/tests/model_accuracy_shifted.verdicts \
		|| { echo "model accuracy changed a verdict that the shift does not touch"; exit 1; }
	echo "model accuracy failed the shifted arc as expected"

# RESET FROM X ON THE NETLIST
# The four-state reset bench on the final netlist, or on the placed one with
# RESET_X_NETLIST=build/flow/placed.v.
.PHONY: reset-x-netlist test-reset-x-netlist
RESET_X_NETLIST ?= $(BUILD)/final/$(DESIGN).v

$(BUILD)/final/$(DESIGN).v: $(STAMPS)/eco flow/write_netlist.tcl | $(BUILD)/eco.odb
	mkdir -p $(@D)
	export NETLIST_STAGE=eco NETLIST_FILE=$@; $(call layout_step,write_netlist)

reset-x-netlist: $(RESET_X_NETLIST) tb/reset_x_tb.sv models/fakeram7_64x256.v
	@$(call reset_x_netlist,$(RESET_X_NETLIST),$(BENCH_DIR)/reset_x_netlist)

# The bench must fail a netlist whose core reset input is left open, on the ring, flit and
# sideband outputs that reset makes known.
test-reset-x-netlist: $(RESET_X_NETLIST) tb/reset_x_tb.sv models/fakeram7_64x256.v tests/cases/reset_open.py
	mkdir -p $(BENCH_DIR)
	python3 tests/cases/reset_open.py $(RESET_X_NETLIST) $(BENCH_DIR)/reset_x_open.v
	if ($(call reset_x_netlist,$(BENCH_DIR)/reset_x_open.v,$(BENCH_DIR)/reset_x_open)) > $(BENCH_DIR)/reset_x_open.txt; then \
		cat $(BENCH_DIR)/reset_x_open.txt; echo "reset bench passed a netlist with its reset open"; exit 1; fi
	cat $(BENCH_DIR)/reset_x_open.txt
	grep -q "BENCH ERROR .*ring_in_credit x.*flit_tx_valid x sb_tx_valid x" $(BENCH_DIR)/reset_x_open/reset_x.log \
		|| { echo "reset bench failed the open reset for another reason"; exit 1; }
	echo "reset bench failed the open reset as expected"

# HAND-OFF VIEWS
# Everything the top reads of the block, in one folder. The timing models and parasitics are
# written at each corner in a session of its own.
VIEWS := $(BUILD)/views
VIEW_COPIES := $(DESIGN).gds $(DESIGN).v $(foreach corner,$(CLOCK_CORNERS),$(DESIGN)_latency_$(corner).sdc)
VIEW_FILES := $(addprefix $(VIEWS)/,$(VIEW_COPIES) $(DESIGN).lef \
	$(foreach corner,$(CLOCK_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) $(DESIGN)_func.sdc $(DESIGN)_shift.sdc)
VIEW_INPUTS := $(BUILD)/final/$(DESIGN).def flow/config.tcl

# $(call nonempty,FILES): fails on a file that is missing or empty.
nonempty = for file in $(1); do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done

# $(call view_header,FILE,OPEN,CLOSE): the writer's own first line gives way to one that
# names the make target, in the file's comment syntax.
view_header = sed -i -e '1i $(2) Generated by make views from the final layout. Do not edit.$(3)' -e '/generated-by:/d' $(1)

views: $(VIEW_FILES)
	ls -l $^

$(addprefix $(VIEWS)/,$(VIEW_COPIES)): $(VIEWS)/%: $(BUILD)/final/%
	$(call nonempty,$<)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef: flow/abstract.tcl $(VIEW_INPUTS)
	$(call layout_step,abstract)
	$(call nonempty,$@)
	$(call view_header,$@,#,)

# The models are timed in the functional mode without the port drivers of common.sdc, so that
# no arc holds the clock port's driver. This copy of the constraints is derived at each build.
MODEL_SDC_DIR := $(BUILD)/timing_model
$(MODEL_SDC_DIR)/func.sdc: constraints/func.sdc constraints/common.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/common.sdc > $(@D)/common.sdc
	sed -e '/^[[:space:]]*set_driving_cell/d' -e 's|^source constraints/common.sdc$$|source $(@D)/common.sdc|' $< > $@
	grep -qx 'source $(@D)/common.sdc' $@ || { echo "$<: no longer sources constraints/common.sdc"; exit 1; }
	if grep -n 'set_driving_cell' $@ $(@D)/common.sdc $$(sed -n 's|^source \(constraints/.*\)|\1|p' $@); then \
		echo "a driving cell is left in the model constraints"; exit 1; fi

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: flow/timing_model.tcl flow/corners.tcl $(MODEL_SDC_DIR)/func.sdc \
		$(CONSTRAINTS) $(VIEW_INPUTS)
	export VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC_DIR)/func.sdc; $(call layout_step,timing_model,timing_model_$*)
	$(call nonempty,$(VIEWS)/$(DESIGN)_$*.lib $(VIEWS)/$(DESIGN)_$*.spef)
	$(call view_header,$(VIEWS)/$(DESIGN)_$*.lib,/*, */)

# Each mode's constraints are written flat from a session that read them, because the
# committed files source each other and sign-off's helper by path.
$(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc flow/mode_sdc.tcl $(CONSTRAINTS) $(VIEW_INPUTS)
	export VIEW_MODE=$*; $(call layout_step,mode_sdc,mode_sdc_$*)
	$(call nonempty,$@)
	$(call view_header,$@,#,)

# HAND-OFF FOLDER
# The text views that chip integration reads are committed, the 1 GHz grade's in handoff/
# and the 800 MHz grade's in handoff/800mhz/, and sign-off proves each equal to the one just
# built. GDS, netlist and parasitics stay in the build.
.PHONY: handoff
HANDOFF_FILES := $(DESIGN).lef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	$(foreach corner,$(CLOCK_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_latency_$(corner).sdc)

handoff: $(addprefix $(VIEWS)/,$(HANDOFF_FILES))
	mkdir -p $(HANDOFF_$(GRADE))
	cp $^ $(HANDOFF_$(GRADE))/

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

# The proof of the synthesized netlist must fail against copies of the RTL with a fault. With
# one register's reset value changed it must decide NOT-EQUIVALENT. With the receive window
# no longer gating the sequence checks it must not pass at its budget, and it must fail as
# undecided (INCONCLUSIVE) when a wall budget of 5 s stops it before it decides.
.PHONY: test-equiv
EQUIV_TEST := $(BUILD)/tests/equiv_rtl
EQUIV_BAD_PATCHES := tests/cases/eco1_window_gate_removed.patch tests/cases/idle_ack_reset_value.patch

# $(call equiv_bad_rtl,NAME,PATCH,BUDGET): the proof of the synthesized netlist against the RTL
# with PATCH applied, in $(EQUIV_TEST)/NAME, at BUDGET seconds or the usual budget. It fails
# when the proof passes.
equiv_bad_rtl = rm -rf $(EQUIV_TEST)/$(1); mkdir -p $(EQUIV_TEST)/$(1)/root; \
	cp --parents $(RTL_FILES) $(EQUIV_TEST)/$(1)/root/; \
	patch -p1 -s -d $(EQUIV_TEST)/$(1)/root < $(2); \
	if $(MAKE) --no-print-directory $(EQUIV_TEST)/$(1)/run/verdict.txt $(if $(3),EQUIV_BUDGET=$(3)) \
		EQUIV_TEST_RTL="$(addprefix $(EQUIV_TEST)/$(1)/root/,$(RTL_FILES))" > $(EQUIV_TEST)/$(1)/result.txt 2>&1; then \
		cat $(EQUIV_TEST)/$(1)/result.txt; echo "the proof passed the RTL of $(2)"; exit 1; fi

# $(call equiv_verdict_is,NAME,VERDICT,WHAT): the failed proof in NAME ended with VERDICT.
equiv_verdict_is = $(call equivalence_failed,$(EQUIV_TEST)/$(1)/run) | grep -q 'Verdict: $(2)' \
	|| { tail -20 $(EQUIV_TEST)/$(1)/result.txt; echo "the proof did not end $(2) on $(3)"; exit 1; }

test-equiv: $(BUILD)/synth/$(DESIGN).v $(EQUIV_BAD_PATCHES)
	$(call equiv_bad_rtl,reset_value,tests/cases/idle_ack_reset_value.patch,)
	$(call equiv_verdict_is,reset_value,NOT-EQUIVALENT,the changed reset value)
	$(call equiv_bad_rtl,window_gate,tests/cases/eco1_window_gate_removed.patch,)
	$(call equivalence_failed,$(EQUIV_TEST)/window_gate/run) \
		|| { tail -20 $(EQUIV_TEST)/window_gate/result.txt; echo "the proof gave no verdict on the RTL without the window gate"; exit 1; }
	$(call equiv_bad_rtl,window_gate_5s,tests/cases/eco1_window_gate_removed.patch,5)
	$(call equiv_verdict_is,window_gate_5s,INCONCLUSIVE,the RTL without the window gate at 5 s)
	echo "the proof failed every bad RTL copy as expected"

$(EQUIV_TEST)/%/run/verdict.txt: private RTL_FILES = $(EQUIV_TEST_RTL)
$(EQUIV_TEST)/%/run/verdict.txt: FORCE
	$(call equivalence,synth,$(@D))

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
	for item in outline macro_orientation pin_sides routing_layers m7_tracks chains; do \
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

early: $(BUILD)/placed.def $(BUILD)/design.json
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(BUILD)/placed.def -D flow=$(BUILD)

# CONTINUOUS INTEGRATION
# Each step prints CI PASS or CI FAIL with its name; .ci/run counts them. The list of checks
# stands in a variable, because a comma written into a $(call) argument would split it.
.PHONY: ci ci-function ci-flow ci-floorplan-check ci-scan ci-early ci-proofs ci-grade-800
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

ci_step = if $(2); then echo "CI PASS $(1)"; else echo "CI FAIL $(1)"; exit 1; fi

ci: ci-function ci-flow ci-floorplan-check ci-scan ci-early ci-proofs ci-grade-800

# The proof that the surviving mutant changes no output while core_rst_n is high, and its
# test.
ci-proofs:
	@$(call ci_step,taken-phase-proof,$(MAKE) --no-print-directory taken-phase-proof)
	@$(call ci_step,taken-phase-proof-fails-bad-mutant,$(MAKE) --no-print-directory test-taken-phase-proof)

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

# The 800 MHz grade through placement, with the same checks of the flow and its own early
# sign-off.
ci-grade-800:
	@$(call ci_step,flow-800,$(MAKE) --no-print-directory GRADE=800 flow-ci)
	@$(call ci_step,early-800,$(MAKE) --no-print-directory GRADE=800 $(BUILD_800)/design.json \
		&& signoff run signoff/$(SIGNOFF_NAME_800).toml --early $(BUILD_800)/placed.def --out build/signoff/ci-early-800)

# SIGN-OFF
# The whole sign-off of both grades, side by side, then the project's own checks of each
# layout. Release 1.0 is rebuilt first, because its final DEF is the start of the frozen
# check. Each step runs even when one before it failed, and the verdicts are listed at the
# end.
signoff_run = signoff run signoff/$(SIGNOFF_NAME_$(1)).toml -j 6 -D flow=$(BUILD_$(1))
OWN_CHECKS := layout-checksum release-1.1 release-2.0 release-2.1 release-3.0 test-release-checksum port-check test-port-check test-equiv \
	scan-sim test-scan-sim clock-report test-clock-report latency test-latency model-accuracy test-model-accuracy \
	reset-x-netlist test-reset-x-netlist reset-x bench-four-state taken-phase-proof test-taken-phase-proof spare-report \
	test-spare-report
GRADE_CHECKS := port-check scan-sim clock-report latency model-accuracy reset-x-netlist spare-report

# $(call signoff_verdict,RUN,LABEL,LOG,VERDICTS): one sign-off run, whose verdict line must be
# SIGNOFF PASS, since OPEN and PARTIAL exit 0 too.
signoff_verdict = { $(1); echo "exit status $$?"; } 2>&1 | tee $(3); \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(3) | tail -n 1); \
	if grep -qx 'exit status 0' $(3) && case "$$verdict" in "SIGNOFF PASS"*) true;; *) false;; esac; then \
		echo "PASS sign-off $(2): $$verdict" >> $(4); \
	else \
		echo "FAIL sign-off $(2): $${verdict:-no verdict line} ($$(tail -n 1 $(3)))" >> $(4); \
	fi

# $(call own_checks,TARGETS,VERDICTS,ARGUMENTS): each make target, with its verdict.
own_checks = for check in $(1); do \
		if $(MAKE) --no-print-directory $(3) $$check; then verdict=PASS; else verdict=FAIL; fi; \
		echo "$$verdict $$check $(3)" >> $(2); \
	done

signoff: all
	$(MAKE) --no-print-directory GRADE=800 all
	@mkdir -p $(BUILD)/reports; verdicts=$(BUILD)/reports/signoff_verdicts.txt; rm -f $$verdicts; \
	$(call own_checks,release-1.0,$$verdicts,); \
	( $(call signoff_verdict,$(call signoff_run,1000),3.1 at 1 GHz,$(BUILD)/reports/signoff.log,$$verdicts) ) & \
	( $(call signoff_verdict,$(call signoff_run,800),2.2 at 800 MHz,$(BUILD)/reports/signoff_800.log,$$verdicts) ) & \
	wait; \
	$(call own_checks,$(OWN_CHECKS),$$verdicts,); \
	$(call own_checks,$(GRADE_CHECKS),$$verdicts,GRADE=800); \
	echo; cat $$verdicts; ! grep -q '^FAIL' $$verdicts

# EARLIER RELEASES
# Each earlier release is rebuilt by its own commit's make, in a worktree under build/, and
# its routed DEF must come out byte for byte as the one that was signed off. The commit must
# be in this clone's history.
RELEASES := build/releases
RELEASE_COMMIT_1.0 := b7fb4f5f1ebcd14bd5923fd43857e50d9956504c
RELEASE_COMMIT_1.1 := f0c510f42da68f1e5abee333918f013b1d175a2a
RELEASE_COMMIT_2.0 := 1576137621f3d511dc4a4c271eb83fde7ff5e6ee
RELEASE_COMMIT_2.1 := f44f7110ac2e5fe7d5f5b47fadb68722276c8eed
RELEASE_COMMIT_3.0 := ce30bdd25d7ba3b9fc5e6a3e3ac4de0afb62fbc3
EARLIER_RELEASES := 1.0 1.1 2.0 2.1 3.0
.PHONY: $(addprefix release-,$(EARLIER_RELEASES)) test-release-checksum

$(addprefix release-,$(EARLIER_RELEASES)): release-%:
	git cat-file -e $(RELEASE_COMMIT_$*)^{commit} 2>/dev/null || { echo "commit $(RELEASE_COMMIT_$*) of release $* is not in this clone's history"; exit 1; }
	test -d $(RELEASES)/$* || git worktree add --detach $(RELEASES)/$* $(RELEASE_COMMIT_$*)
	test "$$(git -C $(RELEASES)/$* rev-parse HEAD)" = $(RELEASE_COMMIT_$*) || { echo "$(RELEASES)/$* is not at $(RELEASE_COMMIT_$*)"; exit 1; }
	test -z "$$(git -C $(RELEASES)/$* status --porcelain --untracked-files=no)" || { echo "$(RELEASES)/$* has changes"; exit 1; }
	cd $(RELEASES)/$* && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u CORE_PERIOD -u GRADE $(MAKE) > make.log 2>&1 || { tail -30 make.log; exit 1; }
	sed 's|  build/|  $(RELEASES)/$*/build/|' runs/release-$*.sha256 | sha256sum --check --strict

# The routed DEFs of both grades must be the ones that were signed off and recorded.
.PHONY: layout-checksum
layout-checksum:
	sha256sum --check --strict runs/release-3.1.sha256 runs/release-2.2.sha256

# The checksum must fail a copy of 1.0's DEF with one byte changed.
test-release-checksum: release-1.0
	mkdir -p $(BUILD)/tests/release/build/flow/final
	sed '1s/$$/ /' $(RELEASES)/1.0/build/flow/route.def > $(BUILD)/tests/release/build/flow/route.def
	cp $(RELEASES)/1.0/build/flow/final/$(DESIGN).def $(BUILD)/tests/release/build/flow/final/
	if sed 's|  build/|  $(BUILD)/tests/release/build/|' runs/release-1.0.sha256 | sha256sum --check --strict; then \
		echo "the checksum passed a changed DEF"; exit 1; fi
	echo "the checksum failed the changed DEF as expected"

# PORT REGISTERS
# Every flit and sideband output comes from a register of its own clock, flit_tx_valid
# through buffers and one inverter at most. The check names its layout by path only, so that
# it runs on what stands there and never starts a build of its own, as when a planted fault
# puts 1.0's layout in place of the final one.
.PHONY: port-check test-port-check
PORT_DEF := $(BUILD)/final/$(DESIGN).def

port-check: scripts/port_registers.tcl
	test -s $(PORT_DEF) || { echo "no layout $(PORT_DEF): run make final"; exit 1; }
	mkdir -p $(BUILD)/reports
	$(call port_check,$(PORT_DEF),,$(BUILD)/reports/port_registers.txt) || { cat $(BUILD)/reports/port_registers.txt; exit 1; }
	grep -E '^(PASS|FAIL)|checked' $(BUILD)/reports/port_registers.txt

# The check must fail 1.0's layout on flit_tx_valid, which is the AND of the flit output
# register and link_up there, and the final layout with a second inverter in that port's
# path, each on flit_tx_valid alone.
PORT_TESTS := $(BUILD)/tests/port_registers

test-port-check: release-1.0 scripts/port_registers.tcl tests/cases/port_second_inverter.tcl
	test -s $(PORT_DEF) || { echo "no layout $(PORT_DEF): run make final"; exit 1; }
	mkdir -p $(PORT_TESTS)
	if $(call port_check,$(RELEASES)/1.0/build/flow/final/$(DESIGN).def,,$(PORT_TESTS)/release_1_0.txt); then \
		echo "port register check passed the 1.0 layout"; exit 1; fi
	if $(call port_check,$(PORT_DEF),tests/cases/port_second_inverter.tcl,$(PORT_TESTS)/second_inverter.txt); then \
		echo "port register check passed two inverters before flit_tx_valid"; exit 1; fi
	for report in release_1_0 second_inverter; do \
		grep -q '^FAIL flit_tx_valid: ' $(PORT_TESTS)/$$report.txt && test $$(grep -c '^FAIL' $(PORT_TESTS)/$$report.txt) -eq 1 \
			|| { cat $(PORT_TESTS)/$$report.txt; echo "port register check failed $$report for another reason"; exit 1; }; \
		grep '^FAIL' $(PORT_TESTS)/$$report.txt; \
	done
	grep -q '^FAIL flit_tx_valid: .* (AND[^)]*), .* is not a register on flit_clk alone$$' $(PORT_TESTS)/release_1_0.txt \
		|| { echo "port register check missed the AND on 1.0's flit_tx_valid"; exit 1; }
	grep -q '^FAIL flit_tx_valid: .*, has 2 inverters$$' $(PORT_TESTS)/second_inverter.txt \
		|| { echo "port register check missed the second inverter"; exit 1; }
	echo "port register check failed the 1.0 layout and the second inverter on flit_tx_valid as expected"

# SPARE CELLS
# The spare cells of the final layout by kind and place, with the largest distance from the
# logic to a cluster of each kind. The report fails on a layout without spare cells.
.PHONY: spare-report test-spare-report
SPARE_TESTS := $(BUILD)/tests/spare_report

spare-report: $(BUILD)/final/$(DESIGN).def scripts/spare_report.py
	mkdir -p $(BUILD)/reports
	python3 scripts/spare_report.py $< > $(BUILD)/reports/spare_report.txt || { cat $(BUILD)/reports/spare_report.txt; exit 1; }
	sed -n '1,/^$$/p;/^kind/,/^$$/p;/^PASS/p' $(BUILD)/reports/spare_report.txt

# The report must fail a copy of the final layout without its spare cells, for that reason.
test-spare-report: $(BUILD)/final/$(DESIGN).def scripts/spare_report.py tests/cases/spare_cells_removed.py
	mkdir -p $(SPARE_TESTS)
	python3 tests/cases/spare_cells_removed.py $< $(SPARE_TESTS)/no_spares.def
	if python3 scripts/spare_report.py $(SPARE_TESTS)/no_spares.def > $(SPARE_TESTS)/no_spares.txt; then \
		cat $(SPARE_TESTS)/no_spares.txt; echo "spare report passed a layout without spare cells"; exit 1; fi
	cat $(SPARE_TESTS)/no_spares.txt
	grep -q '^FAIL .*: no spare cells' $(SPARE_TESTS)/no_spares.txt \
		|| { echo "spare report failed the layout without spare cells for another reason"; exit 1; }
	echo "spare report failed the layout without spare cells as expected"

# PATH CLASSES
# Each path class's worst slack and failing endpoints on a stage's database, with what the
# tree adds to the crossings and gated enables on a routed one: make path-classes STAGE=route.
# CLASS_TERMS=1 adds the placement stages' model of those terms to a placed one.
.PHONY: path-classes
CLASS_STAGE ?= $(or $(STAGE),route)
CLASS_CORNER ?= ss
CLASS_TERMS ?= 0
CLASS_REPORT = $(BUILD)/reports/path_classes_$(CLASS_STAGE)_$(CLASS_CORNER)$(if $(filter 1,$(CLASS_TERMS)),_terms).txt

path-classes: scripts/path_classes.tcl flow/config.tcl flow/corners.tcl $(CONSTRAINTS)
	test -s $(BUILD)/$(CLASS_STAGE).odb || { echo "no database $(BUILD)/$(CLASS_STAGE).odb"; exit 1; }
	$(call path_classes,$(BUILD)/$(CLASS_STAGE).odb,$(CLASS_CORNER),$(CLASS_REPORT))
	cat $(CLASS_REPORT)

# RECORDS
# A small picture of a stage's DEF for runs/ and the README: make run-picture STAGE=placed OUT=runs/name.png
.PHONY: run-picture
run-picture:
	PICTURE_RESOLUTION=0.2 PICTURE_FILE=$(abspath $(basename $(OUT))) $(call picture,$(STAGE))
include formal/proofs.mk
