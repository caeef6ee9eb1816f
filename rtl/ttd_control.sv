// Control side of the lookup block: resets, APB registers, command and result queues, insertion engine.
module ttd_control
  import ttd_pkg::*;
#(
  parameter int TIER1_SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,

  // APB
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,
  output logic irq,
  output logic [NUM_TYPES-1:0] type_disable,

  // PIPELINE RESETS
  output logic rst_early,
  output logic rst_pipe,
  output logic lookups_open,

  // ENGINE REQUEST
  output logic eng_req,
  output logic [1:0] eng_kind,
  output logic [1:0] eng_tier,
  output logic [DST_WIDTH-1:0] eng_dst,
  output logic [SRC_WIDTH-1:0] eng_src,
  output logic [TYPE_WIDTH-1:0] eng_type,
  output logic [VNI_WIDTH-1:0] eng_vni,
  output logic eng_table,
  output logic [BUCKET_WIDTH-1:0] eng_bucket,
  output logic [SLOT_WIDTH-1:0] eng_slot,
  output logic [WORD_WIDTH-1:0] eng_word,
  input  logic eng_grant,

  // ENGINE READ RESULTS
  input  logic m_eng_read,
  input  logic [BUCKET_WIDTH-1:0] m_bucket0,
  input  logic [BUCKET_WIDTH-1:0] m_bucket1,
  output logic cap_table,
  output logic [SLOT_WIDTH-1:0] cap_slot,
  input  logic res_valid,
  input  logic [BUCKET_WIDTH-1:0] res_bucket0,
  input  logic [BUCKET_WIDTH-1:0] res_bucket1,
  input  logic [RESULT_SLOTS-1:0] res_valid_vec,
  input  logic [RESULT_SLOTS-1:0] res_hit_vec,
  input  logic [WORD_WIDTH-1:0] res_word
);

  localparam int COMMAND_WIDTH = 1 + ID_WIDTH + 2 + ACTION_WIDTH + VRF_WIDTH + DST_WIDTH + SRC_WIDTH + TYPE_WIDTH + VNI_WIDTH;
  localparam int RECORD_WIDTH = 4 + 3 + ID_WIDTH;

  // RESETS
  logic engine_reset;
  logic core_queue_reset;
  logic apb_reset;
  logic apb_queue_reset;
  logic command_write_reset;
  logic lookups_closed;
  logic engine_open;
  logic core_seen;
  logic queue_blocked;
  logic clearing;

  ttd_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .rst_early(rst_early),
    .rst_pipe(rst_pipe),
    .engine_reset(engine_reset),
    .core_queue_reset(core_queue_reset),
    .lookups_closed(lookups_closed),
    .clearing(clearing),
    .apb_reset(apb_reset),
    .apb_queue_reset(apb_queue_reset),
    .command_write_reset(command_write_reset),
    .core_seen(core_seen),
    .queue_blocked(queue_blocked)
  );

  // COMMAND QUEUE
  logic apb_push;
  logic apb_op;
  logic [ID_WIDTH-1:0] apb_id;
  logic [1:0] apb_tier;
  logic [ACTION_WIDTH-1:0] apb_action;
  logic [VRF_WIDTH-1:0] apb_vrf;
  logic [DST_WIDTH-1:0] apb_dst;
  logic [SRC_WIDTH-1:0] apb_src;
  logic [TYPE_WIDTH-1:0] apb_type;
  logic [VNI_WIDTH-1:0] apb_vni;
  logic command_full;
  logic [3:0] command_level;
  logic command_pop;
  logic command_empty;
  logic [COMMAND_WIDTH-1:0] command_word;
  logic command_op;
  logic [ID_WIDTH-1:0] command_id;
  logic [1:0] command_tier;
  logic [ACTION_WIDTH-1:0] command_action;
  logic [VRF_WIDTH-1:0] command_vrf;
  logic [DST_WIDTH-1:0] command_dst;
  logic [SRC_WIDTH-1:0] command_src;
  logic [TYPE_WIDTH-1:0] command_type;
  logic [VNI_WIDTH-1:0] command_vni;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] command_read_level;
  logic [3:0] command_written;
  logic [QUEUE_DEPTH-1:0][COMMAND_WIDTH-1:0] command_words;
  /* verilator lint_on UNUSEDSIGNAL */

  ttd_async_fifo #(
    .WIDTH(COMMAND_WIDTH)
  ) u_command_queue (
    .test_mode(test_mode),
    .write_clk(pclk),
    .write_reset(command_write_reset),
    .write_push(apb_push),
    .write_data({apb_op, apb_id, apb_tier, apb_action, apb_vrf, apb_dst, apb_src, apb_type, apb_vni}),
    .write_full(command_full),
    .write_level(command_level),
    .read_clk(clk),
    .read_reset(core_queue_reset),
    .read_pop(command_pop),
    .read_data(command_word),
    .read_empty(command_empty),
    .read_level(command_read_level),
    .read_written(command_written),
    .read_words(command_words)
  );

  assign {command_op, command_id, command_tier, command_action, command_vrf, command_dst, command_src, command_type, command_vni} = command_word;

  // RESULT QUEUE
  logic record_push;
  logic record_full;
  logic [ID_WIDTH-1:0] record_id;
  logic [2:0] record_outcome;
  logic [3:0] record_moves;
  logic result_pop;
  logic result_empty;
  logic [3:0] result_level;
  logic [3:0] result_written;
  logic [RECORD_WIDTH-1:0] result_word;
  logic [QUEUE_DEPTH-1:0][RECORD_WIDTH-1:0] result_words;
  logic [QUEUE_DEPTH-1:0] result_full;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] record_level;
  /* verilator lint_on UNUSEDSIGNAL */

  ttd_async_fifo #(
    .WIDTH(RECORD_WIDTH)
  ) u_result_queue (
    .test_mode(test_mode),
    .write_clk(clk),
    .write_reset(core_queue_reset),
    .write_push(record_push),
    .write_data({record_moves, record_outcome, record_id}),
    .write_full(record_full),
    .write_level(record_level),
    .read_clk(pclk),
    .read_reset(apb_queue_reset),
    .read_pop(result_pop),
    .read_data(result_word),
    .read_empty(result_empty),
    .read_level(result_level),
    .read_written(result_written),
    .read_words(result_words)
  );

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      result_full[i] = (result_words[i][ID_WIDTH+2:ID_WIDTH] == OUTCOME_FULL);
    end
  end

  // APB REGISTERS
  ttd_apb #(
    .TIER1_SLOTS(TIER1_SLOTS)
  ) u_apb (
    .pclk(pclk),
    .reset(apb_reset),
    .queue_reset(apb_queue_reset),
    .queue_blocked(queue_blocked),
    .core_seen(core_seen),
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
    .command_push(apb_push),
    .command_op(apb_op),
    .command_id(apb_id),
    .command_tier(apb_tier),
    .command_action(apb_action),
    .command_vrf(apb_vrf),
    .command_dst(apb_dst),
    .command_src(apb_src),
    .command_type(apb_type),
    .command_vni(apb_vni),
    .command_full(command_full),
    .command_level(command_level),
    .result_pop(result_pop),
    .result_empty(result_empty),
    .result_level(result_level),
    .result_id(result_word[ID_WIDTH-1:0]),
    .result_outcome(result_word[ID_WIDTH+2:ID_WIDTH]),
    .result_moves(result_word[ID_WIDTH+6:ID_WIDTH+3]),
    .result_written(result_written),
    .result_full(result_full)
  );

  // INSERTION ENGINE
  assign lookups_open = engine_open & ~lookups_closed;

  ttd_engine #(
    .TIER1_SLOTS(TIER1_SLOTS)
  ) u_engine (
    .clk(clk),
    .reset(engine_reset),
    .test_mode(test_mode),
    .command_empty(command_empty),
    .command_pop(command_pop),
    .command_op(command_op),
    .command_id(command_id),
    .command_tier(command_tier),
    .command_action(command_action),
    .command_vrf(command_vrf),
    .command_dst(command_dst),
    .command_src(command_src),
    .command_type(command_type),
    .command_vni(command_vni),
    .queue_reset(core_queue_reset),
    .record_full(record_full),
    .record_push(record_push),
    .record_id(record_id),
    .record_outcome(record_outcome),
    .record_moves(record_moves),
    .clearing(clearing),
    .lookups_open(engine_open),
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
