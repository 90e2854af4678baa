# Implementation flow of the hardened partitions: synthesis to GDS
#
# A stage runs again only when the content of its inputs changes: each stage keeps a
# signature (hashes of its scripts, constraints, settings and input database), and
# the signature file is rewritten only when it differs.

FLOW_HOME ?= $(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_CORNERS ?= ss
FLOW_MODE ?= mbist
FLOW_REPAIR_CORNERS ?= ss ff
FLOW_HOLD_MARGIN ?= 10

# Settings of the stages from the clock tree on: both corners are loaded, so
# that repair sees setup at SS and hold at FF
flow_repair = CORNERS='$(FLOW_REPAIR_CORNERS)' HOLD_MARGIN=$(FLOW_HOLD_MARGIN)

# Detailed routing starts only with setup and hold within this many ps at
# global route
FLOW_ROUTE_SLACK_LIMIT ?= 20
flow_route = ROUTE_SLACK_LIMIT=$(FLOW_ROUTE_SLACK_LIMIT)

# The routed database that fill starts from, and the ECO's settings
flow_routed = $(if $($(1)_ECO),6_eco,6_route)
flow_eco = $(if $($(1)_ECO),FLOW_VT='$($(1)_FLOW_VT) RVT')
OPENROAD ?= openroad
YOSYS ?= yosys

# RTL of a level: the files that its design description lists
flow_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Element tile. Since RTL freeze the cores are fixed at the sizes that the
# frozen netlists gave at the utilization targets; the die adds 1.08 um a side.
dbf_tile_RTL := $(call flow_rtl,designs/dbf_tile.json)
dbf_tile_MACROS = fakeregfile_64x64
dbf_tile_UTILIZATION = 0.56
dbf_tile_ASPECT = 1.2
dbf_tile_CORE_SIZE = 82.728 69.120
dbf_tile_DENSITY = 0.66
dbf_tile_SYNTH_VT = LVT
dbf_tile_FLOW_VT = LVT SLVT
dbf_tile_ECO = flavour

# Weight-and-sum
dbf_wsum_RTL := $(call flow_rtl,designs/dbf_wsum.json)
dbf_wsum_MACROS =
dbf_wsum_UTILIZATION = 0.62
dbf_wsum_ASPECT = 7.4
dbf_wsum_CORE_SIZE = 234.846 31.860
dbf_wsum_DENSITY = 0.70
dbf_wsum_SYNTH_VT = LVT
dbf_wsum_SYNTH_EXTRA = -booth
dbf_wsum_IMAGE_PIXELS = 900
dbf_wsum_TILE_PINS = $(FLOW_BUILD)/dbf_tile/2_floorplan.pins
dbf_wsum_FLOW_VT = LVT SLVT
dbf_wsum_ECO = flavour

# Settings shared by the stages of one level; the signatures hold all but the
# thread count, which leaves the results as they are
flow_env = $(call flow_settings,$(1)) THREADS=$(FLOW_THREADS) YOSYS_MAX_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
flow_settings = DESIGN=$(1) OUT_DIR=$(FLOW_BUILD)/$(1) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
  MACROS='$($(1)_MACROS)' RTL_FILES='$($(1)_RTL)' CLOCK_PERIOD_PS=$(or $($(1)_PERIOD_PS),889) \
  SYNTH_VT='$($(1)_SYNTH_VT)' SYNTH_EXTRA='$($(1)_SYNTH_EXTRA)' FLOW_VT='$($(1)_FLOW_VT)' \
  DONT_USE_VT='$($(1)_DONT_USE_VT)' EXTRA_LEFS='$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef' \
  TAP_CELL=TAPCELL_ASAP7_75t_R MACRO_ROW_HALO=1.0 CORNERS='$(FLOW_CORNERS)' SIGNOFF_MODE=$(FLOW_MODE) \
  CORE_UTILIZATION=$($(1)_UTILIZATION) CORE_ASPECT=$($(1)_ASPECT) CORE_SIZE='$($(1)_CORE_SIZE)' \
  PLACE_DENSITY=$($(1)_DENSITY) TILE_PINS=$($(1)_TILE_PINS) \
  TOP_EDGE_CHANNEL=$(or $(TOP_EDGE_CHANNEL),2.70) TOP_TILE_GAP=$(or $(TOP_TILE_GAP),5.0) SCAN_CHAINS=$(or $($(1)_SCAN_CHAINS),6) SCAN_MAX_LENGTH=800

# Signature of a stage: $(1) design, $(2) stage, $(3) input files, $(4) settings
# of the stage alone
define flow_signature
@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
@{ sha1sum $(3); echo "$(call flow_settings,$(1))"; $(if $(4),echo "$(4)";) } > $(FLOW_BUILD)/$(1)/$(2).sig.new
@if cmp -s $(FLOW_BUILD)/$(1)/$(2).sig.new $(FLOW_BUILD)/$(1)/$(2).sig; \
  then rm $(FLOW_BUILD)/$(1)/$(2).sig.new; \
  else mv $(FLOW_BUILD)/$(1)/$(2).sig.new $(FLOW_BUILD)/$(1)/$(2).sig; echo "flow: $(1) $(2) inputs changed"; fi
endef

# One stage in OpenROAD: $(1) design, $(2) script, $(3) log name, $(4) settings
# that override the shared ones
define flow_openroad
@echo "flow: $(1) $(3)"
@cd $(CURDIR) && $(call flow_env,$(1)) $(4) $(OPENROAD) -no_init -no_splash -exit flow/$(2).tcl \
  > $(FLOW_BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(3).log; exit 1; }
@grep -h "^report:\|^floorplan:\|^scan_\|^cts:\|^clock:\|^route:\|^eco:\|^final:" $(FLOW_BUILD)/$(1)/logs/$(3).log || true
endef

FLOW_COMMON = flow/load.tcl

define flow_rules
$(FLOW_BUILD)/$(1)/1_synth.sig: FORCE
	$$(call flow_signature,$(1),1_synth,$$($(1)_RTL) flow/synth.tcl)

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/1_synth.sig
	@echo "flow: $(1) synthesis"
	@cd $(CURDIR) && $$(call flow_env,$(1)) $(YOSYS) -q -l $(FLOW_BUILD)/$(1)/logs/1_synth.log -c flow/synth.tcl \
	  > /dev/null 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@mv $(FLOW_BUILD)/$(1)/1_synth.v.tmp $$@
	@python3 flow/cell_count.py $$@ | tee $(FLOW_BUILD)/$(1)/reports/1_synth.cells

$(FLOW_BUILD)/$(1)/2_floorplan.sig: FORCE | $(FLOW_BUILD)/$(1)/1_synth.v $(if $($(1)_TILE_PINS),$(FLOW_BUILD)/dbf_tile/2_floorplan.odb)
	$$(call flow_signature,$(1),2_floorplan,$(FLOW_BUILD)/$(1)/1_synth.v $($(1)_TILE_PINS) $(FLOW_COMMON) flow/floorplan.tcl flow/floorplan_util.tcl flow/floorplan_$(1).tcl flow/scan_replace.tcl constraints/$(1).sdc)

$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/2_floorplan.sig
	$$(call flow_openroad,$(1),floorplan,2_floorplan)

$(FLOW_BUILD)/$(1)/3_pdn.sig: FORCE | $(FLOW_BUILD)/$(1)/2_floorplan.odb
	$$(call flow_signature,$(1),3_pdn,$(FLOW_BUILD)/$(1)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl)

$(FLOW_BUILD)/$(1)/3_pdn.odb: $(FLOW_BUILD)/$(1)/3_pdn.sig
	$$(call flow_openroad,$(1),pdn,3_pdn)

$(FLOW_BUILD)/$(1)/4_place.sig: FORCE | $(FLOW_BUILD)/$(1)/3_pdn.odb
	$$(call flow_signature,$(1),4_place,$(FLOW_BUILD)/$(1)/3_pdn.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl constraints/$(1).sdc)

$(FLOW_BUILD)/$(1)/4_place.odb: $(FLOW_BUILD)/$(1)/4_place.sig
	$$(call flow_openroad,$(1),place,4_place)

$(FLOW_BUILD)/$(1)/5_1_cts.sig: FORCE | $(FLOW_BUILD)/$(1)/4_place.odb
	$$(call flow_signature,$(1),5_1_cts,$(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_COMMON) flow/cts.tcl flow/report.tcl constraints/$(1).sdc,$(flow_repair))

$(FLOW_BUILD)/$(1)/5_1_cts.odb: $(FLOW_BUILD)/$(1)/5_1_cts.sig
	$$(call flow_openroad,$(1),cts,5_1_cts,$(flow_repair))

$(FLOW_BUILD)/$(1)/5_cts.sig: FORCE | $(FLOW_BUILD)/$(1)/5_1_cts.odb
	$$(call flow_signature,$(1),5_cts,$(FLOW_BUILD)/$(1)/5_1_cts.odb $(FLOW_COMMON) flow/cts_shift.tcl flow/report.tcl constraints/$(1).sdc,$(flow_repair))

$(FLOW_BUILD)/$(1)/5_cts.odb: $(FLOW_BUILD)/$(1)/5_cts.sig
	$$(call flow_openroad,$(1),cts_shift,5_cts,$(flow_repair))

$(FLOW_BUILD)/$(1)/6_route.sig: FORCE | $(FLOW_BUILD)/$(1)/5_cts.odb
	$$(call flow_signature,$(1),6_route,$(FLOW_BUILD)/$(1)/5_cts.odb $(FLOW_COMMON) flow/route.tcl flow/report.tcl constraints/$(1).sdc,$(flow_repair) $(flow_route))

$(FLOW_BUILD)/$(1)/6_route.odb: $(FLOW_BUILD)/$(1)/6_route.sig
	$$(call flow_openroad,$(1),route,6_route,$(flow_repair) $(flow_route))

# A level with an ECO named gets a metal-only ECO between routing and fill:
# flavour swaps for slew and hold, with the RVT libraries loaded too, against
# the platform's extraction of the routed level.
$(FLOW_BUILD)/$(1)/6_route.spef: $(FLOW_BUILD)/$(1)/6_route.odb flow/extract.tcl
	$$(call flow_openroad,$(1),extract,6_extract)

$(FLOW_BUILD)/$(1)/6_eco.sig: FORCE | $(FLOW_BUILD)/$(1)/6_route.spef
	$$(call flow_signature,$(1),6_eco,$(FLOW_BUILD)/$(1)/6_route.odb $(FLOW_BUILD)/$(1)/6_route.spef $(FLOW_COMMON) flow/eco.tcl constraints/$(1).sdc,$(flow_repair) $(call flow_eco,$(1)))

$(FLOW_BUILD)/$(1)/6_eco.odb: $(FLOW_BUILD)/$(1)/6_eco.sig
	$$(call flow_openroad,$(1),eco,6_eco,$(flow_repair) $(call flow_eco,$(1)))

$(FLOW_BUILD)/$(1)/6_final.sig: FORCE | $(FLOW_BUILD)/$(1)/$(call flow_routed,$(1)).odb
	$$(call flow_signature,$(1),6_final,$(FLOW_BUILD)/$(1)/$(call flow_routed,$(1)).odb $(FLOW_COMMON) flow/final.tcl flow/report.tcl flow/clock_report.tcl constraints/$(1).sdc,$(flow_repair) $(call flow_eco,$(1)))

$(FLOW_BUILD)/$(1)/6_final.odb: $(FLOW_BUILD)/$(1)/6_final.sig
	$$(call flow_openroad,$(1),final,6_final,$(flow_repair) $(call flow_eco,$(1)) ROUTED_DB=$(call flow_routed,$(1)))

# GDS: the routed DEF with the cells' layouts, through the platform's layer
# map; the history macro has no layout and stays an empty cell
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb flow/gds.py
	@echo "flow: $(1) gds"
	@cd $(CURDIR) && GDS_DEF=$(FLOW_BUILD)/$(1)/6_final.def GDS_OUT=$$@.tmp GDS_TOP=$(1) GDS_ALLOW_EMPTY='fake.*' \
	  GDS_LEFS='$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$($(1)_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)' \
	  GDS_CELLS='$(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)' \
	  GDS_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  klayout -zz -r flow/gds.py > $(FLOW_BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@mv $$@.tmp $$@
	@grep "^gds:" $(FLOW_BUILD)/$(1)/logs/6_gds.log || true

synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.v
floorplan-$(1): $(FLOW_BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(FLOW_BUILD)/$(1)/3_pdn.odb
place-$(1): $(FLOW_BUILD)/$(1)/4_place.odb
cts-$(1): $(FLOW_BUILD)/$(1)/5_cts.odb
route-$(1): $(FLOW_BUILD)/$(1)/6_route.odb
eco-$(1): $(FLOW_BUILD)/$(1)/6_eco.odb
final-$(1): $(FLOW_BUILD)/$(1)/6_final.odb
gds-$(1): $(FLOW_BUILD)/$(1)/6_final.gds

# Placed database against the flow's own checks, in every mode; a warning while
# the constraints are read (a name that matches nothing) fails the check too
check-place-$(1): $(FLOW_BUILD)/$(1)/4_place.odb
	@for mode in func mbist shift; do \
	  echo "flow: $(1) placement checks, mode $$$$mode"; \
	  log=$(FLOW_BUILD)/$(1)/logs/check_place_$$$$mode.log; \
	  cd $(CURDIR) && $$(call flow_env,$(1)) CHECK_MODE=$$$$mode $(OPENROAD) -no_init -no_splash -exit flow/check_place.tcl \
	    > $$$$log 2>&1 || { grep "^check:\|ERROR" $$$$log; tail -n 5 $$$$log; exit 1; }; \
	  if sed -n '/^check: constraints of mode .* begin/,/^check: constraints of mode .* end/p' $$$$log | grep -q WARNING; then \
	    sed -n '/^check: constraints of mode .* begin/,/^check: constraints of mode .* end/p' $$$$log | grep WARNING; exit 1; fi; \
	  grep "^check: $(1)\|^report:" $$$$log; \
	done

# Placement picture for the run records
image-$(1): $(FLOW_BUILD)/$(1)/4_place.odb
	@cd $(CURDIR) && IMAGE_ODB=$(FLOW_BUILD)/$(1)/4_place.odb IMAGE_BOXES=$(FLOW_BUILD)/$(1)/reports/4_place.boxes \
	  $(OPENROAD) -no_init -no_splash -exit flow/image_dump.tcl > $(FLOW_BUILD)/$(1)/logs/image.log 2>&1
	@cd $(CURDIR) && IMAGE_BOXES=$(FLOW_BUILD)/$(1)/reports/4_place.boxes IMAGE_PNG=$(FLOW_BUILD)/$(1)/4_place.png \
	  IMAGE_PIXELS=$(or $($(1)_IMAGE_PIXELS),500) klayout -zz -r flow/image.py >> $(FLOW_BUILD)/$(1)/logs/image.log 2>&1
	@echo "flow: $(FLOW_BUILD)/$(1)/4_place.png"

# Routed picture for the run records
route-image-$(1): $(FLOW_BUILD)/$(1)/6_final.gds
	@cd $(CURDIR) && IMAGE_GDS=$(FLOW_BUILD)/$(1)/6_final.gds IMAGE_PNG=$(FLOW_BUILD)/$(1)/6_final.png \
	  IMAGE_PIXELS=$(or $($(1)_IMAGE_PIXELS),500) \
	  klayout -zz -r flow/route_image.py > $(FLOW_BUILD)/$(1)/logs/route_image.log 2>&1
	@echo "flow: $(FLOW_BUILD)/$(1)/6_final.png"

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) check-place-$(1) image-$(1) route-image-$(1)
endef

$(eval $(call flow_rules,dbf_tile))
$(eval $(call flow_rules,dbf_wsum))

# CI: the tile through placement, held to its checks
ci-place-dbf_tile: check-place-dbf_tile

.PHONY: ci-place-dbf_tile FORCE
FORCE:
