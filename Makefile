# ------------------------------------------------------------------
# Makefile    build, flow and checks of the broadcast engine
# ------------------------------------------------------------------

SHELL  := /bin/bash
BUILD  ?= build
THREADS ?= 4

.DEFAULT_GOAL := help

help:
	@echo "targets: model bench synth place route signoff test"

include tools/tools.mk
include flow/flow.mk
include model/model.mk

.PHONY: help
