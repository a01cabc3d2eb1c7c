# Landing checks, in the order that CI runs them. Each step logs to build/ci/.

CI_STEPS ?= function function-1ghz function-b1 function-d0 kit place equiv early floorplan

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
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
ci-kit: kit-compare-test
ci-place: place
ci-equiv: equiv-place
ci-early: early
ci-floorplan: check-floorplan
