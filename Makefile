# Poggibonsix-TNI block build

SHELL := /bin/bash
BUILD ?= build

include tools/tools.mk

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
