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
    # A refused write still takes effect, so a write in the first cycle after rst_n
    # rises, while queue accesses are blocked by the clear, sets the register.
    "refused": ("rtl/ttd_apb.sv", "core_reset", "MISS_TRAP reads [0-9a-f]+ after a write in the first pclk cycle after rst_n rose",
                "    end else if (write_done && index == MISS_TRAP) begin\n",
                "    end else if (access && apb_write && index == MISS_TRAP) begin\n"),
    # The APB reset clears the register as well, so a read in the first cycle after
    # presetn rises returns 0.
    "apb_reset": ("rtl/ttd_apb.sv", "apb_reset", "MISS_TRAP reads [0-9a-f]+ in the first pclk cycle after presetn rose",
                  "    if (core_seen) begin\n      miss_trap_q <= '0;\n",
                  "    if (core_seen || reset) begin\n      miss_trap_q <= '0;\n"),
    # Every write is refused, so a write in the first cycle after presetn rises
    # ends in apb_slverr.
    "refused_all": ("rtl/ttd_apb.sv", "apb_reset", "MISS_TRAP write in the first pclk cycle after presetn rose ended in apb_slverr",
                    "        MISS_TRAP: error = queue_blocked;\n",
                    "        MISS_TRAP: error = 1'b1;\n"),
    # Bit 2 cannot be set, so the write of 4'b0100 in the first cycle after presetn
    # rises leaves the register at 0. (A fault that drops every write fails the run's
    # trapped misses first, and they fill its list of failures before this read.)
    "bit2": ("rtl/ttd_apb.sv", "apb_reset", "MISS_TRAP reads [0-9a-f]+ after a write in the first pclk cycle after presetn rose",
             "      miss_trap_q <= apb_wdata[NUM_TYPES-1:0];\n",
             "      miss_trap_q <= apb_wdata[NUM_TYPES-1:0] & 4'b1011;\n"),
    # A read returns TYPE_DISABLE's value, so a read whose access phase ends as
    # STATUS[8] is set does not return MISS_TRAP's value held until then.
    "read_mux": ("rtl/ttd_apb.sv", "core_reset", "MISS_TRAP reads [0-9a-f]+ in a read that ended as STATUS\\[8\\] was set",
                 "        MISS_TRAP: read_value = 32'(miss_trap_q);\n",
                 "        MISS_TRAP: read_value = 32'(type_disable_q);\n"),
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
