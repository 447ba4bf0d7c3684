# ----------------------------------------------------------------------------
# sim.mk : simulator targets for the top-level testbench
# ----------------------------------------------------------------------------
# Included from the project's Makefile or run alone with make -f tools/sim.mk.
# Files, runs and clock period come from the design description.

BENCH_DESIGN  ?= designs/kfp_top.json
BENCH_BUILD   ?= build/bench
BENCH_JOBS    ?= 4
BENCH_SRAM    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BENCH_JSON     = python3 -c 'import json, re, sys; design = json.load(open("$(BENCH_DESIGN)")); $(1)'
BENCH_TOP     := $(shell $(call BENCH_JSON,print(design["bench"]["top"])))
BENCH_SOURCES := $(shell $(call BENCH_JSON,print(" ".join(design["files"] + design["bench"]["files"]))))
BENCH_PERIOD  := $(shell $(call BENCH_JSON,print("%g" % design["clocks"][0]["period_ns"])))
BENCH_INC     := $(shell $(call BENCH_JSON,print(" ".join(design["bench"]["inc"]))))
BENCH_MODELS   = tb/cells/sg13g2_slgcp_1.sv \
                 $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(BENCH_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 $(BENCH_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                 $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# One line per run: its name, then its plusargs. The name leaves out a
# +cases folder, which would put a slash into the log's name.
BENCH_RUNS     = $(call BENCH_JSON,[print(re.sub(r"\+cases=\S*", "", entry).replace(" ", "").replace("+", "_").strip("_") + " " + entry + " +period_ns=$(BENCH_PERIOD)") for entry in design["bench"]["plusargs"]])

# A run passes when its last line of its own is BENCH PASS and nothing failed
define BENCH_VERDICT
for log in $(1)/*.log; do \
  last=$$(grep -v -E '^(- |FIGURE |SIGNOFF |poppy: )|warning' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
  if grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|[Ee]rror:' $$log || [ "$$last" != "BENCH PASS" ]; then \
    echo "FAIL $$(basename $$log .log): $$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|[Ee]rror:' $$log || echo "$$last")"; \
    failed=1; \
  else \
    echo "PASS $$(basename $$log .log)"; \
  fi; \
done; \
test -z "$$failed"
endef

.PHONY: bench-verilator bench-poppy

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
# The bench's tasks are inlined into one large process that takes minutes to
# optimise, so the model is compiled at -O0, which costs seconds when it runs.
bench-verilator:
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_INC)" -a -n "$(BENCH_SOURCES)" || { echo "bench: FAIL, $(BENCH_DESIGN) gives no bench top, include folder or files"; exit 1; }
	rm -rf $(BENCH_BUILD)/verilator/runs
	mkdir -p $(BENCH_BUILD)/verilator/runs
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL $(addprefix -I,$(BENCH_INC)) --top-module $(BENCH_TOP) -j 4 --Mdir $(BENCH_BUILD)/verilator/obj -o bench \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	  || (grep -E '^%Error' $(BENCH_BUILD)/verilator/build.log | head; exit 1)
	$(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -L 1 sh -c \
	  '$(BENCH_BUILD)/verilator/obj/bench "$$@" > $(BENCH_BUILD)/verilator/runs/$$0.log 2>&1 || true'
	@$(call BENCH_VERDICT,$(BENCH_BUILD)/verilator/runs)

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------
bench-poppy:
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_INC)" -a -n "$(BENCH_SOURCES)" || { echo "bench: FAIL, $(BENCH_DESIGN) gives no bench top, include folder or files"; exit 1; }
	rm -rf $(BENCH_BUILD)/poppy/runs
	mkdir -p $(BENCH_BUILD)/poppy/runs
	printf '%s\n' $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BUILD)/poppy/files.f
	$(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -L 1 sh -c \
	  'poppy sim -f $(BENCH_BUILD)/poppy/files.f --top $(BENCH_TOP) --timescale 1ns/1ps -DFUNCTIONAL $(foreach folder,$(BENCH_INC),-I $(folder)) \
	     --cache $(BENCH_BUILD)/poppy/cache --threads 1 "$$@" > $(BENCH_BUILD)/poppy/runs/$$0.log 2>&1 || true'
	@$(call BENCH_VERDICT,$(BENCH_BUILD)/poppy/runs)
