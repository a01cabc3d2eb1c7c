# LAYOUT
# The stages are OpenROAD scripts in flow/; laypnr runs them, openroad draws the pictures and KLayout merges the GDS.
LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_BUILD ?= build/layout
LAYOUT_NETLIST ?= build/synth/tpf.v
LAYOUT_SDC ?= constraints/tpf_func.sdc
PYTHON ?= python3
KLAYOUT ?= klayout
PICTURE_TOOL ?= openroad

LAYOUT_HOOKS ?= tools/layout_hooks.tcl
export PLATFORM_DIR LAYOUT_BUILD LAYOUT_NETLIST LAYOUT_SDC LAYOUT_HOOKS
export FLOW_DIR = flow

LAYOUT_SCRIPTS = flow/settings.tcl flow/libraries.tcl flow/checks.tcl
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit

# A stage fails on its own errors, and on any constraint that names nothing or does nothing.
define layout_stage
	@mkdir -p $(LAYOUT_BUILD)
	$(LAYOUT_RUN) -log $(LAYOUT_BUILD)/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $(LAYOUT_BUILD)/$(1).log; exit 1; }
	@! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|no library cell)' $(LAYOUT_BUILD)/$(1).log
	@grep -E 'LPN-0001|^outline|^channel|^scan|^macros|^supplies' $(LAYOUT_BUILD)/$(1).log || true
endef

.PHONY: floorplan pdn scan place place-report cts route finish check-floorplan

floorplan: $(LAYOUT_BUILD)/floorplan.odb
pdn: $(LAYOUT_BUILD)/pdn.odb
scan: $(LAYOUT_BUILD)/scan.odb
place: $(LAYOUT_BUILD)/place.odb $(LAYOUT_BUILD)/place.png
place-report: $(LAYOUT_BUILD)/place_report.log
cts: $(LAYOUT_BUILD)/cts.odb
route: $(LAYOUT_BUILD)/route.odb
finish: $(LAYOUT_BUILD)/final.gds

# STAGES
$(LAYOUT_BUILD)/floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/floorplan.tcl $(LAYOUT_SCRIPTS)
	$(call layout_stage,floorplan)

$(LAYOUT_BUILD)/pdn.odb: $(LAYOUT_BUILD)/floorplan.odb flow/pdn.tcl
	$(call layout_stage,pdn)

$(LAYOUT_BUILD)/scan.odb: $(LAYOUT_BUILD)/pdn.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap)

$(LAYOUT_BUILD)/place.odb: $(LAYOUT_BUILD)/scan.odb flow/place.tcl flow/scan_stitch.tcl
	$(call layout_stage,place)

$(LAYOUT_BUILD)/place_report.log: $(LAYOUT_BUILD)/place.odb flow/report_place.tcl
	$(LAYOUT_RUN) -log $@ flow/report_place.tcl > /dev/null
	@grep -E '^worst slack|^tns|endpoints|^Design area|^instances' $@

$(LAYOUT_BUILD)/cts.odb: $(LAYOUT_BUILD)/place.odb flow/cts.tcl
	$(call layout_stage,cts)

$(LAYOUT_BUILD)/route.odb: $(LAYOUT_BUILD)/cts.odb flow/route.tcl
	$(call layout_stage,route)

$(LAYOUT_BUILD)/final.odb: $(LAYOUT_BUILD)/route.odb flow/finish.tcl
	$(call layout_stage,finish)

$(LAYOUT_BUILD)/final.gds: $(LAYOUT_BUILD)/final.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(LAYOUT_BUILD)/final.def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd settings_file=flow/settings.tcl > $(LAYOUT_BUILD)/merge_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/merge_gds.log; exit 1; }

# PICTURES
$(LAYOUT_BUILD)/%.png: $(LAYOUT_BUILD)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_BUILD)/$*_picture.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$*_picture.log; exit 1; }
	@test -s $@

# FLOORPLAN RULES
check-floorplan: $(LAYOUT_BUILD)/place.odb
	$(PYTHON) flow/check_floorplan.py --def $(LAYOUT_BUILD)/place.def --settings flow/settings.tcl \
	  --chains $(LAYOUT_BUILD)/scan_chains.txt
