# commands that the steps below call
TOOL_COMMANDS := gatesyn eqcheck laypnr poppy

# synthesis: the script's words are key=value settings, then the sources
SYNTH := gatesyn tools/synth.tcl
SYNTH_INPUTS := tools/synth.tcl

# equivalence of a synthesized netlist with its RTL
EQUIV := python3 tools/equiv.py threads=4 budget=3600
EQUIV_INPUTS := tools/equiv.py

# place and route, with OpenROAD's command line
PNR := laypnr -no_init -no_splash -threads 4 -exit
# the option of its hold repair that mends the ends that miss and pads none that meet
PNR_HOLD_MISSED_ONLY := -hold_missed_only

# simulation
SIM := poppy sim
SIM_VERILATE := poppy verilate
# a file list and a top module, as words: FILELIST TOP
SIM_FILELIST := sh $(CURDIR)/tools/simulate.sh
SIM_INPUTS += tools/simulate.sh
