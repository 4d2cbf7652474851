# ------------------------------------------------------------------
# checks.mk
# The project's own checks beside sign-off
# ------------------------------------------------------------------

CHECK_THREADS     ?= 3
CHECK_LIMITS      ?= scripts/checks/limits.txt
CHECK_LEVELS      ?= cpe_lane cpe_exchange felting_cpe
CHECK_CORNERS     ?= slow fast
CHECK_SIGNOFF     ?= build/signoff
CHECK_LOGS        := build/checks/logs
CHECK_OPENROAD    := openroad -exit -no_init -threads 1
CHECK_STA         := sta -no_init -exit -threads 1

# A bad input from tests/cases/checks goes in one of these.
FOUR_STATE_EDIT   ?=
SCAN_NETLIST_EDIT ?=
SCAN_CHAIN_EDIT   ?=
CELL_LIST         ?=

.PHONY: checks check-four_state check-scan_shift check-vt_share check-hold_buffers
.PHONY: check-utilisation check-latency check-lane_bench check-flat_timing

# Runs a check with its output in a log (argument 1), prints the lines
# that start with the check's name (argument 3, else 1) and keeps its
# status.
define run_check
	@mkdir -p $(CHECK_LOGS)
	@$(2) > $(CHECK_LOGS)/$(1).log 2>&1; status=$$?; \
	  grep -E '^$(or $(3),$(1))[ :]' $(CHECK_LOGS)/$(1).log || tail -n 20 $(CHECK_LOGS)/$(1).log; \
	  exit $$status
endef

# ------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------

check-four_state:
	$(call run_check,four_state,python3 scripts/checks/four_state.py \
	  --levels $(CHECK_LEVELS) $(if $(FOUR_STATE_EDIT),--edit $(FOUR_STATE_EDIT)))

check-scan_shift:
	$(call run_check,scan_shift,python3 scripts/checks/scan_shift.py \
	  --levels $(CHECK_LEVELS) --limits $(CHECK_LIMITS) \
	  $(if $(SCAN_NETLIST_EDIT),--netlist-edit $(SCAN_NETLIST_EDIT)) \
	  $(if $(SCAN_CHAIN_EDIT),--chain-edit $(SCAN_CHAIN_EDIT)))

check-latency:
	$(call run_check,latency,THREADS=$(CHECK_THREADS) python3 scripts/checks/latency.py \
	  --limits $(CHECK_LIMITS))

check-lane_bench:
	$(call run_check,lane_bench,THREADS=$(CHECK_THREADS) python3 scripts/checks/lane_bench.py)

# ------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------

check-vt_share:
	$(call run_check,vt_share,LIMITS=$(CHECK_LIMITS) CELL_LIST=$(CELL_LIST) \
	  $(CHECK_OPENROAD) scripts/checks/vt_share.tcl)

check-hold_buffers:
	$(call run_check,hold_buffers,LIMITS=$(CHECK_LIMITS) CELL_LIST=$(CELL_LIST) \
	  $(CHECK_OPENROAD) scripts/checks/hold_buffers.tcl)

check-utilisation:
	$(call run_check,utilisation,LIMITS=$(CHECK_LIMITS) \
	  $(CHECK_OPENROAD) scripts/checks/utilisation.tcl)

# ------------------------------------------------------------------
# Flat timing, one session for each corner
# ------------------------------------------------------------------

check-flat_timing:
	@status=0; for corner in $(CHECK_CORNERS); do \
	  $(MAKE) --no-print-directory check-flat_timing-$$corner || status=1; done; exit $$status

check-flat_timing-%:
	$(call run_check,flat_timing_$*,CORNER=$* LIMITS=$(CHECK_LIMITS) SIGNOFF_DIR=$(CHECK_SIGNOFF) \
	  $(CHECK_STA) scripts/checks/flat_timing.tcl,flat_timing $*)

# ------------------------------------------------------------------
# Every check
# ------------------------------------------------------------------

# The checks run side by side, CHECK_JOBS at a time, and every one runs
# even when another has failed.
CHECK_JOBS ?= 4
CHECK_NAMES := four_state scan_shift vt_share hold_buffers utilisation latency lane_bench flat_timing

checks:
	@$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(addprefix check-,$(CHECK_NAMES))
