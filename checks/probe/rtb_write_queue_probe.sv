// Diagnostic probe of the write queue hazard (doc/spec.rst, "Write queue hazard"). It is bound into the top's write
// queue and replay modules of a simulation of calne_rtb_tb and reports, over one run:
// - the longest stay of a flit in the write queue, from the cycle of its push to the cycle of its pop;
// - the shortest gap from the push of a slot's latest flit to the arrival of a replay request for that slot;
// - the replay requests that arrived while a write of their slot was still in the queue's copy.
// It reads signals inside the design, which the sign-off bench may not, so it is a measurement beside the bench and
// not part of it.
package rtb_probe_state;
  longint push_cycle [256];        // cycle of the latest push of each slot
  longint max_stay = 0;
  longint min_gap = 64'h7fff_ffff;
  longint hazard_arrivals = 0;
  longint max_occupancy = 0;
  longint requests = 0;
endpackage

module rtb_write_queue_probe #(
  parameter int DEPTH = 26
) (
  input logic             clk,
  input logic             rst_n,
  input logic             push,
  input logic [7:0]       push_slot,
  input logic             pop,
  input logic [DEPTH-1:0] valid
);
  import rtb_probe_state::*;

  longint cycle = 0;
  longint pushed [$];

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      pushed.delete();
    end else begin
      if (pop && pushed.size() > 0) begin
        if (cycle - pushed[0] > max_stay) begin
          max_stay = cycle - pushed[0];
        end
        void'(pushed.pop_front());
      end
      if (push) begin
        pushed.push_back(cycle);
        push_cycle[push_slot] = cycle;
      end
      if ($countones(valid) > max_occupancy) begin
        max_occupancy = $countones(valid);
      end
    end
  end

  final begin
    $display("PROBE write queue: longest stay %0d cycles, largest occupancy %0d flits", max_stay, max_occupancy);
    if (requests == 0) begin
      $display("PROBE replay requests: 0");
    end else begin
      $display("PROBE replay requests: %0d, shortest gap from the slot's latest push %0d cycles, %0d with a %s",
               requests, min_gap, hazard_arrivals, "write queued");
    end
  end
endmodule

module rtb_replay_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       rp_valid,
  input logic [7:0] rp_slot,
  input logic       arrival_hazard
);
  import rtb_probe_state::*;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && rp_valid) begin
      requests++;
      if (cycle - push_cycle[rp_slot] < min_gap) begin
        min_gap = cycle - push_cycle[rp_slot];
      end
      if (arrival_hazard) begin
        hazard_arrivals++;
      end
    end
  end
endmodule

bind rtb_write_queue rtb_write_queue_probe #(.DEPTH(DEPTH)) u_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .push      (push),
  .push_slot (push_slot),
  .pop       (pop),
  .valid     (valid_q)
);

bind rtb_replay rtb_replay_probe u_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .rp_valid       (rp_valid),
  .rp_slot        (rp_slot),
  .arrival_hazard (arrival_hazard)
);
