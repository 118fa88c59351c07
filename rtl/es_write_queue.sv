module es_write_queue
  import es_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,

  // push from the decision stage
  input  logic                load,
  input  logic                push,
  input  logic [ROW_W-1:0]    push_row,
  input  logic [BEAT_W-1:0]   push_data,

  // drain to the banks
  input  logic                drain,
  output logic [WQ_PTR_W-1:0] count,
  output logic [ROW_W-1:0]    head_row,
  output logic [BEAT_W-1:0]   head_data,

  // forwarding to a read of this pair
  input  logic                lookup,
  input  logic [ROW_W-1:0]    lookup_row,
  output logic                forward_hit,
  output logic [BEAT_W-1:0]   forward_data
);

  logic [ROW_W-1:0]    rows [WQ_DEPTH];
  logic [BEAT_W-1:0]   beats [WQ_DEPTH];
  logic [WQ_DEPTH-1:0] valid;
  logic [WQ_DEPTH-1:0] newest;
  logic [WQ_DEPTH-1:0] hit;
  logic [WQ_PTR_W-1:0] head;
  logic [WQ_PTR_W-1:0] tail;
  logic                room;
  logic [WQ_PTR_W-1:0] head_next;
  logic [WQ_PTR_W-1:0] tail_next;
  logic [WQ_DEPTH-1:0] entry_load;
  logic [WQ_DEPTH-1:0] entry_clk;

  assign room = count != WQ_PTR_W'(WQ_DEPTH) || drain;
  assign head_next = head == WQ_PTR_W'(WQ_DEPTH - 1) ? '0 : head + 1'b1;
  assign tail_next = tail == WQ_PTR_W'(WQ_DEPTH - 1) ? '0 : tail + 1'b1;

  // The beat is loaded into the tail slot before the quota check settles, and only the push
  // makes the entry valid. A full queue that drains this cycle frees its head slot at the same
  // edge.
  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_entry
    assign entry_load[i] = load && room && tail == WQ_PTR_W'(i);

    es_clock_gate u_gate (
      .clk(clk),
      .en(entry_load[i]),
      .test_en(test_en),
      .gclk(entry_clk[i])
    );

    // Each entry is a register of its own, because an array written under
    // sixteen gated clocks would read as a memory with as many write clocks.
    logic [ROW_W-1:0]  row;
    logic [BEAT_W-1:0] beat;

    always_ff @(posedge entry_clk[i]) begin
      row <= push_row;
      beat <= push_data;
    end

    assign rows[i] = row;
    assign beats[i] = beat;
  end

  // An older entry of the same row belongs to an earlier use of a page that has since been
  // freed and reallocated. It still drains in order but is never forwarded again.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      newest <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < WQ_DEPTH; i++) begin
        if (push && rows[i] == push_row) begin
          newest[i] <= 1'b0;
        end
      end
      if (drain) begin
        valid[head] <= 1'b0;
        head <= head_next;
      end
      if (push) begin
        valid[tail] <= 1'b1;
        newest[tail] <= 1'b1;
        tail <= tail_next;
      end
      count <= count + {{(WQ_PTR_W-1){1'b0}}, push} - {{(WQ_PTR_W-1){1'b0}}, drain};
    end
  end

  assign head_row = rows[head];
  assign head_data = beats[head];

  // forwarding lookup and data select in the cycle of the lookup
  // The data is taken here, not a cycle later, because a full queue that drains its head in
  // the next cycle also loads the new tail beat into that slot.
  always_comb begin
    for (int i = 0; i < WQ_DEPTH; i++) begin
      hit[i] = lookup && valid[i] && newest[i] && rows[i] == lookup_row;
    end
  end

  assign forward_hit = |hit;

  always_comb begin
    forward_data = '0;
    for (int i = 0; i < WQ_DEPTH; i++) begin
      forward_data = forward_data | (hit[i] ? beats[i] : '0);
    end
  end

endmodule
