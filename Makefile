# ------------------------------------------------------------------
# Makefile
# Felting-CPE build flow by level and stage
# ------------------------------------------------------------------

LEVEL      ?= cpe_lane
THREADS    ?= 8
LEVELS     := cpe_lane cpe_exchange felting_cpe
PARTITIONS := cpe_lane cpe_exchange

export LEVEL THREADS

BUILD    := build/$(LEVEL)
STAGE    := flow/stage.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS    := yosys -c

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

RTL_FOLDERS_cpe_lane     := common lane
RTL_FOLDERS_cpe_exchange := common exchange
RTL_FOLDERS_felting_cpe  := common lane exchange top
RTL := $(sort $(foreach folder,$(RTL_FOLDERS_$(LEVEL)),$(wildcard rtl/$(folder)/*.sv)))

ifeq ($(LEVEL),felting_cpe)
PARTITION_VIEWS := $(foreach partition,$(PARTITIONS), \
  build/$(partition)/abstract/$(partition).lef \
  build/$(partition)/abstract/$(partition)_slow.lib \
  build/$(partition)/abstract/$(partition)_fast.lib)
endif

LIBRARIES   := flow/load_libraries.tcl $(PARTITION_VIEWS)
CONSTRAINTS := flow/read_constraints.tcl constraints/$(LEVEL).func.sdc
LEVEL_FILES  = $(wildcard flow/$(LEVEL)/$(1).tcl)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: synth floorplan pdn place cts route eco finish abstract partition-views
.PHONY: place-all synth-all finish-all ci-flow check-flow check-floorplan early clean

synth:
	@$(STAGE) synth $(BUILD)/1_synth.v flow/synth.tcl $(RTL) -- \
	  $(YOSYS) flow/synth.tcl

floorplan: synth partition-views
	@$(STAGE) floorplan $(BUILD)/2_floorplan.odb \
	  flow/floorplan.tcl $(call LEVEL_FILES,floorplan) flow/scan_swap.tcl \
	  $(LIBRARIES) $(CONSTRAINTS) $(BUILD)/1_synth.v -- \
	  $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(BUILD)/3_pdn.odb \
	  flow/pdn.tcl $(call LEVEL_FILES,pdn) $(LIBRARIES) $(BUILD)/2_floorplan.odb -- \
	  $(OPENROAD) flow/pdn.tcl

place: pdn
	@$(STAGE) place $(BUILD)/4_place.odb \
	  flow/place.tcl $(call LEVEL_FILES,place) flow/scan_stitch.tcl flow/report.tcl \
	  $(LIBRARIES) $(CONSTRAINTS) $(BUILD)/3_pdn.odb -- \
	  $(OPENROAD) flow/place.tcl

# The top builds its own H-tree before the region trees.
CLOCK_FILES := flow/cts.tcl flow/vt_swap.tcl $(call LEVEL_FILES,cts)
ifeq ($(LEVEL),felting_cpe)
CLOCK_FILES += flow/htree.tcl flow/felting_cpe/repeaters.tcl
PARTITION_GDS := $(foreach partition,$(PARTITIONS),build/$(partition)/6_final.gds)
endif

cts: place
	@$(STAGE) cts $(BUILD)/5_cts.odb \
	  $(CLOCK_FILES) $(LIBRARIES) $(CONSTRAINTS) $(BUILD)/4_place.odb -- \
	  $(OPENROAD) flow/cts.tcl

route: cts
	@$(STAGE) route $(BUILD)/6_route.odb \
	  flow/route.tcl flow/vt_swap.tcl $(call LEVEL_FILES,route) \
	  $(LIBRARIES) $(CONSTRAINTS) $(BUILD)/5_cts.odb -- \
	  $(OPENROAD) flow/route.tcl

# The ECO stage repairs what extraction of the routed wires shows, and
# passes the database on unchanged when every figure has its margin.
eco: route
	@$(STAGE) eco $(BUILD)/6_eco.odb \
	  flow/eco.tcl flow/eco_extract.tcl flow/vt_swap.tcl $(call LEVEL_FILES,eco) \
	  $(LIBRARIES) $(CONSTRAINTS) $(BUILD)/6_route.odb -- \
	  $(OPENROAD) flow/eco.tcl

finish: eco
	@$(STAGE) finish $(BUILD)/6_final.gds \
	  flow/finish.tcl $(LIBRARIES) $(BUILD)/6_eco.odb $(PARTITION_GDS) -- \
	  $(OPENROAD) flow/finish.tcl

# Each timing view is written in a session with one corner loaded,
# because with several the fast view takes the slow clock-to-output.
# Views come from the finished partition once it has been routed, and
# from the placed one before that. ABSTRACT_SOURCE=5_cts gives a top
# trial the partition's built clock tree before it is routed.
ABSTRACT_SOURCE ?= $(if $(wildcard $(BUILD)/6_final.odb),6_final,4_place)
ABSTRACT_STAGE  := $(or $(filter finish cts place,$(ABSTRACT_SOURCE:6_final=finish) \
  $(ABSTRACT_SOURCE:5_cts=cts) $(ABSTRACT_SOURCE:4_place=place)),place)

abstract: $(ABSTRACT_STAGE)
	@$(STAGE) abstract $(BUILD)/abstract/$(LEVEL)_typical.lib \
	  flow/abstract.tcl $(LIBRARIES) constraints/$(LEVEL).func.sdc \
	  $(BUILD)/$(ABSTRACT_SOURCE).odb -- \
	  sh -c 'for corner in slow fast typical; do \
	    CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    $(OPENROAD) flow/abstract.tcl || exit 1; done'

partition-views:
ifeq ($(LEVEL),felting_cpe)
	@for partition in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory abstract LEVEL=$$partition || exit 1; done
endif

# ------------------------------------------------------------------
# Levels together
# ------------------------------------------------------------------

synth-all:
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory synth LEVEL=$$level || exit 1; done

place-all:
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory place LEVEL=$$level || exit 1; done

finish-all:
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory finish LEVEL=$$level || exit 1; done

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The flow through placement of the lane, which fails on an
# unconstrained endpoint, an unmatched constraint, an illegal macro, a
# floating supply pin or a miss of the floorplan and scan targets.
ci-flow: synth-all
	@$(MAKE) --no-print-directory place LEVEL=cpe_lane TRIAL_ROUTE=0
	@$(MAKE) --no-print-directory check-flow LEVEL=cpe_lane
	@$(MAKE) --no-print-directory check-floorplan LEVEL=cpe_lane

check-flow:
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) scripts/check_flow.tcl > $(BUILD)/logs/check_flow.log 2>&1 || \
	  { tail -n 30 $(BUILD)/logs/check_flow.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/check_flow.log

check-floorplan:
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 || \
	  { tail -n 30 $(BUILD)/logs/check_floorplan.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/check_floorplan.log

# Constraints and taps of one level before routing, on its synthesized
# netlist. EARLY_INPUT can name a placed database instead.
EARLY_INPUT ?= $(BUILD)/1_synth.v

early:
	signoff run -j $(THREADS) signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out $(BUILD)/early

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------

# Every level is rebuilt to GDS from the checkout and signed off with
# its figures written to runs/signoff.csv, and the own checks run on the
# result. The two partitions are built side by side; the top starts when
# both are finished, beside the lane's sign-off, and is signed off after
# the partitions, whose runs its levels and power checks read. Each
# level has its own thread count, which the stage stamps leave out. A
# level that fails sign-off does not stop the others, and the target
# fails if any of them did.
THREADS_cpe_lane          ?= 12
THREADS_cpe_exchange      ?= 3
THREADS_felting_cpe       ?= 11
SIGNOFF_JOBS_cpe_lane     ?= 4
SIGNOFF_JOBS_cpe_exchange ?= 3
SIGNOFF_JOBS_felting_cpe  ?= 14

.PHONY: signoff $(addprefix level-finish-,$(LEVELS)) $(addprefix level-signoff-,$(LEVELS))

$(addprefix level-finish-,$(LEVELS)): level-finish-%:
	@$(MAKE) --no-print-directory finish LEVEL=$* THREADS=$(THREADS_$*)

level-finish-felting_cpe: level-finish-cpe_lane level-finish-cpe_exchange

# The verdict's exit status is kept in build/signoff/LEVEL.status.
$(addprefix level-signoff-,$(LEVELS)): level-signoff-%: level-finish-%
	@mkdir -p build/signoff
	@rm -f build/signoff/$*.status
	@signoff run -j $(SIGNOFF_JOBS_$*) signoff/$*.toml --record --out build/signoff/$*; \
	  echo $$? > build/signoff/$*.status

level-signoff-felting_cpe: level-signoff-cpe_lane level-signoff-cpe_exchange

signoff:
	@$(MAKE) --no-print-directory -j 3 level-signoff-felting_cpe; \
	status=$$?; for level in $(LEVELS); do \
	  if [ "$$(cat build/signoff/$$level.status 2>/dev/null)" != 0 ]; then \
	    echo "signoff: $$level did not pass"; status=1; fi; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Own checks beside sign-off
# ------------------------------------------------------------------

include mk/checks.mk
include mk/handoff.mk
