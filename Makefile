# ----------------------------------------------------------------------------
# Makefile : synthesis, layout, checks and CI of kakapo-fp
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

THREADS ?= 8
PYTHON  ?= python3
BUILD   := build
KIT     := $(BUILD)/kit

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The package goes first, because every file is read as one unit.
RTL_COMMON   := rtl/common/kfp_pkg.sv $(filter-out %/kfp_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_kfp_lane := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
RTL_kfp_top  := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv rtl/top/*.sv))

SDC_kfp_lane := constraints/kfp_lane_func.sdc
SDC_kfp_top  := constraints/kfp_top_func.sdc

# The top is built with the lane as a hardened block.
BLACKBOXES_kfp_top := kfp_lane
VIEWS_kfp_top      := $(BUILD)/kfp_lane/views/kfp_lane.lef $(BUILD)/kfp_lane/views/kfp_lane_slow.lib

include tools/flow.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: kit synth-lane place-lane synth-top place-top check-floorplan \
        eqcheck-lane bench ci

kit: $(KIT)/kit.tcl

$(KIT)/kit.tcl: scripts/kit_setup.py
	$(PYTHON) scripts/kit_setup.py --out $(KIT)

synth-lane: $(BUILD)/kfp_lane/1_synth.v
place-lane: $(BUILD)/kfp_lane/3_place.odb $(BUILD)/kfp_lane/views/kfp_lane.lef $(LANE_VIEWS)
synth-top:  $(BUILD)/kfp_top/1_synth.v
place-top:  $(BUILD)/kfp_top/3_place.odb

check-floorplan: place-lane place-top
	$(PYTHON) scripts/check_floorplan.py --kit $(KIT) kfp_lane kfp_top

eqcheck-lane: $(BUILD)/kfp_lane/eqcheck/pass

bench:
	$(MAKE) -f tools/sim.mk bench-verilator

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each step runs in order and stops the run at its first failure.
SIGNOFF := signoff run -j $(THREADS)
WITHDRAWN_CHECKED = $(BUILD)/kfp_lane/1_synth.v $(BUILD)/kfp_lane/3_place.v \
                    $(BUILD)/kfp_lane/3_place.def $(BUILD)/kfp_lane/views/kfp_lane.lef \
                    $(BUILD)/kfp_top/1_synth.v $(BUILD)/kfp_top/3_place.def \
                    $(wildcard $(KIT)/*.list) flow/kfp_lane/floorplan.tcl flow/kfp_top/floorplan.tcl

ci:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) -C tests/cases/withdrawn BUILD=$(abspath $(BUILD))/ci/withdrawn
	$(SIGNOFF) signoff/kfp_lane.toml --only lock,design,bench,mutants --out $(BUILD)/ci/lane_bench
	$(SIGNOFF) signoff/kfp_top.toml --only lock,design,bench,mutants --out $(BUILD)/ci/top_bench
	$(MAKE) place-lane
	$(MAKE) eqcheck-lane
	$(SIGNOFF) signoff/kfp_lane.toml --early $(BUILD)/kfp_lane/3_place.def --out $(BUILD)/ci/lane_early
	$(MAKE) place-top
	$(SIGNOFF) signoff/kfp_top.toml --early $(BUILD)/kfp_top/3_place.def --out $(BUILD)/ci/top_early
	$(MAKE) check-floorplan
	$(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN_CHECKED)
