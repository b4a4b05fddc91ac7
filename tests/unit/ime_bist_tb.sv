// ============================================================================
// ime_bist_tb.sv
// SRAM wrappers and the memory BIST run
// ============================================================================

`timescale 1ns/1ps

module ime_bist_tb;

  import ime_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = !clk;

  logic              bist_start;
  bist_command_t     bist_command;
  bist_command_t     memory_command;
  bist_command_t     bad_command;
  logic              bist_active;
  logic              bist_clock_enable;
  logic              bist_done;
  logic [11:0]       bist_fail;
  logic              write_enable [12];
  logic [7:0]        write_address [12];
  logic [31:0]       write_data [12];
  logic              read_enable [12];
  logic [7:0]        read_address [12];
  logic [31:0]       read_data [12];
  logic              bad_input;

  ime_bist u_bist (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .bist_start        (bist_start),
    .bist_command      (bist_command),
    .bist_active       (bist_active),
    .bist_clock_enable (bist_clock_enable),
    .bist_done         (bist_done)
  );

  // Group 0 coefficient, 1 pixel, 2 FIFO and line, as in the fail mask
  assign memory_command = bad_input ? bad_command : bist_command;

  for (genvar m = 0; m < 12; m++) begin : g_ram
    localparam int GROUP = m < 4 ? 1 : m < 8 ? 0 : 2;

    ime_sram_2p #(.BIST_GROUP(GROUP)) u_ram (
      .clk               (clk),
      .rst_n             (rst_n),
      .write_enable      (write_enable[m]),
      .write_address     (write_address[m]),
      .write_data        (write_data[m]),
      .read_enable       (read_enable[m]),
      .read_address      (read_address[m]),
      .read_data         (read_data[m]),
      .bist_command      (memory_command),
      .bist_clock_enable (bist_clock_enable || bad_input),
      .scan_en           (1'b0),
      .bist_fail         (bist_fail[m])
    );
  end

  int failures;

  // Control outputs are known from reset on
  always_ff @(posedge clk) begin
    if (rst_n && $isunknown({bist_active, bist_done, bist_fail})) begin
      $error("unknown control output");
      failures++;
    end
  end

  int cycle;
  int start_cycle;
  int run_cycles;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (bist_start) begin
      start_cycle <= cycle;
    end
    if (bist_done) begin
      run_cycles <= cycle - start_cycle;
    end
  end

  // ==========================================================================
  // Functional traffic
  // ==========================================================================

  task automatic functional_check();
    logic [31:0] contents [12][16];
    for (int a = 0; a < 16; a++) begin
      @(negedge clk);
      for (int m = 0; m < 12; m++) begin
        contents[m][a]   = 32'($urandom);
        write_enable[m]  = 1'b1;
        write_address[m] = 8'(a * 13);
        write_data[m]    = contents[m][a];
      end
    end
    @(negedge clk);
    for (int m = 0; m < 12; m++) begin
      write_enable[m] = 1'b0;
    end
    for (int a = 0; a < 17; a++) begin
      if (a < 16) begin
        for (int m = 0; m < 12; m++) begin
          read_enable[m]  = 1'b1;
          read_address[m] = 8'(a * 13);
        end
      end else begin
        for (int m = 0; m < 12; m++) begin
          read_enable[m] = 1'b0;
        end
      end
      @(negedge clk);
      if (a >= 1) begin
        for (int m = 0; m < 12; m++) begin
          if (read_data[m] !== contents[m][a - 1]) begin
            $error("macro %0d address %0d reads %h, expected %h", m, (a - 1) * 13, read_data[m], contents[m][a - 1]);
            failures++;
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int fault_macro;
    bist_start  = 1'b0;
    bad_input   = 1'b0;
    bad_command = '0;
    failures    = 0;
    cycle       = 0;
    for (int m = 0; m < 12; m++) begin
      write_enable[m]  = 1'b0;
      write_address[m] = '0;
      write_data[m]    = '0;
      read_enable[m]   = 1'b0;
      read_address[m]  = '0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    functional_check();

    // Clean run
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    wait (bist_done);
    repeat (2) @(negedge clk);
    if (bist_fail !== 12'd0) begin
      $error("clean run fails %h", bist_fail);
      failures++;
    end
    $display("FIGURE bist_cycles %0d", run_cycles);

    // Every macro holds the background after a run. The collars return the
    // functional ports three cycles after bist_active falls.
    wait (!bist_active);
    repeat (3) @(negedge clk);
    for (int m = 0; m < 12; m++) begin
      read_enable[m]  = 1'b1;
      read_address[m] = 8'd77;
    end
    @(negedge clk);
    for (int m = 0; m < 12; m++) begin
      read_enable[m] = 1'b0;
    end
    @(negedge clk);
    for (int m = 0; m < 12; m++) begin
      if (read_data[m] !== BIST_BACKGROUND) begin
        $error("macro %0d holds %h after the run", m, read_data[m]);
        failures++;
      end
    end

    functional_check();

    // A cell flipped during the march is found in its own macro only
    for (int n = 0; n < 3; n++) begin
      logic [1:0] fault_group;
      fault_macro = $urandom_range(0, 11);
      fault_group = fault_macro < 4 ? 2'd1 : fault_macro < 8 ? 2'd0 : 2'd2;
      @(negedge clk);
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
      wait (u_bist.group == fault_group && u_bist.element == 3'd3 && u_bist.address_count == 8'd100);
      @(negedge clk);
      case (fault_macro)
      0: g_ram[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      1: g_ram[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      2: g_ram[2].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[2].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      3: g_ram[3].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[3].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      4: g_ram[4].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[4].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      5: g_ram[5].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[5].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      6: g_ram[6].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[6].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      7: g_ram[7].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[7].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      8: g_ram[8].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[8].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      9: g_ram[9].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[9].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      10: g_ram[10].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[10].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      default: g_ram[11].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9] = ~g_ram[11].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][9];
      endcase
      wait (bist_done);
      @(negedge clk);
      if (bist_fail !== 12'(1 << fault_macro)) begin
        $error("flip in macro %0d reported as %h", fault_macro, bist_fail);
        failures++;
      end
    end

    // The datasheet spacing check must catch an access next to an enable change
    if ($test$plusargs("bad_spacing")) begin
      bad_input = 1'b1;
      @(negedge clk);
      bad_command.hold   = 1'b1;
      bad_command.group  = 2'd0;
      @(negedge clk);
      bad_command.enable = 1'b1;
      bad_command.write  = 1'b1;
      bad_command.first  = 1'b1;
      repeat (4) @(negedge clk);
    end

    // And the port conflict check a read and write of one address
    if ($test$plusargs("bad_conflict")) begin
      write_enable[0]  = 1'b1;
      write_address[0] = 8'd9;
      read_enable[0]   = 1'b1;
      read_address[0]  = 8'd9;
      repeat (2) @(negedge clk);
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
