# Equivalence and property proofs of the mutants that no bench case can kill
#
# Each proof in tests/proofs/NAME runs on a copy of the RTL in its build folder,
# of rtl/ unless PROOFS_RTL names another folder (the ECO's patched copy).
# A mutant's patch is applied to a second copy whose modules carry the suffix
# _mutant, so that one miter can hold both. A proof without a patch is a
# property of the design that a miter assumes.

PROOFS_DIR ?= tests/proofs
PROOFS_BUILD ?= build/proofs
PROOFS_RTL ?= rtl
PROOFS := $(sort $(notdir $(patsubst %/proof.sby,%,$(wildcard $(PROOFS_DIR)/*/proof.sby))))

.PHONY: proofs $(addprefix proof-,$(PROOFS))

# Every proof runs, and the target fails at the end if any of them did not pass
proofs:
	@failed=""; \
	for proof in $(PROOFS); do \
	  $(MAKE) --no-print-directory proof-$$proof || failed="$$failed $$proof"; \
	done; \
	if [ -z "$(PROOFS)" ]; then echo "proofs: FAIL: no proof in $(PROOFS_DIR)"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "proofs: FAIL:$$failed"; exit 1; fi; \
	echo "proofs: PASS"

$(addprefix proof-,$(PROOFS)): proof-%:
	rm -rf $(PROOFS_BUILD)/$*
	mkdir -p $(PROOFS_BUILD)/$*/design $(PROOFS_BUILD)/$*/mutant
	cp $(PROOFS_RTL)/*.sv $(PROOFS_BUILD)/$*/design/
	cp $(PROOFS_RTL)/*.sv $(PROOFS_BUILD)/$*/mutant/
	if [ -f $(PROOFS_DIR)/$*/mutant.patch ]; then \
	  patch --no-backup-if-mismatch -p2 -d $(PROOFS_BUILD)/$*/mutant < $(PROOFS_DIR)/$*/mutant.patch || exit 1; \
	fi
	sed -i -E 's/\b(dbf_[a-z0-9_]+)\b/\1_mutant/g' $(PROOFS_BUILD)/$*/mutant/*.sv
	cp $(PROOFS_DIR)/models/* $(PROOFS_DIR)/$*/* $(PROOFS_BUILD)/$*/
	cd $(PROOFS_BUILD)/$* && sby -f --prefix run proof.sby > sby.log 2>&1; status=$$?; \
	  grep -E 'summary|DONE' sby.log | sed 's/^/$*: /'; \
	  exit $$status
