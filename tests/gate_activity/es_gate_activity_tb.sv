package es_gate_activity_pkg;

  localparam int PHASES = 9;
  localparam int RESET = 0;
  localparam int PROVISION = 1;
  localparam int SETTLE = 2;
  localparam int IDLE_PROVISIONED = 3;
  localparam int SELECTIVE = 4;
  localparam int DRAIN = 5;
  localparam int IDLE_LOADED = 6;
  localparam int COMMANDS = 7;
  localparam int DONE = 8;

  int phase = RESET;
  longint cycle = 0;
  string paths[$];
  int unsigned edges[$][PHASES];
  longint first_cycle[$][PHASES];
  real first_ns[$][PHASES];

  function automatic int enrol(string path);
    int unsigned none[PHASES] = '{default: 0};
    longint never[PHASES] = '{default: -1};
    real no_time[PHASES] = '{default: -1.0};
    paths.push_back(path);
    edges.push_back(none);
    first_cycle.push_back(never);
    first_ns.push_back(no_time);
    return paths.size() - 1;
  endfunction

  function automatic void note(int id, real now);
    if (edges[id][phase] == 0) begin
      first_cycle[id][phase] = cycle;
      first_ns[id][phase] = now;
    end
    edges[id][phase]++;
  endfunction

endpackage

// bound into every es_clock_gate, so that a gate added or renamed in the RTL is seen
module es_gate_probe (
  input logic gclk
);

  timeunit 1ns;
  timeprecision 1ps;

  int id = -1;

  initial id = es_gate_activity_pkg::enrol($sformatf("%m"));

  always @(posedge gclk)
    if (id >= 0)
      es_gate_activity_pkg::note(id, $realtime);

endmodule

module es_gate_activity_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import es_gate_activity_pkg::*;

  localparam real SYS_HALF_NS = 0.5;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_NS = 50.0;
  localparam int SETTLE_CYCLES = 60;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int TRIBS = 256;
  localparam int ALARM_GROUPS = 32;
  localparam int PAIRS = 4;
  localparam int WQ_DEPTH = 4;
  localparam int REGISTER_GATES = TRIBS + ALARM_GROUPS + PAIRS + PAIRS * WQ_DEPTH;
  localparam int ACTIVE_TRIBS = 128;
  localparam int BUSY_TRIBS = 32;
  localparam int OVERFLOW_TRIB = 40;
  localparam int UNDERFLOW_TRIB = 50;
  localparam int COMMAND_TRIB = 200;
  localparam int OP_ENABLE = 1;
  localparam int OP_DISABLE = 2;
  localparam int OP_QUOTA = 3;
  localparam int OP_STATUS = 4;
  localparam int OP_CLEAR = 5;
  localparam int OP_COUNTER = 6;
  localparam int OP_CLEAR_COUNTERS = 7;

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

  bind es_clock_gate es_gate_probe u_activity (.gclk(gclk));

  // clocks, off the reset edges; clk_otl stays low in func_a
  initial begin
    #0.2;
    forever #(SYS_HALF_NS) clk_sys = ~clk_sys;
  end

  initial begin
    #0.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // The cycle count moves on the falling edge, so a gate edge never races it.
  always @(negedge clk_sys)
    cycle++;

  int errors = 0;
  bit alarms_raised = 0;
  int queue_full_drops = -1;
  int overflow_drops = -1;
  int unsigned rng = 32'h5a17_c3e9;
  string phase_names[PHASES] = '{"reset", "provisioning", "settle", "idle after provisioning", "selective",
                                 "drain", "idle after traffic", "commands", "end"};
  longint phase_start[PHASES];
  longint phase_end[PHASES];

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  task automatic enter(int next);
    phase_end[phase] = cycle;
    phase = next;
    phase_start[next] = cycle;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_sys);
    #0.1;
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
      fail($sformatf("pslverr at address %h", addr));
    #1;
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  task automatic command(input int op, input int trib, input int quota, output logic [31:0] result);
    logic [31:0] value;
    apb(1, 12'h008, 32'(quota), value);
    apb(1, 12'h00c, {20'd0, 4'(op), 8'(trib)}, value);
    do
      apb(0, 12'h004, 0, value);
    while (value[3]);
    apb(0, 12'h010, 0, result);
  endtask

  // data ports, driven 100 ps after the clk_sys edge
  bit touched[TRIBS];
  bit enabled[TRIBS];

  task automatic drive(int write_trib, int read_trib);
    wr_valid = write_trib >= 0;
    wr_trib = write_trib >= 0 ? 8'(write_trib) : 8'd0;
    wr_data = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
    rq_valid = read_trib >= 0;
    rq_trib = read_trib >= 0 ? 8'(read_trib) : 8'd0;
    if (write_trib >= 0)
      touched[write_trib] = 1;
    if (read_trib >= 0)
      touched[read_trib] = 1;
    @(posedge clk_sys);
    #0.1;
    wr_valid = 0;
    rq_valid = 0;
  endtask

  // mostly the busy tributaries, a few beats and requests for disabled ones below 128
  function automatic int pick(int percent);
    int draw = rnd() % 100;
    if (draw >= percent)
      return -1;
    if (draw < 4)
      return 64 + rnd() % (ACTIVE_TRIBS - 64);
    return rnd() % BUSY_TRIBS;
  endfunction

  // gate map
  int table_gate[TRIBS];
  int alarm_gate[ALARM_GROUPS];
  int wdata_gate[PAIRS];
  int queue_gate[PAIRS][WQ_DEPTH];
  string gate_names[$];
  int register_gates[$];
  int watched = 0;

  task automatic claim(ref int slot, input int id, input string name);
    if (slot >= 0)
      fail($sformatf("gate count: gate %s is seen twice", name));
    else
      slot = id;
  endtask

  task automatic map_gates();
    string prefix = "es_gate_activity_tb.dut.";
    string suffix = ".u_activity";
    int clock_mux = 0;
    foreach (table_gate[t]) table_gate[t] = -1;
    foreach (alarm_gate[g]) alarm_gate[g] = -1;
    foreach (wdata_gate[p]) wdata_gate[p] = -1;
    foreach (queue_gate[p, i]) queue_gate[p][i] = -1;
    gate_names.delete();
    foreach (paths[id]) begin
      string path = paths[id];
      string name;
      bit known = 0;
      name = path;
      if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix)
        name = path.substr(prefix.len(), path.len() - 1);
      if (name.len() > suffix.len() && name.substr(name.len() - suffix.len(), name.len() - 1) == suffix)
        name = name.substr(0, name.len() - suffix.len() - 1);
      gate_names.push_back(name);
      if (name == "u_clk.u_sys_gate" || name == "u_clk.u_otl_gate") begin
        clock_mux++;
        continue;
      end
      for (int t = 0; t < TRIBS && !known; t++)
        if (name == $sformatf("u_trib.g_entry[%0d].u_gate", t)) begin
          known = 1;
          claim(table_gate[t], id, name);
        end
      for (int g = 0; g < ALARM_GROUPS && !known; g++)
        if (name == $sformatf("u_alarm.g_group[%0d].u_gate", g)) begin
          known = 1;
          claim(alarm_gate[g], id, name);
        end
      for (int p = 0; p < PAIRS && !known; p++) begin
        if (name == $sformatf("u_sched.g_wdata[%0d].u_gate", p)) begin
          known = 1;
          claim(wdata_gate[p], id, name);
        end
        for (int i = 0; i < WQ_DEPTH && !known; i++)
          if (name == $sformatf("g_pair[%0d].u_wq.g_entry[%0d].u_gate", p, i)) begin
            known = 1;
            claim(queue_gate[p][i], id, name);
          end
      end
      if (known) begin
        watched++;
        register_gates.push_back(id);
      end else
        fail($sformatf("gate count: unknown clock gate %s", name));
    end
    foreach (table_gate[t])
      if (table_gate[t] < 0)
        fail($sformatf("gate count: no gate u_trib.g_entry[%0d].u_gate", t));
    foreach (alarm_gate[g])
      if (alarm_gate[g] < 0)
        fail($sformatf("gate count: no gate u_alarm.g_group[%0d].u_gate", g));
    foreach (wdata_gate[p])
      if (wdata_gate[p] < 0)
        fail($sformatf("gate count: no gate u_sched.g_wdata[%0d].u_gate", p));
    foreach (queue_gate[p, i])
      if (queue_gate[p][i] < 0)
        fail($sformatf("gate count: no gate g_pair[%0d].u_wq.g_entry[%0d].u_gate", p, i));
    $display("gates watched: %0d (%0d table entries, %0d alarm groups, %0d bank write data, %0d write-queue entries), want %0d",
             watched, TRIBS, ALARM_GROUPS, PAIRS, PAIRS * WQ_DEPTH, REGISTER_GATES);
    $display("clock-mux gates excluded: %0d", clock_mux);
    if (watched != REGISTER_GATES)
      fail($sformatf("gate count: %0d register gates watched, want %0d", watched, REGISTER_GATES));
  endtask

  // judgement
  function automatic int unsigned count(int id, int in_phase);
    return id < 0 ? 0 : edges[id][in_phase];
  endfunction

  task automatic quiet(int id, int in_phase, string check, string why);
    if (id >= 0 && edges[id][in_phase] != 0)
      fail($sformatf("%s: %s%s passed %0d edges in %0d cycles, the first at clk_sys cycle %0d (%.1f ns)", check,
                     gate_names[id], why, edges[id][in_phase], phase_end[in_phase] - phase_start[in_phase],
                     first_cycle[id][in_phase], first_ns[id][in_phase]));
  endtask

  task automatic judge_idle(int in_phase);
    int open = 0;
    foreach (register_gates[n]) begin
      if (edges[register_gates[n]][in_phase] != 0)
        open++;
      quiet(register_gates[n], in_phase, phase_names[in_phase], "");
    end
    $display("%s: clk_sys cycles %0d to %0d, %0d of %0d gates passed an edge", phase_names[in_phase],
             phase_start[in_phase], phase_end[in_phase], open, watched);
    if (phase_end[in_phase] - phase_start[in_phase] < 200)
      fail($sformatf("%s: window of %0d cycles, want 200 or more", phase_names[in_phase],
                     phase_end[in_phase] - phase_start[in_phase]));
  endtask

  task automatic judge_selective();
    int tables_open = 0;
    int groups_open = 0;
    int unsigned pushes[PAIRS];

    for (int t = ACTIVE_TRIBS; t < TRIBS; t++)
      quiet(table_gate[t], SELECTIVE, "selective", $sformatf(" (tributary %0d, no traffic)", t));
    for (int g = ACTIVE_TRIBS / 8; g < ALARM_GROUPS; g++)
      quiet(alarm_gate[g], SELECTIVE, "selective", $sformatf(" (tributaries %0d to %0d, no traffic)", 8 * g, 8 * g + 7));

    // non-vacuity
    for (int t = 0; t < ACTIVE_TRIBS; t++) begin
      if (count(table_gate[t], SELECTIVE) != 0)
        tables_open++;
      if (touched[t] && enabled[t] && count(table_gate[t], SELECTIVE) == 0)
        fail($sformatf("selective: u_trib.g_entry[%0d].u_gate passed no edge, though enabled tributary %0d had traffic",
                       t, t));
    end
    for (int g = 0; g < ACTIVE_TRIBS / 8; g++)
      if (count(alarm_gate[g], SELECTIVE) != 0)
        groups_open++;
    if (tables_open == 0)
      fail("selective: no table-entry gate of tributaries 0 to 127 passed an edge");
    if (groups_open == 0)
      fail("selective: no alarm gate of groups 0 to 15 passed an edge");
    $display("selective: %0d queue-full drops, %0d overflow drops", queue_full_drops, overflow_drops);
    if (queue_full_drops <= 0)
      fail("selective: no queue-full drop, so no write queue was seen full");
    foreach (alarm_gate[g])
      if ((g == OVERFLOW_TRIB / 8 || g == UNDERFLOW_TRIB / 8) && count(alarm_gate[g], SELECTIVE) == 0)
        fail($sformatf("selective: u_alarm.g_group[%0d].u_gate passed no edge, though an alarm of it was set and cleared", g));
    for (int p = 0; p < PAIRS; p++) begin
      pushes[p] = 0;
      if (count(wdata_gate[p], SELECTIVE) == 0)
        fail($sformatf("selective: u_sched.g_wdata[%0d].u_gate passed no edge", p));
      for (int i = 0; i < WQ_DEPTH; i++) begin
        pushes[p] += count(queue_gate[p][i], SELECTIVE);
        if (count(queue_gate[p][i], SELECTIVE) == 0)
          fail($sformatf("selective: g_pair[%0d].u_wq.g_entry[%0d].u_gate passed no edge", p, i));
      end
    end
    $display("selective: clk_sys cycles %0d to %0d, %0d of 128 active table gates and %0d of 16 active alarm gates passed edges",
             phase_start[SELECTIVE], phase_end[SELECTIVE], tables_open, groups_open);
    $display("selective: write-queue entry edges by pair %0d %0d %0d %0d, bank write data edges %0d %0d %0d %0d",
             pushes[0], pushes[1], pushes[2], pushes[3], count(wdata_gate[0], SELECTIVE), count(wdata_gate[1], SELECTIVE),
             count(wdata_gate[2], SELECTIVE), count(wdata_gate[3], SELECTIVE));
  endtask

  task automatic judge_reset();
    int missing = 0;
    foreach (table_gate[t])
      if (table_gate[t] >= 0 && edges[table_gate[t]][RESET] == 0) begin
        missing++;
        fail($sformatf("reset: u_trib.g_entry[%0d].u_gate passed no edge in the reset", t));
      end
    foreach (alarm_gate[g])
      if (alarm_gate[g] >= 0 && edges[alarm_gate[g]][RESET] == 0) begin
        missing++;
        fail($sformatf("reset: u_alarm.g_group[%0d].u_gate passed no edge in the reset", g));
      end
    $display("reset: clk_sys cycles 0 to %0d, %0d of %0d table and alarm gates passed an edge", phase_end[RESET],
             TRIBS + ALARM_GROUPS - missing, TRIBS + ALARM_GROUPS);
  endtask

  // Every first beat finds all queues empty, so the pair choice goes round-robin and each
  // tributary keeps the pair of its first page. Tributaries 0, 4, 8 and so on then share
  // one pair, which ten reads of tributaries 0 and 4 hold for the second beats of six others.
  task automatic fill_queue();
    for (int round = 0; round < 5; round++)
      for (int t = 0; t < BUSY_TRIBS; t++)
        drive(t, -1);
    wait_cycles(10);
    for (int n = 0; n < 10; n++)
      drive(n >= 2 && n < 8 ? 8 + 4 * (n - 2) : -1, n < 5 ? 0 : 4);
    wait_cycles(10);
  endtask

  // alarms of the selective run, set by traffic and cleared by command
  task automatic alarm_commands();
    logic [31:0] result;
    wait (alarms_raised);
    wait_cycles(20);
    command(OP_CLEAR, OVERFLOW_TRIB, 0, result);
    if (!result[13])
      fail($sformatf("selective: tributary %0d shows no overflow alarm before its CLEAR", OVERFLOW_TRIB));
    command(OP_STATUS, OVERFLOW_TRIB, 0, result);
    if (result[13])
      fail($sformatf("selective: the overflow alarm of tributary %0d is still set after its CLEAR", OVERFLOW_TRIB));
    command(OP_CLEAR, UNDERFLOW_TRIB, 0, result);
    if (!result[14])
      fail($sformatf("selective: tributary %0d shows no underflow alarm before its CLEAR", UNDERFLOW_TRIB));
    command(OP_STATUS, UNDERFLOW_TRIB, 0, result);
    if (result[14])
      fail($sformatf("selective: the underflow alarm of tributary %0d is still set after its CLEAR", UNDERFLOW_TRIB));
    command(OP_CLEAR, 3, 0, result);
    command(OP_COUNTER, 1, 0, result);
    queue_full_drops = result[15:0];
    command(OP_COUNTER, 0, 0, result);
    overflow_drops = result[15:0];
  endtask

  // Only the ENABLE and DISABLE strobes load a table entry and only CLEAR loads an alarm
  // group, each for one edge, so the commands of this window open two gates for three edges.
  task automatic judge_commands();
    int entry = table_gate[COMMAND_TRIB];
    int group = alarm_gate[COMMAND_TRIB / 8];
    foreach (register_gates[n])
      if (register_gates[n] != entry && register_gates[n] != group)
        quiet(register_gates[n], COMMANDS, "commands", " (no command loads it)");
    if (count(entry, COMMANDS) != 2)
      fail($sformatf("commands: u_trib.g_entry[%0d].u_gate passed %0d edges for one ENABLE and one DISABLE, want 2",
                     COMMAND_TRIB, count(entry, COMMANDS)));
    if (count(group, COMMANDS) != 1)
      fail($sformatf("commands: u_alarm.g_group[%0d].u_gate passed %0d edges for one CLEAR, want 1",
                     COMMAND_TRIB / 8, count(group, COMMANDS)));
    $display("commands: clk_sys cycles %0d to %0d, table entry %0d passed %0d edges, alarm group %0d passed %0d",
             phase_start[COMMANDS], phase_end[COMMANDS], COMMAND_TRIB, count(entry, COMMANDS), COMMAND_TRIB / 8,
             count(group, COMMANDS));
  endtask

  initial begin
    logic [31:0] value;
    bit commands_done;

    // power-on reset
    #(RESET_NS);
    @(posedge pclk);
    #1;
    presetn = 1;
    #10;
    es_rst_n = 1;
    do
      apb(0, 12'h004, 0, value);
    while (!value[2] || value[3]);

    // tributaries 130 and 255 are enabled but see no traffic
    enter(PROVISION);
    for (int t = 0; t < BUSY_TRIBS; t++) begin
      command(OP_ENABLE, t, 12, value);
      enabled[t] = 1;
    end
    foreach (enabled[t])
      if (t == OVERFLOW_TRIB || t == UNDERFLOW_TRIB || t == 130 || t == 255) begin
        command(OP_ENABLE, t, t == OVERFLOW_TRIB ? 1 : 4, value);
        enabled[t] = 1;
      end

    enter(SETTLE);
    wait_cycles(SETTLE_CYCLES);
    enter(IDLE_PROVISIONED);
    wait_cycles(IDLE_CYCLES);

    // The third beat of a quota of one page overflows, and a request for an enabled, empty
    // tributary underflows. The rest is random traffic with commands running beside it.
    enter(SELECTIVE);
    foreach (touched[t])
      touched[t] = 0;
    commands_done = 0;
    fork
      begin
        alarm_commands();
        commands_done = 1;
      end
      begin
        fill_queue();
        drive(OVERFLOW_TRIB, UNDERFLOW_TRIB);
        drive(OVERFLOW_TRIB, -1);
        drive(OVERFLOW_TRIB, -1);
        alarms_raised = 1;
        for (int n = 0; n < TRAFFIC_CYCLES || !commands_done; n++)
          drive(pick(90), pick(85));
      end
    join

    enter(DRAIN);
    wait_cycles(SETTLE_CYCLES);
    enter(IDLE_LOADED);
    wait_cycles(IDLE_CYCLES);

    // every command once, with no traffic
    enter(COMMANDS);
    command(OP_STATUS, COMMAND_TRIB, 0, value);
    command(OP_QUOTA, COMMAND_TRIB, 3, value);
    command(OP_COUNTER, 2, 0, value);
    command(OP_CLEAR_COUNTERS, 0, 0, value);
    command(OP_ENABLE, COMMAND_TRIB, 2, value);
    command(OP_DISABLE, COMMAND_TRIB, 0, value);
    command(OP_CLEAR, COMMAND_TRIB, 0, value);
    wait_cycles(SETTLE_CYCLES);
    enter(DONE);

    map_gates();
    judge_reset();
    judge_idle(IDLE_PROVISIONED);
    judge_selective();
    judge_idle(IDLE_LOADED);
    judge_commands();
    if (errors == 0)
      $display("GATE ACTIVITY PASS: %0d register gates watched, idle, selective and command windows clean", watched);
    else
      $display("GATE ACTIVITY FAIL: %0d errors, %0d register gates watched", errors, watched);
    $finish;
  end

  initial begin
    #100_000;
    $display("GATE ACTIVITY FAIL: no end");
    $finish;
  end

endmodule
