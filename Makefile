SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: test ci ci-function ci-flow tools lock function function-slice function-b0 early-slice early-top model-selftest

# The README's test command; CI runs it on a clean checkout.
test: ci

include tb/tb.mk
include model/model.mk
include flow/flow.mk
include flow/top.mk
include mk/checks.mk
include mk/b0.mk
include mk/handoff.mk

# TOOLS
# Every tool that the test command calls; a missing one fails the run.
CI_TOOLS = signoff yosys openroad verilator iverilog python3 sha1sum
tools:
	@for tool in $(CI_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done

# SIGN-OFF, FUNCTION
# Four cores for the bench's mutants, so that the slice flow runs beside them.
FUNCTION_CORES = 4

lock: tools
	signoff run signoff/swe_top.toml --only lock --out build/signoff/lock-top
	signoff run signoff/swe_slice.toml --only lock --out build/signoff/lock-slice

function: tools
	signoff run signoff/swe_top.toml -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function-top

function-slice: tools
	signoff run signoff/swe_slice.toml --only lock,design,bench --out build/signoff/function-slice

# The B0 bench runs on the RTL with the B0 patches applied, so that a change to rtl/ that
# breaks a patch or a B0 run fails here.
function-b0: tools b0-rtl
	signoff run signoff/swe_top_b0.toml --only lock,design,bench --out build/signoff/function-top-b0

model-selftest:
	python3 model/swe_ref.py --self-test

# The swap rate under a snoop hit every cycle (DR-14). It was a listed miss until the
# ownership table kept its newest records in flops, and it runs under its pending key.
.PHONY: open-items
open-items: tb-build
	scripts/own_check.sh hit_load_swaps_per_kcycle --miss "FIGURE hit_load_swaps_per_kcycle" \
	  $(MAKE) --no-print-directory tb-hit-rate

# SIGN-OFF, EARLY
early-slice: slice-place
	signoff run signoff/swe_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out build/signoff/early-slice

early-top: top-synth
	signoff run signoff/swe_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early-top

# SIGN-OFF, WHOLE
# Every level of A0 from a clean checkout to GDS and through its timing ECO (the top's
# closure ECO after it), the slice's views from its database after the ECO, a whole
# signoff run at each level and the own
# checks, then B0's ECO at each level on A0's final databases and a whole signoff run of
# each. It runs outside CI. Each part runs even when one before it fails, and the target
# fails if any part failed.
.PHONY: signoff signoff-slice signoff-top signoff-slice-b0 signoff-top-b0
signoff-slice: tools
	signoff run signoff/swe_slice.toml --out build/signoff/swe_slice

signoff-top: tools
	signoff run signoff/swe_top.toml --out build/signoff/swe_top

signoff-slice-b0: tools
	signoff run signoff/swe_slice_b0.toml --out build/signoff/swe_slice_b0

signoff-top-b0: tools
	signoff run signoff/swe_top_b0.toml --out build/signoff/swe_top_b0

signoff: tools
	@failed=""; \
	for step in slice-eco signoff-slice top-eco top-closure signoff-top checks b0 signoff-slice-b0 signoff-top-b0; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make signoff: every part passed"

# CI
# Two lanes side by side: the function checks with the four-state reset simulation and
# the own checks' failure cases, and the flow through the slice's global placement and
# the top's synthesis. Every part of the function lane gets a job of its own, and the flow
# lane comes first, so that no part waits for a free job.
CI_JOBS = 8

# The reset race bench reaches inside the design, so it runs on RTL alone, outside sign-off.
.PHONY: reset-race
reset-race: b0-rtl
	$(MAKE) --no-print-directory tb-reset-race
	$(MAKE) --no-print-directory tb-b0-reset-race

ci-function: function function-slice function-b0 model-selftest open-items checks-reset-x checks-selftest reset-race

# The top needs only the slice's placed pins, so its part starts once the slice's pin
# placement has ended and runs beside the slice's global placement. Its abstract always
# comes from that database, so the top's part repeats from run to run. A slice that
# fails before its pins are placed leaves no database, and the top's part then fails too.
CI_SLICE_PINS = $(SLICE_RESULTS)/3_2_place_iop.odb
CI_SLICE_PINS_LOG = $(SLICE_WORK)/logs/asap7/swe_slice/base/3_2_place_iop.log
CI_FLOW_START = build/ci-flow.start

ci-flow:
	@mkdir -p build && touch $(CI_FLOW_START)
	$(MAKE) --no-print-directory slice-check early-slice & slice=$$!; \
	until [ $(CI_SLICE_PINS_LOG) -nt $(CI_FLOW_START) ] || ! kill -0 $$slice 2>/dev/null; do sleep 5; done; \
	$(MAKE) --no-print-directory early-top SLICE_ABSTRACT_DB=$(CI_SLICE_PINS); top_status=$$?; \
	wait $$slice; slice_status=$$?; \
	[ $$slice_status -eq 0 ] && [ $$top_status -eq 0 ]

ci: tools
	$(MAKE) --no-print-directory -j$(CI_JOBS) ci-flow ci-function
