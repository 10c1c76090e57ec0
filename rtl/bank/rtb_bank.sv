// Bank partition of 256 rows of 512 bits with SEC-DED, whose single SRAM port serves fresh writes and replay reads.
module rtb_bank (
  input  logic         tx_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         wr_valid,
  input  logic [7:0]   wr_row,
  input  logic [511:0] wr_data,
  input  logic [1:0]   wr_inj,
  output logic         wr_ready,
  input  logic         rd_valid,
  input  logic [7:0]   rd_row,
  output logic         rs_avail,
  input  logic         rs_pull,
  output logic         rs_valid,
  output logic [511:0] rs_data,
  output logic         rs_corr,
  output logic         rs_err
);

  // Hsiao code. Data columns 0 to 55 are the 56 patterns of weight 3 and 56 to 63 the rotations of
  // 8'b00011111, so every check bit covers 26 data bits.
  localparam logic [7:0][63:0] CHECK_MASK = {
    64'hf8ed348d221a4420,
    64'h7cdaaa4a91152210,
    64'h3eb65926488c9108,
    64'h1f71c711c4438884,
    64'h8f0fc0f03c207842,
    64'hc7003ff003e007c1,
    64'he300000fffe0003f,
    64'hf1000000001fffff
  };

  logic         write_valid_q;
  logic [7:0]   write_row_q;
  logic [511:0] write_data_q;
  logic [1:0]   write_inject_q;
  logic         read_valid_q;
  logic [7:0]   read_row_q;
  logic         pull_q;
  logic         write_input_clk;

  logic [63:0]  write_check;
  logic [511:0] inject_mask;
  logic         encoded_clk;
  logic         write_pending_q;
  logic [7:0]   encoded_row_q;
  logic [511:0] encoded_data_q;
  logic [63:0]  encoded_check_q;

  logic [7:0]   head_row;
  logic [2:0]   read_count;
  logic         grant_write;
  logic         grant_read;
  logic         port_access;
  logic [7:0]   port_row;

  logic         read_issued_q;
  logic         read_out_q;
  logic         read_held_q;
  logic [511:0] read_data;
  logic [63:0]  read_check;
  logic [63:0]  read_expected;
  logic [63:0]  read_syndrome;

  logic         unused_scan;

  // SCAN
  // Chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = 2'b00;
  assign unused_scan = ^scan_in;

  // RESET
  // The reset is registered at the partition's edge, so that its tree inside has a whole cycle.
  logic rst_q;
  logic reset_n;

  always_ff @(posedge tx_clk) begin
    rst_q <= rst_n;
  end

  assign reset_n = rst_q | scan_mode;

  // INPUT REGISTERS
  always_ff @(posedge tx_clk) begin
    if (!reset_n) begin
      write_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      pull_q <= 1'b0;
    end else begin
      write_valid_q <= wr_valid;
      read_valid_q <= rd_valid;
      pull_q <= rs_pull;
    end
  end

  // The write's row, data and injection code are read only by the encode stage, in the cycle after wr_valid, so
  // their 522 registers take a clock edge only when a write arrives rather than in every cycle.
  rtb_icg u_write_input_gate (
    .clk       (tx_clk),
    .enable    (wr_valid),
    .scan_en   (scan_en),
    .gated_clk (write_input_clk)
  );

  always_ff @(posedge write_input_clk) begin
    write_row_q <= wr_row;
    write_data_q <= wr_data;
    write_inject_q <= wr_inj;
  end

  always_ff @(posedge tx_clk) begin
    read_row_q <= rd_row;
  end

  // ENCODE
  for (genvar i = 0; i < 8; i++) begin : g_enc
    rtb_ecc_enc #(
      .CHECK_MASK (CHECK_MASK)
    ) u_enc (
      .data  (write_data_q[64*i +: 64]),
      .check (write_check[8*i +: 8])
    );
  end

  // ERROR INJECTION
  // Data bits are flipped after the check bits are computed, so the stored word carries the error.
  always_comb begin
    inject_mask = '0;
    inject_mask[0] = (write_inject_q != 2'd0);
    inject_mask[1] = (write_inject_q == 2'd2);
    for (int i = 1; i < 8; i++) begin
      inject_mask[64*i] = (write_inject_q == 2'd3);
    end
  end

  // WRITE REGISTER
  always_ff @(posedge tx_clk) begin
    if (!reset_n) begin
      write_pending_q <= 1'b0;
    end else begin
      write_pending_q <= write_valid_q;
    end
  end

  rtb_icg u_encoded_gate (
    .clk       (tx_clk),
    .enable    (write_valid_q),
    .scan_en   (scan_en),
    .gated_clk (encoded_clk)
  );

  always_ff @(posedge encoded_clk) begin
    encoded_row_q <= write_row_q;
    encoded_data_q <= write_data_q ^ inject_mask;
    encoded_check_q <= write_check;
  end

  // READ REQUEST QUEUE
  rtb_bank_read_queue u_read_queue (
    .clk        (tx_clk),
    .rst_n      (reset_n),
    .arrive     (read_valid_q),
    .arrive_row (read_row_q),
    .grant      (grant_read),
    .head_row   (head_row),
    .count      (read_count)
  );

  // ARBITER
  rtb_bank_arb u_arb (
    .clk           (tx_clk),
    .rst_n         (reset_n),
    .write_pending (write_pending_q),
    .read_arriving (read_valid_q),
    .read_count    (read_count),
    .grant_write   (grant_write),
    .grant_read    (grant_read),
    .wr_ready      (wr_ready)
  );

  assign port_access = grant_write | grant_read;
  assign port_row = grant_write ? encoded_row_q : head_row;

  // READ PIPELINE
  always_ff @(posedge tx_clk) begin
    if (!reset_n) begin
      read_issued_q <= 1'b0;
      read_out_q <= 1'b0;
      read_held_q <= 1'b0;
    end else begin
      read_issued_q <= grant_read;
      read_out_q <= read_issued_q;
      read_held_q <= read_out_q;
    end
  end

  assign rs_avail = read_issued_q;

  // SRAMS
  for (genvar i = 0; i < 8; i++) begin : g_lane
    rtb_bank_macro u_macro (
      .clk          (tx_clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .access       (port_access),
      .write        (grant_write),
      .row          (port_row),
      .write_data   (encoded_data_q[64*i +: 64]),
      .read_capture (read_out_q),
      .read_data    (read_data[64*i +: 64])
    );
  end

  rtb_bank_macro u_check (
    .clk          (tx_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .access       (port_access),
    .write        (grant_write),
    .row          (port_row),
    .write_data   (encoded_check_q),
    .read_capture (read_out_q),
    .read_data    (read_check)
  );

  // SYNDROME
  // Correction waits for the pull, because syndrome and correction together do not fit one cycle.
  for (genvar i = 0; i < 8; i++) begin : g_syndrome
    rtb_ecc_enc #(
      .CHECK_MASK (CHECK_MASK)
    ) u_enc (
      .data  (read_data[64*i +: 64]),
      .check (read_expected[8*i +: 8])
    );
  end

  assign read_syndrome = read_expected ^ read_check;

  // RESPONSE QUEUE
  rtb_bank_response_queue #(
    .CHECK_MASK (CHECK_MASK)
  ) u_response_queue (
    .clk           (tx_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .push          (read_held_q),
    .push_data     (read_data),
    .push_syndrome (read_syndrome),
    .pull          (pull_q),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data),
    .rs_corr       (rs_corr),
    .rs_err        (rs_err)
  );

endmodule
