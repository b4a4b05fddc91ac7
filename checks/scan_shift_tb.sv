// ============================================================================
//  scan_shift_tb.sv    Shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  //  Settings
  // ==========================================================================

  localparam realtime SHIFT_PERIOD = 20.0;
  localparam realtime SAMPLE_LEAD  = 1.0;
  localparam int      CHAINS       = 8;
  localparam int      MAX_LENGTH   = 4096;
  localparam int      WINDOW       = 256;
  localparam int      SEARCH_SLACK = 16;

  // ==========================================================================
  //  Design under test
  // ==========================================================================

  logic               shift_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in   = '0;
  logic [CHAINS-1:0]  scan_out;

  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Both clocks come from the tester in phase during shift, and the resets
  // stay released, since test_mode takes them straight from the ports.
  ime dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .reg_clk       (shift_clk),
    .reg_rst_n     (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial forever #(SHIFT_PERIOD / 2) shift_clk = !shift_clk;

  // ==========================================================================
  //  Chain list
  // ==========================================================================

  int    failures;
  int    lengths [CHAINS];
  bit    listed  [CHAINS];
  string first_flop [CHAINS];
  string last_flop  [CHAINS];

  function automatic void report(bit pass, string item);
    $display("%s  %s", pass ? "PASS" : "FAIL", item);
    if (!pass) failures++;
  endfunction

  function automatic string plain_row(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] inside {",", "\t", "\n", "\015"}) text[i] = " ";
    end
    return text;
  endfunction

  // Rows are "chain length first_flop last_flop", with an optional header
  // row and # comments. Any other row stops the check.
  function automatic bit read_chains(string path);
    int    file;
    int    row;
    string line;
    string word;
    int    chain;
    int    length;
    string first;
    string last;

    file = $fopen(path, "r");
    if (file == 0) begin
      report(0, $sformatf("chain list %s cannot be read", path));
      return 0;
    end

    row = 0;
    while ($fgets(line, file) > 0) begin
      row++;
      line = plain_row(line);
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#") continue;
      if (word.tolower() == "chain") continue;
      if ($sscanf(line, "%d %d %s %s", chain, length, first, last) != 4
          || chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH
          || listed[chain]) begin
        report(0, $sformatf("chain list row %0d not understood: %s", row, line));
        $fclose(file);
        return 0;
      end
      listed[chain]     = 1'b1;
      lengths[chain]    = length;
      first_flop[chain] = first;
      last_flop[chain]  = last;
    end
    $fclose(file);

    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) begin
        report(0, $sformatf("chain list %s has no chain %0d", path, index));
        return 0;
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  //  Shift
  // ==========================================================================

  // Every chain gets its own random stream. The bit driven before edge n
  // must appear at scan_out before edge n + length, so a lock-up latch that
  // is open while the clock is low adds no cycle.
  bit shifted_in  [CHAINS][];
  bit shifted_out [CHAINS][];
  bit known_out   [CHAINS][];

  function automatic bit delayed_by(int chain, int latency, int from, int to);
    for (int cycle = from; cycle < to; cycle++) begin
      if (!known_out[chain][cycle] || shifted_out[chain][cycle] != shifted_in[chain][cycle - latency]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    string chains_path;
    int    longest;
    int    cycles;
    int    seed;
    int    passed;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      report(0, "no chain list given (+chains=FILE)");
      finish_run(0);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!read_chains(chains_path)) finish_run(0);

    longest = 0;
    foreach (lengths[index]) longest = lengths[index] > longest ? lengths[index] : longest;
    cycles = longest + SEARCH_SLACK + WINDOW;

    foreach (shifted_in[index]) begin
      shifted_in[index]  = new[cycles];
      shifted_out[index] = new[cycles];
      known_out[index]   = new[cycles];
    end
    void'($urandom(seed));
    foreach (shifted_in[index, cycle]) shifted_in[index][cycle] = 1'($urandom);

    // Drive on the falling edge, sample just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int index = 0; index < CHAINS; index++) scan_in[index] = shifted_in[index][cycle];
      #(SHIFT_PERIOD / 2 - SAMPLE_LEAD);
      for (int index = 0; index < CHAINS; index++) begin
        known_out[index][cycle]   = !$isunknown(scan_out[index]);
        shifted_out[index][cycle] = scan_out[index] === 1'b1;
      end
    end

    // Compare each chain over the last WINDOW cycles
    passed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      int measured;
      measured = -1;
      if (delayed_by(index, lengths[index], cycles - WINDOW, cycles)) begin
        report(1, $sformatf("chain %0d shifts %0d bits through %0d flops (%s to %s)", index,
                            WINDOW, lengths[index], first_flop[index], last_flop[index]));
        passed++;
        continue;
      end
      for (int latency = 0; latency <= longest + SEARCH_SLACK && measured < 0; latency++) begin
        if (delayed_by(index, latency, cycles - WINDOW, cycles)) measured = latency;
      end
      if (measured >= 0) begin
        report(0, $sformatf("chain %0d delays by %0d cycles, listed with %0d flops", index,
                            measured, lengths[index]));
      end else begin
        report(0, $sformatf("chain %0d: scan_out[%0d] follows scan_in[%0d] at no delay up to %0d",
                            index, index, index, longest + SEARCH_SLACK));
      end
    end

    finish_run(passed);
  end

  task automatic finish_run(int passed);
    if (failures == 0) begin
      $display("scan-shift PASS  %0d of %0d chains", passed, CHAINS);
    end else begin
      $display("scan-shift FAIL  %0d of %0d chains pass, %0d items failed", passed, CHAINS, failures);
      $error("scan-shift: chain check failed");
    end
    $finish;
  endtask

endmodule
