# TESTBENCH IN VERILATOR
# make sim-verilator [TESTS="workload fill"], make sim-rates [RATES="595 1000"] or make sim-periods
# [PERIODS="0.833"], from the top Makefile, which gives
# RTL_FILES and PLATFORM. The runs are those of design.json, and the four-state
# runs in tools/sim.mk take the same settings.

TB_BUILD   ?= $(BUILD)/tb
TB_JOBS    ?= 8
CELL_MODEL := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

TB_RTL     := $(RTL_FILES)
TB_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TESTS      ?= $(shell python3 -c 'import json; print(" ".join(run.split()[0].split("=", 1)[1] for run in json.load(open("design.json"))["bench"]["plusargs"]))')
PERIOD_NS  ?= 1.0

.PHONY: sim-verilator sim-rates tb-verilator

tb-verilator: $(TB_BUILD)/verilator/tb_lehigh_ttd

# $(1) folder of the binary, its objects and build.log; $(2) bench sources
verilate_bench = verilator --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Itb --top-module tb_lehigh_ttd -Mdir $(1)/obj -o ../tb_lehigh_ttd \
	  $(TB_RTL) $(CELL_MODEL) $(2) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)

$(TB_BUILD)/verilator/tb_lehigh_ttd: $(TB_RTL) $(TB_FILES) tb/tb_lehigh_ttd_tests.svh tb/ttd_macro_writes.svh
	mkdir -p $(TB_BUILD)/verilator
	$(call verilate_bench,$(TB_BUILD)/verilator,$(TB_FILES))

# one log for each run, and a summary line for each
sim-verilator: $(TB_BUILD)/verilator/tb_lehigh_ttd
	@fail=0; for test in $(TESTS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/tb_lehigh_ttd +test=$$test +period_ns=$(PERIOD_NS) > $(TB_BUILD)/verilator/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_BUILD)/verilator/$$test.log | grep -v '^$$' | tail -1); \
	  printf '%-12s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(TB_BUILD)/verilator/$$test.log; then fail=1; fi; \
	done; exit $$fail

# The workload run at each key rate in Mkeys/s, and at the default of a key in every cycle.
# The rates follow the clk period: 1, 7 and 595, the most that leaves no refusal (7 keys
# in 8 cycles) and one more, and one less than a key in every cycle and that rate
# (875, 876, 999 and 1000 at 1.0 ns).
RATES ?= $(shell python3 -c 'import sys; ps = round(float(sys.argv[1]) * 1000); seven, every = 875000 // ps, 1000000 // ps; print(1, 7, 595, seven, seven + 1, every - 1, every)' $(PERIOD_NS))

sim-rates: $(TB_BUILD)/verilator/tb_lehigh_ttd
	@fail=0; for rate in $(RATES) every; do \
	  plusarg=+key_mpps=$$rate; [ $$rate = every ] && plusarg=; \
	  log=$(TB_BUILD)/verilator/workload_$$rate.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/tb_lehigh_ttd +test=workload $$plusarg +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	  printf '%-6s %6.2f s  %-10s %s\n' $$rate $$(echo "$$end - $$start" | bc) "$$last" "$$figures"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then fail=1; fi; \
	done; exit $$fail

# EVERY CLK PERIOD
# The runs of design.json and the workload at 595 keys per microsecond at each clk period
# the bench must hold at (make sim-periods [PERIODS="0.833"]), one summary line per run.
# The design.json workload run is the one with a key in every cycle.
PERIODS     ?= 0.8 0.833 1.0 1.25
PERIOD_RUNS := python3 -c 'import json; runs = json.load(open("design.json"))["bench"]["plusargs"]; print("\n".join(runs + ["+test=workload +key_mpps=595"]))'

.PHONY: sim-periods

sim-periods: $(TB_BUILD)/verilator/tb_lehigh_ttd
	@fail=0; for period in $(PERIODS); do \
	  mkdir -p $(TB_BUILD)/verilator/period_$$period; \
	  count=0; \
	  while read -r run; do \
	    count=$$((count + 1)); \
	    name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	    log=$(TB_BUILD)/verilator/period_$$period/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(TB_BUILD)/verilator/tb_lehigh_ttd $$run +period_ns=$$period < /dev/null > $$log 2>&1; \
	    status=$$?; \
	    end=$$(date +%s.%N); \
	    last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	    figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	    printf '%-6s %-28s %6.2f s  %-10s %s\n' $$period $$name $$(echo "$$end - $$start" | bc) "$$last" "$$figures"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then fail=1; fi; \
	  done < <($(PERIOD_RUNS)); \
	  if [ $$count -eq 0 ]; then echo "$$period no runs read from design.json"; fail=1; fi; \
	done; exit $$fail

# BROKEN THROTTLES
# The workload run checks its own offered rate. Each copy of the bench from
# tests/cases/break_key_throttle.py must fail at 595 keys per microsecond on
# that check: one offers keys in every cycle, one in bursts at the right mean.
THROTTLE_FAULTS := every burst
TB_BENCH_MAIN   := tb/tb_lehigh_ttd.sv

.PHONY: sim-rate-faults

$(TB_BUILD)/throttle_%/tb_lehigh_ttd: $(TB_RTL) $(TB_FILES) tb/tb_lehigh_ttd_tests.svh tb/ttd_macro_writes.svh tests/cases/break_key_throttle.py
	mkdir -p $(@D)
	python3 tests/cases/break_key_throttle.py $* < $(TB_BENCH_MAIN) > $(@D)/tb_lehigh_ttd.sv
	$(call verilate_bench,$(@D),$(filter-out $(TB_BENCH_MAIN),$(TB_FILES)) $(@D)/tb_lehigh_ttd.sv)

sim-rate-faults: $(foreach kind,$(THROTTLE_FAULTS),$(TB_BUILD)/throttle_$(kind)/tb_lehigh_ttd)
	@fail=0; for kind in $(THROTTLE_FAULTS); do \
	  log=$(TB_BUILD)/throttle_$$kind/workload_595.log; \
	  $(TB_BUILD)/throttle_$$kind/tb_lehigh_ttd +test=workload +key_mpps=595 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  reason=$$(grep -m1 -o 'keys offered in [0-9]* of .*' $$log); \
	  if grep -q '^BENCH PASS' $$log || [ -z "$$reason" ]; then \
	    echo "throttle $$kind: FAIL the broken throttle was not caught by the offered-rate check, see $$log"; fail=1; \
	  else \
	    echo "throttle $$kind: PASS the run failed: $$reason"; \
	  fi; \
	done; exit $$fail
