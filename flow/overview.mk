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

.PHONY: overview-image
