# ============================================================================
# Makefile : build, flow and sign-off targets of the deduplicator
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8
export THREADS

.PHONY: all ci signoff views clean-build

all: bench slice-place top-place

# Fragments by area
include $(wildcard mk/*.mk)

# Continuous integration
ci:
	.ci/test

clean-build:
	rm -rf $(BUILD)/*
