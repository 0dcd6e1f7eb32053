TB_BUILD ?= build/tb
TB_JOBS ?= 4
TB_PERIOD_NS ?= 0.938
TB_RUNS ?= workload latency collision held held_window ecc backpressure apb core_reset apb_reset review slice full_table
TB_RTL_DIR ?= rtl
TB_PLUSARGS ?=
VERILATOR ?= verilator

# Design sources, packages first
TB_RTL_ALL = $(sort $(foreach part,common mem slice top,$(wildcard $(TB_RTL_DIR)/$(part)/*.sv)))
TB_RTL = $(filter %_pkg.sv,$(TB_RTL_ALL)) $(filter-out %_pkg.sv,$(TB_RTL_ALL)) \
         $(sort $(wildcard macros/*.v)) $(wildcard tb/cells/*.v)
TB_SOURCES = tb/swe_bench_pkg.sv tb/swe_tb_l3.sv tb/swe_tb_die.sv tb/swe_tb_snoop.sv tb/swe_tb_apb.sv tb/swe_tb.sv
TB_BINARY = $(TB_BUILD)/obj/Vswe_tb

.PHONY: tb tb-build tb-held-window tb-hit-rate tb-full-table

tb-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(TB_SOURCES) tb/tb.mk
	mkdir -p $(TB_BUILD)/obj
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module swe_tb -j $(TB_JOBS) -CFLAGS -O2 --Mdir $(TB_BUILD)/obj -o Vswe_tb \
	  $(TB_RTL) $(TB_SOURCES)

# Each run passes when its last line, before the simulator's own closing lines, is BENCH PASS
# and no failure or error line came before it.
tb: $(TB_BINARY)
	@status=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) +test=$$run $(TB_PLUSARGS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  finish=$$(date +%s.%N); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; \
	  then result=PASS; else result=FAIL; status=1; fi; \
	  awk -v run=$$run -v result=$$result -v start=$$start -v finish=$$finish \
	    'BEGIN { printf "%-14s %s %6.2f s\n", run, result, finish - start }'; \
	  grep "^FIGURE" $$log | sed 's/^/    /'; \
	done; \
	exit $$status

# One run alone with its figures. The hit-rate run is not among the regular runs, and it
# fails when either rate falls short.
tb-held-window tb-hit-rate tb-full-table: tb-%: $(TB_BINARY)
	@run=$$(echo $* | tr - _); log=$(TB_BUILD)/$$run.log; \
	$(TB_BINARY) +test=$$run $(TB_PLUSARGS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	grep -e "^FIGURE" -e "BENCH FAIL" $$log; \
	[ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $$log

# B0
# The B0 runs, the A0 runs whose behaviour B0 leaves as it is, and the ECC and register
# runs under the B0 rules (fill status, IRQ_STATUS), against the RTL with the B0 patches
# applied: the sign-off's twelve runs at most. The A0 runs above stay as they are for A0.
TB_RUNS_B0 ?= b0_snoop b0_flag b0_flag_clear b0_reset b0_ecc b0_apb workload collision backpressure core_reset apb_reset full_table
TB_B0_RTL_DIR ?= build/b0/rtl
TB_B0_BUILD ?= build/tb-b0/b0

.PHONY: tb-b0
tb-b0:
	@test -d $(TB_B0_RTL_DIR)/slice || { echo "no B0 RTL in $(TB_B0_RTL_DIR); make b0-rtl writes it" >&2; exit 1; }
	$(MAKE) --no-print-directory tb TB_RTL_DIR=$(TB_B0_RTL_DIR) TB_BUILD=$(TB_B0_BUILD) TB_RUNS="$(TB_RUNS_B0)"

# RESET RACE
# RTL only: the bench delays the core reset's marker at its pclk synchronizer against the
# count bits, inside the design, so no netlist runs it. +b0 selects the B0 register rules.
TB_RACE_SOURCES = tb/swe_bench_pkg.sv tb/swe_tb_apb.sv tb/race/reset_race_tb.sv
TB_RACE_BINARY = $(TB_BUILD)/race/Vreset_race_tb
TB_RACE_PLUSARGS ?=

.PHONY: tb-reset-race tb-b0-reset-race

$(TB_RACE_BINARY): $(TB_RTL) $(TB_RACE_SOURCES) tb/tb.mk
	mkdir -p $(TB_BUILD)/race
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module reset_race_tb -j $(TB_JOBS) -CFLAGS -O2 --Mdir $(TB_BUILD)/race -o Vreset_race_tb \
	  $(TB_RTL) $(TB_RACE_SOURCES)

tb-reset-race: $(TB_RACE_BINARY)
	@log=$(TB_BUILD)/race/reset_race.log; \
	start=$$(date +%s.%N); \
	$(TB_RACE_BINARY) $(TB_RACE_PLUSARGS) $(TB_PLUSARGS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	finish=$$(date +%s.%N); \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; \
	then result=PASS; else result=FAIL; fi; \
	awk -v result=$$result -v start=$$start -v finish=$$finish \
	  'BEGIN { printf "%-14s %s %6.2f s\n", "reset_race", result, finish - start }'; \
	grep -e "^FIGURE" $$log | sed 's/^/    /'; \
	[ $$result = PASS ]

tb-b0-reset-race:
	@test -d $(TB_B0_RTL_DIR)/slice || { echo "no B0 RTL in $(TB_B0_RTL_DIR); make b0-rtl writes it" >&2; exit 1; }
	$(MAKE) --no-print-directory tb-reset-race TB_RTL_DIR=$(TB_B0_RTL_DIR) TB_BUILD=$(TB_B0_BUILD) TB_RACE_PLUSARGS=+b0
