# Every tool runs on a fixed thread count, so that a run repeats exactly.
THREADS ?= 4

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
PICTURE_TOOL := openroad
SIM_TOOL := poppy

# Versions, which the stamps of the stages hold
SYNTH_VERSION := $(SYNTH_TOOL) --version
LAYOUT_VERSION := $(LAYOUT_TOOL) -version
EQUIV_VERSION := $(EQUIV_TOOL) --version

# Messages that mean a constraint named nothing: the synthesis tool's SDC-002, and the
# timer's "not found" and "does nothing" warnings in the layout tool.
SYNTH_LOG_FAULTS := SDC-002
LAYOUT_LOG_FAULTS := STA-0349|STA-0350|STA-0363|STA-0366|STA-0367|STA-0471

# $(call log_clean,LOG,PATTERN): fails, and shows the lines, if the log holds the pattern.
log_clean = if grep -E '$(2)' $(1); then echo "$(1): a constraint matches nothing"; exit 1; fi

# $(call synthesize,DIR): synthesis into DIR, from RTL_FILES.
synthesize = SYNTH_DIR=$(1) RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
	$(call log_clean,$(1)/synth.log,$(SYNTH_LOG_FAULTS))

# $(call layout_step,SCRIPT,LOG): one step of flow/, logged under BUILD/logs as SCRIPT.log, or
# as LOG.log where one script runs several times.
layout_step = mkdir -p $(BUILD)/logs; FLOW_BUILD=$(BUILD) THREADS=$(THREADS) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(BUILD)/logs/$(or $(2),$(1)).log flow/$(1).tcl > /dev/null 2>&1 \
	|| { tail -20 $(BUILD)/logs/$(or $(2),$(1)).log; exit 1; }; \
	$(call log_clean,$(BUILD)/logs/$(or $(2),$(1)).log,$(LAYOUT_LOG_FAULTS))

# $(call floorplan_check,DB,ALLOW,CASE,LOG): the project's floorplan check on a database.
floorplan_check = CHECK_DB=$(1) CHECK_ALLOW="$(2)" CHECK_CASE="$(3)" \
	$(LAYOUT_TOOL) -threads 1 -no_splash -exit scripts/check_floorplan.tcl > $(4) 2>&1

# $(call port_check,DEF,CASES,LOG): the project's port register check on a layout, after the
# fault scripts CASES if any.
port_check = PORT_DEF=$(1) PORT_CASES="$(2)" \
	$(LAYOUT_TOOL) -threads 1 -no_splash -exit scripts/port_registers.tcl > $(3) 2>&1

# $(call picture,STAGE): PNG files of a stage's DEF.
picture = QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) STAGE=$(1) \
	$(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture_$(1).log 2>&1

# $(call scan_shift_sim,NETLIST,REPORT,DIR): the scan shift test of a layout netlist, in the
# simulator with the kit's cell models and no timing, logged in DIR.
scan_shift_sim = scripts/scan_shift_sim --netlist $(1) --report $(2) --work $(3) \
	--simulator "$(SIM_TOOL) sim --top scan_shift_tb --seed 1 -nospecify --threads 4 --build-threads 4"

# $(call clock_session,SCRIPT,CORNER,OUT,CASES): scripts/SCRIPT.tcl on the final layout at one
# corner (ss or ff) in a session of its own, writing OUT, after the fault scripts CASES if any.
# It logs to BUILD/logs under the name of OUT. Exit 2 means that the layout missed a target.
clock_session = mkdir -p $(BUILD)/logs $(dir $(3)); \
	CLOCK_CORNER=$(2) CLOCK_DEF=$(BUILD)/final/$(DESIGN).def CLOCK_SPEF_DIR=build/signoff/$(SIGNOFF_NAME)/parasitics \
	CLOCK_OUT=$(3) CLOCK_CASES="$(4)" $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
	-log $(BUILD)/logs/$(notdir $(basename $(3))).log scripts/$(1).tcl > /dev/null 2>&1

# EQUIVALENCE
# The scan chains end on scan_out, which the RTL ties low, so scan_out is compared in neither
# design. Scan enable and test mode are held off.
EQUIV_CLOCKS := core_clk apb_clk
EQUIV_CONSTANTS := scan_en=0 scan_mode=0
EQUIV_REMOVED_PORTS := scan_out
EQUIV_BUDGET := 300
EQUIV_SETTINGS = $(EQUIV_VERSION); $(SYNTH_VERSION); $(LAYOUT_VERSION); \
	echo clocks $(EQUIV_CLOCKS) constants $(EQUIV_CONSTANTS) removed $(EQUIV_REMOVED_PORTS) budget $(EQUIV_BUDGET)

# $(call equivalence,STAGE,DIR): the netlist of a stage against the RTL, in DIR. The checker
# refuses a path through a link and inputs in its own folder, so it runs in the real folder
# with its inputs in in/. Only its exit 0 passes, since 2 means no answer within the budget.
equivalence = set -e; rm -rf $(2); mkdir -p $(2)/in; dir=$$(readlink -e $(2)); \
	$(if $(filter synth,$(1)),cp $(BUILD)/synth/$(DESIGN).v $$dir/in/$(1).v, \
		export NETLIST_STAGE=$(1) NETLIST_FILE=$$dir/in/$(1).v; $(call layout_step,write_netlist)); \
	tclsh tools/equiv.tcl strip $$dir/in/$(1).v $$dir/in/net.v "$(EQUIV_REMOVED_PORTS)"; \
	cp -r $(BUILD)/synth/stages $$dir/in/stages; \
	$(SYNTH_TOOL) ref --top $(DESIGN) $$(tclsh tools/equiv.tcl libraries) --threads $(THREADS) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $$dir/in/findings.txt \
		-o $$dir/in/ref.v $(RTL_FILES) > $$dir/ref.log 2>&1 || { cat $$dir/ref.log; exit 1; }; \
	tclsh tools/equiv.tcl job in/ref.v in/net.v in/stages "$(EQUIV_CLOCKS)" "$(EQUIV_CONSTANTS)" \
		$(EQUIV_BUDGET) $(THREADS) > $$dir/job.yaml; \
	status=0; (cd $$dir && timeout $$(($(EQUIV_BUDGET) + 300)) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -h 'Verdict' $$dir/eqcheck.log || tail -20 $$dir/run.log; \
	[ $$status -eq 0 ] || { echo "$(2): the equivalence check exited $$status"; exit 1; }; \
	grep -h 'Verdict' $$dir/eqcheck.log > $$dir/verdict.txt

# $(call equivalence_failed,DIR): the verdict line of a proof that did not pass. It fails when
# the proof passed or left no verdict.
equivalence_failed = grep -h 'Verdict' $(1)/eqcheck.log | grep -v 'Verdict: EQUIVALENT'

# $(call path_classes,DB,CORNER,OUT): worst slack and failing endpoints of each path class of
# a stage's database at one corner, with the tree terms on a routed one, into OUT.
path_classes = mkdir -p $(BUILD)/logs $(dir $(3)); CLASS_TERMS=$(CLASS_TERMS) CLASS_DB=$(1) CLASS_CORNER=$(2) CLASS_OUT=$(3) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(BUILD)/logs/$(notdir $(basename $(3))).log \
	scripts/path_classes.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/$(notdir $(basename $(3))).log; exit 1; }
