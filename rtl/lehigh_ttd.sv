// Tunnel termination lookup with three cuckoo-hashed tiers and an insertion engine.
module lehigh_ttd
  import ttd_pkg::*;
#(
  parameter int TIER1_SLOTS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic key_valid,
  output logic key_ready,
  input  logic [31:0] key_dst,
  input  logic [31:0] key_src,
  input  logic [1:0] key_type,
  input  logic [31:0] key_vni,
  input  logic [15:0] key_tag,
  output logic dec_valid,
  output logic [15:0] dec_tag,
  output logic [1:0] dec_action,
  output logic [11:0] dec_vrf,
  output logic [1:0] dec_tier,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,
  output logic irq,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // CONTROL TO PIPELINE
  logic rst_early;
  logic rst_pipe;
  logic lookups_open;
  logic eng_req;
  logic [1:0] eng_kind;
  logic [1:0] eng_tier;
  logic [DST_WIDTH-1:0] eng_dst;
  logic [SRC_WIDTH-1:0] eng_src;
  logic [TYPE_WIDTH-1:0] eng_type;
  logic [VNI_WIDTH-1:0] eng_vni;
  logic eng_table;
  logic [BUCKET_WIDTH-1:0] eng_bucket;
  logic [SLOT_WIDTH-1:0] eng_slot;
  logic [WORD_WIDTH-1:0] eng_word;
  logic eng_grant;
  logic [NUM_TYPES-1:0] type_disable;

  // ENGINE READ PATH
  logic m_eng_read;
  logic [BUCKET_WIDTH-1:0] m_bucket0;
  logic [BUCKET_WIDTH-1:0] m_bucket1;
  logic cap_table;
  logic [SLOT_WIDTH-1:0] cap_slot;
  logic res_valid;
  logic [BUCKET_WIDTH-1:0] res_bucket0;
  logic [BUCKET_WIDTH-1:0] res_bucket1;
  logic [RESULT_SLOTS-1:0] res_valid_vec;
  logic [RESULT_SLOTS-1:0] res_hit_vec;
  logic [WORD_WIDTH-1:0] res_word;

  ttd_control #(
    .TIER1_SLOTS(TIER1_SLOTS)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .irq(irq),
    .type_disable(type_disable),
    .rst_early(rst_early),
    .rst_pipe(rst_pipe),
    .lookups_open(lookups_open),
    .eng_req(eng_req),
    .eng_kind(eng_kind),
    .eng_tier(eng_tier),
    .eng_dst(eng_dst),
    .eng_src(eng_src),
    .eng_type(eng_type),
    .eng_vni(eng_vni),
    .eng_table(eng_table),
    .eng_bucket(eng_bucket),
    .eng_slot(eng_slot),
    .eng_word(eng_word),
    .eng_grant(eng_grant),
    .m_eng_read(m_eng_read),
    .m_bucket0(m_bucket0),
    .m_bucket1(m_bucket1),
    .cap_table(cap_table),
    .cap_slot(cap_slot),
    .res_valid(res_valid),
    .res_bucket0(res_bucket0),
    .res_bucket1(res_bucket1),
    .res_valid_vec(res_valid_vec),
    .res_hit_vec(res_hit_vec),
    .res_word(res_word)
  );

  ttd_lookup #(
    .TIER1_SLOTS(TIER1_SLOTS)
  ) u_lookup (
    .clk(clk),
    .rst_early(rst_early),
    .rst_pipe(rst_pipe),
    .lookups_open(lookups_open),
    .test_mode(test_mode),
    .type_disable(type_disable),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_dst(key_dst),
    .key_src(key_src),
    .key_type(key_type),
    .key_vni(key_vni),
    .key_tag(key_tag),
    .dec_valid(dec_valid),
    .dec_tag(dec_tag),
    .dec_action(dec_action),
    .dec_vrf(dec_vrf),
    .dec_tier(dec_tier),
    .eng_req(eng_req),
    .eng_kind(eng_kind),
    .eng_tier(eng_tier),
    .eng_dst(eng_dst),
    .eng_src(eng_src),
    .eng_type(eng_type),
    .eng_vni(eng_vni),
    .eng_table(eng_table),
    .eng_bucket(eng_bucket),
    .eng_slot(eng_slot),
    .eng_word(eng_word),
    .eng_grant(eng_grant),
    .m_eng_read(m_eng_read),
    .m_bucket0(m_bucket0),
    .m_bucket1(m_bucket1),
    .cap_table(cap_table),
    .cap_slot(cap_slot),
    .res_valid(res_valid),
    .res_bucket0(res_bucket0),
    .res_bucket1(res_bucket1),
    .res_valid_vec(res_valid_vec),
    .res_hit_vec(res_hit_vec),
    .res_word(res_word)
  );

endmodule
