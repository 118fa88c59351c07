module eutin_es
  import es_pkg::*;
(
  // clocks, resets and test
  input  logic              clk_sys,
  input  logic              clk_otl,
  input  logic              pclk,
  input  logic              scan_clk,
  input  logic              es_rst_n,
  input  logic              presetn,
  input  logic              test_mode,
  input  logic              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]        scan_out,

  // west edge, demapper
  input  logic              wr_valid,
  input  logic [7:0]        wr_trib,
  input  logic [255:0]      wr_data,

  // east edge, mapper
  input  logic              rq_valid,
  input  logic [7:0]        rq_trib,
  output logic              rd_valid,
  output logic              rd_underflow,
  output logic [7:0]        rd_trib,
  output logic [255:0]      rd_data,

  // south edge, APB
  input  logic [11:0]       paddr,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,
  output logic              irq
);

  // clocks and resets
  logic                               clk_es;
  logic                               apb_clk;
  logic                               sys_on;
  logic                               otl_on;
  logic                               por_n;
  logic                               es_reset;
  logic                               es_hs_reset;
  logic                               p_reset;
  logic                               p_hs_reset;
  logic                               sel;

  // register block and handshake
  logic                               apb_cmd_start;
  logic [3:0]                         apb_cmd_op;
  logic [7:0]                         apb_cmd_trib;
  logic [8:0]                         apb_cmd_quota;
  logic                               apb_cmd_pending;
  logic [31:0]                        apb_cmd_result;
  logic                               status_ready;
  logic                               status_alarm;
  logic                               sys_active;
  logic                               otl_active;
  logic                               cmd_valid;
  logic [3:0]                         cmd_op;
  logic [TRIB_W-1:0]                  cmd_trib;
  logic [QUOTA_W-1:0]                 cmd_quota;
  logic                               cmd_done;
  logic [31:0]                        cmd_result;
  logic                               cmd_enable_set;
  logic                               cmd_enable_clear;
  logic                               cmd_alarm_clear;
  logic                               cmd_counter_clear;
  logic                               cmd_result_load;
  logic                               dp_ready;
  logic                               alarm_any;

  // write path
  logic                               sweep_active;
  logic [WORD_ADDR_W-1:0]             sweep_addr;
  logic                               w_port_valid;
  logic [TRIB_W-1:0]                  w_port_trib;
  logic                               w_stage_valid;
  logic [TRIB_W-1:0]                  w_stage_trib;
  logic [BEAT_W-1:0]                  w_stage_data;
  logic [OCC_W-1:0]                   w_occ;
  logic                               w_open;
  logic                               w_tail_beat;
  logic                               w_enable;
  logic                               w_accept;
  logic                               w_first;
  logic                               pool_ready;
  logic [PAIR_W-1:0]                  choice_pair;
  logic [SLOT_W-1:0]                  choice_slot;
  logic                               take_page;
  logic [PAIRS-1:0]                   beat_load;
  logic [PAIRS-1:0]                   beat_push;
  logic [PAIRS-1:0]                   queue_load;
  logic [PAIRS-1:0]                   queue_push;
  logic [ROW_W-1:0]                   queue_row;
  logic                               drop_disabled;
  logic                               drop_overflow;
  logic                               drop_queue_full;

  // read path
  logic [TRIB_W-1:0]                  r_port_trib;
  logic [TRIB_W-1:0]                  r_hold_trib;
  logic                               r_stage_valid;
  logic [TRIB_W-1:0]                  r_stage_trib;
  logic [OCC_W-1:0]                   r_occ;
  logic                               r_open;
  logic                               r_enable;
  logic                               r_read;
  logic                               r_give_back;
  logic                               underflow;
  logic                               resp_valid;
  logic                               resp_hit;
  logic [TRIB_W-1:0]                  resp_trib;
  logic [PAIR_W-1:0]                  resp_pair;
  logic [ROW_W-1:0]                   resp_row;
  logic                               free_valid;
  logic [PAGE_W-1:0]                  free_page;

  // command status read
  logic [OCC_W-1:0]                   c_occ;
  logic                               c_open;
  logic                               c_enable;

  // queues and banks
  logic [PAIRS-1:0][WQ_PTR_W-1:0]     queue_count;
  logic [PAIRS-1:0][ROW_W-1:0]        head_row;
  logic [PAIRS-1:0][BEAT_W-1:0]       head_data;
  logic [PAIRS-1:0]                   drain;
  logic [PAIRS-1:0]                   queue_full;
  logic [PAIRS-1:0]                   lookup;
  logic [PAIRS-1:0][ROW_W-1:0]        lookup_row;
  logic [PAIRS-1:0]                   forward_hit;
  logic [PAIRS-1:0][BEAT_W-1:0]       forward_data;
  logic [PAIRS-1:0]                   bank_ce;
  logic [PAIRS-1:0]                   bank_we;
  logic [PAIRS-1:0][ROW_W-1:0]        bank_addr;
  logic [PAIRS-1:0][BEAT_W-1:0]       bank_wdata;
  logic [PAIRS-1:0][BEAT_W-1:0]       bank_rdata;

  // context, link and free-page macros
  logic                               wctx_ren;
  logic [WORD_ADDR_W-1:0]             wctx_raddr;
  logic [WORD_W-1:0]                  wctx_rdata;
  logic                               wctx_wen;
  logic [WORD_ADDR_W-1:0]             wctx_waddr;
  logic [WORD_W-1:0]                  wctx_wdata;
  logic [WORD_W-1:0]                  wctx_wmask;
  logic                               rctx_ren;
  logic [WORD_ADDR_W-1:0]             rctx_raddr;
  logic [WORD_W-1:0]                  rctx_rdata;
  logic                               rctx_wen;
  logic [WORD_ADDR_W-1:0]             rctx_waddr;
  logic [WORD_W-1:0]                  rctx_wdata;
  logic [WORD_W-1:0]                  rctx_wmask;
  logic                               link_ren;
  logic [WORD_ADDR_W-1:0]             link_raddr;
  logic [WORD_W-1:0]                  link_rdata;
  logic                               link_wen;
  logic [WORD_ADDR_W-1:0]             link_waddr;
  logic [WORD_W-1:0]                  link_wdata;
  logic [WORD_W-1:0]                  link_wmask;
  logic                               link_held_valid;
  logic [WORD_ADDR_W-1:0]             link_held_word;
  logic [LINK_LANE_W-1:0]             link_held_lane;
  logic [PAGE_W-1:0]                  link_held_page;
  logic                               free_ren;
  logic [WORD_ADDR_W-1:0]             free_raddr;
  logic [WORD_W-1:0]                  free_rdata;
  logic                               free_wen;
  logic [WORD_ADDR_W-1:0]             free_waddr;
  logic [WORD_W-1:0]                  free_wdata;
  logic [WORD_W-1:0]                  free_wmask;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clock mux and resets
  es_clock_mux u_clk (
    .clk_sys(clk_sys),
    .clk_otl(clk_otl),
    .scan_clk(scan_clk),
    .pclk(pclk),
    .test_mode(test_mode),
    .por_n(por_n),
    .sel(sel),
    .clk_es(clk_es),
    .apb_clk(apb_clk),
    .sys_on(sys_on),
    .otl_on(otl_on)
  );

  es_reset_sync u_rst (
    .clk_es(clk_es),
    .apb_clk(apb_clk),
    .es_rst_n(es_rst_n),
    .presetn(presetn),
    .por_n(por_n),
    .es_reset(es_reset),
    .es_hs_reset(es_hs_reset),
    .p_reset(p_reset),
    .p_hs_reset(p_hs_reset)
  );

  // APB registers and command handshake
  es_apb_regs u_regs (
    .apb_clk(apb_clk),
    .p_reset(p_reset),
    .p_hs_reset(p_hs_reset),
    .por_n(por_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .sel(sel),
    .apb_cmd_start(apb_cmd_start),
    .apb_cmd_op(apb_cmd_op),
    .apb_cmd_trib(apb_cmd_trib),
    .apb_cmd_quota(apb_cmd_quota),
    .apb_cmd_pending(apb_cmd_pending),
    .apb_cmd_result(apb_cmd_result),
    .status_ready(status_ready),
    .status_alarm(status_alarm),
    .sys_active(sys_active),
    .otl_active(otl_active)
  );

  es_cmd_cdc u_cdc (
    .apb_clk(apb_clk),
    .p_reset(p_reset),
    .p_hs_reset(p_hs_reset),
    .clk_es(clk_es),
    .es_reset(es_reset),
    .es_hs_reset(es_hs_reset),
    .apb_cmd_start(apb_cmd_start),
    .apb_cmd_op(apb_cmd_op),
    .apb_cmd_trib(apb_cmd_trib),
    .apb_cmd_quota(apb_cmd_quota),
    .apb_cmd_pending(apb_cmd_pending),
    .apb_cmd_result(apb_cmd_result),
    .status_ready(status_ready),
    .status_alarm(status_alarm),
    .sys_active(sys_active),
    .otl_active(otl_active),
    .sys_on(sys_on),
    .otl_on(otl_on),
    .dp_ready(dp_ready),
    .alarm_any(alarm_any),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_trib(cmd_trib),
    .cmd_quota(cmd_quota),
    .cmd_done(cmd_done),
    .cmd_result(cmd_result)
  );

  // write path
  es_ingress u_ingress (
    .clk(clk_es),
    .rst(es_reset),
    .ready(dp_ready),
    .wr_valid(wr_valid),
    .wr_trib(wr_trib),
    .wr_data(wr_data),
    .port_valid(w_port_valid),
    .port_trib(w_port_trib),
    .stage_valid(w_stage_valid),
    .stage_trib(w_stage_trib),
    .stage_data(w_stage_data)
  );

  es_write_context u_wce (
    .clk(clk_es),
    .rst(es_reset),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .ready(dp_ready),
    .port_valid(w_port_valid),
    .port_trib(w_port_trib),
    .stage_valid(w_stage_valid),
    .stage_trib(w_stage_trib),
    .occ(w_occ),
    .open_page(w_open),
    .tail_beat(w_tail_beat),
    .enable(w_enable),
    .accept(w_accept),
    .first(w_first),
    .pool_ready(pool_ready),
    .choice_pair(choice_pair),
    .choice_slot(choice_slot),
    .take_page(take_page),
    .queue_full(queue_full),
    .queue_load(beat_load),
    .queue_push(beat_push),
    .queue_row(queue_row),
    .ctx_ren(wctx_ren),
    .ctx_raddr(wctx_raddr),
    .ctx_rdata(wctx_rdata),
    .ctx_wen(wctx_wen),
    .ctx_waddr(wctx_waddr),
    .ctx_wdata(wctx_wdata),
    .ctx_wmask(wctx_wmask),
    .link_wen(link_wen),
    .link_waddr(link_waddr),
    .link_wdata(link_wdata),
    .link_wmask(link_wmask),
    .link_held_valid(link_held_valid),
    .link_held_word(link_held_word),
    .link_held_lane(link_held_lane),
    .link_held_page(link_held_page),
    .drop_disabled(drop_disabled),
    .drop_overflow(drop_overflow),
    .drop_queue_full(drop_queue_full),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_trib(cmd_trib),
    .cmd_quota(cmd_quota),
    .cmd_done(cmd_done),
    .cmd_enable_set(cmd_enable_set),
    .cmd_enable_clear(cmd_enable_clear),
    .cmd_alarm_clear(cmd_alarm_clear),
    .cmd_counter_clear(cmd_counter_clear),
    .cmd_result_load(cmd_result_load)
  );

  es_page_alloc u_alloc (
    .clk(clk_es),
    .rst(es_reset),
    .queue_count(queue_count),
    .drain(drain),
    .take_page(take_page),
    .pool_ready(pool_ready),
    .choice_pair(choice_pair),
    .choice_slot(choice_slot),
    .free_valid(free_valid),
    .free_page(free_page),
    .fifo_ren(free_ren),
    .fifo_raddr(free_raddr),
    .fifo_rdata(free_rdata),
    .fifo_wen(free_wen),
    .fifo_waddr(free_waddr),
    .fifo_wdata(free_wdata),
    .fifo_wmask(free_wmask)
  );

  // shared state
  es_trib_table u_trib (
    .clk(clk_es),
    .rst(es_reset),
    .test_en(scan_en),
    .w_read_trib(w_port_trib),
    .w_valid(w_stage_valid),
    .w_trib(w_stage_trib),
    .w_accept(w_accept),
    .w_first(w_first),
    .w_occ(w_occ),
    .w_open(w_open),
    .w_tail_beat(w_tail_beat),
    .w_enable(w_enable),
    .r_read_trib(r_port_trib),
    .r_hold_trib(r_hold_trib),
    .r_valid(r_stage_valid),
    .r_trib(r_stage_trib),
    .r_read(r_read),
    .r_give_back(r_give_back),
    .r_occ(r_occ),
    .r_open(r_open),
    .r_enable(r_enable),
    .c_trib(cmd_trib),
    .c_enable_set(cmd_enable_set),
    .c_enable_clear(cmd_enable_clear),
    .c_occ(c_occ),
    .c_open(c_open),
    .c_enable(c_enable)
  );

  es_alarm_table u_alarm (
    .clk(clk_es),
    .rst(es_reset),
    .test_en(scan_en),
    .write_trib(w_stage_trib),
    .drop_disabled(drop_disabled),
    .drop_overflow(drop_overflow),
    .drop_queue_full(drop_queue_full),
    .read_trib(r_stage_trib),
    .read_enable(r_enable),
    .underflow(underflow),
    .cmd_op(cmd_op),
    .cmd_trib(cmd_trib),
    .cmd_alarm_clear(cmd_alarm_clear),
    .cmd_counter_clear(cmd_counter_clear),
    .cmd_result_load(cmd_result_load),
    .status_occ(c_occ),
    .status_open(c_open),
    .status_enable(c_enable),
    .cmd_result(cmd_result),
    .alarm_any(alarm_any)
  );

  // bank pairs with their write queues
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    es_write_queue u_wq (
      .clk(clk_es),
      .rst(es_reset),
      .test_en(scan_en),
      .load(queue_load[p]),
      .push(queue_push[p]),
      .push_row(queue_row),
      .push_data(w_stage_data),
      .drain(drain[p]),
      .count(queue_count[p]),
      .head_row(head_row[p]),
      .head_data(head_data[p]),
      .lookup(lookup[p]),
      .lookup_row(lookup_row[p]),
      .forward_hit(forward_hit[p]),
      .forward_data(forward_data[p])
    );

    es_sram_1p u_bank_a (
      .clk(clk_es),
      .ce(bank_ce[p]),
      .we(bank_we[p]),
      .addr(bank_addr[p]),
      .wdata(bank_wdata[p][HALF_W-1:0]),
      .rdata(bank_rdata[p][HALF_W-1:0])
    );

    es_sram_1p u_bank_b (
      .clk(clk_es),
      .ce(bank_ce[p]),
      .we(bank_we[p]),
      .addr(bank_addr[p]),
      .wdata(bank_wdata[p][BEAT_W-1:HALF_W]),
      .rdata(bank_rdata[p][BEAT_W-1:HALF_W])
    );
  end

  es_bank_sched u_sched (
    .clk(clk_es),
    .rst(es_reset),
    .test_en(scan_en),
    .grant_valid(resp_hit),
    .grant_pair(resp_pair),
    .grant_row(resp_row),
    .beat_load(beat_load),
    .beat_push(beat_push),
    .beat_row(queue_row),
    .beat_data(w_stage_data),
    .queue_count(queue_count),
    .head_row(head_row),
    .head_data(head_data),
    .queue_load(queue_load),
    .queue_push(queue_push),
    .drain(drain),
    .queue_full(queue_full),
    .lookup(lookup),
    .lookup_row(lookup_row),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata)
  );

  // read path
  es_read_context u_rce (
    .clk(clk_es),
    .rst(es_reset),
    .ready(dp_ready),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .rq_valid(rq_valid),
    .rq_trib(rq_trib),
    .port_trib(r_port_trib),
    .hold_trib(r_hold_trib),
    .stage_valid(r_stage_valid),
    .stage_trib(r_stage_trib),
    .occ(r_occ),
    .open_page(r_open),
    .enable(r_enable),
    .read_beat(r_read),
    .give_back(r_give_back),
    .underflow(underflow),
    .ctx_ren(rctx_ren),
    .ctx_raddr(rctx_raddr),
    .ctx_rdata(rctx_rdata),
    .ctx_wen(rctx_wen),
    .ctx_waddr(rctx_waddr),
    .ctx_wdata(rctx_wdata),
    .ctx_wmask(rctx_wmask),
    .link_ren(link_ren),
    .link_raddr(link_raddr),
    .link_rdata(link_rdata),
    .link_held_valid(link_held_valid),
    .link_held_word(link_held_word),
    .link_held_lane(link_held_lane),
    .link_held_page(link_held_page),
    .resp_valid(resp_valid),
    .resp_hit(resp_hit),
    .resp_trib(resp_trib),
    .resp_pair(resp_pair),
    .resp_row(resp_row),
    .free_valid(free_valid),
    .free_page(free_page)
  );

  es_egress u_egress (
    .clk(clk_es),
    .rst(es_reset),
    .resp_valid(resp_valid),
    .resp_hit(resp_hit),
    .resp_trib(resp_trib),
    .resp_pair(resp_pair),
    .bank_rdata(bank_rdata),
    .forward_hit(forward_hit),
    .forward_data(forward_data),
    .rd_valid(rd_valid),
    .rd_underflow(rd_underflow),
    .rd_trib(rd_trib),
    .rd_data(rd_data)
  );

  // context, link and free-page macros
  es_sram_2p u_wctx (
    .clk(clk_es),
    .ren(wctx_ren),
    .raddr(wctx_raddr),
    .rdata(wctx_rdata),
    .wen(wctx_wen),
    .waddr(wctx_waddr),
    .wdata(wctx_wdata),
    .wmask(wctx_wmask)
  );

  es_sram_2p u_rctx (
    .clk(clk_es),
    .ren(rctx_ren),
    .raddr(rctx_raddr),
    .rdata(rctx_rdata),
    .wen(rctx_wen),
    .waddr(rctx_waddr),
    .wdata(rctx_wdata),
    .wmask(rctx_wmask)
  );

  es_sram_2p u_link (
    .clk(clk_es),
    .ren(link_ren),
    .raddr(link_raddr),
    .rdata(link_rdata),
    .wen(link_wen),
    .waddr(link_waddr),
    .wdata(link_wdata),
    .wmask(link_wmask)
  );

  es_sram_2p u_free (
    .clk(clk_es),
    .ren(free_ren),
    .raddr(free_raddr),
    .rdata(free_rdata),
    .wen(free_wen),
    .waddr(free_waddr),
    .wdata(free_wdata),
    .wmask(free_wmask)
  );

endmodule
