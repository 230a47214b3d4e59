# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# PLACE AND ROUTE
# A stage script runs in one session, reading the previous stage's database and writing its own.
RUN_STAGE = laypnr -no_init -no_splash -exit -threads $(FLOW_THREADS)
export STAGE_HOOKS = tools/stage_hooks.tcl
# Commands of its own that the project checks call, such as its wiring check.
export CHECK_HOOKS = tools/check_hooks.tcl
PNR_VERSION = laypnr --version

# PICTURES
# The router's databases are read back from DEF, since this viewer can't read them.
RUN_VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
VIEWER_VERSION = openroad -version

# PARASITICS FOR THE FLOW'S TIMING READING
# The open layout tool extracts the routed DEF for the flow's last reading and its CI check
# (README.rst, extraction).
export FLOW_EXTRACT = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/extract.tcl

# SIMULATION AND EQUIVALENCE
SIMULATE = poppy sim
# Gate-level runs use the cell models without their timing blocks.
SIMULATE_GATES = $(SIMULATE) -nospecify
# file list, top, seed, further arguments
SIM_RUN = $(SIMULATE) -f $(1) --top $(2) --seed $(3) $(4)
SIM_PICOSECONDS = --timescale 1ps/1ps
SIM_PARAMETER = -G $(1)
SIM_VERSION = poppy --version
PROVE_EQUAL = eqcheck --config
EQUIV_VERSION = eqcheck --version

TOOL_VERSIONS = { $(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION); } 2>&1
