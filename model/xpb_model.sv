// Civet-XPB reference model

package xpb_model;

  // Tile sizes
  localparam int NUM_INPUTS = 4;
  localparam int NUM_OUTPUTS = 8;
  localparam int NUM_QUEUES = 32;
  localparam int CELL_BEATS = 16;
  localparam int CELL_BUDGET = 252;
  localparam int READY_ADDRESSES = 4;
  localparam int RESERVE_DEFAULT = 2;
  localparam int RESERVE_MINIMUM = 2;
  localparam int ALPHA_DEFAULT = 3;

  // Latencies
  localparam int WRITE_DELAY = 3;
  localparam int READ_LEAD = 2;
  localparam int FIRST_BEAT_DELAY = 4;
  localparam int RELEASE_DELAY = 17;
  localparam int RESPONSE_DELAY = 20;
  localparam int CREDIT_DEADLINE = 9;
  localparam int REFILL_CYCLES = 6;
  localparam int REQUEST_SOP_DELAY = 5;
  localparam int LINK_ROUND_TRIP = 23;
  localparam int RESERVE_CHECK_DELAY = 6;

  // Edges for which admission's count of the shared space still lacks a change
  localparam int DROP_LAG = 3;
  localparam int ABORT_LAG = 20;

  // Reset timing, in rising edges from the first edge that samples rst_n
  localparam int RESET_ENTRY_EDGE = 4;
  localparam int RESET_EXIT_EDGE = 44;
  localparam int BYPASS_ENTRY_EDGE = 2;
  localparam int BYPASS_EXIT_EDGE = 2;
  localparam int RESET_HOLD_CYCLES = 40;

  // Register map
  localparam logic [7:0] REG_ALPHA = 8'h00;
  localparam logic [7:0] REG_ECC_INJECT = 8'h01;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h02;
  localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h03;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h04;
  localparam logic [7:0] REG_REFUSED_DEQUEUES = 8'h05;
  localparam logic [7:0] REG_POOL_HIGH_WATER = 8'h06;
  localparam logic [7:0] REG_FAILED_QUEUES = 8'h07;
  localparam logic [7:0] REG_RESERVE_SUM = 8'h08;
  localparam logic [7:0] REG_RESERVE = 8'h20;
  localparam logic [7:0] REG_HIGH_WATER = 8'h40;

  localparam int INPUT_OFFSET [NUM_INPUTS] = '{0, 4, 8, 12};
  localparam int OUTPUT_OFFSET [NUM_OUTPUTS] = '{1, 2, 3, 5, 6, 7, 9, 10};

  // Rotations
  function automatic int phase_of(int edge_number);
    return ((edge_number % CELL_BEATS) + CELL_BEATS) % CELL_BEATS;
  endfunction

  function automatic int input_bank0_phase(int source);
    return phase_of(-INPUT_OFFSET[source]);
  endfunction

  function automatic int output_bank0_phase(int destination);
    return phase_of(-OUTPUT_OFFSET[destination]);
  endfunction

  function automatic int output_dequeue_phase(int destination);
    return phase_of(output_bank0_phase(destination) - READ_LEAD);
  endfunction

  function automatic int next_edge_with_phase(int from_edge, int phase);
    return from_edge + phase_of(phase - from_edge);
  endfunction

  function automatic int write_edge(int source, int first_edge);
    return next_edge_with_phase(first_edge + WRITE_DELAY, input_bank0_phase(source));
  endfunction

  function automatic int handle_edge(int destination, int transfer_edge);
    return next_edge_with_phase(transfer_edge + 1, output_dequeue_phase(destination));
  endfunction

  // Edge at which the tile enters reset, from the edge that first samples rst_n low
  function automatic int reset_entry_edge(int sampled_edge, bit bypass);
    return sampled_edge + (bypass ? BYPASS_ENTRY_EDGE : RESET_ENTRY_EDGE) - 1;
  endfunction

  // Edge 0, from the edge that first samples rst_n high again
  function automatic int reset_exit_edge(int sampled_edge, bit bypass);
    return sampled_edge + (bypass ? BYPASS_EXIT_EDGE : RESET_EXIT_EDGE) - 1;
  endfunction

  function automatic int queue_number(int source, int destination);
    return 8 * source + destination;
  endfunction

  function automatic int saturate(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // Deterministic stimulus generator
  class xpb_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0) state = 64'h1;
      void'(next64());
    endfunction

    function logic [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Return a value from 0 to limit-1
    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // One cell, as sent and as expected at its output
  class xpb_cell;
    int id;
    int source;
    int destination;
    bit is_config;
    logic [18:0] cell_type;
    logic [63:0] data [CELL_BEATS];
    logic [63:0] response [CELL_BEATS];
    logic [CELL_BEATS-1:0] volatile_beat;
    logic [CELL_BEATS-1:0] range_beat;
    logic [CELL_BEATS-1:0] open_beat;
    int low_bound [CELL_BEATS];
    int high_bound [CELL_BEATS];
    bit in_traffic;
    bit delivered;
    bit late_reported;
    int join_edge;
    int read_edge;
    int link_error;
    int first_beat_edge;
    int beats_seen;
    bit cut;

    function new(int id);
      this.id = id;
      source = 0;
      destination = 0;
      is_config = 0;
      cell_type = '0;
      volatile_beat = '0;
      range_beat = '0;
      open_beat = '0;
      in_traffic = 0;
      delivered = 0;
      late_reported = 0;
      join_edge = 0;
      read_edge = 0;
      link_error = 0;
      first_beat_edge = 0;
      beats_seen = 0;
      cut = 0;
      foreach (data[k]) begin
        data[k] = '0;
        response[k] = '0;
        low_bound[k] = 0;
        high_bound[k] = 0;
      end
    endfunction

    function int queue();
      return queue_number(source, destination);
    endfunction

    function string name();
      return $sformatf("cell %0d (%0d,%0d)", id, source, destination);
    endfunction
  endclass

  typedef struct {
    int release_edge;
    int queue;
    bit aborted;
  } release_event_t;

  typedef enum int {LATE_RETURN, LATE_ABORT, LATE_DROP} late_kind_t;

  // A fall of A(q) that admission's count of the shared space takes late
  typedef struct {
    int booked;
    int queue;
    late_kind_t kind;
  } late_event_t;

  typedef enum int {OPEN_NONE, OPEN_WRITE, OPEN_SUM, OPEN_RESERVE} open_kind_t;

  // A reserve command whose response beat depends on an answer of the tile
  typedef struct {
    open_kind_t kind;
    int queue;
    int value;
    int base;
    int delta;
    int covered;
    int uncovered;
  } open_beat_t;

  typedef struct {
    int queue;
    int deadline;
  } credit_deadline_t;

  typedef struct {
    int promised [NUM_QUEUES];
    int reserve [NUM_QUEUES];
    int space;
    int alpha_code;
  } admission_snapshot_t;

  // Queues, admission and registers as seen from the ports
  class xpb_reference;
    int now;
    int error_count;
    int error_limit;

    // Queue contents
    xpb_cell queue_cells [NUM_QUEUES][$];
    xpb_cell joining [$];
    int length [NUM_QUEUES];
    int length_history [NUM_QUEUES][4];
    int high_water [NUM_QUEUES];
    bit failed [NUM_QUEUES];
    int fail_edge [NUM_QUEUES];
    int last_dequeue_edge [NUM_QUEUES];

    // Admission
    int credits [NUM_QUEUES];
    int cells_held [NUM_QUEUES];
    int reserve [NUM_QUEUES];
    // A raise does not cancel a debt, so the sender can hold the reserve plus what is owed
    int owed_bound [NUM_QUEUES];
    release_event_t releases [$];
    credit_deadline_t credit_deadlines [$];
    admission_snapshot_t history [$];
    int unsettled_until;
    late_event_t late_events [$];
    int credit_seen_edge [NUM_QUEUES];

    // Reserve commands of the running configuration cell, each run at its check edge
    xpb_cell command_cell;
    int command_edge;
    int command_beat;
    // The writes one and two steps earlier, which the check counts at their whole raise
    bit prior_write [2];
    int prior_queue [2];
    int prior_old [2];
    int prior_charge [2];

    // Writes left to the tile, and the commands that depend on them, until their beats are seen
    open_beat_t open_beats [CELL_BEATS];
    bit queue_open [NUM_QUEUES];
    int open_low [NUM_QUEUES];
    int open_high [NUM_QUEUES];
    int ceiling [NUM_QUEUES];
    int window_count;
    int window_refused;
    int follow_count;

    // Registers and counters
    int alpha_code;
    int ecc_inject;
    int ecc_corrected;
    int ecc_uncorrectable;
    int protocol_errors;
    int refused_dequeues;
    int pool_peak;
    int pool_floor;
    int dropped_in_flight;
    int last_inject_edge;

    // Configuration cell state
    bit config_outstanding;
    int response_last_edge;

    function new();
      error_limit = 40;
      error_count = 0;
      window_count = 0;
      window_refused = 0;
      follow_count = 0;
      now = -(1 << 30);
      reset();
    endfunction

    // Count a quiet error without printing it, for repeats that a summary line reports
    function void fail(string message, bit quiet = 0);
      error_count++;
      if (quiet) return;
      if (error_count <= error_limit) begin
        if (now > -CELL_BEATS) $display("ERROR edge %0d: %s", now, message);
        else $display("ERROR in reset: %s", message);
      end
      if (error_count == error_limit) $display("ERROR limit reached, further errors are only counted");
    endfunction

    // Restore the state after reset
    function void reset();
      joining.delete();
      releases.delete();
      credit_deadlines.delete();
      history.delete();
      late_events.delete();
      close_commands();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        queue_cells[q].delete();
        length[q] = 0;
        foreach (length_history[q][k]) length_history[q][k] = 0;
        high_water[q] = 0;
        failed[q] = 0;
        fail_edge[q] = 0;
        last_dequeue_edge[q] = -100;
        credits[q] = 0;
        cells_held[q] = 0;
        reserve[q] = RESERVE_DEFAULT;
        owed_bound[q] = 0;
        credit_seen_edge[q] = -1000;
      end
      unsettled_until = -1;
      alpha_code = ALPHA_DEFAULT;
      ecc_inject = 0;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      protocol_errors = 0;
      refused_dequeues = 0;
      pool_peak = READY_ADDRESSES;
      pool_floor = READY_ADDRESSES;
      dropped_in_flight = 0;
      last_inject_edge = -1000;
      config_outstanding = 0;
      response_last_edge = -1000;
    endfunction

    // Admission arithmetic
    function int promised(int q);
      return cells_held[q] + credits[q];
    endfunction

    function int promised_sum();
      int sum = 0;
      for (int q = 0; q < NUM_QUEUES; q++) sum += promised(q);
      return sum;
    endfunction

    function int reserve_sum();
      int sum = 0;
      for (int q = 0; q < NUM_QUEUES; q++) sum += reserve[q];
      return sum;
    endfunction

    function int unpromised_space();
      int sum = 0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        sum += (promised(q) > reserve[q]) ? promised(q) : reserve[q];
      end
      return CELL_BUDGET - sum;
    endfunction

    function int cells_in_pool();
      int sum = 0;
      for (int q = 0; q < NUM_QUEUES; q++) sum += cells_held[q];
      return sum;
    endfunction

    static function bit credit_rule(int promised_cells, int reserve_cells, int space, int code, int margin);
      if (promised_cells + 1 <= reserve_cells) return space - margin >= 0;
      if (space - margin < 1) return 0;
      return 8 * (promised_cells + 1 - reserve_cells + margin) < (space - margin) * (1 << code);
    endfunction

    function void protocol_error(string what);
      protocol_errors = saturate(protocol_errors + 1);
      $display("  edge %0d: protocol error expected (%s)", now, what);
    endfunction

    // Input side: a pool cell's first beat is accepted
    function void accept_pool_cell(xpb_cell packet);
      int q = packet.queue();
      bit only_held = 1;
      packet.join_edge = write_edge(packet.source, now) + CELL_BEATS;
      credits[q]--;
      if (owed_bound[q] > 0 && now > unsettled_until) owed_bound[q]--;
      if (failed[q]) begin
        $display("  edge %0d: %s dropped on a failed queue, its credit used", now, packet.name());
        book_late(q, LATE_DROP);
        drop_pool_cell(packet);
        return;
      end
      cells_held[q]++;
      joining.push_back(packet);

      // A second held credit of the input lifts the deadline of an earlier one
      for (int k = 0; k < credit_deadlines.size(); k++) begin
        if (credit_deadlines[k].queue / NUM_OUTPUTS == packet.source && credit_deadlines[k].queue != q) begin
          credit_deadlines.delete(k);
          k--;
        end
      end

      // Expect a lone eligible credit back within the deadline
      for (int d = 0; d < NUM_OUTPUTS; d++) begin
        int other = queue_number(packet.source, d);
        if (other != q && credits[other] < reserve[other]) only_held = 0;
      end
      if (only_held && credits[q] + 1 == reserve[q] && owed_bound[q] == 0 && now > unsettled_until
          && credit_rule(promised(q), reserve[q], unpromised_space(), alpha_code, 32)) begin
        credit_deadline_t expected_credit;
        expected_credit.queue = q;
        expected_credit.deadline = now + CREDIT_DEADLINE;
        credit_deadlines.push_back(expected_credit);
      end
    endfunction

    // Input side: an accepted pool cell is aborted by a framing error
    function void abort_pool_cell(xpb_cell packet);
      release_event_t event_entry;
      foreach (joining[k]) begin
        if (joining[k] == packet) begin
          joining.delete(k);
          break;
        end
      end
      event_entry.release_edge = packet.join_edge;
      event_entry.queue = packet.queue();
      event_entry.aborted = 1;
      releases.push_back(event_entry);
    endfunction

    // Output side: cells that will be in queue q at edge target
    function int available_at(int q, int target);
      int count = length[q];
      if (failed[q]) return 0;
      foreach (joining[k]) begin
        if (joining[k].queue() == q && joining[k].join_edge < target) count++;
      end
      return count;
    endfunction

    function bit keep_allowed(int q, int edge_number);
      return last_dequeue_edge[q] == edge_number - CELL_BEATS || edge_number - last_inject_edge <= 4 * CELL_BEATS;
    endfunction

    // Output side: a request on queue q is handled at edge P
    function xpb_cell dequeue(int q, int edge_number);
      xpb_cell packet;
      release_event_t event_entry;
      if (failed[q] || length[q] == 0) begin
        refused_dequeues = saturate(refused_dequeues + 1);
        if (failed[q]) $display("  edge %0d: dequeue of failed queue (%0d,%0d) refused", edge_number, q / 8, q % 8);
        else $display("  edge %0d: dequeue of empty queue (%0d,%0d) refused", edge_number, q / 8, q % 8);
        return null;
      end
      packet = queue_cells[q].pop_front();
      length[q]--;
      last_dequeue_edge[q] = edge_number;
      packet.read_edge = edge_number + READ_LEAD;
      event_entry.release_edge = packet.read_edge + RELEASE_DELAY;
      event_entry.queue = q;
      event_entry.aborted = 0;
      releases.push_back(event_entry);

      // Refill the new head's link entry when it already has a successor
      if (length[q] >= 2) begin
        xpb_cell head = queue_cells[q][0];
        if (head.link_error == 1) begin
          ecc_corrected = saturate(ecc_corrected + 1);
          $display("  edge %0d: single-bit link error expected on queue (%0d,%0d)", edge_number, q / 8, q % 8);
        end else if (head.link_error == 2) begin
          ecc_uncorrectable = saturate(ecc_uncorrectable + 1);
          failed[q] = 1;
          fail_edge[q] = edge_number;
          $display("  edge %0d: double-bit link error expected, queue (%0d,%0d) fails", edge_number, q / 8, q % 8);
        end
        head.link_error = 0;
      end
      return packet;
    endfunction

    // Input side: a pool cell is dropped, but its address is busy until its slot ends
    function void drop_pool_cell(xpb_cell packet);
      release_event_t event_entry;
      packet.join_edge = write_edge(packet.source, now) + CELL_BEATS;
      dropped_in_flight++;
      event_entry.release_edge = packet.join_edge;
      event_entry.queue = -1;
      event_entry.aborted = 0;
      releases.push_back(event_entry);
    endfunction

    // Enqueue the cells whose last beat is written at this edge
    function void enqueue_joining(int edge_number, int dequeued [NUM_QUEUES]);
      for (int k = 0; k < joining.size(); k++) begin
        xpb_cell packet = joining[k];
        if (packet.join_edge == edge_number) begin
          int q = packet.queue();
          int length_before = length[q] + dequeued[q];

          // Consume an armed injection on the old tail's link entry
          if (length_before >= 1 && ecc_inject != 0) begin
            if (length[q] >= 2) begin
              xpb_cell tail = queue_cells[q][length[q] - 1];
              tail.link_error = (ecc_inject == 1) ? 1 : 2;
              $display("  edge %0d: injection %0d lands on the entry of %s", edge_number, ecc_inject, tail.name());
            end else begin
              $display("  edge %0d: injection %0d lands on a forwarded entry of (%0d,%0d), never read", edge_number,
                       ecc_inject, q / 8, q % 8);
            end
            ecc_inject = 0;
          end
          queue_cells[q].push_back(packet);
          length[q]++;
          joining.delete(k);
          k--;
        end
      end
    endfunction

    function void apply_releases(int edge_number);
      for (int k = 0; k < releases.size(); k++) begin
        if (releases[k].release_edge == edge_number) begin
          if (releases[k].queue < 0) begin
            dropped_in_flight--;
          end else begin
            cells_held[releases[k].queue]--;
            book_late(releases[k].queue, releases[k].aborted ? LATE_ABORT : LATE_RETURN);
          end
          releases.delete(k);
          k--;
        end
      end
    endfunction

    // Record lengths and peaks after an edge
    function void close_edge(int edge_number);
      int in_pool = cells_in_pool();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        for (int k = 3; k > 0; k--) length_history[q][k] = length_history[q][k-1];
        length_history[q][0] = length[q];
        if (length[q] > high_water[q]) high_water[q] = length[q];
      end
      if (in_pool + READY_ADDRESSES + dropped_in_flight > pool_peak) pool_peak = in_pool + READY_ADDRESSES + dropped_in_flight;
      if (in_pool > pool_floor) pool_floor = in_pool;
    endfunction

    // Check one nonempty bit seen at sample edge now
    function void check_nonempty(int q, bit seen);
      bit recent = length_history[q][0] > 0;
      bit earlier = length_history[q][1] > 0;
      if (failed[q]) begin
        if (now > fail_edge[q] + REFILL_CYCLES + 2 && seen) fail($sformatf("nonempty of failed queue (%0d,%0d) is high", q / 8, q % 8));
        return;
      end
      if (seen != recent && seen != earlier) begin
        fail($sformatf("nonempty%0d[%0d] is %0d, queue length %0d after the last edge and %0d one edge earlier",
                       q % 8, q / 8, seen, length_history[q][0], length_history[q][1]));
      end
    endfunction

    // Keep a short history of the admission state for credit checks.
    // The tile decides a credit some cycles before it shows at the port, and the
    // bench sees credits late, so the rule only has to hold in one recent state.
    function void take_snapshot();
      admission_snapshot_t snapshot;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        snapshot.promised[q] = promised(q);
        snapshot.reserve[q] = reserve[q];
      end
      snapshot.space = unpromised_space();
      snapshot.alpha_code = alpha_code;
      history.push_back(snapshot);
      if (history.size() > CREDIT_DEADLINE + 2) void'(history.pop_front());
    endfunction

    // A credit for queue q is seen on its port
    function void credit_returned(int q);
      bit rule_met = 0;
      if (failed[q] && now > fail_edge[q] + CREDIT_DEADLINE + REFILL_CYCLES) begin
        fail($sformatf("credit returned for failed queue (%0d,%0d)", q / 8, q % 8));
      end
      if (credits[q] + 1 > ((ceiling[q] > reserve[q]) ? ceiling[q] : reserve[q]) + owed_bound[q]) begin
        fail($sformatf("credit for (%0d,%0d) takes the sender to %0d credits, reserve %0d, still owed at most %0d",
                       q / 8, q % 8, credits[q] + 1, reserve[q], owed_bound[q]));
      end
      credit_seen_edge[q] = now;
      if (now > unsettled_until) begin
        foreach (history[k]) begin
          if (credit_rule(history[k].promised[q], history[k].reserve[q], history[k].space, history[k].alpha_code, 0)) begin
            rule_met = 1;
          end
        end
        if (!rule_met && history.size() > 0) begin
          fail($sformatf("credit for (%0d,%0d) beyond the threshold: promised %0d, reserve %0d, space %0d, alpha code %0d",
                         q / 8, q % 8, promised(q), reserve[q], unpromised_space(), alpha_code));
        end
      end
      credits[q]++;
      foreach (credit_deadlines[k]) begin
        if (credit_deadlines[k].queue == q) begin
          credit_deadlines.delete(k);
          break;
        end
      end
    endfunction

    function void check_credit_deadlines();
      for (int k = 0; k < credit_deadlines.size(); k++) begin
        if (now > credit_deadlines[k].deadline) begin
          fail($sformatf("eligible credit for (%0d,%0d) not returned by edge %0d",
                         credit_deadlines[k].queue / 8, credit_deadlines[k].queue % 8, credit_deadlines[k].deadline));
          credit_deadlines.delete(k);
          k--;
        end
      end
    endfunction

    function void check_promises();
      if (promised_sum() > CELL_BUDGET) begin
        fail($sformatf("promised cells %0d exceed %0d", promised_sum(), CELL_BUDGET));
      end
    endfunction

    // Record a fall of A(q) that admission counts in the shared space late
    function void book_late(int q, late_kind_t kind);
      late_event_t entry;
      entry.booked = now;
      entry.queue = q;
      entry.kind = kind;
      late_events.push_back(entry);
      while (late_events.size() > 0 && now - late_events[0].booked > ABORT_LAG) void'(late_events.pop_front());
    endfunction

    // Shared space as a reserve check at this edge counts it, with the slack below it that the tile may have
    // Admission counts a return an edge late and a dropped cell three edges late, which the model
    // follows exactly. An aborted cell stops counting up to 20 edges after the model drops it, in a
    // serial order that the model does not keep, and a credit under the threshold that leaves as its
    // own queue's cells leave takes one unit for an edge. Only those two widen the slack, so it is
    // zero unless an aborted cell is that recent or such a credit has just been seen.
    function int counted_space(output int slack);
      int unseen [NUM_QUEUES];
      int unsure [NUM_QUEUES];
      int counted = CELL_BUDGET;
      int lowest = CELL_BUDGET;
      bit owed = 0;
      foreach (unseen[q]) begin
        unseen[q] = 0;
        unsure[q] = 0;
      end
      foreach (late_events[k]) begin
        int age = now - late_events[k].booked;
        int q = late_events[k].queue;
        case (late_events[k].kind)
          LATE_RETURN: if (age == 0) unseen[q]++;
          LATE_DROP: if (age >= 1 && age <= DROP_LAG) unseen[q]++;
          LATE_ABORT: begin
            if (age == 0) unseen[q]++;
            else if (age <= ABORT_LAG) unsure[q]++;
          end
        endcase
        if (credit_seen_edge[q] == now && (late_events[k].kind == LATE_RETURN ? age == 1 : late_events[k].kind == LATE_ABORT && age >= 1)) begin
          owed = 1;
        end
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        int taken = promised(q) + unseen[q];
        counted -= (taken > reserve[q]) ? taken : reserve[q];
        lowest -= (taken + unsure[q] > reserve[q]) ? taken + unsure[q] : reserve[q];
      end
      slack = counted - lowest + int'(owed);
      return counted;
    endfunction

    // Register file
    function logic [31:0] read_register(logic [7:0] address, output bit error);
      logic [31:0] failed_bits = '0;
      error = 0;
      for (int q = 0; q < NUM_QUEUES; q++) failed_bits[q] = failed[q];
      case (address) inside
        REG_ALPHA: return alpha_code;
        REG_ECC_INJECT: return ecc_inject;
        REG_ECC_CORRECTED: return ecc_corrected;
        REG_ECC_UNCORRECTABLE: return ecc_uncorrectable;
        REG_PROTOCOL_ERRORS: return protocol_errors;
        REG_REFUSED_DEQUEUES: return refused_dequeues;
        REG_POOL_HIGH_WATER: return pool_peak;
        REG_FAILED_QUEUES: return failed_bits;
        REG_RESERVE_SUM: return reserve_sum();
        [8'h20:8'h3F]: return reserve[address - REG_RESERVE];
        [8'h40:8'h5F]: return high_water[address - REG_HIGH_WATER];
        default: begin
          error = 1;
          return 0;
        end
      endcase
    endfunction

    function bit write_register(logic [7:0] address, logic [31:0] value);
      case (address) inside
        REG_ALPHA: begin
          if (value > 6) return 1;
          alpha_code = value;
        end
        REG_ECC_INJECT: begin
          ecc_inject = value[1:0];
          last_inject_edge = now;
        end
        REG_ECC_CORRECTED: ecc_corrected = 0;
        REG_ECC_UNCORRECTABLE: ecc_uncorrectable = 0;
        REG_PROTOCOL_ERRORS: protocol_errors = 0;
        REG_REFUSED_DEQUEUES: refused_dequeues = 0;
        REG_POOL_HIGH_WATER: begin
          pool_peak = cells_in_pool() + READY_ADDRESSES;
          pool_floor = cells_in_pool();
        end
        REG_FAILED_QUEUES, REG_RESERVE_SUM: return 1;
        [8'h40:8'h5F]: high_water[address - REG_HIGH_WATER] = length[address - REG_HIGH_WATER];
        default: return 1;
      endcase
      return 0;
    endfunction

    // Run the commands of a configuration cell and fill in its response
    // Reserve commands wait for the edge at which admission checks them (run_reserve_commands).
    function void run_commands(xpb_cell packet);
      close_commands();
      command_cell = packet;
      command_edge = now + RESERVE_CHECK_DELAY;
      command_beat = 0;
      shift_prior(0, 0);
      shift_prior(0, 0);
      for (int k = 0; k < CELL_BEATS; k++) begin
        logic [63:0] command = packet.data[k];
        logic [7:0] address = command[55:48];
        logic [31:0] value;
        bit refused = 0;
        bit unknown = 0;
        packet.response[k] = '0;
        if (!command[63] || is_reserve_command(address)) continue;
        if (command[62]) begin
          refused = write_register(address, command[31:0]);
          $display("  edge %0d: write %h to register %h%s", now, command[31:0], address, refused ? " refused" : "");
        end
        value = read_register(address, unknown);
        packet.response[k][63] = 1'b1;
        packet.response[k][62] = command[62];
        packet.response[k][61] = refused | unknown;
        packet.response[k][55:48] = address;
        packet.response[k][31:0] = value;

        // Bound what a high-water read can show
        if (address == REG_POOL_HIGH_WATER) begin
          packet.range_beat[k] = 1'b1;
          packet.low_bound[k] = command[62] ? cells_in_pool() : ((pool_floor > READY_ADDRESSES) ? pool_floor : READY_ADDRESSES);
          packet.high_bound[k] = command[62] ? cells_in_pool() + READY_ADDRESSES + dropped_in_flight : pool_peak;
          if (command[62] && !packet.in_traffic) packet.low_bound[k] = packet.high_bound[k];
        end
        if (packet.in_traffic && (address inside {[REG_ECC_CORRECTED:REG_FAILED_QUEUES]} || address inside {[8'h40:8'h5F]})) begin
          packet.volatile_beat[k] = 1'b1;
        end
      end
    endfunction

    function bit is_reserve_command(logic [7:0] address);
      return address == REG_RESERVE_SUM || address inside {[8'h20:8'h3F]};
    endfunction

    // Run the reserve command whose check edge this is
    function void run_reserve_commands();
      if (command_cell == null || command_beat >= CELL_BEATS || now < command_edge + command_beat) return;
      reserve_command(command_cell, command_beat);
      command_beat++;
    endfunction

    // Admission checks a write at edge L + 6 + k, on the space after the edge before. That count
    // still takes each of the writes one and two steps earlier at its whole raise if accepted, and
    // as no change otherwise. A raise that falls inside the slack, or a write that depends on one,
    // is left to the tile, and its response beat then settles it (answer_beat).
    function void reserve_command(xpb_cell packet, int k);
      logic [63:0] command = packet.data[k];
      logic [7:0] address = command[55:48];
      int value = int'(command[31:0]);
      int q = address[4:0];
      bit to_admission = command[63] && command[62] && address inside {[8'h20:8'h3F]}
                   && command[31:0] >= RESERVE_MINIMUM && command[31:0] <= CELL_BUDGET;
      bit open_before = 0;
      int sum_low = reserve_sum();
      int sum_high = reserve_sum();
      int raise_open = 0;
      int lower_open = 0;
      bit refused = 0;
      bit open = 0;
      int kept [2];
      int counted;
      int slack;
      string note = "";

      for (int n = 0; n < NUM_QUEUES; n++) begin
        if (queue_open[n]) begin
          open_before = 1;
          sum_low += open_low[n] - reserve[n];
          sum_high += open_high[n] - reserve[n];
          raise_open += open_high[n] - reserve[n];
          lower_open += reserve[n] - open_low[n];
        end
      end
      open_beats[k].kind = OPEN_NONE;
      if (!command[63] || !is_reserve_command(address)) begin
        shift_prior(0, 0);
        return;
      end

      // Reads, and writes that admission never sees
      if (!to_admission) begin
        packet.response[k] = {1'b1, command[62], 1'b0, 5'b0, address, 16'b0, 32'b0};
        packet.response[k][61] = command[62];
        if (address == REG_RESERVE_SUM) begin
          packet.response[k][31:0] = reserve_sum();
          if (open_before) begin
            open_beats[k].kind = OPEN_SUM;
            open_beats[k].base = reserve_sum();
          end
        end else begin
          packet.response[k][31:0] = reserve[q];
          if (queue_open[q]) begin
            open_beats[k].kind = OPEN_RESERVE;
            open_beats[k].queue = q;
          end
        end
        if (command[62]) $display("  edge %0d: write %h to register %h refused", now, command[31:0], address);
        packet.open_beat[k] = open_beats[k].kind != OPEN_NONE;
        shift_prior(0, 0);
        return;
      end

      // Count the space without the writes one and two steps earlier, and charge their raises
      for (int n = 0; n < 2; n++) begin
        kept[n] = reserve[prior_queue[n]];
        if (prior_write[n]) reserve[prior_queue[n]] = prior_old[n];
      end
      counted = counted_space(slack);
      for (int n = 1; n >= 0; n--) begin
        if (prior_write[n]) reserve[prior_queue[n]] = kept[n];
        if (prior_write[n]) counted -= prior_charge[n];
      end
      open_beats[k].covered = counted - slack - raise_open;
      open_beats[k].uncovered = counted + lower_open;

      // Check the sum of reserves and, for a raise, the counted space
      if (queue_open[q]) begin
        open = 1;
        follow_count++;
        note = " left to the tile after an open write to the queue";
      end else if (sum_low - reserve[q] + value > CELL_BUDGET) begin
        refused = 1;
        note = " refused";
      end else if (sum_high - reserve[q] + value > CELL_BUDGET) begin
        open = 1;
        follow_count++;
        note = " left to the tile, the sum depends on an open write";
      end else if (value > reserve[q]) begin
        int raise = value - reserve[q];
        if (raise > open_beats[k].uncovered) begin
          refused = 1;
          note = " refused";
        end else if (raise > open_beats[k].covered) begin
          open = 1;
          note = " left to the tile";
          if (open_before) follow_count++;
          else window_count++;
        end
        note = $sformatf("%s, raise %0d on a counted space of %0d", note, raise, counted);
        if (open) note = $sformatf("%s to %0d", note, open_beats[k].covered);
      end
      $display("  edge %0d: write %h to register %h%s", now, command[31:0], address, note);

      shift_prior(1, q);
      packet.response[k] = {1'b1, 1'b1, 1'b0, 5'b0, address, 16'b0, 32'b0};
      if (open) begin
        open_beats[k].kind = OPEN_WRITE;
        open_beats[k].queue = q;
        open_beats[k].value = value;
        open_beats[k].base = reserve_sum();
        if (!queue_open[q]) begin
          open_low[q] = reserve[q];
          open_high[q] = reserve[q];
        end
        queue_open[q] = 1;
        if (value < open_low[q]) open_low[q] = value;
        if (value > open_high[q]) open_high[q] = value;
        if (value > ceiling[q]) ceiling[q] = value;
        packet.open_beat[k] = 1;
      end else if (refused) begin
        packet.response[k][61] = 1'b1;
        packet.response[k][31:0] = reserve[q];
      end else begin
        if (value > reserve[q]) prior_charge[0] = value - reserve[q];
        set_reserve(q, value);
        packet.response[k][31:0] = value;
      end
    endfunction

    // Move the earlier writes on by a step, the newest with its old reserve and no charge yet
    function void shift_prior(bit written, int q);
      prior_write[1] = prior_write[0];
      prior_queue[1] = prior_queue[0];
      prior_old[1] = prior_old[0];
      prior_charge[1] = prior_charge[0];
      prior_write[0] = written;
      prior_queue[0] = q;
      prior_old[0] = reserve[q];
      prior_charge[0] = 0;
    endfunction

    function void set_reserve(int q, int value);
      if (value < reserve[q]) owed_bound[q] += reserve[q] - value;
      reserve[q] = value;
    endfunction

    // Settle an open response beat from what the tile answered, and return the beat expected
    // A write may be answered either way inside the slack and the sum, and takes effect from here on.
    function logic [63:0] answer_beat(xpb_cell packet, int k, logic [63:0] seen);
      logic [63:0] want = packet.response[k];
      open_beat_t entry = open_beats[k];
      int q = entry.queue;
      if (packet != command_cell) return want;
      case (entry.kind)
        OPEN_SUM: begin
          int sum = entry.base;
          for (int n = 0; n < k; n++) if (open_beats[n].kind == OPEN_WRITE) sum += open_beats[n].delta;
          want[31:0] = sum;
        end
        OPEN_RESERVE: want[31:0] = reserve[q];
        OPEN_WRITE: begin
          int sum = entry.base;
          bit covered = entry.value - reserve[q] <= entry.covered;
          bit uncovered = entry.value - reserve[q] > entry.uncovered;
          bit fits;
          for (int n = 0; n < k; n++) if (open_beats[n].kind == OPEN_WRITE) sum += open_beats[n].delta;
          fits = sum - reserve[q] + entry.value <= CELL_BUDGET;
          open_beats[k].delta = 0;
          want[61] = 1'b1;
          want[31:0] = reserve[q];
          if (fits && !uncovered && (covered || !seen[61])) begin
            want[61] = 1'b0;
            want[31:0] = entry.value;
            if (seen == want) begin
              open_beats[k].delta = entry.value - reserve[q];
              set_reserve(q, entry.value);
            end
          end
          if (seen[61]) window_refused++;
          $display("  edge %0d: write %h to register %h answered %s by the tile", now, entry.value,
                   REG_RESERVE + 8'(q), seen[61] ? "refused" : "accepted");
        end
        default: ;
      endcase
      return want;
    endfunction

    // Forget the open writes once the response has been seen
    function void close_commands();
      command_cell = null;
      shift_prior(0, 0);
      shift_prior(0, 0);
      for (int k = 0; k < CELL_BEATS; k++) open_beats[k].kind = OPEN_NONE;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        queue_open[q] = 0;
        ceiling[q] = 0;
      end
    endfunction

    function bit writes_admission(xpb_cell packet);
      foreach (packet.data[k]) begin
        if (packet.data[k][63] && packet.data[k][62] && (packet.data[k][55:48] == REG_ALPHA || packet.data[k][55:48] inside {[8'h20:8'h3F]})) return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
