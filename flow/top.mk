TOP_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK := $(TOP_REPO)/build/flow/swe_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/swe_top/base
ABSTRACT_WORK := $(TOP_REPO)/build/flow/abstract

# Four threads, so that the top can run beside the slice flow. Global and detailed routing,
# whose pin access and routing take most of the top's time, take twelve: the detailed
# route's first two passes kept 7.6 of eight threads busy (top-route-r22).
TOP_THREADS = 4
TOP_ROUTE_THREADS = 12

# Yosys maps every flop to DFFHQx4, which has no scan twin, and the platform overwrites
# DONT_USE_CELLS from a configuration file, so the list goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_REPO)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	ABSTRACT_DIR=$(ABSTRACT_WORK) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-timing top-cts top-grt top-route top-final slice-abstract

# SLICE ABSTRACT
# The views come from the furthest slice database that has its pins placed, so the top can
# start from a placed slice and take the routed one, after its timing ECO, when it exists. They are written in a
# work folder of their own, so that the slice's flow folder is only read.
SLICE_STAGES = 3_2_place_iop 3_3_place_gp 3_place 4_cts 6_final
SLICE_ABSTRACT_DB ?= $(lastword $(wildcard $(foreach stage,$(SLICE_STAGES),$(SLICE_RESULTS)/$(stage).odb) \
                       $(SLICE_ECO_RESULTS)/6_final.odb))
ABSTRACT_VIEWS = $(ABSTRACT_WORK)/swe_slice.lef \
	$(ABSTRACT_WORK)/swe_slice_slow.lib \
	$(ABSTRACT_WORK)/swe_slice_typical.lib \
	$(ABSTRACT_WORK)/swe_slice_fast.lib

$(ABSTRACT_VIEWS) &: $(SLICE_ABSTRACT_DB) $(TOP_REPO)/flow/abstract/write_view.tcl $(TOP_REPO)/flow/abstract/swe_slice_views.sdc
	@test -n "$(SLICE_ABSTRACT_DB)" || { echo "no swe_slice database with placed pins in $(SLICE_RESULTS)" >&2; exit 1; }
	for view in lef slow typical fast; do \
	  $(SLICE_ORFS) NUM_CORES=$(TOP_THREADS) WORK_HOME=$(ABSTRACT_WORK)/work LOG_DIR=$(ABSTRACT_WORK)/logs run \
	    RUN_SCRIPT=$(TOP_REPO)/flow/abstract/write_view.tcl RUN_LOG_NAME_STEM=$$view \
	    ABSTRACT_VIEW=$$view ABSTRACT_DB=$(SLICE_ABSTRACT_DB) ABSTRACT_DIR=$(ABSTRACT_WORK) \
	    ABSTRACT_SDC=$(TOP_REPO)/flow/abstract/swe_slice_views.sdc || exit 1; \
	done

slice-abstract: $(ABSTRACT_VIEWS)

# TOP FLOW
top-synth: $(ABSTRACT_VIEWS)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# The placement again from its global placement, for a change to the resize stage's hook or
# later (the eastern TSV runs, the spare cells).
.PHONY: top-resize
top-resize:
	test -f $(TOP_RESULTS)/3_3_place_gp.odb || $(MAKE) --no-print-directory top-place
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Drop of the grid alone, from the floorplan, with each slice at its sign-off power
# (119 mW in slice-signoff-r3).
.PHONY: top-grid-estimate
top-grid-estimate:
	test -f $(TOP_RESULTS)/2_floorplan.odb || $(MAKE) --no-print-directory top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/top/grid_estimate.tcl RUN_LOG_NAME_STEM=2_grid_estimate \
	  SLICE_POWER_W=0.119

top-timing: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/common/report_placement.tcl RUN_LOG_NAME_STEM=3_timing

# From the clock tree on, each stage starts from the database that the stage before it saved
# and builds that one only when it is missing, so a change to a later stage's scripts does
# not rebuild the placement.
top-cts:
	test -f $(TOP_RESULTS)/3_place.odb || $(MAKE) --no-print-directory top-place
	$(TOP_ORFS) do-cts

top-grt:
	test -f $(TOP_RESULTS)/4_cts.odb || $(MAKE) --no-print-directory top-cts
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_1_grt

top-route:
	test -f $(TOP_RESULTS)/5_1_grt.odb || $(MAKE) --no-print-directory top-grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	test -f $(TOP_RESULTS)/5_route.odb || $(MAKE) --no-print-directory top-route
	$(TOP_ORFS) do-finish do-gds

# The timing ECO works on a copy of the routed top in a variant of its own, as the slice's
# does, and its result is the top that sign-off takes.
# TOP_ECO_VARIANT names another variant for a trial beside the signed-off one.
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/swe_top/$(TOP_ECO_VARIANT)
.PHONY: top-eco
top-eco:
	test -f $(TOP_RESULTS)/6_final.odb || $(MAKE) --no-print-directory top-final
	$(call eco_attempts,$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) run FLOW_VARIANT=$(TOP_ECO_VARIANT) RUN_SCRIPT=$(TOP_REPO)/flow/top/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=6_eco ECO_SOURCE_DIR=$(TOP_RESULTS) ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_ROUTE_PASSES=20,$(TOP_WORK)/logs/asap7/swe_top/$(TOP_ECO_VARIANT)/6_eco.log)
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds

# The closure ECO, a second round on the timing ECO's routed top (variant closure): setup
# by threshold voltage, and delay cells on the inputs whose hold the slices' views ask
# for, with only the touched nets routed again. Its result is the top that sign-off takes.
TOP_CLOSURE_RESULTS = $(TOP_WORK)/results/asap7/swe_top/closure
TOP_CLOSURE_THREADS = 8
.PHONY: top-closure
top-closure:
	test -f $(TOP_ECO_RESULTS)/6_final.odb || $(MAKE) --no-print-directory top-eco
	$(call eco_attempts,$(TOP_ORFS) NUM_CORES=$(TOP_CLOSURE_THREADS) run FLOW_VARIANT=closure RUN_SCRIPT=$(TOP_REPO)/flow/top/eco_closure.tcl \
	  RUN_LOG_NAME_STEM=6_closure ECO_SOURCE_DIR=$(TOP_ECO_RESULTS) ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=8 ECO_DELAY_SETUP_MARGIN=15 \
	  ECO_ROUTE_PASSES=20,$(TOP_WORK)/logs/asap7/swe_top/closure/6_closure.log)
	$(TOP_ORFS) NUM_CORES=$(TOP_CLOSURE_THREADS) FLOW_VARIANT=closure do-6_report do-gds

# Two stages on the global route, each in a variant of its own, so the base route stays:
# a slew repair on the route's parasitics followed by a second whole route (grtrepair,
# top-grt-r32), and a route in which the eastern TSV runs' nets come first in the
# negotiation (grtcritical, top-grt-r33).
.PHONY: top-grt-repair top-grt-critical
top-grt-repair:
	test -f $(TOP_RESULTS)/5_1_grt.odb || $(MAKE) --no-print-directory top-grt
	$(TOP_ORFS) NUM_CORES=6 run FLOW_VARIANT=grtrepair RUN_SCRIPT=$(TOP_REPO)/flow/top/grt_repair.tcl \
	  RUN_LOG_NAME_STEM=5_1_repair REPAIR_SOURCE_DIR=$(TOP_RESULTS)

top-grt-critical:
	test -f $(TOP_RESULTS)/4_cts.odb || $(MAKE) --no-print-directory top-cts
	$(TOP_ORFS) NUM_CORES=6 run FLOW_VARIANT=grtcritical RUN_SCRIPT=$(TOP_REPO)/flow/top/grt_critical.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt ROUTE_SOURCE_DIR=$(TOP_RESULTS)
