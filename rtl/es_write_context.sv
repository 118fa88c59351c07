module es_write_context
  import es_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // initialization sweep of both context macros
  output logic                   sweep_active,
  output logic [WORD_ADDR_W-1:0] sweep_addr,
  output logic                   ready,

  // pipeline
  input  logic                   port_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TRIB_W-1:0]      port_trib,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   stage_valid,
  input  logic [TRIB_W-1:0]      stage_trib,

  // tributary table entry of the decision stage
  // verilator lint_off UNUSEDSIGNAL
  input  logic [OCC_W-1:0]       occ,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   open_page,
  input  logic                   tail_beat,
  input  logic                   enable,
  output logic                   accept,
  output logic                   first,

  // page allocator
  input  logic                   pool_ready,
  input  logic [PAIR_W-1:0]      choice_pair,
  input  logic [SLOT_W-1:0]      choice_slot,
  output logic                   take_page,

  // write queues
  input  logic [PAIRS-1:0]       queue_full,
  output logic [PAIRS-1:0]       queue_load,
  output logic [PAIRS-1:0]       queue_push,
  output logic [ROW_W-1:0]       queue_row,

  // u_wctx
  output logic                   ctx_ren,
  output logic [WORD_ADDR_W-1:0] ctx_raddr,
  input  logic [WORD_W-1:0]      ctx_rdata,
  output logic                   ctx_wen,
  output logic [WORD_ADDR_W-1:0] ctx_waddr,
  output logic [WORD_W-1:0]      ctx_wdata,
  output logic [WORD_W-1:0]      ctx_wmask,

  // u_link write port, and the write of the last edge for the read side
  output logic                   link_wen,
  output logic [WORD_ADDR_W-1:0] link_waddr,
  output logic [WORD_W-1:0]      link_wdata,
  output logic [WORD_W-1:0]      link_wmask,
  output logic                   link_held_valid,
  output logic [WORD_ADDR_W-1:0] link_held_word,
  output logic [LINK_LANE_W-1:0] link_held_lane,
  output logic [PAGE_W-1:0]      link_held_page,

  // drops
  output logic                   drop_disabled,
  output logic                   drop_overflow,
  output logic                   drop_queue_full,

  // commands
  input  logic                   cmd_valid,
  input  logic [3:0]             cmd_op,
  input  logic [TRIB_W-1:0]      cmd_trib,
  input  logic [QUOTA_W-1:0]     cmd_quota,
  output logic                   cmd_done,
  output logic                   cmd_enable_set,
  output logic                   cmd_enable_clear,
  output logic                   cmd_alarm_clear,
  output logic                   cmd_counter_clear,
  output logic                   cmd_result_load
);

  localparam logic [1:0] CMD_IDLE = 2'd0;
  localparam logic [1:0] CMD_EXEC = 2'd1;
  localparam logic [1:0] CMD_ENABLE = 2'd2;

  // verilator lint_off UNUSEDSIGNAL
  logic [LANE_W-1:0]      lane;
  // verilator lint_on UNUSEDSIGNAL
  logic [PAGE_W-1:0]      tail;
  logic [QUOTA_W-1:0]     quota;
  logic                   held_valid;
  logic                   held_tail;
  logic [TRIB_W-1:0]      held_trib;
  logic [PAGE_W-1:0]      held_value;
  logic                   quota_ok;
  logic                   page_ok;
  logic [PAIR_W-1:0]      tail_pair;
  logic [PAIR_W-1:0]      target_pair;
  logic                   target_full;
  logic [PAGE_W-1:0]      new_page;
  logic [WORD_ADDR_W-1:0] link_word;
  logic [LINK_LANE_W-1:0] link_lane;
  logic [1:0]             cmd_state;
  logic                   quota_op;
  logic                   port_busy;
  logic                   cmd_go;
  logic                   cmd_quota_write;

  // initialization sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_addr <= '0;
      ready <= 1'b0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (&sweep_addr) begin
        sweep_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // context read, then bypass of the write made at the same edge
  assign ctx_ren = port_valid;
  assign ctx_raddr = port_trib[TRIB_W-1:1];
  assign lane = stage_trib[0] ? ctx_rdata[WORD_W-1:LANE_W] : ctx_rdata[LANE_W-1:0];

  always_comb begin
    tail = lane[WCTX_TAIL_LSB +: PAGE_W];
    quota = lane[WCTX_QUOTA_LSB +: QUOTA_W];
    if (held_valid && held_trib == stage_trib) begin
      if (held_tail) begin
        tail = held_value;
      end else begin
        quota = held_value;
      end
    end
  end

  // accept or drop
  assign first = !open_page || tail_beat;
  assign quota_ok = occ[OCC_W-1:1] < {1'b0, quota};
  assign page_ok = !first || pool_ready;
  assign tail_pair = tail[PAGE_W-1:SLOT_W];
  assign target_pair = first ? choice_pair : tail_pair;
  assign target_full = queue_full[target_pair];
  assign new_page = {choice_pair, choice_slot};

  assign accept = stage_valid && enable && quota_ok && page_ok && !target_full;
  assign take_page = accept && first;
  assign drop_disabled = stage_valid && !enable;
  assign drop_overflow = stage_valid && enable && !(quota_ok && page_ok);
  assign drop_queue_full = stage_valid && enable && quota_ok && page_ok && target_full;

  // The beat is loaded towards its pair before the quota check settles, and committed on accept.
  assign queue_row = first ? {choice_slot, 1'b0} : {tail[SLOT_W-1:0], 1'b1};

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      queue_load[p] = stage_valid && enable && target_pair == PAIR_W'(p);
      queue_push[p] = accept && target_pair == PAIR_W'(p);
    end
  end

  // link of the new page, from the tail page or from the start link
  always_comb begin
    if (open_page) begin
      link_word = tail[PAGE_W-1:2];
      link_lane = {1'b0, tail[1:0]};
    end else begin
      link_word = stage_trib[TRIB_W-1:1];
      link_lane = {2'b10, stage_trib[0]};
    end
  end

  assign link_wen = take_page;
  assign link_waddr = link_word;
  assign link_wdata = {4'd0, {LINK_LANES{1'b0, new_page}}};
  assign link_wmask = {{(WORD_W-LINK_W){1'b0}}, {LINK_W{1'b1}}} << (link_lane * LINK_W);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_held_valid <= 1'b0;
    end else begin
      link_held_valid <= take_page;
    end
  end

  always_ff @(posedge clk) begin
    link_held_word <= link_word;
    link_held_lane <= link_lane;
    link_held_page <= new_page;
  end

  // context write: sweep, then page allocation, then a waiting quota command
  assign quota_op = cmd_op == OP_ENABLE || cmd_op == OP_QUOTA;
  assign port_busy = sweep_active || take_page;
  assign cmd_go = cmd_state == CMD_EXEC && !(quota_op && port_busy);
  assign cmd_quota_write = cmd_go && quota_op;

  always_comb begin
    ctx_wen = sweep_active || take_page || cmd_quota_write;
    if (sweep_active) begin
      ctx_waddr = sweep_addr;
      ctx_wdata = '0;
      ctx_wmask = '1;
    end else if (take_page) begin
      ctx_waddr = stage_trib[TRIB_W-1:1];
      ctx_wdata = {2{{(LANE_W-PAGE_W){1'b0}}, new_page}};
      ctx_wmask = {{(WORD_W-PAGE_W){1'b0}}, {PAGE_W{1'b1}}} << (stage_trib[0] * LANE_W);
    end else begin
      ctx_waddr = cmd_trib[TRIB_W-1:1];
      ctx_wdata = {2{{(LANE_W-WCTX_QUOTA_LSB-QUOTA_W){1'b0}}, cmd_quota, {WCTX_QUOTA_LSB{1'b0}}}};
      ctx_wmask = {{(WORD_W-QUOTA_W){1'b0}}, {QUOTA_W{1'b1}}} << (WCTX_QUOTA_LSB + cmd_trib[0] * LANE_W);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= take_page || cmd_quota_write;
    end
  end

  always_ff @(posedge clk) begin
    held_tail <= take_page;
    held_trib <= take_page ? stage_trib : cmd_trib;
    held_value <= take_page ? new_page : cmd_quota;
  end

  // command sequence; a quota write waits for an edge without a page allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_state <= CMD_IDLE;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      case (cmd_state)
        CMD_IDLE: begin
          if (cmd_valid) begin
            cmd_state <= CMD_EXEC;
          end
        end
        CMD_EXEC: begin
          if (cmd_go && cmd_op == OP_ENABLE) begin
            cmd_state <= CMD_ENABLE;
          end else if (cmd_go) begin
            cmd_state <= CMD_IDLE;
            cmd_done <= 1'b1;
          end
        end
        default: begin
          cmd_state <= CMD_IDLE;
          cmd_done <= 1'b1;
        end
      endcase
    end
  end

  assign cmd_enable_set = cmd_state == CMD_ENABLE;
  assign cmd_enable_clear = cmd_go && cmd_op == OP_DISABLE;
  assign cmd_alarm_clear = cmd_go && cmd_op == OP_CLEAR;
  assign cmd_counter_clear = cmd_go && cmd_op == OP_CLEAR_COUNTERS;
  assign cmd_result_load = cmd_go;

endmodule
