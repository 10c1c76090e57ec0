// Timeout wheel: 64 buckets of slot bitmaps in the wheel SRAM, one tick at a time.
module rtb_wheel #(
  parameter int SLOTS = rtb_pkg::SLOTS
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [rtb_pkg::TIMEOUT_W-1:0]       cf_timeout,   // registered
  input  logic [rtb_pkg::TICK_W-1:0]          cf_tick,      // registered
  input  logic [SLOTS-1:0]                    arm_set,
  input  logic [SLOTS-1:0]                    armed,
  input  logic [SLOTS-1:0][5:0]               bucket,
  output logic [SLOTS-1:0]                    tmo_set,
  output logic [5:0]                          arm_bucket,
  output logic                                sweep_done
);

  // CONFIGURATION AT TICK BOUNDARIES
  logic [rtb_pkg::TICK_W-1:0] tick_clamped;
  logic [5:0] timeout_clamped;
  logic [rtb_pkg::TICK_W-1:0] tick_length;
  logic [rtb_pkg::TICK_W-1:0] phase;
  logic [5:0] current;
  logic tick_last;
  logic boundary;

  assign tick_clamped = (cf_tick < 8'd4) ? 8'd4 : cf_tick;
  assign timeout_clamped = (cf_timeout < 6'd2) ? 6'd2 : cf_timeout;
  assign tick_last = phase == tick_length - 8'd1;
  assign boundary = sweep_done & tick_last;

  // Timeout and tick length change only here, and every insertion of one tick shares
  // one target bucket, which is stored with the accumulated insertions below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      current <= '0;
      tick_length <= 8'd4;
      arm_bucket <= 6'd2;
    end else if (!sweep_done) begin
      tick_length <= tick_clamped;
      arm_bucket <= timeout_clamped;
    end else if (boundary) begin
      phase <= '0;
      current <= current + 6'd1;
      tick_length <= tick_clamped;
      arm_bucket <= current + 6'd1 + timeout_clamped;
    end else begin
      phase <= phase + 8'd1;
    end
  end

  // INSERTIONS
  logic [SLOTS-1:0] accumulate;
  logic [SLOTS-1:0] flush;
  logic [5:0] flush_bucket;
  logic flush_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate <= '0;
      flush_any <= 1'b0;
    end else if (boundary) begin
      accumulate <= '0;
      flush_any <= |(accumulate | arm_set);
    end else begin
      accumulate <= accumulate | arm_set;
    end
  end

  // The flush registers take a clock edge only at a tick boundary: one gate for the whole row
  // takes less area than an enable on each register, since the library has no enable flip-flop.
  logic flush_clk;

  rtb_icg u_flush_gate (
    .clk       (clk),
    .enable    (boundary),
    .scan_en   (scan_en),
    .gated_clk (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush <= accumulate | arm_set;
    flush_bucket <= arm_bucket;
  end

  // RESET SWEEP
  logic [5:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 6'd1;
      sweep_done <= sweep_count == 6'd63;
    end
  end

  // SRAM ACCESSES
  // Phase 0 reads the flush target, phase 1 reads the current bucket, phase 2 clears
  // it and phase 3 writes the flush target back with the insertions added. The flush
  // target is never the current bucket because the timeout is at least 2 ticks.
  logic issue_flush_read;
  logic issue_current_read;
  logic issue_clear;
  logic issue_flush_write;
  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [SLOTS-1:0] ram_wdata;
  logic [255:0] ram_wdata_padded;
  logic [255:0] ram_rdata;
  logic [SLOTS-1:0] rdata_q;

  assign issue_flush_read = sweep_done & (phase == 8'd0) & flush_any;
  assign issue_current_read = sweep_done & (phase == 8'd1);
  assign issue_clear = sweep_done & (phase == 8'd2);
  assign issue_flush_write = sweep_done & (phase == 8'd3) & flush_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
    end else begin
      ram_ce <= ~sweep_done | issue_flush_read | issue_current_read | issue_clear | issue_flush_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_we <= ~sweep_done | issue_clear | issue_flush_write;
    if (!sweep_done) begin
      ram_addr <= sweep_count;
    end else if (issue_flush_read || issue_flush_write) begin
      ram_addr <= flush_bucket;
    end else begin
      ram_addr <= current;
    end
    ram_wdata <= issue_flush_write ? (rdata_q | flush) : '0;
  end

  always_comb begin
    ram_wdata_padded = '0;
    ram_wdata_padded[SLOTS-1:0] = ram_wdata;
  end

  rtb_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata_padded),
    .rdata (ram_rdata)
  );

  // READ DATA
  logic [1:0] read_stage;
  logic [2:0] fire_stage;
  logic [5:0] fire_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
      fire_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], issue_flush_read | issue_current_read};
      fire_stage <= {fire_stage[1:0], issue_current_read};
    end
  end

  // The read data register takes a clock edge only when a row arrives, behind one gate.
  logic rdata_clk;

  rtb_icg u_rdata_gate (
    .clk       (clk),
    .enable    (read_stage[1]),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= ram_rdata[SLOTS-1:0];
  end

  always_ff @(posedge clk) begin
    if (issue_current_read) begin
      fire_bucket <= current;
    end
  end

  // TIMEOUTS
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tmo_set[s] = fire_stage[2] & rdata_q[s] & armed[s] & (bucket[s] == fire_bucket);
    end
  end

endmodule
