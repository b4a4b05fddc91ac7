// ============================================================================
//  sram_stuck_bit.sv    Two-port SRAM model with one stuck cell
// ============================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [256];

  // ==========================================================================
  //  Stuck cell
  // ==========================================================================

  bit       stuck;
  int       stuck_address;
  int       stuck_bit;
  bit       stuck_value;
  string    stuck_macro;

  function automatic string plain_name(string name);
    string plain = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") plain = {plain, string'(name[i])};
    end
    return plain;
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (tail.len() > text.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // The macro is named by its wrapper, as in the FAIL bit table
  // (u_reconstruct.u_line_ram_1), whether the netlist is flat or not.
  initial begin
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      stuck = ends_with(plain_name($sformatf("%m")), {stuck_macro, ".u_macro"});
      if (!$value$plusargs("stuck_address=%d", stuck_address)) stuck_address = 0;
      if (!$value$plusargs("stuck_bit=%d", stuck_bit))         stuck_bit     = 0;
      if (!$value$plusargs("stuck_value=%d", stuck_value))     stuck_value   = 1'b0;
      if (stuck) begin
        sram_stuck_bit_pkg::placed++;
        $display("stuck cell: %s address %0d bit %0d at %0d", stuck_macro, stuck_address,
                 stuck_bit, stuck_value);
      end
    end
  end

  function automatic logic [31:0] with_stuck(logic [7:0] address, logic [31:0] word);
    if (stuck && address == 8'(stuck_address)) word[stuck_bit] = stuck_value;
    return word;
  endfunction

  // ==========================================================================
  //  Ports
  // ==========================================================================

  // Each port takes its BIST pins while its BIST_EN is 1. A write wins over
  // a read in the same cycle and then returns the written word.
  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_address;
  logic [31:0] a_data;
  logic [31:0] a_mask;

  assign a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [7:0]  b_address;
  logic [31:0] b_data;
  logic [31:0] b_mask;

  assign b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  assign b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  assign b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  always @(posedge a_clock) begin
    if (a_enable === 1'b1 && a_write === 1'b1) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read === 1'b1) begin
        A_DOUT <= with_stuck(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
      end
    end else if (a_enable === 1'b1 && a_read === 1'b1) begin
      A_DOUT <= with_stuck(a_address, memory[a_address]);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable === 1'b1 && b_write === 1'b1) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read === 1'b1) begin
        B_DOUT <= with_stuck(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
      end
    end else if (b_enable === 1'b1 && b_read === 1'b1) begin
      B_DOUT <= with_stuck(b_address, memory[b_address]);
    end
  end

endmodule
