# Poggibonsix-TNI block build

SHELL := /bin/bash
BUILD ?= build

include tools/tools.mk

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

# rule blocks kept beside what they build
-include model/model.mk
-include tb/bench.mk
-include $(wildcard tests/unit/*/unit.mk)
-include flow/flow.mk
