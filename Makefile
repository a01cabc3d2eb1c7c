# Guillemot-TPF block build.
# Tool commands live in tools/*.mk; everything else here is tool-neutral.

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8
SIGNOFF_CFG := signoff/tpf.toml

.PHONY: all rtl bench xcheck model synth floorplan place cts route finish views \
        equiv check-floorplan early early-tpf early-eco ci signoff clean

all: finish

include mk/stamps.mk
include $(sort $(wildcard tools/*.mk))
include $(filter-out mk/stamps.mk,$(sort $(wildcard mk/*.mk)))

# SIGN-OFF GROUPS
bench-signoff:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

# EARLY SIGN-OFF
# Constraints and taps of every level before routing, each level in a folder of its own, since a run empties its
# folder. tpf is judged on its placed DEF. CI places no other level, so each of those is judged on the netlist under
# [files] synth in its configuration, signoff/tpf_LEVEL.toml, which its target LEVEL-synth builds. Every level runs,
# and any one failing fails the target.
EARLY_LEVELS ?= tpf eco 1ghz b0 b1 c0 d0 e0

early:
	@status=0; \
	for level in $(EARLY_LEVELS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory early-$$level || status=1; \
	  echo "early $$level: $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# Arguments: level, configuration, DEF or netlist. SIGNOFF PARTIAL is the best verdict that an early run gives.
define early_run
signoff run $(2) --early $(3) --out $(BUILD)/signoff/early-$(1) -j $(THREADS)
@grep -q '"verdict": "PARTIAL"' $(BUILD)/signoff/early-$(1)/report.json \
  || { echo "FAIL early $(1): the run did not end in SIGNOFF PARTIAL"; exit 1; }
endef

synth_netlist = $(shell awk -F '"' '$$1 ~ /^synth *= *$$/ { print $$2 }' $(1))

early-tpf: place
	$(call early_run,tpf,$(SIGNOFF_CFG),$(BUILD)/layout/place.def)

# tpf_eco reads tpf's netlist, with the cells that the revised kit dropped as extra Liberty.
early-eco: synth $(ECO_BUILD)/dropped_liberty.log
	$(call early_run,eco,$(ECO_SIGNOFF_CFG),$(call synth_netlist,$(ECO_SIGNOFF_CFG)))

early-%: %-synth
	$(call early_run,$*,signoff/tpf_$*.toml,$(call synth_netlist,signoff/tpf_$*.toml))

# The sign-off command and our own checks run on the frozen block, on its kit-update ECO, on the 1 GHz speed grade,
# on revision B's base layers and metal fix, and on revisions C, D and E. Every step runs, and any one failing fails
# the target. SIGNOFF_FLAGS=--release applies the release bars; G1_, B0_, B1_, C0_, D0_ and E0_SIGNOFF_FLAGS give a
# level its own.
SIGNOFF_FLAGS ?=
G1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
B0_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
B1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
C0_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
D0_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
E0_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO_SIGNOFF_CFG := signoff/tpf_eco.toml

signoff: finish views eco eco-views 1ghz-finish 1ghz-views b0-finish b0-views b1-eco b1-views c0-finish c0-views \
         d0-finish d0-views e0-finish e0-views
	@status=0; \
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_NETLIST=$(BUILD)/layout/final.v || status=1; \
	python3 flow/eco_frozen_list.py --check $(BUILD)/eco/split_fanout.txt $(ECO_SIGNOFF_CFG) || status=1; \
	signoff run $(ECO_SIGNOFF_CFG) $(SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	$(MAKE) --no-print-directory kit-compare || status=1; \
	$(MAKE) --no-print-directory equiv-eco > $(BUILD)/eco/equiv.log 2>&1 \
	  && echo "PASS equiv-eco: ECO netlist equivalent to the RTL" \
	  || { tail -20 $(BUILD)/eco/equiv.log; echo "FAIL equiv-eco: see $(BUILD)/eco/equiv.log"; status=1; }; \
	signoff run $(G1_SIGNOFF_CFG) $(G1_SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory 1ghz-own-checks || status=1; \
	signoff run $(B0_SIGNOFF_CFG) $(B0_SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory b0-own-checks || status=1; \
	signoff run $(B1_SIGNOFF_CFG) $(B1_SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory b1-own-checks || status=1; \
	signoff run $(C0_SIGNOFF_CFG) $(C0_SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory c0-own-checks || status=1; \
	signoff run $(D0_SIGNOFF_CFG) $(D0_SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory d0-own-checks || status=1; \
	signoff run $(E0_SIGNOFF_CFG) $(E0_SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory e0-own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
