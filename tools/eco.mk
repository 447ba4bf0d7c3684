# ----------------------------------------------------------------------------
# eco.mk : gatesyn and laypnr steps of the release 1.2 ECO
# ----------------------------------------------------------------------------
# Included from the project's Makefile after flow.mk.
ECO_RTL   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/kfp_top_eco.json"))["files"]))')

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, from which the changed cones are taken
# ----------------------------------------------------------------------------
$(ECO_BUILD)/resynth.stamp: FORCE | $(ECO_SRC)/applied $(KIT)/kit.tcl
	$(call stamp,$(ECO_RTL) $(SDC_kfp_top) tools/synth.tcl $(call kit_views,kfp_top),$(BLACKBOXES_kfp_top) $(THREADS))

$(ECO_BUILD)/resynth/1_synth.v: $(ECO_BUILD)/resynth.stamp
	@mkdir -p $(@D)/reports
	$(call logged,kfp_top_eco,1_resynth,DESIGN_NAME=kfp_top RESULTS_DIR=$(@D) REPORTS_DIR=$(@D)/reports \
	  KIT_TCL=$(KIT)/kit.tcl VERILOG_FILES="$(ECO_RTL)" SYNTH_BLACKBOXES="$(BLACKBOXES_kfp_top)" \
	  SDC_FILE=$(SDC_kfp_top) NUM_CORES=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl)

# ----------------------------------------------------------------------------
# Equivalence of the ECO top
# ----------------------------------------------------------------------------
# Three steps that chain the patched RTL to the routed ECO netlist: the
# synthesis of the patched RTL against that RTL, guided by its own stages;
# the ECO's synthesized netlist (the released one with the cones spliced in)
# against that synthesis; and the routed ECO netlist against the ECO's
# synthesized netlist. One job of the ECO's netlist against the RTL, guided
# by either synthesis's stages, left 362 of the reciprocal table's address
# and setup points undecided after 600 s (exit 2).
EQ_ECO_NETLIST ?= $(ECO_BUILD)/final.v
EQ_ECO_DIR     ?= $(abspath $(shell readlink -f $(BUILD)))/kfp_top_eco/equivalence

.PHONY: equivalence-top-eco

equivalence-top-eco: $(EQ_ECO_DIR)/pass

$(EQ_ECO_DIR).stamp: FORCE | $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/final.odb $(KIT)/kit.tcl
	$(call stamp,$(ECO_RTL) $(ECO_BUILD)/resynth/1_synth.v $(ECO_BUILD)/1_synth.v $(EQ_ECO_NETLIST) \
	  tools/eqcheck_job.py $(call kit_views,kfp_top),$(THREADS))

$(EQ_ECO_DIR)/pass: $(EQ_ECO_DIR).stamp
	@rm -rf $(EQ_ECO_DIR) && mkdir -p $(EQ_ECO_DIR)/rtl_resynth/in
	$(call logged,kfp_top_eco,eqcheck_ref,$(SYNTH_TOOL) ref --top kfp_top \
	  $$(sed 's/^/--lib /' $(KIT)/cell_lib_slow.list $(KIT)/kfp_top.macro_lib_slow.list) \
	  $(addprefix --blackbox ,$(BLACKBOXES_kfp_top)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(EQ_ECO_DIR)/rtl_resynth/in/reference.findings -o $(EQ_ECO_DIR)/rtl_resynth/in/reference.v $(ECO_RTL))
	$(call eq_job,kfp_top,--reference $(EQ_ECO_DIR)/rtl_resynth/in/reference.v \
	  --findings $(EQ_ECO_DIR)/rtl_resynth/in/reference.findings --hints $(ECO_BUILD)/resynth/1_synth_stages,\
	  $(ECO_BUILD)/resynth/1_synth.v,$(EQ_ECO_DIR)/rtl_resynth)
	$(call eq_job,kfp_top,--golden-netlist $(ECO_BUILD)/resynth/1_synth.v \
	  --boxes $(EQ_ECO_DIR)/rtl_resynth/in/reference.v.boxes,$(ECO_BUILD)/1_synth.v,$(EQ_ECO_DIR)/resynth_synth)
	$(call eq_job,kfp_top,--golden-netlist $(ECO_BUILD)/1_synth.v \
	  --boxes $(EQ_ECO_DIR)/rtl_resynth/in/reference.v.boxes,$(EQ_ECO_NETLIST),$(EQ_ECO_DIR)/synth_final)
	@touch $@

# ----------------------------------------------------------------------------
# Layout stage on the released routed top
# ----------------------------------------------------------------------------
# The ECO's layout steps read and write the ECO's own folder, with the top's
# settings, views and constraints.
ECO_LAYOUT_ENV = $(subst RESULTS_DIR=$(BUILD)/kfp_top ,RESULTS_DIR=$(ECO_BUILD) ,$(subst REPORTS_DIR=$(BUILD)/kfp_top/reports,REPORTS_DIR=$(ECO_BUILD)/reports,$(call LAYOUT_ENV,kfp_top)))

define eco_layout
	$(call logged,kfp_top_eco,$(1),$(ECO_LAYOUT_ENV) $(3) $(LAYOUT_TOOL) -threads $(THREADS) -exit $(2))
endef

$(ECO_BUILD)/8_eco.stamp: FORCE | $(BUILD)/kfp_top/final.odb $(ECO_CELLS)
	$(call stamp,$(BUILD)/kfp_top/final.odb $(ECO_CELLS) eco/$(ECO)/eco.tcl flow/lib/scan.tcl tools/eco_hooks.tcl \
	  $(call layout_common,kfp_top) $(call corner_views,kfp_top),$(THREADS))

$(ECO_BUILD)/8_2_eco_route.odb: $(ECO_BUILD)/8_eco.stamp
	$(call eco_layout,8_eco,eco/$(ECO)/eco.tcl,ECO_START=$(BUILD)/kfp_top/final.odb ECO_CELLS=$(ECO_CELLS) ECO_HOOKS=tools/eco_hooks.tcl)

$(ECO_BUILD)/final.stamp: FORCE | $(ECO_BUILD)/8_2_eco_route.odb
	$(call stamp,$(ECO_BUILD)/8_2_eco_route.odb eco/$(ECO)/eco_final.tcl $(call layout_common,kfp_top) \
	  $(call corner_views,kfp_top),$(THREADS))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	$(call eco_layout,8_eco_final,eco/$(ECO)/eco_final.tcl)

# ----------------------------------------------------------------------------
# Hand-off views of the ECO top, one corner a session
# ----------------------------------------------------------------------------
ECO_VIEWS := $(ECO_BUILD)/views/kfp_top.lef $(ECO_BUILD)/views/kfp_top.spef \
             $(foreach corner,slow typ fast,$(ECO_BUILD)/views/kfp_top_$(corner).lib)

$(ECO_BUILD)/views.stamp: FORCE | $(ECO_BUILD)/final.odb
	$(call stamp,$(ECO_BUILD)/final.odb $(call layout_common,kfp_top) flow/lib/views.tcl \
	  $$(cat $(KIT)/cell_lib_typ.list $(KIT)/cell_lib_fast.list $(KIT)/kfp_top.macro_lib_typ.list \
	  $(KIT)/kfp_top.macro_lib_fast.list),$(THREADS))

$(ECO_VIEWS) &: $(ECO_BUILD)/views.stamp
	$(call eco_layout,8_views_slow,flow/lib/views.tcl,VIEW_CORNER=slow)
	$(call eco_layout,8_views_typ,flow/lib/views.tcl,VIEW_CORNER=typ)
	$(call eco_layout,8_views_fast,flow/lib/views.tcl,VIEW_CORNER=fast)
