# Commands of the team's tools. Every other file reaches them through these
# variables.

# simulation: four-state, compiled and run at once
SIMULATE ?= poppy sim --threads 4
SIM_SEED ?= 1
