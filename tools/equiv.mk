# EQUIVALENCE
# The same defaults as synth.mk, which is read after this file.
BUILD_DIR ?= build
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_RTL ?= $(wildcard rtl/*.sv)

# The checker refuses paths through links and inputs in its own folder, so every run works in a resolved folder
# with its inputs in in/ below it.
LIB_DIR ?= $(SYNTH_KIT)/lib/NLDM
EQUIV_LIBS ?= $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(or $(SYNTH_MACROS),fakeram_256x128 fakeram7_64x28 fakeregfile_128x64),$(LIB_DIR)/$(macro).lib)

empty :=
space := $(empty) $(empty)
comma := ,
equiv_liberty = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(shell readlink -m $(lib))')))

# Arguments: work folder, netlist. Scan outputs are taken off the reference and off a copy of the netlist, and an
# x that the findings name in the RTL may take any value.
define run_equiv
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top tpf $(addprefix --lib ,$(foreach lib,$(EQUIV_LIBS),$(shell readlink -m $(lib)))) --remove-port scan_out \
  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(SYNTH_RTL) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
python3 tools/drop_outputs.py $(2) tpf $(1)/in/net.v scan_out
cp -r $(SYNTH_DIR)/stages $(1)/in/stages
golden_x=free; \
grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt && golden_x=dont_care; \
sed -e "s|@LIBERTY@|$(equiv_liberty)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/equiv.yaml.in > $(1)/job.yaml
cd $(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

.PHONY: equiv equiv-place equiv-final
equiv: $(SYNTH_DIR)/tpf.v
	$(call run_equiv,$(shell readlink -m $(SYNTH_DIR))/equiv,$(SYNTH_DIR)/tpf.v)

equiv-place: $(BUILD_DIR)/layout/place.v $(SYNTH_DIR)/tpf.v
	$(call run_equiv,$(shell readlink -m $(BUILD_DIR))/layout/equiv,$(BUILD_DIR)/layout/place.v)

equiv-final: $(LAYOUT_BUILD)/final.odb $(SYNTH_DIR)/tpf.v
	$(call run_equiv,$(shell readlink -m $(LAYOUT_BUILD))/equiv-final,$(LAYOUT_BUILD)/final.v)

# The ECO netlist is proved against the frozen RTL with the revised kit's Liberty. The checker refuses links, and
# the revised kit links its unchanged files to the installed ones, so each file is resolved first.
EQUIV_LIB_NAMES := $(notdir $(EQUIV_LIBS))

.PHONY: equiv-eco
equiv-eco: EQUIV_LIBS = $(foreach lib,$(EQUIV_LIB_NAMES),$(shell readlink -m $(ECO_KIT)/lib/NLDM/$(lib)))
equiv-eco: $(ECO_BUILD)/final.odb $(SYNTH_DIR)/tpf.v
	$(call run_equiv,$(shell readlink -m $(ECO_BUILD))/equiv,$(ECO_BUILD)/final.v)
