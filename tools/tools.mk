# Commands of the synthesis, layout, simulation and equivalence tools
# Thread counts are pinned so that runs repeat exactly.

SYNTH_THREADS := 4
PNR_THREADS := 4
EQ_THREADS := 4
SIM_THREADS := 4

# Synthesis script, run from the project root
SYNTH := THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# RTL lint with the team's rules for hand-written SystemVerilog
LINT := gatesyn lint --rules chip --ours tools/lint_cells.sv --empty-blackboxes --top

# Place and route: a stage script as the last word
PNR := laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# Four-state simulation
SIM := poppy sim --threads $(SIM_THREADS)

# Failed assertions of a simulation log, one line each: the time in ps and the scope
SIM_FAILURES := awk '/^ +Time: [0-9]+ +Scope: / { print $$2, $$4 }'

# Equivalence of a gate netlist with the RTL: --netlist, --out, RTL files
EQ := python3 tools/eqcheck.py --threads $(EQ_THREADS) --wall 3600

# Files that the equivalence stage depends on
EQ_DEPS := tools/eqcheck.py tools/tools.mk

# Detailed-route words of the metal patch stage: the router's own antenna cure adds cells,
# which a metal-only change must not, so it is left out and the stage checks antennas itself.
METAL_ROUTE_ARGS := -skip_antennas
