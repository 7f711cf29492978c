# ============================================================================
# Makefile  --  Stork-LLC build, test and sign-off entry points
# ============================================================================

SHELL := /bin/bash

.PHONY: help test ci bench lint model lock clean signoff handoff handoff-bad

help:
	@echo "make test      CI checks (lock, design, bench, bank placement, early sign-off, floorplan rules)"
	@echo "make bench     testbench runs through signoff on the RTL"
	@echo "make lint      Verilator lint of the RTL"
	@echo "make model     protocol model checks (rumur; outside CI)"
	@echo "make signoff   every level to GDS, the signoff command and the own checks (hours)"
	@echo "make handoff   collect the hand-off views and read each back (make handoff-bad: its bad cases)"
	@echo "make bank-port-tests  directed write data tests at the bank ports"
	@echo "make workload-windows sustained rates in every window, read latencies 6 and 10 (in CI)"
	@echo "make workload-long    sustained rates in 60 windows, seeds 4 and 7 at read latency 10, seed 5 at 6; windows with a full pending table measured, not judged (outside CI)"

# ---------------------------------------------------------------- checks
test ci:
	bash scripts/ci_checks.sh

lock:
	signoff lock

bench:
	signoff run signoff/ssp_top.toml --only lock,design,bench

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	  scripts/lint.vlt tb/ssp_tb_pkg.sv $$(python3 flow/scripts/rtl_files.py . ssp_top) models/fakeregfile_64x64.v models/fakeram7_256x34.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  --top-module ssp_top

model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	bash model/run.sh

# ---------------------------------------------------------------- flow
include flow/flow.mk
include flow/top.mk

# ---------------------------------------------------------------- own checks
include scripts/sim_checks.mk
include scripts/analysis_checks.mk
include tb/bench_checks.mk

# ---------------------------------------------------------------- sign-off and hand-off
signoff:
	bash scripts/signoff_all.sh

handoff:
	bash scripts/handoff.sh

handoff-bad:
	bash scripts/handoff.sh --bad

clean:
	rm -rf build/*
