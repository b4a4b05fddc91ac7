// ============================================================================
//  release_cycles_tb.sv    Stream release cycles after BIST and core reset
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
//  Macro wrapper probe
// ============================================================================

// Cycle n is the core period that starts at rising edge n. Every signal is
// sampled on the falling edge inside its cycle.
package wrapper_probe_pkg;
  int probes             = 0;
  int cycle              = 0;
  bit armed              = 1'b0;
  int last_enable_fall   = -1;
  int last_compare       = -1;
  int first_release      = -1;
  int last_release       = -1;
  int releases           = 0;
  int first_access       = -1;
  int held_access        = 0;

  function automatic void clear();
    last_enable_fall = -1;
    last_compare     = -1;
    first_release    = -1;
    last_release     = -1;
    releases         = 0;
    first_access     = -1;
    held_access      = 0;
  endfunction
endpackage

module wrapper_probe (
  input logic clk,
  input logic bist_enable,
  input logic functional_enable,
  input logic port_a_enable,
  input logic port_b_enable,
  input logic compare
);

  logic bist_enable_before       = 1'bx;
  logic functional_enable_before = 1'bx;

  initial wrapper_probe_pkg::probes++;

  always @(negedge clk) begin
    if (wrapper_probe_pkg::armed) begin
      if (bist_enable_before === 1'b1 && bist_enable === 1'b0) begin
        if (wrapper_probe_pkg::cycle > wrapper_probe_pkg::last_enable_fall) begin
          wrapper_probe_pkg::last_enable_fall = wrapper_probe_pkg::cycle;
        end
      end

      if (compare === 1'b1 && wrapper_probe_pkg::cycle > wrapper_probe_pkg::last_compare) begin
        wrapper_probe_pkg::last_compare = wrapper_probe_pkg::cycle;
      end

      if (functional_enable_before === 1'b0 && functional_enable === 1'b1) begin
        wrapper_probe_pkg::releases++;
        if (wrapper_probe_pkg::first_release < 0) wrapper_probe_pkg::first_release = wrapper_probe_pkg::cycle;
        wrapper_probe_pkg::last_release = wrapper_probe_pkg::cycle;
      end

      if (port_a_enable !== 1'b0 || port_b_enable !== 1'b0) begin
        if (wrapper_probe_pkg::first_access < 0) wrapper_probe_pkg::first_access = wrapper_probe_pkg::cycle;
        if (functional_enable !== 1'b1) wrapper_probe_pkg::held_access++;
      end
    end
    bist_enable_before       = bist_enable;
    functional_enable_before = functional_enable;
  end

endmodule

bind ime_sram_2p wrapper_probe u_release_probe (
  .clk               (clk),
  .bist_enable       (bist_enable),
  .functional_enable (functional_enable),
  .port_a_enable     (port_a_enable),
  .port_b_enable     (port_b_enable),
  .compare           (u_collar.selected && u_collar.bist_command.check)
);

module release_cycles_tb;

  // ==========================================================================
  //  Settings
  // ==========================================================================

  localparam realtime REG_PERIOD   = 20.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime POLL_GAP     = 2000.0;
  localparam int      ACK_TIMEOUT  = 60;
  localparam int      RUN_TIMEOUT  = 20000;
  localparam int      WINDOW       = 40;
  localparam int      MACROS       = 12;

  // picture_start, coeff_valid, mb_x 0, mb_y 0, qp 26
  localparam logic [63:0] HEADER_BEAT    = 64'h0000_0000_1A00_0003;
  localparam logic [7:0]  HEADER_ADDRESS = 8'h81;

  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS  = 8'h02;
  localparam logic [7:0] REGISTER_BIST    = 8'h03;
  localparam int         STATUS_REFUSED   = 1;
  localparam int         BIST_DONE        = 16;
  localparam int         BIST_BUSY        = 17;

  localparam logic [2:0] STATE_MARCH = 3'd3;

  // ==========================================================================
  //  Design under test
  // ==========================================================================

  logic        core_clk      = 1'b0;
  logic        reg_clk       = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        reg_rst_n     = 1'b0;
  logic        reg_req       = 1'b0;
  logic        reg_write     = 1'b0;
  logic [7:0]  reg_addr      = '0;
  logic [31:0] reg_wdata     = '0;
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

  // ==========================================================================
  //  Clocks and cycle count
  // ==========================================================================

  realtime core_period;
  realtime reg_phase = 3.3;
  string   release_name;
  int      failures;
  int      differences;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period) || !(core_period > 0.0)) begin
      $display("release-cycles FAIL  no core period, give +core_period_ns=NS");
      $fatal(1, "release-cycles: +core_period_ns is missing");
    end
    if (!$value$plusargs("release=%s", release_name) || !(release_name == "1.4" || release_name == "1.5")) begin
      $display("release-cycles FAIL  give +release=1.4 or +release=1.5");
      $fatal(1, "release-cycles: +release is missing");
    end
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    forever #(core_period / 2) core_clk = !core_clk;
  end

  initial begin
    #(reg_phase);
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  int cycle;

  always @(posedge core_clk) begin
    cycle++;
    wrapper_probe_pkg::cycle = cycle;
  end

  // ==========================================================================
  //  Event capture
  // ==========================================================================

  // Cleared at the start of each measurement
  int      march_last;
  bit      march_last_final;
  int      active_fall;
  int      busy_fall;
  int      done_rise;
  int      clock_enable_fall;
  int      first_accept;
  int      header_write;
  int      reset_release;
  int      control_write;
  int      enable_rise;
  int      ready_rise;
  int      ack_rise;
  realtime ack_rise_time;
  realtime release_time;
  int      held_ready;

  logic active_before;
  logic busy_before;
  logic done_before;
  logic clock_enable_before;
  bit   measuring;

  task automatic clear_events();
    march_last        = -1;
    march_last_final  = 1'b0;
    active_fall       = -1;
    busy_fall         = -1;
    done_rise         = -1;
    clock_enable_fall = -1;
    first_accept      = -1;
    header_write      = -1;
    reset_release     = -1;
    control_write     = -1;
    enable_rise       = -1;
    ready_rise        = -1;
    ack_rise          = -1;
    held_ready        = 0;
    wrapper_probe_pkg::clear();
  endtask

  function automatic bit collars_functional();
    return dut.u_input.u_pixel_ram_0.functional_enable === 1'b1
        && dut.u_input.u_pixel_ram_1.functional_enable === 1'b1
        && dut.u_input.u_pixel_ram_2.functional_enable === 1'b1
        && dut.u_input.u_pixel_ram_3.functional_enable === 1'b1
        && dut.u_input.u_coefficient_ram_0.functional_enable === 1'b1
        && dut.u_input.u_coefficient_ram_1.functional_enable === 1'b1
        && dut.u_input.u_coefficient_ram_2.functional_enable === 1'b1
        && dut.u_input.u_coefficient_ram_3.functional_enable === 1'b1
        && dut.u_reconstruct.u_line_ram_0.functional_enable === 1'b1
        && dut.u_reconstruct.u_line_ram_1.functional_enable === 1'b1
        && dut.u_output.u_fifo_ram_0.functional_enable === 1'b1
        && dut.u_output.u_fifo_ram_1.functional_enable === 1'b1;
  endfunction

  always @(negedge core_clk) begin
    if (measuring) begin
      if (dut.u_bist.state === STATE_MARCH) begin
        march_last       = cycle;
        march_last_final = dut.u_bist.operation_last === 1'b1 && dut.u_bist.address_last === 1'b1
                        && dut.u_bist.element_last === 1'b1 && dut.u_bist.group === 2'd2;
      end
      if (active_before === 1'b1 && dut.u_bist.bist_active === 1'b0) active_fall = cycle;
      if (clock_enable_before === 1'b1 && dut.u_bist.bist_clock_enable === 1'b0) clock_enable_fall = cycle;
      if (busy_before === 1'b1 && dut.u_registers.u_file.bist_busy === 1'b0) busy_fall = cycle;
      if (done_before === 1'b0 && dut.u_registers.u_file.done_flag === 1'b1) done_rise = cycle;

      if (s_axis_tvalid && s_axis_tready === 1'b1 && first_accept < 0) first_accept = cycle;
      if (first_accept >= 0 && header_write < 0
          && dut.u_input.u_coefficient_ram_0.port_a_enable === 1'b1
          && dut.u_input.u_coefficient_ram_0.write_address === HEADER_ADDRESS) begin
        header_write = cycle;
      end

      if (reset_release < 0 && dut.core_rst_n_sync === 1'b1) begin
        reset_release = cycle;
        release_time  = $realtime - core_period / 2;
      end
      if (dut.u_registers.u_file.access === 1'b1 && dut.u_registers.u_file.held_write === 1'b1
          && dut.u_registers.u_file.held_address === REGISTER_CONTROL && control_write < 0) begin
        control_write = cycle;
      end
      if (enable_rise < 0 && dut.enable === 1'b1) enable_rise = cycle;
      if (ready_rise < 0 && reset_release >= 0 && s_axis_tready === 1'b1) ready_rise = cycle;

      if (s_axis_tready !== 1'b0 && !collars_functional()) held_ready++;
    end
    active_before       = dut.u_bist.bist_active;
    clock_enable_before = dut.u_bist.bist_clock_enable;
    busy_before         = dut.u_registers.u_file.bist_busy;
    done_before         = dut.u_registers.u_file.done_flag;
  end

  // Cycle trace around M and R
  bit trace;

  initial trace = $test$plusargs("trace");

  int final_march = -1;

  always @(negedge core_clk) begin
    if (dut.u_bist.state === STATE_MARCH && dut.u_bist.group === 2'd2 && dut.u_bist.element_last === 1'b1
        && dut.u_bist.address_last === 1'b1) begin
      final_march = cycle;
    end
    if (trace && measuring && ((final_march >= 0 && cycle <= final_march + 14)
                               || (reset_release >= 0 && cycle <= reset_release + 6)
                               || (reset_release < 0 && core_rst_n === 1'b1))) begin
      $display("trace %0d rst_sync %b state %0d command.enable %b command.hold %b line_ram_1.bist_enable %b active %b clock_enable %b functional(coef0) %b request_core %b access %b enable %b tvalid %b tready %b coef0.A_MEN %b reg_ack %b",
               cycle, dut.core_rst_n_sync, dut.u_bist.state, dut.u_bist.bist_command.enable, dut.u_bist.bist_command.hold,
               dut.u_reconstruct.u_line_ram_1.bist_enable, dut.u_bist.bist_active, dut.u_bist.bist_clock_enable,
               dut.u_input.u_coefficient_ram_0.functional_enable, dut.u_registers.request_core,
               dut.u_registers.u_file.access, dut.enable, s_axis_tvalid, s_axis_tready,
               dut.u_input.u_coefficient_ram_0.port_a_enable, reg_ack);
    end
  end

  always @(posedge reg_ack) begin
    if (measuring && ack_rise < 0) begin
      ack_rise      = cycle;
      ack_rise_time = $realtime;
    end
  end

  // ==========================================================================
  //  Register port
  // ==========================================================================

  function automatic void report(bit pass, string item);
    $display("%s  %s", pass ? "PASS" : "FAIL", item);
    if (!pass) failures++;
  endfunction

  task automatic finish_run();
    if (failures == 0 && differences == 0) begin
      $display("release-cycles PASS  0 items failed, 0 stated figures differ, release %s at %0g ns",
               release_name, core_period);
    end else begin
      $display("release-cycles FAIL  %0d items failed, %0d stated figures differ, release %s at %0g ns",
               failures, differences, release_name, core_period);
      $error("release-cycles: items failed or figures differ");
    end
    $finish;
  endtask

  // Four-phase handshake with a time-out on each edge of reg_ack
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
  //  Printing
  // ==========================================================================

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  // One line per event: case, event, cycle, offset, stated offset
  function automatic void event_line(string name, string label, int value, int origin, int stated);
    string offset;
    string verdict;
    if (value < 0) begin
      report(0, $sformatf("%s: %s not seen", name, label));
      $display("cycles %s %s %8s %8s %8s %s", pad(name, 6), pad(label, 44), "-", "-",
               stated == -999 ? "-" : $sformatf("%0d", stated), "not seen");
      return;
    end
    offset = $sformatf("%0d", value - origin);
    if (stated == -999) verdict = "";
    else if (value - origin == stated) verdict = "holds";
    else begin
      verdict = "differs";
      differences++;
    end
    $display("cycles %s %s %8d %8s %8s %s", pad(name, 6), pad(label, 44), value, offset,
             stated == -999 ? "-" : $sformatf("%0d", stated), verdict);
  endfunction

  function automatic int stated(int value_1_4, int value_1_5);
    return release_name == "1.4" ? value_1_4 : value_1_5;
  endfunction

  function automatic void print_reset(string name, bit offer_header);
    event_line(name, "R, first cycle with core_rst_n_sync 1", reset_release, reset_release, 0);
    event_line(name, "last cycle with bist_clock_enable 1", clock_enable_fall - 1, reset_release, 3);
    event_line(name, "CONTROL write performed (access)", control_write, reset_release, 2);
    event_line(name, "ENABLE 1", enable_rise, reset_release, -999);
    event_line(name, "s_axis_tready rises", ready_rise, reset_release, stated(4, 5));
    if (offer_header) event_line(name, "beat accepted", first_accept, reset_release, -999);
    event_line(name, "reg_ack rises (core cycle in progress)", ack_rise, reset_release, -999);
    if (ack_rise >= 0 && ready_rise >= 0) begin
      report(ready_rise < ack_rise, $sformatf("%s: s_axis_tready rises before reg_ack, which rises %0.2f ns after cycle R starts",
                                              name, ack_rise_time - release_time));
    end
    $display("cycles %s %s %8d", pad(name, 6), pad("cycles with tready 1, a collar holding ports", 44), held_ready);
  endfunction

  function automatic void print_bist(string name);
    event_line(name, "M, last cycle in MARCH", march_last, march_last, 0);
    report(march_last_final, $sformatf("%s: M is the final step (element 5, address 255, group 2)", name));
    event_line(name, "last compare in a collar", wrapper_probe_pkg::last_compare, march_last, 5);
    event_line(name, "last BIST enable pin falls", wrapper_probe_pkg::last_enable_fall, march_last, 5);
    event_line(name, "bist_active falls", active_fall, march_last, 6);
    event_line(name, "BIST.BUSY falls (core side)", busy_fall, march_last, 7);
    event_line(name, "BIST.DONE rises (core side)", done_rise, march_last, -999);
    event_line(name, "first functional_enable rises", wrapper_probe_pkg::first_release, march_last, 9);
    event_line(name, "last functional_enable rises", wrapper_probe_pkg::last_release, march_last, 9);
    report(wrapper_probe_pkg::releases == MACROS,
           $sformatf("%s: functional_enable rises in %0d of %0d wrappers", name, wrapper_probe_pkg::releases, MACROS));
    event_line(name, "bist_clock_enable falls", clock_enable_fall, march_last, 10);
    event_line(name, "first beat accepted", first_accept, march_last, stated(7, 11));
    event_line(name, "header written to coefficient RAM 0", header_write, march_last, stated(9, 13));
    event_line(name, "first functional macro access", wrapper_probe_pkg::first_access, march_last, -999);
    report(wrapper_probe_pkg::held_access == 0,
           $sformatf("%s: %0d functional accesses with a collar holding its ports", name, wrapper_probe_pkg::held_access));
    $display("cycles %s %s %8d", pad(name, 6), pad("cycles with tready 1, a collar holding ports", 44), held_ready);
  endfunction

  // ==========================================================================
  //  Run
  // ==========================================================================

  // Reset with a CONTROL write that waits through it
  task automatic reset_with_waiting_write(string name, bit offer_header);
    clear_events();
    wrapper_probe_pkg::armed = 1'b1;
    measuring                = 1'b1;
    core_rst_n               = 1'b0;
    s_axis_tvalid            = offer_header;
    fork
      write_register(REGISTER_CONTROL, 32'h1);
      begin
        #(RESET_LENGTH);
        report(dut.u_registers.u_port.request === 1'b1,
               $sformatf("%s: request level high while the core is in reset", name));
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait (reset_release >= 0);
    while (cycle < reset_release + WINDOW) @(posedge core_clk);
    @(negedge core_clk);
    measuring = 1'b0;
    print_reset(name, offer_header);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] bist;
    int          start_cycle;

    // Power-up: register side first, the core later
    clear_events();
    #(80.0);
    reg_rst_n = 1'b1;
    reset_with_waiting_write("reset1", 1'b1);

    // Core reset with a macroblock in the input, stream stopped
    s_axis_tvalid = 1'b0;
    repeat (20) @(posedge core_clk);
    reset_with_waiting_write("reset2", 1'b0);

    // BIST run with ENABLE 1, header offered from inside the run
    clear_events();
    write_register(REGISTER_BIST, 32'h1);
    start_cycle = cycle;
    read_register(REGISTER_STATUS, status);
    report(status[STATUS_REFUSED] === 1'b0, $sformatf("STATUS 0x%08h after the start shows no refusal", status));
    read_register(REGISTER_BIST, bist);
    report(bist[BIST_BUSY] === 1'b1, $sformatf("BIST 0x%08h after the start shows BUSY", bist));
    @(negedge core_clk);
    s_axis_tvalid            = 1'b1;
    wrapper_probe_pkg::armed = 1'b1;
    measuring                = 1'b1;
    while (bist[BIST_DONE] !== 1'b1 && cycle - start_cycle < RUN_TIMEOUT) begin
      #(POLL_GAP);
      read_register(REGISTER_BIST, bist);
    end
    report(bist[BIST_DONE] === 1'b1 && bist[BIST_BUSY] === 1'b0 && bist[11:0] === 12'h000,
           $sformatf("BIST 0x%08h shows DONE, not BUSY and no FAIL", bist));
    while (cycle < march_last + WINDOW) @(posedge core_clk);
    @(negedge core_clk);
    measuring = 1'b0;
    print_bist("bist");

    finish_run();
  end

endmodule
