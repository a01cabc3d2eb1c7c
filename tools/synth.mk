# SYNTHESIS
BUILD_DIR ?= build
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_RTL ?= $(wildcard rtl/*.sv)
SYNTH_SDC ?= constraints/$(LEVEL)_func.sdc
SYNTH_KIT ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOME ?= /opt/orfs/flow
SYNTH_MACROS ?=

.PHONY: synth
synth: $(SYNTH_DIR)/tpf.v

$(SYNTH_DIR)/tpf.v: $(call stamp,rtl) $(call stamp,constraints) $(call stamp,synth_script)
	mkdir -p $(SYNTH_DIR)
	FLOW_HOME=$(FLOW_HOME) SYNTH_KIT=$(SYNTH_KIT) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_MACROS='$(SYNTH_MACROS)' gatesyn tools/synth.tcl $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
