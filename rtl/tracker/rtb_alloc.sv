// Slot allocator: live and generation bitmaps with one rotating pick a cycle.
module rtb_alloc #(
  parameter int SLOTS = rtb_pkg::SLOTS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  sweep_done,
  input  logic                                  take,          // al_take, registered
  input  logic [SLOTS-1:0]                      release_slots,
  output logic [SLOTS-1:0]                      live,
  output logic [SLOTS-1:0][rtb_pkg::GEN_W-1:0]  gen,
  output logic [SLOTS-1:0]                      grant,
  output logic                                  al_valid,
  output logic [rtb_pkg::SLOT_W-1:0]            al_slot,
  output logic [rtb_pkg::GEN_W-1:0]             al_gen
);

  localparam int CREDITS = rtb_pkg::OFFER_DEPTH;

  logic [3:0] credit;
  logic [3:0] credit_next;
  logic has_credit;
  logic found;
  logic [7:0] index;
  logic [rtb_pkg::GEN_W-1:0] picked_gen;

  // PICK
  // The loop from live through the pick back into live closes in one cycle. The rotation
  // starts after the slot picked last, so a slot released behind the rotation is taken
  // only once the rotation comes round.
  rtb_rotate_pick #(
    .WIDTH  (SLOTS),
    .DATA_W (rtb_pkg::GEN_W)
  ) u_pick (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (~live),
    .data          (gen),
    .enable        (has_credit & sweep_done),
    .grant         (grant),
    .found         (found),
    .index         (index),
    .picked_data   (picked_gen)
  );

  // BITMAPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      gen <= '0;
    end else begin
      live <= (live & ~release_slots) | grant;
      for (int s = 0; s < SLOTS; s++) begin
        if (grant[s]) begin
          gen[s] <= gen[s] + 1'b1;
        end
      end
    end
  end

  // SLOT CREDITS
  assign credit_next = credit - {3'b0, found} + {3'b0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(CREDITS);
      has_credit <= 1'b1;
    end else begin
      credit <= credit_next;
      has_credit <= credit_next != 4'd0;
    end
  end

  // OFFER REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_valid <= 1'b0;
    end else begin
      al_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    al_slot <= index;
    al_gen <= picked_gen + 1'b1;
  end

endmodule
