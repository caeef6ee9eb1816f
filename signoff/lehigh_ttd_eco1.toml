include = "signoff/lehigh_ttd.limits.toml"
name = "lehigh_ttd_eco1"
design = "build/eco/design.json"
patience = 2

# The patched RTL's netlist is synthesised for this comparison only. The
# layout is release 1.0's routed database with the ECO applied.
[files]
synth = "build/eco/synth/lehigh_ttd.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# FROZEN
# Every start cell and tree buffer stays where release 1.0 put it. The twelve
# added flops are new sinks of the clock trees, which the clock_tree item
# counts as a change.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control.u_apb.type_disable_q*", "u_lookup.u_type_sync.*"]
reason = "the type-disable register and its synchronisers are the flops that the change adds, each hung on an existing ungated leaf of its clock; the patch removes no cell"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# SIZE OF THE CHANGE
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 90

# HAND-OFF VIEWS
# Written by make eco-handoff-views from the ECO database and sign-off's
# extraction, by the rules of release 1.0, and committed.
[[rebuilt]]
committed = "views/release_1.1/*.lef"
built = "build/eco/handoff/*.lef"

[[rebuilt]]
committed = "views/release_1.1/*.lib"
built = "build/eco/handoff/*.lib"
