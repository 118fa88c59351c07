module es_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SYS_HALF_NS = 0.5;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int SYS_CYCLES = 500;

  // Both pins are held low together for reset_ns from the start, whose state is unknown: 50 ns,
  // the minimum power-on of the Eutin-ES specification, section Resets, unless +reset_ns=N sets
  // another length.
  int reset_ns = 50;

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

  // Both clocks start off the reset edges, so that no sample falls on the
  // release. clk_otl stays low, because power-on needs only clk_sys and pclk.
  initial begin
    #0.2;
    forever #(SYS_HALF_NS) clk_sys = ~clk_sys;
  end

  initial begin
    #0.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  string names [9] = '{"rd_valid", "rd_underflow", "rd_trib", "rd_data", "pready", "pslverr", "irq",
                       "prdata", "scan_out"};
  int widths [9] = '{1, 1, 8, 256, 1, 1, 1, 32, 8};
  int unknown [9];
  logic [255:0] unknown_value [9];
  real first_unknown [9];
  real last_unknown [9];
  bit checking = 0;

  function automatic logic [255:0] output_value(int index);
    case (index)
      0: return 256'(rd_valid);
      1: return 256'(rd_underflow);
      2: return 256'(rd_trib);
      3: return rd_data;
      4: return 256'(pready);
      5: return 256'(pslverr);
      6: return 256'(irq);
      7: return 256'(prdata);
      default: return 256'(scan_out);
    endcase
  endfunction

  // Outputs are sampled on the falling edges, where the values launched at the
  // rising edge before have settled, as the receiver sees them at the next one.
  task automatic sample();
    for (int index = 0; index < 9; index++) begin
      if ($isunknown(output_value(index))) begin
        last_unknown[index] = $realtime;
        unknown_value[index] = output_value(index);
        if (checking) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  endtask

  always @(negedge clk_sys) begin
    sample();
  end

  always @(negedge pclk) begin
    sample();
  end

  initial begin
    int failures;

    void'($value$plusargs("reset_ns=%d", reset_ns));
    $display("power-on of %0d ns from an unknown state", reset_ns);

    for (int index = 0; index < 9; index++) begin
      unknown[index] = 0;
      last_unknown[index] = -1.0;
    end

    #(real'(reset_ns));
    es_rst_n = 1;
    presetn = 1;
    checking = 1;
    repeat (SYS_CYCLES) @(posedge clk_sys);
    #(SYS_HALF_NS);

    failures = 0;
    for (int index = 0; index < 9; index++) begin
      if (unknown[index] == 0) begin
        if (last_unknown[index] < 0) begin
          $display("%s: known from the start", names[index]);
        end else begin
          $display("%s: last unknown at %.1f ns", names[index], last_unknown[index]);
        end
      end else begin
        failures++;
        $error("%s unknown at %0d samples after the reset, first at %.1f ns, last at %.1f ns", names[index],
               unknown[index], first_unknown[index], last_unknown[index]);
        if (widths[index] > 1) begin
          string bits;
          bits = "";
          for (int bit_index = widths[index] - 1; bit_index >= 0; bit_index--) begin
            bits = {bits, $sformatf("%b", unknown_value[index][bit_index])};
          end
          $display("%s at %.1f ns: %0d'b%s", names[index], last_unknown[index], widths[index], bits);
        end
      end
    end

    if (failures == 0) begin
      $display("RESET X PASS: %0d outputs known from %.1f ns to %.1f ns", 9, real'(reset_ns), $realtime);
    end else begin
      $display("RESET X FAIL: %0d outputs unknown after the reset", failures);
    end
    $finish;
  end

endmodule
