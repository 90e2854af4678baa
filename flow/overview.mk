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
