SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp
THREADS ?= 4
LEVELS := grf_slice monza_grf

-include flow/*.mk
-include model/models.mk
-include scripts/checks.mk

.PHONY: help ci signoff release clean ci-steps

help:
	@echo "make ci          checks run on every landing"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"
	@echo "make release     the sign-off command's release bars on each level, after make signoff"
	@echo "make model       protocol models (rumur)"

clean:
	rm -rf build/*

# CI
# Every step runs to its end and leaves a status, so that one failure does not
# hide the others. The summary fails the run if any step failed.
CI_STEPS := function-monza_grf function-grf_slice withdrawn place-grf_slice early-monza_grf reset-x reset-bypass
CI_FUNCTION := lock,design,bench,coverage,mutants

ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@# The platform is shared by several steps, so it is built once before them.
	@$(MAKE) --no-print-directory platform > build/ci/platform.log 2>&1 || true
	@$(MAKE) --no-print-directory -k -j6 $(addprefix build/ci/,$(addsuffix .status,$(CI_STEPS))) || true
	@tclsh scripts/ci_summary.tcl build/ci

# $(call ci_step,name,command)
define ci_step
build/ci/$(1).status:
	@echo "ci: $(1) started"
	@if { $(2) ; } > build/ci/$(1).log 2>&1; then echo pass > $$@; else echo fail > $$@; fi
	@echo "ci: $(1) $$$$(cat $$@)"
endef

$(eval $(call ci_step,function-monza_grf,signoff run signoff/monza_grf.toml --only $(CI_FUNCTION) -j 4 --out build/ci/so-monza_grf))
$(eval $(call ci_step,function-grf_slice,signoff run signoff/grf_slice.toml --only $(CI_FUNCTION) -j 4 --out build/ci/so-grf_slice))
$(eval $(call ci_step,withdrawn,$(MAKE) --no-print-directory test-withdrawn))
$(eval $(call ci_step,reset-x,$(MAKE) --no-print-directory reset-x))
$(eval $(call ci_step,reset-bypass,$(MAKE) --no-print-directory reset-bypass))
$(eval $(call ci_step,place-grf_slice,$(MAKE) --no-print-directory ci-pnr))
$(eval $(call ci_step,early-monza_grf,$(MAKE) --no-print-directory synth-monza_grf && \
	signoff run signoff/monza_grf.toml --early build/monza_grf/synth/monza_grf.v --out build/ci/so-monza_grf-early))

# SIGN-OFF
# Every level from a clean checkout to GDS and its views, the sign-off command
# on each level and the project's own checks. Each step runs whatever failed
# before it, and the target fails unless every level reads SIGNOFF PASS and
# every own check passes.
SIGNOFF_THREADS ?= 8

signoff:
	@mkdir -p build/signoff-steps
	@failed=""; \
	step() { name=$$1; shift; echo "signoff: $$name"; \
		if "$$@" > build/signoff-steps/$$name.log 2>&1; then echo "signoff: $$name done"; \
		else echo "signoff: $$name failed (build/signoff-steps/$$name.log)"; failed="$$failed $$name"; fi; }; \
	verdict() { tail -1 build/signoff-steps/$$1.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$1-verdict"; \
		tail -1 build/signoff-steps/$$1.log; }; \
	step build-grf_slice $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) finish-grf_slice views-grf_slice; \
	step run-grf_slice signoff run signoff/grf_slice.toml -j $(SIGNOFF_THREADS); verdict run-grf_slice; \
	step build-monza_grf $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) finish-monza_grf views-monza_grf; \
	step handoff $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) handoff; \
	step run-monza_grf signoff run signoff/monza_grf.toml -j $(SIGNOFF_THREADS); verdict run-monza_grf; \
	step own-checks $(MAKE) --no-print-directory own-checks; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: every level SIGNOFF PASS, own checks pass"

# RELEASE
# The sign-off command's release bars, on the databases and views that make
# signoff built, one level after the other; any open item fails a level.
# Each level's verdict is the last line of its log.
release:
	@mkdir -p build/release
	@failed=""; \
	for level in $(LEVELS); do \
		echo "release: $$level"; \
		signoff run signoff/$$level.toml --release -j $(SIGNOFF_THREADS) --out build/release/$$level \
			> build/release/$$level.log 2>&1 || failed="$$failed $$level"; \
		tail -1 build/release/$$level.log; \
	done; \
	if [ -n "$$failed" ]; then echo "release: not released:$$failed"; exit 1; fi
