module es_apb_regs (
  input  logic        apb_clk,
  input  logic        p_reset,
  input  logic        p_hs_reset,
  input  logic        por_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        sel,
  output logic        apb_cmd_start,
  output logic [3:0]  apb_cmd_op,
  output logic [7:0]  apb_cmd_trib,
  output logic [8:0]  apb_cmd_quota,
  input  logic        apb_cmd_pending,
  input  logic [31:0] apb_cmd_result,
  input  logic        status_ready,
  input  logic        status_alarm,
  input  logic        sys_active,
  input  logic        otl_active
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CMD_ARG = 10'h002;
  localparam logic [9:0] ADDR_CMD = 10'h003;
  localparam logic [9:0] ADDR_CMD_RESULT = 10'h004;

  logic        clk_sel;
  logic        irq_en;
  logic [8:0]  quota;
  logic [7:0]  trib;
  logic [3:0]  op;
  logic        aborted;
  logic        cut;
  logic        access;
  logic [9:0]  word;
  logic        known;
  logic        op_valid;
  logic        busy;
  logic        ready;
  logic        settled;
  logic        switch_done;
  logic        refused;
  logic        write;
  logic [31:0] status;
  logic [31:0] read_data;

  assign pready = 1'b1;

  // access decode
  assign access = psel && penable && !p_reset;
  assign word = paddr[11:2];
  assign known = word <= ADDR_CMD_RESULT;
  assign op_valid = pwdata[11:8] != 4'd0 && !pwdata[11];
  assign refused = pwrite && word == ADDR_CMD && (busy || !op_valid);
  assign write = access && pwrite && known && !refused;
  assign pslverr = access && (!known || refused);

  // command start
  assign ready = status_ready && !p_hs_reset;
  assign busy = p_hs_reset || apb_cmd_pending || !status_ready;
  assign apb_cmd_start = write && word == ADDR_CMD;
  assign apb_cmd_op = pwdata[11:8];
  assign apb_cmd_trib = pwdata[7:0];
  assign apb_cmd_quota = quota;

  // clock select, reset only at power-on, by the power-on register that also resets the mux
  always_ff @(posedge apb_clk or negedge por_n) begin
    if (!por_n) begin
      clk_sel <= 1'b0;
    end else if (write && word == ADDR_CTRL) begin
      clk_sel <= pwdata[0];
    end
  end

  // The synchronized enables lag the mux by more than its own handshake takes, so a new select
  // is passed on only once the mux has settled on the old one, or has no clock running at all.
  // Changing the select while both sides are handing over could turn both on.
  assign settled = sys_active != otl_active ? otl_active == sel : !sys_active;

  always_ff @(posedge apb_clk or negedge por_n) begin
    if (!por_n) begin
      sel <= 1'b0;
    end else if (settled) begin
      sel <= clk_sel;
    end
  end

  assign switch_done = sys_active != otl_active && otl_active == clk_sel && sel == clk_sel;

  // registers
  always_ff @(posedge apb_clk) begin
    if (p_reset) begin
      irq_en <= 1'b0;
    end else if (write && word == ADDR_CTRL) begin
      irq_en <= pwdata[1];
    end
  end

  always_ff @(posedge apb_clk) begin
    if (p_reset) begin
      quota <= '0;
    end else if (write && word == ADDR_CMD_ARG) begin
      quota <= pwdata[8:0];
    end
  end

  always_ff @(posedge apb_clk) begin
    if (p_reset) begin
      trib <= '0;
      op <= '0;
    end else if (apb_cmd_start) begin
      trib <= pwdata[7:0];
      op <= pwdata[11:8];
    end
  end

  assign cut = p_hs_reset && apb_cmd_pending;

  always_ff @(posedge apb_clk) begin
    if (p_reset) begin
      aborted <= 1'b0;
    end else if (apb_cmd_start) begin
      aborted <= 1'b0;
    end else if (cut) begin
      aborted <= 1'b1;
    end
  end

  // A command cut off by the data-path reset raises irq as an alarm does, at the edge that sets
  // ABORTED, because the resampled reset already costs the cut one edge.
  always_ff @(posedge apb_clk) begin
    if (p_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_en && (status_alarm || aborted || cut);
    end
  end

  // read data
  assign status = {26'd0, aborted, status_alarm, busy, ready, switch_done, otl_active};

  always_comb begin
    case (word)
      ADDR_CTRL: read_data = {30'd0, irq_en, clk_sel};
      ADDR_STATUS: read_data = status;
      ADDR_CMD_ARG: read_data = {23'd0, quota};
      ADDR_CMD: read_data = {20'd0, op, trib};
      ADDR_CMD_RESULT: read_data = apb_cmd_result;
      default: read_data = '0;
    endcase
  end

  assign prdata = access && !pwrite ? read_data : '0;

endmodule
