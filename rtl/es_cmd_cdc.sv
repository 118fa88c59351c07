module es_cmd_cdc (
  input  logic        apb_clk,
  input  logic        p_reset,
  input  logic        p_hs_reset,
  input  logic        clk_es,
  input  logic        es_reset,
  input  logic        es_hs_reset,
  input  logic        apb_cmd_start,
  input  logic [3:0]  apb_cmd_op,
  input  logic [7:0]  apb_cmd_trib,
  input  logic [8:0]  apb_cmd_quota,
  output logic        apb_cmd_pending,
  output logic [31:0] apb_cmd_result,
  output logic        status_ready,
  output logic        status_alarm,
  output logic        sys_active,
  output logic        otl_active,
  input  logic        sys_on,
  input  logic        otl_on,
  input  logic        dp_ready,
  input  logic        alarm_any,
  output logic        cmd_valid,
  output logic [3:0]  cmd_op,
  output logic [7:0]  cmd_trib,
  output logic [8:0]  cmd_quota,
  input  logic        cmd_done,
  input  logic [31:0] cmd_result
);

  logic        request;
  logic [3:0]  held_op;
  logic [7:0]  held_trib;
  logic [8:0]  held_quota;
  logic        apb_ack;
  logic        ack_seen;
  logic        es_request;
  logic        acknowledge;
  logic        executing;
  logic        owed;
  logic        launch;
  logic [31:0] es_result;

  // apb half
  always_ff @(posedge apb_clk) begin
    if (p_hs_reset) begin
      request <= 1'b0;
    end else if (apb_cmd_start) begin
      request <= !request;
    end
  end

  // The command word has no reset, so a reset of the apb side cannot change it under a
  // capture that the clk_es side is still making.
  always_ff @(posedge apb_clk) begin
    if (apb_cmd_start) begin
      held_op <= apb_cmd_op;
      held_trib <= apb_cmd_trib;
      held_quota <= apb_cmd_quota;
    end
  end

  es_sync u_ack_sync (
    .clk(apb_clk),
    .rst_n(!p_hs_reset),
    .d(acknowledge),
    .q(apb_ack)
  );

  always_ff @(posedge apb_clk) begin
    if (p_hs_reset) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= apb_ack;
    end
  end

  assign apb_cmd_pending = request != ack_seen;

  always_ff @(posedge apb_clk) begin
    if (p_reset) begin
      apb_cmd_result <= '0;
    end else if (!p_hs_reset && apb_ack != ack_seen) begin
      apb_cmd_result <= es_result;
    end
  end

  // Status synchronizers run through either reset, so READY and CLK_ACTIVE are valid in the
  // first access after presetn rises.
  es_sync u_ready_sync (
    .clk(apb_clk),
    .rst_n(1'b1),
    .d(dp_ready),
    .q(status_ready)
  );

  es_sync u_alarm_sync (
    .clk(apb_clk),
    .rst_n(1'b1),
    .d(alarm_any),
    .q(status_alarm)
  );

  es_sync u_sys_sync (
    .clk(apb_clk),
    .rst_n(1'b1),
    .d(sys_on),
    .q(sys_active)
  );

  es_sync u_otl_sync (
    .clk(apb_clk),
    .rst_n(1'b1),
    .d(otl_on),
    .q(otl_active)
  );

  // clk_es half
  es_sync u_request_sync (
    .clk(clk_es),
    .rst_n(!es_hs_reset),
    .d(request),
    .q(es_request)
  );

  assign launch = !es_hs_reset && es_request != acknowledge && !executing && dp_ready;

  always_ff @(posedge clk_es) begin
    if (es_hs_reset) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= launch;
    end
  end

  always_ff @(posedge clk_es) begin
    if (launch) begin
      cmd_op <= held_op;
      cmd_trib <= held_trib;
      cmd_quota <= held_quota;
    end
  end

  // A command survives a reset of the handshake alone. It is then finished without an
  // acknowledge, and no new one starts before it ends.
  always_ff @(posedge clk_es) begin
    if (es_reset) begin
      executing <= 1'b0;
    end else if (cmd_done) begin
      executing <= 1'b0;
    end else if (launch) begin
      executing <= 1'b1;
    end
  end

  always_ff @(posedge clk_es) begin
    if (es_hs_reset) begin
      owed <= 1'b0;
    end else if (cmd_done) begin
      owed <= 1'b0;
    end else if (launch) begin
      owed <= 1'b1;
    end
  end

  always_ff @(posedge clk_es) begin
    if (es_hs_reset) begin
      acknowledge <= 1'b0;
    end else if (cmd_done && owed) begin
      acknowledge <= !acknowledge;
    end
  end

  always_ff @(posedge clk_es) begin
    if (cmd_done && owed) begin
      es_result <= cmd_result;
    end
  end

endmodule
