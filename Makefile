# Criccieth-LDR build

BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff

.PHONY: all help
all: help

help:
	@echo "targets: ci, signoff, handoff, model, checks, LEVEL-synth ... LEVEL-gds (see README.md)"

include tools/tools.mk
include tools/equiv.mk
-include mk/*.mk
