# KIT-UPDATE ECO
# The ECO stages are in tools/eco.mk. These rules give sign-off and the own checks what the stages leave out.
eco: $(ECO_BUILD)/dropped_liberty.log $(ECO_BUILD)/scan_chains.txt

# Sign-off reads the cells that the revised kit dropped as extra Liberty, so that it can compare the logic of the
# frozen database, which still holds them, with the ECO netlist.
$(ECO_BUILD)/dropped_liberty.log: $(ECO_KIT)/setRC.tcl $(call src,flow/eco_liberty.py)
	@mkdir -p $(ECO_BUILD)
	python3 flow/eco_liberty.py --installed $(FLOW_HOME)/platforms/asap7/lib/NLDM --revised $(ECO_KIT)/lib/NLDM \
	  --out $(ECO_BUILD)/dropped_liberty > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@tail -n 1 $@

# The ECO keeps the order of every scan chain.
$(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/final.odb
	cp $(dir $(ECO_START))scan_chains.txt $@

# ECO VIEWS
# The hand-off views of the ECO level, written by the views rule of the frozen level on the ECO database with the
# revised kit. -o keeps the sub-make from remaking the ECO database with the frozen level's stages.
ECO_VIEWS_BUILD ?= $(BUILD)/views-eco

.PHONY: eco-views eco-views-commit
eco-views: $(ECO_BUILD)/final.gds
	@$(MAKE) --no-print-directory views LAYOUT_BUILD=$(ECO_BUILD) VIEWS_BUILD=$(ECO_VIEWS_BUILD) \
	  PLATFORM_DIR=$(abspath $(ECO_KIT)) ECO_BUILD=$(ECO_BUILD)/none -o $(ECO_BUILD)/final.gds

eco-views-commit: eco-views
	@mkdir -p views/eco
	cp $(addprefix $(ECO_VIEWS_BUILD)/,$(VIEWS_COMMITTED)) views/eco/

# FROZEN EXCEPTIONS
# Registers and macros behind the rebuilt gates, for the except list of the ECO configuration's [frozen] table.
.PHONY: eco-frozen-list
eco-frozen-list: $(ECO_BUILD)/final.odb
	python3 flow/eco_frozen_list.py $(ECO_BUILD)/split_fanout.txt $(ECO_SIGNOFF_CFG)
