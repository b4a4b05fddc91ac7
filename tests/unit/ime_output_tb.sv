// ============================================================================
// ime_output_tb.sv
// Output unit stream, back-pressure and latency
// ============================================================================

`timescale 1ns/1ps

module ime_output_tb;

  import ime_pkg::*;

  localparam int MACROBLOCKS = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = !clk;

  logic              header_valid;
  logic              header_ready;
  logic [31:0]       header_word;
  logic              block_valid;
  logic              block_ready;
  logic [31:0]       block_word;
  logic [15:0][15:0] block_levels;
  logic [31:0]       m_axis_tdata;
  logic              m_axis_tuser;
  logic              m_axis_tlast;
  logic              m_axis_tvalid;
  logic              m_axis_tready;
  logic              bist_active;
  logic [1:0]        bist_fail;
  logic              busy;

  ime_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .header_valid  (header_valid),
    .header_ready  (header_ready),
    .header_word   (header_word),
    .block_valid   (block_valid),
    .block_ready   (block_ready),
    .block_word    (block_word),
    .block_levels  (block_levels),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .bist_active   (bist_active),
    .bist_command  ('0),
    .bist_fail     (bist_fail),
    .busy          (busy)
  );

  typedef struct {
    logic [31:0] data;
    logic        user;
    logic        last;
  } word_t;

  word_t expected [$];
  int    failures;
  int    words_seen;
  int    cycle;
  int    handshake_cycle;
  int    latency_block;
  int    latency_header;
  logic  measure;
  logic  header_measure;
  int    stall_mode;
  int    seed;

  // ==========================================================================
  // Sink
  // ==========================================================================

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        $error("unexpected word %h", m_axis_tdata);
        failures++;
      end else begin
        if (m_axis_tdata !== expected[0].data || m_axis_tuser !== expected[0].user || m_axis_tlast !== expected[0].last) begin
          $error("word %0d: %h user %b last %b, expected %h user %b last %b", words_seen, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                 expected[0].data, expected[0].user, expected[0].last);
          failures++;
        end
        expected.pop_front();
      end
      words_seen++;
    end
    if (rst_n && bist_active && m_axis_tvalid) begin
      $error("m_axis_tvalid during BIST");
      failures++;
    end
  end

  // Control outputs are known from reset on
  always_ff @(posedge clk) begin
    if (rst_n && $isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast, header_ready, block_ready, busy, bist_fail})) begin
      $error("unknown control output");
      failures++;
    end
  end

  // Latency from a handshake to the first cycle with the word valid
  always_ff @(posedge clk) begin
    if (block_valid && block_ready && !busy) begin
      measure         <= 1'b1;
      header_measure  <= 1'b0;
      handshake_cycle <= cycle;
    end else if (header_valid && header_ready && !busy) begin
      measure         <= 1'b1;
      header_measure  <= 1'b1;
      handshake_cycle <= cycle;
    end else if (measure && m_axis_tvalid) begin
      measure <= 1'b0;
      if (header_measure) begin
        if (latency_header != 0 && latency_header != cycle - handshake_cycle) begin
          $error("header latency changed from %0d to %0d", latency_header, cycle - handshake_cycle);
          failures++;
        end
        latency_header <= cycle - handshake_cycle;
      end else begin
        if (latency_block != 0 && latency_block != cycle - handshake_cycle) begin
          $error("block latency changed from %0d to %0d", latency_block, cycle - handshake_cycle);
          failures++;
        end
        latency_block <= cycle - handshake_cycle;
      end
    end
  end

  initial begin
    m_axis_tready = 1'b0;
    forever begin
      @(negedge clk);
      case (stall_mode)
        0: m_axis_tready = 1'b1;
        1: m_axis_tready = $urandom_range(0, 2) != 0;
        default: m_axis_tready = 1'b0;
      endcase
    end
  end

  // ==========================================================================
  // Loop stand-in
  // ==========================================================================

  task automatic send_block(input int k);
    word_t word;
    block_word = {24'd0, 4'($urandom_range(0, 8)), 4'(k)};
    for (int n = 0; n < 16; n++) begin
      block_levels[n] = 16'($urandom);
    end
    block_valid = 1'b1;
    word.data = block_word;
    word.user = 1'b0;
    word.last = 1'b0;
    expected.push_back(word);
    for (int n = 0; n < 8; n++) begin
      word.data = {block_levels[2*n + 1], block_levels[2*n]};
      word.last = k == 15 && n == 7;
      expected.push_back(word);
    end
  endtask

  // Handshakes are seen by the clock edge and acted on at the falling edge
  logic block_taken;
  logic header_taken;

  always_ff @(posedge clk) begin
    block_taken  <= block_valid && block_ready;
    header_taken <= header_valid && header_ready;
  end

  task automatic wait_block_taken();
    do begin
      @(negedge clk);
    end while (!block_taken);
    block_valid = 1'b0;
  endtask

  task automatic wait_header_taken();
    do begin
      @(negedge clk);
    end while (!header_taken);
    header_valid = 1'b0;
  endtask

  task automatic send_macroblock(input int gap);
    word_t word;
    header_word  = 32'($urandom) & 32'h3fff_7f3f;
    header_valid = 1'b1;
    word.data = header_word;
    word.user = 1'b1;
    word.last = 1'b0;
    expected.push_back(word);
    wait_header_taken();
    for (int k = 0; k < 16; k++) begin
      repeat (gap) @(negedge clk);
      send_block(k);
      wait_block_taken();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    header_valid = 1'b0;
    block_valid  = 1'b0;
    header_word  = '0;
    block_word   = '0;
    block_levels = '0;
    bist_active  = 1'b0;
    failures     = 0;
    words_seen   = 0;
    cycle        = 0;
    measure      = 1'b0;
    latency_block  = 0;
    latency_header = 0;
    stall_mode   = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Sparse blocks into an empty FIFO, for the fixed latency
    for (int n = 0; n < 2; n++) begin
      send_macroblock(20);
    end

    // Back-to-back blocks with random back-pressure
    stall_mode = 1;
    for (int n = 0; n < MACROBLOCKS / 2; n++) begin
      send_macroblock($urandom_range(0, 6));
    end

    // Sink stopped until the FIFO fills
    stall_mode = 2;
    fork
      for (int n = 0; n < 4; n++) begin
        send_macroblock(0);
      end
    join_none
    repeat (600) @(negedge clk);
    if (block_ready || u_output.fifo_count < 10'd504) begin
      $error("FIFO not full with the sink stopped: count %0d", u_output.fifo_count);
      failures++;
    end
    stall_mode = 1;
    wait fork;
    while (expected.size() != 0) begin
      @(negedge clk);
    end

    // Core reset in the middle of a macroblock clears the FIFO
    stall_mode = 2;
    fork
      send_macroblock(2);
    join_none
    repeat (60) @(negedge clk);
    disable fork;
    header_valid = 1'b0;
    block_valid  = 1'b0;
    rst_n = 1'b0;
    expected.delete();
    repeat (3) @(negedge clk);
    if (m_axis_tvalid || busy) begin
      $error("output active in reset");
      failures++;
    end
    rst_n = 1'b1;
    stall_mode = 1;
    send_macroblock(3);
    while (expected.size() != 0) begin
      @(negedge clk);
    end

    // Stream held during a BIST run
    repeat (5) @(negedge clk);
    bist_active = 1'b1;
    repeat (20) @(negedge clk);
    bist_active = 1'b0;
    send_macroblock(1);
    while (expected.size() != 0 || busy) begin
      @(negedge clk);
    end

    $display("FIGURE block_latency %0d", latency_block);
    $display("FIGURE header_latency %0d", latency_header);
    $display("words %0d", words_seen);
    if (latency_block == 0 || latency_header == 0) begin
      $error("latency not measured");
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
