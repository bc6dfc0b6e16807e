// Admission and credit return

module xpb_admission
  import xpb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic [PHASE_WIDTH-1:0]                 phase,
  input  logic [NUM_INPUTS-1:0]                  arrive_valid,
  input  logic [NUM_INPUTS-1:0]                  drop_valid,
  input  logic [NUM_INPUTS-1:0][2:0]             arrive_output,
  input  logic [1:0]                             leave_valid,
  input  logic [1:0][QUEUE_WIDTH-1:0]            leave_queue,
  input  logic                                   leave_double,
  output logic [NUM_QUEUES-1:0]                  credit_available,
  input  logic [NUM_QUEUES-1:0]                  queue_failed,
  input  logic [2:0]                             alpha_code,
  input  logic                                   reserve_write,
  input  logic [QUEUE_WIDTH-1:0]                 reserve_queue,
  input  logic [7:0]                             reserve_value,
  output logic                                   reserve_accepted,
  output logic                                   reserve_refused,
  output logic [NUM_QUEUES-1:0][7:0]             reserve,
  output logic [LENGTH_WIDTH-1:0]                reserve_sum,
  output logic [NUM_INPUTS-1:0]                  credit_valid,
  output logic [NUM_INPUTS-1:0][2:0]             credit_queue,
  output logic [NUM_INPUTS-1:0]                  credit_reset
);

  localparam int COUNT_WIDTH = 8;
  localparam int SPACE_WIDTH = 11;
  localparam int EXCESS_WIDTH = 9;
  localparam int SCALED_WIDTH = 18;
  localparam logic [COUNT_WIDTH-1:0] RESET_RESERVE = 8'd2;
  localparam logic [LENGTH_WIDTH-1:0] RESET_RESERVE_SUM = 9'(NUM_QUEUES * 2);
  localparam logic signed [SPACE_WIDTH-1:0] RESET_SPACE = 11'(CELL_BUDGET - NUM_QUEUES * 2);

  // Per-queue counts: A(q), A(q) - r(q), C(q), H(q) and the debt of lowered reserves
  logic [COUNT_WIDTH-1:0]                        promised [NUM_QUEUES];
  logic [COUNT_WIDTH-1:0]                        sent [NUM_QUEUES];
  logic [COUNT_WIDTH-1:0]                        held [NUM_QUEUES];
  logic [COUNT_WIDTH-1:0]                        debt [NUM_QUEUES];
  logic signed [SPACE_WIDTH-1:0]                 space;

  // Queue state seen by the credit choice
  logic [EXCESS_WIDTH-1:0]                       excess [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]                         excess_zero;
  logic [NUM_QUEUES-1:0]                         excess_one;
  logic [NUM_QUEUES-1:0]                         excess_two;
  logic [NUM_QUEUES-1:0]                         excess_three;
  logic [NUM_QUEUES-1:0]                         below;
  logic [NUM_QUEUES-1:0]                         held_any;
  logic [NUM_QUEUES-1:0]                         blocked;
  logic [NUM_QUEUES-1:0]                         reserve_ok;
  logic                                          space_open;

  // Threshold test for the next input, one cycle ahead
  logic [1:0]                                    this_input;
  logic [1:0]                                    next_input;
  logic [SPACE_WIDTH-1:0]                        space_shifted [5];
  logic [SCALED_WIDTH-1:0]                       scaled_space [5];
  logic [SCALED_WIDTH-1:0]                       scaled_room [5];
  logic [EXCESS_WIDTH-1:0]                       next_excess [NUM_OUTPUTS];
  logic [1:0]                                    next_leave_count [NUM_OUTPUTS];
  logic [NUM_OUTPUTS-1:0]                        fits [5];
  logic [NUM_OUTPUTS-1:0]                        threshold_fits [5];
  logic [2:0]                                    space_index;
  logic [2:0]                                    last_space_index;
  logic [2:0]                                    threshold_alpha;
  logic                                          threshold_hold;
  logic [NUM_OUTPUTS-1:0]                        over_ok;

  // Credit choice
  logic [NUM_OUTPUTS-1:0]                        candidate [NUM_INPUTS];
  logic [NUM_OUTPUTS-1:0]                        after_last [NUM_INPUTS];
  logic [NUM_OUTPUTS-1:0]                        grant [NUM_INPUTS];
  logic [NUM_INPUTS-1:0]                         grant_any;
  logic [2:0]                                    grant_output [NUM_INPUTS];
  logic [2:0]                                    last_output [NUM_INPUTS];
  logic [NUM_QUEUES-1:0]                         granted;
  logic [NUM_INPUTS-1:0]                         reserve_any;
  logic [NUM_OUTPUTS-1:0]                        leave_hit;
  logic [NUM_OUTPUTS-1:0]                        over_grant;
  logic                                          space_owed;
  logic                                          over_taken;

  // Boundary registers of the leaves and the reserve write request
  logic [1:0]                                    late_leave_valid;
  logic [1:0][QUEUE_WIDTH-1:0]                   late_leave_queue;
  logic                                          late_leave_double;
  logic [1:0]                                    discard_amount;
  logic                                          request_valid;
  logic [QUEUE_WIDTH-1:0]                        request_queue;
  logic [7:0]                                    request_value;

  // Arrivals and leaves by queue
  logic [NUM_QUEUES-1:0]                         arrive_hit;
  logic [NUM_QUEUES-1:0]                         arrive_ok;
  logic [NUM_QUEUES-1:0]                         drop_hit;
  logic [NUM_QUEUES-1:0]                         drop_ok;
  logic [3:0]                                    excess_above [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]                         drop_frees;
  logic [NUM_INPUTS-1:0]                         drop_frees_input;
  logic [2:0]                                    drop_gain;
  logic [1:0]                                    leave_count [NUM_QUEUES];

  // Leave slots for the shared space
  logic                                          leave_same;
  logic [1:0]                                    slot_active;
  logic [1:0]                                    slot_amount [2];
  logic [1:0]                                    slot_zero;
  logic [1:0]                                    slot_one;
  logic [1:0]                                    slot_two;
  logic [1:0]                                    slot_three;
  logic [1:0]                                    slot_gain [2];
  logic [1:0]                                    slot_extra;
  logic [NUM_OUTPUTS-1:0]                        slot_match [2];
  logic [1:0]                                    gain;
  logic signed [SPACE_WIDTH-1:0]                 space_base;
  logic [SPACE_WIDTH-1:0]                        space_candidate [5];
  logic                                          space_step_down;

  // Both next values of each count
  logic [COUNT_WIDTH-1:0]                        promised_keep [NUM_QUEUES];
  logic [COUNT_WIDTH-1:0]                        promised_raised [NUM_QUEUES];
  logic [COUNT_WIDTH-1:0]                        sent_keep [NUM_QUEUES];
  logic [COUNT_WIDTH-1:0]                        sent_raised [NUM_QUEUES];
  logic [COUNT_WIDTH-1:0]                        held_keep [NUM_QUEUES];
  logic [COUNT_WIDTH-1:0]                        debt_keep [NUM_QUEUES];
  logic [COUNT_WIDTH-1:0]                        held_lowered [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]                         held_keep_any;
  logic [NUM_QUEUES-1:0]                         held_lowered_any;
  logic [1:0]                                    stage_held_any [NUM_INPUTS];
  logic [EXCESS_WIDTH-1:0]                       excess_left [NUM_QUEUES];
  logic [EXCESS_WIDTH-1:0]                       excess_keep [NUM_QUEUES];
  logic [EXCESS_WIDTH-1:0]                       excess_raised [NUM_QUEUES];
  logic [EXCESS_WIDTH-1:0]                       write_excess [NUM_QUEUES];

  // Reserve write pipeline
  logic                                          write_valid;
  logic [QUEUE_WIDTH-1:0]                        write_queue;
  logic [7:0]                                    write_value;
  logic [COUNT_WIDTH-1:0]                        write_old;
  logic [LENGTH_WIDTH:0]                         write_sum;
  logic [COUNT_WIDTH-1:0]                        write_old_next;
  logic [COUNT_WIDTH-1:0]                        check_dip_next;
  logic [COUNT_WIDTH-1:0]                        check_dip_stage;
  logic signed [SPACE_WIDTH-1:0]                 check_partial;
  logic [SPACE_WIDTH:0]                          check_total;
  logic                                          write_covered;
  logic                                          write_fits;
  logic [NUM_QUEUES-1:0]                         write_mask;
  logic [NUM_QUEUES-1:0]                         write_select;
  logic [NUM_QUEUES-1:0]                         stage_select;
  logic [NUM_QUEUES-1:0]                         stage_hit;
  logic                                          stage_repeat;
  logic                                          stage_valid;
  logic [COUNT_WIDTH-1:0]                        stage_old;
  logic [COUNT_WIDTH-1:0]                        stage_new;
  logic [COUNT_WIDTH-1:0]                        stage_dip;
  logic                                          stage_request;
  logic [COUNT_WIDTH-1:0]                        stage_promised;
  logic [COUNT_WIDTH:0]                          stage_max_old;
  logic [COUNT_WIDTH:0]                          stage_max_new;
  logic                                          write_arrive;
  logic [COUNT_WIDTH-1:0]                        write_held_next;
  logic [COUNT_WIDTH-1:0]                        write_debt_next;
  logic [NUM_INPUTS-1:0][COUNT_WIDTH-1:0]        stage_held_copy;
  logic [NUM_INPUTS-1:0][COUNT_WIDTH-1:0]        stage_debt_copy;
  logic [NUM_INPUTS-1:0][COUNT_WIDTH-1:0]        stage_step_copy;
  logic [NUM_INPUTS-1:0]                         stage_raise_copy;
  logic [COUNT_WIDTH-1:0]                        stage_held_in [NUM_INPUTS][2];
  logic [COUNT_WIDTH-1:0]                        stage_debt_in [NUM_INPUTS][2];
  logic [COUNT_WIDTH:0]                          stage_left [NUM_INPUTS][2];
  logic [COUNT_WIDTH-1:0]                        stage_held_out [NUM_INPUTS][2];
  logic [COUNT_WIDTH-1:0]                        stage_debt_out [NUM_INPUTS][2];
  logic [COUNT_WIDTH:0]                          settle_dip;
  logic [COUNT_WIDTH:0]                          settle_max_old;
  logic [COUNT_WIDTH:0]                          settle_max_new;
  logic signed [SPACE_WIDTH-1:0]                 settle_change;

  // Register the leaves and the reserve write request
  // Both come from far across the strip, so each takes effect one edge after
  // it reaches the unit. A late leave keeps Q(q) high a cycle longer, which
  // only holds credits back.
  always_ff @(posedge clk) begin
    if (reset) begin
      late_leave_valid <= '0;
      late_leave_queue <= '0;
      late_leave_double <= 1'b0;
      request_valid <= 1'b0;
      request_queue <= '0;
      request_value <= '0;
    end else begin
      late_leave_valid <= leave_valid;
      late_leave_queue <= leave_queue;
      late_leave_double <= leave_double;
      request_valid <= reserve_write;
      request_queue <= reserve_queue;
      request_value <= reserve_value;
    end
  end

  // Queue state views
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      below[q] = excess[q][EXCESS_WIDTH-1];
      excess_zero[q] = excess[q] == '0;
      excess_one[q] = excess[q] == EXCESS_WIDTH'(1);
      excess_two[q] = !below[q] && !excess_zero[q] && !excess_one[q];
      excess_three[q] = !below[q] && excess[q][EXCESS_WIDTH-2:0] > (EXCESS_WIDTH-1)'(2);
      blocked[q] = queue_failed[q] || write_mask[q];
    end
  end

  assign space_open = !space[SPACE_WIDTH-1];

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reserve_ok[q] = held_any[q] && below[q] && !blocked[q] && space_open;
    end
  end

  // Scale the shared space by alpha for the next input's queues
  // The test runs a cycle ahead on the excess after this cycle's leaves, so it
  // is taken for every change that this edge can make to the space (one
  // credit beyond the reserve down, up to three leaves up), and the next cycle
  // uses the one that happened. A queue that is below its reserve can gain one
  // credit before the test is used, so its excess is taken as one.
  assign this_input = phase[1:0];
  assign next_input = phase[1:0] + 2'd1;

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      space_shifted[n] = space + SPACE_WIDTH'(n) - SPACE_WIDTH'(1);
      scaled_space[n] = SCALED_WIDTH'(space_shifted[n]) << alpha_code;
      scaled_room[n] = scaled_space[n] - SCALED_WIDTH'(8);
    end
  end

  // Test 8 (A + 1 - r) < S 2^code as 8 (A - r) < S 2^code - 8
  // A dropped cell is left out: it lands only on a failed queue, which sends no credit.
  always_comb begin
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      next_leave_count[j] = 2'(late_leave_valid[0] && late_leave_queue[0] == {next_input, 3'(j)})
                          + (late_leave_valid[1] && late_leave_queue[1] == {next_input, 3'(j)} ? discard_amount : 2'd0);
      next_excess[j] = excess[{next_input, 3'(j)}] - EXCESS_WIDTH'(next_leave_count[j]);
      for (int n = 0; n < 5; n++) begin
        fits[n][j] = SCALED_WIDTH'(8) < scaled_space[n]
                  && $signed(space_shifted[n]) > 11'sd0
                  && (next_excess[j][EXCESS_WIDTH-1] || (SCALED_WIDTH'(next_excess[j]) << 3) < scaled_room[n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold_alpha <= '0;
      for (int n = 0; n < 5; n++) begin
        threshold_fits[n] <= '0;
      end
    end else begin
      threshold_alpha <= alpha_code;
      for (int n = 0; n < 5; n++) begin
        threshold_fits[n] <= fits[n];
      end
    end
  end

  // Hold credits beyond the reserve at the edge of a reserve write, so that
  // none takes the space that the write's check has counted, and for a cycle
  // after it or after an alpha change, which the early test has not seen
  assign threshold_hold = write_valid || stage_request || threshold_alpha != alpha_code;

  always_comb begin
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      over_ok[j] = threshold_fits[last_space_index][j]
                && !threshold_hold
                && held_any[{this_input, 3'(j)}]
                && !below[{this_input, 3'(j)}]
                && !blocked[{this_input, 3'(j)}];
    end
  end

  // Pick one credit per input, round robin after the last one sent
  // Credits within the reserve go first, so whether a credit beyond the
  // reserve leaves is known without waiting for the pick.
  always_comb begin
    for (int i = 0; i < NUM_INPUTS; i++) begin
      reserve_any[i] = reserve_ok[i * NUM_OUTPUTS +: NUM_OUTPUTS] != '0;
      for (int j = 0; j < NUM_OUTPUTS; j++) begin
        candidate[i][j] = reserve_ok[i * NUM_OUTPUTS + j] || (this_input == 2'(i) && !reserve_any[i] && over_ok[j]);
        after_last[i][j] = 3'(j) > last_output[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_INPUTS; i++) begin
      grant[i] = '0;
      grant_output[i] = '0;
      for (int j = NUM_OUTPUTS - 1; j >= 0; j--) begin
        if (candidate[i][j]) begin
          grant[i] = NUM_OUTPUTS'(1) << j;
          grant_output[i] = 3'(j);
        end
      end
      for (int j = NUM_OUTPUTS - 1; j >= 0; j--) begin
        if (candidate[i][j] && after_last[i][j]) begin
          grant[i] = NUM_OUTPUTS'(1) << j;
          grant_output[i] = 3'(j);
        end
      end
      grant_any[i] = candidate[i] != '0;
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      granted[q] = grant[q / NUM_OUTPUTS][q % NUM_OUTPUTS];
    end
  end

  assign over_taken = over_ok != '0 && !reserve_any[this_input];

  // Drive the credit ports
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= '0;
      credit_queue <= '0;
      credit_reset <= '1;
      for (int i = 0; i < NUM_INPUTS; i++) begin
        last_output[i] <= '1;
      end
      last_space_index <= 3'd1;
    end else begin
      credit_valid <= grant_any;
      for (int i = 0; i < NUM_INPUTS; i++) begin
        credit_queue[i] <= grant_output[i];
      end
      credit_reset <= '0;
      for (int i = 0; i < NUM_INPUTS; i++) begin
        if (grant_any[i]) begin
          last_output[i] <= grant_output[i];
        end
      end
      last_space_index <= space_index;
    end
  end

  // Decode arrivals and leaves
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      drop_hit[q] = drop_valid[q / NUM_OUTPUTS] && arrive_output[q / NUM_OUTPUTS] == 3'(q % NUM_OUTPUTS);
      arrive_hit[q] = (arrive_valid[q / NUM_OUTPUTS] || drop_valid[q / NUM_OUTPUTS])
                   && arrive_output[q / NUM_OUTPUTS] == 3'(q % NUM_OUTPUTS);
      arrive_ok[q] = arrive_hit[q] && sent[q] != '0;
      drop_ok[q] = drop_hit[q] && sent[q] != '0;
      leave_count[q] = 2'(late_leave_valid[0] && late_leave_queue[0] == QUEUE_WIDTH'(q))
                     + (late_leave_valid[1] && late_leave_queue[1] == QUEUE_WIDTH'(q) ? discard_amount : 2'd0);
    end
  end

  // Leave slots: what each leave takes off the sum of max(A, r)
  // A discard can carry two leaves of its queue, and the leaves of one queue
  // are taken together in slot 0, so a slot takes up to three and the gain
  // stays within the three leaves that the space candidates cover. A credit
  // beyond the reserve on a queue that also leaves more than its excess takes
  // one less off the space than it is charged at this edge, so the difference
  // is owed and added at the next edge, well off the credit choice.
  assign discard_amount = late_leave_double ? 2'd2 : 2'd1;
  assign leave_same = late_leave_valid[0] && late_leave_valid[1] && late_leave_queue[0] == late_leave_queue[1];
  assign slot_active[0] = late_leave_valid[0];
  assign slot_active[1] = late_leave_valid[1] && !leave_same;
  assign slot_amount[0] = leave_same ? discard_amount + 2'd1 : 2'd1;
  assign slot_amount[1] = discard_amount;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_zero[s] = excess_zero[late_leave_queue[s]];
      slot_one[s] = excess_one[late_leave_queue[s]];
      slot_two[s] = excess_two[late_leave_queue[s]];
      slot_three[s] = excess_three[late_leave_queue[s]];
      if (!slot_active[s]) begin
        slot_gain[s] = 2'd0;
      end else if (slot_three[s]) begin
        slot_gain[s] = slot_amount[s];
      end else if (slot_two[s]) begin
        slot_gain[s] = slot_amount[s] == 2'd1 ? 2'd1 : 2'd2;
      end else if (slot_one[s]) begin
        slot_gain[s] = 2'd1;
      end else begin
        slot_gain[s] = 2'd0;
      end
      slot_extra[s] = slot_active[s] && (slot_zero[s]
                                      || (slot_one[s] && slot_amount[s] != 2'd1)
                                      || (slot_two[s] && !slot_three[s] && slot_amount[s] == 2'd3));
      for (int j = 0; j < NUM_OUTPUTS; j++) begin
        slot_match[s][j] = late_leave_queue[s] == {this_input, 3'(j)};
      end
    end
  end

  assign leave_hit = (slot_extra[0] ? slot_match[0] : '0) | (slot_extra[1] ? slot_match[1] : '0);

  // Owe the space one for a credit beyond the reserve on such a queue
  always_comb begin
    over_grant = '0;
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      over_grant[j] = grant[this_input][j] && !reserve_any[this_input];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      space_owed <= 1'b0;
    end else begin
      space_owed <= (over_grant & leave_hit) != '0;
    end
  end

  assign gain = slot_gain[0] + slot_gain[1];

  // A cell dropped for a failed queue uses its credit and takes no address, so
  // A(q) falls by one, and max(A, r) with it while the queue is above its
  // reserve after this edge's leaves. That gain joins the space at the next
  // edge with the settling write's value, off the credit choice, so the space
  // is never overstated. Each queue tests its excess after every possible leave
  // count straight from the register, so the late count only selects a result.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int k = 0; k < 4; k++) begin
        excess_above[q][k] = $signed(excess[q] - EXCESS_WIDTH'(k)) > $signed(EXCESS_WIDTH'(0));
      end
      drop_frees[q] = drop_ok[q] && excess_above[q][leave_count[q]];
    end
    for (int i = 0; i < NUM_INPUTS; i++) begin
      drop_frees_input[i] = drop_frees[i * NUM_OUTPUTS +: NUM_OUTPUTS] != '0;
    end
  end

  assign drop_gain = 3'(drop_frees_input[0]) + 3'(drop_frees_input[1])
                   + 3'(drop_frees_input[2]) + 3'(drop_frees_input[3]);

  // Update the shared space
  // A reserve write lowers the space by its value at once, and the exact
  // change replaces that two edges later, so the space is never overstated.
  assign settle_change = SPACE_WIDTH'(settle_dip) - SPACE_WIDTH'(settle_max_new) + SPACE_WIDTH'(settle_max_old);
  assign space_base = space + settle_change + SPACE_WIDTH'(space_owed) - (write_valid ? SPACE_WIDTH'(write_value) : SPACE_WIDTH'(0));

  // Form every possible next space early and pick one with the late credit
  always_comb begin
    for (int n = 0; n < 5; n++) begin
      space_candidate[n] = space_base + SPACE_WIDTH'(n) - SPACE_WIDTH'(1);
    end
  end

  assign space_step_down = over_taken;
  assign space_index = space_step_down ? 3'(gain) : 3'(gain) + 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      space <= RESET_SPACE;
    end else begin
      space <= space_candidate[space_index];
    end
  end

  // Read the old reserve a cycle before the check
  // The select and the budget check do not fit in one cycle with the enables
  // that the check drives. A write to the same queue that is checked in this
  // cycle has not reached the reserve yet, so its value is taken instead.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_queue <= '0;
      write_value <= '0;
      write_old <= '0;
    end else begin
      write_valid <= request_valid;
      write_queue <= request_queue;
      write_value <= request_value;
      write_old <= write_old_next;
    end
  end

  assign write_old_next = write_valid && write_fits && write_queue == request_queue ? write_value : reserve[request_queue];

  // Mark the queues that a write holds back in the next cycle
  // The mask covers the write edge and the cycle after it, and comes from a
  // register so that no queue compare sits in front of the credit choice.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_mask <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        write_mask[q] <= (request_valid && request_queue == QUEUE_WIDTH'(q))
                      || (write_valid && write_fits && write_select[q]);
      end
    end
  end

  // Decode the written and staged queue numbers a cycle early
  // Each queue's bit is placed beside that queue's counts, so no queue number is compared or used
  // as a wide select in the cycle that reads it. write_select is write_queue as one hot, and
  // stage_select the same a cycle later. stage_hit adds the accepted write, and stage_repeat marks
  // an accepted write followed by another to the same queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= NUM_QUEUES'(1);
      stage_select <= NUM_QUEUES'(1);
      stage_hit <= '0;
      stage_repeat <= 1'b0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        write_select[q] <= request_queue == QUEUE_WIDTH'(q);
        stage_select[q] <= write_select[q];
        stage_hit[q] <= write_valid && write_fits && write_select[q];
      end
      stage_repeat <= write_valid && write_fits && write_queue == request_queue;
    end
  end

  // Check a reserve write against the budget and the shared space
  // A raise by d can take max(A, r) up by at most d, so it is taken only while
  // the space covers d. The space register still lacks the value of each of
  // the two writes before, which it takes off at once until their exact change
  // settles. The check puts back each of those values less its raise, so that
  // both writes are charged their full raise, and takes off this write's
  // raise: space + partial + staged dip = S' - d, where S' is never above S.
  // The part without the staged write is summed a cycle early, since the
  // staged write's outcome comes late in its own cycle. No credit takes space
  // at this edge, so S stays at zero or above and no raise holds a credit
  // within the reserve.
  assign write_sum = (LENGTH_WIDTH+1)'(reserve_sum) - (LENGTH_WIDTH+1)'(write_old) + (LENGTH_WIDTH+1)'(write_value);
  assign check_total = {space[SPACE_WIDTH-1], space} + {check_partial[SPACE_WIDTH-1], check_partial}
                     + (SPACE_WIDTH+1)'(check_dip_stage);
  assign write_covered = write_value <= write_old || !check_total[SPACE_WIDTH];
  assign write_fits = write_sum <= (LENGTH_WIDTH+1)'(CELL_BUDGET) && write_covered;

  // Put back a write's value less its raise: its old value for an accepted raise, else its value
  assign check_dip_next = !write_valid ? '0 : write_fits && write_value > write_old ? write_old : write_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_dip_stage <= '0;
      check_partial <= '0;
    end else begin
      check_dip_stage <= check_dip_next;
      check_partial <= SPACE_WIDTH'(check_dip_stage) + SPACE_WIDTH'(write_old_next) - SPACE_WIDTH'(request_value);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_accepted <= 1'b0;
      reserve_refused <= 1'b0;
      reserve <= {NUM_QUEUES{RESET_RESERVE}};
      reserve_sum <= RESET_RESERVE_SUM;
      stage_valid <= 1'b0;
      stage_request <= 1'b0;
      stage_old <= '0;
      stage_new <= '0;
      stage_dip <= '0;
    end else begin
      reserve_accepted <= write_valid && write_fits;
      reserve_refused <= write_valid && !write_fits;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (write_valid && write_fits && write_select[q]) begin
          reserve[q] <= write_value;
        end
      end
      if (write_valid && write_fits) begin
        reserve_sum <= LENGTH_WIDTH'(write_sum);
      end
      stage_valid <= write_valid && write_fits;
      stage_request <= write_valid;
      stage_old <= write_old;
      stage_new <= write_value;
      stage_dip <= write_valid ? write_value : '0;
    end
  end

  // Work out the written queue's change of max(A, r)
  always_comb begin
    stage_promised = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      stage_promised |= stage_select[q] ? promised[q] : '0;
    end
  end

  always_comb begin
    stage_max_old = (COUNT_WIDTH+1)'(stage_promised > stage_old ? stage_promised : stage_old);
    stage_max_new = (COUNT_WIDTH+1)'(stage_promised > stage_new ? stage_promised : stage_new);
    if (!stage_valid) begin
      stage_max_new = stage_max_old;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_dip <= '0;
      settle_max_old <= '0;
      settle_max_new <= '0;
    end else begin
      settle_dip <= (COUNT_WIDTH+1)'(stage_dip) + (COUNT_WIDTH+1)'(drop_gain);
      settle_max_old <= stage_max_old;
      settle_max_new <= stage_max_new;
    end
  end

  // Move the written difference into or out of the held credits
  // The queue's counts are taken at the write edge, with that cycle's
  // arrival, and the answer is formed for both outcomes of the next arrival,
  // so no queue select sits in front of the subtraction. Back-to-back writes
  // to one queue take the counts that the earlier write leaves. A lowered reserve
  // takes what the held credits cannot cover as debt, which the next freed
  // credits of the queue pay off.
  // Gather the written queue's counts after its arrival
  // Each queue forms its own next counts, so only the one-hot gather lies between them and the
  // staged copy. On a back-to-back write the staged and written queues are the same, so the
  // written queue's arrival is the staged one's.
  always_comb begin
    write_arrive = 1'b0;
    write_held_next = '0;
    write_debt_next = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      write_arrive |= write_select[q] && arrive_ok[q];
      write_held_next |= write_select[q] ? held_keep[q] : '0;
      write_debt_next |= write_select[q] ? debt_keep[q] : '0;
    end
  end

  // Keep one copy of the staged counts for each input's queues
  // Each copy is placed beside the eight queues that it updates, so the staged difference is not
  // carried across the unit in the cycle that applies it. The copies are equal at every edge, and
  // the synthesis script keeps them apart (registers named *_copy).
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_held_copy <= '0;
      stage_debt_copy <= '0;
      stage_step_copy <= '0;
      stage_raise_copy <= '0;
    end else begin
      for (int i = 0; i < NUM_INPUTS; i++) begin
        stage_raise_copy[i] <= write_value > write_old;
        stage_step_copy[i] <= write_value > write_old ? write_value - write_old : write_old - write_value;
        if (stage_repeat) begin
          stage_held_copy[i] <= stage_held_out[i][write_arrive];
          stage_debt_copy[i] <= stage_debt_out[i][write_arrive];
        end else begin
          stage_held_copy[i] <= write_held_next;
          stage_debt_copy[i] <= write_debt_next;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_INPUTS; i++) begin
      for (int a = 0; a < 2; a++) begin
        stage_held_in[i][a] = stage_held_copy[i] + COUNT_WIDTH'(a == 1 && stage_debt_copy[i] == '0);
        stage_debt_in[i][a] = stage_debt_copy[i] - COUNT_WIDTH'(a == 1 && stage_debt_copy[i] != '0);
        stage_left[i][a] = (COUNT_WIDTH+1)'(stage_held_in[i][a]) - (COUNT_WIDTH+1)'(stage_step_copy[i]);
        if (stage_raise_copy[i]) begin
          stage_held_out[i][a] = stage_held_in[i][a] + stage_step_copy[i];
          stage_debt_out[i][a] = stage_debt_in[i][a];
        end else if (stage_left[i][a][COUNT_WIDTH]) begin
          stage_held_out[i][a] = '0;
          stage_debt_out[i][a] = stage_debt_in[i][a] + stage_step_copy[i] - stage_held_in[i][a];
        end else begin
          stage_held_out[i][a] = stage_left[i][a][COUNT_WIDTH-1:0];
          stage_debt_out[i][a] = stage_debt_in[i][a];
        end
        stage_held_any[i][a] = stage_held_out[i][a] != '0;
      end
    end
  end

  // Update the per-queue counts
  // Both values of each count are formed before the credit choice settles,
  // which then only selects one. A flag beside H(q) says whether it is above
  // zero, so the choice does not wait for a test of eight bits.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      promised_keep[q] = promised[q] - COUNT_WIDTH'(leave_count[q]) - COUNT_WIDTH'(drop_ok[q]);
      promised_raised[q] = promised[q] + COUNT_WIDTH'(1) - COUNT_WIDTH'(leave_count[q]) - COUNT_WIDTH'(drop_ok[q]);
      sent_keep[q] = sent[q] - COUNT_WIDTH'(arrive_ok[q]);
      sent_raised[q] = sent[q] + COUNT_WIDTH'(1) - COUNT_WIDTH'(arrive_ok[q]);
      held_keep[q] = held[q] + COUNT_WIDTH'(arrive_ok[q] && debt[q] == '0);
      debt_keep[q] = debt[q] - COUNT_WIDTH'(arrive_ok[q] && debt[q] != '0);
      held_lowered[q] = held[q] - COUNT_WIDTH'(1) + COUNT_WIDTH'(arrive_ok[q] && debt[q] == '0);
      held_keep_any[q] = held_keep[q] != '0;
      held_lowered_any[q] = held_lowered[q] != '0;
      excess_left[q] = excess[q] - EXCESS_WIDTH'(leave_count[q]);
      excess_keep[q] = excess_left[q] - EXCESS_WIDTH'(drop_ok[q]);
      excess_raised[q] = excess_left[q] + EXCESS_WIDTH'(1) - EXCESS_WIDTH'(drop_ok[q]);
    end
  end

  // Take A(q) - r(q) again for a written queue, which sends no credit at that edge
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      write_excess[q] = EXCESS_WIDTH'(promised[q]) - EXCESS_WIDTH'(write_value) - EXCESS_WIDTH'(leave_count[q])
                      - EXCESS_WIDTH'(drop_ok[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        promised[q] <= '0;
        excess[q] <= -EXCESS_WIDTH'(RESET_RESERVE);
        sent[q] <= '0;
        held[q] <= RESET_RESERVE;
        debt[q] <= '0;
      end
      held_any <= '1;
      credit_available <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        promised[q] <= granted[q] ? promised_raised[q] : promised_keep[q];
        if (write_valid && write_fits && write_select[q]) begin
          excess[q] <= write_excess[q];
        end else begin
          excess[q] <= granted[q] ? excess_raised[q] : excess_keep[q];
        end
        sent[q] <= granted[q] ? sent_raised[q] : sent_keep[q];
        credit_available[q] <= granted[q] || sent[q] > COUNT_WIDTH'(1) || (sent[q] == COUNT_WIDTH'(1) && !arrive_ok[q]);
        if (stage_hit[q]) begin
          held[q] <= stage_held_out[q / NUM_OUTPUTS][arrive_ok[q]];
          held_any[q] <= stage_held_any[q / NUM_OUTPUTS][arrive_ok[q]];
          debt[q] <= stage_debt_out[q / NUM_OUTPUTS][arrive_ok[q]];
        end else begin
          held[q] <= granted[q] ? held_lowered[q] : held_keep[q];
          held_any[q] <= granted[q] ? held_lowered_any[q] : held_keep_any[q];
          debt[q] <= debt_keep[q];
        end
      end
    end
  end

endmodule
