include = "signoff/lehigh_ttd.limits.toml"
name = "lehigh_ttd_eco3"
design = "build/eco3/design.json"
patience = 2

# The patched RTL is synthesised for the equivalence proof alone. The layout is
# release 1.6's routed database with the change wired on its spare cells.
[files]
synth = "build/eco3/synth/lehigh_ttd.v"
def = "build/eco3/flow/final.def"
gds = "build/eco3/flow/final.gds"

# FROZEN
# Release 1.6's routed layout is the start. The change is made on metal and via
# layers alone: every cell, fill cell and tree cell stays where it was, and the
# power grid's layers are held.
[frozen]
start = "build/eco2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]

# MODES
[[mode]]
name = "func"
sdc = ["build/eco3/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco3/src/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["build/eco3/src/tb/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco3/src/tb/fakeram_256x64.v"]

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

# The miss trap register is four pclk spare flops of release 1.5, named here
# as the layout has them, and so are its synchronisers' first stages.
[[crossing]]
scheme = "synchroniser"
from = ["spare08_flop_0", "spare08_flop_1", "spare07_flop_1", "spare07_flop_0"]
reason = "miss trap bits, each a static level set by software and taken into its own two-flop synchroniser of spare flops; the bits are independent, so they may change over in different cycles"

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

# SIZE OF THE CHANGE
# Spare cells alone: nothing added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# HAND-OFF VIEWS
# Written by make eco3-handoff from the release 1.7 database and sign-off's
# extraction, by the rules of release 1.5, and committed in a folder of their
# own.
[[rebuilt]]
committed = "views/release_1.7/*.lef"
built = "build/eco3/handoff/*.lef"

[[rebuilt]]
committed = "views/release_1.7/*.lib"
built = "build/eco3/handoff/*.lib"
