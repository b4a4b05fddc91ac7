// ============================================================================
// ime_reconstruct_tb.sv
// Unit test of the reconstruction loop and lanes
// ============================================================================

`timescale 1ns/1ps

module ime_reconstruct_tb;

  parameter  int LANES       = 3;
  localparam int MACROBLOCKS = 48;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;

  always #3.75 clk = ~clk;

  ime_pkg::mb_descriptor_t   mb_descriptor;
  ime_pkg::candidate_table_t mb_candidates;
  ime_pkg::bist_command_t    bist_command;
  logic                      mb_valid;
  logic                      mb_ready;
  logic                      pixel_read_enable;
  logic [1:0]                pixel_read_slot;
  logic [3:0]                pixel_read_block;
  logic [127:0]              pixel_read_data;
  logic                      mb_release;
  logic                      lane_load;
  logic                      lane_row_enable;
  logic                      lane_column_enable;
  logic                      lane_half;
  logic [103:0]              lane_neighbors;
  logic [199:0]              lane_filtered;
  logic                      lane_left_available;
  logic                      lane_above_available;
  logic [127:0]              lane_original;
  logic [11:0]               lane_original_sum;
  logic [15:0]               lane_original_satd;
  logic [LANES-1:0][3:0]     lane_mode;
  logic [LANES-1:0][14:0]    lane_mode_cost;
  logic [LANES-1:0][15:0]    lane_cost;
  logic [LANES-1:0][127:0]   lane_prediction;
  logic                      header_valid;
  logic                      header_ready;
  logic [31:0]               header_word;
  logic                      block_valid;
  logic                      block_ready;
  logic [31:0]               block_word;
  logic [15:0][15:0]         block_levels;
  logic [1:0]                bist_fail;
  logic                      busy;

  assign bist_command = '0;

  ime_reconstruct #(
    .LANES (LANES)
  ) u_reconstruct (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .mb_descriptor        (mb_descriptor),
    .mb_candidates        (mb_candidates),
    .mb_valid             (mb_valid),
    .mb_ready             (mb_ready),
    .pixel_read_enable    (pixel_read_enable),
    .pixel_read_slot      (pixel_read_slot),
    .pixel_read_block     (pixel_read_block),
    .pixel_read_data      (pixel_read_data),
    .mb_release           (mb_release),
    .lane_load            (lane_load),
    .lane_row_enable      (lane_row_enable),
    .lane_column_enable   (lane_column_enable),
    .lane_half            (lane_half),
    .lane_neighbors       (lane_neighbors),
    .lane_filtered        (lane_filtered),
    .lane_left_available  (lane_left_available),
    .lane_above_available (lane_above_available),
    .lane_original        (lane_original),
    .lane_original_sum    (lane_original_sum),
    .lane_original_satd   (lane_original_satd),
    .lane_mode            (lane_mode),
    .lane_mode_cost       (lane_mode_cost),
    .lane_cost            (lane_cost),
    .lane_prediction      (lane_prediction),
    .header_valid         (header_valid),
    .header_ready         (header_ready),
    .header_word          (header_word),
    .block_valid          (block_valid),
    .block_ready          (block_ready),
    .block_word           (block_word),
    .block_levels         (block_levels),
    .bist_command         (bist_command),
    .bist_fail            (bist_fail),
    .busy                 (busy)
  );

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    ime_lane #(
      .INDEX (i)
    ) u_core (
      .clk             (clk),
      .scan_en         (1'b0),
      .load            (lane_load),
      .row_enable      (lane_row_enable),
      .column_enable   (lane_column_enable),
      .half            (lane_half),
      .neighbors       (lane_neighbors),
      .filtered        (lane_filtered),
      .left_available  (lane_left_available),
      .above_available (lane_above_available),
      .original        (lane_original),
      .original_sum    (lane_original_sum),
      .original_satd   (lane_original_satd),
      .mode            (lane_mode[i]),
      .mode_cost       (lane_mode_cost[i]),
      .cost            (lane_cost[i]),
      .prediction      (lane_prediction[i])
    );
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int          count;
  int          mb_x_of        [MACROBLOCKS];
  int          mb_y_of        [MACROBLOCKS];
  int          width_of       [MACROBLOCKS];
  bit          start_of       [MACROBLOCKS];
  int          qp_of          [MACROBLOCKS];
  int          bias_of        [MACROBLOCKS][9];
  bit          candidate_valid[MACROBLOCKS][16][3];
  int          candidate_mode [MACROBLOCKS][16][3];
  int          pixel_of       [MACROBLOCKS][16][16];

  function automatic int lambda_of(input int qp);
    int table_value [52] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 4,
                             5, 6, 6, 7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 23, 25, 29, 32, 36, 40, 45,
                             51, 57, 64, 72, 81, 91};
    return table_value[qp];
  endfunction

  function automatic int clip_pixel(input int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  // Content kinds: noise, smooth ramps, diagonal stripes, flat
  task automatic add_macroblock(input int x, input int y, input int width, input bit picture_start);
    int kind;
    int base;
    int slope_x;
    int slope_y;
    int qp_choice [6] = '{0, 12, 26, 27, 40, 51};
    int available [8];
    int available_count;
    int chosen;
    int temporary;
    int bx;
    int by;
    bit left;
    bit above;

    mb_x_of[count]  = x;
    mb_y_of[count]  = y;
    width_of[count] = width;
    start_of[count] = picture_start;
    qp_of[count]    = qp_choice[$urandom_range(5)];

    // Every third macroblock takes biases of the whole 8-bit range, so that
    // the mode cost products reach their top bits and differ between lanes
    for (int m = 0; m < 9; m++) begin
      bias_of[count][m] = count % 3 == 2 ? $urandom_range(255) : $urandom_range(12);
    end

    kind    = $urandom_range(3);
    base    = $urandom_range(40, 210);
    slope_x = $urandom_range(0, 12) - 6;
    slope_y = $urandom_range(0, 12) - 6;
    for (int py = 0; py < 16; py++) begin
      for (int px = 0; px < 16; px++) begin
        case (kind)
          0: pixel_of[count][py][px] = $urandom_range(255);
          1: pixel_of[count][py][px] = clip_pixel(base + slope_x * px + slope_y * py + $urandom_range(4));
          2: pixel_of[count][py][px] = ((px + py + x) % 5 < 2) ? clip_pixel(base + 40) : clip_pixel(base - 40 + $urandom_range(6));
          default: pixel_of[count][py][px] = base;
        endcase
      end
    end

    // Up to two available directional candidates per block
    for (int k = 0; k < 16; k++) begin
      bx = 2 * ((k >> 2) & 1) + (k & 1);
      by = 2 * ((k >> 3) & 1) + ((k >> 1) & 1);
      left  = bx > 0 || x > 0;
      above = by > 0 || y > 0;
      available_count = 0;
      for (int m = 0; m < 9; m++) begin
        if ((m == 0 || m == 3 || m == 7) && above) begin
          available[available_count] = m;
          available_count++;
        end
        if ((m == 1 || m == 8) && left) begin
          available[available_count] = m;
          available_count++;
        end
        if ((m == 4 || m == 5 || m == 6) && left && above) begin
          available[available_count] = m;
          available_count++;
        end
      end
      for (int i = available_count - 1; i > 0; i--) begin
        chosen            = $urandom_range(i);
        temporary         = available[i];
        available[i]      = available[chosen];
        available[chosen] = temporary;
      end
      chosen = $urandom_range(LANES - 1);
      if (chosen > available_count) begin
        chosen = available_count;
      end

      // Block 0 tries the modes that use the above-left pixel where it can
      if (k == 0 && left && above) begin
        available[0] = 4;
        available[1] = 5 + $urandom_range(1);
        chosen       = 2;
      end
      for (int lane = 0; lane < 3; lane++) begin
        candidate_valid[count][k][lane] = lane < chosen;
        candidate_mode[count][k][lane]  = lane < chosen ? available[lane] : $urandom_range(15);
        if (lane >= LANES - 1) begin
          candidate_valid[count][k][lane] = 1'b0;
          candidate_mode[count][k][lane]  = 0;
        end
      end
    end
    count++;
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  int          line_pixel [0:1935];
  int          previous_right [16];
  int          saved_corner;
  int          saved_x;
  int          saved_y;
  bit          saved_valid;
  int          reconstructed [16][16];
  logic [31:0] expected_header [$];
  logic [31:0] expected_word   [$];
  logic [255:0] expected_levels [$];
  logic [127:0] expected_pixels [$];

  int          above [8];
  int          left_pixel [4];
  int          corner;

  function automatic int above_at(input int i);
    if (i < 0) begin
      return corner;
    end
    return above[i];
  endfunction

  function automatic int left_at(input int i);
    if (i < 0) begin
      return corner;
    end
    return left_pixel[i];
  endfunction

  function automatic int predict(input int mode, input int x, input int y, input bit left_available, input bit above_available);
    int sum_above;
    int sum_left;
    int z;
    sum_above = above[0] + above[1] + above[2] + above[3];
    sum_left  = left_pixel[0] + left_pixel[1] + left_pixel[2] + left_pixel[3];
    case (mode)
      0: return above[x];
      1: return left_pixel[y];
      2: begin
        if (left_available && above_available) begin
          return (sum_above + sum_left + 4) >> 3;
        end
        if (above_available) begin
          return (sum_above + 2) >> 2;
        end
        if (left_available) begin
          return (sum_left + 2) >> 2;
        end
        return 128;
      end
      3: begin
        if (x == 3 && y == 3) begin
          return (above[6] + 3 * above[7] + 2) >> 2;
        end
        return (above[x + y] + 2 * above[x + y + 1] + above[x + y + 2] + 2) >> 2;
      end
      4: begin
        if (x > y) begin
          return (above_at(x - y - 2) + 2 * above_at(x - y - 1) + above_at(x - y) + 2) >> 2;
        end
        if (x < y) begin
          return (left_at(y - x - 2) + 2 * left_at(y - x - 1) + left_at(y - x) + 2) >> 2;
        end
        return (above_at(0) + 2 * corner + left_at(0) + 2) >> 2;
      end
      5: begin
        z = 2 * x - y;
        if (z >= 0 && z % 2 == 0) begin
          return (above_at(x - (y >> 1) - 1) + above_at(x - (y >> 1)) + 1) >> 1;
        end
        if (z > 0) begin
          return (above_at(x - (y >> 1) - 2) + 2 * above_at(x - (y >> 1) - 1) + above_at(x - (y >> 1)) + 2) >> 2;
        end
        if (z == -1) begin
          return (left_at(0) + 2 * corner + above_at(0) + 2) >> 2;
        end
        return (left_at(y - 1) + 2 * left_at(y - 2) + left_at(y - 3) + 2) >> 2;
      end
      6: begin
        z = 2 * y - x;
        if (z >= 0 && z % 2 == 0) begin
          return (left_at(y - (x >> 1) - 1) + left_at(y - (x >> 1)) + 1) >> 1;
        end
        if (z > 0) begin
          return (left_at(y - (x >> 1) - 2) + 2 * left_at(y - (x >> 1) - 1) + left_at(y - (x >> 1)) + 2) >> 2;
        end
        if (z == -1) begin
          return (left_at(0) + 2 * corner + above_at(0) + 2) >> 2;
        end
        return (above_at(x - 1) + 2 * above_at(x - 2) + above_at(x - 3) + 2) >> 2;
      end
      7: begin
        if (y % 2 == 0) begin
          return (above[x + (y >> 1)] + above[x + (y >> 1) + 1] + 1) >> 1;
        end
        return (above[x + (y >> 1)] + 2 * above[x + (y >> 1) + 1] + above[x + (y >> 1) + 2] + 2) >> 2;
      end
      default: begin
        z = x + 2 * y;
        if (z > 5) begin
          return left_pixel[3];
        end
        if (z == 5) begin
          return (left_pixel[2] + 3 * left_pixel[3] + 2) >> 2;
        end
        if (z % 2 == 0) begin
          return (left_pixel[y + (x >> 1)] + left_pixel[y + (x >> 1) + 1] + 1) >> 1;
        end
        return (left_pixel[y + (x >> 1)] + 2 * left_pixel[y + (x >> 1) + 1] + left_pixel[y + (x >> 1) + 2] + 2) >> 2;
      end
    endcase
  endfunction

  task automatic model_macroblock(input int m);
    int hadamard_matrix [4][4] = '{'{1, 1, 1, 1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}, '{1, -1, 1, -1}};
    int core_matrix     [4][4] = '{'{1, 1, 1, 1}, '{2, 1, -1, -2}, '{1, -1, -1, 1}, '{1, -2, 2, -1}};
    int scale_table     [6][3] = '{'{13107, 5243, 8066}, '{11916, 4660, 7490}, '{10082, 4194, 6554},
                                   '{9362, 3647, 5825}, '{8192, 3355, 5243}, '{7282, 2893, 4559}};
    int weight_table    [6][3] = '{'{10, 16, 13}, '{11, 18, 14}, '{13, 20, 16}, '{14, 23, 18}, '{16, 25, 20}, '{18, 29, 23}};
    int scan            [16]   = '{0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15};
    int x;
    int y;
    int qp;
    int bx;
    int by;
    bit left_available;
    bit above_available;
    bit above_right_available;
    int corner_first;
    int lane_count;
    int lane_modes [4];
    int prediction [4][4][4];
    int best_lane;
    int best_cost;
    int cost;
    int residual [4][4];
    int temporary [4][4];
    int coefficient [4][4];
    int level [4][4];
    int satd;
    int qbits;
    int rounding;
    int class_index;
    int magnitude;
    int d [4];
    int e [4];
    logic [255:0] levels;
    logic [127:0] pixels;

    x  = mb_x_of[m];
    y  = mb_y_of[m];
    qp = qp_of[m];
    expected_header.push_back({2'b00, 1'b1, start_of[m], 4'(m), 8'(y), 1'b0, 7'(x), 2'b00, 6'(qp)});

    if (saved_valid && saved_x == x - 1 && saved_y == y) begin
      corner_first = saved_corner;
    end
    else begin
      corner_first = x > 0 ? line_pixel[16 * x - 1] : 0;
    end

    for (int k = 0; k < 16; k++) begin
      bx = 2 * ((k >> 2) & 1) + (k & 1);
      by = 2 * ((k >> 3) & 1) + ((k >> 1) & 1);
      left_available  = bx > 0 || x > 0;
      above_available = by > 0 || y > 0;
      case (k)
        3, 7, 11, 13, 15: above_right_available = 1'b0;
        0, 1, 4:          above_right_available = y > 0;
        5:                above_right_available = y > 0 && x < width_of[m] - 1;
        default:          above_right_available = 1'b1;
      endcase

      // Neighbors
      for (int i = 0; i < 8; i++) begin
        if (by > 0) begin
          above[i] = 4 * bx + i < 16 ? reconstructed[4 * by - 1][4 * bx + i] : 0;
        end
        else begin
          above[i] = line_pixel[16 * x + 4 * bx + i];
        end
      end
      if (!above_right_available) begin
        for (int i = 4; i < 8; i++) begin
          above[i] = above[3];
        end
      end
      for (int i = 0; i < 4; i++) begin
        left_pixel[i] = bx > 0 ? reconstructed[4 * by + i][4 * bx - 1] : previous_right[4 * by + i];
      end
      if (bx > 0 && by > 0) begin
        corner = reconstructed[4 * by - 1][4 * bx - 1];
      end
      else if (bx > 0) begin
        corner = line_pixel[16 * x + 4 * bx - 1];
      end
      else if (by > 0) begin
        corner = previous_right[4 * by - 1];
      end
      else begin
        corner = corner_first;
      end

      // Candidates and costs
      lane_modes[0] = 2;
      lane_count    = 1;
      for (int lane = 1; lane < LANES; lane++) begin
        if (candidate_valid[m][k][lane - 1]) begin
          lane_modes[lane_count] = candidate_mode[m][k][lane - 1];
          lane_count++;
        end
      end
      best_lane = 0;
      best_cost = 0;
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int py = 0; py < 4; py++) begin
          for (int px = 0; px < 4; px++) begin
            prediction[lane][py][px] = predict(lane_modes[lane], px, py, left_available, above_available);
            residual[py][px] = pixel_of[m][4 * by + py][4 * bx + px] - prediction[lane][py][px];
          end
        end
        satd = 0;
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            temporary[i][j] = 0;
            for (int n = 0; n < 4; n++) begin
              temporary[i][j] += hadamard_matrix[i][n] * residual[n][j];
            end
          end
        end
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            coefficient[i][j] = 0;
            for (int n = 0; n < 4; n++) begin
              coefficient[i][j] += temporary[i][n] * hadamard_matrix[n][j];
            end
            satd += coefficient[i][j] < 0 ? -coefficient[i][j] : coefficient[i][j];
          end
        end
        cost = (satd >> 1) + bias_of[m][lane_modes[lane]] * lambda_of(qp);
        if (lane == 0 || cost < best_cost) begin
          best_cost = cost;
          best_lane = lane;
        end
      end

      // Transform and quantization
      for (int py = 0; py < 4; py++) begin
        for (int px = 0; px < 4; px++) begin
          residual[py][px] = pixel_of[m][4 * by + py][4 * bx + px] - prediction[best_lane][py][px];
        end
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          temporary[i][j] = 0;
          for (int n = 0; n < 4; n++) begin
            temporary[i][j] += core_matrix[i][n] * residual[n][j];
          end
        end
      end
      qbits    = 15 + qp / 6;
      rounding = (1 << qbits) / 3;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          coefficient[i][j] = 0;
          for (int n = 0; n < 4; n++) begin
            coefficient[i][j] += temporary[i][n] * core_matrix[j][n];
          end
          class_index = (i % 2 == 0 && j % 2 == 0) ? 0 : (i % 2 == 1 && j % 2 == 1) ? 1 : 2;
          magnitude   = coefficient[i][j] < 0 ? -coefficient[i][j] : coefficient[i][j];
          magnitude   = int'((longint'(magnitude) * scale_table[qp % 6][class_index] + rounding) >> qbits);
          level[i][j] = coefficient[i][j] < 0 ? -magnitude : magnitude;
        end
      end
      for (int n = 0; n < 16; n++) begin
        levels[16 * n +: 16] = 16'(level[scan[n] / 4][scan[n] % 4]);
      end
      expected_word.push_back({24'd0, 4'(lane_modes[best_lane]), 4'(k)});
      expected_levels.push_back(levels);

      // Rescale, inverse transform and reconstruction
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          class_index = (i % 2 == 0 && j % 2 == 0) ? 0 : (i % 2 == 1 && j % 2 == 1) ? 1 : 2;
          coefficient[i][j] = (level[i][j] * weight_table[qp % 6][class_index]) << (qp / 6);
        end
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          d[j] = coefficient[i][j];
        end
        e[0] = d[0] + d[2];
        e[1] = d[0] - d[2];
        e[2] = (d[1] >>> 1) - d[3];
        e[3] = d[1] + (d[3] >>> 1);
        temporary[i][0] = e[0] + e[3];
        temporary[i][1] = e[1] + e[2];
        temporary[i][2] = e[1] - e[2];
        temporary[i][3] = e[0] - e[3];
      end
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          d[i] = temporary[i][j];
        end
        e[0] = d[0] + d[2];
        e[1] = d[0] - d[2];
        e[2] = (d[1] >>> 1) - d[3];
        e[3] = d[1] + (d[3] >>> 1);
        residual[0][j] = (e[0] + e[3] + 32) >>> 6;
        residual[1][j] = (e[1] + e[2] + 32) >>> 6;
        residual[2][j] = (e[1] - e[2] + 32) >>> 6;
        residual[3][j] = (e[0] - e[3] + 32) >>> 6;
      end
      for (int py = 0; py < 4; py++) begin
        for (int px = 0; px < 4; px++) begin
          reconstructed[4 * by + py][4 * bx + px] = clip_pixel(prediction[best_lane][py][px] + residual[py][px]);
          pixels[32 * py + 8 * px +: 8]            = 8'(reconstructed[4 * by + py][4 * bx + px]);
        end
      end
      expected_pixels.push_back(pixels);
    end

    // Edges for the next macroblocks
    saved_corner = line_pixel[16 * x + 15];
    saved_x      = x;
    saved_y      = y;
    saved_valid  = 1'b1;
    for (int i = 0; i < 16; i++) begin
      line_pixel[16 * x + i] = reconstructed[15][i];
      previous_right[i]      = reconstructed[i][15];
    end
  endtask

  // ==========================================================================
  // Feature and input unit stand-ins
  // ==========================================================================

  int          offered;
  int          released;
  int          slot_owner [4];
  logic [127:0] read_pipe [2];
  bit          stalls;

  always_comb begin
    mb_descriptor = '0;
    mb_candidates = '0;
    if (offered < count) begin
      mb_descriptor.slot                  = 2'(offered % 4);
      mb_descriptor.mb_x                  = 7'(mb_x_of[offered]);
      mb_descriptor.mb_y                  = 8'(mb_y_of[offered]);
      mb_descriptor.picture_start         = start_of[offered];
      mb_descriptor.coeff_valid           = 1'b1;
      mb_descriptor.left_available        = mb_x_of[offered] > 0;
      mb_descriptor.top_available         = mb_y_of[offered] > 0;
      mb_descriptor.above_right_available = mb_y_of[offered] > 0 && mb_x_of[offered] < width_of[offered] - 1;
      mb_descriptor.qp                    = 6'(qp_of[offered]);
      mb_descriptor.sequence_number       = 4'(offered);
      for (int m = 0; m < 9; m++) begin
        mb_descriptor.bias[m] = 8'(bias_of[offered][m]);
      end
      for (int k = 0; k < 16; k++) begin
        for (int lane = 0; lane < 3; lane++) begin
          mb_candidates[k][lane] = {candidate_valid[offered][k][lane], 4'(candidate_mode[offered][k][lane])};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_valid <= 1'b0;
      offered  <= 0;
    end
    else begin
      if (mb_valid && mb_ready) begin
        slot_owner[offered % 4] <= offered;
        offered  <= offered + 1;
        mb_valid <= 1'b0;
      end
      else if (offered < count && offered < released + 4 && (!stalls || $urandom_range(3) == 0)) begin
        mb_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [127:0] block_pixels;
    int           owner;
    int           bx;
    int           by;
    owner = slot_owner[pixel_read_slot];
    bx    = 2 * pixel_read_block[2] + pixel_read_block[0];
    by    = 2 * pixel_read_block[3] + pixel_read_block[1];
    for (int py = 0; py < 4; py++) begin
      for (int px = 0; px < 4; px++) begin
        block_pixels[32 * py + 8 * px +: 8] = 8'(pixel_of[owner][4 * by + py][4 * bx + px]);
      end
    end
    read_pipe[0]    <= pixel_read_enable ? block_pixels : 'x;
    read_pipe[1]    <= read_pipe[0];
  end

  assign pixel_read_data = read_pipe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 0;
    end
    else if (mb_release) begin
      released <= released + 1;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int           errors;
  int           mode_wins [16];
  int           blocks_seen;
  int           headers_seen;
  longint       cycle;
  longint       last_block_cycle;
  int           longest_interval;
  bit           measure;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The output unit stores a block as five word pairs and takes a header
  // only after the last pair
  int           pairs_left;
  bit           header_allowed;
  bit           block_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_left <= 0;
    end
    else if (block_valid && block_ready) begin
      pairs_left <= 5;
    end
    else if (pairs_left > 0) begin
      pairs_left <= pairs_left - 1;
    end
  end

  always_ff @(posedge clk) begin
    header_allowed <= !stalls || $urandom_range(2) != 0;
    block_allowed  <= !stalls || $urandom_range(3) != 0;
  end

  assign header_ready = rst_n && header_allowed && pairs_left == 0;
  assign block_ready  = rst_n && block_allowed && pairs_left <= 1;

  always @(posedge clk) begin
    logic [31:0]  expected;
    logic [255:0] levels;
    if (rst_n && header_valid && header_ready) begin
      expected = expected_header.pop_front();
      if (header_word !== expected) begin
        $display("ERROR header %0d: got %h expected %h", headers_seen, header_word, expected);
        errors++;
      end
      headers_seen++;
    end
    if (rst_n && block_valid && block_ready) begin
      expected = expected_word.pop_front();
      levels   = expected_levels.pop_front();
      if (block_word !== expected || block_levels !== levels) begin
        $display("ERROR block %0d (macroblock %0d, block %0d): word %h expected %h", blocks_seen, blocks_seen / 16, blocks_seen % 16, block_word, expected);
        for (int n = 0; n < 16; n++) begin
          if (block_levels[n] !== levels[16 * n +: 16]) begin
            $display("  level %0d: got %0d expected %0d", n, $signed(block_levels[n]), $signed(levels[16 * n +: 16]));
          end
        end
        errors++;
      end
      if (measure && blocks_seen > 0 && cycle - last_block_cycle > longint'(longest_interval)) begin
        longest_interval = int'(cycle - last_block_cycle);
      end
      last_block_cycle = cycle;
      mode_wins[block_word[7:4]]++;
      blocks_seen++;
    end
  end

  // Reconstructed pixels are not visible at the ports, so they are checked
  // in the cycle that writes them into the edge registers.
  always @(posedge clk) begin
    logic [127:0] pixels;
    if (rst_n && u_reconstruct.step == 5'd21) begin
      pixels = expected_pixels.pop_front();
      if (u_reconstruct.reconstructed !== pixels) begin
        $display("ERROR reconstruction %h expected %h", u_reconstruct.reconstructed, pixels);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int first;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    errors           = 0;
    blocks_seen      = 0;
    headers_seen     = 0;
    cycle            = 0;
    longest_interval = 0;
    count            = 0;
    saved_valid      = 1'b0;
    stalls           = 1'b0;
    measure          = 1'b0;
    for (int i = 0; i < 1936; i++) begin
      line_pixel[i] = 0;
    end

    // Picture of 4 x 3 macroblocks, no back-pressure
    for (int y = 0; y < 3; y++) begin
      for (int x = 0; x < 4; x++) begin
        add_macroblock(x, y, 4, x == 0 && y == 0);
      end
    end
    // One macroblock wide, so each reads the row its predecessor writes
    for (int y = 0; y < 4; y++) begin
      add_macroblock(0, y, 1, y == 0);
    end
    // Sparse rows, covering the three sources of the above-left pixel
    for (int x = 0; x < 6; x++) begin
      add_macroblock(x, 0, 6, x == 0);
    end
    add_macroblock(3, 1, 6, 1'b0);
    add_macroblock(4, 1, 6, 1'b0);
    add_macroblock(5, 2, 6, 1'b0);
    add_macroblock(1, 3, 6, 1'b0);
    add_macroblock(2, 3, 6, 1'b0);
    add_macroblock(3, 4, 6, 1'b0);
    add_macroblock(4, 4, 6, 1'b0);
    add_macroblock(5, 5, 6, 1'b0);
    for (int m = 0; m < count; m++) begin
      model_macroblock(m);
    end

    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // Macroblocks with back-pressure start after the first picture
    measure = 1'b1;
    first   = 12 * 16;
    wait (blocks_seen >= first);
    measure = 1'b0;
    stalls  = 1'b1;
    fork
      begin
        wait (blocks_seen == 16 * count && !busy);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR watchdog: %0d of %0d blocks", blocks_seen, 16 * count);
        errors++;
      end
    join_any
    disable fork;

    $display("macroblocks %0d, blocks %0d, headers %0d, releases %0d", count, blocks_seen, headers_seen, released);
    $display("FIGURE loop_cycles %0d", longest_interval);
    $display("winning modes 0..8: %0d %0d %0d %0d %0d %0d %0d %0d %0d", mode_wins[0], mode_wins[1], mode_wins[2],
             mode_wins[3], mode_wins[4], mode_wins[5], mode_wins[6], mode_wins[7], mode_wins[8]);
    if (headers_seen != count || released != count) begin
      errors++;
    end
    // The loop is built for 22 cycles, within the limit of 26
    if (longest_interval > 22 || longest_interval == 0) begin
      $display("ERROR loop interval %0d", longest_interval);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end
    else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
