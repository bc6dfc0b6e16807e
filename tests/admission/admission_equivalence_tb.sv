// Admission equivalence bench

module admission_equivalence_tb;
  import xpb_pkg::*;

  localparam int CYCLES = 2000000;

  logic                              clk = 1'b0;
  logic                              reset;
  logic [PHASE_WIDTH-1:0]            phase;
  logic [NUM_INPUTS-1:0]             arrive_valid;
  logic [NUM_INPUTS-1:0]             drop_valid;
  logic [NUM_INPUTS-1:0][2:0]        arrive_output;
  logic [1:0]                        leave_valid;
  logic [1:0][QUEUE_WIDTH-1:0]       leave_queue;
  logic                              leave_double;
  logic [NUM_QUEUES-1:0]             queue_failed;
  logic [2:0]                        alpha_code = '0;
  logic                              reserve_write;
  logic [QUEUE_WIDTH-1:0]            reserve_queue;
  logic [7:0]                        reserve_value;

  // Outputs of the released unit and of the current one
  logic [NUM_QUEUES-1:0]             available [2];
  logic                              accepted [2];
  logic                              refused [2];
  logic [NUM_QUEUES-1:0][7:0]        reserve [2];
  logic [LENGTH_WIDTH-1:0]           reserve_sum [2];
  logic [NUM_INPUTS-1:0]             credit_valid [2];
  logic [NUM_INPUTS-1:0][2:0]        credit_queue [2];
  logic [NUM_INPUTS-1:0]             credit_reset [2];

  xpb_admission_reference released (
    .clk, .reset, .phase, .arrive_valid, .drop_valid, .arrive_output, .leave_valid, .leave_queue, .leave_double,
    .credit_available(available[0]), .queue_failed, .alpha_code, .reserve_write, .reserve_queue,
    .reserve_value, .reserve_accepted(accepted[0]), .reserve_refused(refused[0]), .reserve(reserve[0]),
    .reserve_sum(reserve_sum[0]), .credit_valid(credit_valid[0]), .credit_queue(credit_queue[0]),
    .credit_reset(credit_reset[0])
  );

  xpb_admission current (
    .clk, .reset, .phase, .arrive_valid, .drop_valid, .arrive_output, .leave_valid, .leave_queue, .leave_double,
    .credit_available(available[1]), .queue_failed, .alpha_code, .reserve_write, .reserve_queue,
    .reserve_value, .reserve_accepted(accepted[1]), .reserve_refused(refused[1]), .reserve(reserve[1]),
    .reserve_sum(reserve_sum[1]), .credit_valid(credit_valid[1]), .credit_queue(credit_queue[1]),
    .credit_reset(credit_reset[1])
  );

  int mismatches = 0;
  int writes = 0;
  int repeated = 0;
  int indebted = 0;
  int drops = 0;
  int freeing_drops = 0;
  int written_drops = 0;
  int raises = 0;
  int uncovered = 0;
  int uncovered_repeated = 0;
  logic [QUEUE_WIDTH-1:0] busy_queue;
  logic [NUM_QUEUES-1:0] failed_set;
  logic [QUEUE_WIDTH-1:0] arrival_queue;
  logic [QUEUE_WIDTH-1:0] failing_queue;
  logic [QUEUE_WIDTH-1:0] last_failed;
  bit failed_recent;

  // Compare the two units after every edge
  // A busy queue takes half of the arrivals, leaves and reserve writes for 100,000 cycles at a
  // time, so that back-to-back writes meet arrivals on the same queue and reserves fall below the
  // held credits.
  // A queue fails about once in 10,000 cycles and stays failed until the next reset, as in the
  // tile. The failing queue is taken among those whose sender holds credits, the busy queue when it
  // qualifies and half of the time, so that drops follow. A first beat for a failed queue is driven
  // as a drop, and only while the unit offers that queue a credit, because the ingress reports a
  // drop only then. The last queue to fail takes a quarter of its input's first beats and of the
  // reserve writes. The one-cycle pulses of queue_failed on single queues stay, so that credits
  // are also blocked for a cycle at a time.
  initial begin
    $display("admission_equivalence: %0d cycles against the released unit", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 100000 == 0) begin
        busy_queue = QUEUE_WIDTH'($urandom);
      end
      reset = cycle < 3 || $urandom % 100000 == 0;
      phase = PHASE_WIDTH'(cycle);
      if (reset) begin
        failed_set = '0;
        failed_recent = 0;
      end else if ($urandom % 10000 == 0) begin
        failing_queue = QUEUE_WIDTH'($urandom);
        if ($urandom % 2 != 0 && released.sent[busy_queue] != '0) begin
          failing_queue = busy_queue;
        end else begin
          for (int k = 0; k < NUM_QUEUES && released.sent[failing_queue] == '0; k++) begin
            failing_queue++;
          end
        end
        failed_set[failing_queue] = 1'b1;
        last_failed = failing_queue;
        failed_recent = 1;
      end
      for (int i = 0; i < NUM_INPUTS; i++) begin
        arrive_valid[i] = $urandom % 3 != 0;
        arrive_output[i] = $urandom % 2 != 0 ? busy_queue[2:0] : 3'($urandom);
        if (failed_recent && last_failed[4:3] == 2'(i) && $urandom % 4 == 0) begin
          arrive_output[i] = last_failed[2:0];
        end
        arrival_queue = {2'(i), arrive_output[i]};
        drop_valid[i] = arrive_valid[i] && failed_set[arrival_queue] && available[0][arrival_queue];
        arrive_valid[i] = arrive_valid[i] && !failed_set[arrival_queue];
      end
      leave_valid = 2'($urandom);
      leave_queue[0] = $urandom % 2 != 0 ? busy_queue : QUEUE_WIDTH'($urandom);
      leave_queue[1] = $urandom % 2 != 0 ? busy_queue : QUEUE_WIDTH'($urandom);
      leave_double = 1'($urandom);
      queue_failed = failed_set | ($urandom % 50 == 0 ? NUM_QUEUES'(1) << ($urandom % NUM_QUEUES) : '0);
      alpha_code = $urandom % 20 == 0 ? 3'($urandom) : alpha_code;
      reserve_write = $urandom % 3 == 0;
      reserve_queue = $urandom % 2 != 0 ? busy_queue : QUEUE_WIDTH'($urandom);
      if (failed_recent && $urandom % 4 == 0) begin
        reserve_queue = last_failed;
      end
      reserve_value = $urandom % 2 != 0 ? 8'($urandom % 6) : 8'($urandom % 40);
      #1;

      // Count the new events at the coming edge, once the inputs have settled
      drops += $countones(released.drop_ok);
      freeing_drops += $countones(released.drop_frees);
      written_drops += int'(released.write_valid && released.write_fits && released.drop_ok[released.write_queue]);
      raises += int'(released.write_valid && released.write_fits && released.write_value > released.write_old);
      uncovered += int'(released.write_valid && !released.write_covered
                        && released.write_sum <= (LENGTH_WIDTH+1)'(CELL_BUDGET));
      uncovered_repeated += int'(released.write_valid && !released.write_covered && released.stage_valid
                                 && released.write_sum <= (LENGTH_WIDTH+1)'(CELL_BUDGET));
      clk = 1'b1;
      #1 clk = 1'b0;
      writes += int'(reserve_write);
      repeated += int'(released.stage_valid && released.stage_queue == released.write_queue);
      indebted += int'(released.debt[busy_queue] != '0);
      if ({available[0], accepted[0], refused[0], reserve[0], reserve_sum[0], credit_valid[0], credit_queue[0], credit_reset[0]}
          !== {available[1], accepted[1], refused[1], reserve[1], reserve_sum[1], credit_valid[1], credit_queue[1], credit_reset[1]}) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("admission_equivalence: ports differ after edge %0d", cycle);
        end
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (released.held[q] !== current.held[q] || released.debt[q] !== current.debt[q]
            || released.excess[q] !== current.excess[q] || released.held_any[q] !== current.held_any[q]
            || released.promised[q] !== current.promised[q] || released.sent[q] !== current.sent[q]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("admission_equivalence: counts of queue %0d differ after edge %0d", q, cycle);
          end
        end
      end
      if (released.space !== current.space) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("admission_equivalence: shared space differs after edge %0d", cycle);
        end
      end
      if (cycle % 500000 == 499999) begin
        $display("admission_equivalence: %0d cycles, %0d mismatches", cycle + 1, mismatches);
      end
    end
    $display("admission_equivalence: %0d reserve writes, %0d back-to-back on one queue, %0d cycles with a busy queue in debt",
             writes, repeated, indebted);
    $display("admission_equivalence: %0d drops taken, %0d of them freeing shared space, %0d at a reserve write to their queue",
             drops, freeing_drops, written_drops);
    $display("admission_equivalence: %0d raises accepted, %0d refused as uncovered, %0d of those behind a staged write",
             raises, uncovered, uncovered_repeated);
    if (repeated == 0 || indebted == 0) begin
      $display("ADMISSION_EQUIVALENCE FAIL the stimulus reached no back-to-back write or no debt");
    end else if (drops == 0 || freeing_drops == 0 || written_drops == 0 || raises == 0 || uncovered == 0
                 || uncovered_repeated == 0) begin
      $display("ADMISSION_EQUIVALENCE FAIL the stimulus reached no drop, freeing drop, drop at a write, raise or uncovered raise");
    end else if (mismatches != 0) begin
      $display("ADMISSION_EQUIVALENCE FAIL %0d mismatches", mismatches);
    end else begin
      $display("ADMISSION_EQUIVALENCE PASS");
    end
    $finish;
  end
endmodule
