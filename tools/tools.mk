SYNTH_THREADS ?= 8
FLOW_THREADS ?= 8
EQUIV_THREADS ?= 8

# SYNTHESIS
# $(call synthesize,OUT,SDC,SOURCES)
synthesize = TMPDIR=/tmp SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# PLACE AND ROUTE
# The stock flow runs on the layout tool; it reads OpenROAD's commands and variables.
PNR_EXE = /usr/local/bin/laypnr
# The layout tool's tree builder spends skew on setup unless -max_skew bounds it; the flow's
# CTS_ARGS take these flags.
export PNR_CTS_ARGS = -max_skew 0.15
# The layout tool's hold repair also pads ends that already meet the margin narrowly: on route-3
# an ECO that two ends missed by under 10 ps added 222 delay cells. Its own flag keeps the repair
# to the ends that miss; the ECO's repair takes these flags.
export PNR_HOLD_ARGS = -hold_missed_only
# $(call pnr_script,LOG,SCRIPT)
pnr_script = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(1) $(2)
# Pictures need OpenROAD's own GUI code, which the layout tool lacks.
picture_exe = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
# Extraction and timing of the routed layout run in OpenROAD, which sign-off runs. On route-1 the
# layout tool's extractor read 3 % more capacitance than OpenROAD's at the median net (slow setup
# 45 ps below sign-off's), and its timer, given sign-off's own SPEF, put the fast corner's port
# paths 43 ps and the slow setup 15 ps below sign-off's; OpenROAD gave sign-off's slack to 0.1 ps.
export RC_EXE = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
# $(call timing_script,LOG,SCRIPT)
timing_script = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(1) $(2)

# SIMULATION
SIMULATOR = poppy

# EQUIVALENCE
# $(call equivalence,WORK,NETLIST,UNCLONED_NETLIST,HINTS,SOURCES)
equivalence = EQCHECK_THREADS=$(EQUIV_THREADS) tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
EQUIV_SCRIPTS = tools/equivalence.sh tools/equivalence_rtl.job tools/equivalence_copies.job tools/equivalence_netlists.py

# FOUR-STATE SIMULATION
# $(call sim_four_state,LOG,TOP,FILES): compiles and runs at once; exit 1 on $error or a failed assertion.
sim_four_state = poppy sim -DFUNCTIONAL --top $(2) $(3) > $(1) 2>&1

# NETLIST SIMULATION
# $(call cell_models,LIBERTY,OUT): Verilog models of the Liberty's cells. Cells without a
# function (the clock gates) are left out and need a model of their own.
cell_models = TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(1); write_verilog -noattr $(2)"
# $(call sim_netlist,LOG,TOP,FILES,PLUSARGS): compiles and runs at once, in four states.
# Paths and timing checks are off, because the cells carry no delays and the SRAM models'
# hold checks would fire at every clock edge.
SIM_THREADS ?= 4
sim_netlist = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify \
              --top $(2) $(3) $(4) > $(1) 2>&1
# $(call sim_activity,SAIF,SCOPE): added to a run's plusargs, writes the run's activity below the
# instance SCOPE as SAIF. Modules with timing paths are left out of it, so the memories take their
# functional models, which have none.
sim_activity = -DFUNCTIONAL --activity $(1) --activity-scope $(2)
