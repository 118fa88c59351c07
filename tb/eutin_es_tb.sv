module eutin_es_tb;
  import es_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // write-queue depth as the specification gives it, because the bench reads no design parameter
  localparam int WQ_DEPTH = 4;

  localparam real SETTLE_NS = 0.1;
  localparam real PCLK_NS = 10.0;
  localparam real SCAN_NS = 10.0;
  localparam real OTL_HIGH_NS = 0.715;
  localparam real OTL_LOW_NS = 0.716;
  localparam real RESET_NS = 50.0;
  localparam real WATCHDOG_NS = 2_000_000.0;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CMD_ARG = 12'h008;
  localparam logic [11:0] ADDR_CMD = 12'h00c;
  localparam logic [11:0] ADDR_RESULT = 12'h010;

  localparam int BIT_CLK_ACTIVE = 0;
  localparam int BIT_SWITCH_DONE = 1;
  localparam int BIT_READY = 2;
  localparam int BIT_BUSY = 3;
  localparam int BIT_ALARM = 4;
  localparam int BIT_ABORTED = 5;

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

  // clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk_sys = ~clk_sys;
  end

  initial forever begin
    #(OTL_LOW_NS) clk_otl = 1;
    #(OTL_HIGH_NS) clk_otl = 0;
  end

  // The test-mode run clocks APB from scan_clk, so the APB master's pclk is moved onto its edges.
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "test_mode")
      #(SCAN_NS / 4.0);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    #(SCAN_NS / 4.0);
    forever #(SCAN_NS / 2.0) scan_clk = ~scan_clk;
  end

  // Clock muxes of the demapper and mapper for the neighbour run, and a copy of the store's own.
  // The store's clk_es is at no port, so the copy is given the select at the pclk edge at which
  // the store's select register takes CTRL.CLK_SEL, and its edges stand for the store's.
  logic demapper_sel = 0;
  logic mapper_sel = 0;
  logic store_copy_sel = 0;
  wire neighbour_por_n = es_rst_n || presetn;
  wire clk_demapper;
  wire clk_mapper;
  wire clk_store_copy;
  wire demapper_sys_on;
  wire demapper_otl_on;
  wire mapper_sys_on;
  wire mapper_otl_on;
  wire store_copy_sys_on;
  wire store_copy_otl_on;

  es_clock_mux u_demapper_clock (
    .clk_sys(clk_sys),
    .clk_otl(clk_otl),
    .scan_clk(scan_clk),
    .pclk(pclk),
    .test_mode(test_mode),
    .por_n(neighbour_por_n),
    .sel(demapper_sel),
    .clk_es(clk_demapper),
    .apb_clk(),
    .sys_on(demapper_sys_on),
    .otl_on(demapper_otl_on)
  );

  es_clock_mux u_mapper_clock (
    .clk_sys(clk_sys),
    .clk_otl(clk_otl),
    .scan_clk(scan_clk),
    .pclk(pclk),
    .test_mode(test_mode),
    .por_n(neighbour_por_n),
    .sel(mapper_sel),
    .clk_es(clk_mapper),
    .apb_clk(),
    .sys_on(mapper_sys_on),
    .otl_on(mapper_otl_on)
  );

  es_clock_mux u_store_copy_clock (
    .clk_sys(clk_sys),
    .clk_otl(clk_otl),
    .scan_clk(scan_clk),
    .pclk(pclk),
    .test_mode(test_mode),
    .por_n(neighbour_por_n),
    .sel(store_copy_sel),
    .clk_es(clk_store_copy),
    .apb_clk(),
    .sys_on(store_copy_sys_on),
    .otl_on(store_copy_otl_on)
  );

  // run state
  es_ref_model model;
  bit mode_b = 0;
  bit scan_clocks = 0;
  bit neighbour_run = 0;
  longint edge_count = 0;
  event edge_done;
  string test_name = "";
  int seed = 1;
  int unsigned rng = 1;
  int errors = 0;
  bit finishing = 0;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int below(int n);
    return int'(rnd() % n);
  endfunction

  function automatic real es_period();
    if (scan_clocks)
      return SCAN_NS;
    return mode_b ? (OTL_HIGH_NS + OTL_LOW_NS) : period_ns;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR %s (edge %0d, %0.3f ns)", message, edge_count, $realtime);
    if (errors >= 8 && !finishing) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic abort(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // data path driver and scoreboard, one step per clk_es edge

  typedef struct {
    int write_trib;
    int read_trib;
    bit unsure;
  } stimulus_t;

  stimulus_t stimulus[$];
  int bus_seq = 0;
  int driven_write = -1;
  int driven_read = -1;
  int driven_seq = 0;
  bit driven_unsure = 0;
  int next_seq[TRIBS];
  outcome_t last_outcome[TRIBS];
  longint outcome_count[6];

  bit calendar_on = 0;
  int calendar_writes[$];
  int calendar_reads[$];
  longint write_slot = 0;
  longint read_slot = 0;
  longint read_lag = 0;

  typedef struct {
    longint clock_edge;
    response_t response;
    bit optional;
  } expected_t;

  expected_t expected[$];
  bit checking = 0;
  logic [265:0] outputs_seen = 0;
  bit cut_seen = 0;
  int max_latency = 0;
  longint responses = 0;
  int underflows_seen[TRIBS];

  longint window_first[$];
  longint window_last[$];
  longint window_writes = 0;
  longint window_reads = 0;

  function automatic bit traced();
    return edge_count >= trace_first && edge_count <= trace_last;
  endfunction

  function automatic bit in_window(longint clock_edge);
    foreach (window_first[i])
      if (clock_edge >= window_first[i] && clock_edge <= window_last[i])
        return 1;
    return 0;
  endfunction

  // +trace_from and +trace_to print the traffic of those edges
  longint trace_first = -1;
  longint trace_last = -1;

  task automatic take_edge();
    outcome_t outcome;
    response_t response;
    expected_t entry;
    if (traced())
      $display("edge %0d: write %0d beat %0d, request %0d, response %b%b tributary %0d", edge_count, driven_write, driven_seq,
               driven_read, rd_valid, rd_underflow, rd_trib);
    if (driven_write >= 0) begin
      outcome = model.write(edge_count, driven_write, driven_seq, driven_unsure);
      if (outcome == OUT_AMBIGUOUS)
        fail({"bench drove an undefined case: ", model.last_note});
      outcome_count[outcome]++;
      last_outcome[driven_write] = outcome;
    end
    if (driven_read >= 0) begin
      response = model.request(edge_count, driven_read);
      if (response.ambiguous)
        fail({"bench drove an undefined case: ", model.last_note});
      if (response.kind != RESP_NONE) begin
        entry.clock_edge = edge_count;
        entry.response = response;
        entry.optional = 0;
        expected.push_back(entry);
      end
    end
  endtask

  // names the beat, or the two half beats, that the data came from
  function automatic string identify(logic [7:0] trib, logic [255:0] data, int seq, int gen);
    logic [255:0] candidate;
    string halves[2];
    halves[0] = "";
    halves[1] = "";
    for (int t = 0; t < TRIBS; t++)
      for (int s = (t == int'(trib)) ? seq - 64 : 0; s <= ((t == int'(trib)) ? seq + 64 : 3); s++)
        for (int g = gen - 1; g <= gen; g++)
          if (s >= 0) begin
            candidate = beat_data(t, s, g);
            if (candidate == data)
              return $sformatf("the data is beat %0d of tributary %0d", s, t);
            if (candidate[127:0] == data[127:0])
              halves[0] = $sformatf("beat %0d of tributary %0d", s, t);
            if (candidate[255:128] == data[255:128])
              halves[1] = $sformatf("beat %0d of tributary %0d", s, t);
          end
    if (halves[0] != "" || halves[1] != "")
      return $sformatf("bits 127:0 are from %s, bits 255:128 from %s",
                       halves[0] == "" ? "no known beat" : halves[0], halves[1] == "" ? "no known beat" : halves[1]);
    return $sformatf("the data %h matches no nearby beat", data);
  endfunction

  task automatic observe();
    expected_t head;
    logic [255:0] expect_data;
    int latency;
    bit respond;
    outputs_seen = {rd_valid, rd_underflow, rd_trib, rd_data};
    if (!checking)
      return;
    respond = (rd_valid === 1'b1) || (rd_underflow === 1'b1);
    if (rd_valid === 1'b1 && rd_underflow === 1'b1)
      fail("rd_valid and rd_underflow both set");
    if (rd_valid !== 1'b1 && rd_data !== '0)
      fail($sformatf("rd_data is %h without rd_valid", rd_data));
    if (!respond && rd_trib !== 8'd0)
      fail($sformatf("rd_trib is %0d with no response", rd_trib));
    if ((rd_valid !== 1'b0 && rd_valid !== 1'b1) || (rd_underflow !== 1'b0 && rd_underflow !== 1'b1))
      fail("response strobes unknown");
    if (respond) begin
      if (expected.size() == 0) begin
        fail($sformatf("response for tributary %0d with no request outstanding", rd_trib));
        return;
      end
      head = expected.pop_front();
      latency = int'(edge_count - head.clock_edge);
      responses++;
      if (rd_underflow === 1'b1)
        underflows_seen[rd_trib]++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency != READ_LATENCY)
        fail($sformatf("request at edge %0d for tributary %0d answered after %0d cycles", head.clock_edge, head.response.trib, latency));
      if (head.optional && cut_seen)
        fail("response after an earlier one was cut by the reset");
      if (rd_trib !== 8'(head.response.trib))
        fail($sformatf("request at edge %0d: rd_trib %0d, expected %0d", head.clock_edge, rd_trib, head.response.trib));
      if (head.response.kind == RESP_UNDERFLOW) begin
        if (rd_underflow !== 1'b1)
          fail($sformatf("request at edge %0d for tributary %0d: beat returned, expected underflow (%s)",
                         head.clock_edge, head.response.trib, identify(rd_trib, rd_data, 0, head.response.gen)));
      end else begin
        expect_data = beat_data(head.response.trib, head.response.seq, head.response.gen);
        if (rd_valid !== 1'b1)
          fail($sformatf("request at edge %0d for tributary %0d: underflow, expected beat %0d written at edge %0d",
                         head.clock_edge, head.response.trib, head.response.seq, head.response.write_edge));
        else if (rd_data !== expect_data)
          fail($sformatf("request at edge %0d for tributary %0d: wrong data, expected beat %0d written at edge %0d; %s",
                         head.clock_edge, head.response.trib, head.response.seq, head.response.write_edge,
                         identify(rd_trib, rd_data, head.response.seq, head.response.gen)));
        else begin
          if (in_window(head.clock_edge))
            window_reads++;
          if (in_window(head.response.write_edge))
            window_writes++;
        end
      end
    end else begin
      while (expected.size() != 0 && edge_count - expected[0].clock_edge >= READ_LATENCY) begin
        if (expected[0].optional) begin
          cut_seen = 1;
          void'(expected.pop_front());
        end else if (edge_count - expected[0].clock_edge > 2 * READ_LATENCY) begin
          fail($sformatf("no response to the request at edge %0d for tributary %0d", expected[0].clock_edge, expected[0].response.trib));
          void'(expected.pop_front());
        end else begin
          break;
        end
      end
    end
  endtask

  task automatic drive_next();
    stimulus_t entry;
    int write_trib;
    int read_trib;
    int length;
    int slot;
    if (neighbour_run)
      return;
    write_trib = -1;
    read_trib = -1;
    driven_unsure = 0;
    if (stimulus.size() != 0) begin
      entry = stimulus.pop_front();
      write_trib = entry.write_trib;
      read_trib = entry.read_trib;
      driven_unsure = entry.unsure;
    end else if (calendar_on) begin
      length = calendar_writes.size();
      slot = write_slot % length;
      write_trib = calendar_writes[slot];
      write_slot++;
      if (write_slot > read_lag) begin
        length = calendar_reads.size();
        slot = read_slot % length;
        read_trib = calendar_reads[slot];
        read_slot++;
      end
    end
    driven_write = write_trib;
    driven_read = read_trib;
    if (write_trib >= 0) begin
      driven_seq = next_seq[write_trib];
      next_seq[write_trib]++;
      wr_valid = 1;
      wr_trib = 8'(write_trib);
      wr_data = beat_data(write_trib, driven_seq, model.generation);
    end else begin
      wr_valid = 0;
      wr_trib = 8'(rnd());
      wr_data = {8{rnd()}};
    end
    if (read_trib >= 0) begin
      rq_valid = 1;
      rq_trib = 8'(read_trib);
    end else begin
      rq_valid = 0;
      rq_trib = 8'(rnd());
    end
  endtask

  // The bench's own copy of clk_es. In the neighbour run it is the copy of the store's mux, and
  // each edge takes what the demapper and mapper left on the ports.
  task automatic engine_edge();
    if (neighbour_run) begin
      @(posedge clk_store_copy);
      driven_write = (wr_valid === 1'b1) ? int'(wr_trib) : -1;
      driven_seq = bus_seq;
      driven_read = (rq_valid === 1'b1) ? int'(rq_trib) : -1;
      driven_unsure = 0;
    end else if (scan_clocks) begin
      @(posedge scan_clk);
    end else if (mode_b) begin
      @(posedge clk_otl);
    end else begin
      @(posedge clk_sys);
    end
  endtask

  task automatic engine();
    forever begin
      engine_edge();
      edge_count++;
      #(SETTLE_NS);
      take_edge();
      observe();
      model.tick(edge_count);
      drive_next();
      ->edge_done;
      // the outputs change only right after a rising edge of clk_es
      #(0.5 * es_period());
      if (checking && {rd_valid, rd_underflow, rd_trib, rd_data} !== outputs_seen)
        fail("read port outputs changed between clock edges");
    end
  endtask

  // stimulus helpers for the test sequences
  task automatic cycles(int n);
    repeat (n) @(edge_done);
  endtask

  function automatic void put(int write_trib, int read_trib, bit unsure = 0);
    stimulus_t entry;
    entry.write_trib = write_trib;
    entry.read_trib = read_trib;
    entry.unsure = unsure;
    stimulus.push_back(entry);
  endfunction

  function automatic void idle(int n);
    repeat (n) put(-1, -1);
  endfunction

  // returns once every queued entry has been taken by the design and the model
  task automatic flush();
    while (stimulus.size() != 0)
      @(edge_done);
    @(edge_done);
  endtask

  // with background traffic running, only the queued entries are waited for
  task automatic settle();
    int guard;
    flush();
    if (calendar_on) begin
      cycles(READ_LATENCY + 2);
      return;
    end
    guard = 0;
    while (expected.size() != 0 && guard < 4 * READ_LATENCY) begin
      @(edge_done);
      guard++;
    end
    if (expected.size() != 0)
      fail("responses still outstanding");
    cycles(2);
  endtask

  // full-rate windows, from the calendar or from queued entries
  task automatic window_start();
    window_first.push_back(edge_count + 1);
    window_last.push_back(NEVER);
  endtask

  task automatic window_stop();
    window_last[window_last.size() - 1] = edge_count;
  endtask

  // the edge that takes an entry queued now
  function automatic longint next_stim_edge();
    return edge_count + 2 + stimulus.size();
  endfunction

  function automatic void window_add(longint first, longint last);
    window_first.push_back(first);
    window_last.push_back(last);
  endfunction

  task automatic stop_traffic();
    calendar_on = 0;
    settle();
  endtask

  // APB master
  realtime apb_free_at = -1.0;
  realtime apb_sampled_at = 0.0;
  bit apb_checking = 0;

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output bit err);
    if ($realtime != apb_free_at) begin
      @(posedge pclk);
      #1;
    end
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? data : rnd();
    @(posedge pclk);
    #1;
    penable = 1;
    #(PCLK_NS - 1.5);
    rdata = prdata;
    err = pslverr;
    apb_sampled_at = $realtime;
    if (apb_checking && pready !== 1'b1)
      fail("pready low in an access phase");
    @(posedge pclk);
    #1;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 12'(rnd());
    pwdata = rnd();
    apb_free_at = $realtime;
  endtask

  // every APB transfer runs in one server process, so that the sequences stay small when compiled
  typedef enum int {
    JOB_ACCESS,
    JOB_START,
    JOB_WAIT,
    JOB_FINISH
  } job_kind_t;

  job_kind_t job_kind = JOB_ACCESS;
  bit job_busy = 0;
  bit job_write = 0;
  logic [11:0] job_addr = 0;
  logic [31:0] job_data = 0;
  logic [31:0] job_rdata = 0;
  bit job_err = 0;
  int job_op = 0;
  int job_trib = 0;
  int job_quota = 0;
  bit job_model = 0;
  bit job_first_busy = 0;

  task automatic run_job();
    job_busy = 1;
    wait (job_busy == 0);
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit err);
    job_kind = JOB_ACCESS;
    job_write = write;
    job_addr = addr;
    job_data = data;
    run_job();
    rdata = job_rdata;
    err = job_err;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_err = 0);
    logic [31:0] rdata;
    bit err;
    access(1, addr, data, rdata, err);
    if (err != expect_err)
      fail($sformatf("write of %h to %h: pslverr %0b, expected %0b", data, addr, err, expect_err));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] rdata, input bit expect_err = 0);
    bit err;
    access(0, addr, 0, rdata, err);
    if (err != expect_err)
      fail($sformatf("read of %h: pslverr %0b, expected %0b", addr, err, expect_err));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, rdata, value, mask));
  endtask

  // outputs that must hold outside an access
  task automatic apb_monitor();
    forever begin
      @(posedge pclk);
      #(PCLK_NS - 0.5);
      if (apb_checking && presetn === 1'b1) begin
        if (pready !== 1'b1)
          fail("pready is not 1");
        if (!(psel && penable) && pslverr !== 1'b0)
          fail("pslverr set outside an access phase");
        if (!(psel && penable && !pwrite) && prdata !== 32'd0)
          fail($sformatf("prdata %h outside a read access phase", prdata));
      end
    end
  endtask

  // commands
  logic [8:0] arg_written = 0;
  logic [31:0] result_last = 0;
  realtime command_written_at = 0;
  real quota_latency_max = 0.0;
  int quota_commands = 0;

  task automatic start_body();
    logic [31:0] rdata;
    bit err;
    if ((job_op == OP_ENABLE || job_op == OP_QUOTA) && 9'(job_quota) != arg_written) begin
      apb(1, ADDR_CMD_ARG, 32'(job_quota), rdata, err);
      if (err)
        fail("write of CMD_ARG refused");
      arg_written = 9'(job_quota);
    end
    if (job_model)
      model.command_open(job_op, job_trib, job_quota);
    apb(1, ADDR_CMD, {20'd0, 4'(job_op), 8'(job_trib)}, rdata, job_err);
    command_written_at = apb_sampled_at + 0.5;
  endtask

  task automatic wait_body();
    bit err;
    int polls;
    polls = 0;
    forever begin
      apb(0, ADDR_STATUS, 0, job_rdata, err);
      polls++;
      if (polls == 1 && job_first_busy && !job_rdata[BIT_BUSY])
        fail("BUSY not set in the access after the write of CMD");
      if (!job_rdata[BIT_BUSY])
        break;
      if (polls > 500)
        abort("BUSY stuck at 1");
    end
  endtask

  task automatic finish_body();
    string why;
    real latency;
    bit err;
    wait_body();
    latency = apb_sampled_at - command_written_at;
    if (job_model && (model.command_op == OP_QUOTA || model.command_op == OP_ENABLE)) begin
      quota_commands++;
      if (latency > quota_latency_max)
        quota_latency_max = latency;
      if (latency > 308.0 * es_period() + 12.0 * PCLK_NS)
        fail($sformatf("command %0d for tributary %0d took %0.1f ns", model.command_op, model.command_trib, latency));
    end
    apb(0, ADDR_RESULT, 0, job_rdata, err);
    if (err)
      fail("read of CMD_RESULT refused");
    result_last = job_rdata;
    if (job_model && !model.command_close(job_rdata, why))
      fail($sformatf("command %0d for tributary %0d: %s", model.command_op, model.command_trib, why));
  endtask

  task automatic apb_server();
    forever begin
      wait (job_busy == 1);
      case (job_kind)
        JOB_ACCESS: apb(job_write, job_addr, job_data, job_rdata, job_err);
        JOB_START: start_body();
        JOB_WAIT: wait_body();
        default: finish_body();
      endcase
      job_busy = 0;
    end
  endtask

  task automatic command_start(int op, int trib, int quota_arg, output bit err, input bit use_model = 1);
    job_kind = JOB_START;
    job_op = op;
    job_trib = trib;
    job_quota = quota_arg;
    job_model = use_model;
    run_job();
    err = job_err;
  endtask

  task automatic wait_not_busy(output logic [31:0] status, input bit first_busy);
    job_kind = JOB_WAIT;
    job_first_busy = first_busy;
    run_job();
    status = job_rdata;
  endtask

  task automatic command_finish(output logic [31:0] result, input bit use_model = 1, input bit first_busy = 1);
    job_kind = JOB_FINISH;
    job_model = use_model;
    job_first_busy = first_busy;
    run_job();
    result = job_rdata;
  endtask

  task automatic command_result(int op, int trib, output logic [31:0] result, input int quota_arg = 0);
    bit err;
    command_start(op, trib, quota_arg, err);
    if (err) begin
      model.command_cut();
      fail($sformatf("command %0d for tributary %0d refused", op, trib));
      result = 0;
      return;
    end
    command_finish(result);
  endtask

  task automatic command(int op, int trib, int quota_arg = 0);
    logic [31:0] result;
    command_result(op, trib, result, quota_arg);
  endtask

  // the counter is picked by TRIB[1:0], so the upper bits are random
  task automatic check_counters();
    for (int c = 0; c < 4; c++)
      command(OP_COUNTER, c + 4 * below(TRIBS / 4));
  endtask

  task automatic counter_value(int which, output int value);
    logic [31:0] result;
    command_result(OP_COUNTER, which, result);
    value = int'(result[15:0]);
  endtask

  task automatic status_of(int trib, output logic [31:0] result);
    command_result(OP_STATUS, trib, result);
  endtask

  task automatic expect_status(int trib, int beats, bit page, bit enabled, bit overflow, bit underflow);
    logic [31:0] result;
    status_of(trib, result);
    if (result !== status_word(beats, page, enabled, overflow, underflow))
      fail($sformatf("STATUS of tributary %0d is %h, expected %h", trib, result,
                     status_word(beats, page, enabled, overflow, underflow)));
  endtask

  // every tributary with an alarm is cleared, and a second clear checks that the first one took
  task automatic clear_all_alarms(bit twice = 0);
    bit [1:0] over;
    bit [1:0] under;
    for (int t = 0; t < TRIBS; t++) begin
      model.alarms(t, over, under);
      if (over[1] || under[1]) begin
        command(OP_CLEAR, t);
        if (twice)
          command(OP_CLEAR, t);
      end
    end
  endtask

  // irq follows IRQ_EN and (ALARM or ABORTED) one pclk cycle behind, and all three are steady here
  task automatic check_alarm_summary();
    logic [31:0] ctrl;
    logic [31:0] status;
    bit known;
    bit any;
    repeat (4) @(posedge pclk);
    any = model.alarm_any(known);
    if (!known)
      return;
    reg_read(ADDR_CTRL, ctrl);
    reg_read(ADDR_STATUS, status);
    if (status[BIT_ALARM] !== any)
      fail($sformatf("STATUS.ALARM %0b, model %0b", status[BIT_ALARM], any));
    if (irq !== (ctrl[1] && (status[BIT_ALARM] || status[BIT_ABORTED])))
      fail($sformatf("irq %b with IRQ_EN %0b, ALARM %0b and ABORTED %0b", irq, ctrl[1], status[BIT_ALARM],
                     status[BIT_ABORTED]));
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[BIT_READY] && !status[BIT_BUSY])
        break;
      polls++;
      if (polls > 200)
        abort("STATUS.READY never set");
    end
  endtask

  // resets
  // called right after an edge, so the next edge is the first to see es_rst_n low
  task automatic es_reset_assert();
    longint fall;
    expected_t kept[$];
    es_rst_n = 0;
    model.es_reset_assert();
    fall = edge_count + 1;
    kept = {};
    foreach (expected[i]) begin
      if (expected[i].clock_edge + READ_LATENCY < fall) begin
        kept.push_back(expected[i]);
      end else if (expected[i].clock_edge + READ_LATENCY < fall + 4) begin
        kept.push_back(expected[i]);
        kept[kept.size() - 1].optional = 1;
      end
    end
    expected = kept;
    cut_seen = 0;
  endtask

  task automatic es_reset_release();
    es_rst_n = 1;
    model.es_reset_release(edge_count);
  endtask

  task automatic es_reset_pulse();
    @(edge_done);
    es_reset_assert();
    #(RESET_NS);
    if (mode_b)
      @(edge_done);
    es_reset_release();
  endtask

  // the first APB access may start at the second pclk edge that samples presetn high
  task automatic presetn_release();
    @(posedge pclk);
    #1;
    presetn = 1;
    @(posedge pclk);
    @(posedge pclk);
    #1;
    apb_free_at = $realtime;
  endtask

  // presetn rises first, so that clk_es runs again before es_rst_n is released
  task automatic power_on_release(output longint released);
    fork
      begin
        presetn_release();
        apb_checking = 1;
      end
      begin
        wait (presetn === 1'b1);
        #10;
        @(edge_done);
        es_reset_release();
        released = edge_count;
      end
    join
  endtask

  task automatic power_on();
    longint released;
    es_rst_n = 0;
    presetn = 0;
    apb_checking = 0;
    model.es_reset_assert();
    #(RESET_NS);
    power_on_release(released);
    cycles(4);
    checking = 1;
    wait_ready();
  endtask

  // clock switch by the procedure of the specification
  task automatic switch_clock(bit to_b);
    logic [31:0] ctrl;
    logic [31:0] status;
    int polls;
    bit resume;
    resume = calendar_on;
    stop_traffic();
    cycles(7);
    reg_read(ADDR_CTRL, ctrl);
    reg_write(ADDR_CTRL, {ctrl[31:1], to_b});
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[BIT_SWITCH_DONE] && status[BIT_CLK_ACTIVE] == to_b)
        break;
      polls++;
      if (polls > 100)
        abort($sformatf("clock switch to %s never done", to_b ? "clk_otl" : "clk_sys"));
    end
    reg_expect(ADDR_CTRL, {31'd0, to_b}, 32'h1);
    mode_b = to_b;
    cycles(3);
    calendar_on = resume;
  endtask

  // tributaries and background traffic
  bit trib_used[TRIBS];

  function automatic int pick_trib();
    int t;
    do
      t = below(TRIBS);
    while (trib_used[t]);
    trib_used[t] = 1;
    return t;
  endfunction

  // each tributary's slots spread evenly over the calendar, from a random start
  function automatic void build_calendar(int length, int tribs[$], int shares[$], bit for_reads);
    int slots[$];
    int start;
    int slot;
    slots = {};
    repeat (length) slots.push_back(-1);
    foreach (tribs[i]) begin
      start = below(length);
      for (int k = 0; k < shares[i]; k++) begin
        slot = (start + (k * length) / shares[i]) % length;
        while (slots[slot] != -1)
          slot = (slot + 1) % length;
        slots[slot] = tribs[i];
      end
    end
    if (for_reads)
      calendar_reads = slots;
    else
      calendar_writes = slots;
  endfunction

  // a quota that holds the occupancy of a calendar tributary, whatever the two arrangements
  function automatic int calendar_quota(int share, int length, int lag);
    int most;
    most = (share * (lag + 1) + length - 1) / length + 2 * share;
    return (most + 3) / 2;
  endfunction

  int background[$];
  int background_shares[$];

  task automatic background_setup(int count, int length, int lag);
    int left;
    int share;
    int sum;
    background = {};
    background_shares = {};
    left = length;
    for (int i = 0; i < count; i++) begin
      share = (i == count - 1) ? left : 1 + below((2 * left) / (count - i));
      if (share > left - (count - 1 - i))
        share = left - (count - 1 - i);
      if (share < 1)
        share = 1;
      background.push_back(pick_trib());
      background_shares.push_back(share);
      left -= share;
    end
    sum = 0;
    foreach (background[i]) begin
      command(OP_ENABLE, background[i], calendar_quota(background_shares[i], length, lag));
      sum += calendar_quota(background_shares[i], length, lag) + 1;
    end
    if (sum > POOL_GUARD)
      fail($sformatf("bench quotas add up to %0d pages", sum));
    build_calendar(length, background, background_shares, 0);
    build_calendar(length, background, background_shares, 1);
    write_slot = 0;
    read_slot = 0;
    read_lag = lag;
  endtask

  // reads every stored beat of the listed tributaries
  task automatic drain(int tribs[$]);
    int left[$];
    int more;
    flush();
    left = {};
    foreach (tribs[i])
      left.push_back(model.occupancy(tribs[i]));
    do begin
      more = 0;
      foreach (tribs[i])
        if (left[i] > 0) begin
          put(-1, tribs[i]);
          left[i]--;
          more = 1;
        end
    end while (more);
    settle();
  endtask

  task automatic drain_background();
    calendar_on = 0;
    drain(background);
    write_slot = 0;
    read_slot = 0;
  endtask

  // fills the pool through one tributary of the largest quota and reads it back
  task automatic census();
    int trib;
    int room;
    stop_traffic();
    trib = pick_trib();
    command(OP_ENABLE, trib, 511);
    cycles(8);
    room = PAGES - model.pages_held();
    if (room < 1 || 2 * room > 1022) begin
      fail($sformatf("bench: census with %0d pages free cannot reach the pool limit", room));
      return;
    end
    for (int i = 0; i < 2 * room + 2; i++)
      put(trib, -1);
    flush();
    if (model.occupancy(trib) != 2 * room || last_outcome[trib] != OUT_POOL)
      fail("bench: census did not end on an empty pool");
    expect_status(trib, 2 * room, 1, 1, 1, 0);
    drain(one(trib));
    command(OP_DISABLE, trib);
    put(-1, trib);
    settle();
    expect_status(trib, 0, 0, 0, 1, 0);
    command(OP_CLEAR, trib);
    trib_used[trib] = 0;
  endtask

  // the run ends here
  task automatic finish_run();
    longint cycles_in_window;
    real write_rate;
    real read_rate;
    finishing = 1;
    calendar_on = 0;
    settle();
    $display("FIGURE read_latency_cycles %0d", max_latency);
    if (window_first.size() != 0) begin
      cycles_in_window = 0;
      foreach (window_first[i])
        cycles_in_window += window_last[i] - window_first[i] + 1;
      if (cycles_in_window <= 0)
        cycles_in_window = 1;
      write_rate = real'(window_writes) / real'(cycles_in_window);
      read_rate = real'(window_reads) / real'(cycles_in_window);
      $display("FIGURE write_beats_per_cycle %0.4f", write_rate);
      $display("FIGURE read_beats_per_cycle %0.4f", read_rate);
      if (write_rate < 1.0)
        fail($sformatf("%0d beats written and returned in %0d full-rate cycles", window_writes, cycles_in_window));
      if (read_rate < 1.0)
        fail($sformatf("%0d beats read in %0d full-rate cycles", window_reads, cycles_in_window));
    end
    if (quota_commands != 0 && test_name == "provision")
      $display("FIGURE quota_command_ns %0.1f", quota_latency_max);
    $display("%0d responses checked, %0d beats accepted, %0d dropped, %0d ignored", responses,
             outcome_count[OUT_ACCEPTED], outcome_count[OUT_DISABLED] + outcome_count[OUT_QUOTA] + outcome_count[OUT_POOL],
             outcome_count[OUT_IGNORED]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  typedef int int_q[$];

  function automatic int_q one(int trib);
    int_q list;
    list.push_back(trib);
    return list;
  endfunction

  // waits for the responses to the queued entries while background traffic goes on
  task automatic quiet();
    flush();
    cycles(READ_LATENCY + 2);
  endtask

  task automatic wait_edge(longint clock_edge);
    while (edge_count < clock_edge)
      @(edge_done);
  endtask

  // sustained mixed-rate traffic, one write and one read every cycle
  task automatic test_workload();
    int shares[$];
    int full;
    int length;
    int lag;
    length = 160;
    lag = 240;
    shares = '{80, 8, 8, 8, 5, 3, 2, 2, 2, 2, 2, 2, 2, 2};
    repeat (32) shares.push_back(1);
    background = {};
    background_shares = {};
    foreach (shares[i]) begin
      background.push_back(pick_trib());
      background_shares.push_back(shares[i]);
      command(OP_ENABLE, background[i], calendar_quota(shares[i], length, lag));
    end
    if (model.quota_sum() > POOL_GUARD)
      fail("bench: workload quotas exceed the pool rule");
    build_calendar(length, background, background_shares, 0);
    build_calendar(length, background, background_shares, 1);
    write_slot = 0;
    read_slot = 0;
    read_lag = lag;
    calendar_on = 1;
    cycles(lag + 2 * length);
    window_start();
    cycles(12000);
    window_stop();
    cycles(lag + 2 * length);
    drain_background();
    counter_value(COUNT_QUEUE_FULL, full);
    $display("FIGURE queue_full_drops %0d", full);
    if (full != 0)
      fail($sformatf("%0d queue-full drops in the workload", full));
    check_counters();
    check_alarm_summary();
  endtask

  // one tributary at full rate, read in the same cycle, one and two beats behind its writer
  task automatic test_odu4();
    int trib;
    longint first;
    trib = pick_trib();
    command(OP_ENABLE, trib, 2);
    first = next_stim_edge();
    repeat (200) put(trib, trib);
    window_add(first, first + 199);
    quiet();
    for (int start = 0; start < 2; start++) begin
      if (start == 1) begin
        put(trib, trib);
        quiet();
      end
      put(trib, -1);
      first = next_stim_edge();
      repeat (3000) put(trib, trib);
      window_add(first, first + 2999);
      put(-1, trib);
      quiet();
    end
    put(trib, -1);
    put(trib, -1);
    first = next_stim_edge();
    repeat (1000) put(trib, trib);
    window_add(first, first + 999);
    put(-1, trib);
    put(-1, trib);
    settle();
    expect_status(trib, 0, 1, 1, 0, 0);
    check_counters();
  endtask

  // reads of reader at every cycle of a run, writes of second beats to the same pair around it
  task automatic queue_run(int reader, int writers[$], int length, bit unsure);
    for (int step = 0; step < writers.size(); step++)
      put(writers[step], (step >= 1 && step <= length) ? reader : -1, unsure);
  endtask

  task automatic test_overflow();
    int reader;
    int writers[$];
    int fillers[$];
    int first_run[$];
    int second_run[$];
    int pool[$];
    int everyone[$];
    int spill;
    int zero;
    int room;
    int lost;
    int freeing;
    bit err;
    logic [31:0] result;

    reader = pick_trib();
    repeat (31 + 36) writers.push_back(pick_trib());
    repeat (3) fillers.push_back(pick_trib());
    command(OP_ENABLE, reader, 8);
    foreach (writers[i])
      command(OP_ENABLE, writers[i], 1);
    foreach (fillers[i])
      command(OP_ENABLE, fillers[i], 80);

    // pages taken one at a time with every write queue empty go to the pairs in turn, so
    // the reader's pages and the writers' open pages all lie in one pair
    for (int round = 0; round < 7 + writers.size(); round++) begin
      if (round < 7) begin
        put(reader, -1);
        put(reader, -1);
      end else begin
        put(writers[round - 7], -1);
      end
      idle(4);
      foreach (fillers[f]) begin
        put(fillers[f], -1);
        put(fillers[f], -1);
        idle(4);
      end
    end
    settle();

    // a run of WQ_DEPTH reads of the pair is absorbed
    for (int i = 0; i < 15; i++)
      first_run.push_back(writers[i]);
    for (int i = 15; i < 31; i++)
      second_run.push_back(writers[i]);
    queue_run(reader, first_run, WQ_DEPTH, 0);
    idle(12);
    settle();
    foreach (first_run[i])
      expect_status(first_run[i], 2, 1, 1, 0, 0);

    // one more read fills the queue, and exactly one second beat is dropped
    queue_run(reader, second_run, WQ_DEPTH + 1, 1);
    idle(12);
    settle();
    lost = 0;
    foreach (second_run[i]) begin
      command_start(OP_STATUS, second_run[i], 0, err, 0);
      command_finish(result, 0);
      if (result[10:0] == 1 && result[13]) begin
        model.queue_full_drop(second_run[i]);
        lost++;
      end else if (result[10:0] == 2 && !result[13]) begin
        model.queue_full_kept(second_run[i]);
      end else begin
        fail($sformatf("tributary %0d after the long run: STATUS %h", second_run[i], result));
        model.queue_full_kept(second_run[i]);
      end
    end
    if (lost != 1)
      fail($sformatf("a run of %0d reads of one pair dropped %0d beats, expected one", WQ_DEPTH + 1, lost));
    check_counters();

    // runs of WQ_DEPTH reads that take second beats written up to six cycles before, most from the queue
    for (int group = 0; group < 3; group++) begin
      int batch[$];
      int reads[$];
      bit taken[12];
      int pick;
      batch = {};
      for (int i = 0; i < 12; i++) begin
        batch.push_back(writers[31 + group * 12 + i]);
        taken[i] = 0;
      end
      foreach (batch[i]) begin
        put(-1, batch[i]);
        idle(2);
      end
      settle();
      reads = {};
      for (int c = 0; c < 12; c++) begin
        pick = -1;
        if (c >= 4 && c < 4 + WQ_DEPTH)
          for (int tries = 0; tries < 20 && pick < 0; tries++) begin
            pick = c - below(7);
            if (pick < 0 || taken[pick])
              pick = -1;
          end
        if (pick >= 0)
          taken[pick] = 1;
        reads.push_back(pick < 0 ? -1 : batch[pick]);
      end
      for (int c = 0; c < 12; c++)
        put(batch[c], reads[c]);
      idle(12);
      settle();
      drain(batch);
    end

    everyone = writers;
    everyone.push_back(reader);
    foreach (fillers[i])
      everyone.push_back(fillers[i]);
    drain(everyone);

    // pool: es_rst_n clears the store, then four tributaries take all 508 pages of the rule
    es_reset_pulse();
    wait_ready();
    repeat (4) pool.push_back(pick_trib());
    foreach (pool[i])
      command(OP_ENABLE, pool[i], 126);
    foreach (pool[i]) begin
      put(pool[i], -1);
      idle(2);
      put(-1, pool[i]);
    end
    settle();
    for (int k = 0; k < 252; k++)
      foreach (pool[i])
        put(pool[i], -1);
    settle();
    if (model.pages_held() != POOL_GUARD)
      fail($sformatf("bench: pool test holds %0d pages", model.pages_held()));

    // quota overflow
    foreach (pool[i])
      put(pool[i], -1);
    settle();
    foreach (pool[i])
      if (last_outcome[pool[i]] != OUT_QUOTA)
        fail("bench: quota overflow not reached");
    expect_status(pool[0], 252, 1, 1, 1, 0);

    // full rate at the quota limit, with every page of the rule in use
    for (int c = 0; c < 800 + 2; c++)
      put((c >= 2) ? pool[(c - 2) % 4] : -1, (c < 800) ? pool[c % 4] : -1);
    settle();

    // beyond the rule the pool runs dry
    spill = pick_trib();
    command(OP_ENABLE, spill, 10);
    cycles(8);
    room = PAGES - model.pages_held();
    if (room < 1 || room > 9)
      fail($sformatf("bench: %0d pages free beyond the rule", room));
    for (int i = 0; i < 2 * room + 2; i++)
      put(spill, -1);
    settle();
    if (last_outcome[spill] != OUT_POOL)
      fail("bench: the pool did not run dry");
    expect_status(spill, 2 * room, 1, 1, 1, 0);

    // a page freed by a read serves a beat sampled three cycles after the request
    freeing = -1;
    for (int attempt = 0; attempt < 3 && freeing < 0; attempt++) begin
      foreach (pool[i])
        if (freeing < 0 && model.read_frees(pool[i], next_stim_edge()))
          freeing = pool[i];
      if (freeing < 0) begin
        put(-1, pool[0]);
        settle();
      end
    end
    if (freeing < 0) begin
      fail("bench: no read frees a page");
    end else begin
      put(-1, freeing);
      idle(FREE_DELAY - 1);
      put(spill, -1);
      settle();
      if (last_outcome[spill] != OUT_ACCEPTED)
        fail("bench: the model did not take the returned page");
      expect_status(spill, 2 * room + 1, 1, 1, 1, 0);
      put(spill, -1);
      put(spill, -1);
      settle();
    end

    // quota 0 takes nothing
    zero = pick_trib();
    command(OP_ENABLE, zero, 0);
    put(zero, -1);
    put(zero, -1);
    put(-1, zero);
    settle();
    expect_status(zero, 0, 0, 1, 1, 1);

    pool.push_back(spill);
    drain(pool);
    check_counters();
    check_alarm_summary();

    es_reset_pulse();
    wait_ready();
    queue_forward();
    prefetch_refill();
  endtask

  // With the pool dry, an owner whose first two pages lie in one pair is read past both, and two
  // tributaries then start a page on consecutive edges. Both freed pages must wait in that pair's
  // prefetch, because a page left in the free-page FIFO comes back only cycles later. Single
  // allocations go to the pairs in turn, so the four owners cover the four pairs.
  task automatic prefetch_refill();
    int owner[4];
    int starter[8];
    int filler;
    int room;
    int everyone[$];
    foreach (owner[l])
      owner[l] = pick_trib();
    foreach (starter[i])
      starter[i] = pick_trib();
    filler = pick_trib();
    foreach (owner[l])
      command(OP_ENABLE, owner[l], 4);
    foreach (starter[i])
      command(OP_ENABLE, starter[i], 1);
    command(OP_ENABLE, filler, 511);

    // owners' pages, one pair each
    foreach (owner[l]) begin
      put(owner[l], -1);
      idle(4);
    end
    for (int round = 0; round < 2; round++)
      foreach (owner[l]) begin
        put(owner[l], -1);
        put(owner[l], -1);
        idle(4);
      end
    settle();

    room = PAGES - model.pages_held();
    for (int i = 0; i < 2 * room + 2; i++)
      put(filler, -1);
    settle();
    if (model.occupancy(filler) != 2 * room || last_outcome[filler] != OUT_POOL)
      fail("bench: the refill case did not empty the pool");

    foreach (owner[l]) begin
      repeat (4) put(-1, owner[l]);
      idle(FREE_DELAY + 1);
      put(starter[2 * l], -1);
      put(starter[2 * l + 1], -1);
      settle();
      if (last_outcome[starter[2 * l]] != OUT_ACCEPTED || last_outcome[starter[2 * l + 1]] != OUT_ACCEPTED)
        fail("bench: the refill case did not reuse both pages");
      put(-1, starter[2 * l]);
      put(-1, starter[2 * l + 1]);
      settle();
    end

    foreach (owner[l])
      everyone.push_back(owner[l]);
    everyone.push_back(filler);
    drain(everyone);
    check_counters();
    clear_all_alarms();
    check_alarm_summary();
  endtask

  // each lane's pages lie in one pair, and with the pool dry a page freed in that pair is the
  // only one to give, so a run of reads of the pair holds its queue while a beat is written,
  // read from the queue, its page freed and given to another tributary, whose beats of the
  // same rows are read while the old beat still waits
  task automatic queue_forward();
    int reader[4];
    int older[4];
    int spacer[4];
    int newer[4];
    int filler;
    int room;
    int everyone[$];
    for (int l = 0; l < 4; l++) begin
      reader[l] = pick_trib();
      older[l] = pick_trib();
      spacer[l] = pick_trib();
      newer[l] = pick_trib();
      command(OP_ENABLE, reader[l], 2);
      command(OP_ENABLE, older[l], 2);
      command(OP_ENABLE, spacer[l], 1);
      command(OP_ENABLE, newer[l], 1);
    end
    filler = pick_trib();
    command(OP_ENABLE, filler, 511);

    // pages taken one at a time in rounds of four, so each lane stays in one pair
    for (int round = 0; round < 4; round++)
      for (int l = 0; l < 4; l++) begin
        case (round)
          0, 1: begin
            put(reader[l], -1);
            put(reader[l], -1);
          end
          2: put(older[l], -1);
          default: begin
            put(spacer[l], -1);
            put(spacer[l], -1);
          end
        endcase
        idle(4);
      end
    settle();

    room = PAGES - model.pages_held();
    for (int i = 0; i < 2 * room + 2; i++)
      put(filler, -1);
    settle();
    if (model.occupancy(filler) != 2 * room || last_outcome[filler] != OUT_POOL)
      fail("bench: the queue case did not empty the pool");

    for (int l = 0; l < 4; l++) begin
      put(-1, reader[l]);
      put(-1, reader[l]);
      put(older[l], reader[l]);
      put(-1, older[l]);
      put(-1, older[l]);
      put(older[l], reader[l]);
      put(-1, older[l]);
      put(-1, spacer[l]);
      put(-1, spacer[l]);
      put(newer[l], newer[l]);
      put(newer[l], newer[l]);
      idle(12);
      settle();
      if (last_outcome[older[l]] != OUT_ACCEPTED || last_outcome[newer[l]] != OUT_ACCEPTED)
        fail("bench: the queue case did not reuse the page");
    end
    $display("queue forwarding case done at edge %0d", edge_count);

    for (int l = 0; l < 4; l++) begin
      everyone.push_back(reader[l]);
      everyone.push_back(older[l]);
      everyone.push_back(spacer[l]);
      everyone.push_back(newer[l]);
    end
    everyone.push_back(filler);
    drain(everyone);
    check_counters();
    clear_all_alarms();
    check_alarm_summary();
  endtask

  // brings a tributary to one full page of unread beats and no other page
  task automatic full_page(int trib);
    drain(one(trib));
    if (!model.starts_page(trib)) begin
      put(trib, -1);
      idle(2);
      put(-1, trib);
    end
    put(trib, -1);
    put(trib, -1);
    quiet();
  endtask

  task automatic test_underflow_deprov();
    int alarmed;
    int leaving;
    int crossing;
    int twice;
    int saturating;
    int specials[$];
    logic [31:0] result;

    background_setup(12, 48, 96);
    alarmed = pick_trib();
    leaving = pick_trib();
    crossing = pick_trib();
    twice = pick_trib();
    command(OP_ENABLE, alarmed, 2);
    command(OP_ENABLE, leaving, 4);
    command(OP_ENABLE, crossing, 4);
    command(OP_ENABLE, twice, 2);
    calendar_on = 1;
    cycles(200);

    // underflow alarm and counter
    put(-1, alarmed);
    idle(5);
    put(-1, alarmed);
    put(-1, alarmed);
    quiet();
    expect_status(alarmed, 0, 0, 1, 0, 1);
    command(OP_CLEAR, alarmed);
    expect_status(alarmed, 0, 0, 1, 0, 0);

    // disable, drain to underflow and enable again, with the other tributaries running
    repeat (5) put(leaving, -1);
    put(-1, leaving);
    quiet();
    command(OP_DISABLE, leaving);
    put(leaving, -1);
    put(leaving, -1);
    repeat (4) put(-1, leaving);
    quiet();
    expect_status(leaving, 0, 1, 0, 0, 0);
    put(leaving, leaving);
    quiet();
    expect_status(leaving, 0, 0, 0, 0, 0);
    put(-1, leaving);
    quiet();
    command(OP_ENABLE, leaving, 4);
    repeat (3) put(leaving, -1);
    repeat (3) put(-1, leaving);
    put(leaving, leaving);
    quiet();
    expect_status(leaving, 0, 1, 1, 0, 0);

    // read empty at a page's second beat while the next beat arrives, at three alignments
    for (int offset = -1; offset <= 1; offset++) begin
      full_page(crossing);
      case (offset)
        -1: begin
          put(crossing, crossing);
          put(-1, crossing);
        end
        0: begin
          put(-1, crossing);
          put(crossing, crossing);
        end
        default: begin
          put(-1, crossing);
          put(-1, crossing);
          put(crossing, -1);
        end
      endcase
      idle(3);
      put(-1, crossing);
      quiet();
    end

    // a disabled tributary whose new page holds its only beat: two requests, two pages freed
    drain(one(twice));
    put(twice, -1);
    put(twice, -1);
    idle(2);
    put(-1, twice);
    put(-1, twice);
    quiet();
    if (!model.starts_page(twice))
      fail("bench: two-frees case not set up");
    put(twice, -1);
    quiet();
    command(OP_DISABLE, twice);
    put(-1, twice);
    quiet();
    expect_status(twice, 0, 1, 0, 0, 0);
    put(-1, twice);
    quiet();
    expect_status(twice, 0, 0, 0, 0, 0);
    command(OP_ENABLE, twice, 2);
    put(twice, -1);
    put(-1, twice);
    quiet();

    drain_background();
    specials.push_back(alarmed);
    specials.push_back(leaving);
    specials.push_back(crossing);
    specials.push_back(twice);
    drain(specials);
    census();

    // counters stop at 0xffff: overflow and underflow first, from a tributary of quota 0, then
    // disabled drops
    saturating = pick_trib();
    command(OP_ENABLE, saturating, 0);
    command(OP_CLEAR_COUNTERS, 0);
    calendar_writes = one(saturating);
    calendar_reads = one(saturating);
    write_slot = 0;
    read_slot = 0;
    read_lag = 0;
    calendar_on = 1;
    cycles(65540);
    calendar_on = 0;
    settle();
    check_counters();
    command(OP_DISABLE, saturating);
    calendar_reads = one(-1);
    calendar_on = 1;
    cycles(65540);
    calendar_on = 0;
    settle();
    check_counters();
    command(OP_CLEAR_COUNTERS, 0);
    check_counters();
    clear_all_alarms();
    check_alarm_summary();

    deprovision_case(48, 96);
  endtask

  // irq is watched in every pclk cycle of the deprovisioning case, and may rise only once the
  // case has read an enabled tributary empty
  bit irq_watch = 0;
  bit irq_allowed = 0;
  longint irq_rose_at = -1;

  initial forever begin
    @(negedge pclk);
    if (irq_watch && irq !== 1'b0 && irq_rose_at < 0) begin
      irq_rose_at = edge_count;
      if (!irq_allowed)
        fail("irq rose during the deprovisioning, with no alarm to raise it");
    end
  end

  // Tributaries are deprovisioned with the background calendar running. Each is disabled and
  // read until it underflows, which returns its last page and counts the response but raises no
  // alarm. The background tributaries must still be enabled.
  task automatic deprovision_case(int length, int lag);
    int leaving[3];
    int never;
    int alarmed;
    int seen[3];
    int left;
    int first_count;
    int count;
    longint model_first;
    bit known;
    bit in_flight;

    clear_all_alarms();
    if (model.alarm_any(known) || !known)
      fail("bench: an alarm is left before the deprovisioning case");
    reg_expect(ADDR_STATUS, 0, 32'h10);
    reg_write(ADDR_CTRL, {30'd0, 1'b1, mode_b});
    irq_allowed = 0;
    irq_rose_at = -1;
    irq_watch = 1;

    foreach (leaving[i])
      leaving[i] = pick_trib();
    never = pick_trib();
    alarmed = pick_trib();
    foreach (leaving[i])
      command(OP_ENABLE, leaving[i], 4);
    command(OP_ENABLE, alarmed, 2);
    build_calendar(length, background, background_shares, 0);
    build_calendar(length, background, background_shares, 1);
    write_slot = 0;
    read_slot = 0;
    read_lag = lag;
    calendar_on = 1;
    cycles(lag + length);

    // three pages, two full pages, and a half page with every beat read
    repeat (5) put(leaving[0], -1);
    repeat (4) put(leaving[1], -1);
    repeat (3) put(leaving[2], -1);
    put(-1, leaving[0]);
    repeat (3) put(-1, leaving[2]);
    quiet();
    counter_value(COUNT_UNDERFLOW, first_count);
    model_first = model.events[COUNT_UNDERFLOW];

    // DISABLE, then reads to the underflow, which gives the last page back; beats written after
    // the DISABLE are dropped, one of them in the cycle of the empty read
    foreach (leaving[i]) begin
      seen[i] = underflows_seen[leaving[i]];
      command(OP_DISABLE, leaving[i]);
      put(leaving[i], -1);
      left = model.occupancy(leaving[i]);
      repeat (left) put(-1, leaving[i]);
      quiet();
      expect_status(leaving[i], 0, 1, 0, 0, 0);
      if (i == 1)
        put(leaving[i], leaving[i]);
      else
        put(-1, leaving[i]);
      quiet();
      expect_status(leaving[i], 0, 0, 0, 0, 0);
      if (underflows_seen[leaving[i]] != seen[i] + 1)
        fail($sformatf("tributary %0d answered %0d underflows to its deprovisioning, expected 1",
                       leaving[i], underflows_seen[leaving[i]] - seen[i]));
    end

    // a deprovisioned tributary read again, and one that was never enabled
    put(-1, leaving[2]);
    put(-1, never);
    idle(3);
    put(-1, never);
    quiet();
    expect_status(leaving[2], 0, 0, 0, 0, 0);
    expect_status(never, 0, 0, 0, 0, 0);
    if (underflows_seen[leaving[2]] != seen[2] + 2 || underflows_seen[never] != 2)
      fail($sformatf("%0d and %0d underflows for a deprovisioned tributary read twice and a new one read twice",
                     underflows_seen[leaving[2]] - seen[2], underflows_seen[never]));
    if (model.events[COUNT_UNDERFLOW] != model_first + 6)
      fail("bench: the background traffic underflowed in the deprovisioning case");
    counter_value(COUNT_UNDERFLOW, count);
    if (count != first_count + 6)
      fail($sformatf("COUNTER 3 went from %0d to %0d over 6 underflow responses", first_count, count));
    reg_expect(ADDR_STATUS, 0, 32'h10);

    // an enabled tributary read empty still raises its alarm and irq
    repeat (2) put(alarmed, -1);
    repeat (2) put(-1, alarmed);
    quiet();
    irq_allowed = 1;
    put(-1, alarmed);
    quiet();
    expect_status(alarmed, 0, 1, 1, 0, 1);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1 || irq_rose_at < 0)
      fail($sformatf("irq %b after an enabled tributary was read empty", irq));
    reg_expect(ADDR_STATUS, 32'h10, 32'h10);
    counter_value(COUNT_UNDERFLOW, count);
    if (count != first_count + 7)
      fail($sformatf("COUNTER 3 went from %0d to %0d over 7 underflow responses", first_count, count));
    $display("deprovisioning: COUNTER 3 from %0d to %0d, irq rose at edge %0d after the enabled tributary's underflow",
             first_count, count, irq_rose_at);

    // reads while an ENABLE and then a DISABLE of a tributary with no page are in flight, each free
    // to raise the alarm or not
    for (int pass = 0; pass < 2; pass++) begin
      command(OP_CLEAR, leaving[2]);
      in_flight = 1;
      fork
        begin
          if (pass == 0)
            command(OP_ENABLE, leaving[2], 2);
          else
            command(OP_DISABLE, leaving[2]);
          in_flight = 0;
        end
        begin
          while (in_flight) begin
            put(-1, leaving[2]);
            idle(4);
            flush();
          end
        end
      join
      quiet();
      command(OP_STATUS, leaving[2]);
    end

    clear_all_alarms();
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq still set after every alarm was cleared");
    irq_watch = 0;
    reg_write(ADDR_CTRL, {31'd0, mode_b});
    drain_background();
    census();
    check_counters();
    check_alarm_summary();
  endtask

  task automatic test_deprovision();
    background_setup(12, 48, 96);
    deprovision_case(48, 96);
  endtask

  // delay counts edges from the access phase of the CMD write to an underflow request. The
  // smallest delay at which the CLEAR no longer sees the alarm puts the set and the clear in one cycle.
  // The tributary must be enabled, since an empty read of any other raises no alarm.
  task automatic clear_meets_set(int trib, int delay, output bit cleared_set, output bit kept_set);
    bit [1:0] over;
    bit [1:0] under;
    bit err;
    logic [31:0] result;
    model.alarms(trib, over, under);
    if (over[1] || under[1])
      command(OP_CLEAR, trib);
    fork
      command_start(OP_CLEAR, trib, 0, err);
      begin
        wait (psel === 1'b1 && penable === 1'b1);
        cycles(delay);
        put(-1, trib);
      end
    join
    if (err)
      fail("CLEAR refused");
    command_finish(result, 1, 0);
    cleared_set = result[14];
    quiet();
    status_of(trib, result);
    kept_set = result[14];
    if (cleared_set == kept_set)
      fail($sformatf("CLEAR with an underflow %0d cycles after its write: alarm %0b before and %0b after", delay, cleared_set, kept_set));
  endtask

  task automatic test_provision();
    int order[$];
    int spare[2];
    int low;
    int high;
    int middle;
    int target;
    int value;
    bit cleared_set;
    bit kept_set;
    bit err;
    logic [31:0] result;
    logic [31:0] status;
    int bad_ops[4];
    logic [11:0] unlisted[6];

    // registers after reset
    reg_expect(ADDR_CTRL, 0);
    reg_expect(ADDR_STATUS, 32'h6);
    reg_expect(ADDR_CMD_ARG, 0);
    reg_expect(ADDR_CMD, 0);
    reg_expect(ADDR_RESULT, 0);
    reg_write(ADDR_CMD_ARG, 32'hffff_ffff);
    reg_expect(ADDR_CMD_ARG, 32'h1ff);
    reg_write(ADDR_CMD_ARG, 32'h155);
    arg_written = 9'h155;
    reg_expect(12'h00b, 32'h155);
    reg_write(ADDR_CTRL, 32'hffff_fffe);
    reg_expect(ADDR_CTRL, 32'h2);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq set with no alarm");
    reg_write(ADDR_CTRL, 0);
    unlisted = '{12'h014, 12'h018, 12'h01c, 12'h100, 12'h800, 12'hffc};
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], result, 1);
      if (result !== 0)
        fail($sformatf("unlisted address %h reads %h", unlisted[i], result));
      reg_write(unlisted[i], 32'hffff_ffff, 1);
    end
    reg_expect(ADDR_CTRL, 0);
    reg_expect(ADDR_CMD_ARG, 32'h155);
    bad_ops = '{0, 8, 9, 15};
    foreach (bad_ops[i]) begin
      reg_write(ADDR_CMD, {20'd0, 4'(bad_ops[i]), 8'h21}, 1);
      reg_expect(ADDR_STATUS, 0, 32'h8);
    end
    reg_expect(ADDR_RESULT, 0);

    // every tributary but two enabled at quota 1, 508 pages by the rule
    for (int t = 0; t < TRIBS; t++)
      order.push_back(t);
    for (int i = TRIBS - 1; i > 0; i--) begin
      int j;
      int swap;
      j = below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    spare[0] = order[TRIBS - 2];
    spare[1] = order[TRIBS - 1];

    // with every tributary disabled, each beat is dropped and each request underflows
    foreach (order[i])
      put(order[i], order[i]);
    settle();
    check_counters();
    clear_all_alarms(1);

    // each tributary written just before and just after its ENABLE
    for (int i = 0; i < TRIBS - 2; i++) begin
      put(order[i], -1);
      flush();
      if (i == 20) begin
        command_start(OP_ENABLE, order[i], 1, err);
        if (err)
          fail("ENABLE refused");
        reg_write(ADDR_CMD, {20'd0, 4'(OP_STATUS), 8'(order[0])}, 1);
        command_finish(result, 1, 0);
      end else begin
        command(OP_ENABLE, order[i], 1);
      end
      reg_expect(ADDR_CMD, {20'd0, 4'(OP_ENABLE), 8'(order[i])});
      put(order[i], order[i]);
    end
    settle();

    // each tributary written in turn and read one pass later, so every other pass allocates 254 pages
    calendar_writes = order;
    calendar_reads = {};
    for (int i = 0; i < TRIBS; i++)
      calendar_reads.push_back(order[(i + 1) % TRIBS]);
    write_slot = 0;
    read_slot = 0;
    read_lag = TRIBS - 1;
    calendar_on = 1;
    cycles(600);

    // quota commands under one write every cycle, written a little before a pass that allocates
    // a page at every write, so that they wait for the write contexts through most of it
    for (int k = 0; k < 8; k++) begin
      target = order[below(TRIBS - 2)];
      reg_write(ADDR_CMD_ARG, 2);
      arg_written = 2;
      while (write_slot % TRIBS != TRIBS - 8 * k - 8 || !model.starts_page(order[TRIBS / 2]))
        @(edge_done);
      command(OP_QUOTA, target, 2);
      command(OP_QUOTA, target, 1);
    end

    // status, counters and clear under load
    command(OP_STATUS, order[3]);
    command(OP_STATUS, spare[0]);
    check_counters();
    command(OP_CLEAR_COUNTERS, 0);
    check_counters();
    command(OP_CLEAR, spare[0]);
    calendar_on = 0;
    drain(order);
    check_counters();

    // interrupt, raised by an enabled tributary read empty and not by one that was never enabled
    reg_write(ADDR_CTRL, 32'h2);
    put(-1, spare[1]);
    settle();
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq set by a read of a tributary that was never enabled");
    put(-1, order[0]);
    settle();
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1)
      fail("irq not set with IRQ_EN and an alarm");
    reg_expect(ADDR_STATUS, 32'h10, 32'h10);
    clear_all_alarms();
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq still set after every alarm was cleared");
    reg_expect(ADDR_STATUS, 0, 32'h10);
    reg_write(ADDR_CTRL, 0);

    // an alarm set in the cycle of its CLEAR
    low = 0;
    high = 160;
    clear_meets_set(order[0], low, cleared_set, kept_set);
    if (!cleared_set)
      fail("bench: the underflow right after the CLEAR write came before the clear");
    clear_meets_set(order[0], high, cleared_set, kept_set);
    if (cleared_set)
      fail("bench: the underflow long after the CLEAR write came before the clear");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      clear_meets_set(order[0], middle, cleared_set, kept_set);
      if (cleared_set)
        low = middle;
      else
        high = middle;
    end
    $display("an underflow %0d cycles after the CLEAR write meets the clear", high);
    check_counters();
    clear_all_alarms(0);

    // ENABLE and DISABLE while the same tributary is written every cycle
    loose_case(spare[0]);

    // quotas set in both orders, each time checked by filling every tributary one beat past its
    // quota, then every alarm cleared (twice in the first pass, to check that the clear took)
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < TRIBS - 2; k++) begin
        int i;
        i = (pass == 0) ? k : TRIBS - 3 - k;
        command(OP_QUOTA, order[i], 1 + (order[i] + pass) % 3);
      end
      for (int group = 0; group < TRIBS - 2; group += 32) begin
        for (int i = group; i < group + 32 && i < TRIBS - 2; i++)
          repeat (2 * model.quota[order[i]] + 1) put(order[i], -1);
        for (int i = group; i < group + 32 && i < TRIBS - 2; i++)
          if (pass == 0 || below(2) == 0)
            repeat (2 * model.quota[order[i]] + 1) put(-1, order[i]);
        settle();
      end
      clear_all_alarms(pass == 0);
      check_alarm_summary();
      drain(order);
    end

    // every tributary disabled again in the reverse order, written just before and just after
    // its DISABLE, and given back its page
    drain(order);
    for (int i = TRIBS - 3; i >= 0; i--) begin
      put(order[i], order[i]);
      flush();
      command(OP_DISABLE, order[i]);
      put(order[i], order[i]);
    end
    settle();
    check_counters();
    command(OP_STATUS, order[0]);
    command(OP_STATUS, order[TRIBS - 3]);
  endtask

  // the outcome of each beat depends on where the command falls, so STATUS tells how many were taken
  task automatic loose_case(int trib);
    logic [31:0] result;
    int prior;
    int taken;
    bit err;
    stop_traffic();
    if (model.holds_page(trib) || model.enabled[trib])
      fail("bench: loose case needs a fresh tributary");
    for (int pass = 0; pass < 2; pass++) begin
      prior = model.occupancy(trib);
      model.loose_start(trib);
      calendar_writes = one(trib);
      calendar_reads = one(-1);
      write_slot = 0;
      read_slot = 0;
      read_lag = 1 << 30;
      calendar_on = 1;
      cycles(5);
      if (pass == 0)
        command(OP_ENABLE, trib, 300);
      else
        command(OP_DISABLE, trib);
      cycles(5);
      calendar_on = 0;
      settle();
      command_start(OP_STATUS, trib, 0, err, 0);
      command_finish(result, 0);
      taken = int'(result[10:0]) - prior;
      if (pass == 0)
        taken -= model.loose_count(1);
      if (taken < 0 || taken > model.loose_count(0))
        fail($sformatf("STATUS %h after %0d beats around the command", result, model.loose_seq.size()));
      else
        model.loose_settle(taken);
      $display("%s with the tributary written every cycle: %0d of the beats in flight taken",
               pass == 0 ? "ENABLE" : "DISABLE", taken);
    end
    drain(one(trib));
    put(-1, trib);
    settle();
    expect_status(trib, 0, 0, 0, 0, 0);
  endtask

  task automatic test_restart();
    int lists[$];
    int middle;
    int half;
    longint first;
    for (int i = 0; i < 24; i++)
      lists.push_back(pick_trib());
    middle = pick_trib();
    half = lists.size() / 2;
    foreach (lists[i])
      command(OP_ENABLE, lists[i], 2);
    command(OP_ENABLE, middle, 4);
    put(middle, -1);
    put(middle, -1);
    quiet();

    for (int round = 0; round < 3; round++) begin
      first = next_stim_edge();
      // first beats met by their own requests, back to back
      for (int i = 0; i < half; i++)
        put(lists[i], lists[i]);
      // the same, between reads of a list in its middle
      for (int i = half; i < lists.size(); i++) begin
        put(lists[i], lists[i]);
        put(middle, middle);
      end
      for (int pass = 0; pass < 3; pass++)
        foreach (lists[i])
          put(lists[i], lists[i]);
      window_add(first, next_stim_edge() - 1);
      settle();
      if (round == 2)
        break;

      // give every page back, so the next round starts again from the start links
      foreach (lists[i])
        command(OP_DISABLE, lists[i]);
      foreach (lists[i])
        put(-1, lists[i]);
      settle();
      expect_status(lists[0], 0, 0, 0, 0, 0);
      foreach (lists[i])
        command(OP_ENABLE, lists[i], 2);
    end
    drain(one(middle));
    census();
    check_counters();
  endtask

  // ignored at edge 132 after the release of es_rst_n, taken at 133
  task automatic first_accesses(longint released, int trib);
    logic [31:0] status;
    cycles(60);
    reg_read(ADDR_STATUS, status);
    if (status[BIT_READY] !== 1'b0 || status[BIT_BUSY] !== 1'b1)
      fail($sformatf("STATUS %h before edge 133", status));
    if (edge_count > released + FIRST_EDGE - 4)
      fail("bench: too late for the first-access case");
    wait_edge(released + FIRST_EDGE - 4);
    put(trib, trib);
    put(trib, trib);
    put(trib, trib);
    put(trib, trib);
    if (next_stim_edge() != released + FIRST_EDGE + 2)
      fail("bench: first-access entries misplaced");
    flush();
  endtask

  task automatic provision_background(int length, int lag);
    foreach (background[i])
      command(OP_ENABLE, background[i], calendar_quota(background_shares[i], length, lag));
    write_slot = 0;
    read_slot = 0;
  endtask

  task automatic es_reset_case(int held, bit in_setup);
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] expected;
    logic [31:0] earlier;
    longint released;
    bit err;
    bit accepted;

    repeat (5) put(held, -1);
    quiet();
    earlier = result_last;
    expected = status_word(model.occupancy(held), model.holds_page(held), 1, 0, 0);
    if (!in_setup) begin
      // a STATUS command in flight when es_rst_n falls, traffic running
      command_start(OP_STATUS, held, 0, err, 0);
      if (err)
        fail("STATUS refused");
      @(edge_done);
      es_reset_assert();
    end else begin
      // es_rst_n falls between the setup and access phases of the CMD write
      fork
        command_start(OP_STATUS, held, 0, err, 0);
        begin
          wait (psel === 1'b1 && penable === 1'b1);
          @(edge_done);
          es_reset_assert();
        end
      join
    end
    #(RESET_NS);
    if (mode_b)
      @(edge_done);
    es_reset_release();
    released = edge_count;
    first_accesses(released, background[0]);
    calendar_on = 0;
    settle();
    wait_ready();
    reg_read(ADDR_STATUS, status);
    if (status[BIT_CLK_ACTIVE] !== mode_b)
      fail("es_rst_n moved clk_es to the other input");
    accepted = !err;
    if (in_setup) begin
      if (status[BIT_ABORTED] !== accepted)
        fail($sformatf("ABORTED %0b after a CMD write in the reset's first cycles, pslverr %0b", status[BIT_ABORTED], err));
    end else begin
      reg_read(ADDR_RESULT, result);
      if (status[BIT_ABORTED] === 1'b1 && result !== earlier)
        fail($sformatf("CMD_RESULT %h after an aborted command, expected %h", result, earlier));
      if (status[BIT_ABORTED] === 1'b0 && result !== expected)
        fail($sformatf("CMD_RESULT %h for a command that completed, expected %h", result, expected));
    end
    $display("command cut by es_rst_n: ABORTED %0b", status[BIT_ABORTED]);
    check_counters();
    reg_expect(ADDR_STATUS, 0, 32'h20);
    expect_status(held, 0, 0, 0, 0, 0);
    command(OP_CLEAR_COUNTERS, 0);
    clear_all_alarms();
  endtask

  // es_rst_n held with APB accesses during it
  task automatic es_reset_with_accesses();
    logic [31:0] status;
    int unused;
    unused = pick_trib();
    @(edge_done);
    es_reset_assert();
    repeat (3) @(posedge pclk);
    #1;
    apb_free_at = $realtime;
    reg_read(ADDR_STATUS, status);
    if (status[BIT_READY] !== 1'b0 || status[BIT_BUSY] !== 1'b1)
      fail($sformatf("STATUS %h in es_rst_n", status));
    reg_write(ADDR_CMD_ARG, 32'h0a5);
    reg_expect(ADDR_CMD_ARG, 32'h0a5);
    arg_written = 9'h0a5;
    reg_write(ADDR_CMD, {20'd0, 4'(OP_ENABLE), 8'(unused)}, 1);
    @(edge_done);
    es_reset_release();
    cycles(2);
    calendar_on = 0;
    settle();
    wait_ready();
    expect_status(unused, 0, 0, 0, 0, 0);
    trib_used[unused] = 0;
  endtask

  // irq edges in the abort case, sampled at the falling edge of pclk
  bit irq_track = 0;
  logic irq_before = 0;
  int irq_rises = 0;
  int irq_falls = 0;
  realtime irq_rose_time = 0;
  realtime irq_fell_time = 0;

  initial forever begin
    @(negedge pclk);
    if (irq_track) begin
      if (irq !== 1'b0 && irq !== 1'b1)
        fail("irq unknown in the abort case");
      if (irq === 1'b1 && irq_before !== 1'b1) begin
        irq_rises++;
        irq_rose_time = $realtime;
      end
      if (irq === 1'b0 && irq_before === 1'b1) begin
        irq_falls++;
        irq_fell_time = $realtime;
      end
    end
    irq_before = irq;
  end

  // The STATUS command is cut off one clk_es edge after its CMD write. Its acknowledge needs
  // several pclk cycles to come back, so ABORTED is always set.
  task automatic cut_command(int trib, output realtime fell_time);
    bit err;
    command_start(OP_STATUS, trib, 0, err, 0);
    if (err)
      fail("STATUS refused before the cut");
    @(edge_done);
    es_reset_assert();
    fell_time = $realtime;
    #(RESET_NS);
    if (mode_b)
      @(edge_done);
    es_reset_release();
    wait_ready();
  endtask

  // commands cut off by es_rst_n with IRQ_EN clear and set, then an underflow alarm
  task automatic irq_abort_case();
    int trib;
    realtime fell_time;
    realtime written_time;

    stop_traffic();
    clear_all_alarms();
    trib = pick_trib();
    reg_write(ADDR_CTRL, {31'd0, mode_b});
    command(OP_STATUS, trib);
    reg_expect(ADDR_STATUS, 0, 32'h30);
    irq_rises = 0;
    irq_falls = 0;
    irq_track = 1;

    // IRQ_EN clear, then set and cleared again while ABORTED holds
    cut_command(trib, fell_time);
    reg_expect(ADDR_STATUS, 32'h20, 32'h30);
    repeat (4) @(posedge pclk);
    if (irq_rises != 0)
      fail("irq rose after a command cut off by es_rst_n with IRQ_EN clear");
    reg_write(ADDR_CTRL, {30'd0, 1'b1, mode_b});
    repeat (3) @(posedge pclk);
    if (irq !== 1'b1)
      fail($sformatf("irq %b with IRQ_EN set while ABORTED is set", irq));
    reg_write(ADDR_CTRL, {31'd0, mode_b});
    repeat (3) @(posedge pclk);
    if (irq !== 1'b0)
      fail($sformatf("irq %b after IRQ_EN was cleared with ABORTED set", irq));
    command(OP_STATUS, trib);
    reg_expect(ADDR_STATUS, 0, 32'h30);

    // IRQ_EN set: irq rises within the reset and holds until the next CMD write
    reg_write(ADDR_CTRL, {30'd0, 1'b1, mode_b});
    repeat (3) @(posedge pclk);
    if (irq !== 1'b0)
      fail($sformatf("irq %b with IRQ_EN set before the cut, no alarm and ABORTED clear", irq));
    irq_rises = 0;
    irq_falls = 0;
    cut_command(trib, fell_time);
    if (irq_rises != 1)
      fail($sformatf("irq rose %0d times after the cut with IRQ_EN set, expected once", irq_rises));
    else if (irq_rose_time > fell_time + 3.0 * PCLK_NS)
      fail($sformatf("irq rose %0.1f ns after es_rst_n cut the command", irq_rose_time - fell_time));
    reg_expect(ADDR_STATUS, 32'h20, 32'h30);
    repeat (20) @(posedge pclk);
    if (irq !== 1'b1 || irq_falls != 0)
      fail($sformatf("irq %b and %0d falls before the next command, ABORTED still set", irq, irq_falls));
    check_alarm_summary();
    command(OP_STATUS, trib);
    written_time = command_written_at;
    repeat (3) @(posedge pclk);
    if (irq_falls != 1)
      fail($sformatf("irq fell %0d times at the next command, expected once", irq_falls));
    else if (irq_fell_time < written_time || irq_fell_time > written_time + 2.0 * PCLK_NS)
      fail($sformatf("irq fell %0.1f ns after the next CMD write", irq_fell_time - written_time));
    else
      $display("irq rose %0.1f ns after es_rst_n cut a command and fell %0.1f ns after the next CMD write",
               irq_rose_time - fell_time, irq_fell_time - written_time);
    reg_expect(ADDR_STATUS, 0, 32'h30);

    // an underflow alarm raises irq with IRQ_EN set, and it holds through a command until the CLEAR
    command(OP_ENABLE, trib, 2);
    irq_rises = 0;
    irq_falls = 0;
    put(-1, trib);
    settle();
    expect_status(trib, 0, 0, 1, 0, 1);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1 || irq_rises != 1)
      fail($sformatf("irq %b after an underflow alarm with IRQ_EN set", irq));
    check_alarm_summary();
    command(OP_CLEAR, trib);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0 || irq_falls != 1)
      fail($sformatf("irq %b after the CLEAR of the only alarm", irq));

    // and none with IRQ_EN clear
    reg_write(ADDR_CTRL, {31'd0, mode_b});
    put(-1, trib);
    settle();
    repeat (6) @(posedge pclk);
    if (irq_rises != 1)
      fail("irq rose for an underflow alarm with IRQ_EN clear");
    check_alarm_summary();
    irq_track = 0;
    clear_all_alarms();
    command(OP_DISABLE, trib);
    trib_used[trib] = 0;
  endtask

  task automatic test_irq_abort();
    background_setup(8, 32, 64);
    calendar_on = 1;
    cycles(300);
    irq_abort_case();
    provision_background(32, 64);
    calendar_on = 1;
    cycles(200);
    drain_background();
    check_counters();
    check_alarm_summary();
  endtask

  task automatic test_reset_es();
    int held;
    background_setup(8, 32, 64);
    held = pick_trib();
    command(OP_ENABLE, held, 8);
    calendar_on = 1;
    cycles(300);
    es_reset_case(held, 0);

    provision_background(32, 64);
    command(OP_ENABLE, held, 8);
    calendar_on = 1;
    cycles(200);
    es_reset_with_accesses();
    irq_abort_case();

    provision_background(32, 64);
    command(OP_ENABLE, held, 8);
    switch_clock(1);
    calendar_on = 1;
    cycles(300);
    es_reset_case(held, 1);

    provision_background(32, 64);
    command(OP_ENABLE, held, 8);
    calendar_on = 1;
    cycles(300);
    drain_background();
    census();
    check_counters();
  endtask

  task automatic presetn_case(int alarmed, int cut, int next);
    logic [31:0] ctrl;
    logic [31:0] status;
    bit err;
    drain(one(alarmed));
    calendar_on = 1;
    put(-1, alarmed);
    quiet();
    reg_write(ADDR_CTRL, {30'd0, 1'b1, mode_b});
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1)
      fail("irq not set before presetn");

    // a command in flight when presetn falls, sent as a pass starts to allocate pages, and
    // accesses during the reset that must be ignored
    reg_write(ADDR_CMD_ARG, 3);
    arg_written = 3;
    while (write_slot % calendar_writes.size() > 2 || !model.starts_page(calendar_writes[calendar_writes.size() / 2]))
      @(edge_done);
    command_start(OP_ENABLE, cut, 3, err);
    if (err)
      fail("ENABLE refused");
    @(posedge pclk);
    #1;
    presetn = 0;
    apb_checking = 0;
    model.command_cut();
    apb_free_at = $realtime;
    access(1, ADDR_CTRL, {30'd0, 1'b1, !mode_b}, ctrl, err);
    access(1, ADDR_CMD, {20'd0, 4'(OP_DISABLE), 8'(background[0])}, ctrl, err);
    #(RESET_NS - 40.0 - 1.0);
    if (irq !== 1'b0)
      fail("irq set during presetn");
    presetn_release();
    apb_checking = 1;
    arg_written = 0;

    // another command at once, while the cut one may still wait for its turn. It must be
    // executed by itself, and the cut one is then sent again.
    reg_write(ADDR_CMD_ARG, 3);
    arg_written = 3;
    command_start(OP_ENABLE, next, 3, err);
    if (err) begin
      model.command_cut();
      reg_read(ADDR_STATUS, status);
      $display("CMD refused right after presetn, STATUS %h", status);
      if (!status[BIT_BUSY])
        fail("CMD refused after presetn with BUSY clear");
      wait_not_busy(status, 0);
      command(OP_ENABLE, next, 3);
    end else begin
      logic [31:0] result;
      command_finish(result);
    end
    put(next, -1);
    put(-1, next);
    quiet();
    command(OP_ENABLE, cut, 3);
    reg_read(ADDR_CTRL, ctrl);
    if (ctrl !== {31'd0, mode_b})
      fail($sformatf("CTRL %h after presetn", ctrl));
    reg_read(ADDR_STATUS, status);
    if (status[BIT_CLK_ACTIVE] !== mode_b || !status[BIT_SWITCH_DONE] || status[BIT_ABORTED])
      fail($sformatf("STATUS %h after presetn", status));
    if (irq !== 1'b0)
      fail("irq set after presetn");
    put(cut, -1);
    put(-1, cut);
    quiet();
    check_counters();
    check_alarm_summary();
  endtask

  // tributaries written in turn and read one pass later: every other pass allocates a page at
  // every write, which keeps a command waiting for the write contexts
  task automatic pass_traffic(int count);
    background = {};
    background_shares = {};
    repeat (count) background.push_back(pick_trib());
    foreach (background[i]) begin
      background_shares.push_back(1);
      command(OP_ENABLE, background[i], 1);
    end
    calendar_writes = background;
    calendar_reads = {};
    foreach (background[i])
      calendar_reads.push_back(background[(i + 1) % count]);
    write_slot = 0;
    read_slot = 0;
    read_lag = count - 1;
  endtask

  task automatic test_reset_p();
    int alarmed;
    int cut[4];
    pass_traffic(200);
    alarmed = pick_trib();
    foreach (cut[i])
      cut[i] = pick_trib();
    command(OP_ENABLE, alarmed, 4);
    calendar_on = 1;
    cycles(300);
    presetn_case(alarmed, cut[0], cut[2]);
    cycles(200);
    switch_clock(1);
    cycles(300);
    presetn_case(alarmed, cut[1], cut[3]);
    cycles(200);
    switch_clock(0);
    cycles(200);
    drain_background();
    foreach (cut[i])
      drain(one(cut[i]));
    census();
    check_counters();
  endtask

  // both resets together from a state reached by random traffic, with a command or a clock switch in flight
  task automatic test_reset_both();
    int offsets[6];
    logic [31:0] status;
    longint released;
    bit err;
    offsets = '{0, 7, 13, 22, 31, 44};
    for (int round = 0; round < 6; round++) begin
      for (int t = 0; t < TRIBS; t++)
        trib_used[t] = 0;
      background_setup(6, 24, 48);
      calendar_on = 1;
      cycles(100 + below(300));
      if (round % 2 == 1)
        switch_clock(1);
      stop_traffic();
      if (round == 1 || round == 3) begin
        reg_write(ADDR_CTRL, 32'h0);
      end else begin
        command_start(OP_ENABLE, pick_trib(), 5, err, 0);
      end
      #(real'(offsets[round]));
      @(edge_done);
      es_reset_assert();
      presetn = 0;
      apb_checking = 0;
      mode_b = 0;
      arg_written = 0;
      #(RESET_NS);
      power_on_release(released);
      reg_read(ADDR_CTRL, status);
      if (status !== 0)
        fail($sformatf("CTRL %h after power-on", status));
      write_slot = 0;
      read_slot = 0;
      calendar_on = 1;
      first_accesses(released, background[0]);
      calendar_on = 0;
      settle();
      wait_ready();
      reg_read(ADDR_STATUS, status);
      if (status[5:0] !== 6'b000110)
        fail($sformatf("STATUS %h after power-on", status));
      reg_expect(ADDR_CMD_ARG, 0);
      reg_expect(ADDR_CMD, 0);
      reg_expect(ADDR_RESULT, 0);
      check_counters();
      if (irq !== 1'b0)
        fail("irq set after power-on");
      clear_all_alarms();
    end
  endtask

  task automatic test_clock_switch();
    int held[$];
    background_setup(12, 48, 96);
    repeat (8) held.push_back(pick_trib());
    foreach (held[i])
      command(OP_ENABLE, held[i], 8);
    calendar_on = 1;
    cycles(300);
    foreach (held[i])
      repeat (5) put(held[i], -1);
    quiet();

    switch_clock(1);
    cycles(200);
    window_start();
    cycles(2000);
    window_stop();
    foreach (held[i]) begin
      put(-1, held[i]);
      put(-1, held[i]);
      repeat (3) put(held[i], -1);
    end
    quiet();

    for (int round = 0; round < 3; round++) begin
      repeat (below(10)) @(posedge pclk);
      cycles(below(7));
      switch_clock(0);
      cycles(300);
      foreach (held[i])
        put(held[i], held[i]);
      quiet();
      repeat (below(10)) @(posedge pclk);
      cycles(below(7));
      switch_clock(1);
      cycles(300);
    end
    switch_clock(0);
    drain_background();
    drain(held);
    check_counters();
    check_alarm_summary();
  endtask

  // neighbour run

  localparam int MUX_STORE = 0;
  localparam int MUX_DEMAPPER = 1;
  localparam int MUX_MAPPER = 2;
  localparam int MAPPER_LATENCY = READ_LATENCY + 2;
  localparam int NEIGHBOUR_HOLD = 6;

  int unsigned neighbour_rng = 32'h6a09_e667;

  function automatic int neighbour_below(int n);
    neighbour_rng = neighbour_rng ^ (neighbour_rng << 13);
    neighbour_rng = neighbour_rng ^ (neighbour_rng >> 17);
    neighbour_rng = neighbour_rng ^ (neighbour_rng << 5);
    return int'(neighbour_rng % n);
  endfunction

  // edges of each mux around its last handover
  realtime sys_rise_at = -1.0;
  realtime otl_rise_at = -1.0;
  int mux_source[3] = '{-1, -1, -1};
  realtime mux_edge_at[3] = '{-1.0, -1.0, -1.0};
  realtime old_last_at[3];
  realtime new_first_at[3];
  int handovers[3] = '{0, 0, 0};

  always @(posedge clk_sys)
    sys_rise_at = $realtime;

  always @(posedge clk_otl)
    otl_rise_at = $realtime;

  // the rise times change in the time step of the mux output, so they are read 1 ps later
  task automatic watch_mux(int which);
    realtime at;
    int source;
    at = $realtime;
    #0.001;
    if (sys_rise_at == at && otl_rise_at == at)
      source = mux_source[which];
    else if (sys_rise_at == at)
      source = 0;
    else if (otl_rise_at == at)
      source = 1;
    else
      source = 2;
    if (mux_source[which] >= 0 && source != mux_source[which]) begin
      old_last_at[which] = mux_edge_at[which];
      new_first_at[which] = at;
      handovers[which]++;
    end
    mux_source[which] = source;
    mux_edge_at[which] = at;
  endtask

  initial forever begin
    @(posedge clk_store_copy);
    watch_mux(MUX_STORE);
  end

  initial forever begin
    @(posedge clk_demapper);
    watch_mux(MUX_DEMAPPER);
  end

  initial forever begin
    @(posedge clk_mapper);
    watch_mux(MUX_MAPPER);
  end

  function automatic bit mux_done(logic sys_on, logic otl_on, logic sel);
    return sys_on !== otl_on && otl_on === sel;
  endfunction

  // The mapper takes the read port as it stood just before its edge, because a change at the same
  // time comes from a store edge that its register does not see.
  logic [265:0] port_now = '0;
  logic [265:0] port_before = '0;
  realtime port_changed_at = -1.0;

  always @(rd_valid or rd_underflow or rd_trib or rd_data) begin
    if ($realtime != port_changed_at)
      port_before = port_now;
    port_now = {rd_valid, rd_underflow, rd_trib, rd_data};
    port_changed_at = $realtime;
  end

  // demapper stand-in
  int neighbour_tribs[$];
  bit demapper_on = 0;
  int demapper_slot = 0;

  task automatic demapper();
    int trib;
    forever begin
      @(posedge clk_demapper);
      #(SETTLE_NS);
      trib = -1;
      if (demapper_on && neighbour_below(8) != 0) begin
        trib = neighbour_tribs[demapper_slot % neighbour_tribs.size()];
        demapper_slot++;
      end
      if (trib >= 0) begin
        bus_seq = next_seq[trib];
        next_seq[trib]++;
        wr_valid = 1;
        wr_trib = 8'(trib);
        wr_data = beat_data(trib, bus_seq, model.generation);
      end else begin
        wr_valid = 0;
        wr_trib = 8'(neighbour_below(256));
        wr_data = {8{neighbour_rng}};
      end
    end
  endtask

  // mapper stand-in, asking for a tributary only while it holds more than mapper_hold beats
  typedef struct {
    int trib;
    longint at;
  } request_t;

  bit mapper_on = 0;
  int mapper_hold = NEIGHBOUR_HOLD;
  int mapper_slot = 0;
  longint mapper_edges = 0;
  int asked[TRIBS];
  int returned[TRIBS];
  request_t waiting[$];
  longint mapper_beats = 0;

  task automatic beat_error(string message);
    fail(message);
    $error("%s", message);
  endtask

  task automatic mapper_take(logic [265:0] seen);
    request_t head;
    int trib;
    int expect_seq;
    int found;
    bit valid;
    bit under;
    logic [255:0] data;
    valid = seen[265];
    under = seen[264];
    trib = int'(seen[263:256]);
    data = seen[255:0];
    while (waiting.size() != 0 && mapper_edges - waiting[0].at > MAPPER_LATENCY) begin
      head = waiting.pop_front();
      beat_error($sformatf("lost beat %0d of tributary %0d: the mapper saw no response to its request",
                           returned[head.trib], head.trib));
      returned[head.trib]++;
    end
    if (valid !== 1'b1 && under !== 1'b1)
      return;
    if (waiting.size() == 0 || mapper_edges - waiting[0].at != MAPPER_LATENCY) begin
      fail($sformatf("response for tributary %0d at the mapper with no request of its own %0d cycles before",
                     trib, MAPPER_LATENCY));
    end else begin
      head = waiting.pop_front();
      if (head.trib != trib)
        fail($sformatf("mapper asked for tributary %0d and got a response for %0d", head.trib, trib));
    end
    expect_seq = returned[trib];
    if (under === 1'b1) begin
      beat_error($sformatf("lost beat %0d of tributary %0d: underflow at the mapper", expect_seq, trib));
      return;
    end
    if (data === beat_data(trib, expect_seq, model.generation)) begin
      returned[trib]++;
      mapper_beats++;
      return;
    end
    found = -1;
    for (int s = expect_seq - 64; s <= expect_seq + 64 && found < 0; s++)
      if (s >= 0 && data === beat_data(trib, s, model.generation))
        found = s;
    if (found < 0)
      fail($sformatf("tributary %0d at the mapper: %s", trib, identify(8'(trib), data, expect_seq, model.generation)));
    else if (found < expect_seq)
      beat_error($sformatf("repeated beat %0d of tributary %0d at the mapper, expected beat %0d", found, trib, expect_seq));
    else begin
      beat_error($sformatf("lost beat %0d of tributary %0d: the mapper got beat %0d next", expect_seq, trib, found));
      returned[trib] = found + 1;
    end
  endtask

  task automatic mapper();
    realtime at;
    request_t entry;
    int trib;
    int candidate;
    forever begin
      @(posedge clk_mapper);
      at = $realtime;
      #(SETTLE_NS);
      mapper_edges++;
      if (checking)
        mapper_take((port_changed_at >= at) ? port_before : port_now);
      trib = -1;
      if (mapper_on)
        for (int k = 0; k < neighbour_tribs.size() && trib < 0; k++) begin
          candidate = neighbour_tribs[(mapper_slot + k) % neighbour_tribs.size()];
          if (next_seq[candidate] - asked[candidate] > mapper_hold) begin
            trib = candidate;
            mapper_slot += k + 1;
          end
        end
      if (trib >= 0) begin
        asked[trib]++;
        entry.trib = trib;
        entry.at = mapper_edges;
        waiting.push_back(entry);
        rq_valid = 1;
        rq_trib = 8'(trib);
      end else begin
        rq_valid = 0;
        rq_trib = 8'(neighbour_below(256));
      end
    end
  endtask

  function automatic int beats_held();
    int sum;
    sum = 0;
    foreach (neighbour_tribs[i])
      sum += next_seq[neighbour_tribs[i]] - returned[neighbour_tribs[i]];
    return sum;
  endfunction

  // handover offsets from the store's, in cycles
  int switches = 0;
  real lead_seen = 0.0;
  real lag_seen = 0.0;

  task automatic report_handover(int which, string name, bit to_b, bit leads);
    real old_ns;
    real new_ns;
    real last_offset;
    real first_offset;
    old_ns = to_b ? period_ns : OTL_HIGH_NS + OTL_LOW_NS;
    new_ns = to_b ? OTL_HIGH_NS + OTL_LOW_NS : period_ns;
    last_offset = (old_last_at[which] - old_last_at[MUX_STORE]) / old_ns;
    first_offset = (new_first_at[which] - new_first_at[MUX_STORE]) / new_ns;
    $display("  %s mux: last %s edge %0.2f cycles, first %s edge %0.2f cycles from the store's (%0s)", name,
             to_b ? "clk_sys" : "clk_otl", last_offset, to_b ? "clk_otl" : "clk_sys", first_offset,
             leads ? "select one cycle early" : "select one cycle late");
    if (leads && (last_offset < -1.001 || last_offset > 0.001))
      fail($sformatf("%s mux left the old clock %0.2f cycles from the store's, expected within one cycle before it", name, last_offset));
    if (!leads && (last_offset > 1.001 || last_offset < -0.001))
      fail($sformatf("%s mux left the old clock %0.2f cycles from the store's, expected within one cycle after it", name, last_offset));
    if (leads && -last_offset > lead_seen)
      lead_seen = -last_offset;
    if (!leads && last_offset > lag_seen)
      lag_seen = last_offset;
  endtask

  // switch procedure, neighbours' selects a cycle before and after the store's
  task automatic neighbour_switch(bit to_b, bit demapper_leads, bit through);
    logic [31:0] ctrl;
    logic [31:0] status;
    realtime select_at;
    real old_ns;
    int earlier_handovers[3];
    int polls;
    int guard;
    old_ns = to_b ? period_ns : OTL_HIGH_NS + OTL_LOW_NS;
    if (!through) begin
      demapper_on = 0;
      mapper_on = 0;
      repeat (7) @(posedge clk_mapper);
      guard = 0;
      while (waiting.size() != 0 && guard < 4 * MAPPER_LATENCY) begin
        @(posedge clk_mapper);
        guard++;
      end
      repeat (2) @(posedge clk_mapper);
    end
    foreach (earlier_handovers[i])
      earlier_handovers[i] = handovers[i];
    switches++;
    $display("switch %0d to %s at %0.3f ns, %s, %0d beats buffered", switches, to_b ? "clk_otl" : "clk_sys", $realtime,
             through ? "traffic running" : "traffic stopped", beats_held());

    reg_read(ADDR_CTRL, ctrl);
    reg_write(ADDR_CTRL, {ctrl[31:1], to_b});
    select_at = apb_sampled_at + 0.5 + PCLK_NS;
    fork
      begin
        #(select_at - old_ns - $realtime);
        if (demapper_leads)
          demapper_sel <= to_b;
        else
          mapper_sel <= to_b;
      end
      begin
        @(posedge pclk);
        store_copy_sel <= to_b;
      end
      begin
        #(select_at + old_ns - $realtime);
        if (demapper_leads)
          mapper_sel <= to_b;
        else
          demapper_sel <= to_b;
      end
    join

    // SWITCH_DONE of the store and of both neighbours
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[BIT_SWITCH_DONE] && status[BIT_CLK_ACTIVE] == to_b)
        break;
      polls++;
      if (polls > 100)
        abort($sformatf("clock switch to %s never done", to_b ? "clk_otl" : "clk_sys"));
    end
    if (!mux_done(store_copy_sys_on, store_copy_otl_on, store_copy_sel))
      fail("bench: the copy of the store's mux had not switched when STATUS.SWITCH_DONE read 1");
    guard = 0;
    while (!mux_done(demapper_sys_on, demapper_otl_on, demapper_sel) || !mux_done(mapper_sys_on, mapper_otl_on, mapper_sel)) begin
      @(posedge pclk);
      guard++;
      if (guard > 100)
        abort("a neighbour's clock switch never done");
    end
    mode_b = to_b;
    foreach (earlier_handovers[i])
      if (handovers[i] != earlier_handovers[i] + 1)
        fail($sformatf("bench: mux %0d handed over %0d times in one switch", i, handovers[i] - earlier_handovers[i]));
    $display("  store mux: last %s edge at %0.3f ns, first %s edge at %0.3f ns", to_b ? "clk_sys" : "clk_otl",
             old_last_at[MUX_STORE], to_b ? "clk_otl" : "clk_sys", new_first_at[MUX_STORE]);
    report_handover(MUX_DEMAPPER, "demapper", to_b, demapper_leads);
    report_handover(MUX_MAPPER, "mapper", to_b, !demapper_leads);
    demapper_on = 1;
    mapper_on = 1;
  endtask

  task automatic test_neighbour_switch();
    bit through;
    int guard;
    int written;
    bit left;
    through = $test$plusargs("traffic_through_switch");
    repeat (8) neighbour_tribs.push_back(pick_trib());
    foreach (neighbour_tribs[i])
      command(OP_ENABLE, neighbour_tribs[i], 16);
    demapper_on = 1;
    mapper_on = 1;
    cycles(400);
    for (int round = 0; round < 4; round++) begin
      neighbour_switch(!mode_b, round < 2, through);
      cycles(300 + below(100));
    end

    // every beat read back
    demapper_on = 0;
    mapper_hold = 0;
    guard = 0;
    do begin
      @(posedge clk_mapper);
      guard++;
      left = waiting.size() != 0;
      foreach (neighbour_tribs[i])
        if (asked[neighbour_tribs[i]] != next_seq[neighbour_tribs[i]])
          left = 1;
    end while (left && guard < 2000);
    if (left)
      fail("mapper requests still outstanding after the drain");
    mapper_on = 0;
    repeat (MAPPER_LATENCY + 2) @(posedge clk_mapper);
    written = 0;
    foreach (neighbour_tribs[i]) begin
      written += next_seq[neighbour_tribs[i]];
      if (returned[neighbour_tribs[i]] != next_seq[neighbour_tribs[i]])
        beat_error($sformatf("lost beats of tributary %0d: %0d written by the demapper, %0d read back by the mapper",
                             neighbour_tribs[i], next_seq[neighbour_tribs[i]], returned[neighbour_tribs[i]]));
    end
    $display("%0d beats written by the demapper, %0d read back intact by the mapper, over %0d switches", written,
             mapper_beats, switches);
    if (lead_seen < 0.999 || lag_seen < 0.999)
      fail($sformatf("bench: the neighbours led by at most %0.2f and lagged by at most %0.2f cycles, not a whole cycle",
                     lead_seen, lag_seen));
    settle();
    check_counters();
    check_alarm_summary();
  endtask

  // test mode, scan_clk for clk_es and APB
  task automatic test_scan_clock();
    int held[$];
    reg_expect(ADDR_STATUS, 32'h6, 32'h7);
    background_setup(12, 48, 96);
    repeat (4) held.push_back(pick_trib());
    foreach (held[i])
      command(OP_ENABLE, held[i], 8);
    calendar_on = 1;
    cycles(300);
    foreach (held[i])
      repeat (5) put(held[i], -1);
    quiet();
    command(OP_STATUS, held[0]);
    foreach (held[i])
      put(-1, held[i]);
    quiet();
    cycles(300);
    drain_background();
    drain(held);
    census();
    check_counters();
    put(-1, held[0]);
    settle();
    reg_write(ADDR_CTRL, 32'h2);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1)
      fail("irq not set with IRQ_EN and an alarm in test mode");
    clear_all_alarms();
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq still set in test mode after every alarm was cleared");
    check_alarm_summary();
    reg_write(ADDR_CTRL, 0);
  endtask

  initial begin
    model = new();
    foreach (next_seq[t]) begin
      next_seq[t] = 0;
      asked[t] = 0;
      returned[t] = 0;
      last_outcome[t] = OUT_IGNORED;
      trib_used[t] = 0;
      underflows_seen[t] = 0;
    end
    foreach (outcome_count[i])
      outcome_count[i] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("trace_from=%d", trace_first) && $value$plusargs("trace_to=%d", trace_last))
      $display("tracing edges %0d to %0d", trace_first, trace_last);
    rng = mix32(32'(seed) ^ 32'h2545_f491) | 1;
    data_salt = mix32(32'(seed) + 32'h1234_5678);
    neighbour_run = test_name == "neighbour_switch";
    scan_clocks = test_name == "test_mode";
    test_mode = scan_clocks;
    scan_en = 0;
    fork
      engine();
      apb_monitor();
      apb_server();
    join_none
    if (neighbour_run)
      fork
        demapper();
        mapper();
      join_none
    power_on();
    case (test_name)
      "workload": test_workload();
      "odu4": test_odu4();
      "overflow": test_overflow();
      "underflow_deprov": test_underflow_deprov();
      "deprovision": test_deprovision();
      "provision": test_provision();
      "restart": test_restart();
      "reset_es": test_reset_es();
      "irq_abort": test_irq_abort();
      "reset_p": test_reset_p();
      "reset_both": test_reset_both();
      "clock_switch": test_clock_switch();
      "neighbour_switch": test_neighbour_switch();
      "test_mode": test_scan_clock();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    abort("watchdog: the run did not finish");
  end

endmodule
