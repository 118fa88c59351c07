module es_alarm_table
  import es_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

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
  logic [ALARM_GROUPS-1:0]          group_load;
  logic [ALARM_GROUPS-1:0]          group_clk;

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

  // sticky alarms, one gate for eight tributaries; a set wins over a clear at the same edge
  // The reset is part of every group's enable, because a synchronous clear passes only an open gate.
  for (genvar g = 0; g < ALARM_GROUPS; g++) begin : g_group
    assign group_load[g] = rst
      || set_overflow && overflow_trib[TRIB_W-1:ALARM_GROUP_W] == (TRIB_W-ALARM_GROUP_W)'(g)
      || set_underflow && underflow_trib[TRIB_W-1:ALARM_GROUP_W] == (TRIB_W-ALARM_GROUP_W)'(g)
      || cmd_alarm_clear && cmd_trib[TRIB_W-1:ALARM_GROUP_W] == (TRIB_W-ALARM_GROUP_W)'(g);

    es_clock_gate u_gate (
      .clk(clk),
      .en(group_load[g]),
      .test_en(test_en),
      .gclk(group_clk[g])
    );

    // Each group's alarm bits are variables of their own, written by this group's process alone.
    logic [ALARM_GROUP-1:0] overflow_bits;
    logic [ALARM_GROUP-1:0] underflow_bits;

    always_ff @(posedge group_clk[g]) begin
      for (int m = 0; m < ALARM_GROUP; m++) begin
        if (rst) begin
          overflow_bits[m] <= 1'b0;
          underflow_bits[m] <= 1'b0;
        end else begin
          if (set_overflow && overflow_trib == TRIB_W'(g * ALARM_GROUP + m)) begin
            overflow_bits[m] <= 1'b1;
          end else if (cmd_alarm_clear && cmd_trib == TRIB_W'(g * ALARM_GROUP + m)) begin
            overflow_bits[m] <= 1'b0;
          end
          if (set_underflow && underflow_trib == TRIB_W'(g * ALARM_GROUP + m)) begin
            underflow_bits[m] <= 1'b1;
          end else if (cmd_alarm_clear && cmd_trib == TRIB_W'(g * ALARM_GROUP + m)) begin
            underflow_bits[m] <= 1'b0;
          end
        end
      end
    end

    assign overflow[g * ALARM_GROUP +: ALARM_GROUP] = overflow_bits;
    assign underflow_alarm[g * ALARM_GROUP +: ALARM_GROUP] = underflow_bits;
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
