# Criccieth-LDR build

BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "targets: model sim flow signoff ci-check (see README.md)"

include tools/tools.mk
-include mk/*.mk
