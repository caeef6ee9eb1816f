kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the 48,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals M1 to M7
top_supply_layer = "M9"            # supply straps on M8 and M9

# Keys per microsecond of clk in the power workload: 595 is a 400 Gb/s port
# at minimum frames. A run with -D key_mpps=1000 offers a key in every cycle.
[vars]
key_mpps = "595"

[power]
corner = "SS"                      # targets are stated at SS
workload = "test=workload +key_mpps=$key_mpps"
# SRAM power. The kit's SRAM views give each macro 1.345 pJ on every clock
# edge, 2.69 mW at 1 GHz before any access, which is more than the 2.0 mW
# (256x128) and 1.2 mW (256x64) of the specification. Sign-off adds any
# macro_mw on top of the Liberty power and accepts no zero, so macro_mw is
# left out: each SRAM counts with its Liberty power alone, at least the
# specified figure while the SRAM clocks run every cycle. With the SRAM
# clocks gated, a 256x128 SRAM takes less than 2.0 mW at 595, so the drop at
# the specified SRAM power is judged by a run with a key in every cycle.

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "key_*"                     # the parser abuts on both directions
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "dec_*"                     # match-action stage one block away
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "irq"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_*"                    # tester at the 100 MHz shift clock
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT (FIGURE lines of the workload run)
[[goal]]
figure = "bench_lookup_mps"        # keys offered every cycle, no maintenance pending
min = 1000

[[goal]]
figure = "bench_lookup_mps_moving" # keys offered every cycle, moves pending throughout
min = 875

# LATENCY (FIGURE latency_cycles of every run: key register to decision register)
[[goal]]
figure = "bench_max_latency_cycles"
max = 6

# OUTLINE (fixed at RTL freeze: 312.9 x 155.5 um core at 52% utilisation, 2:1)
[[goal]]
figure = "die_area_um2"
min = 50190
max = 50701

# POWER AT THE LINE RATE (release 1.3, SRAM clocks gated while idle)
# Release 1.2 at 595 keys per microsecond (run 18): 6.08 mW of logic, and
# 32.22 mW of SRAMs clocked only in the 59.6% of cycles with their chip
# enable high, together 38.29 mW; with 10% this gives 42.1 mW.
[[goal]]
figure = "power_mw"
max = 42.1
