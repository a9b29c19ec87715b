# ==============================================================================
# survivors.mk        proofs of mutant survivors in rewritten units
# ==============================================================================

# Each survivor of the grade's mutant check that lies in a rewritten unit is
# applied to the grade's own unit and proved against the unmutated unit. A
# difference is the expected answer and does not fail the target, but a job
# that cannot run or gives no answer does. The same pair is then proved with
# the differing output masked on both sides, and that proof must pass.
# Survivors are given as case:unit.
GRADE_SURVIVORS := survivor_8_score_output:score_output survivor_10_fill_path:fill_path
SURVIVOR_PROOFS ?= $(GRADE_PROOFS)/survivors

# $(1) case, $(2) unit, $(3) golden unit file, $(4) candidate unit file,
# $(5) proof folder. Leaves the job's exit code in status and its verdict in
# verdict, and stops at a job with no answer.
define survivor_proof
start=$$(date +%s); \
( $(call run_sequential_proof,$(2),$(5),$(call proof_common,$(GRADE_SRC)/rtl) $(3),\
    $(call proof_common,$(GRADE_SRC)/rtl) $(4),$(call clock_of,$(2))) ); \
status=$$?; verdict=$$($(call proof_verdict,$(5)) | cut -c1-60); \
echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s, $${verdict:-no verdict}"; \
if [ $$status -gt 1 ] || [ -z "$$verdict" ]; then echo "$(1): no answer, see $(5)"; exit 1; fi
endef

.PHONY: grade-survivor-proofs

grade-survivor-proofs: $(GRADE_DESIGN)
	@rm -rf $(SURVIVOR_PROOFS)
	@$(foreach survivor,$(GRADE_SURVIVORS),case=$(call unit_of,$(survivor)); unit=$(call second_of,$(survivor)); \
	  folder=$(SURVIVOR_PROOFS)/$$case; mkdir -p $$folder/src $$folder/masked/src; \
	  sed -f tests/cases/$$case.sed $(GRADE_SRC)/rtl/$$unit.sv > $$folder/src/$$unit.sv; \
	  if cmp -s $(GRADE_SRC)/rtl/$$unit.sv $$folder/src/$$unit.sv; then echo "$$case: changes nothing"; exit 1; fi; \
	  $(call survivor_proof,$(call unit_of,$(survivor)),$(call second_of,$(survivor)),\
	      $(GRADE_SRC)/rtl/$$unit.sv,$$folder/src/$$unit.sv,$$folder); \
	  sed -f tests/cases/$${case}_masked.sed $(GRADE_SRC)/rtl/$$unit.sv > $$folder/masked/golden.sv; \
	  sed -f tests/cases/$${case}_masked.sed $$folder/src/$$unit.sv > $$folder/masked/src/$$unit.sv; \
	  if cmp -s $(GRADE_SRC)/rtl/$$unit.sv $$folder/masked/golden.sv; then echo "$${case}_masked: changes nothing"; exit 1; fi; \
	  $(call survivor_proof,$(call unit_of,$(survivor))_masked,$(call second_of,$(survivor)),\
	      $$folder/masked/golden.sv,$$folder/masked/src/$$unit.sv,$$folder/masked); \
	  if [ $$status -ne 0 ]; then echo "$${case}_masked: differs outside the masked output"; exit 1; fi;)
	@echo "grade-survivor-proofs: $(words $(GRADE_SURVIVORS)) survivors answered, results in $(SURVIVOR_PROOFS)"
