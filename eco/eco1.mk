# ECO 1
# Release 1.1 as a functional ECO on the routed 1.0 database. The sources are copied and
# patched under the ECO's build folder. The ECO's own logic is synthesized unit by unit,
# and one netlist edit (eco1_edit.tcl) joins the units into 1.0's synthesized netlist, for
# the proofs, and into the database of 1.0's ECO stage, for the layout.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_STAMPS := $(ECO1)/stamps
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.v)))
ECO1_PATCHES := eco/rtl.patch
ECO1_COPIED := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.txt tb/cells/*.v models/*.v)) design.json

.PHONY: eco1 eco1-all eco1-src eco1-synth eco1-views eco1-handoff eco1-port-check test-eco1-port-check
.PHONY: eco1-clock-report eco1-latency eco1-model-accuracy eco1-reset-x-netlist eco1-scan-sim
.PHONY: eco1-bench eco1-bench-four-state eco1-reset-x

eco1: $(ECO1)/final/$(DESIGN).def $(ECO1)/final/$(DESIGN).gds $(ECO1)/final/$(DESIGN).v $(ECO1)/final/routed.png

# Everything of 1.1 that sign-off and the own checks read.
eco1-all: eco1 eco1-synth eco1-src eco1-views eco1-latency

$(ECO1_STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@{ { $(STAMP_SETTINGS); echo threads $(THREADS); } | sed 's/^/# /'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# SOURCES
# The copy's design file names the patched files by their path from the project root.
eco1-src: $(ECO1_SRC)/design.json

$(ECO1_STAMPS)/src: $(ECO1_COPIED) $(ECO1_PATCHES)
$(ECO1_STAMPS)/src: private STAMP_SETTINGS = patch --version | head -1

$(ECO1_SRC)/design.json: $(ECO1_STAMPS)/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	for file in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$file || exit 1; done
	sed -i -E 's#"(rtl|tb|models)/#"$(ECO1_SRC)/\1/#g' $@
	! grep -nE '"(rtl|tb|models)/' $@

# UNITS
# The ECO's own logic, each unit synthesized alone, on the polarities of the 1.0 database.
ECO1_UNIT_NAMES := sideband window valid receive
ECO1_UNITS := $(foreach unit,$(ECO1_UNIT_NAMES),$(ECO1)/units/$(unit).v)

$(ECO1_STAMPS)/units: $(foreach unit,$(ECO1_UNIT_NAMES),eco/$(unit)_unit.v) eco/units.sdc tools/units.tcl flow/config.tcl
$(ECO1_STAMPS)/units: private STAMP_SETTINGS = $(SYNTH_VERSION)

$(ECO1_UNITS) &: $(ECO1_STAMPS)/units
	$(foreach unit,$(ECO1_UNIT_NAMES),$(call synthesize_unit,eco1_$(unit)_unit,eco/$(unit)_unit.v,eco/units.sdc,$(ECO1)/units/$(unit).v) &&) true

# SYNTHESIZED NETLIST
# 1.0's synthesized netlist with the units joined in, the netlist that sign-off compares
# the ECO layout with. Every cone that the ECO leaves alone keeps 1.0's structure. The
# proofs' hints are 1.0's synthesis stages.
eco1-synth: $(ECO1)/synth/$(DESIGN).v

$(ECO1_STAMPS)/synth: $(STAMPS)/synth $(ECO1_STAMPS)/units eco/eco1_edit.tcl eco/eco1_netlist.tcl flow/config.tcl
$(ECO1_STAMPS)/synth: private STAMP_SETTINGS = $(LAYOUT_VERSION)

$(ECO1)/synth/$(DESIGN).v: $(ECO1_STAMPS)/synth | $(BUILD)/synth/$(DESIGN).v $(ECO1_UNITS)
	rm -rf $(@D)
	mkdir -p $(@D) $(ECO1)/logs
	export ECO_NETLIST_IN=$(BUILD)/synth/$(DESIGN).v ECO_NETLIST_OUT=$@ ECO_UNITS=$(ECO1)/units; $(call eco_step,eco1_netlist)
	cp -r $(BUILD)/synth/stages $(@D)/stages

# LAYOUT
# The ECO script starts from the database of 1.0's ECO stage, and writes the final DEF and
# its own database, eco.odb, in the ECO's build folder. The router runs on 8 threads.
$(ECO1_STAMPS)/layout: $(STAMPS)/eco $(ECO1_STAMPS)/units eco/eco1.tcl eco/eco1_edit.tcl $(LAYOUT_INPUTS) flow/corners.tcl
$(ECO1_STAMPS)/layout: private STAMP_SETTINGS = $(LAYOUT_VERSION)
$(ECO1_STAMPS)/layout $(ECO1)/eco.odb $(ECO1)/final/$(DESIGN).def: private THREADS = 8

# $(call eco_step,SCRIPT,LOG): eco/SCRIPT.tcl on the ECO's build folder, logged as LOG.log.
eco_step = mkdir -p $(ECO1)/logs; FLOW_BUILD=$(ECO1) THREADS=$(THREADS) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(ECO1)/logs/$(or $(2),$(1)).log eco/$(1).tcl > /dev/null 2>&1 \
	|| { tail -20 $(ECO1)/logs/$(or $(2),$(1)).log; exit 1; }; \
	$(call log_clean,$(ECO1)/logs/$(or $(2),$(1)).log,$(LAYOUT_LOG_FAULTS))

$(ECO1)/eco.odb $(ECO1)/final/$(DESIGN).def &: $(ECO1_STAMPS)/layout | $(BUILD)/eco.odb $(ECO1_UNITS)
	export ECO_START=$(BUILD)/eco.odb ECO_UNITS=$(ECO1)/units; $(call eco_step,eco1)

# The flow's own scripts serve the ECO's build folder unchanged.
$(ECO1)/final/$(DESIGN).gds: $(ECO1)/final/$(DESIGN).def flow/gds.py
	FLOW_BUILD=$(ECO1) $(PYTHON_EXE) flow/gds.py > $(ECO1)/logs/gds.log 2>&1 || { tail -20 $(ECO1)/logs/gds.log; exit 1; }

$(ECO1)/final/$(DESIGN).v: private BUILD = $(ECO1)
$(ECO1)/final/$(DESIGN).v: $(ECO1)/eco.odb flow/write_netlist.tcl
	export NETLIST_STAGE=eco NETLIST_FILE=$@; $(call layout_step,write_netlist)

$(ECO1)/final/routed.png: private BUILD = $(ECO1)
$(ECO1)/final/routed.png: $(ECO1)/final/$(DESIGN).def flow/picture.tcl
	$(call picture,eco)
	cp $(ECO1)/eco.png $@

# HAND-OFF VIEWS OF 1.1
# As for 1.0, each corner in a session of its own. The timing models and the latency file
# are timed from 1.0's constraints without port drivers.
ECO1_VIEWS := $(ECO1)/views
ECO1_MODEL_SDC := $(MODEL_SDC_DIR)/func.sdc
ECO1_VIEW_INPUTS := $(ECO1)/final/$(DESIGN).def flow/config.tcl
ECO1_VIEW_FILES := $(addprefix $(ECO1_VIEWS)/,$(VIEW_COPIES) $(DESIGN).lef \
	$(foreach corner,$(CLOCK_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) $(DESIGN)_func.sdc $(DESIGN)_shift.sdc)

eco1_view_header = sed -i -e '1i $(2) Generated by make eco1-views from the layout of ECO 1. Do not edit.$(3)' -e '/generated-by:/d' $(1)

eco1-views: $(ECO1_VIEW_FILES)
	ls -l $^

$(addprefix $(ECO1_VIEWS)/,$(VIEW_COPIES)): $(ECO1_VIEWS)/%: $(ECO1)/final/%
	$(call nonempty,$<)
	mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/$(DESIGN).lef: private BUILD = $(ECO1)
$(ECO1_VIEWS)/$(DESIGN).lef: flow/abstract.tcl $(ECO1_VIEW_INPUTS)
	$(call layout_step,abstract)
	$(call nonempty,$@)
	$(call eco1_view_header,$@,#,)

$(ECO1_VIEWS)/$(DESIGN)_%.lib $(ECO1_VIEWS)/$(DESIGN)_%.spef: private BUILD = $(ECO1)
$(ECO1_VIEWS)/$(DESIGN)_%.lib $(ECO1_VIEWS)/$(DESIGN)_%.spef: flow/timing_model.tcl flow/corners.tcl $(ECO1_MODEL_SDC) \
		$(CONSTRAINTS) $(ECO1_VIEW_INPUTS)
	export VIEW_CORNER=$* VIEW_SDC=$(ECO1_MODEL_SDC); $(call layout_step,timing_model,timing_model_$*)
	$(call nonempty,$(ECO1_VIEWS)/$(DESIGN)_$*.lib $(ECO1_VIEWS)/$(DESIGN)_$*.spef)
	$(call eco1_view_header,$(ECO1_VIEWS)/$(DESIGN)_$*.lib,/*, */)

$(ECO1_VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc eco/mode_sdc.tcl $(CONSTRAINTS) $(ECO1_VIEW_INPUTS)
	export VIEW_MODE=$*; $(call eco_step,mode_sdc,mode_sdc_$*)
	$(call nonempty,$@)
	$(call eco1_view_header,$@,#,)

# The latency file is always extracted in its own session, as for 1.0.
eco1-latency: $(foreach corner,$(CLOCK_CORNERS),$(ECO1)/final/$(DESIGN)_latency_$(corner).sdc)
	for file in $^; do echo "$$file"; sed -n '/^# DIVIDED CLOCKS/,$$p' $$file; done

$(ECO1)/final/$(DESIGN)_latency_%.sdc: private BUILD = $(ECO1)
$(ECO1)/final/$(DESIGN)_latency_%.sdc: scripts/latency_file.tcl scripts/clock_corner.tcl $(ECO1_MODEL_SDC) $(ECO1_VIEW_INPUTS) \
		flow/corners.tcl flow/reports.tcl $(CONSTRAINTS)
	export CLOCK_SDC=$(ECO1_MODEL_SDC) CLOCK_EXTRACT=1; $(call clock_session,latency_file,$*,$@,) || { tail -20 $(ECO1)/logs/$(notdir $(basename $@)).log; exit 1; }
	$(call log_clean,$(ECO1)/logs/$(notdir $(basename $@)).log,$(LAYOUT_LOG_FAULTS))
	sed -i '1s/^# Generated by make latency from the final layout /# Generated by make eco1-latency from the layout of ECO 1 /' $@
	head -1 $@ | grep -q '^# Generated by make eco1-latency ' || { echo "$@: first line names no make target"; exit 1; }

# HAND-OFF FOLDER
# handoff/ holds the views of the newest release, 1.1.
eco1-handoff: $(addprefix $(ECO1_VIEWS)/,$(HANDOFF_FILES))
	mkdir -p handoff
	cp $^ handoff/

# PORT REGISTERS
# Every flit and sideband output comes from a register of its own clock, flit_tx_valid
# through buffers alone. 1.0's layout must fail it on flit_tx_valid.
PORT_CHECK = PORT_DEF=$(1) $(LAYOUT_TOOL) -threads 1 -no_splash -exit scripts/port_registers.tcl > $(2) 2>&1

# The check names its layout by path only, so that it runs on what stands there and never
# starts a build of its own, as when a planted fault puts 1.0's layout in 1.1's place.
eco1-port-check: scripts/port_registers.tcl
	test -s $(ECO1)/final/$(DESIGN).def || { echo "no layout $(ECO1)/final/$(DESIGN).def: run make eco1"; exit 1; }
	mkdir -p $(ECO1)/reports
	$(call PORT_CHECK,$(ECO1)/final/$(DESIGN).def,$(ECO1)/reports/port_registers.txt) || { cat $(ECO1)/reports/port_registers.txt; exit 1; }
	grep -E '^(PASS|FAIL)|checked' $(ECO1)/reports/port_registers.txt

test-eco1-port-check: $(BUILD)/final/$(DESIGN).def scripts/port_registers.tcl
	mkdir -p $(ECO1)/tests
	if $(call PORT_CHECK,$<,$(ECO1)/tests/port_registers_1_0.txt); then \
		echo "port register check passed the 1.0 layout"; exit 1; fi
	grep -q '^FAIL flit_tx_valid: ' $(ECO1)/tests/port_registers_1_0.txt || { cat $(ECO1)/tests/port_registers_1_0.txt; \
		echo "port register check failed 1.0 for another reason"; exit 1; }
	grep '^FAIL\|checked' $(ECO1)/tests/port_registers_1_0.txt
	echo "port register check failed the 1.0 layout on flit_tx_valid as expected"

# CLOCK TREE AND MODEL ACCURACY OF 1.1
# As for 1.0, extracted in each session, and with no allowance.
eco1-clock-report: $(foreach corner,$(CLOCK_CORNERS),$(ECO1)/reports/clock_report_$(corner).txt)
	for corner in $(CLOCK_CORNERS); do \
		grep -E '^(PASS|FAIL) ' $(ECO1)/reports/clock_report_$$corner.txt | sed "s/^/$$(echo $$corner | tr a-z A-Z) /" || exit 1; \
	done > $(ECO1)/reports/clock_report.txt
	cat $(ECO1)/reports/clock_report.txt
	! grep -q ' FAIL ' $(ECO1)/reports/clock_report.txt || { echo "clock tree targets missed"; exit 1; }

$(ECO1)/reports/clock_report_%.txt: private BUILD = $(ECO1)
$(ECO1)/reports/clock_report_%.txt: scripts/clock_report.tcl scripts/clock_corner.tcl $(ECO1_VIEW_INPUTS) flow/corners.tcl \
		flow/reports.tcl $(CONSTRAINTS)
	status=0; export CLOCK_EXTRACT=1; $(call clock_session,clock_report,$*,$@,) || status=$$?; \
	[ $$status -eq 0 ] || [ $$status -eq 2 ] || { tail -20 $(ECO1)/logs/clock_report_$*.log; exit 1; }; \
	$(call log_clean,$(ECO1)/logs/clock_report_$*.log,$(LAYOUT_LOG_FAULTS))

ECO1_MODEL_FLAT := $(foreach corner,$(CLOCK_CORNERS),$(ECO1)/reports/port_timing_$(corner).txt)
.SECONDARY: $(ECO1_MODEL_FLAT)

$(ECO1)/reports/port_timing_%.txt: private BUILD = $(ECO1)
$(ECO1)/reports/port_timing_%.txt: $(MODEL_INPUTS) $(ECO1)/final/$(DESIGN).def $(ECO1_VIEWS)/$(DESIGN)_%.spef $(ECO1_MODEL_SDC) \
		$(CONSTRAINTS)
	export MODEL_PART=flat MODEL_SDC=$(ECO1_MODEL_SDC); $(call clock_session,model_accuracy,$*,$@,) || { tail -20 $(ECO1)/logs/port_timing_$*.log; exit 1; }
	$(call log_clean,$(ECO1)/logs/port_timing_$*.log,$(LAYOUT_LOG_FAULTS))

$(ECO1)/reports/model_accuracy_%.txt: private BUILD = $(ECO1)
$(ECO1)/reports/model_accuracy_%.txt: $(ECO1)/reports/port_timing_%.txt $(ECO1_VIEWS)/$(DESIGN)_%.lib \
		$(ECO1_VIEWS)/$(DESIGN).lef $(ECO1_VIEWS)/$(DESIGN)_latency_%.sdc $(MODEL_INPUTS)
	status=0; $(call model_accuracy,$*,$(ECO1_VIEWS)/$(DESIGN)_$*.lib,$@,) || status=$$?; \
	[ $$status -eq 0 ] || [ $$status -eq 2 ] || { tail -20 $(ECO1)/logs/model_accuracy_$*.log; exit 1; }; \
	$(call log_clean,$(ECO1)/logs/model_accuracy_$*.log,$(LAYOUT_LOG_FAULTS))

eco1-model-accuracy: $(foreach corner,$(CLOCK_CORNERS),$(ECO1)/reports/model_accuracy_$(corner).txt)
	for file in $^; do echo "$$file"; grep -E '^(verdict|PASS|FAIL) ' $$file || exit 1; done
	! grep -q '^FAIL ' $^ || { echo "model and flat timing differ beyond tolerance"; exit 1; }

# NETLIST BENCHES OF 1.1
eco1-reset-x-netlist: $(ECO1)/final/$(DESIGN).v tb/reset_x_tb.sv models/fakeram7_64x256.v
	@$(call reset_x_netlist,$(ECO1)/final/$(DESIGN).v,$(ECO1)/reset_x_netlist)

eco1-scan-sim: $(ECO1)/final/$(DESIGN).v $(BUILD)/reports/scan_chains.txt tests/scan/scan_shift_tb.sv scripts/scan_shift_sim
	$(call scan_shift_sim,$(ECO1)/final/$(DESIGN).v,$(BUILD)/reports/scan_chains.txt,$(ECO1)/scan_sim)

# RTL BENCHES OF 1.1
# The bench's rules, on the patched copy.
ECO1_BENCH_VARS = BENCH_DIR=$(ECO1)/tb BENCH_RUNS=$(ECO1_SRC)/tb/runs.txt \
	BENCH_DESIGN="$(ECO1_RTL) $(ECO1_SRC)/models/fakeram7_64x256.v" \
	BENCH_CELLS=$(ECO1_SRC)/tb/cells/ICGx2_ASAP7_75t_R.v \
	BENCH_SOURCES="$(addprefix $(ECO1_SRC)/,$(BENCH_SOURCES))"

eco1-bench eco1-bench-four-state eco1-reset-x: eco1-%: $(ECO1_SRC)/design.json
	$(MAKE) --no-print-directory $* $(ECO1_BENCH_VARS)

# PROOF OF THE SYNTHESIZED NETLIST
# The netlist that sign-off's equivalence check compares the layout with, proved equal to
# the patched RTL, as make equiv proves 1.0's netlists.
.PHONY: eco1-equiv test-eco1-equiv
eco1-equiv: $(ECO1)/equiv/synth/verdict.txt

$(ECO1)/equiv/synth/verdict.txt: private BUILD = $(ECO1)
$(ECO1)/equiv/synth/verdict.txt: private RTL_FILES = $(ECO1_RTL)
$(ECO1)/equiv/synth/verdict.txt: $(ECO1)/synth/$(DESIGN).v $(ECO1_STAMPS)/synth tools/equiv.tcl
	$(call equivalence,synth,$(@D))

# The proof must fail when the RTL loses the window gate that the netlist holds.
ECO1_EQUIV_TEST := $(ECO1)/tests/equiv_rtl

test-eco1-equiv: $(ECO1)/synth/$(DESIGN).v tests/cases/eco1_window_gate_removed.patch
	rm -rf $(ECO1_EQUIV_TEST)
	mkdir -p $(ECO1_EQUIV_TEST)/root
	cp -r --parents $(ECO1_SRC)/rtl $(ECO1_EQUIV_TEST)/root/
	patch -p1 -s -d $(ECO1_EQUIV_TEST)/root < tests/cases/eco1_window_gate_removed.patch
	if $(MAKE) --no-print-directory $(ECO1_EQUIV_TEST)/run/verdict.txt \
		ECO1_EQUIV_RTL="$(addprefix $(ECO1_EQUIV_TEST)/root/,$(ECO1_RTL))" > $(ECO1_EQUIV_TEST)/result.txt 2>&1; then \
		cat $(ECO1_EQUIV_TEST)/result.txt; echo "the proof passed an RTL without the window gate"; exit 1; fi
	$(call equivalence_verdict,$(ECO1_EQUIV_TEST)/run)
	echo "the proof failed the RTL without the window gate as expected"

$(ECO1_EQUIV_TEST)/run/verdict.txt: private BUILD = $(ECO1)
$(ECO1_EQUIV_TEST)/run/verdict.txt: private RTL_FILES = $(ECO1_EQUIV_RTL)
$(ECO1_EQUIV_TEST)/run/verdict.txt: FORCE
	$(call equivalence,synth,$(@D))

# MUTANT PROOF
# The taken_phase proof of formal/proofs.mk on the patched RTL, whose packer and link
# controller carry the port register and the next link state.
.PHONY: eco1-taken-phase-proof
eco1-taken-phase-proof: $(ECO1_SRC)/design.json
	python3 scripts/taken_phase_proof.py --rtl $(ECO1_SRC)/rtl --eco1 --out $(ECO1)/proofs/taken_phase
