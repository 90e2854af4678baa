# Own checks of the top with an ECO: its routed database and netlist, its
# patched RTL and the rerun cases of the self-test. ECO_CHECKED names the
# configuration: dbf_top_eco (release 1.2), dbf_top_eco2 (the timing ECO on
# it) or dbf_top_spare (release 1.4, spare cells at every level). The first two
# stand on release 1.1's partitions, and the defaults of every check stay
# release 1.1's.

ECO_CHECKED ?= dbf_top_eco
ECO_CHECKED_BUILD = $(FLOW_BUILD)/$(ECO_CHECKED)
ECO_CHECKS_BUILD_dbf_top_eco = build/checks/eco_final
ECO_CHECKS_BUILD_dbf_top_eco2 = build/checks/eco2_final
ECO_CHECKS_BUILD_dbf_top_spare = build/checks/spare_final
ECO_CHECKS_BUILD ?= $(ECO_CHECKS_BUILD_$(ECO_CHECKED))
ECO_CHECKS_SIGNOFF ?= build/signoff/$(ECO_CHECKED)

# Chains against the database that the ECO started from. The functional ECO's
# one flop comes right after the start request in chain 31; every other chain
# must hold exactly the flops of the starting top.
ECO_SCAN_REFERENCE_dbf_top_eco = $(TOP_BUILD)/6_final.odb
ECO_SCAN_ADDED_dbf_top_eco = --added 31 'u_mbist_ctrl.start_previous$$_DFF_P_' 'u_mbist_ctrl.start_request$$_DFF_P_'
ECO_SCAN_REFERENCE_dbf_top_eco2 = $(ECO_BUILD)/6_final.odb
ECO_SCAN_ADDED_dbf_top_eco2 =
ECO_SCAN_REFERENCE_dbf_top_spare = $(ECO_TIMING_BUILD)/6_final.odb
ECO_SCAN_ADDED_dbf_top_spare =

# The functional ECO's gates in the west region, the timing ECO's buffers beside their pins
ECO_FLOORPLAN_dbf_top_eco = --eco-cells eco_
ECO_FLOORPLAN_dbf_top_eco2 = --eco-cells eco_ --edge-cells edge_

# Spare cells at every level: the partitions with spares judged in place of the
# placed ones, and every level's released wires held
ECO_SPARE_TILE = $(FLOW_BUILD)/dbf_tile_spare
ECO_SPARE_WSUM = $(FLOW_BUILD)/dbf_wsum_spare
ECO_SPARE_ABSTRACT = $(FLOW_BUILD)/abstract_spare
ECO_FLOORPLAN_dbf_top_spare = --eco-cells eco_ --edge-cells edge_ \
  --tile-database $(ECO_SPARE_TILE)/6_final.odb --wsum-database $(ECO_SPARE_WSUM)/6_final.odb \
  --unchanged-wires dbf_tile $(FLOW_BUILD)/dbf_tile/6_final.odb \
  --unchanged-wires dbf_wsum $(FLOW_BUILD)/dbf_wsum/6_final.odb \
  --unchanged-wires dbf_top $(ECO_TIMING_BUILD)/6_final.odb

# Every level of the top with spares must carry spare clusters
ECO_FIGURES_dbf_top_spare = --spares
ECO_ABSTRACTS = $(ABSTRACT_BUILD)

# The top with spares stands on the partitions with spares in every check. A
# setting on the command line still wins.
ifeq ($(ECO_CHECKED),dbf_top_spare)
CHECKS_ODB_dbf_tile = $(ECO_SPARE_TILE)/6_final.odb
CHECKS_ODB_dbf_wsum = $(ECO_SPARE_WSUM)/6_final.odb
CHECKS_SIGNOFF_dbf_tile = build/signoff/dbf_tile_spare
CHECKS_SIGNOFF_dbf_wsum = build/signoff/dbf_wsum_spare
CHECKS_VIEWS = $(ECO_SPARE_ABSTRACT)/dbf_tile_SS.lib $(ECO_SPARE_ABSTRACT)/dbf_wsum_SS.lib
MBIST_GATE_TILE = $(ECO_SPARE_TILE)/6_final.v
MBIST_GATE_WSUM = $(ECO_SPARE_WSUM)/6_final.v
ECO_ABSTRACTS = $(ECO_SPARE_ABSTRACT)
endif

eco_checks = CHECKS_ODB_dbf_top=$(ECO_CHECKED_BUILD)/6_final.odb CHECKS_SIGNOFF_dbf_top=$(ECO_CHECKS_SIGNOFF) \
  CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
  RESET_XCHECK_DESIGN=designs/dbf_top_eco.json RESET_XCHECK_MODEL=$(ECO_SRC)/tb/fakeregfile_64x64.sv \
  RESET_XCHECK_RERUN=1 RESET_XCHECK_OUT=$(ECO_CHECKS_BUILD)/reset \
  MBIST_GATE_TOP=$(ECO_CHECKED_BUILD)/6_final.v MBIST_GATE_MODEL=$(ECO_SRC)/tb/fakeregfile_64x64.sv \
  MBIST_GATE_TESTBENCH=$(ECO_SRC)/tb/dbf_tb.sv MBIST_GATE_CASES='$(MBIST_GATE_CASES) $(MBIST_GATE_RERUN_CASES)' \
  MBIST_GATE_OUT=$(ECO_CHECKS_BUILD)/mbist_gate \
  PROOFS_RTL=$(ECO_SRC)/rtl PROOFS_BUILD=$(ECO_CHECKS_BUILD)/proofs

.PHONY: own-checks-eco own-checks-eco2 own-checks-spare scan-shift-eco level-figures-eco check-floorplan-eco

scan-shift-eco:
	$(PYTHON) scripts/scan_shift.py --dbf_tile $(CHECKS_ODB_dbf_tile) --dbf_wsum $(CHECKS_ODB_dbf_wsum) \
	  --dbf_top $(ECO_CHECKED_BUILD)/6_final.odb --views $(CHECKS_VIEWS) \
	  --reference-top $(ECO_SCAN_REFERENCE_$(ECO_CHECKED)) $(ECO_SCAN_ADDED_$(ECO_CHECKED)) --out $(ECO_CHECKS_BUILD)/scan

level-figures-eco:
	$(PYTHON) scripts/level_figures.py $(checks_inputs) $(checks_parasitics) --abstracts $(ECO_ABSTRACTS) \
	  $(ECO_FIGURES_$(ECO_CHECKED)) --clock $(CHECKS_CLOCK) --jobs $(CHECKS_JOBS) --out $(CHECKS_BUILD)/figures

check-floorplan-eco:
	$(PYTHON) scripts/check_floorplan.py --top-database $(ECO_CHECKED_BUILD)/6_final.odb $(ECO_FLOORPLAN_$(ECO_CHECKED))

# Every check runs, and the target fails at the end if any of them failed
own-checks-eco: eco-src
	@failed=""; \
	for check in scan-shift-eco flat-timing level-figures-eco reset-xcheck check-floorplan-eco mbist-gate proofs; do \
	  $(MAKE) --no-print-directory $$check $(eco_checks) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-eco: $(ECO_CHECKED) FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-eco: $(ECO_CHECKED) PASS"

own-checks-eco2:
	$(MAKE) --no-print-directory own-checks-eco ECO_CHECKED=dbf_top_eco2

own-checks-spare:
	$(MAKE) --no-print-directory own-checks-eco ECO_CHECKED=dbf_top_spare
