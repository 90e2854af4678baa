# Four-state reset check of the top level in Icarus
#
# RESET_XCHECK_RERUN=1 adds a second memory self-test run from done, which
# needs the controller of release 1.2.

RESET_XCHECK_SEED ?= 1
RESET_XCHECK_DESIGN ?= design.json
RESET_XCHECK_MODEL ?= tb/fakeregfile_64x64.sv
RESET_XCHECK_RERUN ?= 0
RESET_XCHECK_OUT ?= build/reset_xcheck

.PHONY: reset-xcheck

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --seed $(RESET_XCHECK_SEED) --design $(RESET_XCHECK_DESIGN) \
	  --macro-model $(RESET_XCHECK_MODEL) $(if $(filter 1,$(RESET_XCHECK_RERUN)),--rerun) --out $(RESET_XCHECK_OUT)
