// APB3 slave with the command staging, queue access and status registers.
module ttd_apb
  import ttd_pkg::*;
#(
  parameter int TIER1_SLOTS = 4
) (
  input  logic pclk,
  input  logic reset,
  input  logic queue_reset,
  input  logic queue_blocked,
  input  logic core_seen,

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

  // LOOKUP CONTROL
  output logic [NUM_TYPES-1:0] type_disable,

  // COMMAND QUEUE
  output logic command_push,
  output logic command_op,
  output logic [ID_WIDTH-1:0] command_id,
  output logic [1:0] command_tier,
  output logic [ACTION_WIDTH-1:0] command_action,
  output logic [VRF_WIDTH-1:0] command_vrf,
  output logic [DST_WIDTH-1:0] command_dst,
  output logic [SRC_WIDTH-1:0] command_src,
  output logic [TYPE_WIDTH-1:0] command_type,
  output logic [VNI_WIDTH-1:0] command_vni,
  input  logic command_full,
  input  logic [3:0] command_level,

  // RESULT QUEUE
  output logic result_pop,
  input  logic result_empty,
  input  logic [3:0] result_level,
  input  logic [ID_WIDTH-1:0] result_id,
  input  logic [2:0] result_outcome,
  input  logic [3:0] result_moves,
  input  logic [3:0] result_written,
  input  logic [QUEUE_DEPTH-1:0] result_full
);

  // REGISTER MAP
  localparam logic [3:0] CMD_DST = 4'd0;
  localparam logic [3:0] CMD_SRC = 4'd1;
  localparam logic [3:0] CMD_VNI = 4'd2;
  localparam logic [3:0] CMD_FIELDS = 4'd3;
  localparam logic [3:0] CMD_PUSH = 4'd4;
  localparam logic [3:0] RESULT = 4'd5;
  localparam logic [3:0] STATUS = 4'd6;
  localparam logic [3:0] IRQ_STATUS = 4'd7;
  localparam logic [3:0] INFO = 4'd8;
  localparam logic [3:0] TYPE_DISABLE = 4'd9;

  logic ready;
  logic prepare;
  logic access;
  logic address_ok;
  logic [3:0] index;

  // The response is prepared in the setup phase and in every access cycle held back by reset.
  assign ready = ~reset;
  assign prepare = apb_sel & ~(apb_enable & ready);
  assign access = apb_sel & apb_enable & ready;
  assign address_ok = (apb_addr[1:0] == 2'b00) & (apb_addr[11:2] <= 10'd9);
  assign index = apb_addr[5:2];

  // STAGING REGISTERS
  logic [DST_WIDTH-1:0] dst_q;
  logic [SRC_WIDTH-1:0] src_q;
  logic [VNI_WIDTH-1:0] vni_q;
  logic [TYPE_WIDTH-1:0] type_q;
  logic [1:0] tier_q;
  logic [ACTION_WIDTH-1:0] action_q;
  logic [VRF_WIDTH-1:0] vrf_q;
  logic irq_full_q;
  logic irq_core_q;
  logic [NUM_TYPES-1:0] type_disable_q;

  // READ DATA AND ERRORS
  logic error;
  logic [31:0] read_value;

  always_comb begin
    error = 1'b0;
    read_value = '0;
    if (!address_ok) begin
      error = 1'b1;
    end else if (apb_write) begin
      case (index)
        CMD_PUSH: error = queue_blocked | command_full;
        TYPE_DISABLE: error = queue_blocked;
        RESULT, STATUS, INFO: error = 1'b1;
        default: error = 1'b0;
      endcase
    end else begin
      case (index)
        CMD_DST: read_value = dst_q;
        CMD_SRC: read_value = src_q;
        CMD_VNI: read_value = vni_q;
        CMD_FIELDS: read_value = {4'b0, vrf_q, 6'b0, action_q, 2'b0, tier_q, 2'b0, type_q};
        RESULT: begin
          error = queue_blocked | result_empty;
          read_value = {1'b1, 15'b0, result_moves, 1'b0, result_outcome, result_id};
        end
        STATUS: read_value = {23'b0, queue_blocked, result_level, command_level};
        IRQ_STATUS: read_value = {30'b0, irq_core_q, irq_full_q};
        INFO: read_value = {20'b0, 4'(QUEUE_DEPTH), 4'b0, 4'(TIER1_SLOTS)};
        TYPE_DISABLE: read_value = 32'(type_disable_q);
        default: read_value = '0;
      endcase
    end
  end

  // RESPONSE
  logic [31:0] rdata_q;
  logic slverr_q;

  always_ff @(posedge pclk) begin
    if (prepare) begin
      rdata_q <= (error | apb_write) ? 32'd0 : read_value;
      slverr_q <= error;
    end else begin
      rdata_q <= '0;
      slverr_q <= 1'b0;
    end
  end

  assign apb_ready = ready;
  assign apb_rdata = rdata_q & {32{ready}};
  assign apb_slverr = slverr_q & ready;

  // REGISTER WRITES
  logic write_done;
  logic read_done;
  logic irq_write;

  assign write_done = access & apb_write & ~slverr_q;
  assign read_done = access & ~apb_write & ~slverr_q;
  assign irq_write = write_done & (index == IRQ_STATUS);

  always_ff @(posedge pclk) begin
    if (reset) begin
      dst_q <= '0;
      src_q <= '0;
      vni_q <= '0;
      type_q <= '0;
      tier_q <= '0;
      action_q <= '0;
      vrf_q <= '0;
    end else if (write_done) begin
      case (index)
        CMD_DST: dst_q <= apb_wdata;
        CMD_SRC: src_q <= apb_wdata;
        CMD_VNI: vni_q <= apb_wdata;
        CMD_FIELDS: begin
          type_q <= apb_wdata[1:0];
          tier_q <= apb_wdata[5:4];
          action_q <= apb_wdata[9:8];
          vrf_q <= apb_wdata[27:16];
        end
        default: ;
      endcase
    end
  end

  // TYPE DISABLE
  // Reset with the tables by the core reset, so an APB reset alone never re-enables a type.
  always_ff @(posedge pclk) begin
    if (core_seen) begin
      type_disable_q <= '0;
    end else if (write_done && index == TYPE_DISABLE) begin
      type_disable_q <= apb_wdata[NUM_TYPES-1:0];
    end
  end

  assign type_disable = type_disable_q;

  // QUEUE ACCESS
  assign command_push = write_done & (index == CMD_PUSH);
  assign command_op = apb_wdata[0];
  assign command_id = apb_wdata[15:8];
  assign command_dst = dst_q;
  assign command_src = src_q;
  assign command_vni = vni_q;
  assign command_type = type_q;
  assign command_tier = tier_q;
  assign command_action = action_q;
  assign command_vrf = vrf_q;
  assign result_pop = read_done & (index == RESULT);

  // FULL OUTCOMES
  // Every record that has arrived since the last cycle is checked, however many came at once.
  logic [3:0] seen_q;
  logic [3:0] arrived;
  logic full_arrived;

  assign arrived = result_written - seen_q;

  always_comb begin
    full_arrived = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (({1'b0, 3'(i) - seen_q[2:0]} < arrived) && result_full[i]) begin
        full_arrived = 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (queue_reset) begin
      seen_q <= '0;
    end else begin
      seen_q <= result_written;
    end
  end

  // INTERRUPT STATUS
  always_ff @(posedge pclk) begin
    if (reset) begin
      irq_full_q <= 1'b0;
      irq_core_q <= 1'b0;
    end else begin
      irq_full_q <= (full_arrived & ~queue_reset) | (irq_full_q & ~(irq_write & apb_wdata[0]));
      irq_core_q <= core_seen | (irq_core_q & ~(irq_write & apb_wdata[1]));
    end
  end

  assign irq = irq_full_q | irq_core_q;

  // ASSERTIONS
  a_push_space: assert property (@(posedge pclk) disable iff (reset !== 1'b0) command_push |-> !command_full);

  a_pop_data: assert property (@(posedge pclk) disable iff (reset !== 1'b0) result_pop |-> !result_empty);

endmodule
