// Configuration registers, written by the first flit of a configuration packet.
module rtb_cfg_decode
  import rtb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 write,        // first flit of a configuration packet taken
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]          fields,       // its bits 33..0, some reserved
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [TIMEOUT_W-1:0] cf_timeout,
  output logic [TICK_W-1:0]    cf_tick,
  output logic [RETRY_W-1:0]   cf_retry_limit,
  output logic                 cf_replay_en,
  output logic                 store_en,
  output logic [INJ_W-1:0]     ecc_inject
);

  localparam logic [TIMEOUT_W-1:0] TIMEOUT_MIN = TIMEOUT_W'(2);
  localparam logic [TICK_W-1:0]    TICK_MIN = TICK_W'(4);

  logic [TIMEOUT_W-1:0] new_timeout;
  logic [TICK_W-1:0]    new_tick;

  // FIELDS
  assign new_timeout = fields[5:0];

  assign new_tick = fields[15:8];

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_timeout <= TIMEOUT_W'(32);
      cf_tick <= TICK_W'(16);
      cf_retry_limit <= RETRY_W'(3);
      store_en <= 1'b1;
      cf_replay_en <= 1'b1;
      ecc_inject <= '0;
    end else if (write) begin
      cf_timeout <= (new_timeout < TIMEOUT_MIN) ? TIMEOUT_MIN : new_timeout;
      cf_tick <= (new_tick < TICK_MIN) ? TICK_MIN : new_tick;
      cf_retry_limit <= fields[19:16];
      store_en <= fields[24];
      cf_replay_en <= fields[25];
      ecc_inject <= fields[33:32];
    end
  end

endmodule
