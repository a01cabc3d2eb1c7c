# REVISED KIT
# build/kit has the folders and file names of the installed platform, so PLATFORM_DIR=build/kit serves every
# layout script as it is. The Liberty files that lost cells (lib/NLDM/*.lib and *.lib.gz), setRC.tcl and
# rcx_patterns.rules are real files there. Every other file, the technology and cell LEFs included, is a link to
# the installed one.
KIT_SOURCE     ?= $(FLOW_HOME)/platforms/asap7
KIT_BUILD      ?= $(BUILD)/kit
KIT_TEST_BUILD ?= $(BUILD)/kit-test
KIT_THREADS    ?= 4
BANNED_NETLIST ?= $(BUILD)/eco/final.v

.PHONY: kit kit-compare kit-compare-test banned-cells

kit: $(KIT_BUILD)/setRC.tcl

$(KIT_BUILD)/setRC.tcl: $(call src,flow/revise_kit.py)
	python3 flow/revise_kit.py --source $(KIT_SOURCE) --out $(KIT_BUILD) --threads $(KIT_THREADS)

# OWN CHECKS
kit-compare: $(KIT_BUILD)/setRC.tcl
	@python3 signoff/own/kit_compare.py --installed $(KIT_SOURCE) --revised $(KIT_BUILD) --threads $(KIT_THREADS)

banned-cells:
	@python3 signoff/own/banned_cells.py $(BANNED_NETLIST)

# The compare check must fail on a kit with one cell too many removed, on a 1.16 ratio and on a cut Liberty file.
kit-compare-test:
	@python3 tests/kit_compare_test.py --source $(KIT_SOURCE) --out $(KIT_TEST_BUILD)
