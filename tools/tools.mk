# Crozon-CPR tool commands
# The Makefile and test scripts call the tools only through these names.

THREADS ?= 4

# Synthesis: $(SYNTH) OUT_FOLDER TOP SDC RTL_FILES..., with SYNTH_MARGIN
# naming a second constraints file that synthesis alone reads, if any
SYNTH_MARGIN ?=
SYNTH = THREADS=$(THREADS) SYNTH_MARGIN=$(SYNTH_MARGIN) gatesyn tools/synth.tcl

# Summary of a synthesis run: LOG REPORT. FLOW-040 is the message that
# names a clock relaxed to reach timing.
SYNTH_SUMMARY = grep "FLOW-040\|^cells\|^registers\|^area"

# Metal change: $(ECO_MAP) PATCH NETLIST MASTERS..., the patch mapped by
# synthesis to the spare cells' masters alone
ECO_MAP = gatesyn tools/eco_map.tcl

# Place and route: $(PNR) SCRIPT, with OpenROAD's Tcl commands
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Simulation: $(SIM) -f FILE_LIST --top TOP [--seed N]
SIM = poppy sim

# Equivalence: $(EQUIV) JOB_FILE, or the placed netlist against the RTL by
# $(EQUIV_PLACED) BLOCK OUT_FOLDER RTL_FILES...
EQUIV = eqcheck --config
EQUIV_PLACED = THREADS=$(THREADS) tools/equiv.sh

# Parasitics of a routed layout for the clock checks, from a DEF, by the
# extraction that the sign-off runs
EXTRACT = openroad -threads $(THREADS) -no_splash -exit

# Layout pictures, from a DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Netlist simulation, with the cells' timing left out
SIM_NETLIST = $(SIM) -nospecify
