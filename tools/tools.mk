# Tool commands

# Synthesis: $(SYNTH) TOP OUT_DIR SDC FILE_LIST BLACKBOXES THREADS gating|plain
SYNTH = gatesyn tools/synth.tcl

# Summary line of a synthesis log
SYNTH_SUMMARY = FLOW-040

# Place and route: $(PNR) LOG SCRIPT
PNR = laypnr -exit -no_splash -threads $(THREADS) -log

# Simulation: $(SIM) -f FILES.f --top TB --seed N
SIM = poppy sim

# Equivalence: $(EQUIV) JOB
EQUIV = eqcheck --config

# Simulator options for gate-level netlists
SIM_NETLIST_OPTIONS = -nospecify --threads 4

# Simulator options for the RTL testbench
SIM_RTL_OPTIONS = --threads 4

# Equivalence of a level's netlist with its RTL: $(EQUIV_LEVEL) LEVEL NETLIST "CLOCKS" "BLACKBOXES"
EQUIV_LEVEL = tools/equiv.sh

# Slice budget paths that the top's repair stages read after their constraints
export BUDGET_PATHS := tools/budget_paths.tcl

# Repair option that changes only the cells of failing paths, with no area recovery on paths that meet
export REPAIR_FAILING_ONLY := -few_cells

# Reader of a global route's overflow in the tool's log
export ROUTE_LOG := tools/route_log.tcl

# Excerpt of a routing log whose global route ended over capacity, for the gate's own test
ROUTE_OVERFLOW_EXCERPT := tools/route_overflow_excerpt.log

# Mapping of a functional patch onto the spare cells' kinds: $(PATCH_MAP) PATCH.v MAPPED.v CELL...
PATCH_MAP_SCRIPT := tools/patch_map.tcl
PATCH_MAP = gatesyn $(PATCH_MAP_SCRIPT)
