module rtb_bank_tb;

  import rtb_sram_fault_pkg::*;

  // RUN CONTROL
  string       test_name;
  int unsigned seed;
  real         period_ns;
  realtime     half_high;
  realtime     half_low;
  int unsigned cycle_limit;
  bit          trace;

  // PORTS
  logic         tx_clk;
  logic         rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         wr_valid;
  logic [7:0]   wr_row;
  logic [511:0] wr_data;
  logic [1:0]   wr_inj;
  logic         wr_ready;
  logic         rd_valid;
  logic [7:0]   rd_row;
  logic         rs_avail;
  logic         rs_pull;
  logic         rs_valid;
  logic [511:0] rs_data;
  logic         rs_corr;
  logic         rs_err;

  rtb_bank dut (
    .tx_clk    (tx_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .wr_valid  (wr_valid),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_inj    (wr_inj),
    .wr_ready  (wr_ready),
    .rd_valid  (rd_valid),
    .rd_row    (rd_row),
    .rs_avail  (rs_avail),
    .rs_pull   (rs_pull),
    .rs_valid  (rs_valid),
    .rs_data   (rs_data),
    .rs_corr   (rs_corr),
    .rs_err    (rs_err)
  );

  // INTERFACE CONSTANTS
  // The top presents a write two cycles after the bank's ready register changes in cycle c (its input register,
  // then the cycle after), and the write is on the SRAM pins in cycle c + L. A read granted in cycle g is on the pins
  // in g + 1, so the write holds the port, in the arbiter's terms, in cycle w + L - 3 for a write presented in w.
  localparam int LEAD = 5;
  localparam int WRITE_TO_PORT = LEAD - 3;
  localparam int READS_PER_BANK = 4;
  localparam int PULL_TO_RESPONSE = 2;
  localparam int READY_RISE_LIMIT = 1;   // cycles after the bank's reset in which wr_ready may still be low
  localparam int ERROR_LIMIT = 500;
  localparam int PRINT_LIMIT = 3;       // messages printed for each class of failure
  localparam int FAULT_ROWS = 152;      // rows with stored-bit faults in the ECC test

  // MODEL TYPES
  typedef struct {
    int unsigned  port_cycle;
    logic [7:0]   row;
    logic [511:0] data;
    logic [1:0]   inj;
  } write_t;

  typedef struct {
    int unsigned  id;
    logic [7:0]   row;
    int unsigned  arrival;
  } read_t;

  typedef struct {
    int unsigned  id;
    logic [7:0]   row;
    logic [511:0] data;
    logic [1:0]   inj;
    bit           known;
    int unsigned  pull_from;
    int unsigned  due;
  } response_t;

  // MODEL STATE
  logic [511:0] model_data [256];
  logic [1:0]   model_inj [256];
  bit           model_known [256];
  write_t       writes_in_flight [$];
  read_t        reads_waiting [$];
  response_t    responses_granted [$];
  response_t    responses_pulled [$];
  write_t       directed_writes [$];
  logic [7:0]   directed_reads [$];

  // STORED-BIT FAULTS, as the SRAM model flips them on reads
  bit           fault_active [256];
  logic [63:0]  fault_data [256][8];    // data bits flipped in lane i
  logic [7:0]   fault_check [256][8];   // check bits flipped in lane i

  int unsigned cycle;
  int unsigned outstanding;
  int unsigned next_read_id;
  bit          grant_predicted;
  bit          write_port_prev;
  bit          wr_ready_prev;
  bit          ready_seen;
  bit          rst_n_q;
  bit          top_reset_prev;
  int unsigned reset_hold;
  int unsigned reset_end;
  bit          checking;
  int unsigned first_ready_cycle;
  bit          first_ready_found;

  // TRAFFIC POLICY (set by the test thread at falling edges)
  int unsigned write_percent;
  int unsigned read_percent;
  int unsigned pull_extra_max;
  int unsigned inj_percent;
  int unsigned row_base;
  int unsigned row_span;
  int unsigned sched_read_cycle;
  logic [7:0]  sched_read_row;
  int unsigned sched_write_cycle;
  logic [7:0]  sched_write_row;
  bit          read_at_reset_end;

  // RESULTS
  int unsigned error_count;
  string       first_error;
  int unsigned class_count [string];
  int unsigned writes_done;
  int unsigned reads_done;
  int unsigned responses_checked;
  int unsigned data_checked;
  int unsigned corr_seen;
  int unsigned err_seen;
  int unsigned max_wait;
  int unsigned last_grant_wait;
  int unsigned last_grant_id;

  // RANDOM NUMBERS
  // A private xorshift generator, so both simulators draw the same sequence for a seed.
  longint unsigned rng;

  function automatic longint unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int unsigned pick(int unsigned n);
    longint unsigned r;
    r = next_random();
    return int'(r % longint'(n));
  endfunction

  function automatic bit chance(int unsigned percent);
    return pick(100) < percent;
  endfunction

  function automatic logic [511:0] random_flit();
    logic [511:0] flit;
    for (int i = 0; i < 8; i++) begin
      flit[64*i +: 64] = next_random();
    end
    return flit;
  endfunction

  // FAILURE REPORTING
  // Failures are counted by class, so that one repeated fault does not hide the others.
  task automatic fail(string message, string kind = "");
    string key;
    key = (kind == "") ? message : kind;
    error_count++;
    if (error_count == 1) begin
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    end
    if (!class_count.exists(key)) begin
      class_count[key] = 0;
    end
    class_count[key]++;
    if (class_count[key] <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("writes %0d reads %0d responses %0d data checks %0d corrected %0d uncorrectable %0d",
               writes_done, reads_done, responses_checked, data_checked, corr_seen, err_seen);
      $display("BENCH PASS");
    end else begin
      foreach (class_count[key]) begin
        $display("failures %6d  %s", class_count[key], key);
      end
      $display("BENCH FAIL %0d errors, first at %s", error_count, first_error);
      $error("%0d errors, first at %s", error_count, first_error);
    end
    $finish;
  endtask

  // EXPECTED RESPONSE CHECK
  task automatic check_response(response_t expected);
    logic [511:0] mask;
    bit           want_corr;
    bit           want_err;
    responses_checked++;
    if (!expected.known) begin
      return;
    end
    if (fault_active[expected.row] && expected.inj == 2'd0) begin
      check_fault_response(expected);
      return;
    end
    mask = '1;
    want_corr = (expected.inj == 2'd1) || (expected.inj == 2'd3);
    want_err = (expected.inj == 2'd2);
    // Two flipped bits in lane 0 leave that lane unknown; the other seven lanes must still be right.
    if (want_err) begin
      mask[63:0] = '0;
    end
    if (((rs_data ^ expected.data) & mask) !== '0) begin
      fail($sformatf("read %0d of row %0d: data differs, lanes %b", expected.id, expected.row,
                     lane_mismatch(rs_data, expected.data, mask)), "response data differs");
    end
    if (rs_corr !== want_corr) begin
      fail($sformatf("read %0d of row %0d: rs_corr %b, expected %b (injection %0d)", expected.id, expected.row,
                     rs_corr, want_corr, expected.inj), "rs_corr differs");
    end
    if (rs_err !== want_err) begin
      fail($sformatf("read %0d of row %0d: rs_err %b, expected %b (injection %0d)", expected.id, expected.row,
                     rs_err, want_err, expected.inj), "rs_err differs");
    end
    data_checked++;
    if (rs_corr === 1'b1) begin
      corr_seen++;
    end
    if (rs_err === 1'b1) begin
      err_seen++;
    end
  endtask

  // Each lane is a SEC-DED code of its own: one flipped bit is corrected, two are reported and the lane's data is
  // passed on as read.
  task automatic check_fault_response(response_t expected);
    logic [511:0] want;
    bit           want_corr;
    bit           want_err;
    int unsigned  flipped;
    want = expected.data;
    want_corr = 1'b0;
    want_err = 1'b0;
    for (int i = 0; i < 8; i++) begin
      flipped = $countones(fault_data[expected.row][i]) + $countones(fault_check[expected.row][i]);
      if (flipped == 1) begin
        want_corr = 1'b1;
      end else if (flipped == 2) begin
        want_err = 1'b1;
        want[64*i +: 64] = expected.data[64*i +: 64] ^ fault_data[expected.row][i];
      end
    end
    if (rs_data !== want) begin
      fail($sformatf("read %0d of row %0d with stored-bit faults: data differs, lanes %b", expected.id, expected.row,
                     lane_mismatch(rs_data, want, '1)), "response data differs with stored-bit faults");
    end
    if (rs_corr !== want_corr || rs_err !== want_err) begin
      fail($sformatf("read %0d of row %0d with stored-bit faults: rs_corr %b rs_err %b, expected %b %b", expected.id,
                     expected.row, rs_corr, rs_err, want_corr, want_err), "flags differ with stored-bit faults");
    end
    data_checked++;
    if (rs_corr === 1'b1) begin
      corr_seen++;
    end
    if (rs_err === 1'b1) begin
      err_seen++;
    end
  endtask

  function automatic logic [7:0] lane_mismatch(logic [511:0] got, logic [511:0] want, logic [511:0] mask);
    logic [7:0] lanes;
    for (int i = 0; i < 8; i++) begin
      lanes[i] = (((got[64*i +: 64] ^ want[64*i +: 64]) & mask[64*i +: 64]) != 64'd0);
    end
    return lanes;
  endfunction

  // OBSERVE ONE CYCLE
  // Runs at the rising edge that ends cycle 'cycle', before the bench's own inputs change, so every port holds the
  // value of that cycle.
  task automatic observe();
    bit write_at_port;
    bit in_reset;
    response_t granted;
    read_t head;

    // The bank registers rst_n at its edge, so it is in reset in the cycle after rst_n is low. The cycle in which
    // rst_n first falls is still an ordinary cycle for the bank and for the top alike.
    in_reset = !rst_n_q;
    if (trace) begin
      $write("cycle %0d rst_n %b wr %b row %0d inj %0d ready %b rd %b row %0d avail %b pull %b ", cycle, rst_n,
             wr_valid, wr_row, wr_inj, wr_ready, rd_valid, rd_row, rs_avail, rs_pull);
      $display("rs %b corr %b err %b data %h", rs_valid, rs_corr, rs_err, rs_data[63:0]);
    end

    // Ready is gated by reset in the same cycle, and is high otherwise in the base revision.
    if (checking) begin
      if (in_reset && wr_ready !== 1'b0) begin
        fail("wr_ready high during reset");
      end
      if (!in_reset && cycle >= reset_end + READY_RISE_LIMIT && wr_ready !== 1'b1) begin
        fail("wr_ready low outside reset (base revision)");
      end
    end
    if (in_reset) begin
      first_ready_found = 1'b0;
    end else if (wr_ready === 1'b1 && !first_ready_found) begin
      first_ready_found = 1'b1;
      first_ready_cycle = cycle;
    end

    // Grant of the previous cycle, seen on rs_avail
    if (checking) begin
      if (rs_avail === 1'b1) begin
        if (!grant_predicted && write_port_prev) begin
          fail($sformatf("read granted in cycle %0d, in which a write took the port", cycle - 1),
               "read granted in a write's port cycle");
        end
        if (reads_waiting.size() == 0) begin
          fail("rs_avail with no read waiting");
        end else begin
          head = reads_waiting.pop_front();
          if (cycle - 1 < head.arrival) begin
            fail($sformatf("read %0d granted in cycle %0d before its arrival in cycle %0d", head.id, cycle - 1,
                           head.arrival), "read granted before its arrival");
          end
          last_grant_wait = cycle - 1 - head.arrival;
          last_grant_id = head.id;
          if (last_grant_wait > max_wait) begin
            max_wait = last_grant_wait;
          end
          granted.id = head.id;
          granted.row = head.row;
          granted.data = model_data[head.row];
          granted.inj = model_inj[head.row];
          granted.known = model_known[head.row];
          // The top registers rs_avail and drives rs_pull from a register, so it pulls two cycles after rs_avail.
          granted.pull_from = cycle + 2 + pick(pull_extra_max + 1);
          granted.due = 0;
          responses_granted.push_back(granted);
        end
      end else if (rs_avail !== 1'b0) begin
        fail("rs_avail unknown");
      end else if (grant_predicted) begin
        fail($sformatf("read %0d not granted in cycle %0d although it waited and no write took the port",
                       reads_waiting[0].id, cycle - 1), "read not granted in a free port cycle");
      end
    end

    // Response of a pull two cycles ago
    if (checking) begin
      if (responses_pulled.size() > 0 && responses_pulled[0].due == cycle) begin
        if (rs_valid !== 1'b1) begin
          fail($sformatf("rs_valid low two cycles after the pull of read %0d", responses_pulled[0].id),
               "rs_valid missing");
          void'(responses_pulled.pop_front());
        end else begin
          check_response(responses_pulled.pop_front());
        end
      end else if (rs_valid !== 1'b0) begin
        fail("rs_valid high without a pull two cycles before");
      end
      // Outside reset only: a pull taken just before the reset may leave its data in the response register.
      if (rs_valid !== 1'b1 && !in_reset) begin
        if (rs_data !== '0 || rs_corr !== 1'b0 || rs_err !== 1'b0) begin
          fail("rs_data, rs_corr or rs_err not zero while rs_valid is low");
        end
      end
    end

    // Writes reaching the port in this cycle
    write_at_port = 1'b0;
    while (writes_in_flight.size() > 0 && writes_in_flight[0].port_cycle <= cycle) begin
      write_t w;
      w = writes_in_flight.pop_front();
      if (in_reset) begin
        model_known[w.row] = 1'b0;
      end else begin
        model_data[w.row] = w.data;
        model_inj[w.row] = w.inj;
        model_known[w.row] = 1'b1;
        write_at_port = 1'b1;
      end
    end

    write_port_prev = write_at_port;

    // Reset clears the bank and the bench's side of the port alike
    if (in_reset) begin
      foreach (writes_in_flight[i]) begin
        model_known[writes_in_flight[i].row] = 1'b0;
      end
      writes_in_flight.delete();
      reads_waiting.delete();
      responses_granted.delete();
      responses_pulled.delete();
      directed_reads.delete();
      outstanding = 0;
      grant_predicted = 1'b0;
    end else begin
      // The arbiter grants the oldest waiting read in every cycle in which no write takes the port, from the cycle
      // in which the read arrives (age 0) on.
      grant_predicted = !write_at_port && reads_waiting.size() > 0 && reads_waiting[0].arrival <= cycle;
    end

    // The top's input register shows wr_ready one cycle late.
    ready_seen = wr_ready_prev;
    wr_ready_prev = (wr_ready === 1'b1) && !in_reset;
    rst_n_q = (rst_n === 1'b1);
  endtask

  // DRIVE THE NEXT CYCLE
  task automatic drive();
    bit          next_rst;
    bit          top_reset;
    bit          do_write;
    bit          do_read;
    bit          do_pull;
    write_t      w;
    logic [7:0]  row;

    do_write = 1'b0;
    do_read = 1'b0;
    do_pull = 1'b0;

    next_rst = 1'b1;
    if (reset_hold > 0) begin
      next_rst = 1'b0;
      reset_hold--;
    end

    // The top's logic is in reset in the same cycles as the bank: from the cycle after rst_n is low.
    top_reset = (rst_n !== 1'b1);
    if (!top_reset && top_reset_prev) begin
      reset_end = cycle;
    end
    top_reset_prev = top_reset;

    if (!top_reset) begin
      // WRITE
      if (ready_seen) begin
        if (sched_write_cycle == cycle) begin
          w.row = sched_write_row;
          w.data = random_flit();
          w.inj = 2'd0;
          do_write = 1'b1;
        end else if (directed_writes.size() > 0) begin
          w = directed_writes.pop_front();
          do_write = 1'b1;
        end else if (write_percent > 0 && chance(write_percent)) begin
          w.row = 8'(row_base + pick(row_span));
          w.data = random_flit();
          w.inj = 2'd0;
          if (inj_percent > 0 && chance(inj_percent)) begin
            w.inj = 2'(1 + pick(3));
          end
          do_write = 1'b1;
        end
      end else if (sched_write_cycle == cycle) begin
        fail("scheduled write not allowed by wr_ready");
      end

      // READ, at most four outstanding from rd_valid to rs_pull
      if (outstanding < READS_PER_BANK) begin
        if (sched_read_cycle == cycle) begin
          row = sched_read_row;
          do_read = 1'b1;
        end else if (read_at_reset_end && cycle == reset_end) begin
          row = 8'(row_base + pick(row_span));
          do_read = 1'b1;
        end else if (directed_reads.size() > 0) begin
          row = directed_reads.pop_front();
          do_read = 1'b1;
        end else if (read_percent > 0 && chance(read_percent)) begin
          row = 8'(row_base + pick(row_span));
          do_read = 1'b1;
        end
      end else if (sched_read_cycle == cycle) begin
        fail("scheduled read blocked by the four-read limit");
      end

      // PULL, only responses whose rs_avail was seen
      if (responses_granted.size() > 0 && responses_granted[0].pull_from <= cycle) begin
        response_t r;
        r = responses_granted.pop_front();
        r.due = cycle + PULL_TO_RESPONSE;
        responses_pulled.push_back(r);
        do_pull = 1'b1;
      end
    end

    rst_n <= next_rst;
    wr_valid <= do_write;
    wr_row <= do_write ? w.row : 8'd0;
    wr_data <= do_write ? w.data : '0;
    wr_inj <= do_write ? w.inj : 2'd0;
    rd_valid <= do_read;
    rd_row <= do_read ? row : 8'd0;
    rs_pull <= do_pull;

    if (do_write) begin
      w.port_cycle = cycle + WRITE_TO_PORT;
      writes_in_flight.push_back(w);
      writes_done++;
    end
    if (do_read) begin
      read_t r;
      r.id = next_read_id;
      r.row = row;
      r.arrival = cycle + 1;
      reads_waiting.push_back(r);
      next_read_id++;
      outstanding++;
      reads_done++;
    end
    // A credit comes back for reads presented after the pull.
    if (do_pull) begin
      outstanding--;
    end
  endtask

  always @(posedge tx_clk) begin
    observe();
    cycle = cycle + 1;
    drive();
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // TEST STEPS (run at falling edges)
  task automatic wait_cycles(int unsigned n);
    repeat (n) begin
      @(negedge tx_clk);
    end
  endtask

  task automatic quiet();
    write_percent = 0;
    read_percent = 0;
  endtask

  task automatic drain();
    int unsigned waited;
    quiet();
    waited = 0;
    while ((reads_waiting.size() > 0 || responses_granted.size() > 0 || responses_pulled.size() > 0 ||
            writes_in_flight.size() > 0 || directed_writes.size() > 0 || directed_reads.size() > 0)
           && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("drain: %0d reads still waiting, %0d responses not returned", reads_waiting.size(),
                     responses_granted.size() + responses_pulled.size()));
    end
    wait_cycles(4);
  endtask

  task automatic apply_reset(int unsigned length);
    reset_hold = length;
    wait_cycles(length + 1);
  endtask

  task automatic fill_rows(int unsigned first, int unsigned count);
    write_t w;
    for (int unsigned i = 0; i < count; i++) begin
      w.row = 8'(first + i);
      w.data = random_flit();
      w.inj = 2'd0;
      w.port_cycle = 0;
      directed_writes.push_back(w);
    end
    while (directed_writes.size() > 0) begin
      wait_cycles(1);
    end
  endtask

  // TESTS
  // Writes of every row, then a mix of reads and writes at moderate rates.
  task automatic test_basic();
    fill_rows(0, 256);
    row_base = 0;
    row_span = 256;
    write_percent = 30;
    read_percent = 50;
    pull_extra_max = 3;
    wait_cycles(3000);
    drain();
  endtask

  // The write lead rule. After each reset the first write goes out two cycles after wr_ready first shows 1, and a
  // single read arrives k cycles after that change. The read whose wait is one longer than the others met the write
  // at the port; this measures L whatever the shortest wait of a read is.
  task automatic test_lead();
    int unsigned c;
    int unsigned wait_of [10];
    int unsigned shortest;
    int unsigned blocked;
    int unsigned blocked_count;
    read_at_reset_end = 1'b1;
    for (int unsigned k = 3; k <= 9; k++) begin
      apply_reset(2 + pick(3));
      while (!first_ready_found) begin
        wait_cycles(1);
      end
      c = first_ready_cycle;
      sched_write_cycle = c + 2;
      sched_write_row = 8'(k);
      sched_read_cycle = c + k - 1;
      sched_read_row = 8'(k);
      wait_cycles(c + k + 12 - cycle);
      wait_of[k] = 100;
      if (last_grant_id + 1 != next_read_id) begin
        fail($sformatf("lead: read arriving in cycle c+%0d not granted", k));
      end else begin
        wait_of[k] = last_grant_wait;
      end
      drain();
    end
    read_at_reset_end = 1'b0;
    sched_write_cycle = 0;
    sched_read_cycle = 0;

    shortest = 100;
    for (int unsigned k = 3; k <= 9; k++) begin
      if (wait_of[k] < shortest) begin
        shortest = wait_of[k];
      end
    end
    blocked = 0;
    blocked_count = 0;
    for (int unsigned k = 3; k <= 9; k++) begin
      $display("lead: read arriving in cycle c+%0d waited %0d cycle(s)", k, wait_of[k]);
      if (wait_of[k] == shortest + 1) begin
        blocked = k;
        blocked_count++;
      end else if (wait_of[k] != shortest) begin
        blocked_count = 100;
      end
    end
    // The blocked read would have been granted in cycle c + blocked + shortest, and the write is on the SRAM pins
    // one cycle after its port cycle.
    if (blocked_count != 1 || blocked + shortest + 1 != LEAD) begin
      fail($sformatf("lead: the first write reached the SRAM pins %0d cycles after wr_ready rose (%0d reads %s%0d",
                     blocked + shortest + 1, blocked_count, "delayed), expected ", LEAD));
    end else begin
      $display("lead: L = %0d (shortest wait of a read %0d cycles)", blocked + shortest + 1, shortest);
    end
  endtask

  // Reads arrive as fast as four credits allow while writes take most cycles; grants fill the gaps in order.
  task automatic test_order();
    fill_rows(0, 256);
    row_base = 0;
    row_span = 256;
    read_percent = 100;
    pull_extra_max = 0;
    for (int unsigned phase = 0; phase < 6; phase++) begin
      write_percent = 50 + 10 * phase;
      wait_cycles(800);
    end
    drain();
  endtask

  // Four reads held outstanding with slow pulls, then pulls back to back at the earliest cycle.
  task automatic test_credits();
    fill_rows(64, 64);
    row_base = 64;
    row_span = 64;
    read_percent = 100;
    write_percent = 20;
    for (int unsigned phase = 0; phase < 8; phase++) begin
      pull_extra_max = (phase % 2 == 0) ? 40 : 0;
      wait_cycles(500);
    end
    drain();
  endtask

  // Each injection code, directed and then at random, and rows rewritten clean afterwards.
  task automatic test_ecc();
    write_t w;
    fill_rows(0, 256);
    for (int unsigned code = 0; code < 4; code++) begin
      for (int unsigned i = 0; i < 16; i++) begin
        w.row = 8'(16 * code + i);
        w.data = random_flit();
        w.inj = 2'(code);
        w.port_cycle = 0;
        directed_writes.push_back(w);
      end
    end
    while (directed_writes.size() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(8);
    for (int unsigned i = 0; i < 64; i++) begin
      directed_reads.push_back(8'(i));
    end
    pull_extra_max = 2;
    wait_cycles(300);
    drain();
    fill_rows(0, 64);
    for (int unsigned i = 0; i < 64; i++) begin
      directed_reads.push_back(8'(i));
    end
    wait_cycles(300);
    drain();
    row_base = 0;
    row_span = 256;
    inj_percent = 30;
    write_percent = 40;
    read_percent = 60;
    wait_cycles(3000);
    drain();
    if (corr_seen == 0 || err_seen == 0) begin
      fail($sformatf("ecc: %0d corrected and %0d uncorrectable responses seen", corr_seen, err_seen));
    end
    ecc_stored_faults();
  endtask

  // The injection codes reach bit 0 of the lanes only, so the SRAM model flips stored bits on reads instead: every
  // data and check bit of every lane alone, then pairs, then lanes of zero, one and two errors in one flit.
  task automatic ecc_stored_faults();
    write_t       w;
    logic [63:0]  data_flip [8];
    logic [7:0]   check_flip [8];
    int unsigned  position;
    int unsigned  other;
    int unsigned  count;
    int unsigned  corr_before;
    int unsigned  err_before;
    bit           distinct;

    quiet();
    inj_percent = 0;
    // Lane words of a row differ, since the model tells the SRAMs apart by the word it reads.
    for (int unsigned r = 0; r < FAULT_ROWS; r++) begin
      w.row = 8'(r);
      distinct = 1'b0;
      while (!distinct) begin
        w.data = random_flit();
        distinct = 1'b1;
        for (int i = 0; i < 8; i++) begin
          for (int k = 0; k < i; k++) begin
            if (w.data[64*i +: 64] == w.data[64*k +: 64]) begin
              distinct = 1'b0;
            end
          end
        end
      end
      w.inj = 2'd0;
      w.port_cycle = 0;
      directed_writes.push_back(w);
    end
    drain();

    for (int unsigned r = 0; r < FAULT_ROWS; r++) begin
      for (int i = 0; i < 8; i++) begin
        data_flip[i] = '0;
        check_flip[i] = '0;
        if (r < 64) begin
          data_flip[i][(r + 9 * i) % 64] = 1'b1;
        end else if (r < 72) begin
          check_flip[i][(r + i) % 8] = 1'b1;
        end else begin
          // Positions 0 to 63 are data bits, 64 to 71 check bits.
          count = (r < 136) ? 2 : pick(3);
          position = pick(72);
          other = (position + 1 + pick(71)) % 72;
          for (int e = 0; e < int'(count); e++) begin
            if (e == 1) begin
              position = other;
            end
            if (position < 64) begin
              data_flip[i][position] = 1'b1;
            end else begin
              check_flip[i][position - 64] = 1'b1;
            end
          end
        end
      end
      fault_active[r] = 1'b1;
      fault_row[r] = 1'b1;
      fault_other[r] = '0;
      for (int i = 0; i < 8; i++) begin
        fault_data[r][i] = data_flip[i];
        fault_check[r][i] = check_flip[i];
        fault_word[r][i] = model_data[r][64*i +: 64];
        fault_flip[r][i] = data_flip[i];
        fault_other[r][8*i +: 8] = check_flip[i];
      end
    end
    fault_on = 1'b1;

    corr_before = corr_seen;
    err_before = err_seen;
    pull_extra_max = 2;
    for (int unsigned r = 0; r < FAULT_ROWS; r++) begin
      directed_reads.push_back(8'(r));
    end
    drain();
    $display("ecc: rows with stored-bit faults: %0d responses corrected, %0d uncorrectable", corr_seen - corr_before,
             err_seen - err_before);
    if (corr_seen - corr_before < 72 || err_seen - err_before < 64) begin
      fail($sformatf("ecc: stored-bit faults gave %0d corrected and %0d uncorrectable responses",
                     corr_seen - corr_before, err_seen - err_before));
    end

    clear_faults();
    for (int unsigned r = 0; r < 256; r++) begin
      fault_active[r] = 1'b0;
    end
  endtask

  // Reads and writes of the same four rows, so the data a read returns depends on the exact port order.
  task automatic test_conflict();
    fill_rows(100, 4);
    row_base = 100;
    row_span = 4;
    pull_extra_max = 1;
    for (int unsigned phase = 0; phase < 6; phase++) begin
      write_percent = 20 + 15 * phase;
      read_percent = 100 - 10 * phase;
      wait_cycles(700);
    end
    drain();
  endtask

  // Starvation: writes to this bank in every cycle while four reads wait. In the base revision fresh writes always
  // win, so these reads wait for the whole burst. The figure is printed for comparison with the revision that bounds
  // the wait at nine cycles; it is expected to exceed 9 here and is not a failure.
  task automatic test_starve();
    fill_rows(0, 256);
    drain();
    max_wait = 0;
    row_base = 0;
    row_span = 256;
    pull_extra_max = 0;
    write_percent = 100;
    wait_cycles(8);
    for (int unsigned i = 0; i < READS_PER_BANK; i++) begin
      directed_reads.push_back(8'(pick(256)));
    end
    wait_cycles(400);
    write_percent = 0;
    drain();
    write_percent = 100;
    read_percent = 100;
    wait_cycles(400);
    drain();
    $display("note: fresh writes always win the bank port in the base revision, so this wait is expected to ",
             "exceed 9 cycles and is not a failure");
    $display("FIGURE max_replay_wait %0d", max_wait);
  endtask

  // Resets in mid-traffic with pulses of two to eight cycles; a read in the first cycle after each reset and a write
  // in the first cycle that the lead rule allows.
  task automatic test_reset();
    fill_rows(0, 256);
    row_base = 0;
    row_span = 256;
    pull_extra_max = 2;
    read_at_reset_end = 1'b1;
    for (int unsigned i = 0; i < 12; i++) begin
      write_percent = 60;
      read_percent = 70;
      inj_percent = 10;
      wait_cycles(50 + pick(200));
      apply_reset(2 + pick(7));
      while (!first_ready_found) begin
        wait_cycles(1);
      end
      sched_write_cycle = first_ready_cycle + 2;
      sched_write_row = 8'(pick(256));
      wait_cycles(first_ready_cycle + 3 - cycle);
    end
    inj_percent = 0;
    drain();
    read_at_reset_end = 1'b0;
  endtask

  // Everything at random: rates, rows, injections and pull delays change every few hundred cycles.
  task automatic test_random();
    fill_rows(0, 256);
    for (int unsigned phase = 0; phase < 20; phase++) begin
      write_percent = pick(101);
      read_percent = pick(101);
      inj_percent = pick(3) == 0 ? 20 : 0;
      pull_extra_max = pick(6);
      if (pick(3) == 0) begin
        row_base = pick(252);
        row_span = 4;
      end else begin
        row_base = 0;
        row_span = 256;
      end
      wait_cycles(400);
    end
    drain();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    trace = $test$plusargs("trace");
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    if (rng == 0) begin
      rng = 1;
    end

    tx_clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 2'b00;
    wr_valid = 1'b0;
    wr_row = 8'd0;
    wr_data = '0;
    wr_inj = 2'd0;
    rd_valid = 1'b0;
    rd_row = 8'd0;
    rs_pull = 1'b0;

    clear_faults();
    for (int i = 0; i < 256; i++) begin
      fault_active[i] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        fault_data[i][k] = '0;
        fault_check[i][k] = '0;
      end
    end
    for (int i = 0; i < 256; i++) begin
      model_data[i] = '0;
      model_inj[i] = 2'd0;
      model_known[i] = 1'b0;
    end
    cycle = 0;
    outstanding = 0;
    next_read_id = 0;
    grant_predicted = 1'b0;
    write_port_prev = 1'b0;
    wr_ready_prev = 1'b0;
    ready_seen = 1'b0;
    rst_n_q = 1'b0;
    top_reset_prev = 1'b1;
    reset_hold = 4;
    reset_end = 0;
    checking = 1'b0;
    first_ready_cycle = 0;
    first_ready_found = 1'b0;
    write_percent = 0;
    read_percent = 0;
    pull_extra_max = 0;
    inj_percent = 0;
    row_base = 0;
    row_span = 256;
    sched_read_cycle = 0;
    sched_read_row = 8'd0;
    sched_write_cycle = 0;
    sched_write_row = 8'd0;
    read_at_reset_end = 1'b0;
    error_count = 0;
    first_error = "";
    writes_done = 0;
    reads_done = 0;
    responses_checked = 0;
    data_checked = 0;
    corr_seen = 0;
    err_seen = 0;
    max_wait = 0;
    last_grant_wait = 0;
    last_grant_id = 0;
    cycle_limit = 40000;

    half_high = period_ns * 0.5ns;
    half_low = period_ns * 1ns - half_high;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        /* verilator lint_off ZERODLY */
        #(half_low) tx_clk = 1'b1;
        #(half_high) tx_clk = 1'b0;
        /* verilator lint_on ZERODLY */
      end
    join_none

    // Outputs are judged from the first cycle after reset has acted.
    wait_cycles(2);
    checking = 1'b1;
    wait_cycles(4);

    case (test_name)
      "basic":    test_basic();
      "lead":     test_lead();
      "order":    test_order();
      "credits":  test_credits();
      "ecc":      test_ecc();
      "conflict": test_conflict();
      "starve":   test_starve();
      "reset":    test_reset();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
