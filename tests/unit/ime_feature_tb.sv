// ============================================================================
// ime_feature_tb.sv
// Input and feature units against a behavioural model
// ============================================================================

`timescale 1ns/1ps

module ime_feature_tb;

  import ime_pkg::*;

  parameter int LANES = 3;

  localparam int MACROBLOCKS = 60;

  // ==========================================================================
  // Model constants
  // ==========================================================================

  int K [2][2][8] = '{
    '{'{91, 82, 0, -29, 0, 19, 0, -16}, '{0, 34, 84, 70, 0, -46, -35, -7}},
    '{'{91, -82, 0, 29, 0, -19, 0, 16}, '{0, 34, -84, 70, 0, -46, 35, -7}}
  };

  // ==========================================================================
  // Design
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = !clk;

  logic [63:0]       s_axis_tdata;
  logic              s_axis_tuser;
  logic              s_axis_tlast;
  logic              s_axis_tvalid;
  logic              s_axis_tready;
  logic              enable;
  logic [5:0]        qp;
  logic [6:0]        width;
  logic [15:0]       threshold_flat;
  logic [15:0]       threshold_diag;
  logic [11:0]       default_modes;
  logic [8:0][7:0]   bias;
  logic [3:0]        sequence_number;
  logic              stream_hold;
  logic              bist_active;
  logic              bist_done;
  logic              framing_error;
  logic              input_busy;
  logic              feature_busy;
  logic              mb_pending;
  logic [1:0]        mb_pending_slot;
  logic              mb_taken;
  logic              coefficient_read_enable;
  logic [7:0]        coefficient_read_address;
  logic [127:0]      coefficient_read_data;
  logic              pixel_read_enable;
  logic [1:0]        pixel_read_slot;
  logic [3:0]        pixel_read_block;
  logic [127:0]      pixel_read_data;
  logic              mb_release;
  bist_command_t     bist_command;
  logic [7:0]        bist_fail;
  mb_descriptor_t    mb_descriptor;
  candidate_table_t  mb_candidates;
  logic              mb_valid;
  logic              mb_ready;

  assign bist_command = '0;

  ime_input u_input (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .s_axis_tdata             (s_axis_tdata),
    .s_axis_tuser             (s_axis_tuser),
    .s_axis_tlast             (s_axis_tlast),
    .s_axis_tvalid            (s_axis_tvalid),
    .s_axis_tready            (s_axis_tready),
    .enable                   (enable),
    .header_qp                (1'b0),
    .qp                       (qp),
    .width                    (width),
    .threshold_flat           (threshold_flat),
    .threshold_diag           (threshold_diag),
    .default_modes            (default_modes),
    .bias                     (bias),
    .sequence_number          (sequence_number),
    .stream_hold              (stream_hold),
    .bist_active              (bist_active),
    .bist_done                (bist_done),
    .framing_error            (framing_error),
    .busy                     (input_busy),
    .mb_pending               (mb_pending),
    .mb_pending_slot          (mb_pending_slot),
    .mb_taken                 (mb_taken),
    .coefficient_read_enable  (coefficient_read_enable),
    .coefficient_read_address (coefficient_read_address),
    .coefficient_read_data    (coefficient_read_data),
    .pixel_read_enable        (pixel_read_enable),
    .pixel_read_slot          (pixel_read_slot),
    .pixel_read_block         (pixel_read_block),
    .pixel_read_data          (pixel_read_data),
    .mb_release               (mb_release),
    .bist_command             (bist_command),
    .bist_fail                (bist_fail)
  );

  ime_feature #(.LANES(LANES)) u_feature (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (1'b0),
    .mb_pending               (mb_pending),
    .mb_pending_slot          (mb_pending_slot),
    .mb_taken                 (mb_taken),
    .coefficient_read_enable  (coefficient_read_enable),
    .coefficient_read_address (coefficient_read_address),
    .coefficient_read_data    (coefficient_read_data),
    .mb_descriptor            (mb_descriptor),
    .mb_candidates            (mb_candidates),
    .mb_valid                 (mb_valid),
    .mb_ready                 (mb_ready),
    .busy                     (feature_busy)
  );

  // ==========================================================================
  // Settings history
  // ==========================================================================

  typedef struct {
    logic [5:0]      qp;
    logic [15:0]     threshold_flat;
    logic [15:0]     threshold_diag;
    logic [11:0]     default_modes;
    logic [8:0][7:0] bias;
  } settings_t;

  settings_t history [16];

  task automatic change_settings();
    settings_t next;
    next.qp             = 6'($urandom_range(0, 51));
    next.threshold_flat = $urandom_range(0, 3) == 0 ? 16'hffff : 16'($urandom_range(0, 3000));
    next.threshold_diag = 16'($urandom_range(0, 2000));
    next.default_modes  = 12'($urandom);
    for (int m = 0; m < 9; m++) begin
      next.bias[m] = 8'($urandom);
    end
    @(negedge clk);
    history[4'(sequence_number + 4'd1)] = next;
    qp              = next.qp;
    threshold_flat  = next.threshold_flat;
    threshold_diag  = next.threshold_diag;
    default_modes   = next.default_modes;
    bias            = next.bias;
    sequence_number = sequence_number + 4'd1;
  endtask

  // ==========================================================================
  // Macroblock model
  // ==========================================================================

  typedef struct {
    logic [6:0]      mb_x;
    logic [7:0]      mb_y;
    logic            picture_start;
    logic            coeff_valid;
    logic [6:0]      working_width;
    int              coefficient [4][8][8];
    logic [7:0]      pixel [16][16];
  } macroblock_t;

  macroblock_t expected_queue [$];
  int          errors_expected;
  int          errors_seen;
  int          failures;
  int          macroblocks_done;
  int          macroblocks_sent;

  function automatic int floor_shift(input longint value);
    return int'(value >>> 6);
  endfunction

  function automatic int saturate(input int value);
    int magnitude;
    magnitude = value < 0 ? -value : value;
    return magnitude > 65535 ? 65535 : magnitude;
  endfunction

  function automatic logic available(input int mode, input logic left, input logic above);
    case (mode)
      0, 3, 7: return above;
      1, 8:    return left;
      2:       return 1'b1;
      4, 5, 6: return left && above;
      default: return 1'b0;
    endcase
  endfunction

  function automatic candidate_table_t model_candidates(input macroblock_t mb, input settings_t set);
    candidate_table_t table_out;
    table_out = '0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          longint p [8][2];
          longint a;
          longint bv;
          longint c;
          int     eh;
          int     ev;
          int     ed;
          int     list [3];
          int     k;
          int     lane;
          logic   left;
          logic   above;
          for (int u = 0; u < 8; u++) begin
            for (int t = 0; t < 2; t++) begin
              longint sum;
              sum = 0;
              for (int v = 0; v < 8; v++) begin
                sum += longint'(mb.coefficient[b][u][v]) * K[j][t][v];
              end
              p[u][t] = floor_shift(sum);
            end
          end
          a  = 0;
          bv = 0;
          c  = 0;
          for (int u = 0; u < 8; u++) begin
            a  += p[u][1] * K[i][0][u];
            bv += p[u][0] * K[i][1][u];
            c  += p[u][1] * K[i][1][u];
          end
          a  = floor_shift(a);
          bv = floor_shift(bv);
          c  = floor_shift(c);
          eh = saturate(int'(a));
          ev = saturate(int'(bv));
          ed = saturate(int'(c));
          if (!mb.coeff_valid || eh + ev + ed < int'(set.threshold_flat)) begin
            list = '{int'(set.default_modes[3:0]), int'(set.default_modes[7:4]), int'(set.default_modes[11:8])};
          end else if (ed >= int'(set.threshold_diag) && 2 * ed >= eh && 2 * ed >= ev) begin
            list = c >= 0 ? '{4, 5, 6} : '{3, 7, 8};
          end else if (eh >= ev) begin
            list = '{0, 7, 5};
          end else begin
            list = '{1, 8, 6};
          end
          k     = 4 * b + 2 * i + j;
          left  = (2 * (b % 2) + j) > 0 || mb.mb_x > 0;
          above = (2 * (b / 2) + i) > 0 || mb.mb_y > 0;
          lane  = 1;
          for (int e = 0; e < 3; e++) begin
            logic taken;
            taken = 1'b0;
            for (int earlier = 0; earlier < e; earlier++) begin
              if (list[earlier] == list[e]) begin
                taken = 1'b1;
              end
            end
            if (available(list[e], left, above) && list[e] != 2 && !taken && lane < LANES) begin
              table_out[k][lane - 1] = {1'b1, 4'(list[e])};
              lane++;
            end
          end
        end
      end
    end
    return table_out;
  endfunction

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  typedef struct {
    logic [63:0] data;
    logic        user;
    logic        last;
    logic        pixel;
  } beat_t;

  beat_t beats [$];

  function automatic logic [63:0] pixel_beat(input macroblock_t mb, input int p);
    logic [63:0] word;
    int b;
    int r;
    b = p / 8;
    r = p % 8;
    for (int k = 0; k < 8; k++) begin
      word[8*k +: 8] = mb.pixel[8 * (b / 2) + r][8 * (b % 2) + k];
    end
    return word;
  endfunction

  function automatic logic [63:0] coefficient_beat(input macroblock_t mb, input int c);
    logic [63:0] word;
    int b;
    int u;
    int h;
    b = c / 16;
    u = (c % 16) / 2;
    h = c % 2;
    for (int k = 0; k < 4; k++) begin
      word[16*k +: 16] = 16'(mb.coefficient[b][u][4 * h + k]);
    end
    return word;
  endfunction

  function automatic macroblock_t random_macroblock(input logic [6:0] mb_x, input logic [7:0] mb_y, input logic picture_start, input int style);
    macroblock_t mb;
    mb.mb_x          = mb_x;
    mb.mb_y          = mb_y;
    mb.picture_start = picture_start;
    mb.coeff_valid   = $urandom_range(0, 5) != 0;
    for (int b = 0; b < 4; b++) begin
      for (int u = 0; u < 8; u++) begin
        for (int v = 0; v < 8; v++) begin
          case (style)
            0: mb.coefficient[b][u][v] = $urandom_range(0, 1) ? -32768 : 32767;
            1: mb.coefficient[b][u][v] = int'($urandom_range(0, 65535)) - 32768;
            default: mb.coefficient[b][u][v] = (u + v < 3 || $urandom_range(0, 7) == 0) ? int'($urandom_range(0, 2047)) - 1024 : 0;
          endcase
        end
      end
    end
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        mb.pixel[y][x] = 8'($urandom);
      end
    end
    return mb;
  endfunction

  task automatic queue_macroblock(input macroblock_t mb, input int fault);
    beat_t beat;
    beat.data = '0;
    beat.data[0]     = mb.picture_start;
    beat.data[1]     = mb.coeff_valid;
    beat.data[14:8]  = mb.mb_x;
    beat.data[23:16] = mb.mb_y;
    beat.data[63:32] = 32'($urandom);
    beat.user  = 1'b1;
    beat.last  = 1'b0;
    beat.pixel = 1'b0;
    if (fault == 3) begin
      beat.user = 1'b0;
    end
    beats.push_back(beat);
    for (int n = 0; n < 96; n++) begin
      beat.data = n < 32 ? pixel_beat(mb, n) : coefficient_beat(mb, n - 32);
      beat.user  = n == 10;
      beat.last  = n == 95;
      beat.pixel = fault == 0 && n < 32;
      if (fault >= 4) begin
        beat.pixel = 1'b0;
      end
      if (fault == 5) begin
        beat.user = 1'b0;
      end
      if (fault == 1 && n == 50) begin
        beat.last = 1'b1;
        beats.push_back(beat);
        return;
      end
      if (fault == 2 && n == 95) begin
        beat.last = 1'b0;
      end
      beats.push_back(beat);
    end
    if (fault == 2) begin
      for (int n = 0; n < 3; n++) begin
        beat.data = 64'($urandom);
        beat.user  = n == 0;
        beat.last  = n == 2;
        beat.pixel = 1'b0;
        beats.push_back(beat);
      end
    end
  endtask

  // Ready must be low in the cycle after an accepted pixel beat
  logic accepted;
  logic previous_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted       <= 1'b0;
      previous_pixel <= 1'b0;
    end else begin
      accepted       <= s_axis_tvalid && s_axis_tready;
      previous_pixel <= s_axis_tvalid && s_axis_tready && beats[0].pixel;
      if (previous_pixel && s_axis_tready) begin
        $error("s_axis_tready high right after a pixel beat");
        failures++;
      end
    end
  end

  // Control outputs are known from reset on
  always_ff @(posedge clk) begin
    if (rst_n && $isunknown({s_axis_tready, framing_error, input_busy, feature_busy, mb_pending, mb_taken,
                             coefficient_read_enable, mb_valid})) begin
      $error("unknown control output");
      failures++;
    end
  end

  // Ready follows ENABLE, the start hold and BIST one cycle later
  logic stream_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_blocked <= 1'b1;
    end else begin
      stream_blocked <= !enable || stream_hold || bist_active;
      if (stream_blocked && s_axis_tready) begin
        $error("s_axis_tready high while disabled or held");
        failures++;
      end
    end
  end

  initial begin
    stream_hold = 1'b0;
    wait (rst_n);
    forever begin
      repeat ($urandom_range(20, 400)) @(negedge clk);
      if ($urandom_range(0, 1) == 0) begin
        enable = 1'b0;
      end else begin
        stream_hold = 1'b1;
      end
      repeat ($urandom_range(1, 30)) @(negedge clk);
      enable      = 1'b1;
      stream_hold = 1'b0;
    end
  end

  // Driven on the falling edge, so every sample is clean
  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (accepted) begin
        beats.pop_front();
      end
      if (beats.size() != 0 && ((s_axis_tvalid && !accepted) || $urandom_range(0, 9) != 0)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = beats[0].data;
        s_axis_tuser  = beats[0].user;
        s_axis_tlast  = beats[0].last;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Loop stand-in
  // ==========================================================================

  int feature_start_cycle;
  int feature_cycles_maximum;
  int cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (mb_taken) begin
      feature_start_cycle <= cycle;
    end
    if (u_feature.finish && cycle - feature_start_cycle > feature_cycles_maximum) begin
      feature_cycles_maximum <= cycle - feature_start_cycle;
    end
    if (framing_error) begin
      errors_seen <= errors_seen + 1;
    end
  end

  initial begin
    macroblock_t      mb;
    settings_t        set;
    candidate_table_t expected_table;
    logic [1:0]       slot;
    mb_ready          = 1'b0;
    pixel_read_enable = 1'b0;
    pixel_read_slot   = '0;
    pixel_read_block  = '0;
    mb_release        = 1'b0;
    wait (rst_n);
    forever begin
      @(negedge clk);
      mb_ready = 1'b0;
      if (mb_valid && $urandom_range(0, 3) == 0) begin
        mb_ready = 1'b1;
        if (expected_queue.size() == 0) begin
          $error("descriptor with no macroblock expected");
          failures++;
        end else begin
          mb             = expected_queue.pop_front();
          set            = history[mb_descriptor.sequence_number];
          expected_table = model_candidates(mb, set);
          if (mb_descriptor.mb_x != mb.mb_x || mb_descriptor.mb_y != mb.mb_y
              || mb_descriptor.picture_start != mb.picture_start || mb_descriptor.coeff_valid != mb.coeff_valid
              || mb_descriptor.left_available != (mb.mb_x != 0) || mb_descriptor.top_available != (mb.mb_y != 0)
              || mb_descriptor.above_right_available != (mb.mb_y != 0 && mb.mb_x + 1 < mb.working_width)
              || mb_descriptor.qp != set.qp || mb_descriptor.bias != set.bias) begin
            $error("descriptor mismatch at (%0d, %0d)", mb.mb_x, mb.mb_y);
            failures++;
          end
          if (mb_candidates != expected_table) begin
            $error("candidate table mismatch at (%0d, %0d): %h against %h", mb.mb_x, mb.mb_y, mb_candidates, expected_table);
            failures++;
          end
          slot = mb_descriptor.slot;

          // Original pixels of every block, two cycles after each request
          for (int k = 0; k < 16; k++) begin
            int bx;
            int by;
            @(negedge clk);
            mb_ready          = 1'b0;
            pixel_read_enable = 1'b1;
            pixel_read_slot   = slot;
            pixel_read_block  = 4'(k);
            @(negedge clk);
            pixel_read_enable = 1'b0;
            @(negedge clk);
            bx = 4 * (2 * ((k / 4) % 2) + k % 2);
            by = 4 * (2 * (k / 8) + (k % 4) / 2);
            for (int r = 0; r < 4; r++) begin
              for (int x = 0; x < 4; x++) begin
                if (pixel_read_data[32*r + 8*x +: 8] !== mb.pixel[by + r][bx + x]) begin
                  $error("pixel mismatch block %0d row %0d column %0d", k, r, x);
                  failures++;
                end
              end
            end
          end
          repeat ($urandom_range(0, 300)) @(negedge clk);
          mb_release = 1'b1;
          @(negedge clk);
          mb_release = 1'b0;
          macroblocks_done++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    macroblock_t mb;
    logic [6:0]  working;
    int          x;
    int          y;
    enable          = 1'b1;
    bist_active     = 1'b0;
    bist_done       = 1'b0;
    qp              = 6'd26;
    width           = 7'd120;
    threshold_flat  = 16'd64;
    threshold_diag  = 16'd64;
    default_modes   = 12'h410;
    bias            = 72'h04_0404_0404_0400_0404;
    sequence_number = 4'd0;
    history[0]      = '{qp: 6'd26, threshold_flat: 16'd64, threshold_diag: 16'd64, default_modes: 12'h410, bias: 72'h04_0404_0404_0400_0404};
    errors_expected = 0;
    errors_seen     = 0;
    failures        = 0;
    cycle           = 0;
    feature_cycles_maximum = 0;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Leading junk before the first picture start is discarded silently
    for (int n = 0; n < 5; n++) begin
      beats.push_back('{data: 64'($urandom) & ~64'd1, user: n == 2, last: n == 3, pixel: 1'b0});
    end

    working = 7'd5;
    width   = working;
    x       = 0;
    y       = 0;
    for (int n = 0; n < MACROBLOCKS; n++) begin
      int fault;
      fault = n > 2 && $urandom_range(0, 7) == 0 ? $urandom_range(1, 4) : 0;
      if (fault == 4 && (x != 0 || y != 0)) begin
        mb = random_macroblock(7'(working + $urandom_range(0, 3)), 8'(y), 1'b0, 2);
        queue_macroblock(mb, 4);
        errors_expected++;
        continue;
      end
      mb = random_macroblock(7'(x), 8'(y), n == 0 || (x == 0 && y == 0), n % 3);
      mb.working_width = working;
      if (fault != 0 && fault != 4) begin
        queue_macroblock(mb, fault);
        errors_expected++;
        continue;
      end
      queue_macroblock(mb, 0);
      expected_queue.push_back(mb);
      macroblocks_sent++;
      x++;
      if (x == working) begin
        x = 0;
        y++;
        if (y == 3) begin
          y = 0;
          working = 7'($urandom_range(1, 8));
          width   = working;
        end
      end

      // Settings change at a random point of the stream
      fork
        begin
          repeat ($urandom_range(0, 150)) @(posedge clk);
          change_settings();
        end
      join_none
      while (beats.size() > 150) begin
        @(posedge clk);
      end
    end

    while (beats.size() != 0 || macroblocks_done != macroblocks_sent) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    // After a BIST run the input waits for a picture start again
    @(negedge clk);
    bist_active = 1'b1;
    repeat (10) @(negedge clk);
    bist_done = 1'b1;
    @(negedge clk);
    bist_done   = 1'b0;
    bist_active = 1'b0;
    mb = random_macroblock(7'd0, 8'd1, 1'b0, 1);
    queue_macroblock(mb, 5);
    mb = random_macroblock(7'd0, 8'd0, 1'b1, 1);
    mb.working_width = width;
    queue_macroblock(mb, 0);
    expected_queue.push_back(mb);
    macroblocks_sent++;
    while (beats.size() != 0 || macroblocks_done != macroblocks_sent) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    if (errors_seen != errors_expected) begin
      $error("framing errors: %0d seen, %0d expected", errors_seen, errors_expected);
      failures++;
    end
    if (input_busy || feature_busy) begin
      $error("units busy after the stream");
      failures++;
    end
    $display("FIGURE feature_cycles %0d", feature_cycles_maximum);
    $display("macroblocks %0d, framing errors %0d", macroblocks_done, errors_seen);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
