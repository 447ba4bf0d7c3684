# ----------------------------------------------------------------------------
# checks.mk : simulator and layout-tool steps of the project's checks
# ----------------------------------------------------------------------------
# Included from the project's Makefile, or run alone with make -f.
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD   ?= build
KIT     ?= $(BUILD)/kit
PYTHON  ?= python3
THREADS ?= 8

CHECK_SIM    := poppy
CHECK_LAYOUT := laypnr

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The checks read the routed netlists, or the placed ones with CHECK_STAGE=3_place.
# Each check copies its inputs first, so that a layout run that ends meanwhile
# cannot mix two versions.
CHECKS             ?= $(BUILD)/checks
CHECK_STAGE        ?= final
CHECK_LANE_NETLIST ?= $(BUILD)/kfp_lane/$(CHECK_STAGE).v
CHECK_TOP_NETLIST  ?= $(BUILD)/kfp_top/$(CHECK_STAGE).v
CHECK_LANE_DEF     ?= $(CHECK_LANE_NETLIST:.v=.def)
CHECK_TOP_DEF      ?= $(CHECK_TOP_NETLIST:.v=.def)
CHECK_LANE_VIEWS   ?= $(BUILD)/kfp_lane/views
CHECK_TREE_BUILT   ?= $(if $(filter 2_% 3_%,$(notdir $(basename $(CHECK_TOP_NETLIST)))),0,1)
CHECK_LANES        := u_lane0 u_lane1 u_lane2 u_lane3
CHECK_TIMEOUT      ?= 900
CHECK_SETTINGS     ?=

# SPEF of each level for the flat runs. Left empty, each level is extracted
# when routed and estimated from its placement otherwise.
CHECK_LANE_SPEF ?=
CHECK_TOP_SPEF  ?=

CHECK_DESIGN        ?= designs/kfp_top.json
CHECK_JSON           = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(CHECK_DESIGN)")); print($(1))')
CHECK_RTL           ?= $(call CHECK_JSON," ".join(design["files"]))
CHECK_BENCH         := $(call CHECK_JSON," ".join(design["bench"]["files"]))
CHECK_BENCH_INCLUDE := $(call CHECK_JSON," ".join(design["bench"]["inc"]))
CHECK_PERIOD        := $(call CHECK_JSON,"%g" % design["clocks"][0]["period_ns"])
CHECK_MODELS         = $$(cat $(KIT)/cell_verilog.list $(KIT)/kfp_top.macro_verilog.list)
CHECK_SRAM_CORE      = $$(cat $(KIT)/sram_behavioral.list)
CHECK_CLOCK_GATE    ?= tb/cells/sg13g2_slgcp_1.sv

# Copy a file when its content differs, so that an unchanged input keeps its
# date and rebuilds nothing.
define check_copy
	@test -f $(1) || { echo "check: FAIL, no file $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	@cmp -s $(1) $(2) || cp $(1) $(2)
endef

# Run a tool under the time-out and keep its exit status beside its log.
define check_run
	@echo "check: $(2)"
	@status=0; timeout $(CHECK_TIMEOUT) $(1) > $(2) 2>&1 || status=$$?; echo $$status > $(basename $(2)).status
endef

.PHONY: check-scan check-reset check-power check-flat-timing check-channels check-planted boundary-timing \
        check-control-nets check-planted-control-nets fill-timing check-planted-fill-timing \
        check-scan-kfp_lane check-scan-kfp_top check-reset-rtl check-reset-netlist check-parasitics \
        check-planted-scan check-planted-reset check-planted-power check-planted-flat-timing \
        check-planted-boundary

# ----------------------------------------------------------------------------
# Scan shift through every chain (simulator, four states, kit cell models)
# ----------------------------------------------------------------------------
check-scan: check-scan-kfp_lane check-scan-kfp_top

check-scan-kfp_lane: | $(KIT)/kit.tcl
	$(call check_copy,$(CHECK_LANE_NETLIST),$(CHECKS)/scan/in/kfp_lane.v)
	$(call scan_level,kfp_lane,$(CHECKS)/scan/in/kfp_lane.v)

check-scan-kfp_top: | $(KIT)/kit.tcl
	$(call check_copy,$(CHECK_LANE_NETLIST),$(CHECKS)/scan/in/kfp_lane.v)
	$(call check_copy,$(CHECK_TOP_NETLIST),$(CHECKS)/scan/in/kfp_top.v)
	$(call scan_level,kfp_top,$(CHECKS)/scan/in/kfp_top.v $(CHECKS)/scan/in/kfp_lane.v)

# Chains from the netlist, a harness that shifts them, the run and its judge
define scan_level
	@rm -rf $(CHECKS)/scan/$(1) && mkdir -p $(CHECKS)/scan/$(1)
	$(PYTHON) scripts/check_scan.py prepare --top $(1) $(addprefix --netlist ,$(2)) \
	  $$(printf -- '--models %s ' $(CHECK_MODELS)) --out $(CHECKS)/scan/$(1)
	@printf '%s\n' $(CHECK_MODELS) $(CHECK_SRAM_CORE) $(2) $(CHECKS)/scan/$(1)/harness.sv > $(CHECKS)/scan/$(1)/files.f
	$(call check_run,$(CHECK_SIM) sim -f $(CHECKS)/scan/$(1)/files.f --top check_scan_harness \
	  --timescale 1ns/1ps -DFUNCTIONAL -nospecify --threads 4,$(CHECKS)/scan/$(1)/sim.log)
	$(PYTHON) scripts/check_scan.py judge --out $(CHECKS)/scan/$(1) --log $(CHECKS)/scan/$(1)/sim.log \
	  --status $(CHECKS)/scan/$(1)/sim.status
endef

# ----------------------------------------------------------------------------
# Four-state reset of the RTL and the netlists (simulator)
# ----------------------------------------------------------------------------
check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(CHECK_CLOCK_GATE) $$(cat $(KIT)/kfp_top.macro_verilog.list) $(CHECK_SRAM_CORE) \
	  $(CHECK_RTL) scripts/check_reset.sv > $(CHECKS)/reset/rtl.f
	$(call check_run,$(CHECK_SIM) sim -f $(CHECKS)/reset/rtl.f --top check_reset --timescale 1ns/1ps \
	  -DFUNCTIONAL --threads 4,$(CHECKS)/reset/rtl.log)
	$(PYTHON) scripts/check_reset.py --label "reset, RTL" --log $(CHECKS)/reset/rtl.log \
	  --status $(CHECKS)/reset/rtl.status

check-reset-netlist: | $(KIT)/kit.tcl
	$(call check_copy,$(CHECK_LANE_NETLIST),$(CHECKS)/reset/in/kfp_lane.v)
	$(call check_copy,$(CHECK_TOP_NETLIST),$(CHECKS)/reset/in/kfp_top.v)
	@printf '%s\n' $(CHECK_MODELS) $(CHECK_SRAM_CORE) $(CHECKS)/reset/in/kfp_lane.v $(CHECKS)/reset/in/kfp_top.v \
	  scripts/check_reset.sv > $(CHECKS)/reset/netlist.f
	$(call check_run,$(CHECK_SIM) sim -f $(CHECKS)/reset/netlist.f --top check_reset --timescale 1ns/1ps \
	  -DFUNCTIONAL -nospecify --threads 4,$(CHECKS)/reset/netlist.log)
	$(PYTHON) scripts/check_reset.py --label "reset, $(notdir $(CHECK_TOP_NETLIST)) netlists" \
	  --log $(CHECKS)/reset/netlist.log --status $(CHECKS)/reset/netlist.status

# ----------------------------------------------------------------------------
# Parasitics of both levels (layout tool)
# ----------------------------------------------------------------------------
PARASITICS = $(CHECKS)/parasitics

check-parasitics: | $(KIT)/kit.tcl
	$(call check_copy,$(CHECK_LANE_NETLIST),$(PARASITICS)/kfp_lane.v)
	$(call check_copy,$(CHECK_TOP_NETLIST),$(PARASITICS)/kfp_top.v)
ifeq ($(CHECK_LANE_SPEF)$(CHECK_TOP_SPEF),)
	$(call check_copy,$(CHECK_LANE_DEF),$(PARASITICS)/kfp_lane.def)
	$(call check_copy,$(CHECK_TOP_DEF),$(PARASITICS)/kfp_top.def)
	$(call check_copy,$(CHECK_LANE_VIEWS)/kfp_lane.lef,$(PARASITICS)/kfp_lane.lef)
	$(call check_copy,$(CHECK_LANE_VIEWS)/kfp_lane_typ.lib,$(PARASITICS)/kfp_lane_typ.lib)
	$(call check_run,env KIT_TCL=$(KIT)/kit.tcl CHECK_LEVEL=kfp_lane CHECK_BLOCK_LEFS= CHECK_BLOCK_LIBS= \
	  CHECK_DEF=$(PARASITICS)/kfp_lane.def CHECK_SPEF=$(PARASITICS)/kfp_lane.spef \
	  $(CHECK_LAYOUT) -threads $(THREADS) -exit scripts/check_flat_timing_spef.tcl,$(PARASITICS)/kfp_lane.log)
	$(call check_run,env KIT_TCL=$(KIT)/kit.tcl CHECK_LEVEL=kfp_top \
	  CHECK_BLOCK_LEFS=$(PARASITICS)/kfp_lane.lef CHECK_BLOCK_LIBS=$(PARASITICS)/kfp_lane_typ.lib \
	  CHECK_DEF=$(PARASITICS)/kfp_top.def CHECK_SPEF=$(PARASITICS)/kfp_top.spef \
	  $(CHECK_LAYOUT) -threads $(THREADS) -exit scripts/check_flat_timing_spef.tcl,$(PARASITICS)/kfp_top.log)
	@for level in kfp_lane kfp_top; do \
	  if [ "$$(cat $(PARASITICS)/$$level.status)" != 0 ] || ! grep -q '^CHECK parasitics' $(PARASITICS)/$$level.log; then \
	    echo "check: FAIL, no parasitics for $$level"; tail -5 $(PARASITICS)/$$level.log; exit 1; fi; \
	  echo "$$level $$(sed -n 's/^CHECK parasitics //p' $(PARASITICS)/$$level.log)"; \
	done | paste -sd ',' | sed 's/,/, /' | tee $(PARASITICS)/source.txt
else
	$(call check_copy,$(CHECK_LANE_SPEF),$(PARASITICS)/kfp_lane.spef)
	$(call check_copy,$(CHECK_TOP_SPEF),$(PARASITICS)/kfp_top.spef)
	@echo "kfp_lane from $(CHECK_LANE_SPEF), kfp_top from $(CHECK_TOP_SPEF)" | tee $(PARASITICS)/source.txt
endif

# What the parasitics are, for the reports
PARASITICS_SOURCE = $$(cat $(PARASITICS)/source.txt)

# Flat session of both netlists and their parasitics, at a corner, in a mode
FLAT_ENV = env KIT_TCL=$(KIT)/kit.tcl CHECK_CORNER=$(1) CHECK_SDC=$(2) CHECK_TREE_BUILT=$(CHECK_TREE_BUILT) \
           CHECK_NETLISTS="$(PARASITICS)/kfp_lane.v $(PARASITICS)/kfp_top.v" CHECK_LANES="$(CHECK_LANES)" \
           CHECK_TOP_SPEF=$(PARASITICS)/kfp_top.spef CHECK_LANE_SPEF=$(PARASITICS)/kfp_lane.spef

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy (layout tool)
# ----------------------------------------------------------------------------
CHECK_SDC_func  ?= constraints/kfp_top_func.sdc
CHECK_SDC_shift ?= constraints/kfp_top_shift.sdc

# The functional SDC holds the test pins at their functional values only
# under SIGNOFF_MODE, as sign-off runs it.
check-flat-timing: check-parasitics
	@rm -rf $(CHECKS)/flat_timing && mkdir -p $(CHECKS)/flat_timing
	$(call flat_run,slow,func)
	$(call flat_run,slow,shift)
	$(call flat_run,fast,func)
	$(call flat_run,fast,shift)
	$(PYTHON) scripts/check_flat_timing.py --runs $(CHECKS)/flat_timing --parasitics "$(PARASITICS_SOURCE)"

define flat_run
	$(call check_run,$(call FLAT_ENV,$(1),$(CHECK_SDC_$(2))) $(if $(filter func,$(2)),SIGNOFF_MODE=1) \
	  $(CHECK_LAYOUT) -threads $(THREADS) -exit scripts/check_flat_timing.tcl,$(CHECKS)/flat_timing/$(1)_$(2).log)
endef

# ----------------------------------------------------------------------------
# Each side's share of the lane port paths (layout tool)
# ----------------------------------------------------------------------------
# Prints the figures that the lane's port budgets are derived from, and fails
# when the top's side of a lane port at the slow corner, worst of the four
# lanes, exceeds the budget that the lane's SDC gives it. The lane is timed
# alone with its own SDC and the top with its lanes flat, on sign-off's
# parasitics of each level, at the slow corner for setup and the fast one for
# hold.
BOUNDARY_SIGNOFF     ?= $(BUILD)/signoff
BOUNDARY_LANE_SDC    ?= $(SDC_kfp_lane)
BOUNDARY_TOP_SDC     ?= constraints/kfp_top_func.sdc
BOUNDARY_CORNER_slow := slow_1p08V_125C
BOUNDARY_CORNER_fast := fast_1p32V_m40C

boundary-timing: | $(KIT)/kit.tcl
	@rm -rf $(CHECKS)/boundary && mkdir -p $(CHECKS)/boundary
	$(call boundary_run,lane,slow,max)
	$(call boundary_run,flat,slow,max)
	$(call boundary_run,lane,fast,min)
	$(call boundary_run,flat,fast,min)
	@grep -h '^BOUNDARY' $(CHECKS)/boundary/lane_slow.log $(CHECKS)/boundary/flat_slow.log \
	  $(CHECKS)/boundary/lane_fast.log $(CHECKS)/boundary/flat_fast.log
	$(PYTHON) scripts/check_boundary.py --runs $(CHECKS)/boundary --lanes "$(CHECK_LANES)"

define boundary_run
	$(call check_run,env KIT_TCL=$(KIT)/kit.tcl BOUNDARY_VIEW=$(1) BOUNDARY_SIDE=$(3) CHECK_CORNER=$(2) \
	  CHECK_SDC=$(if $(filter lane,$(1)),$(BOUNDARY_LANE_SDC),$(BOUNDARY_TOP_SDC)) CHECK_TREE_BUILT=1 \
	  CHECK_NETLISTS="$(CHECK_LANE_NETLIST)$(if $(filter flat,$(1)), $(CHECK_TOP_NETLIST))" CHECK_LANES="$(CHECK_LANES)" \
	  CHECK_LANE_SPEF=$(BOUNDARY_SIGNOFF)/kfp_lane/parasitics/$(BOUNDARY_CORNER_$(2)).spef \
	  CHECK_TOP_SPEF=$(BOUNDARY_SIGNOFF)/kfp_top/parasitics/$(BOUNDARY_CORNER_$(2)).spef SIGNOFF_MODE=func \
	  $(CHECK_LAYOUT) -threads $(THREADS) -exit scripts/boundary_timing.tcl,$(CHECKS)/boundary/$(1)_$(2).log)
	@test "$$(cat $(CHECKS)/boundary/$(1)_$(2).status)" = 0 || \
	  { echo "boundary-timing: FAIL, $(1) at $(2)"; tail -5 $(CHECKS)/boundary/$(1)_$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Idle-to-full standard-cell power (Verilator testbench, layout tool)
# ----------------------------------------------------------------------------
# The testbench runs on the netlists with cell models written from the
# typical Liberty. A main of the check's own dumps a VCD over the window that
# the same run printed in a first pass, so the bench itself writes no file.
CHECK_POWER_FULL_RUN    ?= +test=workload
CHECK_POWER_FULL_WINDOW ?= workload_start_ns workload_end_ns
CHECK_POWER_IDLE_RUN    ?= +test=idle
CHECK_POWER_IDLE_WINDOW ?= idle_start_ns idle_end_ns
CHECK_POWER_LIMIT       ?= 0.15
CHECK_POWER_BENCH       ?= $(BUILD)/checks/power_bench/$(CHECK_STAGE)
POWER_BENCH             := $(CHECK_POWER_BENCH)

check-power: check-parasitics $(POWER_BENCH)/obj/bench
	@rm -rf $(CHECKS)/power && mkdir -p $(CHECKS)/power
	$(call power_run,full,$(CHECK_POWER_FULL_RUN),$(CHECK_POWER_FULL_WINDOW))
	$(call power_run,idle,$(CHECK_POWER_IDLE_RUN),$(CHECK_POWER_IDLE_WINDOW))
	$(PYTHON) scripts/check_power.py judge --folder $(CHECKS)/power --limit $(CHECK_POWER_LIMIT) \
	  --parasitics "$(PARASITICS_SOURCE)"

# A first run prints the window, a second dumps it, and the layout tool
# prices the dump at the typical corner. Every register starts at 0, because
# the cell models clear a flop only on a reset edge, and a reset that is low
# from time zero gives none.
define power_run
	$(call check_run,$(POWER_BENCH)/obj/bench $(2) +period_ns=$(CHECK_PERIOD) +verilator+rand+reset+0,$(CHECKS)/power/$(1)_window.log)
	$(PYTHON) scripts/check_power.py window --log $(CHECKS)/power/$(1)_window.log \
	  --status $(CHECKS)/power/$(1)_window.status --figures $(3) > $(CHECKS)/power/$(1).window
	$(call check_run,$(POWER_BENCH)/obj/bench $(2) +period_ns=$(CHECK_PERIOD) +verilator+rand+reset+0 \
	  +activity_file=$(CHECKS)/power/$(1).vcd $$(cat $(CHECKS)/power/$(1).window),$(CHECKS)/power/$(1)_dump.log)
	$(call check_run,$(call FLAT_ENV,typ,$(CHECK_SDC_func)) SIGNOFF_MODE=1 CHECK_SCOPE=TOP/kfp_tb/dut \
	  CHECK_VCD=$(CHECKS)/power/$(1).vcd $(CHECK_LAYOUT) -threads $(THREADS) -exit scripts/check_power.tcl,$(CHECKS)/power/$(1)_power.log)
	@rm -f $(CHECKS)/power/$(1).vcd
endef

# The testbench is rebuilt only when a netlist, the bench or the models change.
$(POWER_BENCH)/cells.v: $(KIT)/cell_lib_typ.list | $(KIT)/kit.tcl
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $$(cat $(KIT)/cell_lib_typ.list); write_verilog -noattr $@"

$(POWER_BENCH)/kfp_lane.v $(POWER_BENCH)/kfp_top.v: check-parasitics
	$(call check_copy,$(PARASITICS)/$(notdir $@),$@)

# Unpacked arrays stay out of the dump, because tracing the testbench's stops
# Verilator 5.046 with an internal error in its localize pass.
$(POWER_BENCH)/obj/bench: $(POWER_BENCH)/cells.v $(POWER_BENCH)/kfp_lane.v $(POWER_BENCH)/kfp_top.v \
                          $(CHECK_BENCH) scripts/check_power.cpp $(CHECK_CLOCK_GATE)
	@rm -rf $(@D)
	@echo "check: building the testbench on the netlists"
	verilator --cc --exe --build --timing --trace-vcd --trace-underscore --trace-max-array 1 --prefix Vbench \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
	  $(addprefix -I,$(CHECK_BENCH_INCLUDE)) --top-module kfp_tb \
	  -j $(THREADS) --Mdir $(@D) -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  $(POWER_BENCH)/cells.v $(CHECK_CLOCK_GATE) $$(cat $(KIT)/kfp_top.macro_verilog.list) $(CHECK_SRAM_CORE) \
	  $(POWER_BENCH)/kfp_lane.v $(POWER_BENCH)/kfp_top.v $(CHECK_BENCH) $(abspath scripts/check_power.cpp) \
	  > $(POWER_BENCH)/build.log 2>&1 || { grep -m 5 '%Error' $(POWER_BENCH)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Channels and spine regions of the top
# ----------------------------------------------------------------------------
# The floorplan check measures both already, so it runs here on the top's
# placed DEF. Region utilization is defined at placement, before the tree and
# the fill, and the check counts a routed DEF's fill and decap cells as logic.
CHECK_CHANNELS_DEF ?= $(BUILD)/kfp_top/3_place.def

check-channels: | $(KIT)/kit.tcl
	$(PYTHON) scripts/check_floorplan.py --kit $(KIT) --def $(CHECK_CHANNELS_DEF) kfp_top

# ----------------------------------------------------------------------------
# Control nets
# ----------------------------------------------------------------------------
# Each level's clock, reset, scan enable and test mode nets after the global
# route and on the final database, in sessions that save nothing. A net
# that the glitch estimate flags, or a clock, scan enable or test mode net
# over the coupling share, fails the check.
CONTROL_OUT     ?= $(CHECKS)/control_nets
CONTROL_RUNS    ?= kfp_lane:5_1_grt kfp_lane:final kfp_top:5_1_grt kfp_top:final
CONTROL_PREPARE ?=

define control_run
	$(call check_run,env $(call LAYOUT_ENV,$(1)) CONTROL_STAGE=$(2) CONTROL_REPORT=$(CONTROL_OUT)/$(1)_$(2).rpt \
	  CONTROL_PREPARE=$(CONTROL_PREPARE) $(CHECK_LAYOUT) -threads $(THREADS) -exit flow/lib/control_report.tcl,$(CONTROL_OUT)/$(1)_$(2).log)
	@grep -h '^control_nets:' $(CONTROL_OUT)/$(1)_$(2).log || true
	@test "$$(cat $(CONTROL_OUT)/$(1)_$(2).status)" = 0 || { echo "check_control_nets: FAIL, $(1) at $(2)"; \
	  grep -h -E 'FAIL|Error' $(CONTROL_OUT)/$(1)_$(2).log | head -5; exit 1; }

endef

check-control-nets: | $(KIT)/kit.tcl
	@rm -rf $(CONTROL_OUT) && mkdir -p $(CONTROL_OUT)
	$(foreach run,$(CONTROL_RUNS),$(call control_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))))
	@echo "check_control_nets: PASS, $(words $(CONTROL_RUNS)) runs"

# ----------------------------------------------------------------------------
# Timing with metal fill
# ----------------------------------------------------------------------------
# Each level's final database is timed without and with fill held at the
# supply, in a session that saves nothing. A level fails when a slack with
# fill is negative, or when an endpoint's slack does not cover its loss
# scaled to the GDS fill.
FILL_TIMING_OUT    ?= $(CHECKS)/fill_timing
FILL_TIMING_LEVELS ?= kfp_lane kfp_top
FILL_TIMING_SDC    ?=

define fill_timing_run
	$(call check_run,env $(call LAYOUT_ENV,$(1)) $(if $(FILL_TIMING_SDC),SDC_FILE=$(FILL_TIMING_SDC)) \
	  FILL_TIMING_REPORT=$(FILL_TIMING_OUT)/$(1).rpt $(CHECK_LAYOUT) -threads $(THREADS) -exit flow/lib/fill_timing.tcl,$(FILL_TIMING_OUT)/$(1).log)
	@grep -h '^fill_timing:' $(FILL_TIMING_OUT)/$(1).log || true
	@test "$$(cat $(FILL_TIMING_OUT)/$(1).status)" = 0 && grep -q '^fill_timing: PASS' $(FILL_TIMING_OUT)/$(1).rpt || \
	  { echo "check_fill_timing: FAIL, $(1)"; grep -h -E 'FAIL|Error' $(FILL_TIMING_OUT)/$(1).log | head -5; exit 1; }

endef

fill-timing: | $(KIT)/kit.tcl $(foreach level,$(FILL_TIMING_LEVELS),$(BUILD)/$(level)/filled.gds)
	@rm -rf $(FILL_TIMING_OUT) && mkdir -p $(FILL_TIMING_OUT)
	$(foreach level,$(FILL_TIMING_LEVELS),$(call fill_timing_run,$(level)))
	@echo "check_fill_timing: PASS, $(FILL_TIMING_LEVELS)"

# ----------------------------------------------------------------------------
# Planted inputs: each check must fail on its own
# ----------------------------------------------------------------------------
PLANTED   := $(CHECKS)/planted
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

check-planted: check-planted-scan check-planted-reset check-planted-power check-planted-flat-timing \
               check-planted-boundary check-planted-control-nets check-planted-fill-timing

# Run a check on a planted input, pass only when it fails with the line expected
define planted
	@mkdir -p $(PLANTED)
	@if $(CHECK_MAKE) $(2) > $(PLANTED)/$(1).log 2>&1; then \
	  echo "check-planted: FAIL, $(1) passed the check"; exit 1; fi
	@grep -q -- "$(3)" $(PLANTED)/$(1).log || { echo "check-planted: FAIL, $(1) failed without '$(3)'"; \
	  tail -20 $(PLANTED)/$(1).log; exit 1; }
	@echo "check-planted: $(1) fails as it must"; grep -m 3 -- "$(3)" $(PLANTED)/$(1).log | sed 's/^/  /'
endef

check-planted-scan:
	$(call check_copy,$(CHECK_LANE_NETLIST),$(PLANTED)/scan_broken_chain/kfp_lane.v)
	sed -f tests/cases/scan_broken_chain/break_chain.sed $(PLANTED)/scan_broken_chain/kfp_lane.v \
	  > $(PLANTED)/scan_broken_chain/broken.v
	@! cmp -s $(PLANTED)/scan_broken_chain/kfp_lane.v $(PLANTED)/scan_broken_chain/broken.v
	$(call planted,scan_broken_chain,check-scan-kfp_lane CHECKS=$(PLANTED)/scan_broken_chain \
	  CHECK_LANE_NETLIST=$(PLANTED)/scan_broken_chain/broken.v,FAIL chain)

check-planted-reset:
	@mkdir -p $(PLANTED)/reset_unreset_count
	sed -f tests/cases/reset_unreset_count/unreset_count.sed rtl/top/collect.sv > $(PLANTED)/reset_unreset_count/collect.sv
	@! cmp -s rtl/top/collect.sv $(PLANTED)/reset_unreset_count/collect.sv
	$(call planted,reset_unreset_count,check-reset-rtl CHECKS=$(PLANTED)/reset_unreset_count \
	  CHECK_RTL="$(subst rtl/top/collect.sv,$(PLANTED)/reset_unreset_count/collect.sv,$(CHECK_RTL))",cnt_valid is unknown)

check-planted-power:
	$(call planted,power_busy_idle,check-power CHECKS=$(PLANTED)/power_busy_idle \
	  CHECK_SETTINGS=tests/cases/power_busy_idle/settings.mk,above the limit)

check-planted-flat-timing:
	$(call planted,flat_timing_short_clock,check-flat-timing CHECKS=$(PLANTED)/flat_timing_short_clock \
	  CHECK_SDC_func=tests/cases/flat_timing_short_clock/kfp_top_func.sdc,setup misses)

check-planted-boundary:
	@mkdir -p $(PLANTED)/boundary_budget_cut
	sed -f tests/cases/boundary_budget_cut/cut_reset_budget.sed $(BOUNDARY_LANE_SDC) \
	  > $(PLANTED)/boundary_budget_cut/kfp_lane_func.sdc
	@! cmp -s $(BOUNDARY_LANE_SDC) $(PLANTED)/boundary_budget_cut/kfp_lane_func.sdc || \
	  { echo "check-planted: FAIL, no rst_n budget cut in $(BOUNDARY_LANE_SDC)"; exit 1; }
	$(call planted,boundary_budget_cut,boundary-timing CHECKS=$(PLANTED)/boundary_budget_cut \
	  BOUNDARY_LANE_SDC=$(PLANTED)/boundary_budget_cut/kfp_lane_func.sdc,FAIL rst_n: top's side .* exceeds its budget of 0.500 ns)

check-planted-control-nets:
	$(call planted,control_root_joined,check-control-nets CONTROL_OUT=$(PLANTED)/control_root_joined \
	  CONTROL_RUNS=kfp_top:5_1_grt CONTROL_PREPARE=tests/cases/control_root_joined/join_root.tcl,FAIL.*flagged by the glitch estimate)

# The lane's clock 0.42 ns short, which leaves its setup positive without
# fill and negative with it
check-planted-fill-timing:
	@mkdir -p $(PLANTED)/fill_timing_short_clock
	sed -f tests/cases/fill_timing_short_clock/cut_period.sed $(SDC_kfp_lane) \
	  > $(PLANTED)/fill_timing_short_clock/kfp_lane_func.sdc
	@! cmp -s $(SDC_kfp_lane) $(PLANTED)/fill_timing_short_clock/kfp_lane_func.sdc || \
	  { echo "check-planted: FAIL, no period cut in $(SDC_kfp_lane)"; exit 1; }
	$(call planted,fill_timing_short_clock,fill-timing FILL_TIMING_OUT=$(PLANTED)/fill_timing_short_clock/runs \
	  FILL_TIMING_LEVELS=kfp_lane FILL_TIMING_SDC=$(PLANTED)/fill_timing_short_clock/kfp_lane_func.sdc,FAIL.*setup_func slack with fill .* is negative)

ifneq ($(CHECK_SETTINGS),)
include $(CHECK_SETTINGS)
endif
