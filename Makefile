SHELL := /bin/bash
BUILD ?= build
RTL_FILES := $(shell cat rtl/common.f rtl/slice.f rtl/release.f rtl/top.f)

.PHONY: all lint test model signoff clean ci
all: test

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  tb/models/*.v $(RTL_FILES) --top-module l1d_top

ci:
	scripts/ci.sh

include tb/tb.mk
include model/model.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
include flow/handoff.mk
