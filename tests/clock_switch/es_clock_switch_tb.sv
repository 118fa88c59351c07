module es_clock_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SYS_NS = 1.0;
  localparam real OTL_HIGH_NS = 0.715;
  localparam real OTL_LOW_NS = 0.716;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real SHORTEST_NS = 0.5;
  localparam int LATENCY = 6;
  localparam int SWITCHES = 10;
  localparam int TRIBS = 12;
  localparam int OP_ENABLE = 1;

  logic clk_sys = 0;
  logic clk_otl = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic es_rst_n = 0;
  logic presetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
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

  // clocks, with a longer pclk low phase before each switch so that the select moves at varied phases
  real pclk_stretch = 0.0;

  initial forever #(SYS_NS / 2.0) clk_sys = ~clk_sys;

  initial forever begin
    #(OTL_LOW_NS) clk_otl = 1;
    #(OTL_HIGH_NS) clk_otl = 0;
  end

  initial forever begin
    #(PCLK_HALF_NS) pclk = 1;
    #(PCLK_HALF_NS + pclk_stretch) pclk = 0;
    pclk_stretch = 0.0;
  end

  int errors = 0;
  int unsigned rng = 32'h1d87_2b41;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR %s (%0.3f ns)", message, $realtime);
  endtask

  // every high and low phase of clk_es once the power-on reset is over; on a netlist at the mux output pin
`ifdef NETLIST
  wire clk_es = dut.\u_clk.u_es_sel.u_cell .Y;
  localparam string PROBE = "mux output u_clk.u_es_sel.u_cell/Y";
`else
  wire clk_es = dut.u_clk.clk_es;
  localparam string PROBE = "u_clk.clk_es";
`endif
  real shortest_ns = SHORTEST_NS;
  int limit_ps;
  initial
    if ($value$plusargs("min_phase_ps=%d", limit_ps))
      shortest_ns = real'(limit_ps) / 1000.0;
  bit measuring = 0;
  realtime last_change = 0.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  realtime shortest_high_at = 0.0;
  realtime shortest_low_at = 0.0;
  longint phases = 0;

  always @(clk_es) begin
    if (measuring) begin
      if (clk_es === 1'b0 && $realtime - last_change < shortest_high) begin
        shortest_high = $realtime - last_change;
        shortest_high_at = $realtime;
      end
      if (clk_es === 1'b1 && $realtime - last_change < shortest_low) begin
        shortest_low = $realtime - last_change;
        shortest_low_at = $realtime;
      end
      if (clk_es !== 1'b0 && clk_es !== 1'b1)
        fail("clk_es unknown");
      phases++;
    end
    last_change = $realtime;
  end

  // data ports, driven and sampled on the clock of the selected mode
  bit mode_b = 0;
  event edge_done;
  int next_seq[TRIBS];
  int read_seq[TRIBS];
  int planned_w[$];
  int planned_r[$];
  int expect_trib[$];
  int expect_seq[$];
  longint expect_at[$];
  longint edge_count = 0;
  longint beats_checked = 0;

  function automatic logic [255:0] beat(int trib, int seq);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[word * 32 +: 32] = {8'(trib), 8'(word), 16'(seq)} ^ 32'h9e37_79b9 * (seq + 1);
    return data;
  endfunction

  task automatic data_engine();
    int trib;
    forever begin
      if (mode_b)
        @(posedge clk_otl);
      else
        @(posedge clk_sys);
      edge_count++;
      #0.1;
      if (rd_underflow === 1'b1)
        fail($sformatf("underflow for tributary %0d", rd_trib));
      if (rd_valid === 1'b1) begin
        if (expect_trib.size() == 0) begin
          fail("response with no request");
        end else begin
          if (edge_count - expect_at[0] != LATENCY)
            fail($sformatf("read latency %0d", edge_count - expect_at[0]));
          if (rd_trib !== 8'(expect_trib[0]) || rd_data !== beat(expect_trib[0], expect_seq[0]))
            fail($sformatf("tributary %0d beat %0d read back wrong", expect_trib[0], expect_seq[0]));
          beats_checked++;
          void'(expect_trib.pop_front());
          void'(expect_seq.pop_front());
          void'(expect_at.pop_front());
        end
      end else if (expect_at.size() != 0 && edge_count - expect_at[0] > LATENCY) begin
        fail($sformatf("no response for tributary %0d", expect_trib[0]));
        void'(expect_trib.pop_front());
        void'(expect_seq.pop_front());
        void'(expect_at.pop_front());
      end
      wr_valid = 0;
      rq_valid = 0;
      if (planned_w.size() != 0) begin
        trib = planned_w.pop_front();
        if (trib >= 0) begin
          wr_valid = 1;
          wr_trib = 8'(trib);
          wr_data = beat(trib, next_seq[trib]);
          next_seq[trib]++;
        end
      end
      if (planned_r.size() != 0) begin
        trib = planned_r.pop_front();
        if (trib >= 0) begin
          rq_valid = 1;
          rq_trib = 8'(trib);
          expect_trib.push_back(trib);
          expect_seq.push_back(read_seq[trib]);
          expect_at.push_back(edge_count + 1);
          read_seq[trib]++;
        end
      end
      ->edge_done;
    end
  endtask

  task automatic traffic(int writes_each, int reads_each);
    for (int round = 0; round < writes_each || round < reads_each; round++)
      for (int t = 0; t < TRIBS; t++) begin
        planned_w.push_back(round < writes_each ? t : -1);
        planned_r.push_back(round < reads_each ? t : -1);
      end
    while (planned_w.size() != 0 || planned_r.size() != 0)
      @(edge_done);
    repeat (LATENCY + 4) @(edge_done);
  endtask

  // APB
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    @(posedge pclk);
    #1;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1;
    @(posedge pclk);
    rdata = prdata;
    if (pslverr !== 1'b0)
      fail($sformatf("pslverr at %h", addr));
    #1;
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  task automatic command(int op, int trib, int quota);
    logic [31:0] value;
    apb(1, 12'h008, 32'(quota), value);
    apb(1, 12'h00c, {20'd0, 4'(op), 8'(trib)}, value);
    do
      apb(0, 12'h004, 0, value);
    while (value[3]);
  endtask

  task automatic switch_to(bit to_b);
    logic [31:0] value;
    int polls;
    repeat (7 + rnd() % 5) @(edge_done);
    pclk_stretch = real'(rnd() % 1000) / 1000.0;
    apb(1, 12'h000, {31'd0, to_b}, value);
    polls = 0;
    do begin
      apb(0, 12'h004, 0, value);
      polls++;
    end while ((!value[1] || value[0] != to_b) && polls < 100);
    if (polls >= 100)
      fail("SWITCH_DONE never set");
    mode_b = to_b;
    repeat (2) @(edge_done);
  endtask

  initial begin
    logic [31:0] value;
    foreach (next_seq[t]) begin
      next_seq[t] = 0;
      read_seq[t] = 0;
    end
    fork
      data_engine();
    join_none
    #50;
    @(posedge pclk);
    #1;
    presetn = 1;
    #10;
    @(edge_done);
    es_rst_n = 1;
    do
      apb(0, 12'h004, 0, value);
    while (!value[2] || value[3]);
    @(posedge clk_es);
    measuring = 1;
    for (int t = 0; t < TRIBS; t++)
      command(OP_ENABLE, t, 16);

    // beats stay buffered across every switch, and each mode reads some back and writes more
    traffic(6, 0);
    for (int step = 0; step < SWITCHES; step++) begin
      switch_to(step % 2 == 0);
      traffic(3, 3);
    end
    switch_to(0);
    traffic(0, next_seq[0] - read_seq[0]);
    for (int t = 0; t < TRIBS; t++)
      if (read_seq[t] != next_seq[t])
        fail($sformatf("tributary %0d: %0d beats written, %0d read", t, next_seq[t], read_seq[t]));

    if (shortest_high < shortest_ns - 0.0005 || shortest_low < shortest_ns - 0.0005)
      fail($sformatf("clk_es phase shorter than %0d ps", int'(shortest_ns * 1000.0)));
    $display("probe %s, phase limit %0d ps", PROBE, int'(shortest_ns * 1000.0));
    $display("shortest clk_es high phase %0d ps, ending at %0.3f ns", int'(shortest_high * 1000.0), shortest_high_at);
    $display("shortest clk_es low phase %0d ps, ending at %0.3f ns", int'(shortest_low * 1000.0), shortest_low_at);
    $display("%0d clk_es phases measured over %0d switches, %0d beats read back", phases, SWITCHES + 1, beats_checked);
    if (errors == 0)
      $display("CLOCK SWITCH PASS");
    else
      $display("CLOCK SWITCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #200_000;
    $display("CLOCK SWITCH FAIL: no end");
    $finish;
  end

endmodule
