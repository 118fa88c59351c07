module es_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int PATTERN = 160;
  localparam int EXTRA = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real SCAN_HALF_NS = 5.0;

  logic clk_sys = 0;
  logic clk_otl = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic es_rst_n = 1;
  logic presetn = 1;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic wr_valid = 0;
  logic [7:0] wr_trib = 0;
  logic [255:0] wr_data = 0;
  logic rq_valid = 0;
  logic [7:0] rq_trib = 0;
  wire rd_valid;
  wire rd_underflow;
  wire [7:0] rd_trib;
  wire [255:0] rd_data;
  logic [11:0] paddr = 0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = 0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  eutin_es dut (
    .clk_sys(clk_sys),
    .clk_otl(clk_otl),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .es_rst_n(es_rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wr_valid(wr_valid),
    .wr_trib(wr_trib),
    .wr_data(wr_data),
    .rq_valid(rq_valid),
    .rq_trib(rq_trib),
    .rd_valid(rd_valid),
    .rd_underflow(rd_underflow),
    .rd_trib(rd_trib),
    .rd_data(rd_data),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq)
  );

  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  int length [CHAINS];
  int invert [CHAINS];
  int cycles [CHAINS];
  logic sent [CHAINS][MAX_LENGTH + PATTERN + EXTRA];
  logic seen [CHAINS][MAX_LENGTH + PATTERN + EXTRA];
  logic [15:0] lfsr [CHAINS];

  // alternating bits, a walking one, a walking zero, then pseudo-random bits
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < 32) begin
      return logic'((cycle + chain) % 2);
    end else if (cycle < 64) begin
      return logic'(cycle == 40 + chain);
    end else if (cycle < 96) begin
      return logic'(cycle != 72 + chain);
    end
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  // smallest delay and polarity that explain every known output bit, or -1
  function automatic int measured_length(int chain, output int polarity);
    for (int delay = 1; delay < cycles[chain] - PATTERN / 2; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit consistent = 1;
        int known = 0;
        for (int cycle = delay; cycle < cycles[chain] && consistent; cycle++) begin
          if (!$isunknown(seen[chain][cycle])) begin
            known++;
            consistent = seen[chain][cycle] == (sent[chain][cycle - delay] ^ logic'(flip));
          end
        end
        if (consistent && known >= PATTERN / 2) begin
          polarity = flip;
          return delay;
        end
      end
    end
    polarity = 0;
    return -1;
  endfunction

  initial begin
    int chains;
    int last_cycle;
    int failures;

    if (!$value$plusargs("scan_chains=%d", chains)) begin
      $fatal(1, "no +scan_chains given");
    end
    if (chains != CHAINS) begin
      $error("%0d scan chains in the netlist, want %0d", chains, CHAINS);
    end
    last_cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("scan_invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "no length or polarity given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d length %0d is out of range", chain, length[chain]);
      end
      cycles[chain] = length[chain] + PATTERN + EXTRA;
      last_cycle = cycles[chain] > last_cycle ? cycles[chain] : last_cycle;
      lfsr[chain] = 16'hACE1 + 16'(chain);
      for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
        sent[chain][cycle] = pattern_bit(chain, cycle);
      end
    end

    // Outputs are sampled and inputs changed on the falling edge, so the rising
    // edge of cycle c shifts in bit c and scan_out shows bit c - length.
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < cycles[chain]) begin
          seen[chain][cycle] = scan_out[chain];
          scan_in[chain] = sent[chain][cycle];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int wrong;
      int first;
      int polarity;
      int delay;

      unknown = 0;
      wrong = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles[chain]; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - length[chain]] ^ logic'(invert[chain]);
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== expected) begin
          wrong++;
        end
        if (first < 0 && seen[chain][cycle] !== expected) begin
          first = cycle;
        end
      end

      if (unknown == 0 && wrong == 0) begin
        $display("chain %0d: %0d bits out after %0d cycles, %s, as sent", chain, PATTERN + EXTRA,
                 length[chain], invert[chain] ? "inverted" : "not inverted");
        continue;
      end
      failures++;
      $error("chain %0d: %0d of %0d bits unknown and %0d wrong, first at cycle %0d", chain, unknown,
             PATTERN + EXTRA, wrong, first);
      delay = measured_length(chain, polarity);
      if (delay < 0) begin
        $display("chain %0d: the pattern does not come out at any length", chain);
      end else begin
        $display("chain %0d: the pattern comes out after %0d cycles %s, the netlist gives %0d %s", chain,
                 delay, polarity ? "inverted" : "not inverted", length[chain],
                 invert[chain] ? "inverted" : "not inverted");
      end
    end

    if (failures == 0 && chains == CHAINS) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
