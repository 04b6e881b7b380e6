# Tool commands and options, included by the Makefile

THREADS ?= 8

# Synthesis
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL*
SYNTH_ARGS =
SYNTH_FIGURES =
SYNTHESIZE = SYNTH_ARGS="$(SYNTH_ARGS)" SYNTH_FIGURES="$(SYNTH_FIGURES)" SYNTH_OUT=$(RESULTS) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FLOW_SDC) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout: the flow/ scripts run in the router's Tcl shell, and the stages from the clock tree on
# take the router's own commands from the procedures of LAYOUT_PROCS
LAYOUT = laypnr -exit
LAYOUT_PROCS = tools/layout.tcl
# The functional ECO's repair of its new paths
LAYOUT_ECO_PROCS = tools/layout_eco.tcl
# The 1.25 GHz grade's procedures name extraction rules fitted to the sign-off's extraction
ifeq ($(GRADE),1250)
LAYOUT_PROCS = tools/layout_1250.tcl
endif

# Equivalence of the last netlist with the RTL, scan outputs off and scan enable held at 0
EQUIVALENCE_INPUTS = tools/eqcheck_run.py tools/eqcheck_job.yaml.in
EQUIVALENCE = python3 tools/eqcheck_run.py --top $(TOP) --template tools/eqcheck_job.yaml.in \
  $(foreach lib,$(call corner_libs,SS),--lib $(lib)) --clock core_clk --clock lite_clk \
  --constant test_scan_en=0 --remove-port test_scan_out --threads $(THREADS) --wall 3600

# Equivalence of two netlists, register by register, scan outputs off and scan enable held at 0
EQUIVALENCE_NETLISTS = python3 tools/eqcheck_netlists.py --top $(TOP) $(foreach lib,$(call corner_libs,SS),--lib $(lib)) \
  --clock core_clk --clock lite_clk --constant test_scan_en=0 --remove-port test_scan_out --threads $(THREADS) --wall 3600

# Pictures come from the open tools
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

# The GDS merge runs in KLayout's Python
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# Four-state simulation of the project's own testbenches and netlists. A rule adds the sources and
# plusargs, and names the top module after SIM_TOP and each include folder after SIM_INCLUDE.
SIM_FOUR_STATE = poppy sim --threads 1 --build-threads $(CHECK_THREADS)
SIM_TOP = --top
SIM_INCLUDE = -I

# Activity of a simulation as SAIF: the file, the instance that it covers, and its start in
# simulator ticks (the testbench's precision). It ends with the run.
SIM_ACTIVITY = --activity
SIM_ACTIVITY_SCOPE = --activity-scope
SIM_ACTIVITY_FROM = --activity-from
