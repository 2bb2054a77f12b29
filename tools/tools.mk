# Tool commands of the flow

THREADS ?= 8

# Synthesis: a Tcl script, the words after it land in argv
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium

# Synthesis summary shown after each run: cells, registers, area and the estimated slack
SYNTH_SUMMARY = grep -h 'FLOW-040'

# Place and route: takes OpenROAD's command line and Tcl, with the hooks that use its own options
PNR = laypnr -threads $(THREADS) -no_splash -exit
export PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation and equivalence. In SIM, {files} stands for the file list that the scan shift check writes.
SIM = poppy sim -f {files}
EQUIV = eqcheck
EQUIV_REF = gatesyn ref
EQUIV_JOB = tools/equivalence.yaml
