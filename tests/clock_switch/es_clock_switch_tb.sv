module es_clock_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real OTL_HIGH_NS = 0.715;
  localparam real OTL_LOW_NS = 0.716;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real GAP_NS = 1.0;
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

  // The clk_sys period is the speed grade, 1000 or 909 ps. The simulator steps in whole ps, so an
  // odd period runs 1 ps shorter high than low (454 and 455 ps at 909 ps).
  int sys_period_ps = 1000;

  initial begin
    void'($value$plusargs("sys_period_ps=%d", sys_period_ps));
    forever begin
      #(real'(sys_period_ps - sys_period_ps / 2) / 1000.0) clk_sys = 1;
      #(real'(sys_period_ps / 2) / 1000.0) clk_sys = 0;
    end
  end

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

  function automatic string ps(real length);
    return length >= 1.0e9 ? "-" : $sformatf("%0d", int'(length * 1000.0));
  endfunction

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
  wire clk_mux = dut.\u_clk.u_es_sel.u_cell .Y;
  localparam string PROBE = "mux output u_clk.u_es_sel.u_cell/Y";
`else
  wire clk_mux = dut.u_clk.clk_es;
  localparam string PROBE = "u_clk.clk_es";
`endif
  bit measuring = 0;
  realtime last_change = 0.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  realtime shortest_high_at = 0.0;
  realtime shortest_low_at = 0.0;
  longint phases = 0;

  bit mode_b = 0;
  bit window = 0;
  bit window_to_b = 0;

  // A high pulse of runt_ps can be laid over the probe in the first switch gap, to
  // show that the window judgement fails on a glitch. The design never sees it.
  logic runt = 0;
  wire clk_es = clk_mux | runt;
  int runt_ps;
  initial
    if ($value$plusargs("runt_ps=%d", runt_ps)) begin
      wait (window);
      forever begin
        @(negedge clk_es);
        fork
          #(GAP_NS + 0.5);
          @(clk_es);
        join_any
        disable fork;
        if (clk_es === 1'b0) begin
          runt = 1;
          #(real'(runt_ps) / 1000.0);
          runt = 0;
          break;
        end
      end
    end

  // steady clk_sys phases, away from the switch windows
  real sys_high = 1.0e9;
  real sys_low = 1.0e9;
  realtime sys_change = 0.0;
  bit sys_in_window = 0;

  always @(clk_sys) begin
    if (measuring && !window && !sys_in_window) begin
      if (clk_sys === 1'b0 && $realtime - sys_change < sys_high)
        sys_high = $realtime - sys_change;
      if (clk_sys === 1'b1 && $realtime - sys_change < sys_low)
        sys_low = $realtime - sys_change;
    end
    sys_change = $realtime;
    sys_in_window = window;
  end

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

  // steady state and switch window, at the mux output and on a timed netlist at one leaf register
  es_phase_probe #(
    .GAP_NS(GAP_NS)
  ) u_mux_probe (
    .clk_sys(clk_sys),
    .clk_otl(clk_otl),
    .clock(clk_es),
    .measuring(measuring),
    .window(window),
    .to_b(window_to_b),
    .mode_b(mode_b)
  );

`ifdef TIMED
  wire clk_leaf = `LEAF_CLOCK;

  es_phase_probe #(
    .GAP_NS(GAP_NS)
  ) u_leaf_probe (
    .clk_sys(clk_sys),
    .clk_otl(clk_otl),
    .clock(clk_leaf),
    .measuring(measuring),
    .window(window),
    .to_b(window_to_b),
    .mode_b(mode_b)
  );
`endif

  // data ports, driven and sampled on the clock of the selected mode
  // A timed run counts from the leaf register that the port budgets count from. Inputs
  // change at 20 % of the period after its edge and outputs are read at 70 %, inside the
  // windows that the constraints give (inputs by 45 %, outputs valid from 45 % on).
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

  task automatic check_outputs();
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
  endtask

  task automatic drive_inputs();
    int trib;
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
  endtask

  task automatic data_engine();
    real period;
    forever begin
`ifdef TIMED
      @(posedge clk_leaf);
      edge_count++;
      period = mode_b ? OTL_HIGH_NS + OTL_LOW_NS : real'(sys_period_ps) / 1000.0;
      #(0.2 * period);
      drive_inputs();
      #(0.5 * period);
      check_outputs();
`else
      if (mode_b)
        @(posedge clk_otl);
      else
        @(posedge clk_sys);
      edge_count++;
      #0.1;
      check_outputs();
      drive_inputs();
`endif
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
    window_to_b = to_b;
    window = 1;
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
    window = 0;
  endtask

  initial begin
    logic [31:0] value;
    int limit_high;
    int limit_low;
    int limit_margin;
    string limit;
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
`ifdef TIMED
    $display("timing checks count from %0d ps", longint'($realtime * 1000.0));
`endif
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

    if (sys_high >= 1.0e9 || sys_low >= 1.0e9)
      fail("no steady clk_sys phase measured");
    $display("grade %0.1f GHz, clk_sys period %0d ps, steady clk_sys high %s ps, low %s ps",
             1000.0 / sys_period_ps, sys_period_ps, ps(sys_high), ps(sys_low));
`ifdef TIMED
    $display("probe %s, no phase limit: a timed run judges the switch window against the steady state", PROBE);
`else
    // phase limits
    // Half the clk_sys period is the limit when it is whole ps (500 ps at 1.0 GHz). An odd period
    // has no such half, so its limits are the steady clk_sys phases measured above.
    // min_phase_ps sets both limits and limit_margin_ps raises them, for the failing cases.
    limit_high = 0;
    limit_low = 0;
    if ($value$plusargs("min_phase_ps=%d", limit_high)) begin
      limit_low = limit_high;
    end else if (sys_period_ps % 2 == 0) begin
      limit_high = sys_period_ps / 2;
      limit_low = limit_high;
    end else if (sys_high < 1.0e9 && sys_low < 1.0e9) begin
      limit_high = int'(sys_high * 1000.0);
      limit_low = int'(sys_low * 1000.0);
    end
    limit_margin = 0;
    void'($value$plusargs("limit_margin_ps=%d", limit_margin));
    limit_high += limit_margin;
    limit_low += limit_margin;
    limit = limit_high == limit_low ? $sformatf("%0d ps", limit_high) : $sformatf("%0d ps high, %0d ps low", limit_high, limit_low);
    if (shortest_high < real'(limit_high) / 1000.0 - 0.0005 || shortest_low < real'(limit_low) / 1000.0 - 0.0005)
      fail($sformatf("clk_es phase shorter than %s", limit));
    $display("probe %s, phase limit %s", PROBE, limit);
`endif
    $display("shortest clk_es high phase %0d ps, ending at %0.3f ns", int'(shortest_high * 1000.0), shortest_high_at);
    $display("shortest clk_es low phase %0d ps, ending at %0.3f ns", int'(shortest_low * 1000.0), shortest_low_at);
    u_mux_probe.judge("mux output");
`ifdef TIMED
    u_leaf_probe.judge($sformatf("leaf %s", `LEAF_NAME));
`endif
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

// Shortest high and low phases of a clock, apart for the steady state and for each kind of
// switch window. A window phase is one that the window overlaps. Its clock is the old one up
// to the gap, the low phase longer than GAP_NS while both gates are shut, and the new one after.
module es_phase_probe #(
  parameter real GAP_NS = 1.0
) (
  input logic clk_sys,
  input logic clk_otl,
  input logic clock,
  input bit measuring,
  input bit window,
  input bit to_b,
  input bit mode_b
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real NONE = 1.0e9;

  // windows: 0 clk_sys to clk_otl, 1 clk_otl to clk_sys, 2 the running clock selected again
  real steady_high[2] = '{NONE, NONE};
  real steady_low[2] = '{NONE, NONE};
  real window_high[3][2] = '{'{NONE, NONE}, '{NONE, NONE}, '{NONE, NONE}};
  real window_low[3][2] = '{'{NONE, NONE}, '{NONE, NONE}, '{NONE, NONE}};
  realtime window_high_at[3][2];
  realtime window_low_at[3][2];
  int windows[3] = '{0, 0, 0};
  realtime last_change = 0.0;
  bit in_window = 0;
  bit after_gap = 0;
  bit old_b = 0;
  bit new_b = 0;
  int kind = 0;
  int gaps = 0;
  real shortest_gap = NONE;
  int missing_gaps = 0;
  realtime source_rise[2] = '{0.0, 0.0};
  real insertion_min[2] = '{NONE, NONE};
  real insertion_max[2] = '{0.0, 0.0};

  // insertion from the port of the selected clock, in the steady state
  always @(posedge clk_sys)
    source_rise[0] = $realtime;

  always @(posedge clk_otl)
    source_rise[1] = $realtime;

  always @(posedge clock) begin
    real insertion;
    if (measuring && !window && !in_window) begin
      insertion = $realtime - source_rise[mode_b];
      if (insertion < insertion_min[mode_b])
        insertion_min[mode_b] = insertion;
      if (insertion > insertion_max[mode_b])
        insertion_max[mode_b] = insertion;
    end
  end

  always @(posedge window) begin
    in_window = 1;
    after_gap = 0;
    old_b = mode_b;
    new_b = to_b;
    kind = old_b == new_b ? 2 : old_b;
    if (measuring)
      windows[kind]++;
  end

  always @(negedge window)
    if (measuring && old_b != new_b && !after_gap)
      missing_gaps++;

  always @(clock) begin
    real length;
    int source;
    length = $realtime - last_change;
    if (measuring && (clock === 1'b0 || clock === 1'b1)) begin
      if (!in_window) begin
        if (clock === 1'b0 && length < steady_high[mode_b])
          steady_high[mode_b] = length;
        if (clock === 1'b1 && length < steady_low[mode_b])
          steady_low[mode_b] = length;
      end else if (clock === 1'b1 && length > GAP_NS && !after_gap) begin
        after_gap = 1;
        gaps++;
        if (length < shortest_gap)
          shortest_gap = length;
      end else begin
        source = after_gap ? new_b : old_b;
        if (clock === 1'b0 && length < window_high[kind][source]) begin
          window_high[kind][source] = length;
          window_high_at[kind][source] = $realtime;
        end
        if (clock === 1'b1 && length < window_low[kind][source]) begin
          window_low[kind][source] = length;
          window_low_at[kind][source] = $realtime;
        end
      end
    end
    last_change = $realtime;
    in_window = window;
  end

  function automatic string ps(real length);
    return length >= NONE ? "-" : $sformatf("%0d", int'(length * 1000.0));
  endfunction

  task automatic judge(string name);
    string clocks[2] = '{"clk_sys", "clk_otl"};
    string kinds[3] = '{"clk_sys to clk_otl", "clk_otl to clk_sys", "running clock selected again"};
    for (int source = 0; source < 2; source++)
      $display("phases %s, steady %s: high %s, low %s, insertion %s to %s (ps)", name, clocks[source],
               ps(steady_high[source]), ps(steady_low[source]), ps(insertion_min[source]), ps(insertion_max[source]));
    for (int k = 0; k < 3; k++) begin
      $display("phases %s, %s (%0d windows): clk_sys high %s, low %s; clk_otl high %s, low %s (ps)", name, kinds[k],
               windows[k], ps(window_high[k][0]), ps(window_low[k][0]), ps(window_high[k][1]), ps(window_low[k][1]));
      for (int source = 0; source < 2; source++) begin
        if (window_high[k][source] < steady_high[source] - 0.0005)
          $root.es_clock_switch_tb.fail($sformatf("glitch at %s: %s high phase of %0d ps in a switch window, ending at %0.3f ns",
                                                  name, clocks[source], int'(window_high[k][source] * 1000.0),
                                                  window_high_at[k][source]));
        if (window_low[k][source] < steady_low[source] - 0.0005)
          $root.es_clock_switch_tb.fail($sformatf("glitch at %s: %s low phase of %0d ps in a switch window, ending at %0.3f ns",
                                                  name, clocks[source], int'(window_low[k][source] * 1000.0),
                                                  window_low_at[k][source]));
      end
    end
    $display("switch gaps at %s: %0d, the shortest %0.3f ns", name, gaps, shortest_gap);
    if (missing_gaps != 0)
      $root.es_clock_switch_tb.fail($sformatf("%0d switches between clocks show no gap at %s", missing_gaps, name));
  endtask

endmodule
