# RICH trigger FPGA: build, test and full-size runs

SHELL  := /bin/bash
BUILD  ?= build
SPEED  ?= 8
SEED   ?= 1
export TMPDIR ?= /tmp

RTL_PKGS  := rtl/rich_pkg.sv $(sort $(wildcard rtl/*/*_pkg.sv))
RTL_SRCS  := $(RTL_PKGS) $(filter-out $(RTL_PKGS),$(sort $(wildcard rtl/*/*.sv)))
SIM_PRIMS := $(sort $(wildcard sim/ecp5/*.v))

.PHONY: test lint pin-check io-budget plant-bugs model clean

# CI: every check in turn, against the known-miss list
test:
	python3 scripts/run_checks.py

include model/model.mk
include tb/tb.mk
include tb/link/link.mk
include tb/group/group.mk
include tb/merge/merge.mk
include tb/seed/seed.mk
include tb/builder/builder.mk
include tb/buffer/buffer.mk
include tb/reset/reset.mk
include tb/mac/mac.mk
include flow/flow.mk

# The ECP5 cell models are simulation code and are waived in flow/lint.vlt.
# The packages carry constants that no single unit uses, hence UNUSEDPARAM.
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --timing --timescale 1ns/1ps --top-module rich_top \
	  flow/lint.vlt $(RTL_SRCS) $(SIM_PRIMS)

pin-check:
	@mkdir -p $(BUILD)
	python3 scripts/pin_check.py constraints/rich.lpf --source rtl/top/rich_top.sv
	python3 scripts/pin_check.py tests/cases/pin_check_bad.lpf --source rtl/top/rich_top.sv \
	  --expect bank,duplicate,eclk,frequency,io_type,lvds,no_pin,parse,pll,unknown,unplaced,vccio

# external interface timing budgets, after a bad data file that must be rejected
io-budget:
	python3 scripts/io_budget.py tests/cases/io_budget_bad.tsv --expect grade,missing,negative,parse,source,unknown
	python3 scripts/io_budget.py flow/io_budget.tsv

plant-bugs:
	python3 scripts/plant_bugs.py run

# Murphi models of the merge protocol, outside CI
model:
	command -v rumur >/dev/null || (apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur)
	$(MAKE) -C model/murphi

clean:
	rm -rf $(BUILD)/*
