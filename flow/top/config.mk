TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
COMMON_DIR = $(REPO_DIR)/flow/common
ABSTRACT_DIR ?= $(REPO_DIR)/build/flow/abstract

export DESIGN_NAME = swe_top
export DESIGN_NICKNAME = swe_top

include $(COMMON_DIR)/asap7.mk

# SOURCES
# The slices are black boxes here, so rtl/slice and rtl/mem stay out.
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(REPO_DIR)/rtl/top/*.sv))
export TOP_FUNCTIONAL_SDC = $(REPO_DIR)/constraints/swe_top.sdc
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 938

# SLICE ABSTRACT
export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/swe_slice.lef
export ADDITIONAL_LIBS = $(ABSTRACT_DIR)/swe_slice_slow.lib

# CORNERS
# Synthesis maps at the slow corner. The later stages time the slow and the fast corner, each
# with the slice's own view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/swe_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/swe_slice_fast.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_field.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The top's cells cover a tenth of its free area, so routability inflation finds nothing to
# relieve and only slows global placement.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement stopped in its first virtual repair with RSZ-2008 ("buffering
# pin input3541/Y: wire step options empty") on a port buffer once the TSV pins stood in
# columns (top-place-r4). The repair after placement buffers the long nets instead.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/channels.tcl
export SCAN_CHAINS = clk:8 pclk:2
export SCAN_CHAIN_FIRST = 48
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.json
# The chains are stitched after global placement, from where the registers stand by their
# function. Stitched before it, they pulled registers to their chain neighbours: the snoop
# router's queue 7 count register stood at the west edge beside the status counters
# while its queue was at x 480 um, and the path into it crossed the die four times
# (-632 ps, top-grt-r22).
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/after_global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/port_registers.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/tsv_buffers.tcl
# Width of the box in the spine's east end that the register block is drawn into
# (flow/top/register_block.tcl): its 817 um2 of cells at about a seventh of the box, for
# the wires of the slices' counts that end there.
export REGISTER_BLOCK_WIDTH = 80
export SKIP_REPORT_METRICS = 1

# SPARE CELLS
# The top's hold repair after the tree adds about a fifth to its cell area, and the
# spares must still hold 2% of it when routed. The register block is the denser part.
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/spares.tcl
export SPARE_DENSE_CELLS     = u_apb_regs/*
export SPARE_AREA_PCT        = 3.0
export SPARE_FLOP_REACH      = 20
# The register block's groups hold two flops each, for the status flag's eight pclk flops.
export SPARE_DENSE_FLOPS     = 2
export SCAN_CHAIN_SPARE_FILE = $(WORK_HOME)/scan_chains_spares.json

# CLOCK TREE
# The slices' clock pins get a trunk built by script, and the tree builder takes only the
# top's registers, in eight regions hung on that trunk. It repairs no clock net, because
# that would buffer the trunk again. Port budgets count from the built tree, so timing
# repair waits until the SDC has been read again after it. The roots get no double-spacing
# rule, since global routing spent its rounds taking that rule off them (top-grt-r9).
export COMMON_FLOW_DIR = $(COMMON_DIR)
export TIMING_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree_repair.tcl
export CLOCK_WIRE_LAYER = M5
export CTS_ARGS = -sink_clustering_enable \
                  -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
                  -root_buf BUFx12_ASAP7_75t_L -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_report.tcl
# After five rounds about 1,900 tracks still overflowed, most of them on M7 inside the
# field over the fourth column's pins, where the router counts each pin's keep-out against
# the tracks between the pin columns (top-grt-r13). With the pins spread over their
# parts, ten rounds took the overflow from 316 tracks after five to 46, still falling
# (top-grt-r21), so the route now gets 30 rounds. It is written with what overflow is left,
# for detailed routing to judge.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The flow's repair after global routing found 424 slew misses, and its incremental reroute
# then ran for over 45 minutes without ending, with the overflow left (top-grt-r14). The
# hook repairs slew and load from the placement's estimate before routing, and the stage
# does no repair after it.
export SKIP_INCREMENTAL_REPAIR = 1
# The stage's antenna repair finds no violation on this kit, which has no diode cell, but
# with overflow left it drops the routes, and the parasitics estimate after it stops the
# stage with EST-0005 (top-grt-r16, top-grt-r17).
export SKIP_ANTENNA_REPAIR = 1
# Detailed routing stops after 12 passes, so that a route that has not converged still
# leaves a database whose violations sign-off reports and the ECO's route works on. The
# top's first route took 5 h 25 min to its 22nd pass (98 markers) and 2 h 50 min to its
# 12th (324); the first two passes ran 7.6 threads wide, the later ones 2 to 3 (top-route-r22).
export DETAILED_ROUTE_END_ITERATION = 12
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/detail_route.tcl

# FINISH
# The slices' layout is merged into the top's GDS, as the one after the slice's timing ECO.
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(REPO_DIR)/build/flow/swe_slice/results/asap7/swe_slice/eco/6_final.gds
