BENCH_TOP      := viseu_ioa_tb
BENCH_DIR      := build/tb
BENCH_PERIOD   := $(if $(filter 1250,$(CORE_PERIOD)),1.25,1.0)
BENCH_SEED     := 1
BENCH_TIMEOUT  := 120
BENCH_RUNS     := tb/runs.txt
BENCH_DESIGN   := $(sort $(wildcard rtl/*.v)) models/fakeram7_64x256.v
BENCH_CELLS    := tb/cells/ICGx2_ASAP7_75t_R.v
BENCH_SOURCES  := tb/ioa_bench_pkg.sv tb/ioa_peer_pkg.sv tb/ioa_ring_pkg.sv tb/viseu_ioa_tb.sv
BENCH_JOBS     := $(shell nproc)
BENCH_THREADS  := 4

VERILATOR      ?= verilator
POPPY          ?= poppy

BENCH_VERILATOR_BIN := $(BENCH_DIR)/verilator/$(BENCH_TOP)

.PHONY: bench bench-four-state reset-x bench-clean

$(BENCH_VERILATOR_BIN): $(BENCH_CELLS) $(BENCH_DESIGN) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator/obj -o ../$(BENCH_TOP) \
	  $(BENCH_CELLS) $(BENCH_DESIGN) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator/build.log; exit 1; }

# A run passes when its last line, not counting the simulator's own trailer, is BENCH PASS.
define bench_judge
  if [ $$status -ne 0 ]; then verdict="FAIL (exit $$status)"; \
  elif grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|Assertion failed|\$$error' $$log; then verdict=FAIL; \
  elif [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then verdict="FAIL (no BENCH PASS)"; \
  else verdict=PASS; fi; \
  printf '%-28s %-22s %6ss\n' "$$name" "$$verdict" "$$seconds"; \
  grep -h '^FIGURE' $$log | sed 's/^/    /'; \
  [ "$$verdict" = PASS ] || failed=1
endef

bench: $(BENCH_VERILATOR_BIN)
	@test -s $(BENCH_RUNS) || { echo "no runs in $(BENCH_RUNS)"; exit 1; }
	@failed=0; total_start=$$(date +%s.%N); \
	while IFS= read -r run; do \
	  [ -n "$$run" ] || continue; \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/verilator/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(BENCH_VERILATOR_BIN) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
	  $(bench_judge); \
	done < $(BENCH_RUNS); \
	echo "all runs: $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$total_start }") s"; \
	exit $$failed

bench-four-state: $(BENCH_CELLS) $(BENCH_DESIGN) $(BENCH_SOURCES)
	@test -s $(BENCH_RUNS) || { echo "no runs in $(BENCH_RUNS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_CELLS) $(BENCH_DESIGN) $(BENCH_SOURCES) > $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	while IFS= read -r run; do \
	  [ -n "$$run" ] || continue; \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/poppy/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(POPPY) sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
	  $(bench_judge); \
	done < $(BENCH_RUNS); \
	exit $$failed

reset-x: $(BENCH_CELLS) $(BENCH_DESIGN) tb/reset_x_tb.sv
	@mkdir -p $(BENCH_DIR)/reset_x
	@printf '%s\n' $(BENCH_CELLS) $(BENCH_DESIGN) tb/reset_x_tb.sv > $(BENCH_DIR)/reset_x/files.f
	@failed=0; name=reset_x; log=$(BENCH_DIR)/reset_x/reset_x.log; \
	start=$$(date +%s.%N); \
	timeout $(BENCH_TIMEOUT) $(POPPY) sim -f $(BENCH_DIR)/reset_x/files.f --top reset_x_tb --seed $(BENCH_SEED) \
	  --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
	$(bench_judge); \
	exit $$failed

# $(call reset_x_netlist,NETLIST,DIR): the four-state reset bench on a layout netlist, in DIR,
# with the kit's cell models and no timing. The kit models only the RVT cells, so the L and SL
# cells get copies of its models with their names changed. The primitives that the copies
# share are guarded by ifdefs.
FLOW_HOME ?= /opt/orfs/flow
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
RESET_X_NETLIST_TIMEOUT := 1200

define reset_x_netlist
  test -s $(1) || { echo "no netlist $(1)"; exit 1; }; \
  rm -rf $(2); \
  for flavour in L SL; do \
    mkdir -p $(2)/cells/$$flavour; \
    for model in $(KIT_MODELS); do \
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_MODEL_DIR)/$$model > $(2)/cells/$$flavour/$$model || exit 1; \
    done; \
  done; \
  printf '%s\n' $(addprefix $(KIT_MODEL_DIR)/,$(KIT_MODELS)) $(foreach flavour,L SL,$(addprefix $(2)/cells/$(flavour)/,$(KIT_MODELS))) \
    models/fakeram7_64x256.v $(1) tb/reset_x_tb.sv > $(2)/files.f; \
  failed=0; name=reset_x_netlist; log=$(2)/reset_x.log; \
  start=$$(date +%s.%N); \
  timeout $(RESET_X_NETLIST_TIMEOUT) $(POPPY) sim -f $(2)/files.f --top reset_x_tb --seed $(BENCH_SEED) -nospecify \
    --threads 4 --build-threads 4 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
  $(bench_judge); \
  exit $$failed
endef

bench-clean:
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/poppy $(BENCH_DIR)/reset_x $(BENCH_DIR)/reset_x_netlist
