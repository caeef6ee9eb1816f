// One table SRAM macro holding a slot word in the low bits of each entry, with
// its own clock gate.
module ttd_sram #(
  parameter int WIDTH = 113,
  parameter int MACRO_BITS = 128,
  parameter int GATE_DRIVE = 8
) (
  input  logic clk,
  input  logic test_mode,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [WIDTH-1:0] write_word,
  output logic [WIDTH-1:0] read_word
);

  // Spare bits are written 0 and never read.
  logic [MACRO_BITS-1:0] macro_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_BITS-1:0] macro_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_write = MACRO_BITS'(write_word);
  assign read_word = macro_read[WIDTH-1:0];

  // CLOCK GATE
  // The macro's view charges its clock power on every edge, enabled or not, so
  // the macro is clocked only in the cycles in which its chip enable is high.
  // The enable is the same register output that drives the chip enable pin. The
  // gate stands beside the macro's clock pin and drives it alone, so it is
  // sized for the pin's load: GATE_DRIVE 5 or more.
  logic macro_clk;

  if (GATE_DRIVE < 5) begin : g_drive_check
    $error("ttd_sram: an SRAM clock gate drives the macro pin alone and needs GATE_DRIVE 5 or more");
  end

  ttd_clock_gate #(
    .DRIVE(GATE_DRIVE)
  ) u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_mode(test_mode),
    .gated_clk(macro_clk)
  );

  // MACRO
  if (MACRO_BITS == 64) begin : g_macro
    fakeram_256x64 u_ram (
      .rd_out(macro_read),
      .addr_in(address),
      .we_in(write_enable),
      .wd_in(macro_write),
      .clk(macro_clk),
      .ce_in(chip_enable)
    );
  end else begin : g_macro
    fakeram_256x128 u_ram (
      .rd_out(macro_read),
      .addr_in(address),
      .we_in(write_enable),
      .wd_in(macro_write),
      .clk(macro_clk),
      .ce_in(chip_enable)
    );
  end

endmodule
