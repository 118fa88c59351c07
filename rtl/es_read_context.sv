module es_read_context
  import es_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   ready,
  input  logic                   sweep_active,
  input  logic [WORD_ADDR_W-1:0] sweep_addr,

  // east-edge requests
  input  logic                   rq_valid,
  input  logic [TRIB_W-1:0]      rq_trib,

  // tributary table
  output logic [TRIB_W-1:0]      port_trib,
  output logic [TRIB_W-1:0]      hold_trib,
  output logic                   stage_valid,
  output logic [TRIB_W-1:0]      stage_trib,
  input  logic [OCC_W-1:0]       occ,
  input  logic                   open_page,
  input  logic                   enable,
  output logic                   read_beat,
  output logic                   give_back,
  output logic                   underflow,

  // u_rctx
  output logic                   ctx_ren,
  output logic [WORD_ADDR_W-1:0] ctx_raddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WORD_W-1:0]      ctx_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   ctx_wen,
  output logic [WORD_ADDR_W-1:0] ctx_waddr,
  output logic [WORD_W-1:0]      ctx_wdata,
  output logic [WORD_W-1:0]      ctx_wmask,

  // u_link read port, and the link written at the edge of that read
  output logic                   link_ren,
  output logic [WORD_ADDR_W-1:0] link_raddr,
  input  logic [WORD_W-1:0]      link_rdata,
  input  logic                   link_held_valid,
  input  logic [WORD_ADDR_W-1:0] link_held_word,
  input  logic [LINK_LANE_W-1:0] link_held_lane,
  input  logic [PAGE_W-1:0]      link_held_page,

  // read grant and response
  output logic                   resp_valid,
  output logic                   resp_hit,
  output logic [TRIB_W-1:0]      resp_trib,
  output logic [PAIR_W-1:0]      resp_pair,
  output logic [ROW_W-1:0]       resp_row,

  // page freed by this request
  output logic                   free_valid,
  output logic [PAGE_W-1:0]      free_page
);

  logic                   port_valid;
  logic                   hold_valid;
  logic [RCTX_W-1:0]      ctx;
  logic [WORD_ADDR_W-1:0] link_word;
  logic [LINK_LANE_W-1:0] link_lane;
  logic [PAGE_W-1:0]      head;
  logic [1:0]             state;
  logic [WORD_ADDR_W-1:0] stage_link_word;
  logic [LINK_LANE_W-1:0] stage_link_lane;
  logic                   held_valid;
  logic [TRIB_W-1:0]      held_trib;
  logic [RCTX_W-1:0]      held_ctx;
  // verilator lint_off UNUSEDSIGNAL
  logic [LINK_W-1:0]      link_lane_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [PAGE_W-1:0]      link_page;
  logic                   available;
  logic                   two_or_more;
  logic [PAGE_W-1:0]      new_head;
  logic [1:0]             new_state;
  logic [PAGE_W-1:0]      target_page;
  logic                   target_beat;
  logic                   frees;

  // east-edge port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_trib <= '0;
    end else begin
      port_valid <= rq_valid && ready;
      port_trib <= rq_trib;
    end
  end

  // R1: context read
  assign ctx_ren = port_valid;
  assign ctx_raddr = port_trib[TRIB_W-1:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_trib <= '0;
    end else begin
      hold_valid <= port_valid;
      hold_trib <= port_trib;
    end
  end

  // R2: context from the macro, the write of this edge or the request in R3, then one link read
  always_comb begin
    ctx = hold_trib[0] ? ctx_rdata[LANE_W +: RCTX_W] : ctx_rdata[RCTX_W-1:0];
    if (held_valid && held_trib == hold_trib) begin
      ctx = held_ctx;
    end
    if (stage_valid && stage_trib == hold_trib) begin
      ctx = {new_state, new_head};
    end
  end

  always_comb begin
    if (ctx[RCTX_W-1:PAGE_W] == RCTX_START) begin
      link_word = hold_trib[TRIB_W-1:1];
      link_lane = {2'b10, hold_trib[0]};
    end else begin
      link_word = ctx[PAGE_W-1:2];
      link_lane = {1'b0, ctx[1:0]};
    end
  end

  assign link_ren = hold_valid;
  assign link_raddr = link_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_trib <= '0;
    end else begin
      stage_valid <= hold_valid;
      stage_trib <= hold_trib;
    end
  end

  always_ff @(posedge clk) begin
    head <= ctx[PAGE_W-1:0];
    state <= ctx[RCTX_W-1:PAGE_W];
    stage_link_word <= link_word;
    stage_link_lane <= link_lane;
  end

  // R3: link data, with the link that the writer wrote at the edge of the read
  assign link_lane_data = link_rdata[stage_link_lane * LINK_W +: LINK_W];

  always_comb begin
    link_page = link_lane_data[PAGE_W-1:0];
    if (link_held_valid && link_held_word == stage_link_word && link_held_lane == stage_link_lane) begin
      link_page = link_held_page;
    end
  end

  assign available = occ != '0;
  assign two_or_more = occ[OCC_W-1:1] != '0;

  // A page is freed when the reader leaves it. At its second beat the link is valid only when
  // the next beat is already counted, otherwise the page waits for the first read of the next.
  always_comb begin
    new_head = head;
    new_state = state;
    target_page = head;
    target_beat = 1'b0;
    frees = 1'b0;
    give_back = 1'b0;
    if (available) begin
      case (state)
        RCTX_START: begin
          target_page = link_page;
          new_head = link_page;
          new_state = RCTX_BEAT1;
        end
        RCTX_BEAT0: begin
          new_state = RCTX_BEAT1;
        end
        RCTX_BEAT1: begin
          target_beat = 1'b1;
          if (two_or_more) begin
            new_head = link_page;
            new_state = RCTX_BEAT0;
            frees = 1'b1;
          end else begin
            new_state = RCTX_DONE;
          end
        end
        default: begin
          target_page = link_page;
          new_head = link_page;
          new_state = RCTX_BEAT1;
          frees = 1'b1;
        end
      endcase
    end else if (!enable && open_page && state != RCTX_START) begin
      new_state = RCTX_START;
      frees = 1'b1;
      give_back = stage_valid;
    end
  end

  assign read_beat = stage_valid && available;
  assign underflow = stage_valid && !available;

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
      resp_hit <= 1'b0;
      resp_trib <= '0;
      free_valid <= 1'b0;
    end else begin
      resp_valid <= stage_valid;
      resp_hit <= read_beat;
      resp_trib <= stage_trib;
      free_valid <= stage_valid && frees;
    end
  end

  always_ff @(posedge clk) begin
    resp_pair <= target_page[PAGE_W-1:SLOT_W];
    resp_row <= {target_page[SLOT_W-1:0], target_beat};
    free_page <= head;
  end

  // context write-back, after the initialization sweep
  always_comb begin
    ctx_wen = sweep_active || stage_valid;
    if (sweep_active) begin
      ctx_waddr = sweep_addr;
      ctx_wdata = '0;
      ctx_wmask = '1;
    end else begin
      ctx_waddr = stage_trib[TRIB_W-1:1];
      ctx_wdata = {2{{(LANE_W-RCTX_W){1'b0}}, new_state, new_head}};
      ctx_wmask = {{(WORD_W-RCTX_W){1'b0}}, {RCTX_W{1'b1}}} << (stage_trib[0] * LANE_W);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_trib <= stage_trib;
    held_ctx <= {new_state, new_head};
  end

endmodule
