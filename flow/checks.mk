# Own checks of the built levels: scan shift, flat timing and level figures,
# and the proofs of the mutants that no bench case can kill
#
# They read the final databases unless CHECKS_STAGE names another stage, for
# example CHECKS_STAGE=4_place for the placed levels, which have no clock tree.

CHECKS_STAGE ?= 6_final
CHECKS_BUILD ?= build/checks/$(CHECKS_STAGE)
CHECKS_ODB_dbf_tile ?= $(FLOW_BUILD)/dbf_tile/$(CHECKS_STAGE).odb
CHECKS_ODB_dbf_wsum ?= $(FLOW_BUILD)/dbf_wsum/$(CHECKS_STAGE).odb
CHECKS_ODB_dbf_top ?= $(FLOW_BUILD)/dbf_top/$(CHECKS_STAGE).odb
CHECKS_VIEWS ?= $(ABSTRACT_BUILD)/dbf_tile_SS.lib $(ABSTRACT_BUILD)/dbf_wsum_SS.lib
CHECKS_CLOCK ?= $(if $(filter 4_place,$(CHECKS_STAGE)),ideal,propagated)
CHECKS_JOBS ?= 2

# Parasitics come from the sign-off run that judged each database, found by its
# hash in the run's report. Stages that sign-off never sees take an estimate
# from placement instead.
CHECKS_SIGNOFF ?= build/signoff
CHECKS_SIGNOFF_dbf_tile ?= $(CHECKS_SIGNOFF)/dbf_tile
CHECKS_SIGNOFF_dbf_wsum ?= $(CHECKS_SIGNOFF)/dbf_wsum
CHECKS_SIGNOFF_dbf_top ?= $(CHECKS_SIGNOFF)/dbf_top
CHECKS_PARASITICS ?= $(if $(filter 6_final,$(CHECKS_STAGE)),signoff,estimated)
checks_parasitics = $(foreach level,dbf_tile dbf_wsum dbf_top,--signoff-$(level) $(CHECKS_SIGNOFF_$(level))) \
  $(if $(filter estimated,$(CHECKS_PARASITICS)),--estimate-parasitics)

checks_inputs = --dbf_tile $(CHECKS_ODB_dbf_tile) --dbf_wsum $(CHECKS_ODB_dbf_wsum) --dbf_top $(CHECKS_ODB_dbf_top) \
  --views $(CHECKS_VIEWS)

.PHONY: scan-shift flat-timing level-figures own-checks

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(checks_inputs) --out $(CHECKS_BUILD)/scan

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(checks_inputs) $(checks_parasitics) --clock $(CHECKS_CLOCK) \
	  --jobs $(CHECKS_JOBS) --out $(CHECKS_BUILD)/timing

level-figures:
	$(PYTHON) scripts/level_figures.py $(checks_inputs) $(checks_parasitics) --abstracts $(ABSTRACT_BUILD) \
	  --clock $(CHECKS_CLOCK) --jobs $(CHECKS_JOBS) --out $(CHECKS_BUILD)/figures

# Every own check runs, and the target fails at the end if any of them failed
own-checks:
	@failed=""; \
	for check in scan-shift flat-timing level-figures reset-xcheck check-floorplan mbist-gate proofs; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"
