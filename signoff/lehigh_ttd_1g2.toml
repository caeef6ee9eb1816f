# Written by scripts/speed_grade.py from signoff/lehigh_ttd.toml, which differs in its limits, design file and
# functional SDC alone.
include = "signoff/lehigh_ttd_1g2.limits.toml"
design = "design_1g2.json"
patience = 2

[files]
synth = "build/synth/lehigh_ttd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains in the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the stitching puts where a scan chain changes clock. Each is open while its launching clock is low and holds the last flop's value through the high half of the shift cycle"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous core and APB resets, each taken into two-flop synchronisers in the domains that use it"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_command_queue.write_gray_q", "u_control.u_command_queue.read_gray_q", "u_control.u_result_queue.write_gray_q", "u_control.u_result_queue.read_gray_q"]
reason = "Gray-coded queue pointers, one bit changing per step, each into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reset_ctrl.request_q", "u_control.u_reset_ctrl.ack_q", "u_control.u_reset_ctrl.queue_echo_q", "u_control.u_reset_ctrl.engine_echo_q", "u_control.u_engine.clearing_q"]
reason = "APB reset request and its acknowledgement, the core side's echoes and the clear flag, each a level held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.type_disable_q"]
reason = "type-disable bits, each a static level set by software and taken into its own two-flop synchroniser; the bits are independent, so they may change over in different cycles"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_command_queue.g_word[*].word_q"]
reason = "insertion queue words, written on pclk and read on clk only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_result_queue.g_word[*].word_q"]
reason = "result queue records, written on clk and read on pclk only behind the synchronised write pointer"

# LATENCY
# The testbench takes the latency from the first decision of each run and
# holds every later decision to it. The interface gives four cycles, so the
# least and the most over the runs are held to four.
[[goal]]
figure = "bench_min_latency_cycles"
min = 4

[[goal]]
figure = "bench_max_latency_cycles"
max = 4

# HAND-OFF VIEWS
# Written by make handoff (flow/abstract.tcl, and flow/timing_model.tcl with
# flow/port_timing.tcl and scripts/model_margins.py) from the routed database
# and sign-off's extraction, and committed.
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"
