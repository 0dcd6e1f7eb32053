# HAND-OFF VIEWS
# Each revision's views come from its final databases, which are only read. A0 takes each
# level's timing ECO where it exists, and B0 the results of its metal-only ECO. The top's
# work folder is a variable, so that a copy of a finished top run can serve.
HANDOFF_BUILD = $(REPO_ROOT)/build/handoff
HANDOFF_SLICE_WORK ?= $(REPO_ROOT)/build/flow/swe_slice
HANDOFF_TOP_WORK ?= $(REPO_ROOT)/build/flow/swe_top
HANDOFF_B0_SLICE_RESULTS ?= $(B0_SLICE_RESULTS)
HANDOFF_B0_TOP_RESULTS ?= $(B0_TOP_RESULTS)
HANDOFF_THREADS ?= 1

HANDOFF_SLICE_RESULTS = $(HANDOFF_SLICE_WORK)/results/asap7/swe_slice
HANDOFF_TOP_RESULTS = $(HANDOFF_TOP_WORK)/results/asap7/swe_top
HANDOFF_A0_SLICE_DB = $(abspath $(lastword $(wildcard $(HANDOFF_SLICE_RESULTS)/base/6_final.odb $(HANDOFF_SLICE_RESULTS)/eco/6_final.odb)))
HANDOFF_A0_TOP_DB = $(abspath $(lastword $(wildcard $(HANDOFF_TOP_RESULTS)/base/6_final.odb $(HANDOFF_TOP_RESULTS)/eco/6_final.odb \
	$(HANDOFF_TOP_RESULTS)/closure/6_final.odb)))
HANDOFF_B0_SLICE_DB = $(if $(HANDOFF_B0_SLICE_RESULTS),$(abspath $(wildcard $(HANDOFF_B0_SLICE_RESULTS)/6_final.odb)))
HANDOFF_B0_TOP_DB = $(if $(HANDOFF_B0_TOP_RESULTS),$(abspath $(wildcard $(HANDOFF_B0_TOP_RESULTS)/6_final.odb)))

HANDOFF_MACRO_LIBS = $(foreach macro,fakeregfile_64x64 fakeram_32x46 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
HANDOFF_CORNERS = SS TT FF
HANDOFF_SLICE_VIEWS_SDC = $(REPO_ROOT)/flow/abstract/swe_slice_views.sdc
HANDOFF_TOP_VIEWS_SDC = $(REPO_ROOT)/flow/handoff/swe_top_views.sdc
HANDOFF_SLICE_MODES = "func=$(REPO_ROOT)/constraints/swe_slice.sdc shift=$(REPO_ROOT)/constraints/swe_slice.sdc"
HANDOFF_TOP_MODES = "func=$(REPO_ROOT)/constraints/swe_top.sdc shift=$(REPO_ROOT)/constraints/swe_top_shift.sdc"

# $(call handoff_session,CONFIG,REVISION,STEP[_CASE],SETTINGS)
handoff_session = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(REPO_ROOT)/flow/$(1)/config.mk REPO_ROOT=$(REPO_ROOT) \
	WORK_HOME=$(HANDOFF_BUILD)/work/$(2) LOG_DIR=$(HANDOFF_BUILD)/logs/$(2) NUM_CORES=$(HANDOFF_THREADS) \
	run RUN_SCRIPT=$(REPO_ROOT)/flow/handoff/views.tcl RUN_LOG_NAME_STEM=$(1)_$(3) HANDOFF_STEP=$(firstword $(subst _, ,$(3))) $(4)

# $(call handoff_level,CONFIG,DESIGN,REVISION,DATABASE,LIBRARIES,VIEWS SDC,MODE FILES)
# The libraries may name the corner as CORNER. The mode files are given as MODE=FILE.
define handoff_level
	@test -n "$(4)" || { echo "no final database of $(2) for $(3)" >&2; exit 1; }
	@mkdir -p $(HANDOFF_BUILD)/$(3)
	cp $(dir $(4))6_final.gds $(HANDOFF_BUILD)/$(3)/$(2).gds
	$(call handoff_session,$(1),$(3),layout,HANDOFF_DESIGN=$(2) HANDOFF_DIR=$(HANDOFF_BUILD)/$(3) HANDOFF_DB=$(4))
	for mode in func shift; do \
	  sdc=$$(echo $(7) | tr ' ' '\n' | sed -n "s/^$$mode=//p"); \
	  libs=$$(echo '$(5)' | sed "s/CORNER/SS/g"); \
	  $(call handoff_session,$(1),$(3),sdc_$$mode,HANDOFF_DESIGN=$(2) HANDOFF_DIR=$(HANDOFF_BUILD)/$(3) HANDOFF_DB=$(4) HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc HANDOFF_LIBS="$$libs") || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  libs=$$(echo '$(5)' | sed "s/CORNER/$$corner/g"); \
	  $(call handoff_session,$(1),$(3),liberty_$$corner,HANDOFF_DESIGN=$(2) HANDOFF_DIR=$(HANDOFF_BUILD)/$(3) HANDOFF_DB=$(4) HANDOFF_CORNER=$$corner HANDOFF_SDC=$(6) HANDOFF_LIBS="$$libs") || exit 1; \
	done
endef

.PHONY: handoff handoff-A0 handoff-B0 handoff-slice-A0 handoff-top-A0 handoff-slice-B0 handoff-top-B0

# Each level of B0, with its layout XOR against A0, joins once its database exists.
handoff: handoff-A0 $(if $(HANDOFF_B0_SLICE_DB),handoff-slice-B0 handoff-xor-slice) \
  $(if $(HANDOFF_B0_TOP_DB),handoff-top-B0 handoff-xor-top)

handoff-A0: handoff-top-A0
handoff-B0: handoff-top-B0

handoff-top-A0 handoff-top-B0: handoff-top-%: handoff-slice-%

# The slice's constraint file holds both modes, and the top has one file for each.
handoff-slice-A0 handoff-slice-B0: handoff-slice-%:
	$(call handoff_level,slice,swe_slice,$*,$(HANDOFF_$*_SLICE_DB),$(HANDOFF_MACRO_LIBS),$(HANDOFF_SLICE_VIEWS_SDC),$(HANDOFF_SLICE_MODES))

# The top's timing models and constraints read the slice's own model of the same corner.
handoff-top-A0 handoff-top-B0: handoff-top-%:
	$(call handoff_level,top,swe_top,$*,$(HANDOFF_$*_TOP_DB),$(HANDOFF_BUILD)/$*/swe_slice_CORNER.lib,$(HANDOFF_TOP_VIEWS_SDC),$(HANDOFF_TOP_MODES))

# LAYOUT XOR
# B0 against A0 at each level, layer by layer. Any difference below M1 fails.
.PHONY: handoff-xor handoff-xor-slice handoff-xor-top
handoff-xor: handoff-xor-slice handoff-xor-top

handoff-xor-slice: $(if $(HANDOFF_B0_SLICE_DB),handoff-slice-B0)
handoff-xor-top: $(if $(HANDOFF_B0_TOP_DB),handoff-top-B0)

handoff-xor-slice handoff-xor-top: handoff-xor-%:
	python3 $(REPO_ROOT)/scripts/checks/layout_xor.py --threads $(HANDOFF_THREADS) $(HANDOFF_BUILD)/A0/swe_$*.gds $(HANDOFF_BUILD)/B0/swe_$*.gds \
	  swe_$* $(HANDOFF_BUILD)/xor_swe_$*.rpt
