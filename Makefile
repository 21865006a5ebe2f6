# Deodar-ULS build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/deodar_uls.toml
NUM_CORES ?= 6
export NUM_CORES

.PHONY: ci bench bench-queues mutants coverage vectors docs early vt-share xcheck xcheck-rtl clocks scan-flush dividers dividers-rtl density mutant-proof handoff-check route-finish-test final-vt-share signoff clean

# Flow stages
include flow/flow.mk

# Check the bench and the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# One-queue one-beat windows at NUM_QUEUES 8 and 24
bench-queues:
	scripts/bench_queues.sh 8 24

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# Check the committed vectors against a fresh generation
vectors:
	python3 model/deodar_model.py --check --out tests/cases

# Check that every document parses
docs:
	python3 scripts/check_docs.py doc

# Constraints and taps on the placed design
early: build/flow/results/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/results/3_place.odb --out build/signoff/early

# Own checks on the placed design
vt-share: build/flow/results/3_place.odb
	DATABASE=$< openroad -no_init -no_splash -exit scripts/check_vt_share.tcl

xcheck: build/flow/results/1_synth.v
	scripts/reset_xcheck.sh $<

# Divider simulation and four-state reset check on the RTL
dividers-rtl:
	scripts/divider_sim.sh --rtl

xcheck-rtl:
	scripts/reset_xcheck.sh --rtl

# Bounded proof that the two surviving mutants differ from the design
# The route finish stage's pin access retries, with a stand-in router
route-finish-test:
	scripts/route_finish_test.sh

mutant-proof:
	scripts/mutant_proof.sh

# Layout pictures for the README
runs/placed.png: build/flow/results/3_place.odb scripts/layout_picture.tcl
	DATABASE=$< PICTURE=build/flow/reports/placed_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	mkdir -p runs
	convert build/flow/reports/placed_full.png -resize 600x600 $@

runs/routed.png: build/flow/results/final.odb scripts/layout_picture.tcl
	DATABASE=$< PICTURE=build/flow/reports/routed_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	mkdir -p runs
	convert build/flow/reports/routed_full.png -resize 600x600 $@

# Own checks on the routed design
clocks: build/flow/results/final.odb build/flow/handoff/deodar_uls_fast.lib
	SPEF_SLOW=build/flow/handoff/deodar_uls_slow.spef SPEF_FAST=build/flow/handoff/deodar_uls_fast.spef \
	  scripts/clock_report.sh $< build/clocks
	cp build/clocks/crossings.rpt build/flow/handoff/deodar_uls_crossings.rpt

scan-flush: build/flow/results/final.odb
	scripts/scan_flush.sh build/flow/results/final.v

dividers: build/flow/results/final.odb
	scripts/divider_sim.sh build/flow/results/final.v

# Hand-off constraints read in a plain timing session, against the timing
# of a sign-off run
SIGNOFF_REPORT ?= build/signoff/full/report.json
handoff-check: handoff
	scripts/handoff_check.sh build/flow/handoff $(SIGNOFF_REPORT) build/handoff_check

density: build/flow/results/4_cts.odb
	DATABASE=$< openroad -no_init -no_splash -exit scripts/check_density.tcl

final-vt-share: build/flow/results/final.odb
	DATABASE=$< openroad -no_init -no_splash -exit scripts/check_vt_share.tcl

# Continuous integration: the checks on the sources and the RTL beside the
# flow through placement, as make signoff runs it. Each step runs once the
# steps that it needs have passed and the steps that it follows have ended,
# with its log in build/ci/STEP.log. The thread counts keep the run within
# 10 threads. Up to placement the flow takes 4, the reset check 1 and the
# RTL checks 5, one after another, so a step added to the RTL checks
# follows the last of them. The early sign-off run then takes 8, beside the
# two other checks on the placed database at 1 each.
CI_LOGS = build/ci
CI_LOG_LINES ?= 300
CI_FLOW = $(MAKE) --no-print-directory NUM_CORES=4
CI_SIGNOFF = signoff run $(SIGNOFF_CONFIG)
comma := ,

# Arguments: step, steps that must pass first, steps that must end first,
# command. A step whose needs did not pass is not run and counts as failed.
# Write a comma in the command as $(comma), because call splits its
# arguments at commas.
define ci_step
CI_STEPS += $(1)
ci-$(1): $(addprefix ci-,$(2) $(3))
ci-$(1): CI_NEEDS = $(2)
ci-$(1): CI_COMMAND = $(4)
endef

CI_RUN = step=$(@:ci-%=%); log=$(CI_LOGS)/$$step.log; \
  for need in $(CI_NEEDS); do \
    if [ "$$(cut -d' ' -f1 $(CI_LOGS)/$$need.status 2>/dev/null)" != passed ]; then \
      echo "not-run 0" > $(CI_LOGS)/$$step.status; \
      echo "ci: $$step not run, because $$need did not pass"; exit 0; \
    fi; \
  done; \
  echo "ci: $$step started"; SECONDS=0; TIMEFORMAT="ci: %0R s elapsed, %0U s user, %0S s system"; \
  if { time ( unset MAKEFLAGS MFLAGS; $(CI_COMMAND) ) > $$log 2>&1 < /dev/null; } 2>> $$log; then status=passed; else status=failed; fi; \
  echo "$$status $$SECONDS" > $(CI_LOGS)/$$step.status; \
  echo "ci: $$step $$status in $$SECONDS s"

# Checks on the sources and the RTL
$(eval $(call ci_step,docs,,,python3 scripts/check_docs.py doc))
$(eval $(call ci_step,route-finish-test,,docs,$(MAKE) --no-print-directory route-finish-test))
$(eval $(call ci_step,vectors,,docs,python3 model/deodar_model.py --check --out tests/cases))
$(eval $(call ci_step,bench,,vectors,$(CI_SIGNOFF) -j 5 --only lock$(comma)design$(comma)bench --out build/signoff/bench))
$(eval $(call ci_step,coverage,,bench,$(CI_SIGNOFF) -j 5 --only coverage --out build/signoff/coverage))
$(eval $(call ci_step,mutants,,coverage,$(CI_SIGNOFF) -j 5 --only mutants --out build/signoff/mutants))
$(eval $(call ci_step,dividers-rtl,,mutants,$(MAKE) --no-print-directory dividers-rtl))
$(eval $(call ci_step,xcheck-rtl,,dividers-rtl,$(MAKE) --no-print-directory xcheck-rtl))
$(eval $(call ci_step,bench-queues,vectors,xcheck-rtl,BENCH_QUEUES_JOBS=5 $(MAKE) --no-print-directory bench-queues))

# Flow through placement and the checks on its results
$(eval $(call ci_step,synth,,,$(CI_FLOW) synth))
$(eval $(call ci_step,xcheck,synth,,$(MAKE) --no-print-directory xcheck))
$(eval $(call ci_step,place,synth,,$(CI_FLOW) place))

# Checks on the placed database. Keep them last: they follow every step
# above them, so that the early sign-off run can take 8 threads.
CI_OTHERS := $(filter-out synth place,$(CI_STEPS))
$(eval $(call ci_step,early,place,$(CI_OTHERS),$(CI_SIGNOFF) -j 8 --early build/flow/results/3_place.odb --out build/signoff/early))
$(eval $(call ci_step,check-floorplan,place,$(CI_OTHERS),$(MAKE) --no-print-directory NUM_CORES=1 check-floorplan))
$(eval $(call ci_step,vt-share,place,$(CI_OTHERS),$(MAKE) --no-print-directory vt-share))

.PHONY: $(addprefix ci-,$(CI_STEPS))
$(addprefix ci-,$(CI_STEPS)):
	@$(CI_RUN)

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	+@$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(addprefix ci-,$(CI_STEPS)) || echo "ci: make stopped"; \
	failed=""; passed=0; \
	for step in $(CI_STEPS); do \
	  status=missing; seconds=0; \
	  if [ -f $(CI_LOGS)/$$step.status ]; then read status seconds < $(CI_LOGS)/$$step.status; fi; \
	  printf "ci: %-16s %-8s %5s s\n" $$step $$status $$seconds; \
	  if [ "$$status" = passed ]; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	for step in $$failed; do \
	  if [ -s $(CI_LOGS)/$$step.log ]; then \
	    echo "ci: last $(CI_LOG_LINES) lines of $(CI_LOGS)/$$step.log"; \
	    tail -n $(CI_LOG_LINES) $(CI_LOGS)/$$step.log; \
	  fi; \
	done; \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

# Everything, from a clean checkout to GDS: the flow, the hand-off views,
# the own checks, then the whole sign-off run. Every own check runs even when
# one before it fails, and the target fails at the end if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=
OWN_CHECKS = check-floorplan density final-vt-share xcheck scan-flush dividers clocks mutant-proof
signoff: final handoff flow-report final-report runs/routed.png
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory handoff-check || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every own check and the sign-off run passed"

clean:
	rm -rf build/flow build/signoff
