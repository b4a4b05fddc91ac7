// ============================================================================
//  bist_netlist_tb.sv    Memory BIST run through the register port
// ============================================================================

`timescale 1ns/1ps

// Macro models that take a stuck cell count themselves here, so the bench
// can see that the plusarg named exactly one instance
package sram_stuck_bit_pkg;
  int placed = 0;
endpackage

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

  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_BIST   = 8'h03;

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
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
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

  always @(posedge core_clk) core_cycles++;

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
      $display("bist-netlist PASS  FAIL mask 0x%03h as expected at %0g ns", expected_fail, core_period);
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

    // Start
    write_register(REGISTER_BIST, 32'h1);
    start_cycle = core_cycles;
    read_register(REGISTER_STATUS, status);
    report(status[STATUS_BIST_REFUSED] === 1'b0,
           $sformatf("STATUS 0x%08h after the start shows no refusal", status));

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

    finish_run();
  end

endmodule
