# ----------------------------------------------------------------
# Makefile    Iskar-PME build and check targets
# ----------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS     ?= 8

.PHONY: help
help:
	@echo "make model      reference model checks and case vectors"
	@echo "make sim        every testbench run on the RTL"
	@echo "make ci         the checks that run on every landing"
	@echo "make signoff    every level from RTL to GDS, then sign-off"

include $(sort $(wildcard mk/*.mk))
