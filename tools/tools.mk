THREADS ?= 8

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
PICTURE_TOOL := openroad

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

# $(call layout_step,SCRIPT): one step of flow/, logged under BUILD/logs.
layout_step = mkdir -p $(BUILD)/logs; FLOW_BUILD=$(BUILD) THREADS=$(THREADS) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	|| { tail -20 $(BUILD)/logs/$(1).log; exit 1; }; \
	$(call log_clean,$(BUILD)/logs/$(1).log,$(LAYOUT_LOG_FAULTS))

# $(call floorplan_check,DB,ALLOW,CASE,LOG): the project's floorplan check on a database.
floorplan_check = CHECK_DB=$(1) CHECK_ALLOW="$(2)" CHECK_CASE="$(3)" \
	$(LAYOUT_TOOL) -threads 1 -no_splash -exit scripts/check_floorplan.tcl > $(4) 2>&1

# $(call picture,STAGE): PNG files of a stage's DEF.
picture = QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) STAGE=$(1) \
	$(PICTURE_TOOL) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture_$(1).log 2>&1
