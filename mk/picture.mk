# PLACEMENT PICTURE
# Cells, macros and signal pins of the final layout, without wires, for the README.
PICTURE_CELLS_WIDTH ?= 700

.PHONY: picture
picture: $(LAYOUT_BUILD)/final_cells.png

$(LAYOUT_BUILD)/final_cells.png: $(LAYOUT_BUILD)/final.odb $(call src,flow/floorplan_picture.py flow/settings.tcl $(LEVEL_SETTINGS))
	$(KLAYOUT) -zz -r flow/floorplan_picture.py -rd def_file=$(LAYOUT_BUILD)/final.def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd settings_file=flow/settings.tcl -rd level_file=$(LEVEL_SETTINGS) -rd width=$(PICTURE_CELLS_WIDTH) \
	  > $(LAYOUT_BUILD)/final_cells.log 2>&1 || { grep -v 'No mapping' $(LAYOUT_BUILD)/final_cells.log | tail -20; exit 1; }
	@grep '^wrote' $(LAYOUT_BUILD)/final_cells.log
