// ============================================================================
//  ime_gate_checks.sv    Clock gate enables and gated clocks against bank loads
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
//  Check of one gate or one generate loop of gates
// ============================================================================

// Bit i of load is the load condition of bank i as written before gating, and
// bit i of enable is the enable pin of its gate. Values are taken at the
// rising edge, which is when the gate's latch has closed on its enable. A
// generate loop of gates takes one check, with GATES bits in loop order.
//
// A bank whose registers follow the load condition by some cycles takes
// FIRST and LAST: the bank must be clocked at an edge if load was 1 between
// FIRST and LAST cycles before it. The history is cleared in reset.
module ime_gate_check #(
  parameter int GATES = 1,
  parameter int FIRST = 0,
  parameter int LAST  = 0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic [GATES-1:0] load,
  input logic [GATES-1:0] enable
);

  // Entry d holds the load of d + 1 cycles back
  logic [LAST:0][GATES-1:0] earlier;
  logic [GATES-1:0]         due;

  always @(posedge clk) begin
    earlier <= rst_n === 1'b1 ? {earlier, load} : '0;
  end

  always_comb begin
    due = '0;
    for (int d = FIRST; d <= LAST; d++) begin
      due = due | (d == 0 ? load : earlier[d == 0 ? 0 : d - 1]);
    end
  end

  for (genvar i = 0; i < GATES; i++) begin : g_gate
    always @(posedge clk) begin
      if (rst_n === 1'b1 && scan_en === 1'b0 && due[i] === 1'b1 && enable[i] !== 1'b1) begin
        $error("gate check %m: enable %b in a cycle in which the bank loads", enable[i]);
      end
    end
  end

endmodule

// ============================================================================
//  Clock of every gate
// ============================================================================

// The gated clock may rise only with the clock, and only with the enable or
// the test enable at 1, and it must rise at every edge at which either is 1.
// A gate cell whose clock pin is inverted clocks its bank half a cycle early,
// and one whose test enable is stuck at 1 clocks it every cycle. The bench
// can miss both, and it misses a stopped collar clock as well.
module ime_gate_clock_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  logic opened;
  logic rose;

  always @(posedge gated_clk) begin
    rose = 1'b1;
    if (clk === 1'b0) begin
      $error("gate check %m: gated clock rose with the clock at 0");
    end else if (enable === 1'b0 && test_enable === 1'b0) begin
      $error("gate check %m: gated clock rose with the enable and test enable at 0");
    end
  end

  always @(posedge clk) begin
    opened = enable === 1'b1 || test_enable === 1'b1;
  end

  // Judged at the falling edge, a time step away from the rising one
  always @(negedge clk) begin
    if (opened === 1'b1 && rose !== 1'b1) begin
      $error("gate check %m: gated clock stayed low with the enable at 1");
    end
    rose = 1'b0;
  end

endmodule

bind ime_clock_gate ime_gate_clock_check u_clock_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

// ============================================================================
//  Input unit
// ============================================================================

// Beat register
bind ime_input ime_gate_check u_beat_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (accept),
  .enable  (u_beat_gate.enable)
);

// Pixel write address and data, left then right half
bind ime_input ime_gate_check u_pixel_write_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (pixel_beat || pixel_right_pending),
  .enable  (u_pixel_write_gate.enable)
);

// Header, settings and coefficient writes
bind ime_input ime_gate_check u_coefficient_write_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    ((header_taken && header_good) || settings_pending || coefficient_beat),
  .enable  (u_coefficient_write_gate.enable)
);

// ============================================================================
//  Feature unit
// ============================================================================

// Edge energies
bind ime_feature ime_gate_check u_horizontal_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (first_tag.kind == PASS_COLUMN_X && !first_tag.difference),
  .enable  (u_horizontal_gate.enable)
);

bind ime_feature ime_gate_check u_diagonal_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (first_tag.kind == PASS_COLUMN_X && first_tag.difference),
  .enable  (u_diagonal_gate.enable)
);

bind ime_feature ime_gate_check u_vertical_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (first_tag.kind == PASS_COLUMN_Y),
  .enable  (u_vertical_gate.enable)
);

// Mode list and its block
bind ime_feature ime_gate_check u_mode_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (decide_first || decide_second),
  .enable  (u_mode_gate.enable)
);

// ============================================================================
//  Output unit
// ============================================================================

// Block hold register
bind ime_output ime_gate_check u_hold_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (block_valid && block_ready),
  .enable  (u_hold_gate.enable)
);

// FIFO write address and data
bind ime_output ime_gate_check u_fifo_write_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (header_taken || pairs_left != 3'd0),
  .enable  (u_fifo_write_gate.enable)
);

// Before gating every arriving word was written at the tail. A word that goes
// straight to the stream register is not pushed, and the entry it was written
// to is written again before it is read, so the entries load on the push.
bind ime_output ime_gate_check #(.GATES(4)) u_entry_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    ({buffer_push && buffer_tail == 2'd3, buffer_push && buffer_tail == 2'd2,
             buffer_push && buffer_tail == 2'd1, buffer_push && buffer_tail == 2'd0}),
  .enable  ({g_entry[3].u_gate.enable, g_entry[2].u_gate.enable,
             g_entry[1].u_gate.enable, g_entry[0].u_gate.enable})
);

// Stream data
bind ime_output ime_gate_check u_tdata_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (stream_load),
  .enable  (u_tdata_gate.enable)
);

// ============================================================================
//  Register file
// ============================================================================

// Wide settings
bind ime_register_file ime_gate_check u_threshold_flat_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (write_access && held_address == ADDRESS_THRESHOLD_FLAT),
  .enable  (u_threshold_flat_gate.enable)
);

bind ime_register_file ime_gate_check u_threshold_diag_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (write_access && held_address == ADDRESS_THRESHOLD_DIAG),
  .enable  (u_threshold_diag_gate.enable)
);

bind ime_register_file ime_gate_check u_default_modes_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (write_access && held_address == ADDRESS_DEFAULT_MODES),
  .enable  (u_default_modes_gate.enable)
);

bind ime_register_file ime_gate_check u_bias_low_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (write_access && held_address == ADDRESS_BIAS_0),
  .enable  (u_bias_low_gate.enable)
);

bind ime_register_file ime_gate_check u_bias_high_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (write_access && held_address == ADDRESS_BIAS_1),
  .enable  (u_bias_high_gate.enable)
);

// Control, QP, width, last bias word and sequence number
bind ime_register_file ime_gate_check u_settings_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    ((write_access && (held_address == ADDRESS_CONTROL || held_address == ADDRESS_QP
             || held_address == ADDRESS_WIDTH || held_address == ADDRESS_BIAS_2)) || settings_write),
  .enable  (u_settings_gate.enable)
);

// Read data
bind ime_register_file ime_gate_check u_read_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (access && !held_write),
  .enable  (u_read_gate.enable)
);

// ============================================================================
//  Memories and BIST
// ============================================================================

// Before gating the read register loaded every cycle. The macro output only
// changes at an edge with a port B read, in the mode that BIST_EN selects, so
// the register must load at the edge after each such read.
bind ime_sram_2p ime_gate_check #(.FIRST(1), .LAST(1)) u_read_data_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (bist_enable ? bist_read : port_b_enable),
  .enable  (u_read_data_gate.enable)
);

// March counters
bind ime_bist ime_gate_check u_march_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    ((state == IDLE && bist_start) || (state != IDLE && state != OPEN)),
  .enable  (u_march_gate.enable)
);

// Before gating the collars were clocked every cycle. Outside a march, from
// the start request to the return to IDLE, the sequencer's next broadcast
// command is constant. It passes the broadcast, collar command and pin
// registers, so a collar register can change only in the first to third
// cycle after a march cycle. The bench's macros have no defect, so the bench
// itself passes with the collar clocks stopped.
bind ime ime_gate_check #(.GATES(12), .FIRST(1), .LAST(3)) u_collar_gate_check (
  .clk     (core_clk),
  .rst_n   (core_rst_n_sync),
  .scan_en (scan_en),
  .load    ({12{bist_start || bist_active}}),
  .enable  ({u_output.u_fifo_ram_1.u_collar_gate.enable,
             u_output.u_fifo_ram_0.u_collar_gate.enable,
             u_reconstruct.u_line_ram_1.u_collar_gate.enable,
             u_reconstruct.u_line_ram_0.u_collar_gate.enable,
             u_input.u_coefficient_ram_3.u_collar_gate.enable,
             u_input.u_coefficient_ram_2.u_collar_gate.enable,
             u_input.u_coefficient_ram_1.u_collar_gate.enable,
             u_input.u_coefficient_ram_0.u_collar_gate.enable,
             u_input.u_pixel_ram_3.u_collar_gate.enable,
             u_input.u_pixel_ram_2.u_collar_gate.enable,
             u_input.u_pixel_ram_1.u_collar_gate.enable,
             u_input.u_pixel_ram_0.u_collar_gate.enable})
);

// ============================================================================
//  Gates without a load check
// ============================================================================

// The lanes' prediction, row, column and cost gates, and the gates of the
// forward transform's coefficients, the quantizer, the dequantizer, the first
// rescaled pair and the original transform's column result, have no load
// check. Their banks loaded every cycle before gating, and the cycles whose
// value is used are the loop steps from which the enables are decoded, so a
// check would restate each enable. The bench's data checks stand for them.
