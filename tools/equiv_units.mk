# UNIT PROOFS OF REVISION E
# Each unit that revision E's RTL patch changes is synthesized on its own from the level's copy and proved against
# the same unit of revision B1's RTL, registers free, so that a gated register meets the enabled one that it
# replaces. The whole design gave no answer in 20 minutes: 23 points in the quad intake's arithmetic, which the
# patch leaves alone, stayed open once the synthesis stages no longer described the golden RTL. A unit's new test
# enable input is tied low in the candidate, as scan_en is in functional mode. The other units must be unchanged,
# and the top may differ only by the tag unit's test enable. Only exit 0 passes.
E0_UNITS ?= tpf_regs tpf_stream_pred tpf_dup_filter tpf_stage_tags tpf_issue_queue
E0_UNIT_SRC ?= $(E0_SRC)
E0_UNIT_DIR ?= $(E0_BUILD)/equiv-units
E0_UNIT_THREADS ?= 4

unit_libraries = $(foreach lib,$(EQUIV_LIBS),$(shell readlink -m $(lib)))

.PHONY: e0-equiv-units
e0-equiv-units: EQUIV_LIBS = $(foreach lib,$(EQUIV_LIB_NAMES),$(B0_KIT)/lib/NLDM/$(lib))
e0-equiv-units:
	@test -d $(E0_UNIT_SRC)/rtl -a -d $(B1_SRC)/rtl || { echo "FAIL e0-equiv-units: no source copies, run make e0-src b1-src"; exit 1; }
	@status=0; for file in $(B1_SRC)/rtl/*.sv; do \
	  name=$$(basename $$file .sv); \
	  if [ $$name = tpf ]; then \
	    added=$$(diff $$file $(E0_UNIT_SRC)/rtl/tpf.sv | grep -c '^[<>]'); \
	    diff $$file $(E0_UNIT_SRC)/rtl/tpf.sv | grep -qx '> *\.test_en *(scan_en),' && [ $$added -eq 1 ] \
	      || { echo "FAIL e0-equiv-units: tpf.sv differs from revision B1's by more than the tag unit's test enable"; status=1; }; \
	  elif ! echo " $(E0_UNITS) " | grep -q " $$name "; then \
	    cmp -s $$file $(E0_UNIT_SRC)/rtl/$$name.sv || { echo "FAIL e0-equiv-units: $$name.sv changed but is not proved"; status=1; }; \
	  fi; \
	done; \
	for unit in $(E0_UNITS); do \
	  dir=$$(readlink -m $(E0_UNIT_DIR))/$$unit; rm -rf $$dir && mkdir -p $$dir/in; \
	  gatesyn --top $$unit $(addprefix --lib ,$(unit_libraries)) --dont-use 'SDF*' --dont-use 'DFFHQx4_*' --same-polarity \
	    --stages $$dir/in/stages -o $$dir/in/synth.v $(E0_UNIT_SRC)/rtl/*.sv > $$dir/synth.log 2>&1 \
	    || { echo "FAIL e0-equiv-units: $$unit does not synthesize, see $$dir/synth.log"; status=1; continue; }; \
	  gatesyn ref --top $$unit $(addprefix --lib ,$(unit_libraries)) --findings $$dir/in/findings.txt -o $$dir/in/ref.v \
	    $(B1_SRC)/rtl/*.sv > $$dir/ref.log 2>&1 \
	    || { echo "FAIL e0-equiv-units: no reference of $$unit, see $$dir/ref.log"; status=1; continue; }; \
	  if grep -q '^ *input test_en;' $$dir/in/synth.v && ! grep -q '^ *input test_en;' $$dir/in/ref.v; then \
	    python3 flow/tie_input.py $$dir/in/synth.v $$unit test_en 0 $$dir/in/net.v || { status=1; continue; }; \
	  else cp $$dir/in/synth.v $$dir/in/net.v; fi; \
	  golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $$dir/in/findings.txt && golden_x=dont_care; \
	  constants="{}"; grep -q '^ *input test_en;' $$dir/in/ref.v && constants="{test_en: 0}"; \
	  sed -e "s|@TOP@|$$unit|g" -e "s|@LIBERTY@|$(equiv_liberty)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|^constants: .*|constants: $$constants|" \
	    -e "s|^threads: .*|threads: $(E0_UNIT_THREADS)|" tools/equiv_unit.yaml.in > $$dir/job.yaml; \
	  start=$$(date +%s); (cd $$dir && eqcheck --config job.yaml > run.log 2>&1); result=$$?; \
	  verdict=$$(grep -o 'Verdict: [A-Z-]*' $$dir/run.log | tail -1); \
	  if [ $$result -eq 0 ]; then echo "unit $$unit: $$verdict, $$(( $$(date +%s) - start )) s"; \
	  else echo "unit $$unit: $${verdict:-no verdict} (exit $$result), see $$dir/run.log"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS e0-equiv-units: $(words $(E0_UNITS)) units of $(E0_UNIT_SRC) equivalent to revision B1's"; \
	else echo "FAIL e0-equiv-units: NOT-EQUIVALENT or undecided"; fi; exit $$status
