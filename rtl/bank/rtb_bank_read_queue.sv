// Replay reads waiting for the SRAM port, oldest first, including the one in the input register.
module rtb_bank_read_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       arrive,   // read in the input register, age 0
  input  logic [7:0] arrive_row,
  input  logic       grant,
  output logic [7:0] head_row,
  output logic [2:0] count     // reads stored, not counting the arriving one
);

  logic [7:0] row_q [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       stored;
  logic       push;
  logic       pop;

  // HEAD
  // An arriving read goes to the port at once when nothing older waits, and is stored otherwise.
  assign stored = (count != 3'd0);
  assign head_row = stored ? row_q[read_pointer] : arrive_row;
  assign pop = grant & stored;
  assign push = arrive & ~(grant & ~stored);

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      row_q[write_pointer] <= arrive_row;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // ASSERTION QUALIFIER
  // The assertion judges nothing before the reset has been low once: from a random start of the
  // registers, as in the gate-level runs, the first cycles hold no state of the design.
  // Synthesis drops this register, which only the assertion reads.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The top keeps at most four reads outstanding, so a full queue never takes another.
  read_queue_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown(count)) !(push && !pop && count == 3'd4));

endmodule
