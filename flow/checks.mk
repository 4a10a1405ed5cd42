# Flat timing across the hierarchy and the layout targets of every level

ifndef LAYOUT
include tools/tools.mk
endif
ifndef PARTITIONS
include flow/flow.mk
endif

CHECKS_BUILD := $(FLOW_BUILD)/checks
CHECKS_INPUTS ?= $(FLOW_BUILD)

# Flat timing of gtpu_top with the partitions' final netlists and parasitics,
# one session a corner and mode. The top's final netlist and SPEF are taken
# once they exist, else its placed database.
FLAT_DIR := $(CHECKS_BUILD)/flat_timing
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_PARTITIONS := gtpu_slice gtpu_encap
FLAT_PARTITION_NETLISTS ?= $(foreach name,$(FLAT_PARTITIONS),$(CHECKS_INPUTS)/$(name)/final/$(name).v)
FLAT_PARTITION_SPEFS ?= $(foreach name,$(FLAT_PARTITIONS),$(CHECKS_INPUTS)/$(name)/final/$(name).spef)
FLAT_TOP_NETLIST ?= $(CHECKS_INPUTS)/gtpu_top/final/gtpu_top.v
FLAT_TOP_SPEF ?= $(CHECKS_INPUTS)/gtpu_top/final/gtpu_top.spef
FLAT_TOP_PLACED ?= $(CHECKS_INPUTS)/gtpu_top/place/gtpu_top.odb

# $(1) corner, $(2) mode
flat_timing_command = mkdir -p $(FLAT_DIR)/logs && env DESIGN_NAME=gtpu_top BUILD_DIR=$(FLOW_BUILD)/gtpu_top \
  DESIGN_DIR=flow/gtpu_top REPORT_DIR=$(FLAT_DIR) CORNER=$(1) MODE=$(2) SDC_FILE=constraints/gtpu_top/$(2).sdc \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_PLACED_DB=$(FLAT_TOP_PLACED) \
  PARTITION_NETLISTS="$(FLAT_PARTITION_NETLISTS)" PARTITION_SPEFS="$(FLAT_PARTITION_SPEFS)" \
  $(LAYOUT) flow/flat_timing.tcl > $(FLAT_DIR)/logs/$(1)_$(2).log 2>&1

define flat_session
flat-timing-$(1)-$(2):
	@$(call flat_timing_command,$(1),$(2)) || { tail -30 $(FLAT_DIR)/logs/$(1)_$(2).log; exit 1; }
	@tail -1 $(FLAT_DIR)/$(1)_$(2).txt
	@tail -1 $(FLAT_DIR)/$(1)_$(2).txt | grep -q ' MET$$$$'
.PHONY: flat-timing-$(1)-$(2)
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(corner),$(mode)))))

# Every session runs, and the target fails at the end on a session that
# could not run or on negative slack in any.
flat-timing:
	@status=0; \
	$(foreach session,$(FLAT_SESSIONS),$(call flat_timing_command,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))) \
	  || { tail -30 $(FLAT_DIR)/logs/$(session).log; status=1; };) \
	for session in $(FLAT_SESSIONS); do \
	  if [ -f $(FLAT_DIR)/$$session.txt ]; then tail -1 $(FLAT_DIR)/$$session.txt; else echo "$$session did not run"; fi; \
	  tail -1 $(FLAT_DIR)/$$session.txt 2>/dev/null | grep -q ' MET$$' || status=1; \
	done; \
	exit $$status

# Layout targets of a level, on its final database or the latest stage that
# exists, with the functional constraints.
TARGET_LEVELS := gtpu_slice gtpu_encap gtpu_top
TARGET_STAGES := final eco fill antenna detailed_route global_route clock_tree place scan_stitch global_place \
                 power scan_swap floorplan
TARGET_LIMITS ?= signoff
TARGET_ABSTRACTS ?= $(or $(TOP_ABSTRACTS),$(FLOW_BUILD)/gtpu_top/abstracts)
latest_database = $(or $(firstword $(wildcard $(foreach stage,$(TARGET_STAGES),$(CHECKS_INPUTS)/$(1)/$(stage)/$(1).odb))),\
                       $(CHECKS_INPUTS)/$(1)/final/$(1).odb)

layout_targets_command = mkdir -p $(CHECKS_BUILD)/layout_targets/logs && env LEVEL=$(1) \
  LAYOUT_DB=$(call latest_database,$(1)) SDC_FILE=constraints/$(1)/func.sdc LIMITS_FILE=$(TARGET_LIMITS)/$(1).limits.toml \
  REPORT=$(CHECKS_BUILD)/layout_targets/$(1).txt $(if $(filter gtpu_top,$(1)),ABSTRACT_DIR=$(TARGET_ABSTRACTS)) \
  $(LAYOUT) flow/layout_targets.tcl > $(CHECKS_BUILD)/layout_targets/logs/$(1).log 2>&1

define level_targets
layout-targets-$(1):
	@$(call layout_targets_command,$(1)) || { tail -30 $(CHECKS_BUILD)/layout_targets/logs/$(1).log; exit 1; }
	@cat $(CHECKS_BUILD)/layout_targets/$(1).txt
.PHONY: layout-targets-$(1)
endef
$(foreach level,$(TARGET_LEVELS),$(eval $(call level_targets,$(level))))

layout-targets:
	@status=0; \
	$(foreach level,$(TARGET_LEVELS),$(call layout_targets_command,$(level)) || status=1; \
	  cat $(CHECKS_BUILD)/layout_targets/$(level).txt 2>/dev/null || tail -30 $(CHECKS_BUILD)/layout_targets/logs/$(level).log;) \
	exit $$status

.PHONY: flat-timing layout-targets
