# Tools of the amethyst_ni flow: synthesis by gatesyn, place and route by laypnr in the stock flow

TOP_SYNTH = gatesyn tools/synth_amethyst_ni.tcl
TOP_FLOW_TOOLS = OPENROAD_EXE=$(shell command -v laypnr)
