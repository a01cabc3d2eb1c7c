# OWN CHECKS
OWN_BUILD    ?= build/ownchecks
SCAN_NETLIST ?= build/layout/place.v
SCAN_CHAINS  ?= build/layout/scan_chains.txt
SCAN_SEED    ?= 1
SCAN_THREADS ?= 4
SLVT_INPUT   ?= $(SCAN_NETLIST)
CELL_MODELS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS ?= $(sort $(wildcard tb/macros/*.v))
OWN_CHECK_LIST ?= scan-sim slvt-share xcheck clock-report

.PHONY: scan-sim slvt-share own-checks xcheck-netlist own-checks-eco

# SCAN SHIFT
# The kit ships simulation models of its RVT cells only. Every Vt has the same function, so a copy of the netlist
# names the RVT twin of each LVT and SLVT cell, and the models are read where they are installed.
scan-sim:
	@mkdir -p $(OWN_BUILD)/scan
	@test -s $(SCAN_NETLIST) || { echo "FAIL scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "FAIL scan-sim: no chain list $(SCAN_CHAINS)"; exit 1; }
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SCAN_NETLIST) > $(OWN_BUILD)/scan/netlist.v
	@printf '%s\n' $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODELS)/empty.v \
	  $(MACRO_MODELS) $(OWN_BUILD)/scan/netlist.v signoff/own/scan_shift_tb.sv > $(OWN_BUILD)/scan/files.f
	@poppy sim -f $(OWN_BUILD)/scan/files.f --top scan_shift_tb -nospecify --threads $(SCAN_THREADS) \
	  --seed $(SCAN_SEED) +seed=$(SCAN_SEED) +chains=$(SCAN_CHAINS) > $(OWN_BUILD)/scan/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(OWN_BUILD)/scan/run.log)" = "SCAN PASS" ]; then \
	    echo "PASS scan-sim: $$(grep -E '^[0-9]+ chains' $(OWN_BUILD)/scan/run.log) in $(SCAN_NETLIST)"; \
	  else \
	    grep -E 'wrong|error|Error' $(OWN_BUILD)/scan/run.log | head -8; \
	    echo "FAIL scan-sim: exit $$status, $$(grep -c 'bits wrong' $(OWN_BUILD)/scan/run.log) chains wrong" \
	      "in $(SCAN_NETLIST) ($(OWN_BUILD)/scan/run.log)"; \
	    exit 1; \
	  fi

# SLVT SHARE
slvt-share:
	@python3 signoff/own/slvt_share.py $(SLVT_INPUT)

# ALL
# Each check prints one PASS or FAIL line, and the target fails when any of them fails or cannot run.
own-checks:
	@mkdir -p $(OWN_BUILD)
	@status=0; \
	for check in $(OWN_CHECK_LIST); do \
	  if ! $(MAKE) --no-print-directory -n $$check > /dev/null 2>&1; then \
	    echo "FAIL $$check: no such target"; status=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  $(MAKE) -s --no-print-directory $$check > $(OWN_BUILD)/$$check.log 2>&1; result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  case $$check in \
	    scan-sim|slvt-share|banned-cells|macro-places|spare-report|spare-use|floorplan-rules) line=$$(grep -E "^(PASS|FAIL) $$check: " $(OWN_BUILD)/$$check.log | tail -n 1) ;; \
	    xcheck) cycles=$$(grep -s '^FIGURE cycles' $(SIM_BUILD)/xcheck/run.log | cut -d' ' -f3); \
	      line="$$check: four-state run of $${cycles:-no} cycles, $$(grep -s . $(SIM_BUILD)/xcheck/run.log | tail -n 1)" ;; \
	    xcheck-netlist) cycles=$$(grep -s '^FIGURE cycles' $(OWN_BUILD)/xcheck/run.log | cut -d' ' -f3); \
	      line="$$check: four-state run of $${cycles:-no} cycles on $(XCHECK_NETLIST), $$(grep -s . $(OWN_BUILD)/xcheck/run.log | tail -n 1)" ;; \
	    *) line="$$check: $$(grep -v -e '^make' -e '^$$' $(OWN_BUILD)/$$check.log | tail -n 1)" ;; \
	  esac; \
	  line="$${line#PASS }"; line="$${line#FAIL }"; \
	  if [ $$result -eq 0 ] && [ -n "$$line" ]; then \
	    echo "PASS $$line, $$seconds s"; \
	  else \
	    echo "FAIL $${line:-$$check: no result}, $$seconds s ($(OWN_BUILD)/$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# FOUR-STATE RESET RUN ON A NETLIST
# The bench's xcheck run, on a routed netlist with the kit's RVT cell models in place of the RTL.
XCHECK_NETLIST ?= $(SCAN_NETLIST)

xcheck-netlist:
	@mkdir -p $(OWN_BUILD)/xcheck
	@test -s $(XCHECK_NETLIST) || { echo "FAIL xcheck-netlist: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(XCHECK_NETLIST) > $(OWN_BUILD)/xcheck/netlist.v
	@printf '%s\n' $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODELS)/empty.v \
	  $(MACRO_MODELS) $(OWN_BUILD)/xcheck/netlist.v $(SIM_BENCH) > $(OWN_BUILD)/xcheck/files.f
	@poppy sim -f $(OWN_BUILD)/xcheck/files.f --top tpf_tb --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) \
	  --seed $(SIM_SEED) +test=xcheck +period_ns=$(SIM_PERIOD) > $(OWN_BUILD)/xcheck/run.log 2>&1 \
	  || { tail -20 $(OWN_BUILD)/xcheck/run.log; exit 1; }
	@grep -v '^- ' $(OWN_BUILD)/xcheck/run.log | tail -n 1 | grep -qx 'BENCH PASS' || { tail -20 $(OWN_BUILD)/xcheck/run.log; exit 1; }

# ECO LAYOUT
# The same checks on the ECO netlist and layout with the revised kit, with the four-state run on the ECO netlist and
# the count of banned cells.
OWN_ECO_CHECKS ?= scan-sim slvt-share xcheck-netlist eco-clock-report banned-cells

own-checks-eco: $(ECO_BUILD)/final.odb $(ECO_BUILD)/scan_chains.txt
	@$(MAKE) --no-print-directory own-checks OWN_BUILD=$(OWN_BUILD)/eco OWN_CHECK_LIST="$(OWN_ECO_CHECKS)" \
	  SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt CELL_MODELS=$(ECO_KIT)/verilog/stdcell \
	  BANNED_NETLIST=$(ECO_BUILD)/final.v
