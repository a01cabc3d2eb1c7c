# METAL-ONLY FIX OF REVISION B1
# The patch is what gatesyn's netlist of the changed RTL computes that tpf_b0's routed netlist does not. gatesyn
# maps it onto a Liberty of the spare cells alone, and laypnr rewires the spares in tpf_b0's final database and
# routes the touched nets. Each step saves its result, so a change to one script redoes only what follows it.
B1_BUILD ?= $(BUILD)/b1
B1_LAYOUT ?= $(B1_BUILD)/layout
B1_BASE ?= $(BUILD)/b0/layout
B1_KIT ?= $(BUILD)/kit
B1_THREADS ?= 8
B1_SPARE_CELLS = INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
  AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
B1_SPARE_FLOP = SDFHx1_ASAP7_75t_L
B1_LIBS = $(sort $(wildcard $(B1_KIT)/lib/NLDM/*_SS_*.lib*)) $(wildcard $(B1_KIT)/lib/NLDM/fake*.lib)
B1_SPARE_SOURCES = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(B1_KIT)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_*.lib*))

B1_RUN = ECO_START=$(B1_BASE)/final.odb ECO_BUILD=$(B1_LAYOUT) ECO_HOOKS=tools/eco_hooks.tcl PLATFORM_DIR=$(B1_KIT) \
  LEVEL_SETTINGS=flow/levels/tpf_b0.tcl LAYOUT_SDC=constraints/tpf_b0_func.sdc LAYOUT_SHIFT_SDC=constraints/tpf_b0_shift.sdc \
  laypnr -threads $(B1_THREADS) -no_splash -exit

define b1_stage
	@mkdir -p $(B1_LAYOUT)
	$(B1_RUN) -log $(B1_LAYOUT)/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $(B1_LAYOUT)/$(1).log; exit 1; }
	@grep -E '^(patch|route|cells|nets|final)' $(B1_LAYOUT)/$(1).log || true
endef

.PHONY: b1-eco
b1-eco: $(B1_LAYOUT)/final.gds

# PATCH
$(B1_LAYOUT)/patch.v: $(B1_BUILD)/synth/tpf.v $(B1_BASE)/final.odb $(call src,flow/eco_patch.py)
	@mkdir -p $(B1_LAYOUT)
	echo $(B1_LIBS) > $(B1_LAYOUT)/libraries.txt
	$(PYTHON) flow/eco_patch.py extract --base $(B1_BASE)/final.v --new $(B1_BUILD)/synth/tpf.v \
	  --liberty-list $(B1_LAYOUT)/libraries.txt --patch $@.part --record $(B1_LAYOUT)/record.json \
	  > $(B1_LAYOUT)/extract.log 2>&1 || { tail -20 $(B1_LAYOUT)/extract.log; exit 1; }
	@mv $@.part $@
	@cat $(B1_LAYOUT)/extract.log

$(B1_LAYOUT)/spare_cells.lib: $(call src,flow/spare_liberty.py) $(B1_KIT)/setRC.tcl
	@mkdir -p $(B1_LAYOUT)
	$(PYTHON) flow/spare_liberty.py $@ $(subst $(space),$(comma),$(strip $(B1_SPARE_CELLS))) $(B1_SPARE_SOURCES)

$(B1_LAYOUT)/mapped.v: $(B1_LAYOUT)/patch.v $(B1_LAYOUT)/spare_cells.lib
	gatesyn --top eco_patch --lib $(B1_LAYOUT)/spare_cells.lib -o $@ $< > $(B1_LAYOUT)/map.log 2>&1 \
	  || { tail -20 $(B1_LAYOUT)/map.log; exit 1; }
	@grep -E 'FLOW-040' $(B1_LAYOUT)/map.log || true

$(B1_LAYOUT)/edits.tcl: $(B1_LAYOUT)/mapped.v
	$(PYTHON) flow/eco_patch.py assign --record $(B1_LAYOUT)/record.json --mapped $< --base $(B1_BASE)/final.v \
	  --layout $(B1_BASE)/final.def --spare-flop $(B1_SPARE_FLOP) --edits $@.part --used $(B1_LAYOUT)/spares_used.txt
	@mv $@.part $@

# STAGES
$(B1_LAYOUT)/patch.odb: $(B1_LAYOUT)/edits.tcl $(call src,flow/b1_patch.tcl flow/eco.tcl flow/settings.tcl flow/levels/tpf_b0.tcl)
	$(call b1_stage,b1_patch)

$(B1_LAYOUT)/route.odb: $(B1_LAYOUT)/patch.odb $(call src,flow/b1_route.tcl)
	$(call b1_stage,b1_route)

$(B1_LAYOUT)/final.odb: $(B1_LAYOUT)/route.odb $(call src,flow/b1_finish.tcl)
	$(call b1_stage,b1_finish)
	cat $(B1_LAYOUT)/summary_*.txt > $(B1_LAYOUT)/summary.txt

$(B1_LAYOUT)/final.gds: $(B1_LAYOUT)/final.odb $(call src,flow/merge_gds.py)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(B1_LAYOUT)/final.def -rd out=$@ \
	  -rd platform=$(abspath $(B1_KIT)) -rd settings_file=flow/settings.tcl > $(B1_LAYOUT)/merge_gds.log 2>&1 \
	  || { tail -20 $(B1_LAYOUT)/merge_gds.log; exit 1; }
	@! grep -m 5 -E 'Macro not found|Invalid via' $(B1_LAYOUT)/merge_gds.log || { rm -f $@; exit 1; }

# OWN CHECKS ON THE FIX
# The fix's database comes from the stages above, never from the layout rules of layout.mk. The clock report and the
# equivalence check call those rules with the database and the netlist marked old, in a make call of their own,
# since a mark does not pass down to the make calls of own-checks. They take their paths from variables of their
# own, so that a make call for the level's layout folder does not hold two rules for one file.
#
# eqcheck gave no answer between the changed RTL and the fixed netlist, whose logic and names come from tpf_b0's
# synthesis (no relation between the registers, with either synthesis's stages as hints). The proof is therefore
# made in two steps: the changed RTL against its resynthesized netlist, and that netlist against the fixed one,
# in which the four spare flops that the fix used carry their registers' names.
B1_CHECK_LAYOUT ?= $(B1_LAYOUT)
B1_CHECK_SYNTH ?= $(B1_BUILD)/synth
B1_CHECK_RTL ?= $(B1_BUILD)/src/rtl/*.sv
B1_CHECK_KIT ?= $(B1_KIT)

.PHONY: b1-clock-report b1-equiv-final
b1-clock-report:
	@rm -f $(B1_CHECK_LAYOUT)/clock_report.log
	@$(MAKE) --no-print-directory clock-report LEVEL=tpf_b0 LAYOUT_BUILD=$(B1_CHECK_LAYOUT) \
	  PLATFORM_DIR=$(abspath $(B1_CHECK_KIT)) LAYOUT_SDC=constraints/tpf_b0_func.sdc \
	  LAYOUT_SHIFT_SDC=constraints/tpf_b0_shift.sdc LAYOUT_THREADS=$(B1_THREADS) -o $(B1_CHECK_LAYOUT)/final.odb

b1-equiv-final: B1_EQUIV_DIR = $(shell readlink -m $(B1_CHECK_LAYOUT))/equiv-netlist
b1-equiv-final:
	@$(MAKE) --no-print-directory equiv LEVEL=tpf_b0 SYNTH_DIR=$(B1_CHECK_SYNTH) SYNTH_KIT=$(abspath $(B1_CHECK_KIT)) \
	  SYNTH_RTL='$(B1_CHECK_RTL)' -o $(B1_CHECK_SYNTH)/tpf.v
	@rm -rf $(B1_EQUIV_DIR) && mkdir -p $(B1_EQUIV_DIR)/in
	@python3 tools/drop_outputs.py $(B1_CHECK_SYNTH)/tpf.v tpf $(B1_EQUIV_DIR)/in/gold.v scan_out
	@python3 tools/drop_outputs.py $(B1_CHECK_LAYOUT)/final.v tpf $(B1_EQUIV_DIR)/in/spares.v scan_out
	@python3 flow/spare_names.py $(B1_EQUIV_DIR)/in/spares.v $(B1_CHECK_LAYOUT)/spares_used.txt $(B1_CHECK_SYNTH)/tpf.v \
	  > $(B1_EQUIV_DIR)/in/net.v
	@cp $(shell readlink -m $(B1_CHECK_SYNTH))/equiv/in/ref.v.boxes $(B1_EQUIV_DIR)/in/
	@sed -e "s|@LIBERTY@|$(equiv_liberty)|" -e "s|@GOLDEN_X@|free|" -e "s|'in/ref.v', 'in/ref.v.boxes'|'in/gold.v', 'in/ref.v.boxes'|" \
	  -e "s|^coarse_cells: .*|coarse_cells: false|" -e "s|^hints: .*|hints: []|" tools/equiv.yaml.in > $(B1_EQUIV_DIR)/job.yaml
	@cd $(B1_EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -2 run.log; \
	  test $$status -eq 0 && echo "RTL to resynthesized netlist and fixed netlist to resynthesized netlist: both EQUIVALENT"; \
	  exit $$status
