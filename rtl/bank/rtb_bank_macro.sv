// One SRAM of the bank with its own input and read registers, placed next to it.
module rtb_bank_macro (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access,       // port granted in this cycle
  input  logic        write,        // the grant is a write
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  input  logic        read_capture, // read data leaves the SRAM in this cycle
  output logic [63:0] read_data
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic        write_clk;
  logic [63:0] wdata_q;
  logic [63:0] sram_rdata;
  logic        read_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= access;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= write;
    addr_q <= row;
  end

  rtb_icg u_write_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata_q <= write_data;
  end

  // SRAM
  rtb_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (sram_rdata)
  );

  // READ REGISTER
  rtb_icg u_read_gate (
    .clk       (clk),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_rdata;
  end

endmodule
