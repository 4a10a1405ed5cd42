# gtpu_top flow from synthesis to GDS, on the routed partitions' views

ifndef LAYOUT
include tools/tools.mk
endif
ifndef PARTITIONS
include flow/flow.mk
endif

TOP_BUILD := $(FLOW_BUILD)/gtpu_top
TOP_ABSTRACTS ?= $(TOP_BUILD)/abstracts
TOP_RTL := $(common_RTL) rtl/top/gtpu_top_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
TOP_SDC := $(wildcard constraints/gtpu_top/*.sdc)
TOP_PLAN := constraints/gtpu_top/bus_plan.tcl
TOP_ENV := DESIGN_NAME=gtpu_top BUILD_DIR=$(TOP_BUILD) DESIGN_DIR=flow/gtpu_top \
           SDC_FILE=constraints/gtpu_top/func.sdc ABSTRACT_DIR=$(TOP_ABSTRACTS) \
           LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) ECO_RESULT=$(TOP_BUILD)/eco_shift/gtpu_top.odb
TOP_VIEW_SUFFIXES := .lef _ss.lib _tt.lib _ff.lib _ss_clock.txt _ff_clock.txt
TOP_VIEWS := $(foreach name,gtpu_slice gtpu_encap,$(addprefix $(TOP_ABSTRACTS)/$(name),$(TOP_VIEW_SUFFIXES)))

# Partition abstracts: the views of each routed partition, copied from its
# own build folder under the names that the top and its sign-off read
define abstract_rules
$(TOP_ABSTRACTS)/$(1)$(2): $(FLOW_BUILD)/$(1)/views/$(1)$(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach name,gtpu_slice gtpu_encap,$(foreach view,$(TOP_VIEW_SUFFIXES),\
  $(eval $(call abstract_rules,$(name),$(view)))))

# synthesis, with the partitions as black boxes of their SS views and the
# units that have placement regions kept by name
TOP_KEEP_MODULES := gtpu_ingress gtpu_output_stage gtpu_axi_slave gtpu_cfg_bridge \
                    gtpu_cfg_station gtpu_header_station gtpu_dispatch_station gtpu_result_station

TOP_synth_DB := $(TOP_BUILD)/synth/gtpu_top.v

$(TOP_BUILD)/stamps/synth.sum: $(TOP_VIEWS) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_ABSTRACTS)/gtpu_slice_ss.lib \
	  $(TOP_ABSTRACTS)/gtpu_encap_ss.lib tools/synth.tcl $(FLOW_COMMON),$(SYNTHESIZE))

$(TOP_synth_DB): $(TOP_BUILD)/stamps/synth.sum
	@mkdir -p $(@D)
	$(call logged,$(TOP_BUILD)/logs/synth.log,env $(TOP_ENV) RTL_FILES="$(TOP_RTL)" \
	  RTL_INCLUDES=rtl/common REPORTS_DIR=$(TOP_BUILD)/reports NETLIST=$@ \
	  BLOCK_LIBS="$(TOP_ABSTRACTS)/gtpu_slice_ss.lib $(TOP_ABSTRACTS)/gtpu_encap_ss.lib" \
	  KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	  $(SYNTHESIZE))

# Layout stage $(1), run by script $(2), reads the output of stage $(3) and
# the top's settings $(4), with any further inputs $(5), and writes
# build/gtpu_top/$(1)/gtpu_top.odb.
define top_stage
TOP_$(1)_DB := $(TOP_BUILD)/$(1)/gtpu_top.odb

$(TOP_BUILD)/stamps/$(1).sum: $$(TOP_$(3)_DB) $(TOP_VIEWS) FORCE
	$$(call content_stamp,$$(TOP_$(3)_DB) $(2) $(FLOW_COMMON) $(TOP_SDC) $(TOP_PLAN) \
	  $(TOP_VIEWS) $(LAYOUT_OPTIONS) flow/clock_arrival.tcl $(addprefix flow/gtpu_top/,$(4)) $(5),$(LAYOUT))

$$(TOP_$(1)_DB): $(TOP_BUILD)/stamps/$(1).sum
	@mkdir -p $$(@D)
	$$(call logged,$(TOP_BUILD)/logs/$(1).log,env $(TOP_ENV) $(LAYOUT) $(2))

top-$(subst _,-,$(1)): $$(TOP_$(1)_DB)
.PHONY: top-$(subst _,-,$(1))
endef

TOP_FLOORPLAN := floorplan.tcl outline.tcl pins.tcl regions.tcl partitions.tcl
TOP_PLACE := place.tcl partitions.tcl floorplan.tcl outline.tcl regions.tcl
TOP_TREE := place.tcl partitions.tcl clock_tree.tcl branches.tcl stations.tcl floorplan.tcl outline.tcl
$(eval $(call top_stage,floorplan,flow/gtpu_top/top_floorplan.tcl,synth,$(TOP_FLOORPLAN)))
$(eval $(call top_stage,scan_swap,flow/scan_swap.tcl,floorplan,))
$(eval $(call top_stage,power,flow/power.tcl,scan_swap,power.tcl))
$(eval $(call top_stage,global_place,flow/global_place.tcl,power,$(TOP_PLACE)))
$(eval $(call top_stage,scan_stitch,flow/gtpu_top/scan_join.tcl,global_place,floorplan.tcl outline.tcl))
$(eval $(call top_stage,place,flow/gtpu_top/top_place.tcl,scan_stitch,$(TOP_PLACE)))
$(eval $(call top_stage,clock_tree,flow/gtpu_top/top_clock_tree.tcl,place,$(TOP_TREE)))
$(eval $(call top_stage,global_route,flow/gtpu_top/top_global_route.tcl,clock_tree,$(TOP_TREE) route.tcl))
$(eval $(call top_stage,detailed_route,flow/detailed_route.tcl,global_route,place.tcl partitions.tcl))
$(eval $(call top_stage,antenna,flow/antenna.tcl,detailed_route,place.tcl))
$(eval $(call top_stage,fill,flow/fill.tcl,antenna,))
$(eval $(call top_stage,eco,flow/gtpu_top/top_eco.tcl,fill,place.tcl partitions.tcl clock_tree.tcl branches.tcl route.tcl,flow/hold_buffers.tcl))
$(eval $(call top_stage,eco_shift,flow/gtpu_top/top_eco_shift.tcl,eco,place.tcl partitions.tcl clock_tree.tcl route.tcl))
$(eval $(call top_stage,final,flow/final.tcl,eco_shift,partitions.tcl))

# GDS from the final DEF, with each partition's own GDS in its cell and the
# memories inside the partitions left empty
TOP_GDS := $(TOP_BUILD)/final/gtpu_top.gds
PARTITION_GDS := $(slice_GDS) $(encap_GDS)

$(TOP_BUILD)/stamps/gds.sum: $(TOP_final_DB) $(PARTITION_GDS) FORCE
	$(call content_stamp,$(TOP_BUILD)/final/gtpu_top.def $(PARTITION_GDS) $(TOP_VIEWS) \
	  flow/gtpu_top/top_gds.tcl flow/gds_merge.py flow/gtpu_top/gds_partitions.py flow/platform.tcl,klayout)

$(TOP_GDS): $(TOP_BUILD)/stamps/gds.sum
	$(call logged,$(TOP_BUILD)/logs/gds.log,env $(TOP_ENV) PARTITION_GDS="$(PARTITION_GDS)" \
	  tclsh flow/gtpu_top/top_gds.tcl)

top-gds: $(TOP_GDS)

# The bus plan check and the picture read the placed top, or with
# TOP_STAGE=final the routed one, in openroad, which takes DEF.
TOP_STAGE ?= place

top-check-bus-plan: $(TOP_$(TOP_STAGE)_DB)
	env LAYOUT_DEF=$(TOP_BUILD)/$(TOP_STAGE)/gtpu_top.def ABSTRACT_DIR=$(TOP_ABSTRACTS) \
	  BUS_PLAN=$(TOP_PLAN) REPORT=$(TOP_BUILD)/reports/bus_plan_$(TOP_STAGE).txt \
	  openroad -no_splash -exit -threads $(TOOL_THREADS) flow/gtpu_top/check_bus_plan.tcl

# router markers, unrouted nets and the flow's slack against signoff/pending
top-route-check: $(TOP_final_DB)
	env LEVEL=gtpu_top DEF_FILE=$(TOP_BUILD)/final/gtpu_top.def \
	  DRC_REPORT=$(TOP_BUILD)/reports/eco_drc.rpt TIMING_REPORT=$(TOP_BUILD)/reports/final_timing.txt \
	  BLOCK_LEFS="$(TOP_ABSTRACTS)/gtpu_slice.lef $(TOP_ABSTRACTS)/gtpu_encap.lef" PENDING=signoff/pending \
	  openroad -no_splash -exit flow/check_route.tcl

top-image: $(TOP_$(TOP_STAGE)_DB)
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_BUILD)/$(TOP_STAGE)/gtpu_top.def \
	  ABSTRACT_DIR=$(TOP_ABSTRACTS) IMAGE=$(TOP_BUILD)/$(TOP_STAGE)/gtpu_top.png \
	  openroad -no_splash -exit -threads $(TOOL_THREADS) flow/gtpu_top/image.tcl

top-synth: $(TOP_synth_DB)
top-abstracts: $(TOP_VIEWS)

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/floorplan $(TOP_BUILD)/scan_swap $(TOP_BUILD)/power \
	  $(TOP_BUILD)/global_place $(TOP_BUILD)/scan_stitch $(TOP_BUILD)/place $(TOP_BUILD)/clock_tree \
	  $(TOP_BUILD)/global_route $(TOP_BUILD)/detailed_route $(TOP_BUILD)/antenna $(TOP_BUILD)/fill $(TOP_BUILD)/eco $(TOP_BUILD)/eco_shift \
	  $(TOP_BUILD)/final $(TOP_BUILD)/stamps $(TOP_BUILD)/logs $(TOP_BUILD)/reports

.PHONY: top-abstracts top-synth top-gds top-check-bus-plan top-route-check top-image top-clean
