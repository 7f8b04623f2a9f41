# Burst separator build

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
PYTHON ?= python3

.PHONY: all model cases test bench ci signoff clean

all: place

include model/model.mk
include tests/unit.mk
include flow/engine.mk
include flow/separator.mk

clean:
	rm -rf $(BUILD)/*
