module es_ingress
  import es_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              ready,
  input  logic              wr_valid,
  input  logic [TRIB_W-1:0] wr_trib,
  input  logic [BEAT_W-1:0] wr_data,
  output logic              port_valid,
  output logic [TRIB_W-1:0] port_trib,
  output logic              stage_valid,
  output logic [TRIB_W-1:0] stage_trib,
  output logic [BEAT_W-1:0] stage_data
);

  logic [BEAT_W-1:0] port_data;

  // west-edge port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_trib <= '0;
    end else begin
      port_valid <= wr_valid && ready;
      port_trib <= wr_trib;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= wr_data;
  end

  // decision stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_trib <= '0;
    end else begin
      stage_valid <= port_valid;
      stage_trib <= port_trib;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= port_data;
  end

endmodule
