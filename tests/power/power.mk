# MACRO CLOCK ENABLES
# The bench's workload run on the RTL, with a monitor bound beside the bench that counts each
# macro pair's clock edges and those at which its access enable is 1. POWER_BASELINE names the
# sign-off folder of a layout with ungated pairs (run 017's for release 1.1). Its activity must
# agree with the counts, and with its power they give the workload power of gated pairs.
POWER_DIR := build/power_derivation
POWER_MONITOR := tests/power/macro_enables.sv
POWER_BIN := $(POWER_DIR)/$(BENCH_TOP)
POWER_LOG := $(POWER_DIR)/workload.log
POWER_TEST := $(POWER_DIR)/test
POWER_BASELINE ?=
power_arguments = --baseline $(1) --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	--limits signoff/$(DESIGN).limits.toml

.PHONY: macro-enables power-derivation test-power-derivation power-baseline

$(POWER_BIN): $(BENCH_CELLS) $(BENCH_DESIGN) $(BENCH_SOURCES) $(POWER_MONITOR)
	@mkdir -p $(POWER_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module $(BENCH_TOP) --Mdir $(POWER_DIR)/obj -o ../$(BENCH_TOP) \
	  $(BENCH_CELLS) $(BENCH_DESIGN) $(BENCH_SOURCES) $(POWER_MONITOR) > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -30 $(POWER_DIR)/build.log; exit 1; }

$(POWER_LOG): $(POWER_BIN)
	timeout $(BENCH_TIMEOUT) $(POWER_BIN) +test=workload +period_ns=$(BENCH_PERIOD) > $@.part 2>&1 \
	  || { tail -20 $@.part; exit 1; }
	mv $@.part $@

macro-enables: $(POWER_LOG)
	python3 scripts/macro_enables.py $(POWER_LOG)

power-baseline:
	@test -n "$(POWER_BASELINE)" || { echo "POWER_BASELINE must name the sign-off folder of a layout with ungated pairs"; exit 1; }
	@test -d "$(POWER_BASELINE)" || { echo "no folder $(POWER_BASELINE)"; exit 1; }

power-derivation: $(POWER_LOG) power-baseline
	python3 scripts/macro_enables.py $(POWER_LOG) $(call power_arguments,$(POWER_BASELINE))

# Each altered input must fail the script with its own message, and the unaltered copy pass.
POWER_EDIT_intact := true
POWER_EDIT_no_pass := sed -i '/^BENCH PASS$$/d' workload.log
POWER_EDIT_gate_edges := sed -i -E 's/^(ENABLES receive 2 .* passed )[0-9]+/\1999/' workload.log
POWER_EDIT_activity := sed -i -E '/u_replay_buffer\.g_channel..1..\.u_low\.u_macro\.ce_in/ s/\{[^ ]+ /{1e+08 /' activity/activity.tcl
POWER_EDIT_length := python3 -c 'import json; report = json.load(open("report.json")); \
	report["checks"]["power"]["figures"]["workload_ns"]["value"] += 10; json.dump(report, open("report.json", "w"))'
POWER_MESSAGE_intact := goal
POWER_MESSAGE_no_pass := did not end in BENCH PASS
POWER_MESSAGE_gate_edges := gate passed 999 edges
POWER_MESSAGE_activity := in the activity, 321 in the run
POWER_MESSAGE_length := the run lasts

# $(call power_case,NAME): one altered copy of the log and the baseline, under POWER_TEST/NAME.
power_case = rm -rf $(POWER_TEST)/$(1); mkdir -p $(POWER_TEST)/$(1)/power $(POWER_TEST)/$(1)/activity; \
	cp $(POWER_LOG) $(POWER_TEST)/$(1)/workload.log; \
	cp $(POWER_BASELINE)/report.json $(POWER_TEST)/$(1)/; \
	cp $(POWER_BASELINE)/power/instances.tsv $(POWER_TEST)/$(1)/power/; \
	cp $(POWER_BASELINE)/activity/activity.tcl $(POWER_TEST)/$(1)/activity/; \
	(cd $(POWER_TEST)/$(1) && $(POWER_EDIT_$(1))) || exit 1; \
	python3 scripts/macro_enables.py $(POWER_TEST)/$(1)/workload.log $(call power_arguments,$(POWER_TEST)/$(1)) \
	  > $(POWER_TEST)/$(1).log 2>&1; status=$$?; \
	if [ $(1) = intact ]; then [ $$status -eq 0 ] || { cat $(POWER_TEST)/$(1).log; exit 1; }; \
	elif [ $$status -eq 0 ]; then echo "$(1): the script passed an altered input"; exit 1; fi; \
	grep -qF '$(POWER_MESSAGE_$(1))' $(POWER_TEST)/$(1).log || { cat $(POWER_TEST)/$(1).log; exit 1; }; \
	echo "$(1): $$(tail -n 1 $(POWER_TEST)/$(1).log)"

test-power-derivation: $(POWER_LOG) power-baseline
	@$(foreach case,intact no_pass gate_edges activity length,$(call power_case,$(case));)
