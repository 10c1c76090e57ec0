// Write queue ahead of the one write register that drives all four banks.
module rtb_write_queue
  import rtb_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // FLIT BUS
  input  logic              push,
  input  logic [FLIT_W-1:0] push_data,
  input  logic [SLOT_W-1:0] push_slot,
  input  logic [1:0]        push_flit,
  input  logic [INJ_W-1:0]  push_inj,
  output logic              not_full,

  // QUEUED SLOTS
  output logic [DEPTH-1:0]        queued_valid,
  output logic [DEPTH*SLOT_W-1:0] queued_slot,

  // BANK WRITE PORT
  input  logic [BANKS-1:0]  wr_ready,
  output logic [BANKS-1:0]  wr_valid,
  output logic [ROW_W-1:0]  wr_row,
  output logic [FLIT_W-1:0] wr_data,
  output logic [INJ_W-1:0]  wr_inj
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0]  valid_q;
  logic [PTR_W-1:0]  head_q;
  logic [PTR_W-1:0]  tail_q;
  logic [FLIT_W-1:0] data_q [DEPTH];
  logic [SLOT_W-1:0] slot_q [DEPTH];
  logic [1:0]        flit_q [DEPTH];
  logic [INJ_W-1:0]  inj_q [DEPTH];
  logic [BANKS-1:0]  ready_q;
  logic [DEPTH-1:0]  head_select_q;    // one-hot copy of head_q for the read multiplexers
  logic              head_valid;
  logic [SLOT_W-1:0] head_slot;
  logic [1:0]        head_flit;
  logic [FLIT_W-1:0] head_data;
  logic [INJ_W-1:0]  head_inj;
  logic [1:0]        head_bank;
  logic              pop;
  logic              write_clk;

  // READY INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= wr_ready;
    end
  end

  // QUEUE CONTROL
  // A write leaves only when its bank's ready was seen high in the input register, so it is presented
  // in the cycle after, which keeps the fixed latency from ready to the SRAM port that the bank needs.
  assign not_full = !valid_q[tail_q];

  assign head_bank = head_slot[1:0];

  assign pop = head_valid & ready_q[head_bank];

  // The pointers wrap after the last entry, so the depth need not be a power of two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      head_q <= '0;
      head_select_q <= DEPTH'(1);
      tail_q <= '0;
    end else begin
      if (push) begin
        valid_q[tail_q] <= 1'b1;
        tail_q <= (tail_q == PTR_W'(DEPTH - 1)) ? '0 : tail_q + PTR_W'(1);
      end
      if (pop) begin
        valid_q[head_q] <= 1'b0;
        head_q <= (head_q == PTR_W'(DEPTH - 1)) ? '0 : head_q + PTR_W'(1);
        head_select_q <= {head_select_q[DEPTH-2:0], head_select_q[DEPTH-1]};
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [FLIT_W-1:0] data;
    logic [SLOT_W-1:0] slot;
    logic [1:0]        flit;
    logic [INJ_W-1:0]  inj;

    rtb_icg u_gate (
      .clk       (clk),
      .enable    (push && tail_q == PTR_W'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      slot <= push_slot;
      flit <= push_flit;
      inj <= push_inj;
    end

    assign data_q[e] = data;
    assign slot_q[e] = slot;
    assign flit_q[e] = flit;
    assign inj_q[e] = inj;
  end

  // HEAD ENTRY
  // The oldest entry is selected by the one-hot copy of the head pointer, an AND-OR over the
  // entries, so that no pointer decoder stands between the head register and the wide write data
  // multiplexer.
  always_comb begin
    head_valid = 1'b0;
    head_slot = '0;
    head_flit = '0;
    head_data = '0;
    head_inj = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_valid = head_valid | (head_select_q[e] & valid_q[e]);
      head_slot = head_slot | ({SLOT_W{head_select_q[e]}} & slot_q[e]);
      head_flit = head_flit | ({2{head_select_q[e]}} & flit_q[e]);
      head_data = head_data | ({FLIT_W{head_select_q[e]}} & data_q[e]);
      head_inj = head_inj | ({INJ_W{head_select_q[e]}} & inj_q[e]);
    end
  end

  // QUEUED SLOTS
  assign queued_valid = valid_q;

  for (genvar e = 0; e < DEPTH; e++) begin : g_queued
    assign queued_slot[e*SLOT_W +: SLOT_W] = slot_q[e];
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wr_valid[b] <= pop && head_bank == 2'(b);
      end
    end
  end

  rtb_icg u_write_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_row <= {head_slot[SLOT_W-1:2], head_flit};
    wr_data <= head_data;
    wr_inj <= head_inj;
  end

endmodule
