# gtpu_top flow to a placed database, on the partitions' abstracts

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
           LAYOUT_OPTIONS=$(LAYOUT_OPTIONS)
TOP_VIEWS := $(foreach name,gtpu_slice gtpu_encap,$(addprefix $(TOP_ABSTRACTS)/$(name),.lef _ss.lib _tt.lib _ff.lib))

# Partition abstracts, from each partition's placed database until it is
# routed: the LEF, then each corner's timing view in a session of its own.
define abstract_rules
$(TOP_ABSTRACTS)/$(1)$(3): $(FLOW_BUILD)/$(1)/place/$(1).odb flow/gtpu_top/abstract.tcl
	$$(call logged,$(TOP_BUILD)/logs/abstract_$(1)_$(2).log,env PARTITION=$(1) VIEW=$(2) \
	  BUILD_DIR=$(FLOW_BUILD)/$(1) ABSTRACT_DIR=$(TOP_ABSTRACTS) $(LAYOUT) flow/gtpu_top/abstract.tcl)
endef

$(foreach name,gtpu_slice gtpu_encap,$(eval $(call abstract_rules,$(name),layout,.lef)) \
  $(eval $(call abstract_rules,$(name),SS,_ss.lib)) $(eval $(call abstract_rules,$(name),TT,_tt.lib)) \
  $(eval $(call abstract_rules,$(name),FF,_ff.lib)))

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
# the top's settings $(4), and writes build/gtpu_top/$(1)/gtpu_top.odb.
define top_stage
TOP_$(1)_DB := $(TOP_BUILD)/$(1)/gtpu_top.odb

$(TOP_BUILD)/stamps/$(1).sum: $$(TOP_$(3)_DB) FORCE
	$$(call content_stamp,$$(TOP_$(3)_DB) $(2) $(FLOW_COMMON) $(TOP_SDC) $(TOP_PLAN) \
	  $(TOP_VIEWS) $(LAYOUT_OPTIONS) $(addprefix flow/gtpu_top/,$(4)),$(LAYOUT))

$$(TOP_$(1)_DB): $(TOP_BUILD)/stamps/$(1).sum
	@mkdir -p $$(@D)
	$$(call logged,$(TOP_BUILD)/logs/$(1).log,env $(TOP_ENV) $(LAYOUT) $(2))

top-$(subst _,-,$(1)): $$(TOP_$(1)_DB)
.PHONY: top-$(subst _,-,$(1))
endef

TOP_FLOORPLAN := floorplan.tcl outline.tcl pins.tcl regions.tcl partitions.tcl
TOP_PLACE := place.tcl partitions.tcl floorplan.tcl outline.tcl regions.tcl
$(eval $(call top_stage,floorplan,flow/gtpu_top/top_floorplan.tcl,synth,$(TOP_FLOORPLAN)))
$(eval $(call top_stage,scan_swap,flow/scan_swap.tcl,floorplan,))
$(eval $(call top_stage,power,flow/power.tcl,scan_swap,power.tcl))
$(eval $(call top_stage,global_place,flow/global_place.tcl,power,$(TOP_PLACE)))
$(eval $(call top_stage,scan_stitch,flow/gtpu_top/scan_join.tcl,global_place,floorplan.tcl))
$(eval $(call top_stage,place,flow/gtpu_top/top_place.tcl,scan_stitch,$(TOP_PLACE)))

# The bus plan check and the picture read the placed top in openroad, which
# takes DEF.
top-check-bus-plan: $(TOP_place_DB)
	env LAYOUT_DEF=$(TOP_BUILD)/place/gtpu_top.def ABSTRACT_DIR=$(TOP_ABSTRACTS) \
	  BUS_PLAN=$(TOP_PLAN) REPORT=$(TOP_BUILD)/reports/bus_plan.txt \
	  openroad -no_splash -exit -threads $(TOOL_THREADS) flow/gtpu_top/check_bus_plan.tcl

top-image: $(TOP_place_DB)
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_BUILD)/place/gtpu_top.def \
	  ABSTRACT_DIR=$(TOP_ABSTRACTS) IMAGE=$(TOP_BUILD)/place/gtpu_top.png \
	  openroad -no_splash -exit -threads $(TOOL_THREADS) flow/gtpu_top/image.tcl

top-synth: $(TOP_synth_DB)
top-abstracts: $(TOP_VIEWS)

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/floorplan $(TOP_BUILD)/scan_swap $(TOP_BUILD)/power \
	  $(TOP_BUILD)/global_place $(TOP_BUILD)/scan_stitch $(TOP_BUILD)/place \
	  $(TOP_BUILD)/stamps $(TOP_BUILD)/logs $(TOP_BUILD)/reports

.PHONY: top-abstracts top-synth top-check-bus-plan top-image top-clean
