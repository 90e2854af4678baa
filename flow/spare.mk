# Spare cells at every level, as a base-layer ECO on the released routed
# databases: the tile's and the weight-and-sum's final databases and release
# 1.3's top. The tie nets are routed in a scratch session with every other net
# held, and spliced into the database.
#
# The top's stage reads the released partition views that the top was built
# on; its sign-off and own checks take the views of the partitions with spares.

SPARE_THREADS ?= 8
SPARE_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Rows on either side of a cluster's point that its cells may use, and the M2
# tracks that must be clear over a filler for a spare to take it. The
# weight-and-sum is the densest level, where free runs as wide as a scan flop
# are rare and almost none has a clear track, so it relies on placing again.
SPARE_ROW_REACH_dbf_tile = 4
SPARE_ROW_REACH_dbf_wsum = 12
SPARE_ROW_REACH_dbf_top = 4
# Rows on either side of the cluster's point that its scan flops may use,
# since few sites have the M2 tracks clear that the flop's own M2 needs
SPARE_FLOP_REACH_dbf_tile = 40
SPARE_FLOP_REACH_dbf_wsum = 120
SPARE_FLOP_REACH_dbf_top = 40

# The spare register. The weight-and-sum has about 16 sites in all with the
# five clear M2 tracks that the scan flop needs, so its spare registers are
# the plain flop, whose M2 takes two tracks.
SPARE_FLOP_dbf_tile = SDFHx1
SPARE_FLOP_dbf_wsum = DFFHQNx1
SPARE_FLOP_dbf_top = SDFHx1

# Largest grid pitch in um. The weight-and-sum's is smaller, since its
# clusters spread wider and move when placed again, and their centres drift
# from the grid points.
SPARE_PITCH_dbf_tile = 20.5
SPARE_PITCH_dbf_wsum = 15.5
SPARE_PITCH_dbf_top = 20.5

SPARE_CLEAR_TRACKS_dbf_tile = 2
SPARE_CLEAR_TRACKS_dbf_wsum = 1
SPARE_CLEAR_TRACKS_dbf_top = 2

# Held wires lengthened at their ends in the scratch session, in nm, by the
# corner spacing of M2 and M3. The router there keeps no corner spacing to
# held shapes; in the dense weight-and-sum the spliced tie wires met 20 to 40
# such markers an attempt.
SPARE_GROW_ENDS_dbf_tile = 0
SPARE_GROW_ENDS_dbf_wsum = 20
SPARE_GROW_ENDS_dbf_top = 0

# Keep-outs round the markers that the spliced tie wires meet on the
# database, grown by the layers' corner spacing (nm); 0 places the spares
# again instead. Only the weight-and-sum uses them, since placing its spares
# again moved the markers without ending them.
SPARE_KEEPOUT_GROW_dbf_tile = 0
SPARE_KEEPOUT_GROW_dbf_wsum = 20
SPARE_KEEPOUT_GROW_dbf_top = 0

# Routing of the tie nets: layers, the detailed router's iterations, and the
# attempts with spares placed again
SPARE_ROUTE_LAYERS = M2-M4
SPARE_ROUTE_ITERATIONS = 3
SPARE_ATTEMPTS_dbf_tile = 12
SPARE_ATTEMPTS_dbf_top = 12

SPARE_ATTEMPTS_dbf_wsum = 12

SPARE_START_dbf_tile = $(FLOW_BUILD)/dbf_tile
SPARE_START_dbf_wsum = $(FLOW_BUILD)/dbf_wsum
SPARE_START_dbf_top = $(ECO_TIMING_BUILD)

spare_env_dbf_tile = $(call flow_env,dbf_tile) FLOW_VT='$(dbf_tile_FLOW_VT) RVT'
spare_env_dbf_wsum = $(call flow_env,dbf_wsum) FLOW_VT='$(dbf_wsum_FLOW_VT) RVT'
spare_env_dbf_top = $(top_env) $(TOP_TRIM_VT)
spare_inputs_dbf_tile = flow/load.tcl
spare_inputs_dbf_wsum = flow/load.tcl
spare_inputs_dbf_top = $(TOP_LOAD) $(TOP_PLACE_VIEWS)

# The released database of a level, built first unless TOP_BUILD_PARTITIONS=0
# says that it stands as it is: $(1) level, $(2) kind
spare_start = $(if $(filter 1,$(TOP_BUILD_PARTITIONS)),$(SPARE_START_$(1))/6_final.$(2))

# $(1) level
define spare_rules
$(1)_SPARE_BUILD = $(FLOW_BUILD)/$(1)_spare
$(1)_spare_env = $$(spare_env_$(1)) OUT_DIR=$$($(1)_SPARE_BUILD) SPARE_LEVEL=$(1) \
  SPARE_ROW_REACH=$$(SPARE_ROW_REACH_$(1)) SPARE_CLEAR_TRACKS=$$(SPARE_CLEAR_TRACKS_$(1)) SPARE_PITCH=$$(SPARE_PITCH_$(1)) SPARE_GROW_ENDS=$$(SPARE_GROW_ENDS_$(1)) SPARE_FLOP=$$(SPARE_FLOP_$(1)) SPARE_FLOP_REACH=$$(SPARE_FLOP_REACH_$(1)) \
  SPARE_TRACKS=$$($(1)_SPARE_BUILD)/6_0_spare.tracks START_ODB=$$(SPARE_START_$(1))/6_final.odb \
  SPARE_AVOID=$$($(1)_SPARE_BUILD)/6_1_spare.avoid SPARE_KEEPOUT=$$($(1)_SPARE_BUILD)/6_1_spare.keepout \
  SPARE_KEEPOUT_GROW=$$(SPARE_KEEPOUT_GROW_$(1)) SPARE_ROUTE_LAYERS=$$(SPARE_ROUTE_LAYERS) SPARE_ROUTE_ITERATIONS=$$(SPARE_ROUTE_ITERATIONS)

# Clear stretches of M2 from the released DEF
$$($(1)_SPARE_BUILD)/6_0_spare.sig: FORCE | $$(call spare_start,$(1),def)
	$$(call top_signature,$$($(1)_SPARE_BUILD),6_0_spare,$$(SPARE_START_$(1))/6_final.def flow/spare_def.py,$$(SPARE_TECH_LEF))

$$($(1)_SPARE_BUILD)/6_0_spare.tracks: $$($(1)_SPARE_BUILD)/6_0_spare.sig
	@echo "flow: $(1)_spare M2 tracks"
	@$(PYTHON) flow/spare_def.py tracks $$(SPARE_START_$(1))/6_final.def $$@.tmp --lef $$(SPARE_TECH_LEF)
	@mv $$@.tmp $$@

# Clusters placed and tied, the tie nets routed with every other net held in
# a scratch session, and their wiring spliced into the database, checked there,
# filled and written out. A tie net or spare that the router or the check
# leaves with a violation is placed again away from that site, up to
# SPARE_ATTEMPTS times.
$$($(1)_SPARE_BUILD)/6_final.sig: FORCE | $$($(1)_SPARE_BUILD)/6_0_spare.tracks $$(call spare_start,$(1),odb)
	$$(call top_signature,$$($(1)_SPARE_BUILD),6_final,$$(SPARE_START_$(1))/6_final.odb $$($(1)_SPARE_BUILD)/6_0_spare.tracks $$(spare_inputs_$(1)) flow/eco_spare.tcl flow/eco_cells.tcl flow/spare_def.py flow/eco_spare_route.tcl flow/spare_avoid.tcl,$$($(1)_spare_env) $$(SPARE_ATTEMPTS_$(1)))

$$($(1)_SPARE_BUILD)/6_final.odb $$($(1)_SPARE_BUILD)/6_final.def $$($(1)_SPARE_BUILD)/6_final.v &: $$($(1)_SPARE_BUILD)/6_final.sig
	@rm -f $$($(1)_SPARE_BUILD)/6_1_spare.avoid $$($(1)_SPARE_BUILD)/6_1_spare.keepout $$($(1)_SPARE_BUILD)/6_2_spare_routed.def
	@touch $$($(1)_SPARE_BUILD)/6_1_spare.avoid $$($(1)_SPARE_BUILD)/6_1_spare.keepout
	@cd $(CURDIR) && for attempt in $$$$(seq $$(SPARE_ATTEMPTS_$(1))); do \
	  echo "flow: $(1)_spare 6_final, attempt $$$$attempt"; \
	  last=$$$$([ $$$$attempt -eq $$(SPARE_ATTEMPTS_$(1)) ] && echo 1 || echo 0); \
	  $$($(1)_spare_env) SPARE_STEP=place $(OPENROAD) -no_init -no_splash -threads $(SPARE_THREADS) -exit flow/eco_spare.tcl \
	    > $$($(1)_SPARE_BUILD)/logs/6_1_spare_$$$$attempt.log 2>&1 || { tail -n 30 $$($(1)_SPARE_BUILD)/logs/6_1_spare_$$$$attempt.log; exit 1; }; \
	  grep -h "^spare: [^c]" $$($(1)_SPARE_BUILD)/logs/6_1_spare_$$$$attempt.log; \
	  $(PYTHON) flow/spare_def.py hold $$($(1)_SPARE_BUILD)/6_1_spare.def $$($(1)_SPARE_BUILD)/6_2_spare_held.def --lef $$(SPARE_TECH_LEF) --grow-ends $$(SPARE_GROW_ENDS_$(1)) || exit 1; \
	  $$($(1)_spare_env) SPARE_LAST_ATTEMPT=$$$$last $(OPENROAD) -no_init -no_splash -threads $(SPARE_THREADS) -exit flow/eco_spare_route.tcl \
	    > $$($(1)_SPARE_BUILD)/logs/6_2_spare_route_$$$$attempt.log 2>&1; status=$$$$?; \
	  grep -h "^spare:\|DRT-0199" $$($(1)_SPARE_BUILD)/logs/6_2_spare_route_$$$$attempt.log; \
	  [ $$$$status -eq 3 ] && continue; \
	  [ $$$$status -eq 0 ] || { tail -n 30 $$($(1)_SPARE_BUILD)/logs/6_2_spare_route_$$$$attempt.log; exit 1; }; \
	  $(PYTHON) flow/spare_def.py routes $$($(1)_SPARE_BUILD)/6_2_spare_routed.def $$($(1)_SPARE_BUILD)/6_2_spare_route.tcl || exit 1; \
	  $$($(1)_spare_env) SPARE_STEP=splice SPARE_LAST_ATTEMPT=$$$$last $(OPENROAD) -no_init -no_splash -threads $(SPARE_THREADS) -exit flow/eco_spare.tcl \
	    > $$($(1)_SPARE_BUILD)/logs/6_final_$$$$attempt.log 2>&1; status=$$$$?; \
	  grep -h "^spare:" $$($(1)_SPARE_BUILD)/logs/6_final_$$$$attempt.log; \
	  [ $$$$status -eq 3 ] && continue; \
	  [ $$$$status -eq 0 ] || { tail -n 30 $$($(1)_SPARE_BUILD)/logs/6_final_$$$$attempt.log; exit 1; }; \
	  break; \
	done; \
	[ $$$$status -eq 0 ] || { echo "spare: $(1) spares not placed and routed clean in $$(SPARE_ATTEMPTS_$(1)) attempts"; exit 1; }

final-$(1)_spare: $$($(1)_SPARE_BUILD)/6_final.odb
.PHONY: final-$(1)_spare
endef

$(foreach level,dbf_tile dbf_wsum dbf_top,$(eval $(call spare_rules,$(level))))

# GDS of the partitions with spares, as for the released partitions
define spare_partition_gds
$$($(1)_SPARE_BUILD)/6_final.gds: $$($(1)_SPARE_BUILD)/6_final.odb flow/gds.py
	@echo "flow: $(1)_spare gds"
	@cd $(CURDIR) && GDS_DEF=$$($(1)_SPARE_BUILD)/6_final.def GDS_OUT=$$@.tmp GDS_TOP=$(1) GDS_ALLOW_EMPTY='fake.*' \
	  GDS_LEFS='$(SPARE_TECH_LEF) $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$($(1)_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)' \
	  GDS_CELLS='$(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)' \
	  GDS_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  klayout -zz -r flow/gds.py > $$($(1)_SPARE_BUILD)/logs/6_gds.log 2>&1 || { tail -n 20 $$($(1)_SPARE_BUILD)/logs/6_gds.log; exit 1; }
	@mv $$@.tmp $$@
	@grep "^gds:" $$($(1)_SPARE_BUILD)/logs/6_gds.log || true

gds-$(1)_spare: $$($(1)_SPARE_BUILD)/6_final.gds
.PHONY: gds-$(1)_spare
endef

$(foreach level,dbf_tile dbf_wsum,$(eval $(call spare_partition_gds,$(level))))

# Views of the partitions with spares for the top: their abstracts and timing
# models, from their own sign-off parasitics, one corner a session
SPARE_ABSTRACT_BUILD = $(FLOW_BUILD)/abstract_spare
SPARE_PARTITION_GDS = $(foreach partition,$(TOP_PARTITIONS),$($(partition)_SPARE_BUILD)/6_final.gds)
SPARE_VIEWS = $(foreach partition,$(TOP_PARTITIONS),$(SPARE_ABSTRACT_BUILD)/$(partition).lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(SPARE_ABSTRACT_BUILD)/$(partition)_$(corner).lib $(SPARE_ABSTRACT_BUILD)/$(partition)_$(corner).latency))

views-spare:
	$(MAKE) --no-print-directory $(foreach partition,$(TOP_PARTITIONS),abstract-$(partition)) \
	  ABSTRACT_BUILD=$(SPARE_ABSTRACT_BUILD) ABSTRACT_SUFFIX=_spare ABSTRACT_SOURCE=6_final TOP_BUILD_PARTITIONS=0

# GDS of the top with spares, on the partitions with spares
$(dbf_top_SPARE_BUILD)/6_final.gds.sig: FORCE | $(dbf_top_SPARE_BUILD)/6_final.def
	$(call top_signature,$(dbf_top_SPARE_BUILD),6_final.gds,$(dbf_top_SPARE_BUILD)/6_final.def $(SPARE_PARTITION_GDS) flow/top_gds.py,$(TOP_CELL_GDS) $(TOP_GDS_EMPTY))

$(dbf_top_SPARE_BUILD)/6_final.gds: $(dbf_top_SPARE_BUILD)/6_final.gds.sig
	$(call top_gds,$(dbf_top_SPARE_BUILD),$(SPARE_PARTITION_GDS),$(SPARE_ABSTRACT_BUILD))

gds-dbf_top_spare: $(dbf_top_SPARE_BUILD)/6_final.gds

.PHONY: views-spare gds-dbf_top_spare
