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
