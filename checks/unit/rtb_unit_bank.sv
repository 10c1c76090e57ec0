// Bank stand-in of the write queue unit bench: stored rows, the interface's read timing and a free write-ready.
module rtb_unit_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         drain,       // hold wr_ready high once the current low stretch ends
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
  output logic         rs_err,
  output int           errors
);

  typedef struct {
    logic [7:0]   row;
    logic [511:0] data;
    longint       cycle;
  } access_t;

  longint       cycle = 0;
  logic [511:0] memory [256];
  logic         ready_q;
  int           low_left;
  logic [2:0]   ready_history;         // wr_ready of the last three cycles, newest in bit 0
  logic         write_stage_valid [2]; // a write presented one and two cycles ago
  logic [7:0]   write_stage_row [2];
  logic [511:0] write_stage_data [2];
  access_t      read_queue [$];        // arrived, not granted
  access_t      response_queue [$];    // granted, not pulled
  int           outstanding;           // reads from rd_valid to rs_pull
  logic         response_stage_valid;  // pull of the last cycle
  logic [511:0] response_stage_data;

  // Rows never written read as a marker that no flit carries.
  initial begin
    for (int row = 0; row < 256; row++) begin
      memory[row] = {8{32'hbad0_0000 | 32'(BANK << 8) | 32'(row), 32'hbad0_bad0}};
    end
    errors = 0;
  end

  assign wr_ready = ready_q & rst_n;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      ready_q <= 1'b0;
      low_left = 0;
      ready_history = '0;
      write_stage_valid[0] = 1'b0;
      write_stage_valid[1] = 1'b0;
      read_queue.delete();
      response_queue.delete();
      outstanding = 0;
      response_stage_valid = 1'b0;
      rs_avail <= 1'b0;
      rs_valid <= 1'b0;
      rs_data <= '0;
      rs_corr <= 1'b0;
      rs_err <= 1'b0;
    end else begin
      // PORT
      // A write presented two cycles ago takes the port; otherwise the oldest read that has arrived is granted.
      rs_avail <= 1'b0;
      if (write_stage_valid[1]) begin
        memory[write_stage_row[1]] = write_stage_data[1];
      end else if (read_queue.size() > 0) begin
        access_t read;
        read = read_queue.pop_front();
        read.data = memory[read.row];
        read.cycle = cycle;
        response_queue.push_back(read);
        rs_avail <= 1'b1;
      end
      write_stage_valid[1] = write_stage_valid[0];
      write_stage_row[1] = write_stage_row[0];
      write_stage_data[1] = write_stage_data[0];

      // WRITES
      // The top may present a write only after its input register saw wr_ready high, two cycles before.
      write_stage_valid[0] = wr_valid;
      write_stage_row[0] = wr_row;
      write_stage_data[0] = wr_data;
      if (wr_valid && !ready_history[1]) begin
        $display("UNIT ERROR cycle %0d bank %0d: write of row %0d presented after wr_ready was low", cycle, BANK,
                 wr_row);
        errors++;
      end
      if (wr_valid && wr_inj != 2'd0) begin
        $display("UNIT ERROR cycle %0d bank %0d: write with error injection %0d", cycle, BANK, wr_inj);
        errors++;
      end

      // READS
      if (rd_valid) begin
        read_queue.push_back('{row: rd_row, data: '0, cycle: cycle});
        outstanding++;
        if (outstanding > rtb_pkg::BANK_READS) begin
          $display("UNIT ERROR cycle %0d bank %0d: %0d reads outstanding", cycle, BANK, outstanding);
          errors++;
        end
      end

      // RESPONSES
      // A pull in cycle p puts the oldest response on rs_* in cycle p + 2. A read granted in cycle g is in the
      // response queue from cycle g + 4, so a pull needs g <= p - 3.
      rs_valid <= response_stage_valid;
      rs_data <= response_stage_valid ? response_stage_data : '0;
      rs_corr <= 1'b0;
      rs_err <= 1'b0;
      response_stage_valid = 1'b0;
      if (rs_pull) begin
        outstanding--;
        if (response_queue.size() == 0 || response_queue[0].cycle > cycle - 3) begin
          $display("UNIT ERROR cycle %0d bank %0d: pull without a response in the queue", cycle, BANK);
          errors++;
        end else begin
          response_stage_valid = 1'b1;
          response_stage_data = response_queue.pop_front().data;
        end
      end

      // WRITE READY
      // Mostly high, with random low stretches of up to 120 cycles and single low cycles.
      if (low_left > 0) begin
        low_left--;
      end else if (!drain && $urandom_range(0, 999) < 25) begin
        low_left = $urandom_range(8, 120);
      end else if (!drain && $urandom_range(0, 99) < 3) begin
        low_left = 1;
      end
      ready_q <= low_left == 0;
      ready_history = {ready_history[1:0], wr_ready};
    end
  end

endmodule
