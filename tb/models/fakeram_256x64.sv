// Simulation model of the 256 x 64 SRAM: plain writes, read data of the old word, and read faults for testbenches.

// READ FAULTS
// The package lives in this file so that every file list that brings the model brings it too, ahead of the model.
// No fault is set unless a testbench sets one.
package rtb_sram_fault_pkg;

  // The model cannot tell its instances apart, so a fault is chosen by row and by the word stored there: the
  // testbench knows the data words it wrote, and any other word of a faulty row (such as the check word) takes
  // the flips in fault_other.
  localparam int ROWS = 256;
  localparam int WORDS = 8;

  bit          fault_on = 1'b0;
  bit          fault_row [ROWS];
  logic [63:0] fault_word [ROWS][WORDS];
  logic [63:0] fault_flip [ROWS][WORDS];
  logic [63:0] fault_other [ROWS];

  // BENCH SIDE
  task automatic clear_faults();
    fault_on = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      fault_row[r] = 1'b0;
      fault_other[r] = '0;
      for (int w = 0; w < WORDS; w++) begin
        fault_word[r][w] = '0;
        fault_flip[r][w] = '0;
      end
    end
  endtask

  // MODEL SIDE
  function automatic logic [63:0] read_flip(logic [7:0] row, logic [63:0] word);
    if (!fault_on || !fault_row[row]) begin
      return '0;
    end
    for (int w = 0; w < WORDS; w++) begin
      if (word == fault_word[row][w]) begin
        return fault_flip[row][w];
      end
    end
    return fault_other[row];
  endfunction

endpackage

// MODEL
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] ^ rtb_sram_fault_pkg::read_flip(addr_in, mem[addr_in]);
    end
  end

endmodule
