# Commands of synthesis, layout, simulation and equivalence, four threads a run

TOOL_THREADS := 4

SYNTHESIZE := gatesyn tools/synth.tcl $(TOOL_THREADS)
LAYOUT := laypnr -exit -no_splash -threads $(TOOL_THREADS)
SIMULATE := poppy sim --threads $(TOOL_THREADS)
PROVE_EQUAL := eqcheck

# laypnr's options beyond OpenROAD's, which the layout scripts add by command and stage
LAYOUT_OPTIONS := tools/layout_options.tcl

# laypnr's own commands for the partitions' further ECO passes
ECO_OPTIONS := tools/eco_options.tcl
