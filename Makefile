# ============================================================================
# Makefile : Tobago-SDG build, test and flow targets
# ============================================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all test cases model check-self-test bench help signoff release-verdicts

all: help

help:
	@echo "make test              CI: function checks, slice placement, early sign-off"
	@echo "make bench             sign-off's bench check at both levels"
	@echo "make cases             regenerate tests/cases from the reference model"
	@echo "make model             Murphi models of the slice pipeline and the merge"
	@echo "make slice-place       slice through placement (REVISION=base|strip)"
	@echo "make slice-final       slice to GDS (REVISION=base|strip); slice-views adds its views"
	@echo "make top-final         top to GDS (REVISION=base|strip)"
	@echo "make top-eco           ECO on the routed top, then final report and GDS"
	@echo "make project-checks    scan flush, four-state, flat timing and level checks"
	@echo "make signoff           both levels to GDS, sign-off runs and own checks (REVISIONS=base strip)"
	@echo "make handoff           hand-off views of both levels under build/handoff (REVISIONS=base strip)"
	@echo "make release-verdicts  the release bars at each level and revision, after signoff and handoff"

# ============================================================================
# Verification
# ============================================================================

test:
	bash scripts/ci_test.sh

bench:
	signoff run signoff/sdg_top.toml --only lock,design,bench --out build/signoff_bench/top
	signoff run signoff/sdg_slice.toml --only lock,design,bench --out build/signoff_bench/slice

cases:
	python3 tests/gen_cases.py

# Each own check must reject a bad input
check-self-test:
	! python3 scripts/placed_rules.py tests/cases/placed_rules/bad_placed_timing.rpt
	$(MAKE) --no-print-directory slice-floorplan REVISION=base
	! python3 flow/check_floorplan.py --revision base \
	    build/sdg_slice/base/results/asap7/sdg_slice/base/2_floorplan.odb

# ============================================================================
# Flow fragments
# ============================================================================

include model/model.mk
include flow/sdg_slice/slice.mk
include flow/sdg_top/top.mk
include scripts/checks.mk
include flow/handoff.mk

# ============================================================================
# Sign-off: every level from a clean checkout, hours of machine time
# ============================================================================

REVISIONS           ?= base strip

signoff:
	bash scripts/signoff_all.sh $(REVISIONS)

# The release bars on the build of make signoff, one run at a time (two top
# sign-off runs side by side took more than the machine's memory), each with
# its own folder under build/release so that the sign-off folders, from which
# the hand-off views take their parasitics, stay as make signoff left them.
# The release bars compare the figures with runs/signoff.csv and cannot
# write it: a level whose figures moved is recorded first, in a run of its
# own with --record, and the file committed. RELEASE_LEVELS runs some levels
# only (the slices can go once they are signed off). A verdict other than
# SIGNOFF PASS fails the target.
RELEASE_LEVELS      ?= sdg_slice sdg_top
RELEASE_CORES       ?= 8

release-verdicts:
	mkdir -p build/release
	status=0; \
	for level in $(RELEASE_LEVELS); do for revision in $(REVISIONS); do \
	  log=build/release/release_$${level}_$$revision.log; \
	  signoff run signoff/$$level.toml -D revision=$$revision --release \
	    -j $(RELEASE_CORES) --out build/release/verdict/$$level-$$revision > $$log 2>&1; \
	  verdict=$$(grep -h '^SIGNOFF ' $$log | tail -n 1); \
	  echo "$$level $$revision: $${verdict:-no verdict (log $$log)}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; done; \
	exit $$status
