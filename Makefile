# Almandine-CAPRX build
#
# Each part of the project keeps its rules in a fragment of its own.

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
BUILD ?= build

.PHONY: all
all: bench

include model/model.mk
include tb/bench.mk
include flow/caprx_tile/level.mk
include flow/caprx/level.mk
-include scripts/checks.mk
