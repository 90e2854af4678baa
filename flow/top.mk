# Implementation flow of the top level: synthesis with the partitions as black
# boxes, the partitions' abstracts, floorplan, power grid, placement, clock
# tree, routing and GDS
#
# Stages run again only when the content of their inputs changes, as in the
# partitions' flow: each keeps a signature of its input hashes and settings.

TOP_BUILD = $(FLOW_BUILD)/dbf_top
ABSTRACT_BUILD = $(FLOW_BUILD)/abstract
TOP_THREADS ?= 6

# Partition views come from this stage of each partition's flow
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_CORNERS = SS FF TT

# The views read the partitions' parasitics from their sign-off runs
ABSTRACT_PARASITICS ?= build/signoff
TOP_PARTITIONS = dbf_tile dbf_wsum

# With TOP_BUILD_PARTITIONS = 0 the partitions' databases are taken as they
# stand, and make does not run their flow.
TOP_BUILD_PARTITIONS ?= 1

# ABSTRACT_SUFFIX=_spare takes the partitions with spare cells and their
# sign-off parasitics (with ABSTRACT_BUILD set to a folder of their own)
ABSTRACT_SUFFIX ?=
abstract_source = $(FLOW_BUILD)/$(1)$(ABSTRACT_SUFFIX)/$(ABSTRACT_SOURCE).odb
abstract_prerequisite = $(if $(filter 1,$(TOP_BUILD_PARTITIONS)),$(call abstract_source,$(1)))
abstract_views = $(ABSTRACT_BUILD)/$(1).lef $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_BUILD)/$(1)_$(corner).lib $(ABSTRACT_BUILD)/$(1)_$(corner).latency)
TOP_VIEWS = $(foreach partition,$(TOP_PARTITIONS),$(call abstract_views,$(partition)))

# The stages before the clock tree read the views' LEF and Liberty only, not
# the latencies that the tree is balanced to
TOP_PLACE_VIEWS = $(filter-out %.latency,$(TOP_VIEWS))

# The partitions' RTL is read for their ports alone
dbf_top_RTL = $(sort $(wildcard rtl/*.sv))
dbf_top_BLACK_BOXES = $(foreach partition,$(TOP_PARTITIONS),--blackboxed-module $(partition))

# Floorplan: channels in um (at most 10), orientations T0 to T3. The tile gap is
# the one that the weight-and-sum's lane pins are placed for.
TOP_EDGE_CHANNEL = 2.70
TOP_ROW_CHANNEL = 9.72
TOP_TILE_GAP = 5.0
TOP_TILE_ORIENTATIONS = R0 R0 MY MY
TOP_WSUM_ORIENTATION = R0

top_env = DESIGN=dbf_top OUT_DIR=$(TOP_BUILD) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
  THREADS=$(TOP_THREADS) YOSYS_MAX_THREADS=$(TOP_THREADS) TMPDIR=/tmp \
  MACROS=fakeregfile_64x64 RTL_FILES='$(dbf_top_BLACK_BOXES) $(dbf_top_RTL)' CLOCK_PERIOD_PS=889 \
  SYNTH_VT=LVT SYNTH_EXTRA= FLOW_VT='LVT SLVT' DONT_USE_VT= \
  EXTRA_LEFS='$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(foreach partition,$(TOP_PARTITIONS),$(ABSTRACT_BUILD)/$(partition).lef)' \
  ABSTRACT_DIR=$(ABSTRACT_BUILD) TAP_CELL=TAPCELL_ASAP7_75t_R MACRO_ROW_HALO=1.0 \
  TOP_EDGE_CHANNEL=$(TOP_EDGE_CHANNEL) TOP_ROW_CHANNEL=$(TOP_ROW_CHANNEL) TOP_TILE_GAP=$(TOP_TILE_GAP) \
  TILE_ORIENTATIONS='$(TOP_TILE_ORIENTATIONS)' WSUM_ORIENTATION=$(TOP_WSUM_ORIENTATION) \
  CORNERS=ss SIGNOFF_MODE=$(FLOW_MODE) PLACE_DENSITY=0.60 SCAN_CHAINS=4 SCAN_FIRST_CHAIN=30 SCAN_MAX_LENGTH=800

# Signature: $(1) folder, $(2) stage, $(3) input files, $(4) settings
define top_signature
@mkdir -p $(1)/logs $(1)/reports
@{ sha1sum $(3); echo "$(4)"; } > $(1)/$(2).sig.new
@if cmp -s $(1)/$(2).sig.new $(1)/$(2).sig; \
  then rm $(1)/$(2).sig.new; \
  else mv $(1)/$(2).sig.new $(1)/$(2).sig; echo "flow: $(notdir $(1)) $(2) inputs changed"; fi
endef

# One top stage in OpenROAD: $(1) script, $(2) log name, $(3) settings of its own
define top_openroad
@echo "flow: dbf_top $(2)"
@cd $(CURDIR) && $(top_env) $(3) $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit flow/$(1).tcl \
  > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/$(2).log; exit 1; }
@grep -h "^report:\|^floorplan:\|^pdn:\|^scan_\|^clock:\|^route:\|^final:" $(TOP_BUILD)/logs/$(2).log || true
endef

# Partition abstracts, one corner a session
define abstract_rules
$(ABSTRACT_BUILD)/$(1).sig: FORCE $(call abstract_prerequisite,$(1))
	$$(call top_signature,$(ABSTRACT_BUILD),$(1),$(call abstract_source,$(1)) $(wildcard $(ABSTRACT_PARASITICS)/$(1)$(ABSTRACT_SUFFIX)/parasitics/*.spef) flow/top_abstract.tcl constraints/$(1).sdc,$(ABSTRACT_CORNERS))

$(call abstract_views,$(1)) &: $(ABSTRACT_BUILD)/$(1).sig
	@for corner in $(ABSTRACT_CORNERS); do \
	  echo "flow: $(1) abstract, corner $$$$corner"; \
	  cd $(CURDIR) && DESIGN=$(1) CORNER=$$$$corner ODB=$(call abstract_source,$(1)) SDC=constraints/$(1).sdc \
	    PARASITICS=$(ABSTRACT_PARASITICS)/$(1)$(ABSTRACT_SUFFIX)/parasitics/$$$$corner.spef \
	    ABSTRACT_DIR=$(ABSTRACT_BUILD) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit flow/top_abstract.tcl \
	    > $(ABSTRACT_BUILD)/logs/$(1)_$$$$corner.log 2>&1 || { tail -n 30 $(ABSTRACT_BUILD)/logs/$(1)_$$$$corner.log; exit 1; }; \
	done

abstract-$(1): $(call abstract_views,$(1))
.PHONY: abstract-$(1)
endef

$(foreach partition,$(TOP_PARTITIONS),$(eval $(call abstract_rules,$(partition))))

# Synthesis
$(TOP_BUILD)/1_synth.sig: FORCE
	$(call top_signature,$(TOP_BUILD),1_synth,$(dbf_top_RTL) flow/synth.tcl flow/top_synth.tcl,$(top_env))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.sig
	@echo "flow: dbf_top synthesis"
	@cd $(CURDIR) && $(top_env) $(YOSYS) -q -l $(TOP_BUILD)/logs/1_synth.log -c flow/top_synth.tcl \
	  > /dev/null 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	@mv $(TOP_BUILD)/1_synth.v.tmp $@
	@python3 flow/cell_count.py $@ | tee $(TOP_BUILD)/reports/1_synth.cells

# Floorplan, with the scan swap of the top's own flops
TOP_LOAD = flow/load.tcl flow/top_load.tcl

$(TOP_BUILD)/2_floorplan.sig: FORCE | $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)
	$(call top_signature,$(TOP_BUILD),2_floorplan,$(TOP_BUILD)/1_synth.v $(TOP_PLACE_VIEWS) $(TOP_LOAD) flow/top_floorplan.tcl flow/floorplan_util.tcl flow/scan_replace.tcl constraints/dbf_top.sdc,$(top_env))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.sig
	$(call top_openroad,top_floorplan,2_floorplan)

# Power grid
$(TOP_BUILD)/3_pdn.sig: FORCE | $(TOP_BUILD)/2_floorplan.odb
	$(call top_signature,$(TOP_BUILD),3_pdn,$(TOP_BUILD)/2_floorplan.odb $(TOP_LOAD) flow/top_pdn.tcl,$(top_env))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.sig
	$(call top_openroad,top_pdn,3_pdn)

# Placement
$(TOP_BUILD)/4_place.sig: FORCE | $(TOP_BUILD)/3_pdn.odb
	$(call top_signature,$(TOP_BUILD),4_place,$(TOP_BUILD)/3_pdn.odb $(TOP_PLACE_VIEWS) $(TOP_LOAD) flow/top_place.tcl flow/top_scan_stitch.tcl flow/report.tcl constraints/dbf_top.sdc,$(top_env))

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.sig
	$(call top_openroad,top_place,4_place)

# Stages from the clock tree on repair and report at both corners
TOP_LATE_CORNERS = CORNERS='ss ff'

# Clock tree and timing repair
$(TOP_BUILD)/4_cts.sig: FORCE | $(TOP_BUILD)/4_place.odb
	$(call top_signature,$(TOP_BUILD),4_cts,$(TOP_BUILD)/4_place.odb $(TOP_VIEWS) $(TOP_LOAD) flow/top_cts.tcl flow/top_clock.tcl flow/report.tcl constraints/dbf_top.sdc,$(top_env) $(TOP_LATE_CORNERS))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.sig
	$(call top_openroad,top_cts,4_cts,$(TOP_LATE_CORNERS))

# Global route, judged before detailed routing
$(TOP_BUILD)/5_1_grt.sig: FORCE | $(TOP_BUILD)/4_cts.odb
	$(call top_signature,$(TOP_BUILD),5_1_grt,$(TOP_BUILD)/4_cts.odb $(TOP_VIEWS) $(TOP_LOAD) flow/top_global_route.tcl flow/top_clock.tcl flow/report.tcl constraints/dbf_top.sdc,$(top_env) $(TOP_LATE_CORNERS))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_1_grt.sig
	$(call top_openroad,top_global_route,5_1_grt,$(TOP_LATE_CORNERS))
	@grep -A4 "^\[INFO GRT-0096\]" $(TOP_BUILD)/logs/5_1_grt.log | tail -n 1 || true

# Detailed route
$(TOP_BUILD)/5_2_route.sig: FORCE | $(TOP_BUILD)/5_1_grt.odb
	$(call top_signature,$(TOP_BUILD),5_2_route,$(TOP_BUILD)/5_1_grt.odb $(TOP_VIEWS) $(TOP_LOAD) flow/top_route.tcl constraints/dbf_top.sdc,$(top_env) $(TOP_LATE_CORNERS))

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_2_route.sig
	$(call top_openroad,top_route,5_2_route,$(TOP_LATE_CORNERS))

# Clock trim by flavour swaps on the extracted routing, as an ECO stage; from
# there on the RVT libraries are loaded too, for its hold swaps
TOP_TRIM_VT = FLOW_VT='LVT SLVT RVT'
$(TOP_BUILD)/5_3_trim.sig: FORCE | $(TOP_BUILD)/5_2_route.odb
	$(call top_signature,$(TOP_BUILD),5_3_trim,$(TOP_BUILD)/5_2_route.odb $(TOP_VIEWS) $(TOP_LOAD) flow/top_trim.tcl flow/top_clock.tcl constraints/dbf_top.sdc,$(top_env) $(TOP_LATE_CORNERS) $(TOP_TRIM_VT))

$(TOP_BUILD)/5_3_trim.odb: $(TOP_BUILD)/5_3_trim.sig
	$(call top_openroad,top_trim,5_3_extract,$(TOP_LATE_CORNERS) TRIM_STEP=extract)
	$(call top_openroad,top_trim,5_3_trim,$(TOP_LATE_CORNERS) $(TOP_TRIM_VT) TRIM_STEP=trim)

# Fill, final database, netlist, parasitics, routed timing and drop
TOP_FINAL = $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef

$(TOP_BUILD)/6_final.sig: FORCE | $(TOP_BUILD)/5_3_trim.odb
	$(call top_signature,$(TOP_BUILD),6_final,$(TOP_BUILD)/5_3_trim.odb $(TOP_VIEWS) $(TOP_LOAD) flow/top_final.tcl flow/top_clock.tcl flow/report.tcl constraints/dbf_top.sdc,$(top_env) $(TOP_LATE_CORNERS) $(TOP_TRIM_VT))

$(TOP_FINAL) &: $(TOP_BUILD)/6_final.sig
	$(call top_openroad,top_final,6_final,$(TOP_LATE_CORNERS) $(TOP_TRIM_VT))

# GDS: the top's DEF streamed with the platform's layer map, the cells' and
# the partitions' layouts merged in. The history macro has no layout.
TOP_PARTITION_GDS = $(foreach partition,$(TOP_PARTITIONS),$(FLOW_BUILD)/$(partition)/6_final.gds)
TOP_CELL_GDS = $(foreach tag,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TOP_GDS_EMPTY = fakeregfile_.*

$(TOP_BUILD)/6_final.gds.sig: FORCE | $(TOP_BUILD)/6_final.def
	$(call top_signature,$(TOP_BUILD),6_final.gds,$(TOP_BUILD)/6_final.def $(TOP_PARTITION_GDS) flow/top_gds.py,$(TOP_CELL_GDS) $(TOP_GDS_EMPTY))

# GDS of a top database: $(1) its build folder, and optionally $(2) the
# partitions' layouts and $(3) the folder of their abstracts
define top_gds
@echo "flow: $(notdir $(1)) gds"
@cd $(CURDIR) && klayout -zz -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach tag,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(foreach partition,$(TOP_PARTITIONS),$(CURDIR)/$(or $(3),$(ABSTRACT_BUILD))/$(partition).lef)" \
  -rd def_file=$(1)/6_final.def -rd design=dbf_top -rd cells="$(TOP_CELL_GDS)" \
  -rd blocks="$(or $(2),$(TOP_PARTITION_GDS))" -rd allow_empty='$(TOP_GDS_EMPTY)' -rd out=$(1)/6_final.tmp.gds \
  -r flow/top_gds.py > $(1)/logs/6_gds.log 2>&1 || { tail -n 30 $(1)/logs/6_gds.log; exit 1; }
@mv $(1)/6_final.tmp.gds $(1)/6_final.gds
@grep -h "^gds:" $(1)/logs/6_gds.log || true
endef

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.gds.sig
	$(call top_gds,$(TOP_BUILD))

# Timing in every mode, one session a mode: placed at the slow corner, final
# at both corners
define top_timing_rule
timing-$(1)-dbf_top: $(TOP_BUILD)/$(1).odb
	@for mode in func mbist shift; do \
	  cd $(CURDIR) && $(top_env) $(2) TIMING_STAGE=$(1) SIGNOFF_MODE=$$$$mode $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit flow/top_timing.tcl \
	    > $(TOP_BUILD)/logs/$(1)_timing_$$$$mode.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/$(1)_timing_$$$$mode.log; exit 1; }; \
	  grep -h "^timing:" $(TOP_BUILD)/logs/$(1)_timing_$$$$mode.log; \
	done
.PHONY: timing-$(1)-dbf_top
endef

$(eval $(call top_timing_rule,4_place,))
$(eval $(call top_timing_rule,6_final,$(TOP_LATE_CORNERS) $(TOP_TRIM_VT)))
timing-dbf_top: timing-4_place-dbf_top

# Picture of the placed top
$(TOP_BUILD)/reports/4_place.png: $(TOP_BUILD)/4_place.odb flow/top_image.tcl
	@cd $(CURDIR) && ODB=$< IMAGE=$@ PIXELS_PER_UM=3 $(OPENROAD) -no_init -no_splash -exit flow/top_image.tcl \
	  > $(TOP_BUILD)/logs/4_place_image.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/4_place_image.log; exit 1; }

image-dbf_top: $(TOP_BUILD)/reports/4_place.png

# Picture of the routed top, from its GDS, with the M7 straps, the M8 and M9
# mesh and their vias hidden
$(TOP_BUILD)/reports/6_final.png: $(TOP_BUILD)/6_final.gds flow/top_route_image.py
	@cd $(CURDIR) && klayout -zz -rd gds=$< -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd levels=1 -rd hide="70 75 80 85 90 95" -rd width=1800 -rd height=620 -rd out=$@ -r flow/top_route_image.py \
	  > $(TOP_BUILD)/logs/6_final_image.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/6_final_image.log; exit 1; }

route-image-dbf_top: $(TOP_BUILD)/reports/6_final.png

# Floorplan and scan targets of the placed levels, all or one
check-floorplan:
	@python3 scripts/check_floorplan.py

check-floorplan-%:
	@python3 scripts/check_floorplan.py --levels $*

synth-dbf_top: $(TOP_BUILD)/1_synth.v
floorplan-dbf_top: $(TOP_BUILD)/2_floorplan.odb
pdn-dbf_top: $(TOP_BUILD)/3_pdn.odb
place-dbf_top: $(TOP_BUILD)/4_place.odb
cts-dbf_top: $(TOP_BUILD)/4_cts.odb
grt-dbf_top: $(TOP_BUILD)/5_1_grt.odb
route-dbf_top: $(TOP_BUILD)/5_2_route.odb
final-dbf_top: $(TOP_BUILD)/6_final.odb
gds-dbf_top: $(TOP_BUILD)/6_final.gds

.PHONY: synth-dbf_top floorplan-dbf_top pdn-dbf_top place-dbf_top cts-dbf_top grt-dbf_top route-dbf_top final-dbf_top gds-dbf_top route-image-dbf_top timing-dbf_top image-dbf_top check-floorplan

# Hand-off to chip integration, collected from the signed-off databases where
# they stand: every level's GDS, LEF, netlist, sign-off SPEF and Liberty
# timing model at each corner, and its constraints resolved for each mode. It
# rebuilds nothing, so it follows make signoff.
HANDOFF = build/handoff
HANDOFF_LEVELS = $(TOP_PARTITIONS) dbf_top
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func mbist shift
HANDOFF_SIGNOFF = $(ABSTRACT_PARASITICS)
HANDOFF_THREADS ?= 2

# The levels that are handed off: their build and sign-off folders. The
# default is release 1.3, the released design. HANDOFF_TOP=dbf_top_spare
# HANDOFF_SUFFIX=_spare HANDOFF_ABSTRACT=build/flow/abstract_spare gives the
# levels with spare cells of release 1.4, HANDOFF_TOP=dbf_top_eco release 1.2
# and HANDOFF_TOP=dbf_top release 1.1.
HANDOFF_TOP ?= dbf_top_eco2
HANDOFF_SUFFIX ?=
HANDOFF_ABSTRACT ?= $(ABSTRACT_BUILD)
handoff_dir = $(if $(filter dbf_top,$(1)),$(HANDOFF_TOP),$(1)$(HANDOFF_SUFFIX))

handoff_spef = $(HANDOFF_SIGNOFF)/$(call handoff_dir,$(1))/parasitics/$(2).spef
handoff_inputs = $(foreach kind,odb gds v,$(FLOW_BUILD)/$(call handoff_dir,$(1))/6_final.$(kind)) constraints/$(1).sdc \
  $(HANDOFF_SIGNOFF)/$(call handoff_dir,$(1))/report.json $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))
HANDOFF_VIEWS = $(foreach partition,$(TOP_PARTITIONS),$(HANDOFF_ABSTRACT)/$(partition).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ABSTRACT)/$(partition)_$(corner).lib))
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level))) $(HANDOFF_VIEWS)
HANDOFF_OUTPUTS = $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))

# Files whose hash each level's sign-off report must hold, as level:file. The
# top's run judged the partitions' GDS and views as well.
handoff_judged = $(FLOW_BUILD)/$(call handoff_dir,$(1))/6_final.odb $(FLOW_BUILD)/$(call handoff_dir,$(1))/6_final.gds constraints/$(1).sdc
HANDOFF_JUDGED = $(foreach level,$(HANDOFF_LEVELS),$(foreach file,$(call handoff_judged,$(level)),$(call handoff_dir,$(level)):$(file))) \
  $(foreach file,$(foreach partition,$(TOP_PARTITIONS),$(FLOW_BUILD)/$(call handoff_dir,$(partition))/6_final.gds) $(HANDOFF_VIEWS),$(HANDOFF_TOP):$(file))

# One OpenROAD session of flow/handoff.tcl: $(1) level, $(2) corner, $(3) log
# name, $(4) settings of its own
handoff_openroad = cd $(CURDIR) && LEVEL=$(1) CORNER=$(2) ODB=$(FLOW_BUILD)/$(call handoff_dir,$(1))/6_final.odb SPEF=$(call handoff_spef,$(1),$(2)) \
  HANDOFF_DIR=$(HANDOFF) ABSTRACT_DIR=$(HANDOFF_ABSTRACT) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(4) \
  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl \
  > $(HANDOFF)/logs/$(3).log 2>&1 || { tail -n 30 $(HANDOFF)/logs/$(3).log; exit 1; }

handoff:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: inputs missing; run make signoff first"; exit 1; }
	@for pair in $(HANDOFF_JUDGED); do \
	  level=$${pair%%:*}; file=$${pair#*:}; report=$(HANDOFF_SIGNOFF)/$$level/report.json; \
	  recorded=$$(grep -o "\"$$file\": \"[0-9a-f]*\"" $$report | cut -d'"' -f4); \
	  [ -n "$$recorded" ] || { echo "handoff: $$report holds no hash of $$file"; exit 1; }; \
	  [ "$$(sha256sum < $$file | cut -d' ' -f1)" = "$$recorded" ] || \
	    { echo "handoff: $$file is not the one that $$report judged"; exit 1; }; \
	done
	@for level in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_dir,$(level))); do \
	  echo "handoff: $$level sign-off verdict $$(grep -o '"verdict": "[A-Z]*"' $(HANDOFF_SIGNOFF)/$$level/report.json | cut -d'"' -f4)"; \
	done
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	@for level in $(HANDOFF_LEVELS); do \
	  dir=$$level$(HANDOFF_SUFFIX); [ $$level = dbf_top ] && dir=$(HANDOFF_TOP); \
	  cp $(FLOW_BUILD)/$$dir/6_final.gds $(HANDOFF)/$$level.gds; \
	  cp $(FLOW_BUILD)/$$dir/6_final.v $(HANDOFF)/$$level.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SIGNOFF)/$$dir/parasitics/$$corner.spef $(HANDOFF)/$${level}_$$corner.spef; \
	  done; \
	done
	@cp $(HANDOFF_VIEWS) $(HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "flow: dbf_top hand-off model, corner $$corner"; \
	  $(call handoff_openroad,dbf_top,$$corner,model_$$corner,STEP=model); \
	done
	@for level in $(HANDOFF_LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    echo "flow: $$level hand-off constraints, mode $$mode"; \
	    $(call handoff_openroad,$$level,SS,sdc_$${level}_$$mode,STEP=sdc SIGNOFF_MODE=$$mode); \
	  done; \
	done
	@missing=0; \
	for file in $(HANDOFF_OUTPUTS); do \
	  [ -s $(HANDOFF)/$$file ] || { echo "handoff: $(HANDOFF)/$$file was not written"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || exit 1
	@cd $(HANDOFF) && ls -l $(HANDOFF_OUTPUTS)

.PHONY: handoff
