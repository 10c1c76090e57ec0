# calne-rtb: RTL, benches, protocol models, synthesis, layout and sign-off of the three levels.
SHELL := /bin/bash
BUILD := build
LEVELS := rtb_bank rtb_tracker calne_rtb

.PHONY: all test model signoff clean
all: test

include tb/tracker/tracker.mk
include tb/bank/bank.mk
include tb/top/top.mk
include model/model.mk
include tools/tools.mk
include flow/flow.mk
include checks/checks.mk

clean:
	rm -rf $(BUILD)/*
