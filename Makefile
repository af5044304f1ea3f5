# karratha-cts
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
ARRANGEMENT ?= a1
# Masters taken from their netlist drop, under the name ARRANGEMENT-drop
DROP ?=
TOP_NAME = $(ARRANGEMENT)$(if $(DROP),-drop)
NPROC := $(shell nproc)
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all test full clean
all: planner

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
