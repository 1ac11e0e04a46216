# Team tools and their options, with versions in tools/README.rst

# Synthesis: $(SYNTH) $(SYNTH_SCRIPT), with DESIGN_TOP, SYNTH_DIR, MEMORY_MASTERS, RTL_FILES and LANES
# (else the RTL default) in the environment
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route: $(PNR) SCRIPT runs a layout Tcl script and exits
PNR = laypnr -no_splash -exit
PNR_ENV =
# laypnr's own options, sourced by every layout stage after flow/settings.tcl
LAYOUT_HOOKS = tools/layout.tcl
export LAYOUT_HOOKS

# Simulation: $(SIM) -f FILES.f --top TOP
SIM = poppy sim

# Equivalence: $(EQUIV) NETLIST FOLDER proves a layout netlist equal to the RTL
EQUIV = tclsh tools/equiv.tcl

# Clock tree: skew bound in ps, passed to the tree builder by the layout flow
CTS_ARGS = -max_skew 30
