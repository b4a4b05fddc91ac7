// ============================================================================
//  bist_netlist_tb.sv    Memory BIST run and stream release on the netlist
// ============================================================================

`timescale 1ns/1ps

// Macro models that take a stuck cell count themselves here, so the bench
// can see that the plusarg named exactly one instance
package sram_stuck_bit_pkg;
  int placed = 0;
endpackage

// ============================================================================
//  Macro pin probe
// ============================================================================

// Shared by the probes bound into every macro instance. Cycles count core_clk
// rising edges, and a pin is sampled on the falling edge inside its cycle.
package macro_pin_pkg;
  int    probes             = 0;
  int    cycle              = 0;
  bit    armed              = 1'b0;
  int    last_enable_fall   = -1;
  int    first_access       = -1;
  string first_access_macro = "";
  int    unknown_enables    = 0;
endpackage

module macro_pin_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN,
  input logic B_MEN,
  input logic B_WEN,
  input logic B_REN,
  input logic B_BIST_EN
);

  logic a_enable_before = 1'b0;
  logic b_enable_before = 1'b0;
  bit   functional;

  initial macro_pin_pkg::probes++;

  // An unknown enable counts as an access, as the macro model cannot rule one out
  always @(negedge A_CLK) begin
    if (macro_pin_pkg::armed) begin
      if ((a_enable_before === 1'b1 && A_BIST_EN === 1'b0) ||
          (b_enable_before === 1'b1 && B_BIST_EN === 1'b0)) begin
        if (macro_pin_pkg::cycle > macro_pin_pkg::last_enable_fall) begin
          macro_pin_pkg::last_enable_fall = macro_pin_pkg::cycle;
        end
      end
      if ($isunknown({A_BIST_EN, B_BIST_EN})) macro_pin_pkg::unknown_enables++;

      functional = (A_BIST_EN !== 1'b1 && A_MEN !== 1'b0 && (A_WEN !== 1'b0 || A_REN !== 1'b0)) ||
                   (B_BIST_EN !== 1'b1 && B_MEN !== 1'b0 && (B_WEN !== 1'b0 || B_REN !== 1'b0));
      if (functional && macro_pin_pkg::first_access < 0) begin
        macro_pin_pkg::first_access       = macro_pin_pkg::cycle;
        macro_pin_pkg::first_access_macro = $sformatf("%m");
      end
    end
    a_enable_before = A_BIST_EN;
    b_enable_before = B_BIST_EN;
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_pin_probe u_pin_probe (.*);

module bist_netlist_tb;

  // ==========================================================================
  //  Settings
  // ==========================================================================

  localparam realtime REG_PERIOD   = 20.0;
  localparam realtime REG_PHASE    = 3.3;
  localparam realtime RESET_LENGTH = 80.0;
  localparam realtime POLL_GAP     = 2000.0;
  localparam int      ACK_TIMEOUT  = 60;
  localparam int      RUN_TIMEOUT  = 20000;

  // Release window after the last BIST enable fall, in core cycles. Release
  // 1.5 holds s_axis_tready low until bist_clock_enable has fallen, which
  // puts the first beat at fall + 6. Two cycles of slack follow, after which
  // an input that never resumes fails.
  localparam int RELEASE_EARLIEST = 6;
  localparam int RELEASE_LATEST   = 8;

  // First beat of a macroblock: picture_start, coeff_valid, mb_x 0, mb_y 0, qp 26
  localparam logic [63:0] HEADER_BEAT = 64'h0000_0000_1A00_0003;

  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS  = 8'h02;
  localparam logic [7:0] REGISTER_BIST    = 8'h03;

  localparam int STATUS_BIST_REFUSED = 1;
  localparam int STATUS_IDLE         = 2;
  localparam int BIST_DONE           = 16;
  localparam int BIST_BUSY           = 17;

  localparam int MACROS = 12;

  // FAIL bit order of the register map
  string macro_names [MACROS] = '{
    "u_input.u_pixel_ram_0",       "u_input.u_pixel_ram_1",
    "u_input.u_pixel_ram_2",       "u_input.u_pixel_ram_3",
    "u_input.u_coefficient_ram_0", "u_input.u_coefficient_ram_1",
    "u_input.u_coefficient_ram_2", "u_input.u_coefficient_ram_3",
    "u_reconstruct.u_line_ram_0",  "u_reconstruct.u_line_ram_1",
    "u_output.u_fifo_ram_0",       "u_output.u_fifo_ram_1"
  };

  // ==========================================================================
  //  Design under test
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        reg_clk    = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n  = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [7:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;

  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  ime dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (HEADER_BEAT),
    .s_axis_tuser  (1'b1),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // The core period comes from the speed grade, so a run without it must stop
  realtime core_period;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period) || !(core_period > 0.0)) begin
      $display("bist-netlist FAIL  no core period, give +core_period_ns=NS");
      $fatal(1, "bist-netlist: +core_period_ns is missing or not a period");
    end
    forever #(core_period / 2) core_clk = !core_clk;
  end

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  int core_cycles;

  always @(posedge core_clk) begin
    core_cycles++;
    macro_pin_pkg::cycle = core_cycles;
  end

  // ==========================================================================
  //  Decoder stream
  // ==========================================================================

  // The header stays on offer until its first handshake. An unknown ready
  // counts as one.
  int first_accept = -1;

  always @(negedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready !== 1'b0 && first_accept < 0) first_accept = core_cycles;
  end

  always @(posedge core_clk) begin
    if (s_axis_tvalid && first_accept >= 0) begin
      #1;
      s_axis_tvalid = 1'b0;
    end
  end

  // ==========================================================================
  //  Register port
  // ==========================================================================

  int failures;

  function automatic void report(bit pass, string item);
    $display("%s  %s", pass ? "PASS" : "FAIL", item);
    if (!pass) failures++;
  endfunction

  // Four-phase handshake, with a timeout on each edge of reg_ack
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;

    @(posedge reg_clk);
    #1;
    reg_addr  = address;
    reg_wdata = data;
    reg_write = write;
    reg_req   = 1'b1;

    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      if (++cycles > ACK_TIMEOUT) begin
        report(0, $sformatf("register 0x%02h: no acknowledge in %0d cycles", address, ACK_TIMEOUT));
        finish_run();
      end
    end
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;

    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      if (++cycles > ACK_TIMEOUT) begin
        report(0, $sformatf("register 0x%02h: acknowledge stays high", address));
        finish_run();
      end
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  // ==========================================================================
  //  Run
  // ==========================================================================

  string       expect_macro = "";
  logic [11:0] expected_fail;

  task automatic finish_run();
    if (failures == 0) begin
      $display("bist-netlist PASS  FAIL mask 0x%03h as expected, first beat at enable fall + %0d, at %0g ns",
               expected_fail, first_accept - macro_pin_pkg::last_enable_fall, core_period);
    end else begin
      $display("bist-netlist FAIL  %0d items failed at %0g ns", failures, core_period);
      $error("bist-netlist: BIST result differs");
    end
    $finish;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] bist;
    int          start_cycle;
    int          done_cycles;
    bit          expect_found;
    int          fall;
    int          accept_offset;
    int          access_offset;

    // Expected FAIL mask
    expected_fail = '0;
    if ($value$plusargs("expect_fail=%s", expect_macro)) begin
      expect_found = 1'b0;
      for (int bit_index = 0; bit_index < MACROS; bit_index++) begin
        if (macro_names[bit_index] == expect_macro) begin
          expected_fail[bit_index] = 1'b1;
          expect_found = 1'b1;
        end
      end
      if (!expect_found) begin
        report(0, $sformatf("expect_fail names no macro: %s", expect_macro));
        finish_run();
      end
    end

    // A stuck cell that lands in no macro or in several would test nothing
    #1;
    if ($test$plusargs("stuck_macro=")) begin
      report(sram_stuck_bit_pkg::placed == 1,
             $sformatf("stuck cell placed in %0d macro instances, expected 1",
                       sram_stuck_bit_pkg::placed));
    end

    // Both resets from an unknown state
    #(RESET_LENGTH - 1);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;

    read_register(REGISTER_STATUS, status);
    report(status[STATUS_IDLE] === 1'b1, $sformatf("STATUS 0x%08h after reset shows IDLE", status));

    // Header on offer with ENABLE still 0
    @(posedge core_clk);
    #1;
    s_axis_tvalid        = 1'b1;
    macro_pin_pkg::armed = 1'b1;

    // Start
    write_register(REGISTER_BIST, 32'h1);
    start_cycle = core_cycles;
    read_register(REGISTER_STATUS, status);
    report(status[STATUS_BIST_REFUSED] === 1'b0,
           $sformatf("STATUS 0x%08h after the start shows no refusal", status));

    // ENABLE is set while the run holds the input, so that only the release
    // decides when the header is taken. The BUSY read below confirms that the
    // write landed inside the run.
    write_register(REGISTER_CONTROL, 32'h1);

    // Wait for DONE
    read_register(REGISTER_BIST, bist);
    report(bist[BIST_BUSY] === 1'b1, $sformatf("BIST 0x%08h after the start shows BUSY", bist));
    while (bist[BIST_DONE] !== 1'b1 && core_cycles - start_cycle < RUN_TIMEOUT) begin
      #(POLL_GAP);
      read_register(REGISTER_BIST, bist);
    end
    done_cycles = core_cycles - start_cycle;
    report(bist[BIST_DONE] === 1'b1 && bist[BIST_BUSY] === 1'b0,
           $sformatf("BIST 0x%08h shows DONE and not BUSY within %0d core cycles", bist,
                     done_cycles));

    // One line per macro
    for (int bit_index = 0; bit_index < MACROS; bit_index++) begin
      report(bist[bit_index] === expected_fail[bit_index],
             $sformatf("FAIL[%0d] %s is %b, expected %b", bit_index, macro_names[bit_index],
                       bist[bit_index], expected_fail[bit_index]));
    end

    // Stream release
    report(macro_pin_pkg::probes == MACROS,
           $sformatf("pin probes bound in %0d macro instances, expected %0d", macro_pin_pkg::probes, MACROS));
    report(macro_pin_pkg::unknown_enables == 0,
           $sformatf("BIST enable pins unknown in %0d probe samples", macro_pin_pkg::unknown_enables));
    fall = macro_pin_pkg::last_enable_fall;
    if (fall < 0) begin
      report(0, "no BIST enable pin falls during the run");
      finish_run();
    end
    while (core_cycles <= fall + RELEASE_LATEST + 2) @(posedge core_clk);
    #1;

    accept_offset = first_accept - fall;
    access_offset = macro_pin_pkg::first_access - fall;
    $display("stream release: last BIST enable fall in core cycle %0d (start + %0d), first beat %s, first functional macro access %s",
             fall, fall - start_cycle,
             first_accept < 0 ? "none" : $sformatf("at fall + %0d", accept_offset),
             macro_pin_pkg::first_access < 0 ? "none" :
               $sformatf("at fall + %0d in %s", access_offset, macro_pin_pkg::first_access_macro));
    report(first_accept < 0 || accept_offset >= RELEASE_EARLIEST,
           $sformatf("no beat accepted before enable fall + %0d%s", RELEASE_EARLIEST,
                     first_accept < 0 ? "" : $sformatf(", first at fall + %0d", accept_offset)));
    report(macro_pin_pkg::first_access < 0 || access_offset >= RELEASE_EARLIEST,
           $sformatf("no functional macro access before enable fall + %0d%s", RELEASE_EARLIEST,
                     macro_pin_pkg::first_access < 0 ? "" : $sformatf(", first at fall + %0d", access_offset)));
    report(first_accept >= 0 && accept_offset <= RELEASE_LATEST,
           $sformatf("a beat accepted by enable fall + %0d%s", RELEASE_LATEST,
                     first_accept < 0 ? ", none was" : ""));

    finish_run();
  end

endmodule
