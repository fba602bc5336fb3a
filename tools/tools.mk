# ------------------------------------------------------------------
# tools.mk    Tool commands used by the project's make
# ------------------------------------------------------------------

# ---- Threads --------------------------------------------------------
# Runs are pinned to a thread count so that they repeat exactly.

THREADS     ?= 4

# ---- Synthesis ------------------------------------------------------

SYNTH       ?= gatesyn
SYNTH_RUN    = SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTH) tools/synth.tcl

# ---- Place and route ------------------------------------------------

PNR_EXE     ?= laypnr
PNR          = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)

# ---- Open tools -----------------------------------------------------

OPENROAD    ?= openroad -no_init -no_splash -exit -threads $(THREADS)
VERILATOR   ?= verilator

# ---- Simulation -----------------------------------------------------

SIM         ?= poppy
SIM_RUN      = $(SIM) sim

# Activity of the power workloads on the routed netlist, from X, with
# the cells' timing off
POWER_SIM    = $(SIM_RUN) --top power_tb -I {include} -nospecify --threads $(THREADS) --seed 1

# ---- Equivalence ----------------------------------------------------

EQCHECK     ?= eqcheck
