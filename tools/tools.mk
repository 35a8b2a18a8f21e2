# Tools of the ircr flow and their fixed options

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Synthesis: a Tcl script with its words, run from the project's root
SYNTH = $(GATESYN)

# The synthesis log check, and its test on damaged copies of a log
SYNTH_LOG_CHECK = tclsh tools/check_synth_log.tcl
SYNTH_LOG_CHECK_TEST = tclsh tools/test_check_synth_log.tcl

# Place and route: one Tcl script a stage, which ends the session
LAYOUT = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# The layout tool's own commands that the ECO scripts need, behind neutral names
export LAYOUT_HOOKS = $(CURDIR)/tools/layout_hooks.tcl

# OpenROAD with its database in Python, for the floorplan check and the pin table
LAYOUT_PYTHON = $(OPENROAD) -python

# Pictures come from OpenROAD, off screen
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)

# Simulation, equivalence and layout viewing
SIMULATE = $(POPPY)
EQUIVALENCE = $(EQCHECK)
VIEWER = $(KLAYOUT)

# Netlist simulations that take Verilator's options and harnesses, in two states
export TWO_STATE_SIMULATOR = $(POPPY) verilate

# Cell models for netlist simulation from the Liberty functions: $(call write_cell_models,LIBERTY,MODELS)
write_cell_models = $(GATESYN) models --lib $(1) -o $(2)
