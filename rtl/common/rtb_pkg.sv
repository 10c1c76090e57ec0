// Shared sizes of the retransmit store.
package rtb_pkg;

  // SIZES
  localparam int SLOTS = 220;          // slots per port, set from the first synthesis
  localparam int BANKS = 4;
  localparam int FLIT_W = 512;
  localparam int FLITS_MAX = 4;        // 256-byte packets of 64-byte flits
  localparam int SLOT_W = 8;
  localparam int GEN_W = 2;
  localparam int ROW_W = 8;
  localparam int LEN_W = 8;            // bytes - 1
  localparam int SEQ_W = 24;
  localparam int DEST_W = 16;
  localparam int ACK_LANES = 4;

  // CONFIGURATION FIELDS
  localparam int TIMEOUT_W = 6;        // wheel ticks, 2 to 63
  localparam int TICK_W = 8;           // cycles per tick, at least 4
  localparam int RETRY_W = 4;
  localparam int INJ_W = 2;            // ECC error injection code

  // FLOW CONTROL
  localparam int OFFER_DEPTH = 8;      // slot FIFO in the top, one credit each
  localparam int REPLAY_REQ_DEPTH = 8; // replay request queue in the top
  localparam int BANK_READS = 4;       // reads outstanding per bank, issue to pull

  // SCAN
  localparam int BANK_CHAINS = 2;
  localparam int TRACKER_CHAINS = 2;   // chain 0 tx_clk, chain 1 rx_clk
  localparam int TOP_CHAINS = 2;
  localparam int CHAINS = BANKS * BANK_CHAINS + TRACKER_CHAINS + TOP_CHAINS;

endpackage
