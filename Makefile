# MILONGA-DBF build and checks

PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := dbf_tile dbf_wsum dbf_top

.PHONY: all model cases check-cases bench bench-% ci ci-function ci-flow signoff clean

all: model bench

# reference model and bench vectors
model:
	$(PYTHON) -m model.check

cases:
	$(PYTHON) tests/gen_cases.py

check-cases:
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r --exclude=README build/cases tests/cases

# function checks at one level
bench: $(addprefix bench-,$(LEVELS))

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

include $(sort $(wildcard flow/*.mk))

# checks of every landing: model, vectors, reset, function at every level, and
# the tile's flow through placement with the constraints held to the limits
ci:
	$(MAKE) model check-cases reset-xcheck
	$(MAKE) -j 2 ci-function ci-flow

CI_JOBS ?= 4

ci-function:
	$(SIGNOFF) run signoff/dbf_top.toml -D views=rtl -j $(CI_JOBS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/dbf_top.ci
	$(MAKE) eco-src
	$(SIGNOFF) run signoff/dbf_top_eco.toml -D views=rtl -j $(CI_JOBS) --only lock,design,bench --out build/signoff/dbf_top_eco.ci
	$(SIGNOFF) run signoff/dbf_top_eco2.toml -D views=rtl -j $(CI_JOBS) --only lock,design,bench --out build/signoff/dbf_top_eco2.ci
	$(SIGNOFF) run signoff/dbf_top_spare.toml -D views=rtl -j $(CI_JOBS) --only lock,design,bench --out build/signoff/dbf_top_spare.ci
	$(SIGNOFF) run signoff/dbf_tile_spare.toml -j $(CI_JOBS) --only lock,design,bench --out build/signoff/dbf_tile_spare.ci
	$(SIGNOFF) run signoff/dbf_wsum_spare.toml -j $(CI_JOBS) --only lock,design,bench --out build/signoff/dbf_wsum_spare.ci
	$(SIGNOFF) run signoff/dbf_tile.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/dbf_tile.ci
	$(SIGNOFF) run signoff/dbf_wsum.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/dbf_wsum.ci

ci-flow:
	$(MAKE) ci-place-dbf_tile synth-dbf_wsum synth-dbf_top
	$(SIGNOFF) run signoff/dbf_tile.toml --early build/flow/dbf_tile/4_place.odb --out build/signoff/dbf_tile.early
	$(SIGNOFF) run signoff/dbf_wsum.toml --early build/flow/dbf_wsum/1_synth.v --out build/signoff/dbf_wsum.early
	$(SIGNOFF) run signoff/dbf_top.toml -D views=rtl --early build/flow/dbf_top/1_synth.v --out build/signoff/dbf_top.early
	$(PYTHON) scripts/check_floorplan.py --levels dbf_tile

# every level from a clean checkout to GDS, the sign-off command at each level,
# then the top's functional ECO and the timing ECO on it, each with its own
# sign-off configuration, and the project's own checks on the timing ECO's top,
# which make handoff collects; beside those, the partitions with spare cells
# and their sign-off, and last the top with spares on them, its sign-off and
# the own checks on it. A failure is reported at the end, after all have run.
# The partitions' runs come before the tops' builds, since their views read the
# partitions' parasitics and the levels check reads their verdicts.
SIGNOFF_JOBS ?= 8

# Sign-off runs while another one runs beside it
SIGNOFF_SIDE_JOBS ?= 6

# SIGNOFF_ARGS=--release for a release build: the release bars, with every
# level's figures compared with runs/signoff.csv (SIGNOFF_ARGS=--record renews
# that file in a run of its own)
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) gds-dbf_tile gds-dbf_wsum
	status=0; \
	for level in dbf_tile dbf_wsum; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) -j 2 signoff-released-tops signoff-spare-partitions || status=1; \
	$(MAKE) gds-dbf_top_spare ABSTRACT_SOURCE=6_final TOP_BUILD_PARTITIONS=0 || exit 1; \
	$(SIGNOFF) run signoff/dbf_top_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks-spare || status=1; \
	exit $$status

# Releases 1.1 to 1.3's tops, each built and signed off in turn, and the own
# checks on release 1.3's
signoff-released-tops:
	status=0; \
	$(MAKE) gds-dbf_top ABSTRACT_SOURCE=6_final TOP_BUILD_PARTITIONS=0 || exit 1; \
	$(SIGNOFF) run signoff/dbf_top.toml -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) gds-dbf_top_eco ABSTRACT_SOURCE=6_final TOP_BUILD_PARTITIONS=0 || exit 1; \
	$(SIGNOFF) run signoff/dbf_top_eco.toml -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) gds-dbf_top_eco2 ABSTRACT_SOURCE=6_final TOP_BUILD_PARTITIONS=0 || exit 1; \
	$(SIGNOFF) run signoff/dbf_top_eco2.toml -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks-eco2 || status=1; \
	exit $$status

# The partitions with spares, their sign-off, and their views for the top
signoff-spare-partitions:
	status=0; \
	$(MAKE) gds-dbf_tile_spare gds-dbf_wsum_spare TOP_BUILD_PARTITIONS=0 || exit 1; \
	for level in dbf_tile_spare dbf_wsum_spare; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) views-spare || exit 1; \
	exit $$status

.PHONY: signoff-released-tops signoff-spare-partitions

clean:
	rm -rf build/*
