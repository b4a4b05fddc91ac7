// ============================================================================
// ime_primitives_tb.sv
// Reset synchronizer, synchronizer and clock gate
// ============================================================================

`timescale 1ns/1ps

module ime_primitives_tb;

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic rst_n_sync;
  logic [2:0] data_in;
  logic [2:0] data_out;
  logic enable;
  logic test_enable;
  logic gated_clk;
  int   failures;
  int   gated_edges;

  always #5 clk = !clk;

  ime_reset_synchronizer u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  ime_synchronizer #(.WIDTH(3)) u_sync (
    .clk      (clk),
    .rst_n    (rst_n_sync),
    .data_in  (data_in),
    .data_out (data_out)
  );

  ime_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic expect_value(input logic actual, input logic expected, input string what);
    if (actual !== expected) begin
      $error("%s is %b, expected %b", what, actual, expected);
      failures++;
    end
  endtask

  initial begin
    failures    = 0;
    gated_edges = 0;
    rst_n       = 1'b0;
    test_mode   = 1'b0;
    data_in     = 3'b000;
    enable      = 1'b0;
    test_enable = 1'b0;

    // Release takes two rising edges, assertion none
    #23;
    expect_value(rst_n_sync, 1'b0, "reset in");
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_value(rst_n_sync, 1'b0, "reset after one edge");
    @(negedge clk);
    expect_value(rst_n_sync, 1'b1, "reset after two edges");
    #2;
    rst_n = 1'b0;
    #1;
    expect_value(rst_n_sync, 1'b0, "asynchronous assertion");

    // Test mode takes the port directly
    test_mode = 1'b1;
    #1;
    rst_n = 1'b1;
    #1;
    expect_value(rst_n_sync, 1'b1, "bypass high");
    rst_n = 1'b0;
    #1;
    expect_value(rst_n_sync, 1'b0, "bypass low");
    test_mode = 1'b0;
    rst_n     = 1'b1;
    repeat (3) @(negedge clk);

    // Two stages of delay
    data_in = 3'b101;
    @(negedge clk);
    if (data_out !== 3'b000) begin
      $error("synchronizer passed data after one edge");
      failures++;
    end
    @(negedge clk);
    if (data_out !== 3'b101) begin
      $error("synchronizer output %b after two edges", data_out);
      failures++;
    end

    // Gate closed, open, and opened by test enable
    gated_edges = 0;
    repeat (4) @(negedge clk);
    enable = 1'b1;
    repeat (3) @(negedge clk);
    enable = 1'b0;
    repeat (2) @(negedge clk);
    test_enable = 1'b1;
    repeat (2) @(negedge clk);
    test_enable = 1'b0;
    repeat (2) @(negedge clk);
    if (gated_edges != 5) begin
      $error("%0d gated edges, expected 5", gated_edges);
      failures++;
    end

    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d)", failures);
    end
    $finish;
  end

endmodule
