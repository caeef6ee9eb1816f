"""Bad inputs for the release 1.6 testbench. Each fault changes one file of the
patched RTL in one place, and the testbench run named beside it must fail with
a message that matches the pattern beside it. With --list, prints one line for
each fault: name, RTL file, run and pattern (grep -E). With a fault's name,
reads that RTL file on standard input and writes the broken copy to standard
output."""
import sys

FAULTS = {
    # A hit of a trapped type gets action bit 1 as well.
    "hit": ("rtl/ttd_lookup.sv", "commands", "decided tier [1-3] action [23] vrf",
            "{dec_enable & trap_sel & ~hit, 1'b0}",
            "{dec_enable & trap_sel, 1'b0}"),
    # The trap ignores TYPE_DISABLE, so a disabled type's misses are trapped.
    "disable": ("rtl/ttd_lookup.sv", "commands", "decided tier 0 action 2 vrf 000, expected a miss, its type being disabled",
                "{dec_enable & trap_sel & ~hit, 1'b0}",
                "{r_lookup & trap_sel & ~hit, 1'b0}"),
    # The decision takes the register without its synchroniser, so c1 sees the new bit.
    "unsynchronised": ("rtl/ttd_lookup.sv", "commands", "decided tier 0 action [02] vrf 000, expected \\(tier 0 action 0 vrf 000\\)$",
                       "  assign trap_sel = type_trapped[r_type];\n",
                       "  assign trap_sel = miss_trap[r_type];\n"),
    # A read returns a bit above [3:0] set.
    "read": ("rtl/ttd_apb.sv", "apb_errors", "MISS_TRAP reads [0-9a-f]+, expected",
             "        MISS_TRAP: read_value = 32'(miss_trap_q);\n",
             "        MISS_TRAP: read_value = 32'(miss_trap_q) | 32'h100;\n"),
    # A write while queue accesses are blocked is accepted.
    "blocked": ("rtl/ttd_apb.sv", "core_reset", "to MISS_TRAP accepted while queue accesses are blocked",
                "        MISS_TRAP: error = queue_blocked;\n",
                "        MISS_TRAP: error = 1'b0;\n"),
    # The core reset leaves the register as it was. The misses trapped after the
    # reset fail first, and fill the run's list of failures before the reads.
    "kept": ("rtl/ttd_apb.sv", "core_reset",
             "(MISS_TRAP reads [0-9a-f]+,? .*expected|decided tier 0 action 2 vrf 000, expected \\(tier 0 action 0 vrf 000\\)$)",
             "    if (core_seen) begin\n      miss_trap_q <= '0;\n",
             "    if (1'b0) begin\n      miss_trap_q <= '0;\n"),
}

if sys.argv[1:] == ["--list"]:
    for name, (path, run, pattern, _, _) in FAULTS.items():
        print(name, path, run, pattern)
    sys.exit(0)

name = sys.argv[1]
if name not in FAULTS:
    raise SystemExit(f"break_miss_trap: no fault {name}")
path, run, pattern, old, new = FAULTS[name]
text = sys.stdin.read()
if text.count(old) != 1:
    raise SystemExit(f"break_miss_trap: {name}: the text to change is not found once in {path}")
sys.stdout.write(text.replace(old, new))
