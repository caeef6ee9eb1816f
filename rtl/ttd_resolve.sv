// Tier resolution of one lookup, tier 1 first and a miss last.
module ttd_resolve
  import ttd_pkg::*;
(
  input  logic [2:0] tier_hit,
  input  logic [2:0][DECISION_WIDTH-1:0] tier_data,
  output logic [ACTION_WIDTH-1:0] action,
  output logic [VRF_WIDTH-1:0] vrf,
  output logic [1:0] tier
);

  // TIER SELECT
  // A one-hot select on the first hitting tier, ORed over the three tiers.
  logic [2:0] select;
  logic [DECISION_WIDTH-1:0] data;

  assign select[0] = tier_hit[0];
  assign select[1] = tier_hit[1] & ~tier_hit[0];
  assign select[2] = tier_hit[2] & ~tier_hit[1] & ~tier_hit[0];

  always_comb begin
    data = '0;
    for (int i = 0; i < 3; i++) begin
      data = data | ({DECISION_WIDTH{select[i]}} & tier_data[i]);
    end
  end

  assign tier = {select[1] | select[2], select[0] | select[2]};
  assign action = data[ACTION_OFFSET+:ACTION_WIDTH];
  assign vrf = data[VRF_OFFSET+:VRF_WIDTH];

endmodule
