# Landing checks. The revised kit is derived first; then the function checks of the five benches run side by side,
# four threads each, and the other steps one after another. Each step logs to build/ci/.

CI_PARALLEL ?= function function-1ghz function-b1 function-d0 function-e0
CI_STEPS ?= kit place equiv e0-against-b1 early floorplan
CI_PARALLEL_THREADS ?= 4

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; pids=""; \
	$(MAKE) --no-print-directory kit > $(BUILD)/ci/kit-build.log 2>&1 || { tail -20 $(BUILD)/ci/kit-build.log; exit 1; }; \
	for step in $(CI_PARALLEL); do \
	  ( start=$$(date +%s); \
	    $(MAKE) --no-print-directory ci-$$step THREADS=$(CI_PARALLEL_THREADS) > $(BUILD)/ci/$$step.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(BUILD)/ci/$$step.status ) & \
	  pids="$$pids $$!"; \
	done; \
	wait $$pids; \
	for step in $(CI_PARALLEL); do \
	  read result seconds < $(BUILD)/ci/$$step.status || { result=1; seconds=0; }; \
	  if [ "$$result" = 0 ]; then \
	    echo "PASS $$step ($$seconds s, side by side)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step ($$seconds s, side by side)"; tail -40 $(BUILD)/ci/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -40 $(BUILD)/ci/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: bench-signoff
ci-function-1ghz: 1ghz-bench-signoff
ci-function-b1: b1-bench-signoff
ci-function-d0: d0-bench-signoff
ci-function-e0: e0-bench-signoff
ci-kit: kit-compare-test
ci-place: place
ci-equiv: equiv-place
ci-e0-against-b1:
	@$(MAKE) --no-print-directory e0-src b1-src
	@$(MAKE) --no-print-directory e0-equiv-units
	@$(MAKE) --no-print-directory e0-lockstep
ci-early: early
ci-floorplan: check-floorplan
