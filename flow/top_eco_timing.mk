# Timing ECO of the routed top: sharp edges at the partition input pins and
# hold pads, on the functional ECO's routed database (release 1.2). The netlist
# keeps the functional ECO's synthesis, since buffers change no function.
#
# The first round starts from sign-off's extraction of release 1.2's top, the
# next ones from the round before's own extraction. The third round adds the
# hold pads of eco/hold_pads.csv, which the level figures listed on the second
# round's database.

ECO_TIMING_BUILD = $(FLOW_BUILD)/dbf_top_eco2
ECO_TIMING_SPEF ?= build/signoff/dbf_top_eco/parasitics/SS.spef
eco_timing_env = $(eco_env) OUT_DIR=$(ECO_TIMING_BUILD) $(TOP_LATE_CORNERS) $(TOP_TRIM_VT)
eco_timing_inputs = $(TOP_VIEWS) $(TOP_LOAD) flow/eco_timing.tcl flow/eco_cells.tcl constraints/dbf_top.sdc

ECO_TIMING_PADS = eco/hold_pads.csv

# $(1) round, $(2) stage, $(3) starting database, $(4) its extraction, $(5) pad list
define eco_timing_round
$(ECO_TIMING_BUILD)/$(2).sig: FORCE | $(3)
	$$(call top_signature,$(ECO_TIMING_BUILD),$(2),$(3) $(4) $(5) $(eco_timing_inputs),$(eco_timing_env))

$(foreach kind,odb def v spef,$(ECO_TIMING_BUILD)/$(2).$(kind)) &: $(ECO_TIMING_BUILD)/$(2).sig
	@echo "flow: dbf_top_eco2 $(2)"
	@cd $(CURDIR) && $(eco_timing_env) ECO_ROUND=$(1) ECO_STAGE=$(2) START_ODB=$(3) START_SPEF=$(4) ECO_PADS=$(5) \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco_timing.tcl \
	  > $(ECO_TIMING_BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(ECO_TIMING_BUILD)/logs/$(2).log; exit 1; }
	@grep -h "^eco: round\|^eco: .* cells added\|^eco: .* hold pads\|^eco: over\|^eco: worst" $(ECO_TIMING_BUILD)/logs/$(2).log || true
endef

$(eval $(call eco_timing_round,1,6_1_edges,$(ECO_BUILD)/6_final.odb,$(ECO_TIMING_SPEF)))
$(eval $(call eco_timing_round,2,6_2_edges,$(ECO_TIMING_BUILD)/6_1_edges.odb,$(ECO_TIMING_BUILD)/6_1_edges.spef))
$(eval $(call eco_timing_round,3,6_final,$(ECO_TIMING_BUILD)/6_2_edges.odb,$(ECO_TIMING_BUILD)/6_2_edges.spef,$(ECO_TIMING_PADS)))

$(ECO_TIMING_BUILD)/6_final.gds.sig: FORCE | $(ECO_TIMING_BUILD)/6_final.def
	$(call top_signature,$(ECO_TIMING_BUILD),6_final.gds,$(ECO_TIMING_BUILD)/6_final.def $(TOP_PARTITION_GDS) flow/top_gds.py,$(TOP_CELL_GDS) $(TOP_GDS_EMPTY))

$(ECO_TIMING_BUILD)/6_final.gds: $(ECO_TIMING_BUILD)/6_final.gds.sig
	$(call top_gds,$(ECO_TIMING_BUILD))

final-dbf_top_eco2: $(ECO_TIMING_BUILD)/6_final.odb
gds-dbf_top_eco2: $(ECO_TIMING_BUILD)/6_final.gds

.PHONY: final-dbf_top_eco2 gds-dbf_top_eco2
