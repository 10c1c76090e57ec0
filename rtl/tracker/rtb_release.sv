// Release of acknowledged slots, four lanes a cycle, with pin and pending release.
module rtb_release #(
  parameter int SLOTS = rtb_pkg::SLOTS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [rtb_pkg::ACK_LANES-1:0]         cross_valid,
  input  logic [rtb_pkg::ACK_LANES-1:0][7:0]    cross_slot,
  input  logic [rtb_pkg::ACK_LANES-1:0][1:0]    cross_gen,
  input  logic [SLOTS-1:0]                      live,
  input  logic [SLOTS-1:0][rtb_pkg::GEN_W-1:0]  gen,
  input  logic [SLOTS-1:0]                      pin_set,
  input  logic                                  rpd_valid,      // registered
  input  logic [rtb_pkg::SLOT_W-1:0]            rpd_slot,
  output logic [SLOTS-1:0]                      pin,
  output logic [SLOTS-1:0]                      rel_pend,
  output logic [SLOTS-1:0]                      ack_hit,        // acknowledged this cycle
  output logic [SLOTS-1:0]                      ack_clear,      // live clears this cycle
  output logic [2:0]                            ev_stale_count,
  output logic [rtb_pkg::SLOT_W-1:0]            ev_stale_slot
);

  localparam int LANES = rtb_pkg::ACK_LANES;

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][7:0] lane_slot;
  logic [LANES-1:0] lane_match;
  logic [LANES-1:0][1:0] lane_gen;
  logic [LANES-1:0] lane_stale;
  logic [SLOTS-1:0] rpd_clear;
  logic [2:0] stale_count;
  logic [7:0] stale_slot;

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= cross_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_slot <= cross_slot;
    lane_gen <= cross_gen;
  end

  // MATCH
  // Each slot compares its own live bit and generation with the lanes that name it,
  // so no 256-way selection sits in front of the bitmap update.
  logic [LANES-1:0][SLOTS-1:0] lane_hit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        lane_hit[l][s] = lane_valid[l] & (lane_slot[l] == 8'(s)) & live[s] & (gen[s] == lane_gen[l]);
      end
    end
  end

  // Duplicate lanes of one slot both match and set the same bit, so the slot is released once.
  always_comb begin
    ack_hit = '0;
    for (int l = 0; l < LANES; l++) begin
      ack_hit = ack_hit | lane_hit[l];
      lane_match[l] = |lane_hit[l];
      lane_stale[l] = lane_valid[l] & ~lane_match[l];
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      rpd_clear[s] = rpd_valid & (rpd_slot == 8'(s));
    end
  end

  // RELEASE AND PIN
  assign ack_clear = (ack_hit | rel_pend) & ~pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin <= '0;
      rel_pend <= '0;
    end else begin
      pin <= (pin & ~rpd_clear) | pin_set;
      rel_pend <= pin & (rel_pend | ack_hit);
    end
  end

  // STALE EVENTS
  always_comb begin
    stale_count = '0;
    stale_slot = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      stale_count = stale_count + {2'b0, lane_stale[l]};
      if (lane_stale[l]) begin
        stale_slot = lane_slot[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_stale_count <= '0;
      ev_stale_slot <= '0;
    end else begin
      ev_stale_count <= stale_count;
      ev_stale_slot <= stale_slot;
    end
  end

endmodule
