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
  logic [PAIR_W-1:0]   data_pair;
  logic [BEAT_W-1:0]   forwarded;
  logic                forward_valid;
  logic [BEAT_W-1:0]   forward_beat;
  logic [BEAT_W-1:0]   beat;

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
    data_pair <= bank_pair;
  end

  // only the read pair's queue can hit, so the four forwarding buses are simply ORed
  always_comb begin
    forwarded = '0;
    for (int p = 0; p < PAIRS; p++) begin
      forwarded = forwarded | forward_data[p];
    end
  end

  // forwarded beat, registered beside the bank read
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= |forward_hit;
    end
  end

  always_ff @(posedge clk) begin
    forward_beat <= forwarded;
  end

  assign beat = forward_valid ? forward_beat : bank_rdata[data_pair];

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
      rd_data <= data_hit ? beat : '0;
    end
  end

endmodule
