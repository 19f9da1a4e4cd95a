# Tabla-EQ build: bench, synthesis, layout and sign-off of eq_band and tabla_eq

SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := eq_band tabla_eq

include tools/flow.mk
include tools/layout.mk

.PHONY: help ci lint

help:
	@echo "make ci         landing checks (README)"
	@echo "make lint       RTL lint"
	@echo "make synth-LEVEL, place-LEVEL, early-LEVEL, equiv-LEVEL"

# RTL lint, with waivers only for the simulation model of the ICG cell and the
# package constants that one level does not use
lint:
	verilator --lint-only -Wall tb/lint.vlt tb/models/asap7_icg.v \
	  $(call synth_files,tabla_eq) tb/models/fakeram_256x64.sv --top-module tabla_eq
