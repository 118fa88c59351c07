module es_period_probe (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  // The bench steps its clock in whole ps, so an odd period may come out 1 ps off.
  localparam int TOLERANCE_PS = 1;
  localparam int MIN_PERIODS = 100;

  int expected_ps = 0;
  realtime last_edge;
  realtime first_edge;
  longint edges = 0;
  int shortest_ps = 0;
  int longest_ps = 0;

  initial
    if (!$value$plusargs("probe_period_ps=%d", expected_ps))
      $display("ERROR clk_sys probe: no +probe_period_ps given");

  always @(posedge clk) begin
    int length_ps;
    if (edges == 0)
      first_edge = $realtime;
    else begin
      length_ps = int'(($realtime - last_edge) * 1000.0);
      if (edges == 1 || length_ps < shortest_ps)
        shortest_ps = length_ps;
      if (edges == 1 || length_ps > longest_ps)
        longest_ps = length_ps;
    end
    last_edge = $realtime;
    edges++;
  end

  final begin
    if (edges <= MIN_PERIODS)
      $display("ERROR clk_sys probe: %0d rising edges, too few to measure the period", edges);
    else begin
      $display("probe clk_sys period %0d to %0d ps, mean %0.2f ps over %0d periods", shortest_ps, longest_ps,
               (last_edge - first_edge) * 1000.0 / real'(edges - 1), edges - 1);
      if (shortest_ps < expected_ps - TOLERANCE_PS || longest_ps > expected_ps + TOLERANCE_PS)
        $display("ERROR clk_sys period %0d to %0d ps, outside %0d +/- %0d ps", shortest_ps, longest_ps,
                 expected_ps, TOLERANCE_PS);
    end
  end

endmodule

bind eutin_es_tb es_period_probe u_period_probe (.clk(clk_sys));
