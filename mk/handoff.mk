# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of every level for chip integration
# ------------------------------------------------------------------

# HANDOFF_DEPS= builds the views from the final databases as they
# stand, without rebuilding the levels first.
HANDOFF_DEPS ?= finish-all handoff-abstracts
HANDOFF      := build/handoff
HANDOFF_DIR  := $(HANDOFF)/$(LEVEL)
MODES        := func shift
CORNERS_ALL  := slow fast typical

.PHONY: handoff handoff-level handoff-abstracts

# ------------------------------------------------------------------
# Every level and the assembled GDS
# ------------------------------------------------------------------

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1), .v _pg.v _slow.spef _fast.spef .lef \
  $(CORNERS_ALL:%=_%.lib) $(MODES:%=.%.sdc))
HANDOFF_VIEWS = $(HANDOFF)/felting_cpe.gds $(foreach level,$(LEVELS),$(call handoff_views,$(level)))

handoff: $(HANDOFF_DEPS)
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; done
	@LEVEL=felting_cpe $(STAGE) handoff_gds $(HANDOFF)/felting_cpe.gds \
	  build/felting_cpe/6_final.gds -- \
	  cp build/felting_cpe/6_final.gds $(HANDOFF)/felting_cpe.gds
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  [ -s $$view ] || { echo "handoff: $$view is missing or empty" >&2; missing=1; }; done; \
	  [ $$missing -eq 0 ] && echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

# The partitions' views are taken from their finished databases. Their
# stamps are up to date after finish-all unless ABSTRACT_SOURCE named
# an earlier stage.
handoff-abstracts: finish-all
	@for partition in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory abstract LEVEL=$$partition ABSTRACT_SOURCE=6_final || exit 1; done

# ------------------------------------------------------------------
# One level
# ------------------------------------------------------------------

ABSTRACT_VIEWS := $(addprefix $(BUILD)/abstract/$(LEVEL), .lef $(CORNERS_ALL:%=_%.lib))

# stage.sh checks one view of each stage, so a view that has gone
# missing clears every hand-off stamp of the level.
handoff-level:
	@mkdir -p $(HANDOFF_DIR)
	@for view in $(call handoff_views,$(LEVEL)); do \
	  [ -s $$view ] || { echo "$(LEVEL) handoff: $$view is missing, writing the level's views again"; \
	    rm -f $(BUILD)/stamps/handoff_*.sha256; break; }; done
	@$(STAGE) handoff_netlist $(HANDOFF_DIR)/$(LEVEL)_fast.spef \
	  flow/handoff.tcl $(BUILD)/6_final.odb -- \
	  $(OPENROAD) flow/handoff.tcl
ifeq ($(LEVEL),felting_cpe)
	@for corner in $(CORNERS_ALL); do \
	  $(STAGE) handoff_lib_$$corner $(HANDOFF_DIR)/$(LEVEL)_$$corner.lib \
	    flow/handoff_timing.tcl $(LIBRARIES) $(CONSTRAINTS) \
	    $(foreach partition,$(PARTITIONS),build/$(partition)/abstract/$(partition)_typical.lib) \
	    $(HANDOFF_DIR)/$(LEVEL)_slow.spef $(BUILD)/6_final.odb -- \
	    env CORNERS=$$corner $(OPENROAD) flow/handoff_timing.tcl || exit 1; done
else
	@$(STAGE) handoff_abstract $(HANDOFF_DIR)/$(LEVEL)_typical.lib \
	  $(ABSTRACT_VIEWS) -- \
	  cp $(ABSTRACT_VIEWS) $(HANDOFF_DIR)
endif
	@for mode in $(MODES); do \
	  $(STAGE) handoff_sdc_$$mode $(HANDOFF_DIR)/$(LEVEL).$$mode.sdc \
	    flow/handoff_sdc.tcl $(LIBRARIES) flow/read_constraints.tcl \
	    constraints/$(LEVEL).$$mode.sdc $(BUILD)/6_final.odb -- \
	    env 'CORNERS=slow fast' MODE=$$mode $(OPENROAD) flow/handoff_sdc.tcl || exit 1; done
