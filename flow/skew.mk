# Boundary clock skew of release 1.2's top against release 1.3's: the clock
# arms into the partition clock pins, timed on each database with sign-off's
# extraction. Release 1.3 is timed twice more with its arm nets' parasitics
# changed: release 1.2's in their place, and its own without the coupling to
# the ECO's nets.

SKEW_BUILD = build/skew
SKEW_BEFORE = dbf_top_eco
SKEW_AFTER = dbf_top_eco2
SKEW_VIEWS ?= $(FLOW_BUILD)/abstract
SKEW_SIGNOFF ?= build/signoff
SKEW_FLAT_dbf_top_eco ?= build/checks/eco_final/timing
SKEW_FLAT_dbf_top_eco2 ?= build/checks/eco2_final/timing

skew_spef = $(SKEW_SIGNOFF)/$(1)/parasitics/$(2).spef
skew_out = $(SKEW_BUILD)/$(1)

# $(1) release, $(2) corner, $(3) parasitics, $(4) log name, $(5) wire listing or nothing
skew_timing = echo "skew: $(1) $(2) $(4)" && PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) SKEW_VIEWS=$(SKEW_VIEWS) \
  SKEW_FLAT=$(SKEW_FLAT_$(1)) SKEW_ODB=$(FLOW_BUILD)/$(1)/6_final.odb SKEW_CORNER=$(2) SKEW_SPEF=$(3) SKEW_WIRES=$(5) \
  $(OPENROAD) -no_init -no_splash -exit flow/check_skew_cause.tcl > $(call skew_out,$(1))/$(4).log 2>&1 \
  || { tail -n 20 $(call skew_out,$(1))/$(4).log; exit 1; }

# $(1) release, $(2) corner
skew_parasitics = $(PYTHON) scripts/skew_cause.py parasitics --timing $(call skew_out,$(1))/$(2).log \
  --spef $(call skew_spef,$(1),$(2)) > $(call skew_out,$(1))/$(2)_parasitics.log

# $(1) corner
skew_variants = $(PYTHON) scripts/skew_cause.py transplant --timing $(call skew_out,$(SKEW_AFTER))/$(1).log \
    --spef $(call skew_spef,$(SKEW_AFTER),$(1)) --donor $(call skew_spef,$(SKEW_BEFORE),$(1)) \
    --out $(call skew_out,$(SKEW_AFTER))/$(1)_transplanted.spef && \
  $(PYTHON) scripts/skew_cause.py strip --timing $(call skew_out,$(SKEW_AFTER))/$(1).log \
    --spef $(call skew_spef,$(SKEW_AFTER),$(1)) --out $(call skew_out,$(SKEW_AFTER))/$(1)_stripped.spef

.PHONY: skew-cause

skew-cause:
	@rm -rf $(SKEW_BUILD) && mkdir -p $(call skew_out,$(SKEW_BEFORE)) $(call skew_out,$(SKEW_AFTER))
	@$(call skew_timing,$(SKEW_BEFORE),SS,$(call skew_spef,$(SKEW_BEFORE),SS),SS,$(call skew_out,$(SKEW_BEFORE))/wires.txt)
	@$(call skew_timing,$(SKEW_BEFORE),FF,$(call skew_spef,$(SKEW_BEFORE),FF),FF,)
	@$(call skew_timing,$(SKEW_AFTER),SS,$(call skew_spef,$(SKEW_AFTER),SS),SS,$(call skew_out,$(SKEW_AFTER))/wires.txt)
	@$(call skew_timing,$(SKEW_AFTER),FF,$(call skew_spef,$(SKEW_AFTER),FF),FF,)
	@$(call skew_parasitics,$(SKEW_BEFORE),SS)
	@$(call skew_parasitics,$(SKEW_BEFORE),FF)
	@$(call skew_parasitics,$(SKEW_AFTER),SS)
	@$(call skew_parasitics,$(SKEW_AFTER),FF)
	@$(call skew_variants,SS)
	@$(call skew_variants,FF)
	@$(call skew_timing,$(SKEW_AFTER),SS,$(call skew_out,$(SKEW_AFTER))/SS_transplanted.spef,SS_transplanted,)
	@$(call skew_timing,$(SKEW_AFTER),FF,$(call skew_out,$(SKEW_AFTER))/FF_transplanted.spef,FF_transplanted,)
	@$(call skew_timing,$(SKEW_AFTER),SS,$(call skew_out,$(SKEW_AFTER))/SS_stripped.spef,SS_stripped,)
	@$(call skew_timing,$(SKEW_AFTER),FF,$(call skew_out,$(SKEW_AFTER))/FF_stripped.spef,FF_stripped,)
	@$(PYTHON) scripts/skew_cause.py compare --before $(call skew_out,$(SKEW_BEFORE)) --after $(call skew_out,$(SKEW_AFTER)) \
	  --before-name $(SKEW_BEFORE) --after-name $(SKEW_AFTER) --views $(SKEW_VIEWS) \
	  --flat-before $(SKEW_FLAT_$(SKEW_BEFORE)) --flat-after $(SKEW_FLAT_$(SKEW_AFTER)) > $(SKEW_BUILD)/compare.txt && cat $(SKEW_BUILD)/compare.txt
