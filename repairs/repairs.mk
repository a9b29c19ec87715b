# ==============================================================================
# repairs.mk        repaired copy of the release 1.0 sources
# ==============================================================================

# The RTL stays frozen as released, and every release builds from a copy
# with this patch applied last, after its own patches.
REPAIR_PATCH := repairs/rtl.patch
BASE         := $(BUILD)/base
BASE_SRC     := $(BASE)/src
BASE_DESIGN  := $(BASE)/design.json

.PHONY: base-source base-unit

base-source: $(BASE_DESIGN)

$(BASE)/source.sha256: flow-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(REPAIR_PATCH) scripts/eco_design.py > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(BASE_DESIGN): $(BASE)/source.sha256
	@echo "base: repaired copy in $(BASE_SRC)"
	@rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(BASE_SRC)
	@patch -d $(BASE_SRC) -p1 --quiet --no-backup-if-mismatch < $(REPAIR_PATCH)
	@$(PYTHON) scripts/eco_design.py --copy $(BASE_SRC) --out $@

# Unit benches of the register port, buffers and datapath on the copy
base-unit: $(BASE_DESIGN)
	$(MAKE) --no-print-directory -C $(BASE_SRC) -f $(CURDIR)/tests/unit/interface/unit.mk unit-interface \
	    BUILD=$(abspath $(BASE)) SIM="$(SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)"
	$(MAKE) --no-print-directory -C $(BASE_SRC) -f $(CURDIR)/tests/unit/datapath/unit.mk unit-datapath \
	    BUILD=$(abspath $(BASE)) SIM="$(SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" PYTHON=$(PYTHON)
