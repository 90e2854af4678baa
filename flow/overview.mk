# Overview picture of the assembled top for the README, drawn from the routed
# databases where they stand
OVERVIEW_IMAGE = runs/dbf_top_overview.png
OVERVIEW_WIDTH = 900
OVERVIEW_DATABASES = $(FLOW_BUILD)/dbf_top/6_final.odb $(FLOW_BUILD)/dbf_tile/6_final.odb

overview-image:
	@for database in $(OVERVIEW_DATABASES); do \
	  [ -s $$database ] || { echo "overview: $$database is missing; build the top first"; exit 1; }; \
	done
	@$(OPENROAD) -python -no_init -no_splash -exit flow/overview_image.py $(OVERVIEW_DATABASES) $(OVERVIEW_IMAGE) $(OVERVIEW_WIDTH)

# Routed clock distribution of the top over a faint picture of the layout
ROUTE_CLOCK_IMAGE = runs/dbf_top_route_clock.png
ROUTE_CLOCK_WIDTH = 1800
ROUTE_CLOCK_WSUM = $(FLOW_BUILD)/dbf_wsum/6_final.odb

route-clock-image:
	@for database in $(OVERVIEW_DATABASES) $(ROUTE_CLOCK_WSUM); do \
	  [ -s $$database ] || { echo "overview: $$database is missing; build the top first"; exit 1; }; \
	done
	@$(OPENROAD) -python -no_init -no_splash -exit flow/overview_image.py --routed-clock $(ROUTE_CLOCK_WSUM) \
	  $(OVERVIEW_DATABASES) $(ROUTE_CLOCK_IMAGE) $(ROUTE_CLOCK_WIDTH)

.PHONY: overview-image route-clock-image

# The functional ECO in the west region: the self-test controller, the ECO's
# cells and the routed wires of the nets on them. The window holds every cell
# of the controller and the ECO (x 47.9 to 59.9 um, y 83.4 to 102.9 um), the
# weight-and-sum's west edge and the row channel cells that the nets reach;
# the script stops if one of those cells lies outside it.
ECO_IMAGE = runs/dbf_top_eco_west.png
ECO_IMAGE_WIDTH = 1200
ECO_IMAGE_WINDOW = 42 78 66 104
ECO_IMAGE_DATABASES = $(FLOW_BUILD)/dbf_top_eco/6_final.odb $(FLOW_BUILD)/dbf_tile/6_final.odb

eco-image:
	@for database in $(ECO_IMAGE_DATABASES) $(ROUTE_CLOCK_WSUM); do \
	  [ -s $$database ] || { echo "overview: $$database is missing; build the top and its ECO first"; exit 1; }; \
	done
	@$(OPENROAD) -python -no_init -no_splash -exit flow/overview_image.py --eco $(ROUTE_CLOCK_WSUM) \
	  --window $(ECO_IMAGE_WINDOW) $(ECO_IMAGE_DATABASES) $(ECO_IMAGE) $(ECO_IMAGE_WIDTH)

.PHONY: eco-image

# The timing ECO's buffers and hold pads and the routed wires of every net on
# them, across the whole die, with the pads enlarged in an inset. The band
# spans the die's full height, because the scan buffers stand in the west edge
# channel and between tiles 0, 1 and 2 as well as in the row channel, the north
# channel and the regions; with --band the script stops if a hold pad, or a
# buffer outside the south channel, falls out of the picture.
ECO2_IMAGE = runs/dbf_top_eco2_channels.png
ECO2_IMAGE_WIDTH = 2400
ECO2_IMAGE_DATABASES = $(FLOW_BUILD)/dbf_top_eco2/6_final.odb $(FLOW_BUILD)/dbf_tile/6_final.odb

eco2-image:
	@for database in $(ECO2_IMAGE_DATABASES); do \
	  [ -s $$database ] || { echo "overview: $$database is missing; build the top and its timing ECO first"; exit 1; }; \
	done
	@$(OPENROAD) -python -no_init -no_splash -exit flow/overview_image.py --edges \
	  $(ECO2_IMAGE_DATABASES) $(ECO2_IMAGE) $(ECO2_IMAGE_WIDTH)

.PHONY: eco2-image

# Spare cell clusters of the tile and of the top, each cluster with its 20 um
# reach over the level's registers. The partitions in the top are abstracts,
# so the top's picture shows only the top's own clusters.
SPARE_IMAGE_TILE_ODB = $(FLOW_BUILD)/dbf_tile_spare/6_final.odb
SPARE_IMAGE_TOP_ODB = $(FLOW_BUILD)/dbf_top_spare/6_final.odb
SPARE_IMAGE_TILE = $(FLOW_BUILD)/dbf_tile_spare/spares.png
SPARE_IMAGE_TOP = $(FLOW_BUILD)/dbf_top_spare/spares.png
SPARE_IMAGE_TILE_WIDTH = 900
SPARE_IMAGE_TOP_WIDTH = 1800

spare-images:
	@for database in $(SPARE_IMAGE_TILE_ODB) $(SPARE_IMAGE_TOP_ODB); do \
	  [ -s $$database ] || { echo "overview: $$database is missing; build the levels with spares first"; exit 1; }; \
	done
	@$(OPENROAD) -python -no_init -no_splash -exit flow/overview_image.py --spares tile \
	  - $(SPARE_IMAGE_TILE_ODB) $(SPARE_IMAGE_TILE) $(SPARE_IMAGE_TILE_WIDTH)
	@$(OPENROAD) -python -no_init -no_splash -exit flow/overview_image.py --spares top \
	  $(SPARE_IMAGE_TOP_ODB) $(SPARE_IMAGE_TILE_ODB) $(SPARE_IMAGE_TOP) $(SPARE_IMAGE_TOP_WIDTH)

.PHONY: spare-images
