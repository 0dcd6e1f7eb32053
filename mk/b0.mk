# B0 STEPPING
# A0 stays as its RTL and scripts build it. B0's RTL is A0's with the patches of eco/
# applied to a copy, and each level's B0 database is a metal-only ECO on that level's
# final A0 database, written as the flow variant b0 of the level's work folder. The
# synthesis of the patched RTL lands in the same variant.
B0_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
B0_RTL_WORK := $(B0_REPO)/build/b0
B0_RTL := $(B0_RTL_WORK)/rtl
B0_PATCHES := $(sort $(wildcard $(B0_REPO)/eco/*.patch))
B0_THREADS = 8
B0_TOP_THREADS = 12
B0_ROUTE_PASSES = 20

# The B0 work folders may be set apart from A0's, and the A0 databases that the ECOs
# start from stay where A0's flow writes them.
B0_SLICE_WORK ?= $(SLICE_WORK)
B0_SLICE_RESULTS = $(B0_SLICE_WORK)/results/asap7/swe_slice/b0
B0_TOP_WORK ?= $(TOP_WORK)
B0_TOP_RESULTS = $(B0_TOP_WORK)/results/asap7/swe_top/b0

# The A0 slice that B0 starts from is the timing ECO's result.
B0_SLICE_SOURCE ?= $(SLICE_ECO_RESULTS)
B0_SLICE_SOURCE_DRC ?= $(subst /results/,/reports/,$(B0_SLICE_SOURCE))/6_eco_route_drc.rpt

# The A0 top that B0 starts from: the closure ECO's result when there is one, else the
# timing ECO's, else the routed top. Each names its route report after its own step.
B0_TOP_SOURCE ?= $(firstword $(wildcard $(TOP_CLOSURE_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.odb) \
	$(TOP_RESULTS)/6_final.odb)
B0_TOP_SOURCE_DRC ?= $(subst /results/,/reports/,$(dir $(B0_TOP_SOURCE)))$(if \
	$(filter $(TOP_CLOSURE_RESULTS)/6_final.odb,$(B0_TOP_SOURCE)),6_closure_route_drc.rpt,$(if \
	$(filter $(TOP_ECO_RESULTS)/6_final.odb,$(B0_TOP_SOURCE)),6_eco_route_drc.rpt,5_route_drc.rpt))

.PHONY: b0-rtl b0-synth-slice b0-synth-top slice-b0 top-b0 b0-slice-abstract b0-reach b0

# RTL
b0-rtl: $(B0_RTL)/patched

$(B0_RTL)/patched: $(wildcard $(B0_REPO)/rtl/*/*.sv) $(B0_PATCHES)
	rm -rf $(B0_RTL)
	mkdir -p $(B0_RTL_WORK)
	cp -r $(B0_REPO)/rtl $(B0_RTL)
	for patch in $(B0_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(B0_RTL_WORK) < $$patch || exit 1; \
	done
	touch $@

# SYNTHESIS
# The patched RTL through A0's own synthesis, for sign-off's equivalence of the B0
# netlist. Nothing of it is placed.
B0_SLICE_FILES = $(B0_RTL)/common/swe_clock_gate.sv \
	$(patsubst $(B0_REPO)/rtl/%,$(B0_RTL)/%,$(sort $(wildcard $(B0_REPO)/rtl/mem/*.sv)) $(sort $(wildcard $(B0_REPO)/rtl/slice/*.sv)))
B0_TOP_FILES = $(patsubst $(B0_REPO)/rtl/%,$(B0_RTL)/%,$(sort $(wildcard $(B0_REPO)/rtl/common/*.sv)) \
	$(sort $(wildcard $(B0_REPO)/rtl/top/*.sv)))

B0_SLICE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(B0_REPO)/flow/slice/config.mk \
	REPO_ROOT=$(B0_REPO) \
	WORK_HOME=$(B0_SLICE_WORK) \
	NUM_CORES=$(B0_THREADS) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'

B0_TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(B0_REPO)/flow/top/config.mk \
	WORK_HOME=$(B0_TOP_WORK) \
	ABSTRACT_DIR=$(ABSTRACT_WORK) \
	NUM_CORES=$(B0_TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

b0-synth-slice: b0-rtl
	$(B0_SLICE_ORFS) FLOW_VARIANT=b0 VERILOG_FILES='$(B0_SLICE_FILES)' synth

b0-synth-top: b0-rtl
	$(B0_TOP_ORFS) FLOW_VARIANT=b0 VERILOG_FILES='$(B0_TOP_FILES)' synth

# ECO
# Each level's ECO reads the final A0 database and writes its own variant (b0), whose
# report and GDS ORFS then makes as for any final database. Each runs as often as its
# detailed route stops on pin access (eco_attempts).
slice-b0: b0-rtl
	test -f $(B0_SLICE_SOURCE)/6_final.odb || $(MAKE) --no-print-directory slice-eco
	$(call eco_attempts,$(B0_SLICE_ORFS) run FLOW_VARIANT=b0 RUN_SCRIPT=$(B0_REPO)/flow/b0/slice_eco.tcl RUN_LOG_NAME_STEM=6_b0 \
	  B0_SOURCE_DIR=$(B0_SLICE_SOURCE) B0_ROUTE_PASSES=$(B0_ROUTE_PASSES) \
	  B0_ROUTED_DRC=$(B0_SLICE_SOURCE_DRC),$(B0_SLICE_WORK)/logs/asap7/swe_slice/b0/6_b0.log)
	test -f $(B0_SLICE_RESULTS)/6_1_fill.odb
	$(B0_SLICE_ORFS) FLOW_VARIANT=b0 do-6_report do-gds

# The B0 top merges the B0 slice's GDS.
top-b0: b0-rtl
	test -f $(B0_TOP_SOURCE) || $(MAKE) --no-print-directory top-closure
	test -f $(B0_SLICE_RESULTS)/6_final.gds || $(MAKE) --no-print-directory slice-b0
	$(call eco_attempts,$(B0_TOP_ORFS) run FLOW_VARIANT=b0 RUN_SCRIPT=$(B0_REPO)/flow/b0/top_eco.tcl RUN_LOG_NAME_STEM=6_b0 \
	  B0_SOURCE_DIR=$(dir $(B0_TOP_SOURCE)) B0_ROUTE_PASSES=$(B0_ROUTE_PASSES) \
	  B0_ROUTED_DRC=$(B0_TOP_SOURCE_DRC),$(B0_TOP_WORK)/logs/asap7/swe_top/b0/6_b0.log)
	test -f $(B0_TOP_RESULTS)/6_1_fill.odb
	$(B0_TOP_ORFS) FLOW_VARIANT=b0 ADDITIONAL_GDS=$(B0_SLICE_RESULTS)/6_final.gds do-6_report do-gds

# SLICE VIEWS
# The B0 top and its sign-off read the B0 slice through views written as A0's are.
B0_ABSTRACT ?= $(ABSTRACT_WORK)/b0

b0-slice-abstract:
	test -f $(B0_SLICE_RESULTS)/6_final.odb || $(MAKE) --no-print-directory slice-b0
	for view in lef slow typical fast; do \
	  $(B0_SLICE_ORFS) WORK_HOME=$(B0_ABSTRACT)/work LOG_DIR=$(B0_ABSTRACT)/logs run \
	    RUN_SCRIPT=$(B0_REPO)/flow/abstract/write_view.tcl RUN_LOG_NAME_STEM=$$view \
	    ABSTRACT_VIEW=$$view ABSTRACT_DB=$(B0_SLICE_RESULTS)/6_final.odb ABSTRACT_DIR=$(B0_ABSTRACT) \
	    ABSTRACT_SDC=$(B0_REPO)/flow/abstract/swe_slice_views.sdc || exit 1; \
	done

# SPARE REACH
# Each change's cells must stand in spare groups within the specification's 20 um of
# the logic they join, on the A0 database that the ECO starts from.
B0_REACH_UM = 20
B0_REACH = openroad -exit -no_init -threads 1 $(B0_REPO)/flow/b0/spare_reach.tcl

b0-reach:
	mkdir -p $(B0_SLICE_WORK)/reports $(B0_TOP_WORK)/reports
	B0_LEVEL=slice B0_REACH_DB=$(B0_SLICE_SOURCE)/6_final.odb B0_REACH_UM=$(B0_REACH_UM) \
	  B0_REACH_REPORT=$(B0_SLICE_WORK)/reports/b0_spare_reach.rpt $(B0_REACH); \
	slice=$$?; \
	B0_LEVEL=top B0_REACH_DB=$(B0_TOP_SOURCE) B0_REACH_UM=$(B0_REACH_UM) \
	  B0_REACH_REPORT=$(B0_TOP_WORK)/reports/b0_spare_reach.rpt $(B0_REACH); \
	top=$$?; \
	test $$slice -eq 0 -a $$top -eq 0

b0: slice-b0 b0-slice-abstract top-b0 b0-synth-slice b0-synth-top
