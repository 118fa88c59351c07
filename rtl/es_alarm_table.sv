module es_alarm_table
  import es_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // events
  input  logic [TRIB_W-1:0] write_trib,
  input  logic              drop_disabled,
  input  logic              drop_overflow,
  input  logic              drop_queue_full,
  input  logic [TRIB_W-1:0] read_trib,
  input  logic              read_enable,
  input  logic              underflow,

  // commands
  input  logic [3:0]        cmd_op,
  input  logic [TRIB_W-1:0] cmd_trib,
  input  logic              cmd_alarm_clear,
  input  logic              cmd_counter_clear,
  input  logic              cmd_result_load,
  input  logic [OCC_W-1:0]  status_occ,
  input  logic              status_open,
  input  logic              status_enable,
  output logic [31:0]       cmd_result,

  output logic              alarm_any
);

  logic                             set_overflow;
  logic [TRIB_W-1:0]                overflow_trib;
  logic                             set_underflow;
  logic [TRIB_W-1:0]                underflow_trib;
  logic [3:0]                       count_event;
  logic [TRIBS-1:0]                 overflow;
  logic [TRIBS-1:0]                 underflow_alarm;
  logic [3:0][COUNTER_W-1:0]        counter;
  logic [31:0]                      status;

  // events are registered first to keep the decision stages short
  always_ff @(posedge clk) begin
    if (rst) begin
      set_overflow <= 1'b0;
      set_underflow <= 1'b0;
      count_event <= '0;
    end else begin
      set_overflow <= drop_overflow || drop_queue_full;
      // an empty read of a tributary that is not enabled is counted but raises no alarm
      set_underflow <= underflow && read_enable;
      // counter order as the COUNTER command numbers them
      count_event <= {underflow, drop_disabled, drop_queue_full, drop_overflow};
    end
  end

  always_ff @(posedge clk) begin
    overflow_trib <= write_trib;
    underflow_trib <= read_trib;
  end

  // sticky alarms; a set wins over a clear at the same edge
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIBS; t++) begin
      if (rst) begin
        overflow[t] <= 1'b0;
        underflow_alarm[t] <= 1'b0;
      end else begin
        if (set_overflow && overflow_trib == TRIB_W'(t)) begin
          overflow[t] <= 1'b1;
        end else if (cmd_alarm_clear && cmd_trib == TRIB_W'(t)) begin
          overflow[t] <= 1'b0;
        end
        if (set_underflow && underflow_trib == TRIB_W'(t)) begin
          underflow_alarm[t] <= 1'b1;
        end else if (cmd_alarm_clear && cmd_trib == TRIB_W'(t)) begin
          underflow_alarm[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alarm_any <= 1'b0;
    end else begin
      alarm_any <= |overflow || |underflow_alarm;
    end
  end

  // counters stop at all ones
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst || cmd_counter_clear) begin
        counter[c] <= '0;
      end else if (count_event[c] && !(&counter[c])) begin
        counter[c] <= counter[c] + 1'b1;
      end
    end
  end

  // command result
  assign status = {17'd0, underflow_alarm[cmd_trib], overflow[cmd_trib], status_enable, status_open, status_occ};

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_result <= '0;
    end else if (cmd_result_load) begin
      case (cmd_op)
        OP_STATUS, OP_CLEAR: cmd_result <= status;
        OP_COUNTER: cmd_result <= {{(32-COUNTER_W){1'b0}}, counter[cmd_trib[1:0]]};
        default: cmd_result <= '0;
      endcase
    end
  end

endmodule
