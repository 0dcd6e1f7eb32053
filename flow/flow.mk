REPO_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(REPO_ROOT)/build/flow
FLOW_HOME  ?= /opt/orfs/flow

# Six threads, fixed, so that placement repeats from run to run. Detailed routing, which
# repeats at any fixed count, takes eight.
FLOW_THREADS = 6
ROUTE_THREADS = 8

# The platform's config.mk overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, and without it every flop maps to DFFHQN for the scan swap.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS for one level: $(call orfs,CONFIG DIRECTORY,DESIGN NAME)
# Its makefile is not safe in parallel, so it runs with one job under any make -j.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(REPO_ROOT)/flow/$(1)/config.mk \
	REPO_ROOT=$(REPO_ROOT) \
	WORK_HOME=$(FLOW_BUILD)/$(2) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# An ECO whose detailed route stops on pin access (FLW-0979) has listed the pin's net, and
# its next run reroutes that net too, up to eight runs.
ECO_ATTEMPTS = 8
# $(call eco_attempts,COMMAND,LOG)
eco_attempts = for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  $(1) && break; \
	  grep -q "FLW-0979" $(2) && [ $$attempt -lt $(ECO_ATTEMPTS) ] || exit 1; \
	done

# SLICE
SLICE_WORK = $(FLOW_BUILD)/swe_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/swe_slice/base
SLICE_ORFS = $(call orfs,slice,swe_slice)

.PHONY: slice-synth slice-floorplan slice-place slice-detail-place slice-timing slice-check
.PHONY: slice-cts slice-grt slice-route slice-final

# ORFS redoes a stage when its input database is newer, but it tracks neither hooks nor
# settings. From detailed placement on, each stage keeps a digest of those, and a stage
# whose digest has changed loses its first database, so that ORFS redoes it and every
# stage after it.
SLICE_SETTINGS = $(REPO_ROOT)/flow/slice/config.mk $(REPO_ROOT)/flow/common/asap7.mk
SLICE_DIGESTS = $(SLICE_WORK)/digests

# $(call stage_digest,STAGE,FILES,FIRST DATABASE)
define stage_digest
	@mkdir -p $(SLICE_DIGESTS)
	@sha1sum $(2) > $(SLICE_DIGESTS)/$(1).new
	@if cmp -s $(SLICE_DIGESTS)/$(1).new $(SLICE_DIGESTS)/$(1); then \
	  rm $(SLICE_DIGESTS)/$(1).new; \
	else \
	  mv $(SLICE_DIGESTS)/$(1).new $(SLICE_DIGESTS)/$(1); \
	  rm -f $(SLICE_RESULTS)/$(3); \
	fi
endef

# Synthesis and the floorplan are tracked by digest like the later stages, so that a
# changed RTL file or hook redoes them whatever the files' dates.
slice-synth:
	$(call stage_digest,synth,$(SLICE_SETTINGS) $(REPO_ROOT)/constraints/swe_slice.sdc \
	  $(REPO_ROOT)/flow/slice/synth_memories.tcl $(REPO_ROOT)/rtl/common/swe_clock_gate.sv \
	  $(sort $(wildcard $(REPO_ROOT)/rtl/mem/*.sv)) $(sort $(wildcard $(REPO_ROOT)/rtl/slice/*.sv)),1_1_yosys_canonicalize.rtlil)
	$(SLICE_ORFS) synth

slice-floorplan: slice-synth
	$(call stage_digest,floorplan,$(SLICE_SETTINGS) $(REPO_ROOT)/flow/slice/macros.tcl \
	  $(REPO_ROOT)/flow/slice/pdn.tcl $(REPO_ROOT)/flow/common/scan_swap.tcl,2_1_floorplan.odb)
	$(SLICE_ORFS) floorplan

# Global placement ends in the CI checks of flow/common/placement_checks.tcl. The scan
# stitch, pin and check hooks are tracked from its first step on.
slice-place: slice-floorplan
	$(call stage_digest,place,$(SLICE_SETTINGS) $(REPO_ROOT)/flow/common/scan_stitch.tcl \
	  $(REPO_ROOT)/flow/slice/pins.tcl $(REPO_ROOT)/flow/slice/pin_table.txt \
	  $(REPO_ROOT)/flow/common/placement_checks.tcl,3_1_place_gp_skip_io.odb)
	$(SLICE_ORFS) 3_3_place_gp

slice-detail-place: slice-place
	$(call stage_digest,detail_place,$(SLICE_SETTINGS) $(REPO_ROOT)/flow/common/spares.tcl,3_5_place_dp.odb)
	$(SLICE_ORFS) place

slice-timing: slice-detail-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(REPO_ROOT)/flow/common/report_placement.tcl RUN_LOG_NAME_STEM=3_timing

slice-check: slice-place
	openroad -python -exit -no_init $(REPO_ROOT)/scripts/check_floorplan.py \
	  $(SLICE_RESULTS)/3_3_place_gp.odb $(REPO_ROOT)/flow/slice/config.mk $(SLICE_WORK)/scan_chains.json

# The tree reads the committed SDC again once it is built.
slice-cts: slice-detail-place
	$(call stage_digest,cts,$(SLICE_SETTINGS) $(REPO_ROOT)/constraints/swe_slice.sdc \
	  $(REPO_ROOT)/flow/common/clock_tree_setup.tcl $(REPO_ROOT)/flow/common/clock_tree_repair.tcl \
	  $(REPO_ROOT)/flow/common/corner_timing.tcl,4_1_cts.odb)
	$(SLICE_ORFS) cts

# Global routing is judged on its own before detailed routing starts.
slice-grt: slice-cts
	$(call stage_digest,grt,$(SLICE_SETTINGS) $(REPO_ROOT)/flow/slice/global_route.tcl \
	  $(REPO_ROOT)/flow/common/global_route_report.tcl $(REPO_ROOT)/flow/common/corner_timing.tcl,5_1_grt.odb)
	$(SLICE_ORFS) grt

slice-route: slice-grt
	$(SLICE_ORFS) NUM_CORES=$(ROUTE_THREADS) route

slice-final: slice-route
	$(call stage_digest,final,$(SLICE_SETTINGS) $(REPO_ROOT)/flow/common/final_report.tcl \
	  $(REPO_ROOT)/flow/common/corner_timing.tcl,6_1_fill.odb)
	$(SLICE_ORFS) finish

# The timing ECO works on a copy of the routed slice in a variant of its own, so that
# the routed database stays as it is. Only added and resized cells move. Its result is
# the slice that sign-off and the top take. It is redone when the routed slice or the
# ECO's scripts change. Hold is repaired with the 6 ps that flat timing takes from a block.
# It runs in one round, which repairs setup to a margin of 30 ps by threshold voltage
# alone, so no wire moves for it (flow/slice/eco_timing.tcl). Two rounds with sizing left
# -10.2 ps (slice-route-r9), since every resized cell had its nets routed again.
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/swe_slice/eco
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/swe_slice
# $(call slice_eco_round,VARIANT,SOURCE DIRECTORY,SOURCE ROUTE REPORT,SETUP MARGIN)
slice_eco_round = \
	$(SLICE_ORFS) NUM_CORES=$(ROUTE_THREADS) run FLOW_VARIANT=$(1) RUN_SCRIPT=$(REPO_ROOT)/flow/slice/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=6_eco ECO_SOURCE_DIR=$(2) ECO_SOURCE_DRC=$(3) ECO_SETUP_MARGIN=$(4) ECO_HOLD_MARGIN=6 \
	  ECO_PARASITICS_DIR=$(REPO_ROOT)/build/signoff/swe_slice/parasitics && \
	cp $(SLICE_WORK)/results/asap7/swe_slice/$(1)/6_1_fill.sdc $(SLICE_WORK)/results/asap7/swe_slice/$(1)/6_final.sdc && \
	$(SLICE_ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=$(1) do-6_report do-gds
.PHONY: slice-eco
slice-eco: slice-final
	$(call stage_digest,eco,$(SLICE_SETTINGS) $(SLICE_RESULTS)/6_final.odb $(REPO_ROOT)/flow/slice/eco_timing.tcl $(REPO_ROOT)/flow/common/eco_extract.tcl \
	  $(REPO_ROOT)/flow/common/final_report.tcl $(REPO_ROOT)/flow/common/corner_timing.tcl $(REPO_ROOT)/flow/flow.mk,../eco/6_final.odb)
	test -f $(SLICE_ECO_RESULTS)/6_final.odb || { \
	  $(call slice_eco_round,eco,$(SLICE_RESULTS),$(SLICE_REPORTS)/base/5_route_drc.rpt,30); }
