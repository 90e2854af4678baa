# Integration notes: floorplan tables from the final layouts, and budget tables
# from the partition constraints and the flat timing check's output
#
# Run make flat-timing before make budget-tables; the tables name the run.

NOTES_BUILD ?= build/notes
NOTES_TIMING ?= build/checks/6_final/timing

.PHONY: floorplan-note budget-tables

floorplan-note:
	$(OPENROAD) -python -no_init -no_splash -exit flow/floorplan_note.py \
	  --top $(FLOW_BUILD)/dbf_top/6_final.odb --tile $(FLOW_BUILD)/dbf_tile/6_final.odb \
	  --wsum $(FLOW_BUILD)/dbf_wsum/6_final.odb --out doc/floorplan_tables.rst

budget-tables:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/budget_tables.py \
	  --dbf_tile $(FLOW_BUILD)/dbf_tile/6_final.v --dbf_wsum $(FLOW_BUILD)/dbf_wsum/6_final.v \
	  --timing $(NOTES_TIMING) --work $(NOTES_BUILD)/budget --out doc/budget_slack.rst
