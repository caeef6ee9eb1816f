"""Bad inputs for the release 1.4 assertions. Each fault changes one RTL file in
one place, and the testbench run named beside it must fail on the assertion
named beside it. With --list, prints one line for each fault: name, RTL file,
testbench run and assertion. With a fault's name, reads that RTL file on
standard input and writes the broken copy to standard output."""
import sys

FAULTS = {
    # An 8-in-9 rule: the engine waits 8 cycles, and key_ready stays high
    # while the wait count is 7.
    "wait_eight": ("rtl/ttd_lookup.sv", "moving", "a_arbitration",
                   "  assign wait_full = engine_wait & (wait_count == 3'd6);\n",
                   "  assign wait_full = engine_wait & (wait_count == 3'd7);\n"),
    # A 6-in-7 rule: key_ready falls a cycle early, while the count is 6.
    "wait_six": ("rtl/ttd_lookup.sv", "moving", "a_arbitration",
                 "  assign wait_full = engine_wait & (wait_count == 3'd6);\n",
                 "  assign wait_full = engine_wait & (wait_count == 3'd5);\n"),
    # One key_ready copy ignores the engine's wait.
    "ready_copy": ("rtl/ttd_lookup.sv", "moving", "a_ready_copies",
                   "      k_ready_copy <= {KEY_GROUPS{ready_next}};\n",
                   "      k_ready_copy <= {lookups_open, {(KEY_GROUPS - 1){ready_next}}};\n"),
    # Tier 1's key copy for table 1 loads its top bit inverted.
    "key_copy": ("rtl/ttd_tier.sv", "workload", "a_key_copy",
                 "    key <= {KEY_COPIES{key_next}};\n",
                 "    key <= {KEY_COPIES{key_next}} ^ ((KEY_COPIES * KEY_WIDTH)'(TABLE_KEYS) << (KEY_COPIES * KEY_WIDTH - 1));\n"),
    # Tier 3's capture slot copy loads one bit inverted.
    "capture_copy": ("rtl/ttd_lookup.sv", "moving", "a_capture_copies",
                     "    r_cap_slot <= {3{cap_slot}};\n",
                     "    r_cap_slot <= {cap_slot ^ 3'd1, {2{cap_slot}}};\n"),
    # A granted read also sets READ, so the state is no longer one-hot.
    "two_states": ("rtl/ttd_engine.sv", "fill", "a_state_stays_one_hot",
                   "    state_granted[WAIT] = state_q[READ];\n",
                   "    state_granted[WAIT] = state_q[READ];\n    state_granted[READ] = state_q[READ];\n"),
    # Reset leaves no state set.
    "no_state": ("rtl/ttd_engine.sv", "fill", "a_state_one_hot_after_reset",
                 "      state_q <= STATES'(1) << CLEAR;\n",
                 "      state_q <= '0;\n"),
}

if sys.argv[1:] == ["--list"]:
    for name, (path, run, assertion, _, _) in FAULTS.items():
        print(name, path, run, assertion)
    sys.exit(0)

name = sys.argv[1]
if name not in FAULTS:
    raise SystemExit(f"break_assertions: no fault {name}")
path, run, assertion, old, new = FAULTS[name]
text = sys.stdin.read()
if text.count(old) != 1:
    raise SystemExit(f"break_assertions: {name}: the line to change is not found once in {path}")
sys.stdout.write(text.replace(old, new))
