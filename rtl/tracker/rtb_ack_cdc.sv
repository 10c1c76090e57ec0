// Acknowledgment clock crossing: rx_clk input registers and an 8-entry Gray-pointer FIFO.
module rtb_ack_cdc (
  input  logic                                   rx_clk,
  input  logic                                   rx_rst_n,      // synchronized rx reset
  input  logic                                   tx_up,         // tx reset seen in rx_clk, asserted at once
  input  logic [rtb_pkg::ACK_LANES-1:0]          ack_valid,
  input  logic [rtb_pkg::ACK_LANES-1:0][7:0]     ack_slot,
  input  logic [rtb_pkg::ACK_LANES-1:0][1:0]     ack_gen,
  output logic                                   ack_ready,
  input  logic                                   tx_clk,
  input  logic                                   rst_n,
  output logic [rtb_pkg::ACK_LANES-1:0]          cross_valid,
  output logic [rtb_pkg::ACK_LANES-1:0][7:0]     cross_slot,
  output logic [rtb_pkg::ACK_LANES-1:0][1:0]     cross_gen
);

  localparam int LANES = rtb_pkg::ACK_LANES;
  localparam int DEPTH = 8;

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ {1'b0, value[3:1]};
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    result[2] = result[3] ^ value[2];
    result[1] = result[2] ^ value[1];
    result[0] = result[1] ^ value[0];
    return result;
  endfunction

  logic tx_down;
  logic tx_down_rx;
  logic rx_request;
  logic rx_request_tx;
  logic rx_cleared;
  logic rx_cleared_tx;
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_gray_tx;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_gray_rx;

  // FIFO ENTRIES
  logic [DEPTH-1:0][LANES-1:0] entry_valid;
  logic [DEPTH-1:0][LANES-1:0][7:0] entry_slot;
  logic [DEPTH-1:0][LANES-1:0][1:0] entry_gen;

  // RX RESET REGISTER
  // The synchronized rx reset asserts at any point of the rx_clk cycle. Registered once,
  // it resets every rx-side register at the same edge, so that none of them can take the
  // reset in a cycle in which another keeps its value. Only ack_ready is gated by the
  // reset directly, so that the port falls at once.
  logic rx_reset_q;

  always_ff @(posedge rx_clk) begin
    rx_reset_q <= rx_rst_n;
  end

  // RX RESET HANDSHAKE
  // An rx reset raises rx_request and keeps it until the tx side is seen down. The
  // write pointer keeps its value until then and is cleared while the tx side is seen
  // down, and rx_cleared tells the tx side so. Both pointers then restart at zero.
  rtb_sync2 #(
    .WIDTH (1)
  ) u_tx_down_sync (
    .clk (rx_clk),
    .d   (tx_down),
    .q   (tx_down_rx)
  );

  rtb_sync2 #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_q) begin
      rx_request <= 1'b1;
    end else if (tx_down_rx) begin
      rx_request <= 1'b0;
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_cleared <= tx_down_rx;
  end

  // RX INPUT REGISTERS
  logic ready_q;
  logic [LANES-1:0] in_valid;
  logic [LANES-1:0][7:0] in_slot;
  logic [LANES-1:0][1:0] in_gen;
  logic push;

  // The ready register is also gated by both resets, so it falls in the first cycle of either.
  // tx_up falls as soon as the tx side enters reset, so no acknowledgment is taken in the
  // rx cycles before tx_down has crossed. Either fall can land close to an rx_clk edge, so
  // in_valid and in_any may then disagree for one cycle; the write side therefore takes
  // both the entry's write and the pointer's advance from in_any alone.
  assign ack_ready = ready_q & rx_rst_n & tx_up & ~tx_down_rx;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_q) begin
      in_valid <= '0;
    end else begin
      in_valid <= ack_valid & {LANES{ack_ready}};
    end
  end

  always_ff @(posedge rx_clk) begin
    in_slot <= ack_slot;
    in_gen <= ack_gen;
  end

  // RX WRITE SIDE
  // One register, in_any, writes the entry and advances the write pointer. An entry
  // written while in_valid reads 0 on every lane carries no acknowledgment.
  logic in_any;
  logic [3:0] read_binary_rx;
  logic [3:0] write_next;
  logic [3:0] used_next;
  logic [4:0] claim;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_q) begin
      in_any <= 1'b0;
    end else begin
      in_any <= (|ack_valid) & ack_ready;
    end
  end

  always_ff @(posedge rx_clk) begin
    read_binary_rx <= gray_to_binary(read_gray_rx);
  end

  assign push = in_any & ~tx_down_rx;
  assign write_next = write_binary + {3'b0, push};
  assign used_next = write_next - read_binary_rx;

  // The ready register counts the entry in the input register and one more transfer.
  assign claim = {1'b0, used_next} + {4'b0, ready_q};

  always_ff @(posedge rx_clk) begin
    if (tx_down_rx) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_next;
      write_gray <= binary_to_gray(write_next);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~rx_request & ~rx_cleared & ~tx_down_rx & (claim <= 5'(DEPTH - 1));
    end
  end

  always_ff @(posedge rx_clk) begin
    if (push) begin
      entry_valid[write_binary[2:0]] <= in_valid;
      entry_slot[write_binary[2:0]] <= in_slot;
      entry_gen[write_binary[2:0]] <= in_gen;
    end
  end

  // TX RESET HANDSHAKE
  logic [3:0] settle;

  rtb_sync2 #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (tx_clk),
    .d   (write_gray),
    .q   (write_gray_tx)
  );

  rtb_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (tx_clk),
    .d   (rx_request),
    .q   (rx_request_tx)
  );

  rtb_sync2 #(
    .WIDTH (1)
  ) u_cleared_sync (
    .clk (tx_clk),
    .d   (rx_cleared),
    .q   (rx_cleared_tx)
  );

  // The read side leaves reset after 16 cycles in a row that show no rx request, the
  // rx side cleared and the write pointer at zero. An rx_cleared or a write left over
  // from before the rx side saw tx_down reaches this side within three rx_clk and three
  // tx_clk cycles of the entry, well inside that window, and restarts the count.
  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      tx_down <= 1'b1;
      settle <= '0;
    end else if (!tx_down) begin
      if (rx_request_tx) begin
        tx_down <= 1'b1;
        settle <= '0;
      end
    end else if (rx_request_tx || !rx_cleared_tx || write_gray_tx != 4'd0) begin
      settle <= '0;
    end else if (settle == 4'd15) begin
      tx_down <= 1'b0;
    end else begin
      settle <= settle + 4'd1;
    end
  end

  // TX READ SIDE
  logic [3:0] read_next;

  assign read_next = read_binary + 4'd1;

  always_ff @(posedge tx_clk) begin
    if (!rst_n || tx_down) begin
      read_binary <= '0;
      read_gray <= '0;
      cross_valid <= '0;
    end else if (read_gray != write_gray_tx) begin
      read_binary <= read_next;
      read_gray <= binary_to_gray(read_next);
      cross_valid <= entry_valid[read_binary[2:0]];
    end else begin
      cross_valid <= '0;
    end
  end

  always_ff @(posedge tx_clk) begin
    cross_slot <= entry_slot[read_binary[2:0]];
    cross_gen <= entry_gen[read_binary[2:0]];
  end

endmodule
