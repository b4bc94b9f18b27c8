# =============================================================================
# tools.mk : tool names and command lines for make
# =============================================================================

# =============================================================================
# Tools
# =============================================================================

SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck
VIEWER_TOOL  ?= openroad
KLAYOUT_TOOL ?= klayout

# Versions enter every stage's digest, so a tool update redoes the flow.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1)

# =============================================================================
# Synthesis
# =============================================================================

# The script reads its inputs from SYNTH_* variables of the environment.
SYNTH_EFFORT ?= medium
synth_cmd     = $(SYNTH_TOOL) tools/synth.tcl

# =============================================================================
# Simulation
# =============================================================================

# $(1) sources, $(2) top, $(3) seed, $(4) plusargs. The run is four-state.
sim_cmd = $(SIM_TOOL) sim $(1) --top $(2) --seed $(3) --threads $(THREADS) $(4)

# =============================================================================
# Layout
# =============================================================================

# $(1) stage script, $(2) log file
pnr_cmd = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# $(1) script, $(2) log file; the viewer reads DEF only
viewer_cmd = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# $(1) script, $(2) log file, $(3) -rd settings
klayout_cmd = $(KLAYOUT_TOOL) -zz -r $(1) $(3) > $(2) 2>&1
