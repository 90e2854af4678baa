# Memory self-test on the final netlists of every level, linked
#
# MBIST_GATE_LENGTH replaces the mbist_done edge that the top-level testbench
# expects, for netlists of an earlier controller.
#
# MBIST_GATE_PATCH applies one fault patch to a copy of the macro model and runs
# it as the only case, which must end with mbist_fail.
#
# The rerun cases need the controller of release 1.2 and are left out by default.

MBIST_GATE_TOP ?= $(FLOW_BUILD)/dbf_top/6_final.v
MBIST_GATE_TILE ?= $(FLOW_BUILD)/dbf_tile/6_final.v
MBIST_GATE_WSUM ?= $(FLOW_BUILD)/dbf_wsum/6_final.v
MBIST_GATE_OUT ?= build/checks/mbist_gate
MBIST_GATE_SEEDS ?= 1 2 3
MBIST_GATE_CASES ?= clean fault1 fault2 fault3
MBIST_GATE_RERUN_CASES = rerun rerun_first rerun_early rerun_held rerun_fault1 rerun_reset
MBIST_GATE_MODEL ?= tb/fakeregfile_64x64.sv
MBIST_GATE_TESTBENCH ?= tb/dbf_tb.sv
MBIST_GATE_LENGTH ?=
MBIST_GATE_JOBS ?= 2
MBIST_GATE_PATCH ?=

# Delays from the sign-off parasitics in Icarus, about 20 minutes a simulation
MBIST_GATE_SIGNOFF ?= build/signoff
MBIST_GATE_VIEWS ?= $(FLOW_BUILD)/abstract
MBIST_GATE_CORNERS ?= SS FF
MBIST_GATE_SDF_CASES ?= clean

mbist_gate_inputs = --dbf_top $(MBIST_GATE_TOP) --dbf_tile $(MBIST_GATE_TILE) --dbf_wsum $(MBIST_GATE_WSUM) \
  --model $(MBIST_GATE_MODEL) --testbench $(MBIST_GATE_TESTBENCH) \
  --jobs $(MBIST_GATE_JOBS) $(if $(strip $(MBIST_GATE_LENGTH)),--length $(MBIST_GATE_LENGTH)) \
  $(if $(strip $(MBIST_GATE_PATCH)),--patch $(MBIST_GATE_PATCH))

.PHONY: mbist-gate mbist-gate-sdf

mbist-gate:
	$(PYTHON) scripts/mbist_gate.py $(mbist_gate_inputs) --seeds $(MBIST_GATE_SEEDS) \
	  $(if $(strip $(MBIST_GATE_PATCH)),,--cases $(MBIST_GATE_CASES)) --out $(MBIST_GATE_OUT)

mbist-gate-sdf:
	$(PYTHON) scripts/mbist_gate.py $(mbist_gate_inputs) --seeds $(firstword $(MBIST_GATE_SEEDS)) \
	  $(if $(strip $(MBIST_GATE_PATCH)),,--cases $(MBIST_GATE_SDF_CASES)) --sdf $(MBIST_GATE_CORNERS) \
	  --signoff $(MBIST_GATE_SIGNOFF) --views $(MBIST_GATE_VIEWS) --out $(MBIST_GATE_OUT)/sdf
