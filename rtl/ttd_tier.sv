// One cuckoo tier with its table macros, read registers and slot compare.
module ttd_tier #(
  parameter int SLOTS = 4,
  parameter int KEY_WIDTH = 98,
  parameter int MACRO_BITS = 128,
  parameter int TYPE_OFFSET = 32,
  parameter bit TABLE_KEYS = 1'b0,      // one key copy for each table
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

  localparam int KEY_COPIES = TABLE_KEYS ? 2 : 1;

  logic [MACROS-1:0][WORD_WIDTH-1:0] word;

  // KEY COPY
  // With TABLE_KEYS each table compares against a copy of its own, placed
  // beside its read registers, which halves the fanout of each key bit.
  logic [KEY_COPIES-1:0][KEY_WIDTH-1:0] key;

  logic key_clk;

  ttd_clock_gate u_key_gate (
    .clk(clk),
    .enable(key_load),
    .test_mode(test_mode),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= {KEY_COPIES{key_next}};
  end

  assign key_type = key[0][TYPE_OFFSET+:ttd_pkg::TYPE_WIDTH];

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
      hit_vec[i] = word[i][VALID_BIT] & (word[i][KEY_WIDTH-1:0] == key[(i / SLOTS) % KEY_COPIES]);
    end
  end

  // SLOT PRIORITY
  // The first hit within each table, then table 0 over table 1. Each table's
  // data is an AND-OR select on its one-hot first hit, and the two tables meet
  // in one two-input select at the end.
  logic [1:0][SLOTS-1:0] table_hits;
  logic [1:0][SLOTS-1:0] first;
  logic [1:0] table_hit;
  logic [1:0][DECISION_WIDTH-1:0] table_data;

  assign table_hits = hit_vec;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      table_hit[t] = |table_hits[t];
      for (int s = 0; s < SLOTS; s++) begin
        first[t][s] = table_hits[t][s];
        for (int j = 0; j < s; j++) begin
          first[t][s] = first[t][s] & ~table_hits[t][j];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      table_data[t] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        table_data[t] = table_data[t] | ({DECISION_WIDTH{first[t][s]}} & word[t*SLOTS+s][WORD_WIDTH-2:KEY_WIDTH]);
      end
    end
  end

  assign data = table_hit[0] ? table_data[0] : table_data[1];
  assign hit = |table_hit;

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

  // ASSERTIONS
  // Each key copy holds the key of its last load.
  for (genvar c = 0; c < KEY_COPIES; c++) begin : g_key_check
    a_key_copy: assert property (
      @(posedge clk) disable iff (rst !== 1'b0)
      key_load |=> (key[c] === $past(key_next))
    );
  end

endmodule
