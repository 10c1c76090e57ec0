// Unit bench of the acknowledgment clock crossing around an rx reset that lands close to an rx_clk edge.
// rtb_ack_cdc runs alone with the tracker's two reset synchronizers: the synchronized rx reset, and the
// tx reset seen in rx_clk (tx_up). tx_clk has a period of 909 ps and rx_clk one of 1000 ps.
//
// Sequence: eight acknowledgments on lane 0 (slots 100 to 107, generation 1) pass; a tx reset alone; two
// acknowledgments (slots 10 and 11, generation 1) are taken at two edges in a row, and slot 12 is offered from
// the second of them on. rx_rst_n then falls +offset_ps before the next rx_clk edge (the split edge).
// With +hold=both, the bench forces the outcome of that edge that a late reset at some registers allows:
// in_any and rx_request keep their values from before the edge, and in_valid takes 0. With +hold=any only
// in_any keeps its value; with +hold=none nothing is forced. After the rx reset, slot 12 and 21 more
// acknowledgments on all four lanes are offered.
//
// Checks: every word that the tx side delivers on cross_valid, cross_slot and cross_gen must have been
// transferred on the ack port after the last tx reset and not delivered before; the eight words before the tx
// reset and every word transferred after the rx reset are delivered once. A forced run also checks that the
// forced values were in place at the edge after the split edge and that the registers hold their reset values
// after the release. The last line is ACK CDC PASS or ACK CDC FAIL.
//
// The forces last until 1 fs after the edge after the split edge, so that this edge samples the forced values.
// The rx reset is low at that edge, so in both versions every held register takes its reset value there (in_any
// 0, in_valid 0, rx_request 1). By the standard a released variable keeps its forced value until its next
// assignment, and Verilator does not do so in every case; so the forces are first set to those reset values and
// then released, which gives the same values either way, and the bench checks them. Clock edges fall on whole
// picoseconds, so no tx_clk edge lies inside that 1 fs.
module rtb_ack_cdc_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int LANES = rtb_pkg::ACK_LANES;
  localparam int RX_HALF = 500;
  localparam int RX_PERIOD = 1000;
  localparam int TX_HIGH = 454;
  localparam int TX_LOW = 455;
  localparam int TX_RESET_CYCLES = 6;
  localparam int RX_RESET_CYCLES = 4;
  localparam int DRAIN_TX_CYCLES = 60;
  localparam realtime TIME_LIMIT = 2000000.0;

  typedef struct {
    int      lane;
    int      slot;
    int      gen;
    int      phase;
    realtime taken;
    realtime delivered;
  } word_t;

  typedef struct {
    logic [LANES-1:0]      valid;
    logic [LANES-1:0][7:0] slot;
    logic [LANES-1:0][1:0] gen;
  } beat_t;

  // CLOCKS AND RESETS
  logic tx_clk;
  logic rx_clk;
  logic tx_rst_pin;
  logic tx_rst_n = 1'b0;
  logic rx_rst_pin;
  logic rx_reset_n;
  logic tx_up;

  // PORTS
  logic [LANES-1:0]      ack_valid = '0;
  logic [LANES-1:0][7:0] ack_slot = '0;
  logic [LANES-1:0][1:0] ack_gen = '0;
  logic                  ack_ready;
  logic [LANES-1:0]      cross_valid;
  logic [LANES-1:0][7:0] cross_slot;
  logic [LANES-1:0][1:0] cross_gen;

  // RUN SETTINGS
  string hold;
  int    offset_ps;
  int    tx_phase_ps;

  // BENCH STATE
  word_t   history[$];
  int      outstanding[$];
  beat_t   beats[$];
  int      phase;
  int      taken_count;
  realtime last_take;
  realtime last_tx_reset;
  int      errors;
  int      delivered_count;
  string   step;

  rtb_rst_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_pin (rx_rst_pin),
    .scan_mode (1'b0),
    .rst_n     (rx_reset_n)
  );

  rtb_rst_sync u_tx_reset_rx (
    .clk       (rx_clk),
    .rst_n_pin (tx_rst_n),
    .scan_mode (1'b0),
    .rst_n     (tx_up)
  );

  rtb_ack_cdc dut (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_reset_n),
    .tx_up       (tx_up),
    .ack_valid   (ack_valid),
    .ack_slot    (ack_slot),
    .ack_gen     (ack_gen),
    .ack_ready   (ack_ready),
    .tx_clk      (tx_clk),
    .rst_n       (tx_rst_n),
    .cross_valid (cross_valid),
    .cross_slot  (cross_slot),
    .cross_gen   (cross_gen)
  );

  function automatic void error(input string text);
    errors = errors + 1;
    $display("ACK CDC ERROR at %0d ps: %s", longint'($realtime), text);
  endfunction

  function automatic string word_text(input int lane, input int slot, input int gen);
    return $sformatf("lane %0d, slot %0d, generation %0d", lane, slot, gen);
  endfunction

  // rx_clk rises at 500 ps and every 1000 ps after; tx_clk rises at tx_phase_ps + 455 ps and every 909 ps after.
  initial begin
    rx_clk = 1'b0;
    forever begin
      #(RX_HALF);
      rx_clk = ~rx_clk;
    end
  end

  initial begin
    tx_clk = 1'b0;
    if (!$value$plusargs("tx_phase_ps=%d", tx_phase_ps)) begin
      tx_phase_ps = 0;
    end
    /* verilator lint_off ZERODLY */
    #(tx_phase_ps);
    /* verilator lint_on ZERODLY */
    forever begin
      #(TX_LOW);
      tx_clk = 1'b1;
      #(TX_HIGH);
      tx_clk = 1'b0;
    end
  end

  // TX RESET
  // The tx reset pin is registered once on tx_clk, as the tracker registers its rst_n; the register is the
  // crossing's rst_n and the input of the synchronizer that makes tx_up.
  always @(posedge tx_clk) begin
    tx_rst_n <= tx_rst_pin;
  end

  // ACK PORT DRIVER
  // One beat is offered at a time and held until it is taken: a word is transferred at an rx_clk edge where
  // its lane's ack_valid and ack_ready are both high. The next beat is offered from the same edge on.
  always @(posedge rx_clk) begin
    logic busy;
    beat_t beat;
    busy = |ack_valid;
    if (busy && ack_ready) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (ack_valid[lane]) begin
          word_t word;
          word.lane = lane;
          word.slot = int'(ack_slot[lane]);
          word.gen = int'(ack_gen[lane]);
          word.phase = phase;
          word.taken = $realtime;
          word.delivered = -1.0;
          history.push_back(word);
          outstanding.push_back(history.size() - 1);
          taken_count = taken_count + 1;
        end
      end
      last_take = $realtime;
      busy = 1'b0;
    end
    if (!busy) begin
      if (beats.size() != 0) begin
        beat = beats.pop_front();
        ack_valid <= beat.valid;
        ack_slot <= beat.slot;
        ack_gen <= beat.gen;
      end else begin
        ack_valid <= '0;
        ack_slot <= '0;
        ack_gen <= '0;
      end
    end
  end

  // DELIVERY CHECK
  // At a tx_clk edge with the tx reset low the read side is in reset, and no word taken before that edge may be
  // delivered later. Otherwise every word on cross_valid is matched with one word taken and not yet delivered.
  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      outstanding.delete();
      last_tx_reset = $realtime;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (cross_valid[lane]) begin
          int found;
          found = -1;
          foreach (outstanding[i]) begin
            if (found < 0 && history[outstanding[i]].lane == lane && history[outstanding[i]].slot == int'(cross_slot[lane])
                && history[outstanding[i]].gen == int'(cross_gen[lane])) begin
              found = i;
            end
          end
          if (found >= 0) begin
            history[outstanding[found]].delivered = $realtime;
            outstanding.delete(found);
            delivered_count = delivered_count + 1;
            $display("ACK CDC %0d ps: delivered %s", longint'($realtime),
                     word_text(lane, int'(cross_slot[lane]), int'(cross_gen[lane])));
          end else begin
            string reason;
            reason = "never transferred";
            foreach (history[i]) begin
              if (history[i].lane == lane && history[i].slot == int'(cross_slot[lane]) && history[i].gen == int'(cross_gen[lane])) begin
                if (history[i].taken < last_tx_reset) begin
                  reason = $sformatf("transferred at %0d ps, before the tx reset (last tx_clk edge in reset at %0d ps)",
                                     longint'(history[i].taken), longint'(last_tx_reset));
                end else begin
                  reason = $sformatf("transferred at %0d ps and already delivered at %0d ps", longint'(history[i].taken),
                                     longint'(history[i].delivered));
                end
              end
            end
            error($sformatf("the tx side read %s: %s", word_text(lane, int'(cross_slot[lane]), int'(cross_gen[lane])), reason));
          end
        end
      end
    end
  end

  // TIME LIMIT
  initial begin
    #(TIME_LIMIT);
    error($sformatf("time limit reached during: %s", step));
    $display("ACK CDC FAIL: %0d errors", errors);
    $finish;
  end

  function automatic int phase_count(input int which, input bit delivered_only);
    int count;
    count = 0;
    foreach (history[i]) begin
      if (history[i].phase == which && (!delivered_only || history[i].delivered >= 0.0)) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic wait_ready(input string what);
    step = what;
    while (ack_ready !== 1'b1) begin
      @(posedge rx_clk);
    end
  endtask

  task automatic queue_lane0(input int slot);
    beat_t beat;
    beat.valid = '0;
    beat.slot = '0;
    beat.gen = '0;
    beat.valid[0] = 1'b1;
    beat.slot[0] = 8'(slot);
    beat.gen[0] = 2'd1;
    beats.push_back(beat);
  endtask

  // SEQUENCE
  initial begin
    realtime split_edge;
    realtime fall;
    logic held_any;
    logic held_request;
    logic natural_valid;
    logic [3:0] pointer_before;
    logic [3:0] pointer_after;
    int base;
    int after_count;
    string forced;

    if (!$value$plusargs("hold=%s", hold)) begin
      hold = "both";
    end
    if (!$value$plusargs("offset_ps=%d", offset_ps)) begin
      offset_ps = 5;
    end
    if (hold != "both" && hold != "any" && hold != "none") begin
      $display("ACK CDC FAIL: +hold must be both, any or none, not %s", hold);
      $finish;
    end
    if (offset_ps < 1 || offset_ps > RX_PERIOD - 1) begin
      $display("ACK CDC FAIL: +offset_ps must be 1 to %0d", RX_PERIOD - 1);
      $finish;
    end
    $display("ACK CDC run: hold %s, rx_rst_n falls %0d ps before the split edge, tx_clk phase %0d ps", hold, offset_ps,
             tx_phase_ps);

    errors = 0;
    delivered_count = 0;
    taken_count = 0;
    last_take = 0.0;
    last_tx_reset = 0.0;
    phase = 0;
    tx_rst_pin = 1'b0;
    rx_rst_pin = 1'b0;

    // Both resets at the start.
    step = "start";
    repeat (TX_RESET_CYCLES) begin
      @(posedge tx_clk);
    end
    tx_rst_pin = 1'b1;
    rx_rst_pin = 1'b1;
    wait_ready("ack_ready after the first resets");
    $display("ACK CDC ack_ready high at %0d ps after the first resets", longint'($realtime));

    // Eight acknowledgments on lane 0, all delivered before the tx reset.
    phase = 1;
    for (int slot = 100; slot < 108; slot++) begin
      queue_lane0(slot);
    end
    step = "delivery of slots 100 to 107";
    while (phase_count(1, 1'b1) != 8) begin
      @(posedge tx_clk);
    end
    $display("ACK CDC slots 100 to 107 delivered by %0d ps", longint'($realtime));

    // A tx reset alone.
    tx_rst_pin = 1'b0;
    repeat (TX_RESET_CYCLES) begin
      @(posedge tx_clk);
    end
    tx_rst_pin = 1'b1;
    $display("ACK CDC tx reset low for %0d tx_clk cycles, released at %0d ps", TX_RESET_CYCLES, longint'($realtime));
    phase = 2;
    wait_ready("ack_ready after the tx reset");
    $display("ACK CDC ack_ready high again at %0d ps", longint'($realtime));

    // Slots 10 and 11 taken at two edges in a row, slot 12 offered from the second edge on.
    base = taken_count;
    queue_lane0(10);
    queue_lane0(11);
    queue_lane0(12);
    step = "transfer of slots 10 and 11";
    wait (taken_count == base + 2);
    if (history[history.size() - 1].slot != 11 || history[history.size() - 2].taken != last_take - real'(RX_PERIOD)) begin
      error("slots 10 and 11 were not taken at two rx_clk edges in a row");
    end
    split_edge = last_take + real'(RX_PERIOD);
    fall = split_edge - real'(offset_ps);
    $display("ACK CDC slot 10 taken at %0d ps, slot 11 at %0d ps; split edge at %0d ps", longint'(last_take) - longint'(RX_PERIOD),
             longint'(last_take), longint'(split_edge));

    // The rx reset falls offset_ps before the split edge.
    step = "rx reset";
    /* verilator lint_off ZERODLY */
    #(fall - $realtime);
    /* verilator lint_on ZERODLY */
    rx_rst_pin = 1'b0;
    held_any = dut.in_any;
    held_request = dut.rx_request;
    $display("ACK CDC %0d ps: rx_rst_n falls; in_any %0d, rx_request %0d, |in_valid %0d, write pointer %0d",
             longint'($realtime), held_any, held_request, |dut.in_valid, dut.write_binary);
    if (hold != "none" && held_any !== 1'b1) begin
      error("in_any is not 1 before the split edge, so the forced case is not reached");
    end
    if (hold != "none") begin
      force dut.in_any = held_any;
    end
    if (hold == "both") begin
      force dut.rx_request = held_request;
    end

    // The split edge. in_valid is read only by rx_clk registers, so it is forced 1 fs after the edge.
    @(posedge rx_clk);
    if ($realtime != split_edge) begin
      error($sformatf("the split edge came at %0d ps, not at %0d ps", longint'($realtime), longint'(split_edge)));
    end
    #(0.001);
    natural_valid = |dut.in_valid;
    if (hold != "none") begin
      force dut.in_valid = '0;
    end
    if (hold == "both") begin
      forced = "in_any and rx_request held, in_valid forced to 0";
    end else if (hold == "any") begin
      forced = "in_any held, in_valid forced to 0";
    end else begin
      forced = "nothing forced";
    end
    $display("ACK CDC %0d ps (split edge): in_any %0d, rx_request %0d, |in_valid %0d (%0d before its force); %s",
             longint'(split_edge), dut.in_any, dut.rx_request, |dut.in_valid, natural_valid, forced);

    // The edge after the split edge: the write side acts on the values of the split edge.
    #(real'(RX_HALF));
    pointer_before = dut.write_binary;
    if (hold != "none" && (dut.in_any !== 1'b1 || dut.in_valid !== '0)) begin
      error("the forced values are not in place before the edge after the split edge");
    end
    if (hold == "both" && dut.rx_request !== held_request) begin
      error("rx_request is not held before the edge after the split edge");
    end
    @(posedge rx_clk);
    #(0.001);
    pointer_after = dut.write_binary;
    if (hold != "none") begin
      force dut.in_any = 1'b0;
      force dut.in_valid = '0;
      release dut.in_any;
      release dut.in_valid;
    end
    if (hold == "both") begin
      force dut.rx_request = 1'b1;
      release dut.rx_request;
    end
    $display("ACK CDC %0d ps (edge after the split edge): write pointer %0d -> %0d; entry %0d holds valid lanes %b, lane 0 slot %0d generation %0d",
             longint'(split_edge) + longint'(RX_PERIOD), pointer_before, pointer_after, pointer_before[2:0],
             dut.entry_valid[pointer_before[2:0]], dut.entry_slot[pointer_before[2:0]][0],
             dut.entry_gen[pointer_before[2:0]][0]);
    if (dut.in_any !== 1'b0 || dut.in_valid !== '0 || dut.rx_request !== 1'b1) begin
      error($sformatf("after the release in_any %0d, in_valid %b, rx_request %0d, not their reset values 0, 0, 1",
                      dut.in_any, dut.in_valid, dut.rx_request));
    end

    // The rx reset pin rises RX_RESET_CYCLES edges after the fall; the synchronizer releases two edges later.
    #(real'(RX_PERIOD) * real'(RX_RESET_CYCLES - 2) + 250.0);
    rx_rst_pin = 1'b1;
    phase = 3;
    $display("ACK CDC %0d ps: rx reset pin released", longint'($realtime));
    wait_ready("ack_ready after the rx reset");
    $display("ACK CDC ack_ready high again at %0d ps", longint'($realtime));

    // After the rx reset: slot 12 (still offered), then 21 words on the four lanes in 8 beats, generations 1 to 3.
    after_count = 1;
    for (int i = 0; i < 8; i++) begin
      beat_t beat;
      for (int lane = 0; lane < LANES; lane++) begin
        beat.valid[lane] = ((i + lane) % 3) != 0;
        after_count = after_count + int'(beat.valid[lane]);
        beat.slot[lane] = 8'(20 + 8 * lane + i);
        beat.gen[lane] = 2'(1 + (i + lane) % 3);
      end
      beats.push_back(beat);
    end
    step = "delivery after the rx reset";
    while (beats.size() != 0 || ack_valid != '0) begin
      @(posedge rx_clk);
    end
    while (phase_count(3, 1'b1) != phase_count(3, 1'b0)) begin
      @(posedge tx_clk);
    end

    // Drain: any further word is checked too.
    step = "drain";
    repeat (DRAIN_TX_CYCLES) begin
      @(posedge tx_clk);
    end

    $display("ACK CDC words taken %0d, delivered %0d", taken_count, delivered_count);
    $display("ACK CDC before the tx reset: %0d of %0d delivered", phase_count(1, 1'b1), phase_count(1, 1'b0));
    $display("ACK CDC between the tx reset and the rx reset: %0d of %0d delivered, %0d lost in the rx reset",
             phase_count(2, 1'b1), phase_count(2, 1'b0), phase_count(2, 1'b0) - phase_count(2, 1'b1));
    $display("ACK CDC after the rx reset: %0d of %0d delivered once", phase_count(3, 1'b1), phase_count(3, 1'b0));
    if (phase_count(1, 1'b1) != 8) begin
      error("not all eight words before the tx reset were delivered");
    end
    if (phase_count(3, 1'b0) != after_count || phase_count(3, 1'b1) != after_count) begin
      error($sformatf("not all %0d words after the rx reset were taken and delivered", after_count));
    end
    if (errors == 0) begin
      $display("ACK CDC PASS");
    end else begin
      $display("ACK CDC FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
