// Clock gate on the kit's integrated clock gating cell. DRIVE picks the cell's
// strength: 1 for a gate that feeds a clock tree, 5 or 8 for a gate that drives
// a macro clock pin directly.
module ttd_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  if (DRIVE == 1) begin : g_icg
    ICGx1_ASAP7_75t_R u_icg (
      .GCLK(gated_clk),
      .ENA(enable),
      .SE(test_mode),
      .CLK(clk)
    );
  end else if (DRIVE == 5) begin : g_icg
    ICGx5_ASAP7_75t_R u_icg (
      .GCLK(gated_clk),
      .ENA(enable),
      .SE(test_mode),
      .CLK(clk)
    );
  end else if (DRIVE == 8) begin : g_icg
    ICGx8DC_ASAP7_75t_R u_icg (
      .GCLK(gated_clk),
      .ENA(enable),
      .SE(test_mode),
      .CLK(clk)
    );
  end else begin : g_icg
    $error("ttd_clock_gate: DRIVE must be 1, 5 or 8");
  end

endmodule
