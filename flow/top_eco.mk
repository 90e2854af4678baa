# Functional ECO of the routed top: the memory self-test's rerun
#
# The frozen design stays as it is, so that make still rebuilds release 1.1's
# top. The RTL and test change is a patch that is applied to a copy of rtl/,
# tb/, model/ and tests/, whose vectors are then generated again. The ECO
# stage works on the released routed top and writes a database of its own.

ECO_PATCH = eco/mbist_rerun.patch
ECO_SRC = build/eco/src
ECO_BUILD = $(FLOW_BUILD)/dbf_top_eco
ECO_THREADS ?= 8
ECO_COPIED = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/gen_cases.py))

# Patched copy, made again whenever the patch or a copied file changes
$(ECO_SRC).sig: FORCE
	@mkdir -p $(dir $@)
	@sha1sum $(ECO_PATCH) $(ECO_COPIED) > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_SRC)/.patched ]; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/.patched: $(ECO_SRC).sig
	@echo "eco: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/gen_cases.py tests/cases $(ECO_SRC)/tests/
	@patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	@cd $(ECO_SRC) && $(PYTHON) tests/gen_cases.py > gen_cases.log
	@touch $@

eco-src: $(ECO_SRC)/.patched

# Synthesis of the patched RTL, with the top's own script; this netlist is
# what the ECO's equivalence check compares the database with
dbf_top_eco_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(dbf_top_RTL))
eco_env = $(top_env) OUT_DIR=$(ECO_BUILD) RTL_FILES='$(dbf_top_BLACK_BOXES) $(dbf_top_eco_RTL)' THREADS=$(ECO_THREADS)

$(ECO_BUILD)/1_synth.sig: FORCE | $(ECO_SRC)/.patched
	$(call top_signature,$(ECO_BUILD),1_synth,$(dbf_top_eco_RTL) flow/synth.tcl flow/top_synth.tcl,$(eco_env))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.sig
	@echo "flow: dbf_top_eco synthesis"
	@cd $(CURDIR) && $(eco_env) $(YOSYS) -q -l $(ECO_BUILD)/logs/1_synth.log -c flow/top_synth.tcl \
	  > /dev/null 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	@mv $(ECO_BUILD)/1_synth.v.tmp $@
	@python3 flow/cell_count.py $@ | tee $(ECO_BUILD)/reports/1_synth.cells

# The ECO on the released routed top: new cells in free sites of the west
# region, the new flop in a top chain, incremental routing
ECO_FINAL = $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v

$(ECO_BUILD)/6_final.sig: FORCE | $(ECO_BUILD)/1_synth.v $(TOP_BUILD)/6_final.odb
	$(call top_signature,$(ECO_BUILD),6_final,$(TOP_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v $(TOP_VIEWS) $(TOP_LOAD) flow/eco_top.tcl flow/eco_cells.tcl constraints/dbf_top.sdc,$(eco_env) $(TOP_LATE_CORNERS) $(TOP_TRIM_VT))

$(ECO_FINAL) &: $(ECO_BUILD)/6_final.sig
	@echo "flow: dbf_top_eco 6_final"
	@cd $(CURDIR) && $(eco_env) $(TOP_LATE_CORNERS) $(TOP_TRIM_VT) START_ODB=$(TOP_BUILD)/6_final.odb \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco_top.tcl \
	  > $(ECO_BUILD)/logs/6_final.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/6_final.log; exit 1; }
	@grep -h "^eco:\|^route:\|^report:" $(ECO_BUILD)/logs/6_final.log || true

# GDS as for the top
$(ECO_BUILD)/6_final.gds.sig: FORCE | $(ECO_BUILD)/6_final.def
	$(call top_signature,$(ECO_BUILD),6_final.gds,$(ECO_BUILD)/6_final.def $(TOP_PARTITION_GDS) flow/top_gds.py,$(TOP_CELL_GDS) $(TOP_GDS_EMPTY))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.gds.sig
	$(call top_gds,$(ECO_BUILD))

synth-dbf_top_eco: $(ECO_BUILD)/1_synth.v
final-dbf_top_eco: $(ECO_BUILD)/6_final.odb
gds-dbf_top_eco: $(ECO_BUILD)/6_final.gds

.PHONY: eco-src synth-dbf_top_eco final-dbf_top_eco gds-dbf_top_eco
