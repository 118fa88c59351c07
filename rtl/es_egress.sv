module es_egress
  import es_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // response of the read context
  input  logic                         resp_valid,
  input  logic                         resp_hit,
  input  logic [TRIB_W-1:0]            resp_trib,
  input  logic [PAIR_W-1:0]            resp_pair,

  // bank data and write-queue forwarding
  input  logic [PAIRS-1:0][BEAT_W-1:0] bank_rdata,
  input  logic [PAIRS-1:0]             forward_hit,
  input  logic [PAIRS-1:0][BEAT_W-1:0] forward_data,

  // east-edge outputs
  output logic                         rd_valid,
  output logic                         rd_underflow,
  output logic [TRIB_W-1:0]            rd_trib,
  output logic [BEAT_W-1:0]            rd_data
);

  logic                bank_valid;
  logic                bank_hit;
  logic [TRIB_W-1:0]   bank_trib;
  logic [PAIR_W-1:0]   bank_pair;
  logic                data_valid;
  logic                data_hit;
  logic [TRIB_W-1:0]   data_trib;
  logic [BEAT_W-1:0]   forwarded;
  logic                forward_any;
  logic [BEAT_W-1:0]   forward_beat;

  // The data selects of the output registers are decoded one stage early and kept in
  // SELECT_COPIES copies, each of which drives SELECT_SLICE bits of rd_data, so that no single
  // register fans out to all the data multiplexers.
  localparam int SELECT_COPIES = 8;
  localparam int SELECT_SLICE = BEAT_W / SELECT_COPIES;
  logic [SELECT_COPIES-1:0]             take_forward;
  logic [SELECT_COPIES-1:0][PAIRS-1:0]  take_bank;
  logic [BEAT_W-1:0]                    selected;

  // bank access stage, then bank data stage
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= 1'b0;
      bank_hit <= 1'b0;
      data_valid <= 1'b0;
      data_hit <= 1'b0;
    end else begin
      bank_valid <= resp_valid;
      bank_hit <= resp_hit;
      data_valid <= bank_valid;
      data_hit <= bank_hit;
    end
  end

  always_ff @(posedge clk) begin
    bank_trib <= resp_trib;
    bank_pair <= resp_pair;
    data_trib <= bank_trib;
  end

  // only the read pair's queue can hit, so the four forwarding buses are simply ORed
  always_comb begin
    forwarded = '0;
    for (int p = 0; p < PAIRS; p++) begin
      forwarded = forwarded | forward_data[p];
    end
  end

  assign forward_any = |forward_hit;

  // Data selects for the bank data stage, registered beside the bank read: the forwarded beat
  // when a queue hit, else the read pair's bank, and nothing on a miss.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_forward <= '0;
      take_bank <= '0;
    end else begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        take_forward[c] <= bank_hit && forward_any;
        for (int p = 0; p < PAIRS; p++) begin
          take_bank[c][p] <= bank_hit && !forward_any && bank_pair == PAIR_W'(p);
        end
      end
    end
  end

  // forwarded beat, registered beside the bank read
  always_ff @(posedge clk) begin
    forward_beat <= forwarded;
  end

  // read data, each slice from its own copy of the selects; zero on a miss
  always_comb begin
    for (int c = 0; c < SELECT_COPIES; c++) begin
      selected[c * SELECT_SLICE +: SELECT_SLICE] = {SELECT_SLICE{take_forward[c]}} & forward_beat[c * SELECT_SLICE +: SELECT_SLICE];
      for (int p = 0; p < PAIRS; p++) begin
        selected[c * SELECT_SLICE +: SELECT_SLICE] = selected[c * SELECT_SLICE +: SELECT_SLICE]
          | ({SELECT_SLICE{take_bank[c][p]}} & bank_rdata[p][c * SELECT_SLICE +: SELECT_SLICE]);
      end
    end
  end

  // east-edge output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_underflow <= 1'b0;
      rd_trib <= '0;
      rd_data <= '0;
    end else begin
      rd_valid <= data_hit;
      rd_underflow <= data_valid && !data_hit;
      rd_trib <= data_valid ? data_trib : '0;
      rd_data <= selected;
    end
  end

endmodule
