# Conch-TLT build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all model lint synth place route signoff clean-build

all: place

-include tools/tools.mk
-include tools/pnr.mk
-include flow/flow.mk

model:
	$(MAKE) -C model
