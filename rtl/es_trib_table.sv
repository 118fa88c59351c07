module es_trib_table
  import es_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  // write side: read at the port stage, decision in the next
  input  logic [TRIB_W-1:0] w_read_trib,
  input  logic              w_valid,
  input  logic [TRIB_W-1:0] w_trib,
  input  logic              w_accept,
  input  logic              w_first,
  output logic [OCC_W-1:0]  w_occ,
  output logic              w_open,
  output logic              w_tail_beat,
  output logic              w_enable,

  // read side: read at the port stage, held one stage, decision in the third
  input  logic [TRIB_W-1:0] r_read_trib,
  input  logic [TRIB_W-1:0] r_hold_trib,
  input  logic              r_valid,
  input  logic [TRIB_W-1:0] r_trib,
  input  logic              r_read,
  input  logic              r_give_back,
  output logic [OCC_W-1:0]  r_occ,
  output logic              r_open,
  output logic              r_enable,

  // commands
  input  logic [TRIB_W-1:0] c_trib,
  input  logic              c_enable_set,
  input  logic              c_enable_clear,
  output logic [OCC_W-1:0]  c_occ,
  output logic              c_open,
  output logic              c_enable
);

  localparam int OPEN_BIT = OCC_W;
  localparam int TAIL_BIT = OCC_W + 1;
  localparam int ENABLE_BIT = OCC_W + 2;

  logic [ENTRY_W-1:0] entries [TRIBS];
  logic [ENTRY_W-1:0] w_entry;
  logic [ENTRY_W-1:0] r_hold_entry;
  logic [ENTRY_W-1:0] r_entry;
  logic               same;
  logic [OCC_W-1:0]   w_occ_new;
  logic [OCC_W-1:0]   r_occ_new;
  logic               w_open_new;
  logic               r_open_new;
  logic               w_tail_new;
  logic [OCC_W+1:0]   w_new;
  logic [OCC_W:0]     r_new;
  logic [TRIBS-1:0]   w_match;
  logic [TRIBS-1:0]   r_match;
  logic [TRIBS-1:0]   set_match;
  logic [TRIBS-1:0]   clear_match;
  logic [TRIBS-1:0]   entry_load;
  logic [TRIBS-1:0]   entry_clk;

  // Both sides' updates of one edge are merged here and applied to the table and to every
  // registered copy of an entry, so a copy never lags the table.
  function automatic logic [ENTRY_W-1:0] next_entry(
    input logic [ENTRY_W-1:0] current,
    input logic               w_hit,
    input logic [OCC_W+1:0]   w_value,
    input logic               r_hit,
    input logic [OCC_W:0]     r_value,
    input logic               enable_set,
    input logic               enable_clear
  );
    logic [ENTRY_W-1:0] result;
    result = current;
    if (w_hit) begin
      result[TAIL_BIT:0] = w_value;
    end else if (r_hit) begin
      result[OPEN_BIT:0] = r_value;
    end
    if (enable_set) begin
      result[ENABLE_BIT] = 1'b1;
    end else if (enable_clear) begin
      result[ENABLE_BIT] = 1'b0;
    end
    return result;
  endfunction

  assign w_occ = w_entry[OCC_W-1:0];
  assign w_open = w_entry[OPEN_BIT];
  assign w_tail_beat = w_entry[TAIL_BIT];
  assign w_enable = w_entry[ENABLE_BIT];
  assign r_occ = r_entry[OCC_W-1:0];
  assign r_open = r_entry[OPEN_BIT];
  assign r_enable = r_entry[ENABLE_BIT];

  // merged updates
  assign same = w_valid && r_valid && w_trib == r_trib;

  always_comb begin
    w_occ_new = w_occ;
    if (w_accept && !(same && r_read)) begin
      w_occ_new = w_occ + 1'b1;
    end else if (!w_accept && same && r_read) begin
      w_occ_new = w_occ - 1'b1;
    end
  end

  always_comb begin
    r_occ_new = r_occ;
    if (r_read && !(same && w_accept)) begin
      r_occ_new = r_occ - 1'b1;
    end else if (!r_read && same && w_accept) begin
      r_occ_new = r_occ + 1'b1;
    end
  end

  assign w_open_new = w_accept || (w_open && !(same && r_give_back));
  assign r_open_new = !r_give_back && (r_open || (same && w_accept));
  assign w_tail_new = w_accept ? !w_first : w_tail_beat;
  assign w_new = {w_tail_new, w_open_new, w_occ_new};
  assign r_new = {r_open_new, r_occ_new};

  // table, one gate an entry
  // The reset is part of every entry's enable, because a synchronous clear passes only an open gate.
  for (genvar t = 0; t < TRIBS; t++) begin : g_entry
    assign w_match[t] = w_valid && w_trib == TRIB_W'(t);
    assign r_match[t] = r_valid && r_trib == TRIB_W'(t);
    assign set_match[t] = c_enable_set && c_trib == TRIB_W'(t);
    assign clear_match[t] = c_enable_clear && c_trib == TRIB_W'(t);
    assign entry_load[t] = rst || w_match[t] || r_match[t] || set_match[t] || clear_match[t];

    es_clock_gate u_gate (
      .clk(clk),
      .en(entry_load[t]),
      .test_en(test_en),
      .gclk(entry_clk[t])
    );

    // Each entry is a register of its own, because an array written under
    // 256 gated clocks would read as a memory with as many write clocks.
    logic [ENTRY_W-1:0] entry;

    always_ff @(posedge entry_clk[t]) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= next_entry(entry, w_match[t], w_new, r_match[t], r_new, set_match[t], clear_match[t]);
      end
    end

    assign entries[t] = entry;
  end

  // registered copies
  always_ff @(posedge clk) begin
    if (rst) begin
      w_entry <= '0;
      r_hold_entry <= '0;
      r_entry <= '0;
    end else begin
      w_entry <= next_entry(entries[w_read_trib],
                            w_valid && w_trib == w_read_trib,
                            w_new,
                            r_valid && r_trib == w_read_trib,
                            r_new,
                            c_enable_set && c_trib == w_read_trib,
                            c_enable_clear && c_trib == w_read_trib);
      r_hold_entry <= next_entry(entries[r_read_trib],
                                 w_valid && w_trib == r_read_trib,
                                 w_new,
                                 r_valid && r_trib == r_read_trib,
                                 r_new,
                                 c_enable_set && c_trib == r_read_trib,
                                 c_enable_clear && c_trib == r_read_trib);
      r_entry <= next_entry(r_hold_entry,
                            w_valid && w_trib == r_hold_trib,
                            w_new,
                            r_valid && r_trib == r_hold_trib,
                            r_new,
                            c_enable_set && c_trib == r_hold_trib,
                            c_enable_clear && c_trib == r_hold_trib);
    end
  end

  // command read port
  assign c_occ = entries[c_trib][OCC_W-1:0];
  assign c_open = entries[c_trib][OPEN_BIT];
  assign c_enable = entries[c_trib][ENABLE_BIT];

endmodule
