// ============================================================================
//  reset_x_tb.sv    Control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  //  Settings
  // ==========================================================================

  localparam realtime REG_PERIOD   = 20.0;
  localparam realtime REG_PHASE    = 3.3;
  localparam realtime RESET_LENGTH = 80.0;
  localparam realtime SETTLE_TIME  = 1000.0;
  localparam int      ACK_TIMEOUT  = 60;

  localparam logic [7:0]  REGISTER_CONTROL = 8'h01;
  localparam logic [31:0] CONTROL_RESET    = 32'h0;
  localparam int          HEADER_QP_BIT    = 1;

  string   order = "both";
  bit      access_failed;
  realtime core_period;

  // ==========================================================================
  //  Design under test
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        reg_clk    = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n  = 1'b1;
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

  // A domain's clock starts with its reset, so that logic that was never
  // reset does not run its assertions on unknown state meanwhile.
  bit core_clock_on;
  bit reg_clock_on;

  // The core period comes from the speed grade, so a run without it must stop
  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period) || !(core_period > 0.0)) begin
      $display("reset-x FAIL  no core period, give +core_period_ns=NS");
      $fatal(1, "reset-x: +core_period_ns is missing or not a period");
    end
    forever #(core_period / 2) core_clk = core_clock_on && !core_clk;
  end

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = reg_clock_on && !reg_clk;
  end

  // ==========================================================================
  //  Watching the outputs
  // ==========================================================================

  localparam int OUTPUTS = 5;

  localparam int S_AXIS_TREADY = 0;
  localparam int M_AXIS_TVALID = 1;
  localparam int M_AXIS_TLAST  = 2;
  localparam int M_AXIS_TUSER  = 3;

  string   output_names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                                      "m_axis_tuser", "reg_ack"};
  bit      core_domain  [OUTPUTS] = '{1, 1, 1, 1, 0};
  bit      watching     [OUTPUTS];
  bit      failed       [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      samples      [OUTPUTS];

  function automatic logic output_value(int index);
    case (index)
      S_AXIS_TREADY: return s_axis_tready;
      M_AXIS_TVALID: return m_axis_tvalid;
      M_AXIS_TLAST:  return m_axis_tlast;
      M_AXIS_TUSER:  return m_axis_tuser;
      default:       return reg_ack;
    endcase
  endfunction

  function automatic void sample(int index);
    samples[index]++;
    if ($isunknown(output_value(index)) && !failed[index]) begin
      failed[index]        = 1'b1;
      first_unknown[index] = $realtime;
    end
  endfunction

  function automatic void sample_domain(bit core);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (core_domain[index] == core) sample(index);
    end
  endfunction

  // Once its reset has acted, an output is sampled at every falling edge of
  // its own clock, half a cycle after the register behind it has switched.
  always @(negedge core_clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (watching[index] && core_domain[index]) sample(index);
    end
  end

  always @(negedge reg_clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (watching[index] && !core_domain[index]) sample(index);
    end
  end

  function automatic void watch_domain(bit core);
    sample_domain(core);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (core_domain[index] == core) watching[index] = 1'b1;
    end
  endfunction

  // ==========================================================================
  //  Register access
  // ==========================================================================

  task automatic access_register(input  bit          write,
                                 input  logic [7:0]  address,
                                 input  logic [31:0] data,
                                 output logic [31:0] read_value);
    int cycles;

    @(posedge reg_clk);
    #1;
    reg_addr  = address;
    reg_wdata = data;
    reg_write = write;
    reg_req   = 1'b1;

    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      cycles++;
    end
    #1;
    read_value = reg_rdata;
    reg_req    = 1'b0;

    while (reg_ack !== 1'b0 && cycles < 2 * ACK_TIMEOUT) begin
      @(posedge reg_clk);
      cycles++;
    end
    #1;
    reg_write = 1'b0;

    if (cycles >= 2 * ACK_TIMEOUT) begin
      $display("FAIL  %s register %s 0x%02h got no complete handshake", order,
               write ? "write" : "read", address);
      access_failed = 1'b1;
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access_register(1'b1, address, data, ignored);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    access_register(1'b0, address, 32'd0, data);
  endtask

  // ==========================================================================
  //  Sequence
  // ==========================================================================

  // Each order applies the named reset alone for its minimum length, checks
  // that domain's outputs, and then applies the other one with it.
  initial begin
    int          failures;
    logic [31:0] control;

    void'($value$plusargs("order=%s", order));
    if (!(order inside {"both", "core_first", "reg_first"})) begin
      $display("FAIL  unknown order %s", order);
      $fatal(1, "reset-x: order must be both, core_first or reg_first");
    end

    case (order)
      "both": begin
        core_rst_n    = 1'b0;
        reg_rst_n     = 1'b0;
        core_clock_on = 1'b1;
        reg_clock_on  = 1'b1;
        #(RESET_LENGTH);
        watch_domain(1);
        watch_domain(0);
      end

      "core_first": begin
        core_rst_n    = 1'b0;
        core_clock_on = 1'b1;
        #(RESET_LENGTH);
        watch_domain(1);
        reg_rst_n    = 1'b0;
        reg_clock_on = 1'b1;
        #(RESET_LENGTH);
        watch_domain(0);
      end

      "reg_first": begin
        reg_rst_n    = 1'b0;
        reg_clock_on = 1'b1;
        #(RESET_LENGTH);
        watch_domain(0);
        core_rst_n    = 1'b0;
        core_clock_on = 1'b1;
        #(RESET_LENGTH);
        watch_domain(1);
      end
    endcase

    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    #(SETTLE_TIME);

    // CONTROL before any write, ENABLE and HEADER_QP from their reset
    read_register(REGISTER_CONTROL, control);

    // Known outputs must hold once the input takes beats again
    write_register(REGISTER_CONTROL, 32'h1);
    #(SETTLE_TIME);

    // Report
    failures = int'(access_failed);
    if (control === CONTROL_RESET) begin
      $display("PASS  %s CONTROL reads 0x%08h after reset, HEADER_QP %b", order, control,
               control[HEADER_QP_BIT]);
    end else begin
      failures++;
      $display("FAIL  %s CONTROL reads 0x%08h after reset, HEADER_QP %b, expected 0x%08h", order,
               control, control[HEADER_QP_BIT], CONTROL_RESET);
    end
    if (s_axis_tready === 1'b1) begin
      $display("PASS  %s s_axis_tready high after ENABLE", order);
    end else begin
      failures++;
      $display("FAIL  %s s_axis_tready is %b after ENABLE, expected 1", order, s_axis_tready);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (failed[index]) begin
        failures++;
        $display("FAIL  %s %s unknown at %0.1f ns", order, output_names[index],
                 first_unknown[index]);
      end else begin
        $display("PASS  %s %s known in %0d samples", order, output_names[index],
                 samples[index]);
      end
    end

    if (failures == 0) begin
      $display("reset-x PASS  %s at %0g ns: %0d of %0d outputs known, CONTROL at its reset value",
               order, core_period, OUTPUTS, OUTPUTS);
    end else begin
      $display("reset-x FAIL  %s at %0g ns: %0d items failed", order, core_period, failures);
      $error("reset-x: unknown control output or register");
    end
    $finish;
  end

endmodule
