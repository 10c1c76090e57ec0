// Replay flit buffer: written from the merged read responses, read by a one-hot select.
module rtb_replay_buffer
  import rtb_pkg::*;
#(
  parameter int DEPTH = 12,
  parameter int INDEX_W = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic               scan_en,

  // CAPTURE
  input  logic               write_en,
  input  logic [INDEX_W-1:0] write_index,
  input  logic [FLIT_W-1:0]  write_data,
  input  logic               write_err,

  // READ
  input  logic [DEPTH-1:0]   read_select,
  output logic [FLIT_W-1:0]  read_data,
  output logic               read_err
);

  logic [FLIT_W-1:0] data_q [DEPTH];
  logic [DEPTH-1:0]  err_q;

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [FLIT_W-1:0] data;
    logic              err;

    rtb_icg u_gate (
      .clk       (clk),
      .enable    (write_en && write_index == INDEX_W'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
      err <= write_err;
    end

    assign data_q[e] = data;
    assign err_q[e] = err;
  end

  // READ MUX
  // The select is a one-hot register, so no decoder sits in front of the AND-OR tree.
  always_comb begin
    read_data = '0;
    read_err = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      read_data = read_data | (data_q[e] & {FLIT_W{read_select[e]}});
      read_err = read_err | (err_q[e] & read_select[e]);
    end
  end

endmodule
