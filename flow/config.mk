# Design, platform and inputs of the physical flow

DESIGN_NAME = tni
PLATFORM = asap7

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/tni.v
PNR_SDC ?= constraints/func.sdc
