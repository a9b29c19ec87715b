# ==============================================================================
# proofs.mk        sequential equivalence of a rewritten unit
# ==============================================================================

# $(1) unit, $(2) proof folder, $(3) files of the released unit, $(4) files of
# the rewritten unit, $(5) its clock port. The golden is the released RTL as
# word-level cells and the candidate a netlist of the rewrite, since eqcheck
# reads word-level cells on the golden side alone. Only exit 0 is a proof.
define run_sequential_proof
mkdir -p $(2)/in && rm -rf $(2)/in/stages && \
gatesyn ref --top $(1) $(addprefix --lib ,$(SS_LIBERTY)) --all-boxes --findings $(2)/in/golden.findings \
    -o $(2)/in/golden.v $(3) > $(2)/ref.log 2>&1 && \
gatesyn --top $(1) $(addprefix --lib ,$(SS_LIBERTY)) --threads 4 --same-polarity --stages $(2)/in/stages \
    -o $(2)/in/candidate.v $(4) > $(2)/synth.log 2>&1 && \
sed -e 's|@TOP@|$(1)|' -e 's|@CLOCK@|$(5)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/proof.yaml > $(2)/job.yaml && \
cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.txt 2>&1
endef

# The verdict line of a proof folder
proof_verdict = grep -h 'Verdict' $(1)/eqcheck.txt | sed 's/^\(\[[^]]*\] \)*//'
