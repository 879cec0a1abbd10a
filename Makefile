# scg block
# Every result is rebuilt from committed files into build/. Stages are redone when the
# content of their inputs changes (scripts/stamp.sh), not when their dates do.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

ROOT := $(CURDIR)
BUILD := build
STAMP := sh scripts/stamp.sh

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all FORCE
FORCE:

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

all: synth place
