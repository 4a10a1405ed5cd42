# Conesus-GTPU: RTL, tests, layout and sign-off of the three levels

SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := gtpu_slice gtpu_encap gtpu_top
ASAP7_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include formal/model.mk
include tb/checks.mk
include flow/checks.mk
include tools/equiv.mk
include flow/handoff.mk

.PHONY: help test lint model-test bench mutants coverage place route bus-plan early check signoff lock

help:
	@echo "make test      reference model tests, RTL lint and the bench at every level"
	@echo "make place     every level to a placed database, with the floorplan checks"
	@echo "make route     every level through routing and its ECO, with the route checks"
	@echo "make bus-plan  the bus plan check on the placed top"
	@echo "make early     early sign-off of every placed level"
	@echo "make signoff   every level to GDS and the whole sign-off run"
	@echo "make model     Murphi models of the path switch and the context pipe"
	@echo "make handoff   hand-off views of every routed level and their manifest; make handoff-check checks it"

# tests
test: model-test lint bench

model-test:
	python3 -m pytest -q tests/model

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module gtpu_top \
	  rtl/lint.vlt $(common_RTL) $(filter-out rtl/common/%,$(sort $(wildcard rtl/*/*_pkg.sv))) \
	  $(filter-out %_pkg.sv rtl/common/%,$(sort $(wildcard rtl/*/*.sv))) tb/macros/*.sv \
	  $(ASAP7_CELL_MODELS)

# bench on the RTL, by the sign-off command's function group
bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# mutants at every level, each with its own report folder
mutants:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants --out build/signoff/$$level.mutants || exit 1; \
	done

coverage:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage --out build/signoff/$$level.coverage || exit 1; \
	done

# layout to placement
place: slice-check encap-check top-place

# Layout through routing, the ECO and the final database, held to
# signoff/pending
route: slice-route-check encap-route-check top-route-check

# the bus plan's hops and stations against the placed top
bus-plan: top-check-bus-plan

early: place
	signoff run signoff/gtpu_slice.toml --early build/gtpu_slice/place/gtpu_slice.def
	signoff run signoff/gtpu_encap.toml --early build/gtpu_encap/place/gtpu_encap.def
	signoff run signoff/gtpu_top.toml --early build/gtpu_top/place/gtpu_top.def

lock:
	signoff lock

# Every level to GDS, the sign-off command at each, and the own checks. Each
# step's outcome is kept, and the target fails at the end if any failed.
SIGNOFF_CHECKS := scan-sim reset-sim flat-timing layout-targets top-check-bus-plan

signoff: slice-gds slice-views encap-gds encap-views
	@status=0; \
	$(MAKE) --no-print-directory top-gds || status=1; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --record --out build/signoff/$$level || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
