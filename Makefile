# ==============================================================================
# Makefile        build, test and sign-off of sddmm_engine
# ==============================================================================

BUILD   ?= build
DESIGN  := sddmm_engine
SIGNOFF := signoff/$(DESIGN).toml
PYTHON  ?= python3

.PHONY: all test model cases synth place route final signoff ci clean

all: final

-include tools/tools.mk
-include murphi/murphi.mk
-include tb/tb.mk
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
