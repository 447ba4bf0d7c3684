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

SHIFT_SDC_kfp_lane := constraints/kfp_lane_shift.sdc
SHIFT_SDC_kfp_top  := constraints/kfp_top_shift.sdc

# The top is built with the lane as a hardened block.
BLACKBOXES_kfp_top := kfp_lane
VIEWS_kfp_top      := $(BUILD)/kfp_lane/views/kfp_lane.lef \
                      $(foreach corner,slow typ fast,$(BUILD)/kfp_lane/views/kfp_lane_$(corner).lib)
GDS_VIEWS_kfp_top  := $(BUILD)/kfp_lane/views/kfp_lane.gds

include tools/flow.mk
include tools/checks.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: kit synth-lane place-lane synth-top place-top check-floorplan \
        equivalence-lane equivalence-top bench ci check-withdrawn route-lane gds-lane views-lane route-top gds-top views-top check-withdrawn-final \
        gds views signoff signoff-release paths check-planted-paths pin-map spare-map check-planted-pin-map check-planted-spare-map pictures

kit: $(KIT)/kit.tcl

$(KIT)/kit.tcl: scripts/kit_setup.py
	$(PYTHON) scripts/kit_setup.py --out $(KIT)

synth-lane: $(BUILD)/kfp_lane/1_synth.v
place-lane: $(BUILD)/kfp_lane/3_place.odb
synth-top:  $(BUILD)/kfp_top/1_synth.v
place-top:  $(BUILD)/kfp_top/3_place.odb

route-lane: $(BUILD)/kfp_lane/final.odb
gds-lane:   $(BUILD)/kfp_lane/final.gds $(BUILD)/kfp_lane/filled.gds
views-lane: $(kfp_lane_VIEWS) $(foreach view,gds v func.sdc shift.sdc,$(BUILD)/kfp_lane/views/kfp_lane.$(view))
views-top:  $(kfp_top_VIEWS) $(foreach view,gds v func.sdc shift.sdc,$(BUILD)/kfp_top/views/kfp_top.$(view))
route-top:  $(BUILD)/kfp_top/final.odb
gds-top:    $(BUILD)/kfp_top/final.gds $(BUILD)/kfp_top/filled.gds

gds:   gds-lane gds-top
views: views-lane views-top

check-floorplan: place-lane place-top
	$(PYTHON) scripts/check_floorplan.py --kit $(KIT) kfp_lane kfp_top

equivalence-lane: $(BUILD)/kfp_lane/equivalence/pass
equivalence-top:  $(EQ_TOP_DIR)/pass

bench:
	$(MAKE) -f tools/sim.mk bench-verilator BENCH_DESIGN=designs/kfp_top.json

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout merges the routed DEF with the cells' and macros' own layouts, and
# with a hardened block's GDS. The kit's SRAM layouts leave some bit-cell
# kit cells empty.
LYT         := $(KIT)/platform/sg13g2.lyt
EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
level_lefs  = $$(cat $(KIT)/tech_lef.list $(KIT)/cell_lef.list $(KIT)/$(1).macro_lef.list) $(filter %.lef,$(VIEWS_$(1)))
level_gds   = $$(cat $(KIT)/cell_gds.list $(KIT)/$(1).macro_gds.list) $(GDS_VIEWS_$(1))

$(BUILD)/%/gds.stamp: FORCE | $(BUILD)/%/final.odb $$(GDS_VIEWS_$$*)
	$(call stamp,$(@D)/final.def $(call level_lefs,$*) $(call level_gds,$*) flow/lib/merge_gds.py,$(EMPTY_CELLS))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	@echo "$*: final.gds"
	@klayout -zz -r flow/lib/merge_gds.py -rd design=$(@D)/final.def -rd top=$* -rd lyt=$(LYT) \
	  -rd lefs="$(call level_lefs,$*)" -rd gds="$(call level_gds,$*)" -rd empty='$(EMPTY_CELLS)' \
	  -rd out=$@ > $(@D)/logs/7_gds.log 2>&1 || { tail -20 $(@D)/logs/7_gds.log; exit 1; }
	@tail -1 $(@D)/logs/7_gds.log

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each level's fill goes into its own top cell. The top fills TopMetal2 over
# the lanes, whose own GDS carries their fill on the layers below, so the
# top's merge reads the lane's filled GDS through its hand-off copy.
FILL_LAYERS_kfp_lane := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_LAYERS_kfp_top  := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
FILL_BLOCKS          := RM_IHPSG13_.*|kfp_lane

$(BUILD)/%/fill.stamp: FORCE | $(BUILD)/%/final.gds
	$(call stamp,$(@D)/final.gds scripts/fill_gds.py,$(FILL_LAYERS_$*) $(FILL_BLOCKS))

$(BUILD)/%/filled.gds: $(BUILD)/%/fill.stamp
	$(call logged,$*,7_fill,klayout -b -r scripts/fill_gds.py -rd input=$(@D)/final.gds -rd top=$* -rd out=$@ \
	  -rd layers="$(FILL_LAYERS_$*)" -rd blocks='$(FILL_BLOCKS)' -rd threads=$(THREADS))
	@grep '^fill_gds:' $(@D)/logs/7_fill.log | tail -n +3

# Global and window density of a GDS, by default the filled top with the
# figures over each lane's outline
DENSITY_OUT      ?= $(BUILD)/checks/density
DENSITY_GDS      ?= $(BUILD)/kfp_top/filled.gds
DENSITY_TOP      ?= kfp_top
DENSITY_OUTLINES ?= kfp_lane
DENSITY_LAYERS   ?=

.PHONY: check-density density-report check-planted-density

check-density: $(BUILD)/kfp_top/filled.gds
	@$(MAKE) --no-print-directory density-report

density-report:
	@mkdir -p $(DENSITY_OUT)
	klayout -b -r scripts/density_report.py -rd gds=$(DENSITY_GDS) -rd top=$(DENSITY_TOP) \
	  -rd outlines=$(DENSITY_OUTLINES) -rd layers="$(DENSITY_LAYERS)" -rd threads=$(THREADS) \
	  -rd out=$(DENSITY_OUT)/$(DENSITY_TOP).rst

# The lane's unfilled GDS judged as a chip of its own, which fails on Metal2
check-planted: check-planted-density

check-planted-density: $(BUILD)/kfp_lane/final.gds
	$(call planted,density_lane_unfilled,density-report DENSITY_GDS=$< DENSITY_TOP=kfp_lane DENSITY_OUTLINES= \
	  DENSITY_LAYERS=Metal2 DENSITY_OUT=$(PLANTED)/density_lane_unfilled,Metal2 .* FAIL)

# ----------------------------------------------------------------------------
# Lane fill at the lane's edge
# ----------------------------------------------------------------------------
# A Metal3 fill shape is planted in the lane 0.05 um inside its outline,
# beside a top wire that runs along the edge, and the kit's metal filler
# rules run on a window of the filled top around it. The same window without
# the shape must be clean, and with it must break M3Fil.c. The other rules
# are left out, because the window cuts pin and supply shapes at its edge.
KIT_DRC       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
FILL_EDGE_OUT := $(PLANTED)/fill_lane_edge
DRC_WINDOW    ?=

.PHONY: drc-window check-planted-fill-edge

drc-window:
	@test -f "$(DRC_WINDOW).gds" || { echo "drc-window: FAIL, no $(DRC_WINDOW).gds"; exit 1; }
	PDK=ihp-sg13g2 $(PYTHON) $(KIT_DRC) --path=$(abspath $(DRC_WINDOW)).gds --topcell=fill_lane_edge \
	  --run_dir=$(abspath $(DRC_WINDOW)) --table=metalnfiller --no_feol --no_density --disable_extra_rules --mp=1 --density_thr=1

check-planted: check-planted-fill-edge

check-planted-fill-edge: $(BUILD)/kfp_top/filled.gds
	@rm -rf $(FILL_EDGE_OUT) && mkdir -p $(FILL_EDGE_OUT)
	klayout -b -r tests/cases/fill_lane_edge/plant.py -rd gds=$(abspath $<) -rd top=kfp_top -rd lane=kfp_lane \
	  -rd layer=30 -rd out=$(abspath $(FILL_EDGE_OUT))
	@$(MAKE) --no-print-directory drc-window DRC_WINDOW=$(FILL_EDGE_OUT)/clean > $(FILL_EDGE_OUT)/clean.log 2>&1 \
	  || { grep -E 'Violated|FAIL' $(FILL_EDGE_OUT)/clean.log; echo "$@: FAIL, the window without the planted shape is not clean"; exit 1; }
	@echo "$@: the window without the planted shape is clean"
	$(call planted,fill_lane_edge,drc-window DRC_WINDOW=$(FILL_EDGE_OUT)/planted,Violated rules are : .*M3Fil.c)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# OpenROAD draws each level's routed DEF, since the layout tool draws no
# pictures. The pictures are committed, so they are drawn from the DEF
# already built and never start the flow. The widths keep each file near
# 300 kB.
PICTURE_WIDTH_kfp_top  := 900
PICTURE_WIDTH_kfp_lane := 480

.PHONY: pictures
pictures: doc/layout_top.png doc/layout_lane.png

doc/layout_%.png: $(BUILD)/kfp_%/final.def flow/lib/picture.tcl
	@echo "kfp_$*: $@"
	@mkdir -p $(BUILD)/kfp_$*/logs
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(call level_lefs,kfp_$*)" PICTURE_DEF=$< \
	  PICTURE_WIDTH=$(PICTURE_WIDTH_kfp_$*) PICTURE_PNG=$@ \
	  openroad -no_splash -no_init -threads $(THREADS) -gui -exit flow/lib/picture.tcl \
	  > $(BUILD)/kfp_$*/logs/7_picture.log 2>&1 || { tail -20 $(BUILD)/kfp_$*/logs/7_picture.log; exit 1; }
	@grep '^picture:' $(BUILD)/kfp_$*/logs/7_picture.log

# Layout, netlist and constraints of each level as handed on: the lane's to
# the top, the top's to chip integration
define level_handoff
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/filled.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

# Plain SDC of each mode, with the reference pins of the port budgets found
# on the routed netlist and parasitics
$(BUILD)/$(1)/views/$(1).%.sdc: constraints/$(1)_%.sdc scripts/view_sdc.tcl $(BUILD)/$(1)/views/$(1).v \
                                $(BUILD)/$(1)/views/$(1).spef $(VIEWS_$(1)) $(KIT)/kit.tcl $(wildcard $(KIT)/*.list)
	$$(call logged,$(1),7_view_sdc_$$*,KIT_TCL=$(KIT)/kit.tcl VIEW_LEVEL=$(1) VIEW_MODE=$$* VIEW_SDC=$$< \
	  VIEW_NETLIST=$(BUILD)/$(1)/views/$(1).v VIEW_SPEF=$(BUILD)/$(1)/views/$(1).spef VIEW_BLOCKS="$(VIEWS_$(1))" \
	  VIEW_OUT=$$@ openroad -no_splash -no_init -threads 1 -exit scripts/view_sdc.tcl)
endef

$(foreach level,kfp_lane kfp_top,$(eval $(call level_handoff,$(level))))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level is brought up to date to GDS, then each level is signed off in
# a whole run of its own, the lane first, since the top reads its views, and
# then the project's own checks run. Each step runs even when one before it
# failed, and the target fails if any did.
OWN_CHECKS := check-scan check-reset check-flat-timing check-power check-floorplan \
              check-channels check-withdrawn-final check-view-sdc check-views-top \
              equivalence-top check-lane-clock boundary-timing check-control-nets fill-timing \
              check-density

# The antenna check of both levels runs in the background beside the
# sign-off runs, since the top's run takes about 26 minutes.
signoff: gds views $(BUILD)/checks/antenna/layered.drc
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 antenna-kfp_lane antenna-kfp_top > $(ANTENNA_RUNS)/levels.log 2>&1 & \
	antenna_levels=$$!; \
	$(SIGNOFF) signoff/kfp_lane.toml --out $(BUILD)/signoff/kfp_lane || status=1; \
	$(SIGNOFF) signoff/kfp_top.toml --out $(BUILD)/signoff/kfp_top || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	antenna=0; \
	wait $$antenna_levels || antenna=1; \
	cat $(ANTENNA_RUNS)/levels.log; \
	if [ $$antenna != 0 ]; then echo "signoff: check-antenna failed"; status=1; fi; \
	exit $$status

# The release bars on the levels as built, the lane first
signoff-release:
	$(SIGNOFF) --release signoff/kfp_lane.toml --out $(BUILD)/signoff/kfp_lane
	$(SIGNOFF) --release signoff/kfp_top.toml --out $(BUILD)/signoff/kfp_top

# ----------------------------------------------------------------------------
# Worst paths and pin maps
# ----------------------------------------------------------------------------
# The path excerpts must be written from a finished sign-off run, because a
# run empties its folder when it starts.
SIGNOFF_RUNS ?= $(BUILD)/signoff
PLANTED_OUT  := $(BUILD)/checks/planted

paths:
	$(PYTHON) scripts/path_excerpt.py $(SIGNOFF_RUNS)/kfp_lane --out runs/paths_kfp_lane.txt
	$(PYTHON) scripts/path_excerpt.py $(SIGNOFF_RUNS)/kfp_top --out runs/paths_kfp_top.txt

pin-map:
	$(PYTHON) scripts/pin_map.py $(BUILD)/kfp_top/views/kfp_top.lef --out doc/integration.rst --region 'top pin map'
	$(PYTHON) scripts/pin_map.py $(BUILD)/kfp_lane/views/kfp_lane.lef --out doc/pin_map_lane.rst

spare-map:
	$(PYTHON) scripts/spare_map.py kfp_top $(BUILD)/kfp_top/final.def --kit $(KIT) --build $(BUILD) \
	  --out doc/integration.rst --region 'top spare map' --cells
	$(PYTHON) scripts/spare_map.py kfp_lane $(BUILD)/kfp_lane/final.def --kit $(KIT) --build $(BUILD) \
	  --out doc/integration.rst --region 'lane spare map'

# Pass only when the planted input fails with the message expected
define planted_input
	@mkdir -p $(PLANTED_OUT)
	@if $(1) --out $(PLANTED_OUT)/$(2).out > $(PLANTED_OUT)/$(2).log 2>&1; then \
	  echo "$@: FAIL, $(2) passed"; exit 1; fi
	@grep -q -- "$(3)" $(PLANTED_OUT)/$(2).log || { echo "$@: FAIL, $(2) failed without '$(3)'"; \
	  cat $(PLANTED_OUT)/$(2).log; exit 1; }
	@echo "$@: $(2) fails as it must"; sed 's/^/  /' $(PLANTED_OUT)/$(2).log
endef

check-planted-paths:
	$(call planted_input,$(PYTHON) scripts/path_excerpt.py tests/cases/path_excerpt_bad,path_excerpt_bad,hold.rpt:75: .* ends before its arrival time)

check-planted-pin-map:
	$(call planted_input,$(PYTHON) scripts/pin_map.py tests/cases/pin_map_off_edge/off_edge.lef,pin_map_off_edge,pin lor_ready cannot be placed on one edge)

# The spare map refuses the lane with one group short
check-planted-spare-map: check-planted-spare-group
	$(call planted_input,$(PYTHON) scripts/spare_map.py kfp_lane $(PLANTED)/spare_group_short/kfp_lane.def \
	  --kit $(KIT) --build $(BUILD),spare_map_short,group 7: no xor)

check-planted: check-planted-paths check-planted-pin-map check-planted-spare-map

# ----------------------------------------------------------------------------
# Planted spare groups and scan chains
# ----------------------------------------------------------------------------
# The floorplan check of one level on a DEF of its own, without the flow
FLOORPLAN_LEVEL ?= kfp_lane
FLOORPLAN_DEF   ?= $(BUILD)/$(FLOORPLAN_LEVEL)/3_place.def

# The lane's placed DEF and the netlist that the scan check reads, and the
# top's placed DEF, planted in copies
SPARE_LANE_DEF     ?= $(BUILD)/kfp_lane/3_place.def
SPARE_LANE_NETLIST ?= $(CHECK_LANE_NETLIST)
SPARE_TOP_DEF      ?= $(BUILD)/kfp_top/3_place.def

.PHONY: check-floorplan-def check-planted-spare-region check-planted-spare-group check-planted-spare-chain \
        check-planted-scan-off-chain
check-planted: check-planted-spare-region check-planted-spare-group check-planted-spare-chain \
               check-planted-scan-off-chain

check-floorplan-def: | $(KIT)/kit.tcl
	$(PYTHON) scripts/check_floorplan.py --kit $(KIT) --build $(BUILD) --def $(FLOORPLAN_DEF) $(FLOORPLAN_LEVEL)

# Every group of the lane's east strip and of the top's centre removed
check-planted-spare-region: | $(KIT)/kit.tcl
	@mkdir -p $(PLANTED)/spare_region_empty
	$(PYTHON) tests/cases/spare_region_empty/drop_region.py --kit $(KIT) --build $(BUILD) kfp_lane 'east strip' \
	  $(SPARE_LANE_DEF) $(PLANTED)/spare_region_empty/kfp_lane.def
	$(call planted,spare_region_empty,check-floorplan-def FLOORPLAN_DEF=$(PLANTED)/spare_region_empty/kfp_lane.def,FAIL  spare groups .*east strip 0)
	$(PYTHON) tests/cases/spare_region_empty/drop_region.py --kit $(KIT) --build $(BUILD) kfp_top centre \
	  $(SPARE_TOP_DEF) $(PLANTED)/spare_region_empty/kfp_top.def
	$(call planted,spare_region_empty_top,check-floorplan-def FLOORPLAN_LEVEL=kfp_top \
	  FLOORPLAN_DEF=$(PLANTED)/spare_region_empty/kfp_top.def,FAIL  spare groups .*centre 0)

# One group of the lane without its exclusive-or
check-planted-spare-group: | $(KIT)/kit.tcl
	@mkdir -p $(PLANTED)/spare_group_short
	$(PYTHON) tests/cases/spare_group_short/drop_cell.py $(SPARE_LANE_DEF) spare_7_xor \
	  $(PLANTED)/spare_group_short/kfp_lane.def
	$(call planted,spare_group_short,check-floorplan-def FLOORPLAN_DEF=$(PLANTED)/spare_group_short/kfp_lane.def,FAIL  spare groups complete .*group 7: no xor)

# A spare flop stitched into a lane chain, in the DEF and in the netlist
check-planted-spare-chain: | $(KIT)/kit.tcl
	@mkdir -p $(PLANTED)/spare_flop_on_chain
	$(PYTHON) tests/cases/spare_flop_on_chain/chain_spare.py $(SPARE_LANE_DEF) $(SPARE_LANE_NETLIST) \
	  $(PLANTED)/spare_flop_on_chain/kfp_lane.def $(PLANTED)/spare_flop_on_chain/kfp_lane.v
	$(call planted,spare_flop_on_chain,check-floorplan-def FLOORPLAN_DEF=$(PLANTED)/spare_flop_on_chain/kfp_lane.def,FAIL  spare flops off the chains .* on scan_out)
	$(call planted,spare_flop_on_chain_scan,check-scan-kfp_lane CHECKS=$(PLANTED)/spare_flop_on_chain/run \
	  CHECK_LANE_NETLIST=$(PLANTED)/spare_flop_on_chain/kfp_lane.v,FAIL spare flop spare_[0-9]*_flop_[0-9] on chain)

# A design flop of a lane chain passed over, in the DEF and in the netlist
check-planted-scan-off-chain: | $(KIT)/kit.tcl
	@mkdir -p $(PLANTED)/scan_flop_off_chain
	$(PYTHON) tests/cases/scan_flop_off_chain/skip_flop.py $(SPARE_LANE_DEF) $(SPARE_LANE_NETLIST) \
	  $(PLANTED)/scan_flop_off_chain/kfp_lane.def $(PLANTED)/scan_flop_off_chain/kfp_lane.v
	$(call planted,scan_flop_off_chain,check-floorplan-def FLOORPLAN_DEF=$(PLANTED)/scan_flop_off_chain/kfp_lane.def,FAIL  every scan flop on a chain .* on none)
	$(call planted,scan_flop_off_chain_scan,check-scan-kfp_lane CHECKS=$(PLANTED)/scan_flop_off_chain/run \
	  CHECK_LANE_NETLIST=$(PLANTED)/scan_flop_off_chain/kfp_lane.v,FAIL 1 of [0-9]* scan flops on no chain)

# ----------------------------------------------------------------------------
# Planted reset branch
# ----------------------------------------------------------------------------
# The placed top with u_lane0's last reset buffer moved to the die's centre
RESET_BRANCH_DEF ?= $(BUILD)/kfp_top/3_place.def
RESET_BRANCH_OUT := $(PLANTED)/reset_branch_far

.PHONY: check-planted-reset-branch
check-planted: check-planted-reset-branch

check-planted-reset-branch: place-top | $(KIT)/kit.tcl
	@mkdir -p $(RESET_BRANCH_OUT)
	$(PYTHON) tests/cases/reset_branch_far/move_branch.py $(RESET_BRANCH_DEF) u_lane0 $(RESET_BRANCH_OUT)/kfp_top.def
	$(call planted,reset_branch_far,check-channels CHECK_CHANNELS_DEF=$(RESET_BRANCH_OUT)/kfp_top.def,FAIL  reset branch u_lane0 .* um from rst_n)

# ----------------------------------------------------------------------------
# Assertions on planted RTL
# ----------------------------------------------------------------------------
# Each case copies the RTL, testbench and cases into a folder of its own,
# plants a fault with its sed script and runs one run of the Verilator bench
# there. It passes only when the run's first failure is the assertion named.
ASSERTION_RUNS := $(abspath $(PLANTED))/assertions

# The design description with one run
ASSERTION_DESIGN = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  design["bench"]["plusargs"] = [sys.argv[2]]; print(json.dumps(design, indent=2))'

# Case, file planted, run, assertion
define assertion_planted
	@rm -rf $(ASSERTION_RUNS)/$(1) && mkdir -p $(ASSERTION_RUNS)/$(1)/tests
	@cp -r rtl tb $(ASSERTION_RUNS)/$(1)/ && cp -r tests/cases $(ASSERTION_RUNS)/$(1)/tests/
	sed -f tests/cases/$(1)/plant.sed rtl/$(2) > $(ASSERTION_RUNS)/$(1)/rtl/$(2)
	@! cmp -s rtl/$(2) $(ASSERTION_RUNS)/$(1)/rtl/$(2) || { echo "$@: FAIL, $(1) plants nothing"; exit 1; }
	$(ASSERTION_DESIGN) designs/kfp_top.json "$(3)" > $(ASSERTION_RUNS)/$(1)/design.json
	@if $(MAKE) --no-print-directory -C $(ASSERTION_RUNS)/$(1) -f $(abspath tools/sim.mk) bench-verilator \
	  BENCH_DESIGN=design.json BENCH_BUILD=bench > $(ASSERTION_RUNS)/$(1).log 2>&1; then \
	  echo "$@: FAIL, $(1) passed the bench"; exit 1; fi
	@grep -q -E "^FAIL [^ ]*: .*Assertion failed in [^ ]*\.$(4):" $(ASSERTION_RUNS)/$(1).log || { \
	  echo "$@: FAIL, $(1) did not fail first on $(4)"; tail -20 $(ASSERTION_RUNS)/$(1).log; exit 1; }
	@echo "$@: $(1) fails as it must"; grep -h -m 1 "Assertion failed" $(ASSERTION_RUNS)/$(1)/bench/verilator/runs/*.log | sed 's/^/  /'
endef

.PHONY: check-planted-assertions

check-planted: check-planted-assertions

check-planted-assertions:
	$(call assertion_planted,assertion_dropped_point,top/subray_gen.sv,+test=workload,point_held)
	$(call assertion_planted,assertion_read_latency,lane/image_memory.sv,+test=workload,read_latency)
	$(call assertion_planted,assertion_event_length,top/kfp_top.sv,+test=directed,inside_event_length)

# ----------------------------------------------------------------------------
# Hand-off SDC on the views alone
# ----------------------------------------------------------------------------
# Each level, mode and corner is timed in a session of its own that reads
# only the level's hand-off views and the kit's Liberty, and its worst slacks
# are held to sign-off's figures in the report folder.
CHECK_VIEW_SDC_REPORTS ?= $(BUILD)/signoff
CHECK_VIEW_SDC_OUT     ?= $(BUILD)/checks/view_sdc
CHECK_VIEW_SDC_ARGS    ?=
VIEW_SDC_FILES         ?= $(foreach level,kfp_lane kfp_top,$(foreach mode,func shift,$(BUILD)/$(level)/views/$(level).$(mode).sdc))

.PHONY: check-view-sdc check-planted-view-sdc

check-view-sdc: $(VIEW_SDC_FILES)
	$(PYTHON) scripts/check_view_sdc.py --build $(BUILD) --reports $(CHECK_VIEW_SDC_REPORTS) \
	  --out $(CHECK_VIEW_SDC_OUT) --threads $(THREADS) $(CHECK_VIEW_SDC_ARGS)

# The lane's functional view with a port that matches nothing and the count
# outputs without budgets
check-planted: check-planted-view-sdc

check-planted-view-sdc: $(BUILD)/kfp_lane/views/kfp_lane.func.sdc
	@mkdir -p $(PLANTED)/view_sdc_bad
	sed -f tests/cases/view_sdc_bad/bad_counts.sed $< > $(PLANTED)/view_sdc_bad/kfp_lane.func.sdc
	@! cmp -s $< $(PLANTED)/view_sdc_bad/kfp_lane.func.sdc
	$(call planted,view_sdc_bad,check-view-sdc CHECK_VIEW_SDC_OUT=$(PLANTED)/view_sdc_bad/runs \
	  CHECK_VIEW_SDC_ARGS="--sdc $(PLANTED)/view_sdc_bad --levels kfp_lane --modes func",not found)

# ----------------------------------------------------------------------------
# Top's Liberty and LEF views read back
# ----------------------------------------------------------------------------
# Each corner and mode is timed in two sessions of its own, one on the routed
# netlist and SPEF and one on a wrapper that holds the top as a cell of its
# Liberty view, and the port and clock figures are compared. The abstract is
# placed in a wrapper chip and held to the routed DEF and the netlist.
CHECK_VIEWS_OUT   ?= $(BUILD)/checks/views
CHECK_VIEWS_ARGS  ?=
TOP_VIEWS         := $(BUILD)/kfp_top/views
CHECK_VIEWS_FILES ?= $(kfp_top_VIEWS) $(TOP_VIEWS)/kfp_top.v $(TOP_VIEWS)/kfp_top.func.sdc $(TOP_VIEWS)/kfp_top.shift.sdc
VIEWS_BAD         := $(PLANTED)/views_bad

.PHONY: check-views-top check-planted-views

check-views-top: $(CHECK_VIEWS_FILES)
	$(PYTHON) scripts/check_views.py --build $(BUILD) --level kfp_top --out $(CHECK_VIEWS_OUT) \
	  --threads $(THREADS) $(CHECK_VIEWS_ARGS)

# Slow Liberty views with the arcs of lor_ready 1 ns late and with those of
# cnt_valid left out, and abstracts with lor_ready off its edge and with
# cnt_valid left out
check-planted: check-planted-views

check-planted-views: $(kfp_top_VIEWS)
	@mkdir -p $(VIEWS_BAD)
	awk -f tests/cases/views_liberty_bad/late_arc.awk $(TOP_VIEWS)/kfp_top_slow.lib > $(VIEWS_BAD)/late_arc_slow.lib
	sed -f tests/cases/views_liberty_bad/missing_arc.sed $(TOP_VIEWS)/kfp_top_slow.lib > $(VIEWS_BAD)/missing_arc_slow.lib
	awk -f tests/cases/views_lef_bad/off_edge.awk $(TOP_VIEWS)/kfp_top.lef > $(VIEWS_BAD)/off_edge.lef
	sed -f tests/cases/views_lef_bad/missing_pin.sed $(TOP_VIEWS)/kfp_top.lef > $(VIEWS_BAD)/missing_pin.lef
	@! cmp -s $(TOP_VIEWS)/kfp_top_slow.lib $(VIEWS_BAD)/late_arc_slow.lib
	@! cmp -s $(TOP_VIEWS)/kfp_top_slow.lib $(VIEWS_BAD)/missing_arc_slow.lib
	@! cmp -s $(TOP_VIEWS)/kfp_top.lef $(VIEWS_BAD)/off_edge.lef
	@! cmp -s $(TOP_VIEWS)/kfp_top.lef $(VIEWS_BAD)/missing_pin.lef
	$(call planted,views_late_arc,check-views-top CHECK_VIEWS_OUT=$(VIEWS_BAD)/late_arc \
	  CHECK_VIEWS_ARGS="--parts timing --corners slow --modes func --liberty $(VIEWS_BAD)/late_arc_{corner}.lib",lor_ready: setup slack .* lies -)
	$(call planted,views_missing_arc,check-views-top CHECK_VIEWS_OUT=$(VIEWS_BAD)/missing_arc \
	  CHECK_VIEWS_ARGS="--parts timing --corners slow --modes func --liberty $(VIEWS_BAD)/missing_arc_{corner}.lib",cnt_valid: setup slack .*and no setup path in the view)
	$(call planted,views_off_edge,check-views-top CHECK_VIEWS_OUT=$(VIEWS_BAD)/off_edge \
	  CHECK_VIEWS_ARGS="--parts abstract --lef $(VIEWS_BAD)/off_edge.lef",pin lor_ready lies off the)
	$(call planted,views_missing_pin,check-views-top CHECK_VIEWS_OUT=$(VIEWS_BAD)/missing_pin \
	  CHECK_VIEWS_ARGS="--parts abstract --lef $(VIEWS_BAD)/missing_pin.lef",no pin cnt_valid in the abstract)

# ----------------------------------------------------------------------------
# SAMPLE_INSIDE event register without its reset
# ----------------------------------------------------------------------------
# A copy of the sources whose SAMPLE_INSIDE event register has no reset runs
# the core_reset run of the bench, which must fail at the check of ERROR
# after rst_n. The run starts from zeros, so that the register holds no event
# before the first reset. The event length assertion fails first, at the
# first clk edge after the release, so the run goes on past assertion
# failures to reach the bench's own check.
EVENT_RESET_PLANTED := $(PLANTED)/event_flop_unreset
EVENT_RESET_RUN     := core_reset +test=core_reset +period_ns=7.96 +verilator+rand+reset+0 +verilator+error+limit+1000
EVENT_RESET_MESSAGE := of case inside: ERROR reads 00000008 in the first access

.PHONY: check-planted-event-reset bench-event-reset

check-planted: check-planted-event-reset

check-planted-event-reset:
	@rm -rf $(EVENT_RESET_PLANTED) && mkdir -p $(EVENT_RESET_PLANTED)
	cp -r rtl tb tests $(EVENT_RESET_PLANTED)/
	sed -f tests/cases/event_flop_unreset/unreset_event.sed rtl/top/subray_gen.sv \
	  > $(EVENT_RESET_PLANTED)/rtl/top/subray_gen.sv
	@! cmp -s rtl/top/subray_gen.sv $(EVENT_RESET_PLANTED)/rtl/top/subray_gen.sv
	$(call planted,event_flop_unreset,bench-event-reset,$(EVENT_RESET_MESSAGE))

# The bench runs inside the copy, so that its files, include folder tb and
# cases are those of the copy
bench-event-reset:
	$(MAKE) -C $(EVENT_RESET_PLANTED) -f $(CURDIR)/tools/sim.mk bench-verilator BENCH_DESIGN=$(CURDIR)/designs/kfp_top.json \
	  BENCH_BUILD=bench BENCH_JOBS=1 BENCH_RUNS='echo $(EVENT_RESET_RUN)' \
	  || { grep -h 'BENCH FAIL' $(EVENT_RESET_PLANTED)/bench/verilator/runs/*.log; exit 1; }

# ----------------------------------------------------------------------------
# Interface faults of release 1.4
# ----------------------------------------------------------------------------
# A copy of the sources with the release 1.4 form of rtl/top (the mending
# patch taken back) runs the three bench runs written for its faults, and
# each must fail there. A second copy whose image router waits to write a
# word held ahead of a new header must hang in cut_load.
INTERFACE_14_PLANTED := $(abspath $(PLANTED))/interface_14
INTERFACE_14_RUNS    := bin_remap ahb_start refused_reset
INTERFACE_14_LIST    := printf '%s\n' 'bin_remap +test=bin_remap +period_ns=8.0' \
                        'ahb_start +test=ahb_start +period_ns=7.96' 'refused_reset +test=refused_reset +period_ns=7.96'
CUT_LOAD_PLANTED     := $(abspath $(PLANTED))/cut_load_no_drop

.PHONY: check-planted-interface-14 check-planted-cut-load

check-planted: check-planted-interface-14 check-planted-cut-load

check-planted-interface-14:
	@rm -rf $(INTERFACE_14_PLANTED) && mkdir -p $(INTERFACE_14_PLANTED)
	@cp -r rtl tb tests $(INTERFACE_14_PLANTED)/
	patch -s -R -p1 -d $(INTERFACE_14_PLANTED) < tests/cases/interface_14/interface_141.patch
	@if $(MAKE) --no-print-directory -C $(INTERFACE_14_PLANTED) -f $(CURDIR)/tools/sim.mk bench-verilator \
	  BENCH_DESIGN=$(CURDIR)/designs/kfp_top.json BENCH_BUILD=bench BENCH_JOBS=3 \
	  BENCH_RUNS="$(INTERFACE_14_LIST)" > $(INTERFACE_14_PLANTED).log 2>&1; then \
	  echo "$@: FAIL, the release 1.4 RTL passed every run"; exit 1; fi
	@for run in $(INTERFACE_14_RUNS); do \
	  grep -q "^FAIL $$run: " $(INTERFACE_14_PLANTED).log || { \
	    echo "$@: FAIL, $$run did not fail on the release 1.4 RTL"; tail -20 $(INTERFACE_14_PLANTED).log; exit 1; }; \
	done
	@echo "$@: the release 1.4 RTL fails each run as it must"; grep "^FAIL" $(INTERFACE_14_PLANTED).log | sed 's/^/  /'

check-planted-cut-load:
	@rm -rf $(CUT_LOAD_PLANTED) && mkdir -p $(CUT_LOAD_PLANTED)
	@cp -r rtl tb tests $(CUT_LOAD_PLANTED)/
	sed -f tests/cases/cut_load_no_drop/plant.sed rtl/top/image_router.sv > $(CUT_LOAD_PLANTED)/rtl/top/image_router.sv
	@! cmp -s rtl/top/image_router.sv $(CUT_LOAD_PLANTED)/rtl/top/image_router.sv || { echo "$@: FAIL, nothing planted"; exit 1; }
	@if $(MAKE) --no-print-directory -C $(CUT_LOAD_PLANTED) -f $(CURDIR)/tools/sim.mk bench-verilator \
	  BENCH_DESIGN=$(CURDIR)/designs/kfp_top.json BENCH_BUILD=bench BENCH_JOBS=1 \
	  BENCH_RUNS="echo cut_load +test=cut_load +period_ns=8.0" > $(CUT_LOAD_PLANTED).log 2>&1; then \
	  echo "$@: FAIL, cut_load passed"; exit 1; fi
	@grep -q "^FAIL cut_load: " $(CUT_LOAD_PLANTED).log || { echo "$@: FAIL, cut_load did not fail"; tail -20 $(CUT_LOAD_PLANTED).log; exit 1; }
	@echo "$@: cut_load fails as it must"; grep "^FAIL" $(CUT_LOAD_PLANTED).log | sed 's/^/  /'

# ----------------------------------------------------------------------------
# Long sub-rays
# ----------------------------------------------------------------------------
# A copy of the sources whose setup subtracts the upper term of the squared
# extent sum, which only a sub-ray whose extents sum to 2^17 or more uses,
# must fail the directed run on the case far, and on no case before it.
SETUP_SQUARE_PLANTED := $(abspath $(PLANTED))/setup_square_sign

.PHONY: check-planted-setup-square

check-planted: check-planted-setup-square

check-planted-setup-square:
	@rm -rf $(SETUP_SQUARE_PLANTED) && mkdir -p $(SETUP_SQUARE_PLANTED)
	@cp -r rtl tb tests $(SETUP_SQUARE_PLANTED)/
	sed -f tests/cases/setup_square_sign/plant.sed rtl/top/siddon_setup.sv > $(SETUP_SQUARE_PLANTED)/rtl/top/siddon_setup.sv
	@! cmp -s rtl/top/siddon_setup.sv $(SETUP_SQUARE_PLANTED)/rtl/top/siddon_setup.sv || { echo "$@: FAIL, nothing planted"; exit 1; }
	@if $(MAKE) --no-print-directory -C $(SETUP_SQUARE_PLANTED) -f $(CURDIR)/tools/sim.mk bench-verilator \
	  BENCH_DESIGN=$(CURDIR)/designs/kfp_top.json BENCH_BUILD=bench BENCH_JOBS=1 \
	  BENCH_RUNS="echo directed +test=directed +period_ns=8.0" > $(SETUP_SQUARE_PLANTED).log 2>&1; then \
	  echo "$@: FAIL, directed passed"; exit 1; fi
	@grep -q "^FAIL directed: BENCH FAIL at [0-9.]* ns: cnt_data [0-9a-f]*, expected [0-9a-f]* for case far pair " \
	  $(SETUP_SQUARE_PLANTED).log || { echo "$@: FAIL, directed did not fail first on a count of case far"; \
	  tail -20 $(SETUP_SQUARE_PLANTED).log; exit 1; }
	@echo "$@: directed fails on case far as it must"; grep "^FAIL" $(SETUP_SQUARE_PLANTED).log | sed 's/^/  /'

# ----------------------------------------------------------------------------
# Antennas layer by layer
# ----------------------------------------------------------------------------
# The kit's antenna deck takes any diffusion on a net as its diode, even a
# driver in the other level that only a higher metal joins, so a stricter
# form of it, written from the installed deck, is run on the GDS.
ANTENNA_DECK  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_RUNS  := $(BUILD)/checks/antenna
ANTENNA_GDS    = $(BUILD)/$(ANTENNA_TOP)/final.gds
ANTENNA_OUT    = $(ANTENNA_RUNS)/$(ANTENNA_TOP)

$(ANTENNA_RUNS)/layered.drc: scripts/antenna_deck.py $(ANTENNA_DECK)
	$(PYTHON) scripts/antenna_deck.py $(ANTENNA_DECK) --out $@

check-antenna-level: $(ANTENNA_RUNS)/layered.drc
	@test -n "$(ANTENNA_TOP)" && test -f "$(ANTENNA_GDS)" || { echo "check_antenna: FAIL, no GDS '$(ANTENNA_GDS)'"; exit 1; }
	@rm -rf $(ANTENNA_OUT) && mkdir -p $(ANTENNA_OUT)
	@echo "check_antenna: $(ANTENNA_TOP) from $(ANTENNA_GDS)"
	klayout -b -r $(ANTENNA_RUNS)/layered.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(THREADS) > $(ANTENNA_OUT)/run.log 2>&1 \
	  || { tail -20 $(ANTENNA_OUT)/run.log; echo "check_antenna: FAIL, the deck stopped"; exit 1; }
	$(PYTHON) scripts/check_antenna.py $(ANTENNA_OUT)/antenna.lyrdb --log $(ANTENNA_OUT)/run.log --top $(ANTENNA_TOP)

# Both levels run side by side, each on a third of the threads rounded up,
# so that the sign-off runs beside them in make signoff keep the rest.
ANTENNA_THREADS := $(shell echo $$(( ($(THREADS) + 2) / 3 )))

# One level's run on its GDS as built
ANTENNA_LEVELS := kfp_lane kfp_top

$(addprefix antenna-,$(ANTENNA_LEVELS)): antenna-%: $(ANTENNA_RUNS)/layered.drc
	@$(MAKE) --no-print-directory check-antenna-level ANTENNA_TOP=$* THREADS=$(ANTENNA_THREADS)

check-antenna: gds $(ANTENNA_RUNS)/layered.drc
	$(MAKE) --no-print-directory -k -j 2 $(addprefix antenna-,$(ANTENNA_LEVELS))

check-planted: check-planted-antenna check-planted-antenna-lane

check-planted-antenna:
	@mkdir -p $(ANTENNA_RUNS)/planted
	klayout -b -r tests/cases/antenna_upper_diode/make_gds.py -rd out=$(abspath $(ANTENNA_RUNS))/planted/antenna_upper_diode.gds
	$(call planted,antenna_upper_diode,check-antenna-level ANTENNA_TOP=antenna_upper_diode \
	  ANTENNA_GDS=$(ANTENNA_RUNS)/planted/antenna_upper_diode.gds ANTENNA_OUT=$(ANTENNA_RUNS)/planted/run,Ant.b_Metal2 *1)

# The same gate placed beside the lane in a copy of its GDS, which the lane's
# own run in make signoff must fail
check-planted-antenna-lane: gds-lane
	@mkdir -p $(ANTENNA_RUNS)/planted
	klayout -b -r tests/cases/antenna_upper_diode/make_gds.py -rd out=$(abspath $(ANTENNA_RUNS))/planted/antenna_upper_diode.gds
	klayout -b -r tests/cases/antenna_upper_diode/plant.py -rd level=$(abspath $(BUILD))/kfp_lane/final.gds \
	  -rd planted=$(abspath $(ANTENNA_RUNS))/planted/antenna_upper_diode.gds -rd top=kfp_lane \
	  -rd out=$(abspath $(ANTENNA_RUNS))/planted/kfp_lane.gds
	$(call planted,antenna_lane,check-antenna-level ANTENNA_TOP=kfp_lane \
	  ANTENNA_GDS=$(ANTENNA_RUNS)/planted/kfp_lane.gds ANTENNA_OUT=$(ANTENNA_RUNS)/planted/lane,Ant.b_Metal2 *1)

.PHONY: check-antenna check-antenna-level $(addprefix antenna-,$(ANTENNA_LEVELS)) \
        check-planted-antenna check-planted-antenna-lane

# ----------------------------------------------------------------------------
# Built files against another build
# ----------------------------------------------------------------------------
# Netlists and DEFs are compared byte for byte, and GDS with the dates of
# writing that each stream carries set to zero.
COMPARE_BUILD ?=

compare-build:
	@test -n "$(COMPARE_BUILD)" || { echo "build_digest: FAIL, give COMPARE_BUILD=FOLDER"; exit 1; }
	$(PYTHON) scripts/build_digest.py $(BUILD) $(COMPARE_BUILD)

# A copy of this build whose lane GDS holds the planted antenna gate
DIGEST_BAD := $(PLANTED)/digest_lane_gds

check-planted: check-planted-digest

check-planted-digest: check-planted-antenna-lane
	@rm -rf $(DIGEST_BAD)
	@for file in $$($(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import build_digest; print(" ".join(build_digest.FILES))'); do \
	  mkdir -p $(DIGEST_BAD)/$$(dirname $$file); ln -s $(abspath $(BUILD))/$$file $(DIGEST_BAD)/$$file; \
	done
	ln -sf $(abspath $(ANTENNA_RUNS))/planted/kfp_lane.gds $(DIGEST_BAD)/kfp_lane/final.gds
	$(call planted,digest_lane_gds,compare-build COMPARE_BUILD=$(DIGEST_BAD),kfp_lane/final.gds .* DIFFERENT)

.PHONY: compare-build check-planted-digest

# ----------------------------------------------------------------------------
# Lane clock gating
# ----------------------------------------------------------------------------
# The top's testbench runs with a check bound into every lane that watches
# the lane's gated clock and its banks' write pins. With no valid on its
# ports and no segment in flight, a lane gives one clock edge after its last
# transfer and two after rst_n, then none. Each image word is written at the
# edge after its transfer. Sign-off's bench may not look inside the top, so
# this is a check of its own. The bench compiles at -O0, as in tools/, since
# optimising its one large process takes minutes.
LANE_CLOCK_OUT    ?= $(BUILD)/checks/lane_clock
LANE_CLOCK_RTL    ?= rtl
LANE_CLOCK_ONLY   ?=
LANE_CLOCK_DESIGN := designs/kfp_top.json
LANE_CLOCK_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANE_CLOCK_MODELS := tb/cells/sg13g2_slgcp_1.sv \
                     $(LANE_CLOCK_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(LANE_CLOCK_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                     $(LANE_CLOCK_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                     $(LANE_CLOCK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LANE_CLOCK_FILES   = $(patsubst rtl/%,$(LANE_CLOCK_RTL)/%,$(shell $(PYTHON) -c 'import json; \
                       design = json.load(open("$(LANE_CLOCK_DESIGN)")); \
                       print(" ".join(design["files"] + design["bench"]["files"]))'))

.PHONY: check-lane-clock check-planted-mac-busy-high check-planted-lane-busy-high check-planted-memory-busy-low

check-lane-clock:
	@rm -rf $(LANE_CLOCK_OUT) && mkdir -p $(LANE_CLOCK_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL -Itb --top-module kfp_tb -j 4 --Mdir $(LANE_CLOCK_OUT)/obj -o bench \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  $(LANE_CLOCK_MODELS) $(LANE_CLOCK_FILES) tb/kfp_tb_lane_clock.sv > $(LANE_CLOCK_OUT)/build.log 2>&1 \
	  || { grep -m 10 -E '^%Error' $(LANE_CLOCK_OUT)/build.log; echo "check_lane_clock: FAIL, the bench did not build"; exit 1; }
	$(PYTHON) scripts/check_lane_clock.py --bench $(LANE_CLOCK_OUT)/obj/bench --design $(LANE_CLOCK_DESIGN) \
	  --out $(LANE_CLOCK_OUT)/runs --jobs 4 $(addprefix --only ,$(LANE_CLOCK_ONLY))

# A copy of the RTL with one surviving mutant of the lane's mutant check,
# on which the idle run must fail with the message given
define lane_clock_planted
	@rm -rf $(PLANTED)/mutant_$(1) && mkdir -p $(PLANTED)/mutant_$(1)
	cp -r rtl $(PLANTED)/mutant_$(1)/rtl
	sed -f tests/cases/mutant_$(1)/$(1).sed rtl/$(2) > $(PLANTED)/mutant_$(1)/rtl/$(2)
	@! cmp -s rtl/$(2) $(PLANTED)/mutant_$(1)/rtl/$(2)
	$(call planted,mutant_$(1),check-lane-clock LANE_CLOCK_RTL=$(PLANTED)/mutant_$(1)/rtl \
	  LANE_CLOCK_OUT=$(PLANTED)/mutant_$(1)/run LANE_CLOCK_ONLY=idle,$(3))
endef

check-planted: check-planted-mac-busy-high check-planted-lane-busy-high check-planted-memory-busy-low

check-planted-mac-busy-high:
	$(call lane_clock_planted,mac_busy_high,lane/mac.sv,lane clock edge 3 cycles after the last cycle of rst_n)

check-planted-lane-busy-high:
	$(call lane_clock_planted,lane_busy_high,lane/kfp_lane.sv,lane clock edge 3 cycles after the last cycle of rst_n)

check-planted-memory-busy-low:
	$(call lane_clock_planted,memory_busy_low,lane/image_memory.sv,is not written: the lane clock gave no edge)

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
	$(MAKE) -C tests/cases/withdrawn BUILD=$(abspath $(BUILD))/ci/withdrawn
	$(MAKE) --no-print-directory -j 8 --output-sync=target ci-model ci-cases ci-bench-lane ci-bench-top \
	  check-lane-clock
	$(MAKE) place-lane
	$(MAKE) equivalence-lane
	$(SIGNOFF) signoff/kfp_lane.toml --early $(BUILD)/kfp_lane/3_place.def --out $(BUILD)/ci/lane_early
	$(MAKE) place-top
	$(SIGNOFF) signoff/kfp_top.toml --early $(BUILD)/kfp_top/3_place.def --out $(BUILD)/ci/top_early
	$(MAKE) check-floorplan
	$(MAKE) check-withdrawn

# The model and case checks, the two bench runs and the lane clock check run
# side by side. A sign-off bench run keeps about two cores busy for most of
# its time, so each of the two takes the whole thread count. Each run writes
# only its own folder.
ci-model:
	$(PYTHON) model/test_model.py

ci-cases:
	$(PYTHON) model/gen_cases.py --check

ci-bench-lane:
	$(SIGNOFF) signoff/kfp_lane.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/lane_bench

ci-bench-top:
	$(SIGNOFF) signoff/kfp_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/top_bench

.PHONY: ci-model ci-cases ci-bench-lane ci-bench-top

# A make of its own, so the kit's lists exist when the wildcard is read
check-withdrawn: kit
	$(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN_CHECKED)

# The same on the routed netlists, DEFs and views, once they are built
WITHDRAWN_FINAL = $(WITHDRAWN_CHECKED) \
                  $(foreach level,kfp_lane kfp_top,$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.def \
                    $(BUILD)/$(level)/views/$(level).lef $(BUILD)/$(level)/views/$(level).v)

check-withdrawn-final: kit
	$(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN_FINAL)
