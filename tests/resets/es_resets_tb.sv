module es_resets_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real OTL_HIGH_NS = 0.715;
  localparam real OTL_LOW_NS = 0.716;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PHASE_TOLERANCE_NS = 0.0015;
  localparam real APB_DRIVE_NS = 2.0;
  localparam int LATENCY = 6;
  localparam int TRIBS = 4;
  localparam int QUOTA = 4;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CMD_ARG = 12'h008;
  localparam logic [11:0] CMD = 12'h00c;
  localparam logic [11:0] CMD_RESULT = 12'h010;

  localparam int OP_ENABLE = 1;
  localparam int OP_STATUS = 4;

  localparam int CLK_ACTIVE = 0;
  localparam int SWITCH_DONE = 1;
  localparam int READY = 2;
  localparam int BUSY = 3;
  localparam int ABORTED = 5;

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

  wire clk_es = dut.clk_es;

  // clocks
  // The clk_sys period is the speed grade, +sys_period_ps in ps (1000 for 1.0 GHz, 909 for
  // 1.1 GHz); an odd period runs its odd ps in the low phase. clk_sys edges start 0.25 ns into the
  // run, so that no reset pin of cases 1 to 3 moves on one of them.
  int sys_period_ps = 1000;
  real sys_high_ns = 0.5;
  real sys_low_ns = 0.5;
  realtime sys_change = -1.0;
  realtime otl_change = -1.0;
  realtime pclk_rise_at = -1.0;
  longint pclk_edges = 0;

  initial begin
    void'($value$plusargs("sys_period_ps=%d", sys_period_ps));
    sys_high_ns = real'(sys_period_ps / 2) / 1000.0;
    sys_low_ns = real'(sys_period_ps - sys_period_ps / 2) / 1000.0;
    #0.25;
    forever begin
      sys_change = $realtime;
      clk_sys = 1;
      #(sys_high_ns);
      sys_change = $realtime;
      clk_sys = 0;
      #(sys_low_ns);
    end
  end

  // otl_stop holds clk_otl low from the end of its high phase; a restart begins with a whole low
  // phase
  bit otl_stop = 0;
  realtime otl_stopped_at = -1.0;

  initial forever begin
    #(OTL_LOW_NS);
    otl_change = $realtime;
    clk_otl = 1;
    #(OTL_HIGH_NS);
    otl_change = $realtime;
    clk_otl = 0;
    if (otl_stop) begin
      otl_stopped_at = $realtime;
      wait (!otl_stop);
    end
  end

  initial forever begin
    #(PCLK_HALF_NS);
    pclk_rise_at = $realtime;
    pclk_edges++;
    pclk = 1;
    #(PCLK_HALF_NS) pclk = 0;
  end

  int errors = 0;
  string label = "start";

  task automatic fail(string message);
    errors++;
    $display("ERROR %s: %s (%0.3f ns)", label, message, $realtime);
  endtask

  task automatic result(int errors_before);
    $display("%s: %s", label, errors == errors_before ? "pass" : $sformatf("FAIL, %0d errors", errors - errors_before));
  endtask

  function automatic string ns(real value);
    return $sformatf("%0.1f", value);
  endfunction

  // APB output monitor
  // The APB tasks note the time before they move an input, so that a combinational change of
  // prdata or pslverr in the same time step counts as caused by it.
  realtime apb_drive_at = 0.0;
  int apb_changes = 0;
  int apb_stray = 0;

  task automatic apb_output_moved(string name);
    apb_changes++;
    if ($realtime != pclk_rise_at && $realtime != apb_drive_at) begin
      apb_stray++;
      if (apb_stray <= 10)
        fail($sformatf("%s changed away from a pclk edge and an APB input change (es_rst_n %b, presetn %b)",
                       name, es_rst_n, presetn));
    end
  endtask

  always @(prdata) apb_output_moved("prdata");
  always @(pslverr) apb_output_moved("pslverr");
  always @(pready) apb_output_moved("pready");
  always @(irq) apb_output_moved("irq");

  // APB
  // Each access takes three pclk edges from the call: setup, access, and the edge that ends it.
  // Inputs move 2 ns after an edge, apart from the reset pin moves of case 3 at 1 and 9 ns.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                     output bit error);
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_drive_at = $realtime;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_drive_at = $realtime;
    penable = 1;
    @(posedge pclk);
    rdata = prdata;
    error = pslverr;
    if (pready !== 1'b1)
      fail($sformatf("pready %b at %h", pready, addr));
    #(APB_DRIVE_NS);
    apb_drive_at = $realtime;
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb(1, addr, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("pslverr on the write of %h to %h", data, addr));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    apb(0, addr, 0, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("pslverr on the read of %h", addr));
  endtask

  task automatic wait_idle(output logic [31:0] status);
    int polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while ((status[READY] !== 1'b1 || status[BUSY] !== 1'b0) && polls < 200);
    if (polls >= 200)
      fail($sformatf("READY 1 and BUSY 0 never seen, STATUS %h", status));
  endtask

  task automatic command(int op, int trib, int quota);
    logic [31:0] status;
    apb_write(CMD_ARG, 32'(quota));
    apb_write(CMD, {20'd0, 4'(op), 8'(trib)});
    wait_idle(status);
  endtask

  // first access that the interface allows after presetn rises: its setup phase starts at the
  // second pclk edge that samples presetn high
  task automatic wait_presetn_high();
    wait (presetn === 1'b1);
    @(posedge pclk);
  endtask

  // data ports
  // Inputs move 0.1 ns after an edge of the clock of the selected mode and outputs are read there.
  bit mode_b = 0;
  bit checking = 0;
  bit streaming = 0;
  int epoch = 0;
  longint edge_count = 0;
  longint stream_cycle = 0;
  int next_seq[TRIBS];
  int read_seq[TRIBS];
  int planned_w[$];
  int planned_r[$];
  int expect_trib[$];
  int expect_seq[$];
  longint expect_at[$];
  longint beats_checked = 0;
  longint underflows_checked = 0;
  longint request_first = -1;
  longint request_last = -1;
  longint edge_base = 0;
  bit reads_empty = 0;
  bit stop_on_valid = 0;
  event edge_done;

  function automatic logic [255:0] beat(int trib, int seq);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[word * 32 +: 32] = {8'(trib), 8'(epoch), 16'(seq)} ^ 32'h9e37_79b9 * (seq + word + 1);
    return data;
  endfunction

  task automatic forget_traffic();
    streaming = 0;
    checking = 0;
    reads_empty = 0;
    stop_on_valid = 0;
    edge_base = 0;
    planned_w.delete();
    planned_r.delete();
    expect_trib.delete();
    expect_seq.delete();
    expect_at.delete();
    foreach (next_seq[t]) begin
      next_seq[t] = 0;
      read_seq[t] = 0;
    end
    epoch++;
  endtask

  task automatic pop_request();
    void'(expect_trib.pop_front());
    void'(expect_seq.pop_front());
    void'(expect_at.pop_front());
  endtask

  function automatic bit empty_read();
    return expect_seq.size() != 0 && expect_seq[0] < 0;
  endfunction

  task automatic check_outputs();
    if (!checking)
      return;

    // An underflow carries nothing that tells one request from the next, so an overdue empty read
    // is missed before the response is matched.
    while (empty_read() && edge_count - expect_at[0] > LATENCY) begin
      fail($sformatf("no response for tributary %0d to the request sampled at edge %0d", expect_trib[0],
                     expect_at[0] - edge_base));
      pop_request();
    end

    if (rd_underflow === 1'b1 && !empty_read())
      fail($sformatf("underflow for tributary %0d", rd_trib));
    if (rd_valid === 1'b1 && empty_read()) begin
      fail($sformatf("beat returned for tributary %0d to the request sampled at edge %0d, which must find it empty",
                     rd_trib, expect_at[0] - edge_base));
      pop_request();
    end else if (rd_underflow === 1'b1 && empty_read()) begin
      if (edge_count - expect_at[0] != LATENCY)
        fail($sformatf("read latency %0d for the request sampled at edge %0d", edge_count - expect_at[0],
                       expect_at[0] - edge_base));
      else if (rd_valid !== 1'b0 || rd_trib !== 8'(expect_trib[0]))
        fail($sformatf("rd_valid %b, rd_trib %0d on the underflow for the request sampled at edge %0d", rd_valid,
                       rd_trib, expect_at[0] - edge_base));
      else
        underflows_checked++;
      pop_request();
    end else if (rd_valid === 1'b1) begin
      if (expect_trib.size() == 0) begin
        fail("response with no request");
      end else begin
        if (edge_count - expect_at[0] != LATENCY)
          fail($sformatf("read latency %0d", edge_count - expect_at[0]));
        if (rd_trib !== 8'(expect_trib[0]) || rd_data !== beat(expect_trib[0], expect_seq[0]))
          fail($sformatf("tributary %0d beat %0d read back wrong", expect_trib[0], expect_seq[0]));
        beats_checked++;
        pop_request();
      end
    end else if (expect_at.size() != 0 && edge_count - expect_at[0] > LATENCY) begin
      fail($sformatf("no response for tributary %0d beat %0d", expect_trib[0], expect_seq[0]));
      pop_request();
    end
  endtask

  // reads_empty marks the requests that must find their tributary empty (sequence -1)
  task automatic read_request(int trib);
    rq_valid = 1;
    rq_trib = 8'(trib);
    expect_trib.push_back(trib);
    expect_at.push_back(edge_count + 1);
    if (request_first < 0)
      request_first = edge_count + 1;
    request_last = edge_count + 1;
    if (reads_empty) begin
      expect_seq.push_back(-1);
    end else begin
      expect_seq.push_back(read_seq[trib]);
      read_seq[trib]++;
    end
  endtask

  task automatic write_beat(int trib);
    wr_valid = 1;
    wr_trib = 8'(trib);
    wr_data = beat(trib, next_seq[trib]);
    next_seq[trib]++;
  endtask

  // The stream writes every tributary in turn and keeps two beats of each unread, well within
  // twice the quota.
  task automatic drive_inputs();
    int trib;
    wr_valid = 0;
    rq_valid = 0;
    if (streaming) begin
      trib = int'(stream_cycle % TRIBS);
      write_beat(trib);
      if (next_seq[trib] - read_seq[trib] > 2)
        read_request(trib);
      stream_cycle++;
    end else begin
      if (planned_w.size() != 0) begin
        trib = planned_w.pop_front();
        if (trib >= 0)
          write_beat(trib);
      end
      if (planned_r.size() != 0) begin
        trib = planned_r.pop_front();
        if (trib >= 0)
          read_request(trib);
      end
    end
  endtask

  initial forever begin
    if (mode_b)
      @(posedge clk_otl);
    else
      @(posedge clk_sys);
    edge_count++;
    #0.1;
    check_outputs();
    if (stop_on_valid && rd_valid === 1'b1) begin
      otl_stop = 1;
      stop_on_valid = 0;
    end
    drive_inputs();
    ->edge_done;
  end

  task automatic drain();
    while (planned_w.size() != 0 || planned_r.size() != 0 || expect_at.size() != 0)
      @(edge_done);
    repeat (2) @(edge_done);
  endtask

  // one beat written and read back
  task automatic beat_round_trip(int trib);
    int checked = int'(beats_checked);
    checking = 1;
    planned_w.push_back(trib);
    planned_r.push_back(-1);
    planned_r.push_back(-1);
    planned_r.push_back(trib);
    drain();
    if (beats_checked != checked + 1)
      fail($sformatf("beat of tributary %0d not read back", trib));
  endtask

  // clk_es phases
  // Judge 1 allows only clk_otl phases. Judge 2 allows only clk_otl phases up to phase_from. A
  // phase that clk_otl started and that ends after it must be a whole clk_otl phase, and the
  // handover phase, which clk_sys ends, at least as long as the phases of both clocks. Every other
  // phase after phase_from must be at least the clk_sys phase. More than two phases started by
  // clk_otl after phase_from would mean that clk_es stayed on clk_otl.
  int judge = 0;
  realtime phase_from = 0.0;
  realtime es_change = -1.0;
  bit started_by_otl = 0;
  int bad_phases = 0;
  int late_otl_phases = 0;
  real handover_length = 0.0;
  longint phases = 0;

  function automatic bit otl_phase(logic level, real length);
    real expected = level ? OTL_HIGH_NS : OTL_LOW_NS;
    return length > expected - PHASE_TOLERANCE_NS && length < expected + PHASE_TOLERANCE_NS;
  endfunction

  function automatic real sys_phase(logic level);
    return level ? sys_high_ns : sys_low_ns;
  endfunction

  task automatic bad_phase(string message);
    bad_phases++;
    if (bad_phases <= 5)
      fail(message);
  endtask

  always @(clk_es) begin
    real length;
    string phase;
    bit ended_by_otl;
    length = $realtime - es_change;
    phase = $sformatf("clk_es %s phase of %0d ps", clk_es ? "low" : "high", int'(length * 1000.0));
    ended_by_otl = $realtime == otl_change && $realtime != sys_change;
    if (judge != 0 && es_change >= 0.0) begin
      phases++;
      if (clk_es !== 1'b0 && clk_es !== 1'b1)
        bad_phase("clk_es unknown");
      else if (judge == 1 && !otl_phase(!clk_es, length))
        bad_phase({phase, " in mode B, not a clk_otl phase"});
      else if (judge == 2 && $realtime < phase_from && !otl_phase(!clk_es, length))
        bad_phase({phase, " before the power-on took effect, not a clk_otl phase"});
      else if (judge == 2 && $realtime >= phase_from && started_by_otl) begin
        late_otl_phases++;
        if (late_otl_phases > 2)
          bad_phase({phase, " started by clk_otl, more than two such after the power-on took effect"});
        else if (ended_by_otl && !otl_phase(!clk_es, length))
          bad_phase({phase, " after the power-on took effect, not a whole clk_otl phase"});
        else if (!ended_by_otl) begin
          handover_length = length;
          if (length < (clk_es ? OTL_LOW_NS : OTL_HIGH_NS) - PHASE_TOLERANCE_NS
              || length < sys_phase(!clk_es) - 0.0005)
            bad_phase({phase, " started by clk_otl and cut short after the power-on took effect"});
        end
      end else if (judge == 2 && $realtime >= phase_from && length < sys_phase(!clk_es) - 0.0005)
        bad_phase({phase, " after the power-on, shorter than the clk_sys phase"});
    end
    es_change = judge != 0 ? $realtime : -1.0;
    started_by_otl = ended_by_otl;
  end

  task automatic start_judge(int kind);
    bad_phases = 0;
    late_otl_phases = 0;
    handover_length = 0.0;
    phases = 0;
    es_change = -1.0;
    judge = kind;
  endtask

  task automatic stop_judge();
    judge = 0;
    es_change = -1.0;
  endtask

  // clk_es phases and cycles that reach registers out of reset
  // The data path takes es_reset and the clk_es half of the command handshake es_hs_reset. Both
  // are registers on clk_es, so each holds one value through a phase, and read where the phase
  // ends, before the edge's own updates, they give the value that the phase saw. A phase or cycle
  // seen by registers out of reset is judged as the timed clock-switch check judges a switch
  // window: against the steady phase and period of its clock, here of both clocks when its two
  // edges come from different clocks, within 0.5 ps. The judge runs from the first power-on to the
  // end; out_* count what it judged and what failed.
  localparam real OUT_TOLERANCE_NS = 0.0005;
  bit out_judging = 0;
  realtime out_change = -1.0;
  realtime out_rise = -1.0;
  int out_change_clock = 0;
  int out_rise_clock = 0;
  longint out_phases = 0;
  longint out_cycles = 0;
  int out_bad = 0;
  real out_shortest_phase = 1.0e9;
  real out_shortest_cycle = 1.0e9;

  // the input clock that moved clk_es: 1 clk_sys, 2 clk_otl, 3 both in one time step
  function automatic int es_source();
    return ($realtime == sys_change ? 1 : 0) + ($realtime == otl_change ? 2 : 0);
  endfunction

  function automatic real steady_phase(int clocks, logic level);
    real length = 1.0e9;
    if (clocks[0])
      length = level ? sys_high_ns : sys_low_ns;
    if (clocks[1] && (level ? OTL_HIGH_NS : OTL_LOW_NS) < length)
      length = level ? OTL_HIGH_NS : OTL_LOW_NS;
    return length;
  endfunction

  function automatic real steady_period(int clocks);
    real length = 1.0e9;
    if (clocks[0])
      length = sys_high_ns + sys_low_ns;
    if (clocks[1] && OTL_HIGH_NS + OTL_LOW_NS < length)
      length = OTL_HIGH_NS + OTL_LOW_NS;
    return length;
  endfunction

  task automatic out_fail(string message);
    out_bad++;
    if (out_bad <= 10)
      fail(message);
  endtask

  always @(clk_es) begin
    int source;
    bit out;
    real length;
    real limit;
    source = es_source();
    out = dut.u_rst.es_reset === 1'b0 || dut.u_rst.es_hs_reset === 1'b0;
    if (out_judging && (clk_es === 1'b0 || clk_es === 1'b1) && out) begin
      if (out_change >= 0.0) begin
        // the phase that ends here, at the level before the edge
        length = $realtime - out_change;
        limit = steady_phase(source | out_change_clock, !clk_es);
        out_phases++;
        if (length < out_shortest_phase)
          out_shortest_phase = length;
        if (source == 0 || out_change_clock == 0)
          out_fail($sformatf("clk_es moved with no input clock edge, a %s phase of %0d ps out of reset",
                             clk_es ? "low" : "high", int'(length * 1000.0)));
        else if (length < limit - OUT_TOLERANCE_NS)
          out_fail($sformatf("clk_es %s phase of %0d ps out of reset, shorter than the %0d ps of its clock",
                             clk_es ? "low" : "high", int'(length * 1000.0), int'(limit * 1000.0)));
      end
      if (clk_es === 1'b1 && out_rise >= 0.0) begin
        length = $realtime - out_rise;
        limit = steady_period(source | out_rise_clock);
        out_cycles++;
        if (length < out_shortest_cycle)
          out_shortest_cycle = length;
        if (length < limit - OUT_TOLERANCE_NS)
          out_fail($sformatf("clk_es cycle of %0d ps out of reset, shorter than the %0d ps of its clock",
                             int'(length * 1000.0), int'(limit * 1000.0)));
      end
    end
    if (clk_es === 1'b0 || clk_es === 1'b1) begin
      out_change = $realtime;
      out_change_clock = source;
      if (clk_es === 1'b1) begin
        out_rise = $realtime;
        out_rise_clock = source;
      end
    end else begin
      out_change = -1.0;
      out_rise = -1.0;
      if (out_judging && out)
        out_fail("clk_es unknown out of reset");
    end
  end

  // power-on edges, counted as the interface counts them
  realtime both_low_first = -1.0;
  realtime power_on_at = -1.0;
  int both_low_edges = 0;
  int both_low_most = 0;

  // The mux reset of a power-on ends at edge R + 2, R the first edge from edge 3 on that samples
  // either pin high.
  longint power_on_first_edge = -1;
  longint power_on_end_edge = -1;

  always @(posedge pclk) begin
    if (es_rst_n === 1'b0 && presetn === 1'b0) begin
      if (both_low_edges == 1) begin
        power_on_first_edge = pclk_edges - 1;
        power_on_end_edge = -1;
      end
      both_low_edges++;
      if (both_low_edges > both_low_most)
        both_low_most = both_low_edges;
      if (both_low_edges == 1)
        both_low_first = $realtime;
      if (both_low_edges == 2)
        power_on_at = both_low_first + 3 * 2 * PCLK_HALF_NS;
    end else begin
      if (both_low_edges >= 2)
        power_on_end_edge = pclk_edges + 2;
      both_low_edges = 0;
    end
  end

  // the first access that the interface allows after a power-on, both pins high
  task automatic wait_power_on_access();
    wait (presetn === 1'b1 && es_rst_n === 1'b1);
    wait (power_on_end_edge >= 0);
    wait_presetn_high();
  endtask

  // setup shared by the cases
  task automatic power_on();
    logic [31:0] status;
    forget_traffic();
    stop_judge();
    mode_b = 0;
    @(posedge pclk);
    #2;
    es_rst_n = 0;
    presetn = 0;
    #60;
    es_rst_n = 1;
    presetn = 1;
    wait_presetn_high();
    wait_idle(status);
    out_judging = 1;
  endtask

  task automatic provision();
    for (int t = 0; t < TRIBS; t++)
      command(OP_ENABLE, t, QUOTA);
  endtask

  task automatic switch_to_b();
    logic [31:0] value;
    int polls = 0;
    repeat (8) @(edge_done);
    apb_read(CTRL, value);
    apb_write(CTRL, value | 32'h1);
    do begin
      apb_read(STATUS, value);
      polls++;
    end while ((value[SWITCH_DONE] !== 1'b1 || value[CLK_ACTIVE] !== 1'b1) && polls < 100);
    if (polls >= 100)
      fail("switch to clk_otl never done");
    mode_b = 1;
    repeat (2) @(edge_done);
  endtask

  task automatic stream_traffic(int cycles);
    checking = 1;
    stream_cycle = 0;
    streaming = 1;
    repeat (cycles) @(edge_done);
    streaming = 0;
    drain();
  endtask

  // case 1: single resets that meet for less than 9 ns in mode B
  task automatic short_overlap(bit presetn_first, real second_fall, real edge_before);
    logic [31:0] ctrl;
    logic [31:0] status;
    int errors_before = errors;
    label = $sformatf("case 1 %s first, %s falls at %s ns, pclk edge at %s ns", presetn_first ? "presetn" : "es_rst_n",
                      presetn_first ? "es_rst_n" : "presetn", ns(second_fall), ns(50.0 - edge_before));
    power_on();
    provision();
    switch_to_b();
    start_judge(1);
    stream_traffic(40);

    // t = 0 lies edge_before ns after a pclk edge, so t = 50 ns does too
    checking = 1;
    streaming = 1;
    @(posedge pclk);
    #(edge_before);
    both_low_most = 0;
    fork
      begin
        if (presetn_first)
          presetn = 0;
        else begin
          es_rst_n = 0;
          checking = 0;
        end
        #(second_fall);
        if (presetn_first) begin
          es_rst_n = 0;
          checking = 0;
        end else
          presetn = 0;
        #(50.0 - second_fall);
        if (presetn_first)
          presetn = 1;
        else
          es_rst_n = 1;
        #(second_fall);
        if (presetn_first)
          es_rst_n = 1;
        else
          presetn = 1;
      end
      begin
        #20;
        streaming = 0;
        if (checking)
          drain();
      end
    join

    wait_presetn_high();
    apb_read(CTRL, ctrl);
    apb_read(STATUS, status);
    if (ctrl[0] !== 1'b1)
      fail($sformatf("CTRL.CLK_SEL %b at the first access, CTRL %h", ctrl[0], ctrl));
    if (status[CLK_ACTIVE] !== 1'b1 || status[SWITCH_DONE] !== 1'b1)
      fail($sformatf("STATUS.CLK_ACTIVE %b, SWITCH_DONE %b at the first access", status[CLK_ACTIVE], status[SWITCH_DONE]));

    wait (es_rst_n === 1'b1);
    wait_idle(status);
    forget_traffic();
    command(OP_ENABLE, 0, QUOTA);
    beat_round_trip(0);
    stop_judge();
    if (bad_phases > 5)
      fail($sformatf("%0d phases of clk_es that are not clk_otl phases", bad_phases));
    $display("%s: pins sampled low together at %0d pclk edge(s), %0d clk_es phases judged", label, both_low_most, phases);
    result(errors_before);
  endtask

  // case 2: power-on of exactly 50 ns started in mode B
  task automatic exact_power_on(int first, real gap, real edge_before);
    logic [31:0] ctrl;
    logic [31:0] status;
    int errors_before = errors;
    string order = first == 0 ? "together" : first == 1 ? $sformatf("es_rst_n %s ns first", ns(gap))
                                                        : $sformatf("presetn %s ns first", ns(gap));
    label = $sformatf("case 2 pins %s, %s ns after a pclk edge", order, ns(edge_before));
    power_on();
    switch_to_b();

    @(posedge pclk);
    #(edge_before);
    power_on_at = -1.0;
    phase_from = 1.0e9;
    start_judge(2);
    fork
      begin
        if (first != 2)
          es_rst_n = 0;
        if (first != 1)
          presetn = 0;
        #(gap);
        es_rst_n = 0;
        presetn = 0;
        #50;
        es_rst_n = 1;
        presetn = 1;
      end
      begin
        wait (power_on_at >= 0.0);
        phase_from = power_on_at;
      end
    join
    mode_b = 0;
    forget_traffic();

    wait_presetn_high();
    apb_read(CTRL, ctrl);
    apb_read(STATUS, status);
    if (ctrl !== 32'd0)
      fail($sformatf("CTRL %h after the power-on", ctrl));
    if (status[CLK_ACTIVE] !== 1'b0 || status[SWITCH_DONE] !== 1'b1)
      fail($sformatf("STATUS.CLK_ACTIVE %b, SWITCH_DONE %b after the power-on", status[CLK_ACTIVE], status[SWITCH_DONE]));
    wait_idle(status);
    command(OP_ENABLE, 0, QUOTA);
    beat_round_trip(0);
    stop_judge();
    if (bad_phases > 5)
      fail($sformatf("%0d phases of clk_es out of limits", bad_phases));
    $display("%s: power-on took effect at %0.3f ns, %0d clk_es phases judged, %s", label, phase_from, phases,
             handover_length == 0.0 ? "no handover phase" : $sformatf("handover phase %0d ps", int'(handover_length * 1000.0)));
    result(errors_before);
  endtask

  // case 3: CMD write ending at edge n, where edge 1 is the first pclk edge that samples es_rst_n low
  logic [31:0] result_before;

  task automatic cmd_at_reset(int n, real fall_after_edge);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit expect_aborted = n <= 1;
    logic aborted_after;
    logic irq_edge1;
    logic irq_edge2;
    longint first_low;
    int errors_before = errors;
    label = $sformatf("case 3 CMD write ending at edge %0d, es_rst_n falls %s ns after a pclk edge", n,
                      ns(fall_after_edge));

    // a known result from the previous command, with ABORTED clear
    command(OP_ENABLE, 3, QUOTA);
    command(OP_STATUS, 3, 0);
    apb_read(STATUS, status);
    apb_read(CMD_RESULT, result_before);
    if (status[ABORTED] !== 1'b0 || irq !== 1'b0)
      fail($sformatf("ABORTED %b, irq %b before the reset", status[ABORTED], irq));
    if (result_before[12] !== 1'b1)
      fail($sformatf("CMD_RESULT %h for an enabled tributary", result_before));

    @(posedge pclk);
    #0.5;
    first_low = pclk_edges + 6;
    fork
      begin
        wait (pclk_edges == first_low - 1);
        #(fall_after_edge);
        es_rst_n = 0;
        #60;
        es_rst_n = 1;
      end
      begin
        wait (pclk_edges == first_low + n - 1 - 3);
        #0.5;
        apb(1, CMD, {20'd0, 4'(OP_STATUS), 8'd3}, rdata, error);
        if (pclk_edges != first_low + n - 1)
          fail($sformatf("access phase ended at edge %0d", pclk_edges - first_low + 1));
        if (expect_aborted && error !== 1'b0)
          fail("pslverr on a CMD write that must be accepted");
        if (!expect_aborted && error !== 1'b1)
          fail("no pslverr on a CMD write that must be refused");
      end
      begin
        wait (pclk_edges == first_low);
        #0.5;
        irq_edge1 = irq;
        wait (pclk_edges == first_low + 1);
        #0.5;
        irq_edge2 = irq;
      end
    join

    // irq rises at the edge that sets ABORTED
    if (irq_edge1 !== 1'b0 || irq_edge2 !== expect_aborted)
      fail($sformatf("irq %b after edge 1 and %b after edge 2, 0 and %b expected", irq_edge1, irq_edge2, expect_aborted));

    wait_idle(status);
    aborted_after = status[ABORTED];
    if (status[ABORTED] !== expect_aborted)
      fail($sformatf("STATUS.ABORTED %b after the reset, %b expected", status[ABORTED], expect_aborted));
    if (irq !== expect_aborted)
      fail($sformatf("irq %b after the reset with IRQ_EN 1, %b expected", irq, expect_aborted));
    if (!expect_aborted) begin
      apb_read(CMD_RESULT, value);
      if (value !== result_before)
        fail($sformatf("CMD_RESULT %h after a refused CMD write, %h before", value, result_before));
    end

    // the next command clears ABORTED
    apb_write(CMD_ARG, QUOTA);
    apb_write(CMD, {20'd0, 4'(OP_ENABLE), 8'd3});
    apb_read(STATUS, status);
    if (status[ABORTED] !== 1'b0)
      fail("STATUS.ABORTED still 1 after the next command started");
    wait_idle(status);
    if (irq !== 1'b0)
      fail("irq still 1 after the next command");
    $display("%s: pslverr %b, ABORTED %b after the reset", label, error, aborted_after);
    result(errors_before);
  endtask

  // case 5: two single resets in mode B that overlap by lead ns, es_rst_n first at its 50 ns
  // minimum, with traffic on four tributaries that stops 20 ns into it
  // From 25 ns of overlap on the pair is a power-on, between 9 and 25 ns it may be, and the
  // power-on can then take effect after es_rst_n has risen. The judge of phases out of reset runs
  // throughout. Afterwards every tributary is provisioned again and traffic is read back.
  int pairs_power_on = 0;
  int pairs_late = 0;
  int pairs_single = 0;

  task automatic two_resets(real lead, real fall_after_edge);
    logic [31:0] ctrl;
    logic [31:0] status;
    realtime rise_at;
    realtime fall_at;
    longint rise_edge;
    int errors_before = errors;
    int out_bad_before;
    bit power_on_seen;
    label = $sformatf("case 5 presetn falls %s ns before es_rst_n rises, es_rst_n falls %s ns after a pclk edge",
                      ns(lead), ns(fall_after_edge));
    power_on();
    provision();
    switch_to_b();
    stream_traffic(40);

    checking = 1;
    streaming = 1;
    @(posedge pclk);
    #(fall_after_edge);
    both_low_most = 0;
    power_on_first_edge = -1;
    power_on_end_edge = -1;
    out_bad_before = out_bad;
    fall_at = $realtime;
    fork
      begin
        es_rst_n = 0;
        checking = 0;
        #(50.0 - lead);
        presetn = 0;
        #(lead);
        es_rst_n = 1;
        rise_at = $realtime;
        rise_edge = pclk_edges;
        #(55.0 - lead);
        presetn = 1;
      end
      begin
        #20;
        streaming = 0;
      end
    join
    forget_traffic();

    power_on_seen = both_low_most >= 2;
    if (power_on_seen) begin
      pairs_power_on++;
      // edge 4 of the power-on after the last pclk edge before es_rst_n rose
      if (power_on_first_edge + 3 > rise_edge)
        pairs_late++;
      wait_power_on_access();
      mode_b = 0;
    end else begin
      pairs_single++;
      wait_presetn_high();
    end
    apb_read(CTRL, ctrl);
    apb_read(STATUS, status);
    if (ctrl[0] !== !power_on_seen)
      fail($sformatf("CTRL.CLK_SEL %b after pins sampled low together at %0d pclk edge(s)", ctrl[0], both_low_most));
    if (status[CLK_ACTIVE] !== !power_on_seen || status[SWITCH_DONE] !== 1'b1)
      fail($sformatf("STATUS.CLK_ACTIVE %b, SWITCH_DONE %b after pins sampled low together at %0d pclk edge(s)",
                     status[CLK_ACTIVE], status[SWITCH_DONE], both_low_most));
    if (ctrl[0] !== 1'b0 && ctrl[0] !== 1'b1)
      fail("CTRL.CLK_SEL unknown");
    mode_b = ctrl[0] === 1'b1;
    repeat (2) @(edge_done);

    wait_idle(status);
    provision();
    stream_traffic(200);
    if (out_bad != out_bad_before)
      fail($sformatf("%0d clk_es phases or cycles out of reset shorter than those of their clock", out_bad - out_bad_before));
    $display("%s: %s, pins sampled low together at %0d pclk edge(s), %0d beats read back so far", label,
             !power_on_seen ? "single resets" : power_on_first_edge + 3 > rise_edge ? "power-on after es_rst_n rose"
                                                                                      : "power-on before es_rst_n rose",
             both_low_most, beats_checked);
    result(errors_before);
  endtask

  // case 6: power-on of 50 ns in mode B while clk_otl is stopped
  // Sixteen beats go into a tributary and then a request every cycle. clk_otl stops at the end of
  // the high phase in which rd_valid rose, so clk_es stops with rd_valid 1. The traffic starts at
  // the clk_otl edge that places the stop delay ns before a pin fall 3.5 ns ahead of a pclk edge.
  localparam real OTL_PERIOD_NS = OTL_HIGH_NS + OTL_LOW_NS;
  localparam int STOPPED_TRIB = 2;
  localparam int STOPPED_QUOTA = 8;
  localparam int STOPPED_BEATS = 16;
  localparam real STOPPED_EDGE_NS = 3.5;
  bit quiet_watch = 0;
  realtime valid_fell_at = -1.0;

  always @(negedge rd_valid)
    if (valid_fell_at < 0.0)
      valid_fell_at = $realtime;

  always @(rd_valid or rd_underflow)
    if (quiet_watch && (rd_valid !== 1'b0 || rd_underflow !== 1'b0))
      fail($sformatf("rd_valid %b, rd_underflow %b after the power-on, before any request", rd_valid, rd_underflow));

  function automatic longint to_ps(real value);
    return longint'(value * 1000.0);
  endfunction

  // time from t to the next fall that lies STOPPED_EDGE_NS ahead of a pclk edge
  function automatic real to_fall(real t);
    longint period = to_ps(4 * PCLK_HALF_NS);
    longint phase = (to_ps(t) + to_ps(STOPPED_EDGE_NS) - to_ps(PCLK_HALF_NS)) % period;
    return real'((period - phase) % period) / 1000.0;
  endfunction

  task automatic stopped_clock(real delay);
    logic [31:0] ctrl;
    logic [31:0] status;
    real stop_due;
    real fall_after;
    realtime fall_at;
    int searched = 0;
    int errors_before = errors;
    label = $sformatf("case 6 pins fall %s ns after clk_otl stops", ns(delay));
    power_on();
    command(OP_ENABLE, STOPPED_TRIB, STOPPED_QUOTA);
    switch_to_b();

    // writes are sampled from the second edge after this one, the first request after them
    do begin
      @(edge_done);
      stop_due = $realtime - 0.1 + real'(STOPPED_BEATS + 2 + LATENCY) * OTL_PERIOD_NS + OTL_HIGH_NS;
      fall_after = to_fall(stop_due + 5.0) + 5.0;
      searched++;
    end while ((fall_after < delay || fall_after >= delay + 0.15) && searched < 2000);
    if (searched >= 2000)
      fail("no clk_otl edge places the stop");

    otl_stopped_at = -1.0;
    checking = 1;
    stop_on_valid = 1;
    repeat (STOPPED_BEATS) begin
      planned_w.push_back(STOPPED_TRIB);
      planned_r.push_back(-1);
    end
    repeat (2 * LATENCY) planned_r.push_back(STOPPED_TRIB);
    repeat (STOPPED_BEATS + 2 * LATENCY + 10)
      if (otl_stopped_at < 0.0)
        #(OTL_PERIOD_NS);
    if (otl_stopped_at < 0.0) begin
      fail("rd_valid never rose, clk_otl not stopped");
      otl_stop = 1;
      wait (otl_stopped_at >= 0.0);
    end

    // the fall lies 5 to 15 ns after the stop
    fall_after = to_fall(otl_stopped_at + 5.0) + 5.0;
    #(fall_after - ($realtime - otl_stopped_at));
    forget_traffic();
    wr_valid = 0;
    rq_valid = 0;
    power_on_first_edge = -1;
    power_on_end_edge = -1;
    fall_at = $realtime;
    valid_fell_at = -1.0;
    es_rst_n = 0;
    presetn = 0;
    #50;
    if (rd_valid !== 1'b0 || rd_underflow !== 1'b0)
      fail($sformatf("rd_valid %b, rd_underflow %b when the pins rise", rd_valid, rd_underflow));
    es_rst_n = 1;
    presetn = 1;
    quiet_watch = 1;

    mode_b = 0;
    #10;
    otl_stop = 0;
    wait_power_on_access();
    apb_read(CTRL, ctrl);
    apb_read(STATUS, status);
    if (ctrl[0] !== 1'b0)
      fail($sformatf("CTRL.CLK_SEL %b after the power-on, CTRL %h", ctrl[0], ctrl));
    if (status[CLK_ACTIVE] !== 1'b0 || status[SWITCH_DONE] !== 1'b1)
      fail($sformatf("STATUS.CLK_ACTIVE %b, SWITCH_DONE %b after the power-on", status[CLK_ACTIVE], status[SWITCH_DONE]));
    wait_idle(status);
    quiet_watch = 0;
    provision();
    beat_round_trip(0);
    $display("%s: clk_otl stopped at %0.3f ns, pins fell %0.3f ns later, pclk edge 1 at %0.3f ns, %s, %0d beats read back so far",
             label, otl_stopped_at, fall_at - otl_stopped_at, fall_at + STOPPED_EDGE_NS,
             valid_fell_at < fall_at ? "rd_valid never 0" : $sformatf("rd_valid 0 at %0.3f ns after the fall", valid_fell_at - fall_at),
             beats_checked);
    result(errors_before);
  endtask

  // case 7: first requests accepted after a power-on of 50 ns in mode A
  // Edge n counts clk_es edges from the first one that samples es_rst_n high. Requests for a
  // tributary that was never enabled are sampled at edges 133 to 172 and must each get an
  // underflow at the read latency.
  localparam int FIRST_ACCEPTED = 133;
  localparam int ACCEPTED_REQUESTS = 40;
  localparam int EMPTY_TRIB = 200;
  longint es_edges = 0;

  always @(posedge clk_es)
    es_edges++;

  longint released_at = -1;

  always @(negedge dut.u_rst.es_reset)
    released_at = es_edges;

  // ps from t to the next clk_sys rising edge; the edges lie at 0.25 ns plus whole periods
  function automatic longint to_sys_edge(real t);
    return (longint'(sys_period_ps) - (to_ps(t) - 250) % sys_period_ps) % sys_period_ps;
  endfunction

  task automatic first_accepted(real edge_one);
    longint rise_edge;
    longint rise_es_edges;
    longint answered_before;
    realtime fall_at;
    int searched = 0;
    int errors_before = errors;
    label = $sformatf("case 7 pclk edge 1 %s ns after the fall", ns(edge_one));
    power_on();

    // The rise must miss the clk_sys edges and the input moves 0.1 ns after them, or edge 1 is
    // counted off by one. At 909 ps each pclk period moves the rise 1 ps against clk_sys.
    @(posedge pclk);
    while ((to_sys_edge($realtime + 2 * PCLK_HALF_NS - edge_one + 50.0) < 20
            || to_sys_edge($realtime + 2 * PCLK_HALF_NS - edge_one + 50.0) > sys_period_ps - 150)
           && searched < 1000) begin
      @(posedge pclk);
      searched++;
    end
    if (searched >= 1000)
      fail("no pclk edge keeps the rise off the clk_sys edges");
    #(2 * PCLK_HALF_NS - edge_one);
    fall_at = $realtime;
    es_rst_n = 0;
    presetn = 0;
    #50;
    rise_edge = edge_count;
    rise_es_edges = es_edges;
    es_rst_n = 1;
    presetn = 1;

    // the request popped after edge n - 1 is sampled at edge n
    forget_traffic();
    edge_base = rise_edge;
    checking = 1;
    reads_empty = 1;
    request_first = -1;
    released_at = -1;
    repeat (FIRST_ACCEPTED - 2) planned_r.push_back(-1);
    repeat (ACCEPTED_REQUESTS) planned_r.push_back(EMPTY_TRIB);
    answered_before = underflows_checked;
    drain();
    if (es_edges - rise_es_edges != edge_count - rise_edge)
      fail($sformatf("%0d clk_es edges and %0d clk_sys edges since the rise", es_edges - rise_es_edges,
                     edge_count - rise_edge));
    if (underflows_checked - answered_before != ACCEPTED_REQUESTS)
      fail($sformatf("%0d of %0d requests from edge %0d answered", underflows_checked - answered_before,
                     ACCEPTED_REQUESTS, FIRST_ACCEPTED));
    forget_traffic();
    $display("%s: edge 1 at %0.3f ns, data path out of reset at edge %0d, %0d of %0d requests sampled at edges %0d to %0d answered with an underflow",
             label, fall_at + 50.0 + real'(to_sys_edge(fall_at + 50.0)) / 1000.0, released_at - rise_es_edges,
             underflows_checked - answered_before, ACCEPTED_REQUESTS, request_first - rise_edge,
             request_last - rise_edge);
    result(errors_before);
  endtask

  // cases
  // Case 1 places t = 50 ns 1, 2.5 or 4 ns into a pclk high phase, and case 2 starts its reset
  // 1 to 8.5 ns after a pclk edge. Case 3 drops es_rst_n 1 or 9 ns after a pclk edge. Case 6
  // drops both pins 5 to 14.95 ns after clk_otl stops, and case 7 places pclk edge 1 1.3 to 8.8 ns
  // after their fall.
  real overlap_edges[3] = '{1.0, 2.5, 4.0};
  real overlap_falls[3] = '{44.5, 47.0, 49.5};
  real power_on_edges[4] = '{1.0, 3.5, 6.5, 8.5};
  real cmd_falls[2] = '{1.0, 9.0};
  real pair_edges[4] = '{1.3, 3.7, 6.1, 8.9};
  real stop_delays[8] = '{5.0, 6.4, 7.8, 9.2, 10.6, 12.0, 13.4, 14.8};
  real first_edges[4] = '{1.3, 3.3, 6.3, 8.8};
  realtime start;
  int only_case = 0;

  initial begin
    void'($value$plusargs("case=%d", only_case));
    foreach (next_seq[t]) begin
      next_seq[t] = 0;
      read_seq[t] = 0;
    end

    if (only_case == 0 || only_case == 1) begin
      start = $realtime;
      for (int order = 0; order < 2; order++)
        foreach (overlap_edges[i])
          foreach (overlap_falls[j])
            short_overlap(order == 0, overlap_falls[j], overlap_edges[i]);
      $display("case 1 done in %0.1f us of simulated time", ($realtime - start) / 1000.0);
    end

    if (only_case == 0 || only_case == 2) begin
      start = $realtime;
      foreach (power_on_edges[i]) begin
        exact_power_on(0, 0.0, power_on_edges[i]);
        exact_power_on(1, 3.0, power_on_edges[i]);
        exact_power_on(2, 7.0, power_on_edges[i]);
      end
      $display("case 2 done in %0.1f us of simulated time", ($realtime - start) / 1000.0);
    end

    if (only_case == 0 || only_case == 3) begin
      start = $realtime;
      label = "case 3 setup";
      power_on();
      apb_write(CTRL, 32'h2);
      foreach (cmd_falls[i])
        for (int n = -1; n <= 3; n++)
          cmd_at_reset(n, cmd_falls[i]);
      $display("case 3 done in %0.1f us of simulated time", ($realtime - start) / 1000.0);
    end

    if (only_case == 0 || only_case == 5) begin
      start = $realtime;
      foreach (pair_edges[i])
        for (int step = 0; step < 32; step++)
          two_resets(10.0 + real'(step * 30) / 31.0, pair_edges[i]);
      $display("case 5 done in %0.1f us of simulated time: %0d pairs, %0d power-ons, %0d of them after es_rst_n rose, %0d single resets",
               ($realtime - start) / 1000.0, pairs_power_on + pairs_single, pairs_power_on, pairs_late, pairs_single);
    end

    if (only_case == 0 || only_case == 6) begin
      start = $realtime;
      foreach (stop_delays[i])
        stopped_clock(stop_delays[i]);
      $display("case 6 done in %0.1f us of simulated time", ($realtime - start) / 1000.0);
    end

    if (only_case == 0 || only_case == 7) begin
      start = $realtime;
      foreach (first_edges[i])
        first_accepted(first_edges[i]);
      $display("case 7 done in %0.1f us of simulated time", ($realtime - start) / 1000.0);
    end

    label = "case 4";
    $display("case 4 APB outputs: %0d changes, %0d away from pclk edges and APB input changes: %s", apb_changes,
             apb_stray, apb_stray == 0 ? "pass" : "FAIL");
    $display("clk_es out of reset: %0d phases and %0d cycles judged, the shortest %0d and %0d ps, %0d too short: %s",
             out_phases, out_cycles, int'(out_shortest_phase * 1000.0), int'(out_shortest_cycle * 1000.0), out_bad,
             out_bad == 0 && out_phases > 0 ? "pass" : "FAIL");
    if (out_phases == 0)
      fail("no clk_es phase judged out of reset");
    $display("grade %0.1f GHz, clk_sys period %0d ps, high %0d ps, low %0d ps", 1000.0 / real'(sys_period_ps),
             sys_period_ps, int'(sys_high_ns * 1000.0), int'(sys_low_ns * 1000.0));
    if (errors == 0)
      $display("RESETS PASS");
    else
      $display("RESETS FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("ERROR no end");
    $display("RESETS FAIL with %0d errors", errors + 1);
    $finish;
  end

endmodule
