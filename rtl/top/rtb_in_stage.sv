// Ingress buffer of two flits behind a registered ready: the pin register and a hold register.
module rtb_in_stage
  import rtb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_pin_n,    // synchronizer output, low from the reset pin's first cycle
  input  logic              scan_en,
  input  logic              sweep_done,   // registered copy from the tracker

  // INGRESS PINS
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [FLIT_W-1:0] in_data,
  input  logic              in_last,
  input  logic              in_cfg,
  input  logic [LEN_W-1:0]  in_len,
  input  logic [SEQ_W-1:0]  in_seq,
  input  logic [DEST_W-1:0] in_dest,

  // HEAD FLIT
  output logic              head_valid,
  input  logic              head_take,
  output logic [FLIT_W-1:0] head_data,
  output logic              head_last,
  output logic              head_cfg,
  output logic [LEN_W-1:0]  head_len,
  output logic [SEQ_W-1:0]  head_seq,
  output logic [DEST_W-1:0] head_dest
);

  localparam int WORD_W = FLIT_W + 2 + LEN_W + SEQ_W + DEST_W;

  logic              ready_q;
  logic              pin_valid_q;
  logic              hold_valid_q;
  logic [WORD_W-1:0] pin_q;
  logic [WORD_W-1:0] hold_q;
  logic              accept;
  logic              take_hold;
  logic              take_pin;
  logic              pin_to_hold;
  logic              pin_stuck;
  logic              pin_valid_next;
  logic              hold_valid_next;
  logic              hold_clk;

  // READY
  // The reset pipeline clears the ready register some edges after the pin, so the
  // synchronizer's output gates it from the reset's first cycle.
  assign in_ready = ready_q & rst_n & rst_pin_n;

  assign accept = in_valid & in_ready;

  // CONTROL
  // The hold register is older than the pin register. A flit in the pin register that is not taken
  // moves to the hold register when that is free, and stays put only while both are full.
  assign take_hold = head_take & hold_valid_q;

  assign take_pin = head_take & !hold_valid_q;

  assign pin_to_hold = pin_valid_q & !take_pin & (!hold_valid_q | take_hold);

  assign pin_stuck = pin_valid_q & hold_valid_q & !take_hold;

  assign pin_valid_next = pin_stuck | accept;

  assign hold_valid_next = pin_to_hold | (hold_valid_q & !take_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      pin_valid_q <= pin_valid_next;
      hold_valid_q <= hold_valid_next;
      ready_q <= sweep_done & !(pin_valid_next & hold_valid_next);
    end
  end

  // PIN REGISTER
  // Not clock gated: a gated register that samples pins can race a testbench that drives them at
  // the clock edge.
  always_ff @(posedge clk) begin
    if (!pin_stuck) begin
      pin_q <= {in_data, in_last, in_cfg, in_len, in_seq, in_dest};
    end
  end

  // HOLD REGISTER
  rtb_icg u_hold_gate (
    .clk       (clk),
    .enable    (pin_to_hold),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= pin_q;
  end

  // HEAD
  assign head_valid = hold_valid_q | pin_valid_q;

  assign {head_data, head_last, head_cfg, head_len, head_seq, head_dest} = hold_valid_q ? hold_q : pin_q;

endmodule
