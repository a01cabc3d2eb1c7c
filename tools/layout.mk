# LAYOUT
# The stages are OpenROAD scripts in flow/; laypnr runs them, openroad draws the pictures and KLayout merges the GDS.
LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_BUILD ?= build/layout
VIEWS_BUILD ?= build/views
LAYOUT_NETLIST ?= build/synth/tpf.v
LAYOUT_SDC ?= constraints/$(LEVEL)_func.sdc
LAYOUT_SHIFT_SDC ?= constraints/$(LEVEL)_shift.sdc
PYTHON ?= python3
KLAYOUT ?= klayout
PICTURE_TOOL ?= openroad

LAYOUT_HOOKS ?= tools/layout_hooks.tcl
PIN_SOURCE ?=
PIN_VALUES ?=
PIN_OPTIONS ?=
FINISH_FROM ?=
ECO_FROM ?=
export PLATFORM_DIR LAYOUT_BUILD VIEWS_BUILD LAYOUT_NETLIST LAYOUT_SDC LAYOUT_SHIFT_SDC LAYOUT_HOOKS PIN_SOURCE LEVEL_SETTINGS \
  FINISH_FROM ECO_FROM
export FLOW_DIR = flow

LAYOUT_SCRIPTS = flow/settings.tcl flow/libraries.tcl flow/checks.tcl $(LEVEL_SETTINGS) $(wildcard flow/levels/$(LEVEL)_macros.tcl flow/levels/$(LEVEL)_pins.tcl)
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit

# A stage fails on its own errors, and on any constraint that names nothing or does nothing.
define layout_stage
	@mkdir -p $(LAYOUT_BUILD)
	$(LAYOUT_RUN) -log $(LAYOUT_BUILD)/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $(LAYOUT_BUILD)/$(1).log; exit 1; }
	@! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|no library cell)' $(LAYOUT_BUILD)/$(1).log
	@grep -E 'LPN-0001|^outline|^channel|^scan|^macros|^supplies' $(LAYOUT_BUILD)/$(1).log || true
endef

.PHONY: floorplan pdn scan place place-report cts route finish check-floorplan clock-report views

floorplan: $(LAYOUT_BUILD)/floorplan.odb
pdn: $(LAYOUT_BUILD)/pdn.odb
scan: $(LAYOUT_BUILD)/scan.odb
place: $(LAYOUT_BUILD)/place.odb $(LAYOUT_BUILD)/place.png
place-report: $(LAYOUT_BUILD)/place_report.log
cts: $(LAYOUT_BUILD)/cts.odb
route: $(LAYOUT_BUILD)/route.odb
finish: $(LAYOUT_BUILD)/final.gds $(LAYOUT_BUILD)/final.png
clock-report: $(LAYOUT_BUILD)/clock_report.log
views: $(VIEWS_BUILD)/tpf.lef

# STAGES
$(LAYOUT_BUILD)/floorplan.odb: $(LAYOUT_NETLIST) $(call src,$(LEVEL_SDC) flow/floorplan.tcl $(LAYOUT_SCRIPTS))
	$(call layout_stage,floorplan)

$(LAYOUT_BUILD)/pdn.odb: $(LAYOUT_BUILD)/floorplan.odb $(call src,flow/pdn.tcl)
	$(call layout_stage,pdn)

$(LAYOUT_BUILD)/scan.odb: $(LAYOUT_BUILD)/pdn.odb $(call src,flow/scan_swap.tcl)
	$(call layout_stage,scan_swap)

$(LAYOUT_BUILD)/place.odb: $(LAYOUT_BUILD)/scan.odb $(if $(PIN_SOURCE),$(LAYOUT_BUILD)/pins.tcl) \
                           $(call src,flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl)
	$(call layout_stage,place)

$(LAYOUT_BUILD)/pins.tcl: $(PIN_SOURCE) $(call src,flow/pins_from_def.py $(PIN_VALUES))
	@mkdir -p $(LAYOUT_BUILD)
	$(PYTHON) flow/pins_from_def.py $(PIN_SOURCE) $(addprefix --values ,$(PIN_VALUES)) $(PIN_OPTIONS) > $@.part && mv $@.part $@

$(LAYOUT_BUILD)/place_report.log: $(LAYOUT_BUILD)/place.odb $(call src,flow/report_place.tcl)
	$(LAYOUT_RUN) -log $@ flow/report_place.tcl > /dev/null
	@grep -E '^worst slack|^tns|^placement gate|endpoints|^Design area|^instances' $@

$(LAYOUT_BUILD)/cts.odb: $(LAYOUT_BUILD)/place.odb $(call src,flow/cts.tcl flow/modes.tcl $(LAYOUT_SHIFT_SDC))
	$(call layout_stage,cts)

$(LAYOUT_BUILD)/route.odb: $(LAYOUT_BUILD)/cts.odb $(call src,flow/route.tcl flow/modes.tcl)
	$(call layout_stage,route)
	@grep -E '^global route|^worst slack|^tns|GRT-9038|violations are left' $(LAYOUT_BUILD)/route.log

# A level that sets FINISH_FROM=eco repairs the last violations of the routed database in a stage of its own. One
# that also sets ECO_FROM=size downsizes the routed database first.
$(LAYOUT_BUILD)/eco.odb: $(LAYOUT_BUILD)/$(or $(ECO_FROM),route).odb $(call src,flow/route_eco.tcl flow/modes.tcl)
	$(call layout_stage,route_eco)
	@grep -E '^eco' $(LAYOUT_BUILD)/route_eco.log

$(LAYOUT_BUILD)/size.odb: $(LAYOUT_BUILD)/route.odb $(call src,flow/size_down.tcl flow/modes.tcl)
	$(call layout_stage,size_down)
	@grep -E '^size' $(LAYOUT_BUILD)/size_down.log

$(LAYOUT_BUILD)/final.odb: $(LAYOUT_BUILD)/$(or $(FINISH_FROM),route).odb $(call src,flow/finish.tcl flow/modes.tcl)
	$(call layout_stage,finish)
	@grep -E '^worst slack|^tns' $(LAYOUT_BUILD)/finish.log

$(LAYOUT_BUILD)/final.gds: $(LAYOUT_BUILD)/final.odb $(call src,flow/merge_gds.py)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(LAYOUT_BUILD)/final.def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd settings_file=flow/settings.tcl -rd level_file=$(LEVEL_SETTINGS) > $(LAYOUT_BUILD)/merge_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/merge_gds.log; exit 1; }

# CLOCK TREES
# Insertion delay, skew and tree slew of both clocks on the routed layout, in each mode at each corner.
CLOCK_CORNERS ?= slow typical fast
CLOCK_MODES ?= $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC)

$(LAYOUT_BUILD)/clock_report.log: $(LAYOUT_BUILD)/final.odb $(call src,flow/clock_report.tcl $(LEVEL_SDC))
	@rm -f $@ $@.part; status=0; \
	for corner in $(CLOCK_CORNERS); do for sdc in $(CLOCK_MODES); do \
	  log=$(LAYOUT_BUILD)/clock_$${corner}_$$(basename $$sdc .sdc).log; \
	  CLOCK_CORNER=$$corner CLOCK_SDC=$$sdc $(LAYOUT_RUN) -log $$log flow/clock_report.tcl > /dev/null || status=1; \
	  grep -q ' apb_pclk: .* tree pins' $$log || status=1; \
	  grep -E ' (core_clk|apb_pclk): |^FAIL|Error' $$log >> $@.part; \
	done; done; cat $@.part; \
	if [ $$status -eq 0 ]; then mv $@.part $@; else rm -f $@.part; echo "clock limits missed or not measured"; exit 1; fi

# HAND-OFF VIEWS
# Each corner's timing view comes from a session that has only that corner loaded, and each mode's constraints
# from a session of their own.
VIEW_CORNERS ?= slow typical fast
VIEW_MODES ?= $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC)

$(VIEWS_BUILD)/tpf.lef: $(LAYOUT_BUILD)/final.gds $(call src,flow/views.tcl $(LEVEL_SDC))
	@mkdir -p $(VIEWS_BUILD)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(LAYOUT_RUN) -log $(VIEWS_BUILD)/views_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -20 $(VIEWS_BUILD)/views_$$corner.log; exit 1; }; \
	done
	for sdc in $(VIEW_MODES); do \
	  log=$(VIEWS_BUILD)/views_$$(basename $$sdc .sdc).log; \
	  VIEW_CORNER=slow VIEW_SDC=$$sdc $(LAYOUT_RUN) -log $$log flow/views.tcl > /dev/null || { tail -20 $$log; exit 1; }; \
	done
	cp $(LAYOUT_BUILD)/final.gds $(VIEWS_BUILD)/tpf.gds

# PICTURES
$(LAYOUT_BUILD)/final.png: PICTURE_WIDTH = 600
$(LAYOUT_BUILD)/%.png: $(LAYOUT_BUILD)/%.odb $(call src,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* PICTURE_WIDTH=$(or $(PICTURE_WIDTH),1200) $(PICTURE_TOOL) -no_init \
	  -no_splash -exit flow/picture.tcl > $(LAYOUT_BUILD)/$*_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$*_picture.log; exit 1; }
	@test -s $@

# FLOORPLAN RULES
check-floorplan: $(LAYOUT_BUILD)/place.odb
	$(PYTHON) flow/check_floorplan.py --def $(LAYOUT_BUILD)/place.def --settings flow/settings.tcl \
	  --chains $(LAYOUT_BUILD)/scan_chains.txt

# PLACEMENT CONGESTION
# A global route of the placed design, before the tree, with a map of its guides' demand over the tracks.
place-congestion: $(LAYOUT_BUILD)/place.odb $(call src,flow/place_congestion.tcl flow/congestion_map.py)
	$(LAYOUT_RUN) -log $(LAYOUT_BUILD)/place_congestion.log flow/place_congestion.tcl > /dev/null \
	  || { tail -20 $(LAYOUT_BUILD)/place_congestion.log; exit 1; }
	@grep -E 'GRT-9038|GRT-9011|^Total|^worst slack' $(LAYOUT_BUILD)/place_congestion.log
	$(PYTHON) flow/congestion_map.py $(LAYOUT_BUILD)/place_guides.txt $(LAYOUT_BUILD)/place.def \
	  --png $(LAYOUT_BUILD)/place_congestion.png
	$(PYTHON) flow/region_density.py $(LAYOUT_BUILD)/place.def --platform $(PLATFORM_DIR)
