export DESIGN_NAME     = swe_slice
export DESIGN_NICKNAME = swe_slice

include $(REPO_ROOT)/flow/common/asap7.mk

SLICE_DIR = $(REPO_ROOT)/flow/slice
COMMON_DIR = $(REPO_ROOT)/flow/common
export COMMON_FLOW_DIR = $(COMMON_DIR)

# SOURCES
export VERILOG_FILES = $(REPO_ROOT)/rtl/common/swe_clock_gate.sv \
                       $(sort $(wildcard $(REPO_ROOT)/rtl/mem/*.sv)) \
                       $(sort $(wildcard $(REPO_ROOT)/rtl/slice/*.sv))
export SDC_FILE      = $(REPO_ROOT)/constraints/swe_slice.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export TIMING_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 938
# Every register array is mapped to registers before the memory passes.
export SYNTH_CANONICALIZE_TCL = $(SLICE_DIR)/synth_memories.tcl

# SRAM MACROS
SLICE_MACROS = fakeregfile_64x64 fakeram_32x46 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# Synthesis maps at the slow corner alone. Every later stage times the slow and the fast
# corner, the SRAMs with their one typical view in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The core is sized so that the routed slice holds 52% at most: the SRAMs and the
# synthesized cells, plus scan, the tree and the hold cells at the SRAM pins, came to
# 8,179 um2 at global route (slice-grt-r1). The margins keep the rails off the die edge.
export DIE_AREA  = 0 0 157.68 105.3
export CORE_AREA = 0.54 1.08 157.14 104.22
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(SLICE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 1.0
export PDN_TCL              = $(SLICE_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY                 = 0.62
export SCAN_CHAINS                   = clk:6
export SCAN_CHAIN_FILE               = $(WORK_HOME)/scan_chains.json
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(SLICE_DIR)/pins.tcl
export SLICE_PIN_TABLE               = $(SLICE_DIR)/pin_table.txt
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export POST_GLOBAL_PLACE_TCL         = $(COMMON_DIR)/placement_checks.tcl

# SPARE CELLS
# The tree and timing repair add cell area after this step, and the spares must still
# hold 2% of it when routed.
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/spares.tcl
export SPARE_DENSE_CELLS     = u_match/*
export SPARE_AREA_PCT        = 2.6
export SCAN_CHAIN_SPARE_FILE = $(WORK_HOME)/scan_chains_spares.json

# CLOCK TREE
# Gated branches are balanced against the free ones. Port budgets count from the tree,
# so timing repair runs only once the SDC has been read again after it.
export PRE_CTS_TCL            = $(COMMON_DIR)/clock_tree_setup.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/clock_tree_repair.tcl
export CLOCK_WIRE_LAYER       = M5
export MACRO_CLOCK_BUFFER     = BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
                                -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
                                -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired with 16 ps to spare. 6 ps of it is for flat timing, where hold inside
# the slice reads 4 to 6 ps worse than alone, and the rest for what routing takes back
# (12 ps from the tree to the routed slice in slice-route-r4).
export HOLD_SLACK_MARGIN      = 16

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(SLICE_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_report.tcl

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_report.tcl
