# Keta-MRP build entry points

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all
all: place

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include tb/gate.mk

# the test command that CI runs
.PHONY: ci
ci:
	bash .ci/checks.sh
include flow/top.mk
include flow/flat.mk
include flow/signoff.mk
include flow/handoff.mk
