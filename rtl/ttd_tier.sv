// One cuckoo tier with its table macros, read registers and slot compare.
module ttd_tier #(
  parameter int SLOTS = 4,
  parameter int KEY_WIDTH = 98,
  parameter int MACRO_BITS = 128,
  parameter int TYPE_OFFSET = 32,
  localparam int WORD_WIDTH = KEY_WIDTH + ttd_pkg::DATA_WIDTH,
  localparam int DECISION_WIDTH = ttd_pkg::DECISION_WIDTH
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  // ADDRESS CYCLE
  input  logic [1:0][7:0] bucket,
  input  logic [1:0][SLOTS-1:0] chip_enable,
  input  logic [1:0][SLOTS-1:0] write_enable,
  input  logic [WORD_WIDTH-1:0] write_word,

  // KEY COPY
  input  logic key_load,
  input  logic [KEY_WIDTH-1:0] key_next,
  output logic [ttd_pkg::TYPE_WIDTH-1:0] key_type,

  // CAPTURE SELECT
  input  logic cap_table,
  input  logic [2:0] cap_slot,

  // COMPARE RESULTS
  output logic [2*SLOTS-1:0] valid_vec,
  output logic [2*SLOTS-1:0] hit_vec,
  output logic hit,
  output logic [DECISION_WIDTH-1:0] data,
  output logic [WORD_WIDTH-1:0] cap_word
);

  localparam int MACROS = 2 * SLOTS;
  localparam int VALID_BIT = KEY_WIDTH + ttd_pkg::VALID_OFFSET;

  logic [MACROS-1:0][WORD_WIDTH-1:0] word;
  logic [MACROS-1:0] first;
  logic seen;

  // KEY COPY
  logic key_clk;
  logic [KEY_WIDTH-1:0] key;

  ttd_clock_gate u_key_gate (
    .clk(clk),
    .enable(key_load),
    .test_mode(test_mode),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= key_next;
  end

  assign key_type = key[TYPE_OFFSET+:ttd_pkg::TYPE_WIDTH];

  // MACROS AND READ REGISTERS
  for (genvar t = 0; t < 2; t++) begin : g_table
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic [WORD_WIDTH-1:0] read_word;
      logic [WORD_WIDTH-1:0] r_word;
      logic read_q;
      logic read_clk;

      ttd_sram #(
        .WIDTH(WORD_WIDTH),
        .MACRO_BITS(MACRO_BITS)
      ) u_sram (
        .clk(clk),
        .test_mode(test_mode),
        .chip_enable(chip_enable[t][s]),
        .write_enable(write_enable[t][s]),
        .address(bucket[t]),
        .write_word(write_word),
        .read_word(read_word)
      );

      // Read data are undefined after a cycle with the chip enable low.
      always_ff @(posedge clk) begin
        if (rst) begin
          read_q <= 1'b0;
        end else begin
          read_q <= chip_enable[t][s] & ~write_enable[t][s];
        end
      end

      ttd_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_q),
        .test_mode(test_mode),
        .gated_clk(read_clk)
      );

      always_ff @(posedge read_clk) begin
        r_word <= read_word;
      end

      assign word[t*SLOTS+s] = r_word;
    end
  end

  // SLOT COMPARE
  always_comb begin
    for (int i = 0; i < MACROS; i++) begin
      valid_vec[i] = word[i][VALID_BIT];
      hit_vec[i] = word[i][VALID_BIT] & (word[i][KEY_WIDTH-1:0] == key);
    end
  end

  // SLOT PRIORITY
  always_comb begin
    seen = 1'b0;
    for (int i = 0; i < MACROS; i++) begin
      first[i] = hit_vec[i] & ~seen;
      seen = seen | hit_vec[i];
    end
  end

  always_comb begin
    data = '0;
    for (int i = 0; i < MACROS; i++) begin
      data = data | ({DECISION_WIDTH{first[i]}} & word[i][WORD_WIDTH-2:KEY_WIDTH]);
    end
  end

  assign hit = |hit_vec;

  // CAPTURE SELECT
  always_comb begin
    cap_word = '0;
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (cap_table == t[0] && cap_slot == s[2:0]) begin
          cap_word = word[t*SLOTS+s];
        end
      end
    end
  end

endmodule
