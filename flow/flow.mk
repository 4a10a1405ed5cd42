# Partition flow to GDS and the top's views, one make target a stage

FLOW_BUILD ?= build
PARTITIONS := slice encap

slice_DESIGN := gtpu_slice
encap_DESIGN := gtpu_encap

# Stages that only the slice runs on its routed level: the supply vias at its
# memories' pin edges go, its flops take SLVT at the ends of late paths, and
# late ends whose own paths have slack take a later clock.
slice_EXTRA_STAGES := power_clearance eco_flops eco_clock_delay

# $(3) where partition $(1) runs extra stage $(2), else nothing
extra_stage = $(if $(filter $(2),$($(1)_EXTRA_STAGES)),$(3))

# sources, packages first
common_RTL := rtl/common/gtpu_pkg.sv $(filter-out rtl/common/gtpu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
partition_rtl = $(common_RTL) $(sort $(wildcard rtl/$(1)/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard rtl/$(1)/*.sv)))

FLOW_COMMON := flow/platform.tcl flow/load.tcl

# clock tree and route settings that both partitions source
PARTITION_SETTINGS := flow/partition/clock_tree.tcl flow/partition/route.tcl

FORCE:
.PHONY: FORCE

# A stage runs again when the content of its inputs changes, not their dates:
# it depends on build/NAME/stamps/STAGE.sum, a hash of the files $(1) and the
# words $(2), which is rewritten, and so dated anew, only when the hash moves.
# The new hash goes to a file of the shell's own, since two make runs at once
# had read each other's half-written file and synthesized the slice again.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# $(2) run with its output in log $(1), which ends with time and peak memory
define logged
	@mkdir -p $(dir $(1))
	/usr/bin/time -f 'elapsed %e s, peak memory %M kB' -o $(1).time $(2) > $(1) 2>&1 \
	  || { tail -30 $(1); exit 1; }
	@cat $(1).time >> $(1)
endef

# synthesis of partition $(1)
define synth_rules
$(1)_BUILD := $(FLOW_BUILD)/$$($(1)_DESIGN)
$(1)_RTL := $$(call partition_rtl,$(1))
$(1)_SDC := $$(wildcard constraints/$$($(1)_DESIGN)/*.sdc)
$(1)_ENV := DESIGN_NAME=$$($(1)_DESIGN) BUILD_DIR=$$($(1)_BUILD) DESIGN_DIR=flow/$$($(1)_DESIGN) \
            SDC_FILE=constraints/$$($(1)_DESIGN)/func.sdc LAYOUT_OPTIONS=$$(LAYOUT_OPTIONS) \
            ECO_RESULT=$$($(1)_BUILD)/eco_ports/$$($(1)_DESIGN).odb

$$($(1)_BUILD)/stamps/synth.sum: FORCE
	$$(call content_stamp,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $(FLOW_COMMON),$$(SYNTHESIZE) $$($(1)_PARAMETERS))

$$($(1)_BUILD)/synth/$$($(1)_DESIGN).v: $$($(1)_BUILD)/stamps/synth.sum
	@mkdir -p $$(@D)
	$$(call logged,$$($(1)_BUILD)/logs/synth.log,env $$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" \
	  RTL_INCLUDES=rtl/common REPORTS_DIR=$$($(1)_BUILD)/reports NETLIST=$$@ \
	  TOP_PARAMETERS="$$($(1)_PARAMETERS)" $$(SYNTHESIZE))

$(1)-synth: $$($(1)_BUILD)/synth/$$($(1)_DESIGN).v
.PHONY: $(1)-synth
endef

# Layout stage $(2) of partition $(1), which reads the output of stage $(3)
# and the design's own settings $(4), with any further inputs $(5), and
# writes build/NAME/$(2)/NAME.odb. Its script is flow/$(2).tcl unless $(6)
# names another.
define stage_rules
$(1)_$(2)_DB := $$($(1)_BUILD)/$(2)/$$($(1)_DESIGN).odb

$$($(1)_BUILD)/stamps/$(2).sum: $$($(1)_$(3)_DB) FORCE
	$$(call content_stamp,$$($(1)_$(3)_DB) $(or $(6),flow/$(2).tcl) $(FLOW_COMMON) $$($(1)_SDC) \
	  $$(addprefix flow/$$($(1)_DESIGN)/,$(4)) $(5),$$(LAYOUT))

$$($(1)_$(2)_DB): $$($(1)_BUILD)/stamps/$(2).sum
	@mkdir -p $$(@D)
	$$(call logged,$$($(1)_BUILD)/logs/$(2).log,env $$($(1)_ENV) $$(LAYOUT) $(or $(6),flow/$(2).tcl))

$(1)-$(subst _,-,$(2)): $$($(1)_$(2)_DB)
.PHONY: $(1)-$(subst _,-,$(2))
endef

# Further ECO pass $(2) of partition $(1), of kind $(4) (setup, skew or scan), on the
# output of stage $(3). A level that needs no pass takes its input unchanged,
# as a copy that keeps the input's date, so the copy is dated anew.
define eco_pass_rules
$(1)_$(2)_DB := $$($(1)_BUILD)/$(2)/$$($(1)_DESIGN).odb

$$($(1)_BUILD)/stamps/$(2).sum: $$($(1)_$(3)_DB) FORCE
	$$(call content_stamp,$$($(1)_$(3)_DB) flow/eco_pass.tcl $(FLOW_COMMON) $$($(1)_SDC) \
	  $$(addprefix flow/$$($(1)_DESIGN)/,place.tcl clock_tree.tcl route.tcl) \
	  $(LAYOUT_OPTIONS) $(ECO_OPTIONS) $(PARTITION_SETTINGS),$$(LAYOUT) $(4))

$$($(1)_$(2)_DB): $$($(1)_BUILD)/stamps/$(2).sum
	@mkdir -p $$(@D)
	$$(call logged,$$($(1)_BUILD)/logs/$(2).log,env $$($(1)_ENV) ECO_OPTIONS=$(ECO_OPTIONS) ECO_PASS=$(4) \
	  ECO_INPUT=$$($(1)_$(3)_DB) ECO_OUTPUT=$$@ $$(LAYOUT) flow/eco_pass.tcl)
	@touch $$@

$(1)-$(subst _,-,$(2)): $$($(1)_$(2)_DB)
.PHONY: $(1)-$(subst _,-,$(2))
endef

# GDS of partition $(1) from its final DEF, merged by KLayout.
define gds_rules
$(1)_GDS := $$($(1)_BUILD)/final/$$($(1)_DESIGN).gds

$$($(1)_BUILD)/stamps/gds.sum: $$($(1)_final_DB) FORCE
	$$(call content_stamp,$$($(1)_BUILD)/final/$$($(1)_DESIGN).def flow/gds.tcl flow/gds_merge.py \
	  flow/platform.tcl,klayout)

$$($(1)_GDS): $$($(1)_BUILD)/stamps/gds.sum
	$$(call logged,$$($(1)_BUILD)/logs/gds.log,env $$($(1)_ENV) tclsh flow/gds.tcl)

$(1)-gds: $$($(1)_GDS)
.PHONY: $(1)-gds
endef

# View $(2) of partition $(1) for the top, written to build/NAME/views/NAME$(3)
# in a session of its own: the LEF, or the timing at one corner.
define view_rules
$(1)_VIEWS += $$($(1)_BUILD)/views/$$($(1)_DESIGN)$(3)

$$($(1)_BUILD)/stamps/view_$(2).sum: $$($(1)_final_DB) FORCE
	$$(call content_stamp,$$($(1)_final_DB) flow/views.tcl flow/clock_arrival.tcl $(FLOW_COMMON) $$($(1)_SDC),$$(LAYOUT))

$$($(1)_BUILD)/views/$$($(1)_DESIGN)$(3): $$($(1)_BUILD)/stamps/view_$(2).sum
	@mkdir -p $$(@D)
	$$(call logged,$$($(1)_BUILD)/logs/view_$(2).log,env $$($(1)_ENV) VIEW=$(2) $$(LAYOUT) flow/views.tcl)

# A timing view's session also writes the partition's clock insertion.
$(if $(filter-out layout,$(2)),$$($(1)_BUILD)/views/$$($(1)_DESIGN)_$(shell echo $(2) | tr A-Z a-z)_clock.txt: \
  $$($(1)_BUILD)/views/$$($(1)_DESIGN)$(3) ;)
endef

# Stages in order, from synthesis to the final database.
define partition_flow
$(call synth_rules,$(1))
$(1)_synth_DB := $$($(1)_BUILD)/synth/$$($(1)_DESIGN).v
$(call stage_rules,$(1),floorplan,synth,floorplan.tcl floorplan_macros.tcl floorplan_pins.tcl)
$(call stage_rules,$(1),scan_swap,floorplan,)
$(call stage_rules,$(1),power,scan_swap,power.tcl)
$(call stage_rules,$(1),global_place,power,place.tcl)
$(call stage_rules,$(1),scan_stitch,global_place,floorplan.tcl)
$(call stage_rules,$(1),place,scan_stitch,place.tcl,$(LAYOUT_OPTIONS))
$(call stage_rules,$(1),clock_tree,place,place.tcl clock_tree.tcl,$(LAYOUT_OPTIONS) flow/partition/clock_tree.tcl)
$(call stage_rules,$(1),global_route,clock_tree,place.tcl clock_tree.tcl route.tcl,$(LAYOUT_OPTIONS) $(PARTITION_SETTINGS))
$(call stage_rules,$(1),detailed_route,global_route,place.tcl,$(LAYOUT_OPTIONS))
$(call stage_rules,$(1),antenna,detailed_route,place.tcl,$(LAYOUT_OPTIONS))
$(call stage_rules,$(1),fill,antenna,,$(LAYOUT_OPTIONS))
$(call stage_rules,$(1),eco,fill,place.tcl clock_tree.tcl route.tcl,$(LAYOUT_OPTIONS) $(PARTITION_SETTINGS) flow/slvt_recovery.tcl)
$(if $(call extra_stage,$(1),power_clearance,1),$(call stage_rules,$(1),power_clearance,eco,))
$(if $(call extra_stage,$(1),eco_flops,1),$(call stage_rules,$(1),eco_flops,$(or $(call extra_stage,$(1),power_clearance,power_clearance),eco),clock_tree.tcl,$(LAYOUT_OPTIONS) $(PARTITION_SETTINGS)))
$(call eco_pass_rules,$(1),eco_setup1,$(or $(call extra_stage,$(1),eco_flops,eco_flops),eco),setup)
$(call eco_pass_rules,$(1),eco_setup2,eco_setup1,setup)
$(call eco_pass_rules,$(1),eco_skew,eco_setup2,skew)
$(call eco_pass_rules,$(1),eco_setup3,eco_skew,setup)
$(if $(call extra_stage,$(1),eco_clock_delay,1),$(call stage_rules,$(1),eco_clock_delay,eco_setup3,place.tcl clock_tree.tcl route.tcl,$(LAYOUT_OPTIONS) $(PARTITION_SETTINGS)))
$(call eco_pass_rules,$(1),eco_scan,$(or $(call extra_stage,$(1),eco_clock_delay,eco_clock_delay),eco_setup3),scan)
$(call stage_rules,$(1),eco_ports,eco_scan,place.tcl clock_tree.tcl route.tcl,$(LAYOUT_OPTIONS) $(PARTITION_SETTINGS) flow/hold_buffers.tcl)
$(call stage_rules,$(1),final,eco_ports,,$(LAYOUT_OPTIONS))
$(call gds_rules,$(1))
$(call view_rules,$(1),layout,.lef)
$(call view_rules,$(1),SS,_ss.lib)
$(call view_rules,$(1),TT,_tt.lib)
$(call view_rules,$(1),FF,_ff.lib)

$(1)-views: $$($(1)_VIEWS)

$(1)-check: $$($(1)_place_DB)
	env DEF_FILE=$$($(1)_BUILD)/place/$$($(1)_DESIGN).def FLOORPLAN_SETTINGS=flow/$$($(1)_DESIGN)/floorplan.tcl \
	  PLACE_SETTINGS=flow/$$($(1)_DESIGN)/place.tcl openroad -no_splash -exit flow/check_floorplan.tcl

$(1)-picture: $$($(1)_place_DB)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$$($(1)_BUILD)/place/$$($(1)_DESIGN).def \
	  IMAGE_FILE=$$($(1)_BUILD)/place/$$($(1)_DESIGN).png openroad -no_splash -exit flow/picture.tcl

$(1)-final-check: $$($(1)_final_DB)
	env DEF_FILE=$$($(1)_BUILD)/final/$$($(1)_DESIGN).def FLOORPLAN_SETTINGS=flow/$$($(1)_DESIGN)/floorplan.tcl \
	  PLACE_SETTINGS=flow/$$($(1)_DESIGN)/place.tcl openroad -no_splash -exit flow/check_floorplan.tcl

# router markers, unrouted nets and the flow's slack against signoff/pending
$(1)-route-check: $$($(1)_final_DB)
	env LEVEL=$$($(1)_DESIGN) DEF_FILE=$$($(1)_BUILD)/final/$$($(1)_DESIGN).def \
	  DRC_REPORT=$$($(1)_BUILD)/reports/eco_drc.rpt TIMING_REPORT=$$($(1)_BUILD)/reports/final_timing.txt \
	  PENDING=signoff/pending openroad -no_splash -exit flow/check_route.tcl

$(1)-final-picture: $$($(1)_final_DB)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$$($(1)_BUILD)/final/$$($(1)_DESIGN).def \
	  IMAGE_FILE=$$($(1)_BUILD)/final/$$($(1)_DESIGN).png openroad -no_splash -exit flow/picture.tcl

$(1)-clean:
	rm -rf $$($(1)_BUILD)
.PHONY: $(1)-check $(1)-route-check $(1)-picture $(1)-final-check $(1)-final-picture $(1)-views $(1)-clean
endef

$(foreach p,$(PARTITIONS),$(eval $(call partition_flow,$(p))))
