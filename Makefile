# Guillemot-TPF block build.
# Tool commands live in tools/*.mk; everything else here is tool-neutral.

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8
SIGNOFF_CFG := signoff/tpf.toml

.PHONY: all rtl bench xcheck model synth floorplan place cts route finish views \
        equiv check-floorplan early ci signoff clean

all: finish

include mk/stamps.mk
include $(sort $(wildcard tools/*.mk))
include $(filter-out mk/stamps.mk,$(sort $(wildcard mk/*.mk)))

# SIGN-OFF GROUPS
bench-signoff:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

early: place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/layout/place.def --out $(BUILD)/signoff/early -j $(THREADS)

# The sign-off command and our own checks both run, and either failing fails the target.
signoff: finish views
	signoff run $(SIGNOFF_CFG) -j $(THREADS); verdict=$$?; \
	$(MAKE) --no-print-directory own-checks SCAN_NETLIST=$(BUILD)/layout/final.v; own=$$?; \
	test $$verdict -eq 0 && test $$own -eq 0

clean:
	rm -rf $(BUILD)/*
