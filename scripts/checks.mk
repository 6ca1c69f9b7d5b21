# ============================================================================
# checks.mk : scan flush, four-state, flat timing and level checks
# ============================================================================

# Use from the project's root:  make project-checks REVISION=strip
REVISION            ?= base
PYTHON              ?= python3
FLAT_SOURCE         ?= auto
FOUR_STATE_CYCLES   ?= 3000

.PHONY: scan-flush scan-flush-top four-state four-state-netlist flat-timing level-checks \
        project-checks project-checks-self-test

# ============================================================================
# Checks on the real databases
# ============================================================================

scan-flush:
	$(PYTHON) scripts/scan_flush.py --level slice --revision $(REVISION)

scan-flush-top:
	$(PYTHON) scripts/scan_flush.py --level top --revision $(REVISION)

four-state:
	$(PYTHON) scripts/four_state.py --cycles $(FOUR_STATE_CYCLES)

four-state-netlist:
	$(PYTHON) scripts/four_state.py --netlist --cycles 1500

flat-timing:
	$(PYTHON) scripts/flat_timing.py --revision $(REVISION) --source $(FLAT_SOURCE)

level-checks:
	$(PYTHON) scripts/check_levels.py --revision $(REVISION)

# Every check runs, and the target fails if any of them failed
project-checks:
	status=0; \
	$(PYTHON) scripts/scan_flush.py --level slice --revision $(REVISION) || status=1; \
	$(PYTHON) scripts/scan_flush.py --level top --revision $(REVISION) || status=1; \
	$(PYTHON) scripts/four_state.py --cycles $(FOUR_STATE_CYCLES) || status=1; \
	$(PYTHON) scripts/four_state.py --netlist --cycles 1500 || status=1; \
	$(PYTHON) scripts/flat_timing.py --revision $(REVISION) --source $(FLAT_SOURCE) || status=1; \
	$(PYTHON) scripts/check_levels.py --revision $(REVISION) || status=1; \
	exit $$status

# ============================================================================
# Each check must reject a bad input
# ============================================================================

# Chain 0 cut in a copy of the netlist, no reset at all, the slices'
# parasitics left out, one SRAM turned in memory. Each run must fail, and
# fail on the check that the bad input breaks.
SELF_TEST            = build/checks/self_test

project-checks-self-test:
	mkdir -p $(SELF_TEST)
	! $(PYTHON) scripts/scan_flush.py --level slice --revision $(REVISION) --break 0 > $(SELF_TEST)/scan_flush.log
	grep -q '^FAIL  chain 0 ' $(SELF_TEST)/scan_flush.log
	! $(PYTHON) scripts/four_state.py --skip-reset --cycles 300 > $(SELF_TEST)/four_state.log
	grep -q '^FAIL  known after reset ' $(SELF_TEST)/four_state.log
	! $(PYTHON) scripts/flat_timing.py --revision $(REVISION) --source $(FLAT_SOURCE) --no-slice-spef \
	  > $(SELF_TEST)/flat_timing.log
	grep -q '^FAIL  .* parasitics ' $(SELF_TEST)/flat_timing.log
	$(PYTHON) scripts/flat_timing.py --revision $(REVISION) --source $(FLAT_SOURCE) --self-test \
	  > $(SELF_TEST)/flat_timing_reference.log
	! $(PYTHON) scripts/check_levels.py --revision $(REVISION) --break > $(SELF_TEST)/check_levels.log
	grep -q '^FAIL  macros ' $(SELF_TEST)/check_levels.log
