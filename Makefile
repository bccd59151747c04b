# Keta-MRP build entry points

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all
all: place

include model/model.mk
include tb/tb.mk
include flow/flow.mk
