# Lehigh-TTD at the 1.2 GHz speed grade (release 1.4).
# The same block, function, pins, outline and targets as the 1.0 GHz grade
# (lehigh_ttd.limits.toml), with clk at 0.833 ns in func. Port delays,
# uncertainty, skew and insertion delay keep their absolute values: the
# parser's output, the wire to the match-action stage and the tree do not get
# faster with the clock.
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the 48,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals M1 to M7
top_supply_layer = "M9"            # supply straps on M8 and M9

# Keys per microsecond in the power workload: 595 is a 400 Gb/s port at
# minimum frames, whatever the clock. At 0.833 ns that is a key in 49.6% of
# the cycles. A run with -D key_mpps=1200 offers a key in all but one cycle
# in 2,500, where every SRAM takes more than its specified power.
[vars]
key_mpps = "595"

[power]
corner = "SS"                      # targets are stated at SS
workload = "test=workload +key_mpps=$key_mpps"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz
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

# THROUGHPUT (FIGURE lines of the workload run, at the 0.833 ns clk)
[[goal]]
figure = "bench_lookup_mps"        # keys offered every cycle, no maintenance pending
min = 1200

[[goal]]
figure = "bench_lookup_mps_moving" # keys offered every cycle, moves pending: 7 in 8
min = 1050

# LATENCY (FIGURE latency_cycles of every run: key register to decision register)
[[goal]]
figure = "bench_max_latency_cycles"
max = 6

# OUTLINE (the 1.0 GHz grade's: 312.9 x 155.5 um core at 52% utilisation, 2:1)
[[goal]]
figure = "die_area_um2"
min = 50190
max = 50701

# POWER AT THE LINE RATE
# The speed grade keeps release 1.3's power goal. At 595 keys per microsecond
# the SRAMs take the same energy per second as at 1.0 GHz; the clock tree and
# the flops' clock pins take 20% more, about 0.8 mW on release 1.3's split
# (37.14 mW at 1.0 GHz, run 20), so about 38 mW is expected.
[[goal]]
figure = "power_mw"
max = 42.1
