// ============================================================================
// ime_registers_tb.sv
// Register port, register map and BIST start
// ============================================================================

`timescale 1ns/1ps

module ime_registers_tb;

  import ime_pkg::*;

  parameter int LANES = 3;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #3.75 core_clk = !core_clk;

  initial begin
    #1.3;
    forever #10 reg_clk = !reg_clk;
  end

  logic              reg_req;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              enable;
  logic              header_qp;
  logic [5:0]        qp;
  logic [6:0]        width;
  logic [15:0]       threshold_flat;
  logic [15:0]       threshold_diag;
  logic [11:0]       default_modes;
  logic [8:0][7:0]   bias;
  logic [3:0]        sequence_number;
  logic              framing_error;
  logic              input_busy;
  logic              feature_busy;
  logic              reconstruct_busy;
  logic              output_busy;
  logic              stream_hold;
  logic              bist_start;
  logic              bist_active;
  logic              bist_done;
  logic [11:0]       bist_fail_mask;
  bist_command_t     bist_command;

  ime_registers #(.LANES(LANES)) u_registers (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .enable           (enable),
    .header_qp        (header_qp),
    .qp               (qp),
    .width            (width),
    .threshold_flat   (threshold_flat),
    .threshold_diag   (threshold_diag),
    .default_modes    (default_modes),
    .bias             (bias),
    .sequence_number  (sequence_number),
    .framing_error    (framing_error),
    .input_busy       (input_busy),
    .feature_busy     (feature_busy),
    .reconstruct_busy (reconstruct_busy),
    .output_busy      (output_busy),
    .stream_hold      (stream_hold),
    .bist_start       (bist_start),
    .bist_active      (bist_active),
    .bist_done        (bist_done),
    .bist_fail_mask   (bist_fail_mask)
  );

  ime_bist u_bist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .bist_start   (bist_start),
    .bist_command (bist_command),
    .bist_active  (bist_active),
    .bist_done    (bist_done)
  );

  int failures;

  // ==========================================================================
  // Host
  // ==========================================================================

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    do begin
      @(negedge reg_clk);
    end while (!reg_ack);
    result  = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = 32'($urandom);
    do begin
      @(negedge reg_clk);
    end while (reg_ack);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    access(1'b0, address, 32'($urandom), value);
    if (value !== expected) begin
      $error("%s reads %h, expected %h", name, value, expected);
      failures++;
    end
  endtask

  task automatic check_reset_values();
    check_register(8'h00, 32'h494d_4520 + LANES, "ID");
    check_register(8'h01, 32'h0, "CONTROL");
    check_register(8'h02, 32'h4, "STATUS");
    check_register(8'h04, 32'd26, "QP");
    check_register(8'h05, 32'd120, "WIDTH");
    check_register(8'h06, 32'd64, "THRESHOLD_FLAT");
    check_register(8'h07, 32'd64, "THRESHOLD_DIAG");
    check_register(8'h08, 32'h410, "DEFAULT_MODES");
    check_register(8'h09, 32'h0400_0404, "BIAS_0");
    check_register(8'h0a, 32'h0404_0404, "BIAS_1");
    check_register(8'h0b, 32'h4, "BIAS_2");
    check_register(8'h0c, 32'h0, "SEQUENCE");
  endtask

  // Control outputs are known from reset on
  always_ff @(posedge core_clk) begin
    if (core_rst_n && $isunknown({enable, header_qp, qp, width, sequence_number, stream_hold, bist_start, bist_active, bist_done})) begin
      $error("unknown core control output");
      failures++;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && $isunknown({reg_ack, reg_rdata})) begin
      $error("unknown register port output");
      failures++;
    end
  end

  // ==========================================================================
  // Stream hold observation
  // ==========================================================================

  int hold_cycles;
  int start_count;
  int active_cycles;

  always_ff @(posedge core_clk) begin
    if (stream_hold) begin
      hold_cycles <= hold_cycles + 1;
    end
    if (bist_start) begin
      start_count <= start_count + 1;
    end
    if (bist_active) begin
      active_cycles <= active_cycles + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    reg_req          = 1'b0;
    reg_write        = 1'b0;
    reg_addr         = '0;
    reg_wdata        = '0;
    framing_error    = 1'b0;
    input_busy       = 1'b0;
    feature_busy     = 1'b0;
    reconstruct_busy = 1'b0;
    output_busy      = 1'b0;
    bist_fail_mask   = 12'h000;
    failures         = 0;
    hold_cycles      = 0;
    start_count      = 0;
    active_cycles    = 0;

    #100;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
      $error("register port active in reset");
      failures++;
    end
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;

    // Reset values
    check_reset_values();
    check_register(8'h0d, 32'h0, "unlisted 0x0d");
    check_register(8'hff, 32'h0, "unlisted 0xff");

    // Writes, clamps and the settings sequence
    write_register(8'h04, 32'd60);
    check_register(8'h04, 32'd51, "QP clamp");
    write_register(8'h04, 32'd0);
    check_register(8'h04, 32'd0, "QP 0");
    write_register(8'h05, 32'd0);
    check_register(8'h05, 32'd120, "WIDTH 0");
    write_register(8'h05, 32'd121);
    check_register(8'h05, 32'd120, "WIDTH 121");
    write_register(8'h05, 32'd1);
    check_register(8'h05, 32'd1, "WIDTH 1");
    write_register(8'h06, 32'hdead_1234);
    check_register(8'h06, 32'h1234, "THRESHOLD_FLAT");
    write_register(8'h07, 32'h0000_ffff);
    check_register(8'h07, 32'hffff, "THRESHOLD_DIAG");
    write_register(8'h08, 32'hffff_f987);
    check_register(8'h08, 32'h987, "DEFAULT_MODES");
    write_register(8'h09, 32'h0102_0304);
    write_register(8'h0a, 32'h0506_0708);
    write_register(8'h0b, 32'hffff_ff09);
    check_register(8'h0b, 32'h09, "BIAS_2");
    if (bias !== 72'h09_0506_0708_0102_0304 || qp !== 6'd0 || width !== 7'd1) begin
      $error("snapshot outputs %h %h %h", bias, qp, width);
      failures++;
    end
    check_register(8'h0c, 32'd11, "SEQUENCE after eleven settings writes");
    write_register(8'h01, 32'hffff_fffe);
    check_register(8'h01, 32'h2, "CONTROL HEADER_QP");
    if (enable || !header_qp) begin
      $error("ENABLE output %b, HEADER_QP output %b", enable, header_qp);
      failures++;
    end
    write_register(8'h01, 32'h1);
    write_register(8'h0c, 32'h5);
    write_register(8'h0d, 32'h5);
    check_register(8'h0c, 32'd11, "SEQUENCE after other writes");
    check_register(8'h01, 32'h1, "CONTROL");
    if (!enable || header_qp) begin
      $error("ENABLE output %b, HEADER_QP output %b", enable, header_qp);
      failures++;
    end
    for (int n = 0; n < 6; n++) begin
      write_register(8'h04, 32'd3);
    end
    check_register(8'h0c, 32'd1, "SEQUENCE wraps");

    // Sticky framing error and write-one-to-clear
    @(negedge core_clk);
    framing_error = 1'b1;
    @(negedge core_clk);
    framing_error = 1'b0;
    check_register(8'h02, 32'h5, "STATUS framing");
    write_register(8'h02, 32'h2);
    check_register(8'h02, 32'h5, "STATUS framing kept");
    write_register(8'h02, 32'h1);
    check_register(8'h02, 32'h4, "STATUS cleared");
    feature_busy = 1'b1;
    check_register(8'h02, 32'h0, "STATUS not idle");

    // BIST start refused while busy
    write_register(8'h03, 32'h1);
    repeat (10) @(negedge core_clk);
    check_register(8'h02, 32'h2, "STATUS refused");
    check_register(8'h03, 32'h0, "BIST after refusal");
    if (start_count != 0 || hold_cycles != 3) begin
      $error("refused start: %0d starts, stream held %0d cycles", start_count, hold_cycles);
      failures++;
    end
    write_register(8'h02, 32'h2);
    check_register(8'h02, 32'h0, "STATUS refused cleared");

    // BIST start when idle
    feature_busy   = 1'b0;
    hold_cycles    = 0;
    bist_fail_mask = 12'ha5c;
    write_register(8'h03, 32'h1);
    check_register(8'h03, 32'h0002_0a5c, "BIST busy");
    write_register(8'h03, 32'h1);
    while (bist_active) begin
      @(negedge core_clk);
    end
    repeat (3) @(negedge core_clk);
    check_register(8'h03, 32'h0001_0a5c, "BIST done");
    check_register(8'h02, 32'h4, "STATUS after run");
    if (start_count != 1) begin
      $error("%0d BIST starts, expected 1", start_count);
      failures++;
    end
    $display("FIGURE bist_cycles %0d", active_cycles);

    // Core reset returns every register to its reset value
    write_register(8'h04, 32'd40);
    write_register(8'h01, 32'h3);
    check_register(8'h01, 32'h3, "CONTROL both bits");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #80;
    core_rst_n = 1'b1;
    check_reset_values();
    check_register(8'h03, 32'h0000_0a5c, "BIST DONE cleared by core reset");
    if (enable || header_qp) begin
      $error("ENABLE output %b, HEADER_QP output %b after core reset", enable, header_qp);
      failures++;
    end

    // An access during core reset waits and is performed on reset values
    core_rst_n = 1'b0;
    fork
      write_register(8'h04, 32'd30);
    join_none
    #300;
    if (reg_ack) begin
      $error("acknowledge during core reset");
      failures++;
    end
    core_rst_n = 1'b1;
    wait fork;
    check_register(8'h04, 32'd30, "QP written after core reset");
    check_register(8'h0c, 32'd1, "SEQUENCE after core reset");

    // Register reset in the middle of an access
    fork
      begin
        @(negedge reg_clk);
        reg_write = 1'b1;
        reg_addr  = 8'h06;
        reg_wdata = 32'd99;
        reg_req   = 1'b1;
      end
    join
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    #5;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
      $error("register port not cleared by its reset");
      failures++;
    end
    #80;
    reg_rst_n = 1'b1;
    check_register(8'h07, 32'd64, "access after register reset");
    access(1'b0, 8'h06, 32'd0, value);
    if (value !== 32'd64 && value !== 32'd99) begin
      $error("THRESHOLD_FLAT %h after a withdrawn write", value);
      failures++;
    end

    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
