# Scan shift and reset simulations of every level

ifndef SIMULATE
include tools/tools.mk
endif
ifndef PARTITIONS
include flow/flow.mk
endif
include tools/checks.mk

CHECK_BUILD := $(FLOW_BUILD)/checks
CHECK_LEVELS := gtpu_slice gtpu_encap gtpu_top
CHECK_MACROS := $(sort $(wildcard tb/macros/*.sv))
CHECK_RTL := $(common_RTL) $(filter-out rtl/common/%,$(sort $(wildcard rtl/*/*_pkg.sv))) \
             $(filter-out %_pkg.sv rtl/common/%,$(sort $(wildcard rtl/*/*.sv)))

# partitions that a level instantiates as blocks
PARTITIONS_gtpu_top := gtpu_slice gtpu_encap

# cell models
# The kit ships RVT models only. LVT and SLVT cells differ from them in timing
# alone, so their models are the RVT ones with the flavour renamed.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v
CHECK_CELLS := $(CHECK_BUILD)/cells/cells.f

$(CHECK_CELLS): $(RVT_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(RVT_MODELS) > $@.new
	@for flavour in L SL; do \
	  for model in $(RVT_MODELS); do \
	    copy=$(@D)/$${flavour}_$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

# Layout netlist of a level: from the newest stage that has one, in this
# order, or written from that stage's database where the stage wrote none.
LAYOUT_STAGES := final fill antenna detailed_route global_route clock_tree place
layout_stage = $(firstword $(foreach stage,$(LAYOUT_STAGES),\
  $(if $(wildcard $(FLOW_BUILD)/$(1)/$(stage)/$(1).v $(FLOW_BUILD)/$(1)/$(stage)/$(1).odb),$(stage))))
layout_netlist = $(if $(call layout_stage,$(1)),\
  $(firstword $(wildcard $(FLOW_BUILD)/$(1)/$(call layout_stage,$(1))/$(1).v) \
  $(CHECK_BUILD)/netlists/$(1)_$(call layout_stage,$(1)).v),$(CHECK_BUILD)/netlists/$(1)_missing.v)

# netlists of a level and its partitions, partitions first
layout_netlists = $(foreach level,$(PARTITIONS_$(1)) $(1),$(call layout_netlist,$(level)))
synth_netlists = $(foreach level,$(PARTITIONS_$(1)) $(1),$(FLOW_BUILD)/$(level)/synth/$(level).v)
written_netlists = $(filter $(CHECK_BUILD)/netlists/%,$(call layout_netlists,$(1)))

# A netlist written here depends on no layout target, so that a check never
# starts a layout run. It is written again when its database is newer.
netlist_level = $(firstword $(foreach level,$(CHECK_LEVELS),$(if $(filter $(level)_%,$(1)),$(level))))

$(CHECK_BUILD)/netlists/%.v: FORCE
	@level=$(call netlist_level,$*); stage=$(patsubst $(call netlist_level,$*)_%,%,$*); \
	database=$(FLOW_BUILD)/$$level/$$stage/$$level.odb; \
	if [ $$stage = missing ]; then \
	  echo "$$level: no layout stage from $(firstword $(LAYOUT_STAGES)) back to $(lastword $(LAYOUT_STAGES)) has a netlist or database" >&2; \
	  exit 1; \
	fi; \
	if [ ! -f $@ ] || [ $$database -nt $@ ]; then \
	  mkdir -p $(@D); \
	  echo "writing $@ from $$database"; \
	  env LAYOUT_DB=$$database NETLIST=$@ $(LAYOUT) tb/scan/write_netlist.tcl > $@.log 2>&1 \
	    || { cat $@.log; rm -f $@; exit 1; }; \
	fi

# scan shift
# The chain walk writes the lengths that the testbench expects. A walk that
# finds a broken chain still lets the simulation run, so that the log shows
# both views of the fault.
SCAN_TARGETS := $(addprefix scan-sim-,$(CHECK_LEVELS))

scan-sim: $(SCAN_TARGETS)

$(foreach level,$(CHECK_LEVELS),$(eval scan-sim-$(level): $(call written_netlists,$(level))))

$(SCAN_TARGETS): scan-sim-%: $(CHECK_CELLS) tb/scan/scan_chains.py tb/scan/scan_tb.sv
	@mkdir -p $(CHECK_BUILD)/scan/$*
	@rm -f $(CHECK_BUILD)/scan/$*/scan_expect.sv
	@log=$(CHECK_BUILD)/scan/$*/scan.log; verdict=PASS; \
	echo "scan-sim $*: netlists $(strip $(call layout_netlists,$*))" > $$log; \
	python3 tb/scan/scan_chains.py $(call layout_netlist,$*) \
	  $(foreach level,$(PARTITIONS_$*),--partition $(call layout_netlist,$(level))) \
	  --out $(CHECK_BUILD)/scan/$* >> $$log 2>&1 || verdict=FAIL; \
	start=$$SECONDS; \
	$(SIMULATE) $(CHECK_SIMULATE_OPTIONS) -f $(CHECK_CELLS) $(CHECK_MACROS) $(call layout_netlists,$*) \
	  $(CHECK_BUILD)/scan/$*/scan_expect.sv tb/scan/scan_tb.sv $(call check_simulate_top,scan_tb) >> $$log 2>&1 || verdict=FAIL; \
	echo "scan-sim $*: simulation took $$((SECONDS - start)) s" >> $$log; \
	grep -q '^scan-sim $* simulation: PASS$$' $$log || verdict=FAIL; \
	echo "scan-sim $*: $$verdict" >> $$log; \
	grep -E '^(scan-sim|netlist|partition)' $$log; \
	[ $$verdict = PASS ]

# reset
# Every level runs from X on its RTL, its synthesized netlist and its layout
# netlist, the top together with its partitions' netlists of the same kind.
RESET_TARGETS := $(addprefix reset-sim-,$(CHECK_LEVELS))

reset-sim: $(RESET_TARGETS)

$(foreach level,$(CHECK_LEVELS),$(eval reset-sim-$(level): $(call written_netlists,$(level)) \
  tb/reset/reset_$(subst gtpu_,,$(level))_tb.sv))

$(RESET_TARGETS): reset-sim-%: $(CHECK_CELLS) tb/reset/reset_watch.svh
	@mkdir -p $(CHECK_BUILD)/reset/$*
	@summary=$(CHECK_BUILD)/reset/$*/reset.log; verdict=PASS; : > $$summary; \
	for view in rtl synth layout; do \
	  case $$view in \
	    rtl) sources="$(CHECK_RTL)";; \
	    synth) sources="$(strip $(call synth_netlists,$*))";; \
	    layout) sources="$(strip $(call layout_netlists,$*))";; \
	  esac; \
	  log=$(CHECK_BUILD)/reset/$*/$$view.log; result=PASS; \
	  echo "reset-sim $* $$view: sources $$sources" > $$log; \
	  if [ $$view != rtl ]; then \
	    for netlist in $$sources; do \
	      level=$$(basename $$netlist .v); level=$${level#gtpu_}; level=$${level%%_*}; \
	      newer=$$(find rtl/common rtl/$$level -name '*.sv' -newer $$netlist 2>/dev/null | head -1); \
	      [ -z "$$newer" ] || echo "reset-sim $* $$view: note, $$netlist is older than $$newer" >> $$log; \
	    done; \
	  fi; \
	  start=$$SECONDS; \
	  $(SIMULATE) $(CHECK_SIMULATE_OPTIONS) +incdir+rtl/common +incdir+tb/reset -f $(CHECK_CELLS) $(CHECK_MACROS) \
	    $$sources tb/reset/reset_$(subst gtpu_,,$*)_tb.sv $(call check_simulate_top,reset_$(subst gtpu_,,$*)_tb) +view=$$view >> $$log 2>&1 \
	    || result=FAIL; \
	  echo "reset-sim $* $$view: simulation took $$((SECONDS - start)) s" >> $$log; \
	  grep -q "^reset-sim $* $$view simulation: PASS$$" $$log || result=FAIL; \
	  [ $$result = PASS ] || verdict=FAIL; \
	  echo "reset-sim $* $$view: $$result" >> $$log; \
	  grep "^reset-sim $* $$view" $$log | grep -v ': sources' >> $$summary; \
	done; \
	echo "reset-sim $*: $$verdict" >> $$summary; \
	cat $$summary; \
	[ $$verdict = PASS ]

.PHONY: scan-sim reset-sim $(SCAN_TARGETS) $(RESET_TARGETS)

# the testbench's idle run, which moves the slices' time base from outside
test: bench-idle
