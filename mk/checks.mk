FLOW_HOME ?= /opt/orfs/flow

CHECKS_BUILD = build/checks
CHECKS_CASES = tests/cases/checks
CHECKS_SLICE_RESULTS = build/flow/swe_slice/results/asap7/swe_slice/base
CHECKS_TOP_RESULTS = build/flow/swe_top/results/asap7/swe_top/base
CHECKS_SLICE_SIGNOFF ?= build/signoff/swe_slice
CHECKS_TOP_SIGNOFF ?= build/signoff/swe_top
CHECKS_MACROS = fakeregfile_64x64 fakeram_32x46 fakeram7_64x28
CHECKS_MODELS = $(sort $(wildcard macros/*.v))
CHECKS_CLOCK_GATE = tb/cells/ICGx1_ASAP7_75t_R.v
CHECKS_OWN = scripts/own_check.sh
CHECKS_EXPECT_FAILURE = scripts/checks/expect_failure.sh
CHECKS_OPENROAD = openroad -python -no_init -no_splash -exit
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECKS_LEF = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach flavor,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CHECKS_FLOORPLAN_LEF = $(CHECKS_LEF) $(ASAP7_LEF_DIR)/fakeregfile_64x64.lef

# The furthest database of each level, placed at least; each level's timing ECO comes last,
# and the top's closure ECO after that.
CHECKS_STAGES = 3_place 4_cts 5_route 6_final
CHECKS_SLICE_DB ?= $(lastword $(wildcard $(foreach stage,$(CHECKS_STAGES),$(CHECKS_SLICE_RESULTS)/$(stage).odb) \
                     $(CHECKS_SLICE_RESULTS)/../eco/6_final.odb))
CHECKS_TOP_DB ?= $(lastword $(wildcard $(foreach stage,$(CHECKS_STAGES),$(CHECKS_TOP_RESULTS)/$(stage).odb) \
                   $(CHECKS_TOP_RESULTS)/../eco/6_final.odb $(CHECKS_TOP_RESULTS)/../closure/6_final.odb))

# The figures of the listed misses in signoff/pending, as each check prints them. A listed
# check that fails without its figure, by a crash or with another figure, fails here.
LAYOUT_SLICE_MISS = utilization 53.3% is above
FLAT_TIMING_MISS = setup misses by 0.0276 ns in func at slow

# $(call checks_need,DATABASE,LEVEL)
checks_need = @test -n "$(1)" || { echo "no placed database of $(2) ($(CHECKS_STAGES:=.odb))" >&2; exit 1; }

.PHONY: checks checks-reset-x checks-scan-slice checks-scan-top checks-layout-slice checks-layout-top
.PHONY: checks-scan-isolation checks-flat-timing checks-selftest

checks: checks-reset-x checks-scan-slice checks-scan-top checks-scan-isolation checks-layout-slice checks-layout-top checks-flat-timing

# RESET
checks-reset-x:
	$(CHECKS_OWN) reset_x python3 scripts/checks/reset_x.py --build $(CHECKS_BUILD)/reset_x \
	  --top rtl/common/*.sv rtl/top/*.sv \
	  --slice rtl/common/*.sv rtl/mem/*.sv rtl/slice/*.sv \
	  --models $(CHECKS_MODELS) $(CHECKS_CLOCK_GATE)

# SCAN SHIFT
# After detailed placement the spare flops are on the chains, so their record is the one to match.
checks-scan-slice:
	$(call checks_need,$(CHECKS_SLICE_DB),swe_slice)
	$(CHECKS_OWN) scan_shift_slice python3 scripts/checks/scan_shift.py --level swe_slice --chains 6 \
	  --build $(CHECKS_BUILD)/scan_slice --odb $(CHECKS_SLICE_DB) \
	  --chain-file build/flow/swe_slice/scan_chains_spares.json \
	  --models $(CHECKS_MODELS) --clock-gate $(CHECKS_CLOCK_GATE) \
	  --clocks clk --hold scan_en=1 rst_n=1

# Chains 0 to 47 run through the slices, so the slice's netlist comes in as well. The spare
# flops join the top's chains after detailed placement.
checks-scan-top:
	$(call checks_need,$(CHECKS_TOP_DB),swe_top)
	$(call checks_need,$(CHECKS_SLICE_DB),swe_slice)
	$(CHECKS_OWN) scan_shift_top python3 scripts/checks/scan_shift.py --level swe_top --chains 58 \
	  --build $(CHECKS_BUILD)/scan_top --odb $(CHECKS_TOP_DB) $(CHECKS_SLICE_DB) \
	  --chain-file build/flow/swe_top/scan_chains_spares.json \
	  --models $(CHECKS_MODELS) --clock-gate $(CHECKS_CLOCK_GATE) \
	  --clocks clk pclk --hold scan_en=1 rst_n=1 presetn=1

# LAYOUT
checks-layout-slice:
	$(call checks_need,$(CHECKS_SLICE_DB),swe_slice)
	$(CHECKS_OWN) layout_slice --miss "$(LAYOUT_SLICE_MISS)" $(CHECKS_OPENROAD) scripts/checks/layout.py --level slice --odb $(CHECKS_SLICE_DB)

checks-layout-top:
	$(call checks_need,$(CHECKS_TOP_DB),swe_top)
	$(CHECKS_OWN) layout_top $(CHECKS_OPENROAD) scripts/checks/layout.py --level top --odb $(CHECKS_TOP_DB)

# SCAN ISOLATION
# The proof behind the functional mode's false paths on the slices' scan ports: with scan_en
# low, random scan inputs leave every flop and output as they are with the inputs low.
checks-scan-isolation:
	$(call checks_need,$(CHECKS_TOP_DB),swe_top)
	$(call checks_need,$(CHECKS_SLICE_DB),swe_slice)
	$(CHECKS_OWN) scan_isolation python3 scripts/checks/scan_isolation.py --level swe_top \
	  --build $(CHECKS_BUILD)/scan_isolation --odb $(CHECKS_TOP_DB) $(CHECKS_SLICE_DB) \
	  --models $(CHECKS_MODELS) --clock-gate $(CHECKS_CLOCK_GATE) --clocks clk pclk \
	  --resets rst_n presetn --hold scan_en=0 --scan-bits 0-47

# FLAT TIMING
# It reads what each level's sign-off run wrote: the final netlist, parasitics and figures.
checks-flat-timing:
	$(CHECKS_OWN) flat_timing --miss "$(FLAT_TIMING_MISS)" python3 scripts/checks/flat_timing.py --build $(CHECKS_BUILD)/flat_timing \
	  --instances u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7 \
	  --top-netlist $(CHECKS_TOP_SIGNOFF)/layout/final.v \
	  --block-netlist $(CHECKS_SLICE_SIGNOFF)/layout/final.v \
	  --top-spef '$(CHECKS_TOP_SIGNOFF)/parasitics/{corner}.spef' \
	  --block-spef '$(CHECKS_SLICE_SIGNOFF)/parasitics/{corner}.spef' \
	  --sdc func=constraints/swe_top.sdc shift=constraints/swe_top_shift.sdc \
	  --macro-liberty $(foreach macro,$(CHECKS_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib) \
	  --typical-only $(CHECKS_MACROS) \
	  --top-report $(CHECKS_TOP_SIGNOFF)/report.json \
	  --block-report $(CHECKS_SLICE_SIGNOFF)/report.json

# SELF-TEST
# Each check runs on a small broken input and must fail on the fault that was put into it.
# The floorplan check also runs on its case cut off in the components, which odb cannot
# read, and must say so itself.
checks-selftest:
	$(CHECKS_EXPECT_FAILURE) "UNKNOWN apb_irq" -- \
	  python3 scripts/checks/reset_x.py --build $(CHECKS_BUILD)/selftest/reset_x \
	  --top $(CHECKS_CASES)/reset_x_top.sv --models $(CHECKS_MODELS) $(CHECKS_CLOCK_GATE)
	$(CHECKS_EXPECT_FAILURE) "chain 1 inverts 4 times" "chain 1: 200 of 200 shifted bits wrong" -- \
	  python3 scripts/checks/scan_shift.py --level scan_case --chains 2 \
	  --build $(CHECKS_BUILD)/selftest/scan_shift --netlist $(CHECKS_CASES)/scan_shift_inverted.v \
	  --clock-gate $(CHECKS_CLOCK_GATE)
	$(CHECKS_EXPECT_FAILURE) "utilization 69.0% is above" "SLVT cells are 50.0%" "no spare cells" -- \
	  $(CHECKS_OPENROAD) scripts/checks/layout.py --level slice \
	  --def $(CHECKS_CASES)/layout_slice.def --lef $(CHECKS_LEF)
	$(CHECKS_EXPECT_FAILURE) "a channel is 15.00 um wide" "1 instances in the keep-out" "M3 shapes in the keep-out" -- \
	  $(CHECKS_OPENROAD) scripts/checks/layout.py --level top \
	  --def $(CHECKS_CASES)/layout_top.def --lef $(CHECKS_LEF) $(CHECKS_CASES)/layout_partition.lef
	$(CHECKS_EXPECT_FAILURE) "utilization 38.6% placed" "port l3_req is not on the south edge" \
	  "port tsv_data is on M6" "differs from the order" "spans clock roots" \
	  "counts 10 macros, 9 logic cells and 3 taps as the layout check does, without 1 fill" \
	  "scan_in\[0\] -> scan_out\[0\]: 2 flops on \['clk'\]" \
	  "chain scan_in\[2\] is recorded on clk but clocked from scan_clk" \
	  "passes through u_clock_and (AND2x2_ASAP7_75t_R)" "MIN_ROUTING_LAYER is M1, not M2" -- \
	  $(CHECKS_OPENROAD) scripts/check_floorplan.py --def $(CHECKS_CASES)/floorplan_slice.def \
	  --lef $(CHECKS_FLOORPLAN_LEF) $(CHECKS_CASES)/floorplan_slice.mk $(CHECKS_CASES)/floorplan_slice_chains.json
	@mkdir -p $(CHECKS_BUILD)/selftest
	head -n 30 $(CHECKS_CASES)/floorplan_slice.def > $(CHECKS_BUILD)/selftest/floorplan_truncated.def
	$(CHECKS_EXPECT_FAILURE) "FAIL cannot read $(CHECKS_BUILD)/selftest/floorplan_truncated.def: openroad stopped" -- \
	  $(CHECKS_OPENROAD) scripts/check_floorplan.py --def $(CHECKS_BUILD)/selftest/floorplan_truncated.def \
	  --lef $(CHECKS_FLOORPLAN_LEF) $(CHECKS_CASES)/floorplan_slice.mk $(CHECKS_CASES)/floorplan_slice_chains.json
	$(CHECKS_EXPECT_FAILURE) "flop_b0/QN differs" -- \
	  python3 scripts/checks/scan_isolation.py --level scan_case \
	  --build $(CHECKS_BUILD)/selftest/scan_isolation --netlist $(CHECKS_CASES)/scan_isolation_leak.v \
	  --clock-gate $(CHECKS_CLOCK_GATE) --clocks clk --resets rst_n --hold scan_en=0 --scan-bits 0-1
	@mkdir -p $(CHECKS_BUILD)/selftest
	printf 'case_listed  a listed miss, 1.5 ps\n' > $(CHECKS_BUILD)/selftest/pending
	OWN_CHECK_PENDING=$(CHECKS_BUILD)/selftest/pending $(CHECKS_EXPECT_FAILURE) "called without the text of its figure" -- \
	  $(CHECKS_OWN) case_listed sh -c 'echo "Segmentation fault"; exit 139'
	OWN_CHECK_PENDING=$(CHECKS_BUILD)/selftest/pending $(CHECKS_EXPECT_FAILURE) "OWN CHECK case_listed: FAIL (exit 139)" -- \
	  $(CHECKS_OWN) case_listed --miss "misses by 1.5 ps" sh -c 'echo "Segmentation fault"; exit 139'
	OWN_CHECK_PENDING=$(CHECKS_BUILD)/selftest/pending $(CHECKS_EXPECT_FAILURE) "OWN CHECK case_listed: FAIL (exit 1)" -- \
	  $(CHECKS_OWN) case_listed --miss "misses by 1.5 ps" sh -c 'echo "FAIL setup misses by 2.5 ps"; exit 1'
	$(CHECKS_EXPECT_FAILURE) "setup misses by" -- \
	  python3 scripts/checks/flat_timing.py --build $(CHECKS_BUILD)/selftest/flat_timing \
	  --top flat_top --block flat_block --instances u_block0 u_block1 \
	  --top-netlist $(CHECKS_CASES)/flat_timing/top.v --block-netlist $(CHECKS_CASES)/flat_timing/block.v \
	  --top-spef $(CHECKS_CASES)/flat_timing/top.spef --block-spef $(CHECKS_CASES)/flat_timing/block.spef \
	  --sdc func=$(CHECKS_CASES)/flat_timing/constraints.sdc \
	  --top-report $(CHECKS_CASES)/flat_timing/top_report.json \
	  --block-report $(CHECKS_CASES)/flat_timing/block_report.json
	# The block's parasitics without one loaded net, with OpenROAD's divider '|'.
	$(CHECKS_EXPECT_FAILURE) "drivers with loads lack parasitics" -- \
	  python3 scripts/checks/flat_timing.py --build $(CHECKS_BUILD)/selftest/flat_timing_unannotated \
	  --top flat_top --block flat_block --instances u_block0 u_block1 \
	  --top-netlist $(CHECKS_CASES)/flat_timing/top.v --block-netlist $(CHECKS_CASES)/flat_timing/block.v \
	  --top-spef $(CHECKS_CASES)/flat_timing/top.spef --block-spef $(CHECKS_CASES)/flat_timing/block_unannotated.spef \
	  --sdc func=$(CHECKS_CASES)/flat_timing/constraints.sdc \
	  --top-report $(CHECKS_CASES)/flat_timing/top_report.json \
	  --block-report $(CHECKS_CASES)/flat_timing/block_report.json
	# Layouts made from the case at test time: one cell moved by a quarter of its width must
	# fail on its layers below M1, and metal and via changes alone must pass. Tiles of 0.1 um
	# cut the moved cell's shapes.
	python3 scripts/checks/layout_xor.py --make-case $(CHECKS_CASES)/layout_xor/case.json $(CHECKS_BUILD)/selftest/layout_xor
	$(CHECKS_EXPECT_FAILURE) "FAIL layer Active drawing 11/0" "FAIL layer Gate drawing 7/0" "4 layers below M1 differ" -- \
	  python3 scripts/checks/layout_xor.py --tile-um 0.1 $(CHECKS_BUILD)/selftest/layout_xor/reference.gds \
	  $(CHECKS_BUILD)/selftest/layout_xor/moved.gds xor_case $(CHECKS_BUILD)/selftest/layout_xor/moved.rpt
	python3 scripts/checks/layout_xor.py $(CHECKS_BUILD)/selftest/layout_xor/reference.gds \
	  $(CHECKS_BUILD)/selftest/layout_xor/metal.gds xor_case $(CHECKS_BUILD)/selftest/layout_xor/metal.rpt
