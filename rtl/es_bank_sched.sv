module es_bank_sched
  import es_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_en,

  // read grant from the read context, for the bank edge after the next
  input  logic                               grant_valid,
  input  logic [PAIR_W-1:0]                  grant_pair,
  input  logic [ROW_W-1:0]                   grant_row,

  // beat of the decision stage
  input  logic [PAIRS-1:0]                   beat_load,
  input  logic [PAIRS-1:0]                   beat_push,
  input  logic [ROW_W-1:0]                   beat_row,
  input  logic [BEAT_W-1:0]                  beat_data,

  // write queues
  input  logic [PAIRS-1:0][WQ_PTR_W-1:0]     queue_count,
  input  logic [PAIRS-1:0][ROW_W-1:0]        head_row,
  input  logic [PAIRS-1:0][BEAT_W-1:0]       head_data,
  output logic [PAIRS-1:0]                   queue_load,
  output logic [PAIRS-1:0]                   queue_push,
  output logic [PAIRS-1:0]                   drain,
  output logic [PAIRS-1:0]                   queue_full,
  output logic [PAIRS-1:0]                   lookup,
  output logic [PAIRS-1:0][ROW_W-1:0]        lookup_row,

  // banks, driven from registers
  output logic [PAIRS-1:0]                   bank_ce,
  output logic [PAIRS-1:0]                   bank_we,
  output logic [PAIRS-1:0][ROW_W-1:0]        bank_addr,
  output logic [PAIRS-1:0][BEAT_W-1:0]       bank_wdata
);

  logic [PAIRS-1:0] read;
  logic [PAIRS-1:0] direct_ok;
  logic [PAIRS-1:0] direct;
  logic [PAIRS-1:0] wdata_load;
  logic [PAIRS-1:0] wdata_clk;

  // The grant is known a cycle before its bank edge, so every bank pin comes from a register
  // and a drained beat leaves its queue one edge before it is written. A beat for an empty
  // queue whose banks are free at that edge goes straight to the bank registers, so a queue
  // holds only what a run of reads has held back.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      read[p] = grant_valid && grant_pair == PAIR_W'(p);
      drain[p] = !read[p] && queue_count[p] != '0;
      direct_ok[p] = !read[p] && queue_count[p] == '0;
      direct[p] = beat_push[p] && direct_ok[p];
      queue_load[p] = beat_load[p] && !direct_ok[p];
      queue_push[p] = beat_push[p] && !direct_ok[p];
      queue_full[p] = queue_count[p] == WQ_PTR_W'(WQ_DEPTH) && !drain[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read | drain | direct;
      bank_we <= drain | direct;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (read[p]) begin
        bank_addr[p] <= grant_row;
      end else if (drain[p]) begin
        bank_addr[p] <= head_row[p];
      end else begin
        bank_addr[p] <= beat_row;
      end
    end
  end

  // write data, one gate a pair
  for (genvar p = 0; p < PAIRS; p++) begin : g_wdata
    assign wdata_load[p] = drain[p] || beat_load[p] && direct_ok[p];

    es_clock_gate u_gate (
      .clk(clk),
      .en(wdata_load[p]),
      .test_en(test_en),
      .gclk(wdata_clk[p])
    );

    always_ff @(posedge wdata_clk[p]) begin
      bank_wdata[p] <= drain[p] ? head_data[p] : beat_data;
    end
  end

  // forwarding lookup of the pair that is read at the coming edge
  assign lookup = bank_ce & ~bank_we;
  assign lookup_row = bank_addr;

endmodule
