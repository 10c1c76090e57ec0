// Read responses waiting for rs_pull, corrected on their way to the response register.
module rtb_bank_response_queue #(
  parameter logic [7:0][63:0] CHECK_MASK
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [511:0] push_data,
  input  logic [63:0]  push_syndrome, // eight bits a lane
  input  logic         pull,          // registered rs_pull
  output logic         rs_valid,
  output logic [511:0] rs_data,
  output logic         rs_corr,
  output logic         rs_err
);

  logic [575:0] entry [4];
  logic [1:0]   write_pointer;
  logic [3:0]   read_select_q;
  logic [575:0] head;
  logic [511:0] corrected_data;
  logic [7:0]   lane_corr;
  logic [7:0]   lane_err;
  logic         output_enable;
  logic         output_clk;

  // ENTRIES
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_clk;
    logic [575:0] entry_q;

    rtb_icg u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {push_syndrome, push_data};
    end

    assign entry[i] = entry_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_select_q <= 4'b0001;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pull) begin
        read_select_q <= {read_select_q[2:0], read_select_q[3]};
      end
    end
  end

  // HEAD
  // Without a pull no entry is selected, so the head and everything decoded from it are zero.
  always_comb begin
    head = '0;
    for (int i = 0; i < 4; i++) begin
      head = head | (entry[i] & {576{pull & read_select_q[i]}});
    end
  end

  // CORRECTION
  for (genvar i = 0; i < 8; i++) begin : g_dec
    rtb_ecc_dec #(
      .CHECK_MASK (CHECK_MASK)
    ) u_dec (
      .data      (head[64*i +: 64]),
      .syndrome  (head[512 + 8*i +: 8]),
      .corrected (corrected_data[64*i +: 64]),
      .corr      (lane_corr[i]),
      .err       (lane_err[i])
    );
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= pull;
    end
  end

  // The register is also clocked in reset, where pull is low from the first edge on, so it holds zeros
  // after any reset of two cycles or more. Keeping rst_n out of the wide path saves its fan-out.
  assign output_enable = pull | rs_valid | ~rst_n;

  rtb_icg u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rs_data <= corrected_data;
    rs_corr <= |lane_corr;
    rs_err <= |lane_err;
  end

endmodule
