// Civet-XPB testbench

`timescale 1ns/1ps

module civet_xpb_tb;
  import xpb_model::*;

  localparam int ITEM_CELL = 0;
  localparam int ITEM_IDLE = 1;
  localparam int ITEM_STRAY = 2;

  localparam int ARBITER_AUTO = 0;
  localparam int ARBITER_BLOCKED = 1;
  localparam int ARBITER_SCRIPT = 2;

  localparam int FRAME_DROPPED = 0;
  localparam int FRAME_POOL = 1;
  localparam int FRAME_CONFIG = 2;

  localparam int VERDICT_PENDING = 0;
  localparam int VERDICT_CELL = 1;
  localparam int VERDICT_NOTHING = 2;

  localparam int OUTCOME_PENDING = 0;
  localparam int OUTCOME_CELL = 1;
  localparam int OUTCOME_REFUSED = 2;
  localparam int OUTCOME_CANCELLED = 3;
  localparam int OUTCOME_LOST = 4;

  localparam int NEVER = 1 << 30;
  localparam int FILL_CYCLES = 3500;

  // Sender work item
  class xpb_send_item;
    int kind;
    xpb_cell packet;
    int count;
    int not_before;
    int gap_at;
    int early_sop_at;
    bit without_credit;

    function new(int kind);
      this.kind = kind;
      packet = null;
      count = 0;
      not_before = -NEVER;
      gap_at = -1;
      early_sop_at = -1;
      without_credit = 0;
    endfunction
  endclass

  // Dequeue request, judged from the ports and settled by the model
  class xpb_request;
    int destination;
    int source;
    int not_before;
    int transfer_sample;
    int transfer_edge;
    int ready_sample;
    int ready_edge;
    int verdict;
    int outcome;
    xpb_cell packet;

    function new(int destination, int source, int not_before);
      this.destination = destination;
      this.source = source;
      this.not_before = not_before;
      transfer_sample = -1;
      transfer_edge = -NEVER;
      ready_sample = -1;
      ready_edge = -NEVER;
      verdict = VERDICT_PENDING;
      outcome = OUTCOME_PENDING;
      packet = null;
    endfunction

    function string name();
      return $sformatf("request for (%0d,%0d)", source, destination);
    endfunction
  endclass

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [NUM_INPUTS-1:0] in_valid = '0;
  logic [NUM_INPUTS-1:0] in_sop = '0;
  logic [18:0] in_type [NUM_INPUTS];
  logic [63:0] in_data [NUM_INPUTS];
  logic [NUM_INPUTS-1:0] credit_valid;
  logic [2:0] credit_queue [NUM_INPUTS];
  logic [NUM_INPUTS-1:0] credit_reset;

  logic [NUM_OUTPUTS-1:0] out_valid;
  logic [NUM_OUTPUTS-1:0] out_sop;
  logic [18:0] out_type [NUM_OUTPUTS];
  logic [63:0] out_data [NUM_OUTPUTS];
  logic [NUM_OUTPUTS-1:0] deq_valid = '0;
  logic [1:0] deq_queue [NUM_OUTPUTS];
  logic [NUM_OUTPUTS-1:0] deq_ready;
  logic [3:0] nonempty [NUM_OUTPUTS];

  civet_xpb dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in0_valid(in_valid[0]), .in0_sop(in_sop[0]), .in0_type(in_type[0]), .in0_data(in_data[0]),
    .in1_valid(in_valid[1]), .in1_sop(in_sop[1]), .in1_type(in_type[1]), .in1_data(in_data[1]),
    .in2_valid(in_valid[2]), .in2_sop(in_sop[2]), .in2_type(in_type[2]), .in2_data(in_data[2]),
    .in3_valid(in_valid[3]), .in3_sop(in_sop[3]), .in3_type(in_type[3]), .in3_data(in_data[3]),
    .credit0_valid(credit_valid[0]), .credit0_queue(credit_queue[0]), .credit0_reset(credit_reset[0]),
    .credit1_valid(credit_valid[1]), .credit1_queue(credit_queue[1]), .credit1_reset(credit_reset[1]),
    .credit2_valid(credit_valid[2]), .credit2_queue(credit_queue[2]), .credit2_reset(credit_reset[2]),
    .credit3_valid(credit_valid[3]), .credit3_queue(credit_queue[3]), .credit3_reset(credit_reset[3]),
    .out0_valid(out_valid[0]), .out0_sop(out_sop[0]), .out0_type(out_type[0]), .out0_data(out_data[0]),
    .out1_valid(out_valid[1]), .out1_sop(out_sop[1]), .out1_type(out_type[1]), .out1_data(out_data[1]),
    .out2_valid(out_valid[2]), .out2_sop(out_sop[2]), .out2_type(out_type[2]), .out2_data(out_data[2]),
    .out3_valid(out_valid[3]), .out3_sop(out_sop[3]), .out3_type(out_type[3]), .out3_data(out_data[3]),
    .out4_valid(out_valid[4]), .out4_sop(out_sop[4]), .out4_type(out_type[4]), .out4_data(out_data[4]),
    .out5_valid(out_valid[5]), .out5_sop(out_sop[5]), .out5_type(out_type[5]), .out5_data(out_data[5]),
    .out6_valid(out_valid[6]), .out6_sop(out_sop[6]), .out6_type(out_type[6]), .out6_data(out_data[6]),
    .out7_valid(out_valid[7]), .out7_sop(out_sop[7]), .out7_type(out_type[7]), .out7_data(out_data[7]),
    .deq0_valid(deq_valid[0]), .deq0_queue(deq_queue[0]), .deq0_ready(deq_ready[0]),
    .deq1_valid(deq_valid[1]), .deq1_queue(deq_queue[1]), .deq1_ready(deq_ready[1]),
    .deq2_valid(deq_valid[2]), .deq2_queue(deq_queue[2]), .deq2_ready(deq_ready[2]),
    .deq3_valid(deq_valid[3]), .deq3_queue(deq_queue[3]), .deq3_ready(deq_ready[3]),
    .deq4_valid(deq_valid[4]), .deq4_queue(deq_queue[4]), .deq4_ready(deq_ready[4]),
    .deq5_valid(deq_valid[5]), .deq5_queue(deq_queue[5]), .deq5_ready(deq_ready[5]),
    .deq6_valid(deq_valid[6]), .deq6_queue(deq_queue[6]), .deq6_ready(deq_ready[6]),
    .deq7_valid(deq_valid[7]), .deq7_queue(deq_queue[7]), .deq7_ready(deq_ready[7]),
    .nonempty0(nonempty[0]), .nonempty1(nonempty[1]), .nonempty2(nonempty[2]), .nonempty3(nonempty[3]),
    .nonempty4(nonempty[4]), .nonempty5(nonempty[5]), .nonempty6(nonempty[6]), .nonempty7(nonempty[7])
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  int watchdog_cycles = 4000;
  int test_start_cycle = 0;

  xpb_reference model;
  xpb_random rng;
  event step_done;

  // Bench state
  int now = -NEVER;
  int cycle_count = 0;
  bit in_reset = 1;
  bit reset_request = 0;
  int reset_hold = 8;

  // Reset pin as the rising edges sample it, in absolute edge numbers
  int edge_index = 0;
  int sample = 0;
  logic rst_sampled = 1'b1;
  bit pin_low = 0;
  bit pin_held = 0;
  int pin_low_steps = 0;
  bit reset_bypass = 0;
  int entry_index = NEVER;
  int exit_index = NEVER;
  int reset_cycles = 0;

  // Observed credit_reset transitions, as sample numbers
  int credit_reset_rise [NUM_INPUTS];
  int credit_reset_fall [NUM_INPUTS];
  int next_cell_id = 0;
  bit run_complete = 0;
  bit finished = 0;

  // Senders
  xpb_send_item send_list [NUM_INPUTS][$];
  xpb_send_item sending [NUM_INPUTS];
  int send_beat [NUM_INPUTS];
  int last_send_edge [NUM_INPUTS];
  int sender_lag [NUM_INPUTS];
  int reset_seen [NUM_INPUTS];

  // Framing as the tile sees it
  bit frame_open [NUM_INPUTS];
  int frame_beats [NUM_INPUTS];
  int frame_kind [NUM_INPUTS];
  xpb_cell frame_cell [NUM_INPUTS];

  // Arbiters and read engines
  int arbiter_mode [NUM_OUTPUTS];
  xpb_request script [NUM_OUTPUTS][$];
  xpb_request watching [NUM_OUTPUTS][$];
  xpb_request request_record [NUM_OUTPUTS];
  int arbiter_last [NUM_OUTPUTS];
  int arbiter_skip_percent = 0;
  int blind_percent = 0;
  bit request_pending [NUM_OUTPUTS];
  int request_input [NUM_OUTPUTS];
  int request_transfer [NUM_OUTPUTS];
  int request_handle [NUM_OUTPUTS];
  int request_keeps [NUM_OUTPUTS];
  int response_handle = -NEVER;
  int kept_requests = 0;

  // Output monitors
  xpb_cell expected [NUM_OUTPUTS][$];
  xpb_cell delivering [NUM_OUTPUTS];
  int deliver_beat [NUM_OUTPUTS];
  int first_beat_worst = 0;
  int cells_delivered = 0;
  int cells_cut = 0;

  // Workload figures
  int window_start = NEVER;
  int window_end = NEVER;
  int offered_beats = 0;
  int accepted_beats = 0;

  // First access after reset
  xpb_cell first_config;
  xpb_request first_requests [$];

  // Credits seen after reset
  int reset_credit_count [NUM_QUEUES];
  int credits_seen [NUM_QUEUES];
  int credit_total = 0;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic void fail(string message, bit quiet = 0);
    model.fail(message, quiet);
  endfunction

  // Cell builders
  function automatic xpb_cell pool_cell(int source, int destination);
    xpb_cell packet = new(next_cell_id);
    next_cell_id++;
    packet.source = source;
    packet.destination = destination;
    packet.cell_type = rng.next64()[18:0];
    packet.cell_type[2:0] = destination[2:0];
    if (source == 0) packet.cell_type[3] = 1'b0;
    foreach (packet.data[k]) packet.data[k] = rng.next64();
    return packet;
  endfunction

  function automatic logic [63:0] read_command(logic [7:0] address);
    return {1'b1, 1'b0, 6'b0, address, 16'b0, 32'b0};
  endfunction

  function automatic logic [63:0] write_command(logic [7:0] address, logic [31:0] value);
    return {1'b1, 1'b1, 6'b0, address, 16'b0, value};
  endfunction

  function automatic xpb_cell config_cell(logic [63:0] commands [CELL_BEATS], bit in_traffic);
    xpb_cell packet = new(next_cell_id);
    next_cell_id++;
    packet.source = 0;
    packet.destination = 0;
    packet.is_config = 1;
    packet.in_traffic = in_traffic;
    packet.cell_type = rng.next64()[18:0];
    packet.cell_type[3] = 1'b1;
    foreach (packet.data[k]) packet.data[k] = commands[k];
    return packet;
  endfunction

  // Sender queues
  function automatic xpb_send_item push_cell(int source, xpb_cell packet, int not_before = -NEVER);
    xpb_send_item item = new(ITEM_CELL);
    item.packet = packet;
    item.not_before = not_before;
    send_list[source].push_back(item);
    return item;
  endfunction

  function automatic void push_idle(int source, int count);
    xpb_send_item item = new(ITEM_IDLE);
    item.count = count;
    send_list[source].push_back(item);
  endfunction

  function automatic void push_stray(int source, int count);
    xpb_send_item item = new(ITEM_STRAY);
    item.count = count;
    send_list[source].push_back(item);
  endfunction

  function automatic xpb_request request_cell(int destination, int source, int not_before = -NEVER);
    xpb_request entry = new(destination, source, not_before);
    script[destination].push_back(entry);
    return entry;
  endfunction

  function automatic void request(int destination, int source, int not_before = -NEVER);
    void'(request_cell(destination, source, not_before));
  endfunction

  // Move a handle edge of output 0 past the configuration response
  function automatic int claim_handle(int destination, int handle);
    if (destination == 0 && handle == response_handle) return handle + CELL_BEATS;
    return handle;
  endfunction

  function automatic void expect_cell(int destination, xpb_cell packet);
    int position = expected[destination].size();
    while (position > 0 && expected[destination][position - 1].read_edge > packet.read_edge) position--;
    expected[destination].insert(position, packet);
  endfunction

  // Framing of one sampled input beat
  function automatic bit frame_beat(int source, logic valid, logic sop, logic [18:0] cell_type, xpb_cell packet);
    if (!valid) begin
      if (frame_open[source]) begin
        model.protocol_error($sformatf("gap on input %0d at beat %0d", source, frame_beats[source]));
        abort_frame(source);
      end
      return 0;
    end
    if (sop) begin
      if (frame_open[source]) begin
        model.protocol_error($sformatf("early start of cell on input %0d at beat %0d", source, frame_beats[source]));
        abort_frame(source);
      end
      frame_open[source] = 1;
      frame_beats[source] = 1;
      frame_cell[source] = packet;
      if (source == 0 && cell_type[3]) begin
        if (model.config_outstanding) begin
          model.protocol_error("configuration cell while one is outstanding");
          frame_kind[source] = FRAME_DROPPED;
        end else begin
          frame_kind[source] = FRAME_CONFIG;
          model.config_outstanding = 1;
          model.response_last_edge = NEVER;
          if (model.writes_admission(packet)) model.unsettled_until = NEVER;
        end
      end else begin
        int q = queue_number(source, cell_type[2:0]);
        if (model.credits[q] > 0) begin
          model.accept_pool_cell(packet);
          frame_kind[source] = model.failed[q] ? FRAME_DROPPED : FRAME_POOL;
        end else begin
          model.protocol_error($sformatf("%s without credit", packet.name()));
          model.drop_pool_cell(packet);
          frame_kind[source] = FRAME_DROPPED;
        end
      end
      return frame_kind[source] == FRAME_POOL;
    end
    if (!frame_open[source]) begin
      model.protocol_error($sformatf("stray beat on input %0d", source));
      return 0;
    end
    frame_beats[source]++;
    if (frame_beats[source] == CELL_BEATS) begin
      frame_open[source] = 0;
      if (frame_kind[source] == FRAME_CONFIG) finish_config(frame_cell[source]);
    end
    return frame_kind[source] == FRAME_POOL;
  endfunction

  function automatic void abort_frame(int source);
    if (frame_kind[source] == FRAME_POOL) begin
      $display("  edge %0d: %s aborted", now, frame_cell[source].name());
      model.abort_pool_cell(frame_cell[source]);
    end else if (frame_kind[source] == FRAME_CONFIG) begin
      $display("  edge %0d: configuration cell %0d aborted", now, frame_cell[source].id);
      model.config_outstanding = 0;
      model.response_last_edge = -NEVER;
      model.unsettled_until = now + 40;
    end
    frame_open[source] = 0;
  endfunction

  // Schedule the response of a complete configuration cell
  function automatic void finish_config(xpb_cell packet);
    int handle = next_edge_with_phase(now + RESPONSE_DELAY, output_dequeue_phase(0));
    model.run_commands(packet);
    packet.read_edge = handle + READ_LEAD;
    response_handle = handle;
    model.response_last_edge = packet.read_edge + FIRST_BEAT_DELAY + CELL_BEATS - 1;
    if (model.unsettled_until == NEVER) model.unsettled_until = model.response_last_edge + 12;
    expect_cell(0, packet);
    if (request_pending[0] && request_handle[0] == handle) request_handle[0] += CELL_BEATS;
    $display("  edge %0d: configuration cell %0d complete, response from edge %0d", now, packet.id,
             packet.read_edge + FIRST_BEAT_DELAY);
  endfunction

  // Drive the input links for the coming edge
  function automatic void drive_senders(bit framing_active);
    for (int i = 0; i < NUM_INPUTS; i++) begin
      logic valid = 1'b0;
      logic sop = 1'b0;
      logic [18:0] cell_type = rng.next64()[18:0];
      logic [63:0] data = rng.next64();
      xpb_cell packet = null;
      bit gap_now = 0;
      bit pool_beat = 0;

      // Drop a partial cell once the sender sees the tile reset
      if (credit_reset[i] === 1'b1) reset_seen[i]++;
      else reset_seen[i] = 0;
      if (sending[i] != null && reset_seen[i] > sender_lag[i]) begin
        $display("  sender %0d drops %s at beat %0d", i, sending[i].packet.name(), send_beat[i]);
        sending[i] = null;
      end

      // Continue the present cell
      if (sending[i] != null) begin
        if (send_beat[i] == sending[i].gap_at) begin
          sending[i] = null;
          gap_now = 1;
        end else if (send_beat[i] == sending[i].early_sop_at) begin
          sending[i] = null;
        end else begin
          valid = 1'b1;
          data = sending[i].packet.data[send_beat[i]];
          packet = sending[i].packet;
          send_beat[i]++;
          if (send_beat[i] == CELL_BEATS) sending[i] = null;
        end
      end

      // Start the next item
      if (!valid && !gap_now && send_list[i].size() > 0) begin
        xpb_send_item item = send_list[i][0];
        if (item.kind == ITEM_IDLE) begin
          item.count--;
          if (item.count <= 0) void'(send_list[i].pop_front());
        end else if (item.kind == ITEM_STRAY) begin
          valid = 1'b1;
          item.count--;
          if (item.count <= 0) void'(send_list[i].pop_front());
        end else if (now >= item.not_before
                     && (item.packet.is_config || item.without_credit || model.credits[item.packet.queue()] > 0)) begin
          void'(send_list[i].pop_front());
          valid = 1'b1;
          sop = 1'b1;
          packet = item.packet;
          cell_type = packet.cell_type;
          data = packet.data[0];
          send_beat[i] = 1;
          sending[i] = item;
          last_send_edge[i] = now;
        end
      end

      in_valid[i] = valid;
      in_sop[i] = sop;
      in_type[i] = cell_type;
      in_data[i] = data;
      if (framing_active) pool_beat = frame_beat(i, valid, sop, cell_type, packet);

      // Count offered and accepted beats in whole rotations
      if (now >= window_start && now < window_end) begin
        offered_beats++;
        if (pool_beat) accepted_beats++;
      end
    end
  endfunction

  // Drive the dequeue requests for the coming edge
  function automatic void drive_arbiters(bit active);
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      logic valid = 1'b0;
      logic [1:0] choice = rng.next64()[1:0];
      int from_script = 0;

      if (active && !request_pending[j]) begin
        int handle = claim_handle(j, handle_edge(j, now));
        if (arbiter_mode[j] == ARBITER_AUTO && !rng.chance(arbiter_skip_percent)) begin
          for (int k = 1; k <= NUM_INPUTS; k++) begin
            int source = (arbiter_last[j] + k) % NUM_INPUTS;
            if (!valid && model.available_at(queue_number(source, j), handle) > 0) begin
              valid = 1'b1;
              choice = source[1:0];
            end
          end
          if (!valid && rng.chance(blind_percent)) valid = 1'b1;
        end else if (arbiter_mode[j] == ARBITER_SCRIPT && script[j].size() > 0) begin
          if (now >= script[j][0].not_before) begin
            valid = 1'b1;
            choice = script[j][0].source[1:0];
            from_script = 1;
          end
        end
      end else if (!active || request_pending[j]) begin
        valid = rng.chance(25);
      end

      deq_valid[j] = valid;
      deq_queue[j] = choice;

      // Take the request when the engine is ready
      if (active && valid && deq_ready[j] === 1'b1 && !request_pending[j]) begin
        xpb_request entry;
        if (from_script) entry = script[j].pop_front();
        else entry = new(j, choice, -NEVER);
        entry.transfer_sample = sample;
        entry.transfer_edge = now;
        watching[j].push_back(entry);
        request_record[j] = entry;
        request_pending[j] = 1;
        request_input[j] = choice;
        request_transfer[j] = now;
        request_handle[j] = claim_handle(j, handle_edge(j, now));
        request_keeps[j] = 0;
        arbiter_last[j] = choice;
      end
    end
  endfunction

  // Settle the dequeues handled at edge e
  function automatic void resolve_handles(int e, output int dequeued [NUM_QUEUES]);
    foreach (dequeued[q]) dequeued[q] = 0;
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      if (request_pending[j] && request_handle[j] == e) begin
        int q = queue_number(request_input[j], j);
        if (deq_ready[j] === 1'b1) begin
          xpb_cell packet = model.dequeue(q, e);
          if (packet != null) begin
            expect_cell(j, packet);
            dequeued[q]++;
            request_record[j].outcome = OUTCOME_CELL;
            request_record[j].packet = packet;
          end else begin
            request_record[j].outcome = OUTCOME_REFUSED;
          end
          request_pending[j] = 0;
        end else begin
          if (request_keeps[j] > 0 || !model.keep_allowed(q, e) || model.failed[q] || model.length[q] == 0) begin
            fail($sformatf("request for (%0d,%0d) transferred at edge %0d not handled at edge %0d",
                           request_input[j], j, request_transfer[j], e));
          end
          kept_requests++;
          request_keeps[j]++;
          request_handle[j] = claim_handle(j, e + CELL_BEATS);
          $display("  edge %0d: request for (%0d,%0d) kept for the next rotation", e, request_input[j], j);
          if (request_keeps[j] > 2) request_pending[j] = 0;
        end
      end
    end
  endfunction

  // Compare one output link with its expected cells
  function automatic void check_output(int j);
    if (delivering[j] != null) begin
      xpb_cell packet = delivering[j];
      int k = deliver_beat[j];
      if (out_valid[j] !== 1'b1 || out_sop[j] !== 1'b0) begin
        fail($sformatf("output %0d beat %0d of %s: valid %b sop %b", j, k, packet.name(), out_valid[j], out_sop[j]));
      end
      check_beat(j, packet, k);
      deliver_beat[j]++;
      packet.beats_seen = deliver_beat[j];
      if (deliver_beat[j] == CELL_BEATS) begin
        packet.delivered = 1;
        cells_delivered++;
        delivering[j] = null;
        if (packet == model.command_cell) model.close_commands();
      end
    end else if (out_valid[j] === 1'b1) begin
      if (out_sop[j] !== 1'b1) begin
        fail($sformatf("output %0d beat without start of cell", j));
      end else if (expected[j].size() == 0) begin
        fail($sformatf("output %0d sends an unexpected cell, type %h", j, out_type[j]));
      end else begin
        xpb_cell packet = expected[j].pop_front();
        int delay = now - packet.read_edge;
        if (delay > first_beat_worst) first_beat_worst = delay;
        if (delay != FIRST_BEAT_DELAY) begin
          fail($sformatf("output %0d first beat of %s after %0d cycles, expected %0d", j,
                         packet.is_config ? "configuration response" : packet.name(), delay, FIRST_BEAT_DELAY));
        end
        check_beat(j, packet, 0);
        packet.first_beat_edge = now;
        packet.beats_seen = 1;
        delivering[j] = packet;
        deliver_beat[j] = 1;
      end
    end else if (out_sop[j] !== 1'b0 || out_type[j] !== '0 || out_data[j] !== '0) begin
      fail($sformatf("output %0d idle but sop %b type %h data %h", j, out_sop[j], out_type[j], out_data[j]));
    end

    // Report a first beat that has not come
    if (expected[j].size() > 0) begin
      xpb_cell head = expected[j][0];
      if (now > head.read_edge + FIRST_BEAT_DELAY && !head.late_reported) begin
        head.late_reported = 1;
        fail($sformatf("output %0d: %s due at edge %0d has not started", j,
                       head.is_config ? "configuration response" : head.name(), head.read_edge + FIRST_BEAT_DELAY));
      end
      if (now > head.read_edge + FIRST_BEAT_DELAY + 4 * CELL_BEATS) void'(expected[j].pop_front());
    end
  endfunction

  // Judge each transferred request from deq_ready and the start of cell that follows
  function automatic void watch_requests();
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      for (int k = 0; k < watching[j].size(); k++) begin
        xpb_request entry = watching[j][k];
        if (entry.ready_sample < 0) begin
          if (deq_ready[j] === 1'b1) begin
            if (sample == entry.transfer_sample + 1) begin
              fail($sformatf("deq%0d_ready did not fall after the transfer of the %s", j, entry.name()));
            end
            entry.ready_sample = sample;
            entry.ready_edge = now;
          end
        end else if (sample == entry.ready_sample + REQUEST_SOP_DELAY) begin
          judge_request(entry);
          watching[j].delete(k);
          k--;
        end
      end
    end
  endfunction

  // Apply the port rule and compare it with the model's outcome
  function automatic void judge_request(xpb_request entry);
    int j = entry.destination;
    bit started = out_sop[j] === 1'b1;
    string seen = "no start of cell";
    if (started) seen = $sformatf("start of cell, type %h", out_type[j]);
    entry.verdict = started ? VERDICT_CELL : VERDICT_NOTHING;
    case (entry.outcome)
      OUTCOME_CELL: begin
        if (entry.verdict != VERDICT_CELL) begin
          fail($sformatf("output %0d: %s delivers %s, but the port shows %s five edges after deq%0d_ready rose",
                         j, entry.name(), entry.packet.name(), seen, j));
        end else if (now != entry.packet.read_edge + FIRST_BEAT_DELAY) begin
          fail($sformatf("output %0d: %s judged at edge %0d, but %s starts at edge %0d", j, entry.name(), now,
                         entry.packet.name(), entry.packet.read_edge + FIRST_BEAT_DELAY));
        end
      end
      OUTCOME_PENDING: begin
        fail($sformatf("output %0d: deq%0d_ready rose for the %s before its handle edge", j, j, entry.name()));
      end
      default: begin
        if (entry.verdict != VERDICT_NOTHING) begin
          fail($sformatf("output %0d: %s was %s, but the port shows %s five edges after deq%0d_ready rose", j,
                         entry.name(), outcome_name(entry.outcome), seen, j));
        end
      end
    endcase
  endfunction

  function automatic string verdict_name(int verdict);
    if (verdict == VERDICT_CELL) return "a cell";
    return "nothing";
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUTCOME_CELL: return "delivered";
      OUTCOME_REFUSED: return "refused";
      OUTCOME_CANCELLED: return "cancelled by reset";
      OUTCOME_LOST: return "lost in reset";
      default: return "pending";
    endcase
  endfunction

  // Wait for the port verdict of one request and compare it with the expected one
  task automatic expect_verdict(xpb_request entry, int verdict, string what);
    int waited = 0;
    while (entry.verdict == VERDICT_PENDING && waited < 400) begin
      @(step_done);
      waited++;
    end
    if (entry.verdict == VERDICT_PENDING) begin
      fail($sformatf("%s: %s not answered after %0d cycles", what, entry.name(), waited));
    end else if (entry.verdict != verdict) begin
      fail($sformatf("%s: %s delivered %s, %s expected", what, entry.name(), verdict_name(entry.verdict), verdict_name(verdict)));
    end else begin
      $display("  %s: %s delivered %s, deq%0d_ready high at edge %0d", what, entry.name(), verdict_name(verdict),
               entry.destination, entry.ready_edge);
    end
  endtask

  function automatic void check_beat(int j, xpb_cell packet, int k);
    logic [63:0] want = packet.is_config ? packet.response[k] : packet.data[k];
    logic [63:0] mask = '1;
    if (packet.is_config && packet.open_beat[k]) want = model.answer_beat(packet, k, out_data[j]);
    if (out_type[j] !== packet.cell_type) begin
      fail($sformatf("output %0d beat %0d type %h, expected %h", j, k, out_type[j], packet.cell_type));
    end
    if (packet.is_config && (packet.volatile_beat[k] || packet.range_beat[k])) mask[31:0] = '0;
    if ((out_data[j] & mask) !== (want & mask)) begin
      fail($sformatf("output %0d beat %0d of %s: data %h, expected %h", j, k,
                     packet.is_config ? $sformatf("response %0d", packet.id) : packet.name(), out_data[j], want));
    end
    if (packet.is_config && packet.range_beat[k] && !packet.volatile_beat[k]) begin
      int value = int'(out_data[j][31:0]);
      if (value < packet.low_bound[k] || value > packet.high_bound[k]) begin
        fail($sformatf("POOL_HIGH_WATER reads %0d, expected %0d to %0d", value, packet.low_bound[k], packet.high_bound[k]));
      end
    end
  endfunction

  function automatic void check_reset_values();
    for (int i = 0; i < NUM_INPUTS; i++) begin
      if (credit_reset[i] !== 1'b1 || credit_valid[i] !== 1'b0) begin
        fail($sformatf("in reset: credit%0d_reset %b credit%0d_valid %b", i, credit_reset[i], i, credit_valid[i]));
      end
    end
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      if (out_valid[j] !== 1'b0 || out_sop[j] !== 1'b0 || deq_ready[j] !== 1'b0 || nonempty[j] !== 4'b0) begin
        fail($sformatf("in reset: output %0d valid %b sop %b deq_ready %b nonempty %b",
                       j, out_valid[j], out_sop[j], deq_ready[j], nonempty[j]));
      end
    end
  endfunction

  function automatic void check_running();
    if ($isunknown({credit_valid, credit_reset, out_valid, out_sop, deq_ready})) begin
      fail("unknown value on a control output");
    end
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      if ($isunknown(nonempty[j])) fail($sformatf("unknown nonempty%0d", j));
      check_output(j);
      if (deq_ready[j] !== !request_pending[j]) begin
        fail($sformatf("deq%0d_ready is %b, expected %b", j, deq_ready[j], !request_pending[j]));
      end
      for (int i = 0; i < NUM_INPUTS; i++) model.check_nonempty(queue_number(i, j), nonempty[j][i]);
    end
    for (int i = 0; i < NUM_INPUTS; i++) begin
      if (credit_reset[i] !== 1'b0) fail($sformatf("credit%0d_reset high out of reset", i));
      if (credit_valid[i] === 1'b1) begin
        int q = queue_number(i, credit_queue[i]);
        if (now <= CELL_BEATS + 1) reset_credit_count[q]++;
        credits_seen[q]++;
        credit_total++;
        model.credit_returned(q);
      end
    end
    if (now == CELL_BEATS + 1) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (reset_credit_count[q] != RESERVE_DEFAULT) begin
          fail($sformatf("queue (%0d,%0d) got %0d reserve credits after reset", q / 8, q % 8, reset_credit_count[q]));
        end
      end
    end
    model.check_credit_deadlines();
    model.check_promises();
  endfunction

  function automatic void clear_bench_state();
    for (int i = 0; i < NUM_INPUTS; i++) begin
      frame_open[i] = 0;
      frame_beats[i] = 0;
      frame_kind[i] = FRAME_DROPPED;
      frame_cell[i] = null;
    end
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      request_pending[j] = 0;
      expected[j].delete();
      delivering[j] = null;
      deliver_beat[j] = 0;
    end
    foreach (reset_credit_count[q]) reset_credit_count[q] = 0;
    foreach (credits_seen[q]) credits_seen[q] = 0;
    credit_total = 0;
    response_handle = -NEVER;
  endfunction

  // One bench cycle, between a rising edge and the next
  function automatic void step();
    int dequeued [NUM_QUEUES];
    cycle_count++;
    sample = edge_index + 1;
    if (cycle_count - test_start_cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      finish_run();
    end
    follow_reset_pin();
    observe_credit_reset();

    // The tile enters reset at the edge just passed
    if (!in_reset && edge_index == entry_index) enter_reset();
    if (in_reset) begin
      reset_step();
      watch_requests();
      return;
    end

    now++;
    model.now = now;
    if (model.config_outstanding && now > model.response_last_edge) model.config_outstanding = 0;
    resolve_handles(now - 1, dequeued);
    model.enqueue_joining(now - 1, dequeued);
    model.apply_releases(now - 1);
    model.close_edge(now - 1);
    model.take_snapshot();
    check_running();
    model.run_reserve_commands();
    watch_requests();
    drive_senders(1);
    drive_arbiters(1);

    // Drop rst_n before the coming edge, while the tile and the model run on until the reset entry edge
    if (reset_request) assert_reset();
  endfunction

  // Work out the reset entry and edge 0 from the edges that sample rst_n
  function automatic void follow_reset_pin();
    if (rst_sampled === 1'b0 && !pin_low) begin
      pin_low = 1;
      reset_bypass = scan_mode;
      entry_index = reset_entry_edge(edge_index, scan_mode);
      exit_index = NEVER;
      if (!in_reset) $display("  edge %0d: rst_n sampled low, reset from edge %0d", now, now + entry_index - edge_index);
    end else if (rst_sampled === 1'b1 && pin_low) begin
      pin_low = 0;
      reset_bypass = scan_mode;
      exit_index = reset_exit_edge(edge_index, scan_mode);
    end
    if (pin_held) begin
      pin_low_steps++;
      if (pin_low_steps >= reset_hold) begin
        rst_n = 1'b1;
        pin_held = 0;
      end
    end
  endfunction

  function automatic void observe_credit_reset();
    for (int i = 0; i < NUM_INPUTS; i++) begin
      if (credit_reset[i] === 1'b1 && credit_reset_rise[i] <= credit_reset_fall[i]) credit_reset_rise[i] = sample;
      if (credit_reset[i] === 1'b0 && credit_reset_rise[i] > credit_reset_fall[i]) credit_reset_fall[i] = sample;
    end
  endfunction

  function automatic void assert_reset();
    if (now > -CELL_BEATS) $display("  edge %0d: reset asserted", now);
    else $display("  reset asserted");
    rst_n = 1'b0;
    pin_held = 1;
    pin_low_steps = 0;
    reset_request = 0;
  endfunction

  // Settle what the reset cancels, then clear the model
  function automatic void enter_reset();
    $display("  edge %0d: tile in reset", now);
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      if (request_pending[j]) request_record[j].outcome = OUTCOME_CANCELLED;
      foreach (watching[j][k]) begin
        if (watching[j][k].outcome == OUTCOME_CELL) watching[j][k].outcome = OUTCOME_LOST;
      end
      if (delivering[j] != null) begin
        $display("  edge %0d: output %0d cuts %s after %0d beats, dropped", now, j, delivering[j].name(), deliver_beat[j]);
        delivering[j].cut = 1;
        cells_cut++;
      end
    end
    in_reset = 1;
    reset_cycles = 0;
    model.reset();
    clear_bench_state();
  endfunction

  // Hold the bench in reset until the step before edge 0
  function automatic void reset_step();
    now = (exit_index == NEVER) ? -NEVER : sample - exit_index;
    model.now = now;
    if (edge_index >= entry_index) begin
      check_reset_values();
      if (credit_reset === '1) reset_cycles++;
    end
    if (reset_request) assert_reset();
    drive_senders(now == 0);
    drive_arbiters(0);
    if (now == 0) begin
      in_reset = 0;
      if (!reset_bypass && reset_cycles < RESET_HOLD_CYCLES) begin
        fail($sformatf("credit_reset high for %0d cycles, at least %0d expected", reset_cycles, RESET_HOLD_CYCLES));
      end
    end
  endfunction

  // Count rising edges and sample rst_n as the synchronizer does
  always @(posedge clk) begin
    edge_index++;
    rst_sampled = rst_n;
  end

  // Sample and drive at the falling edge, so the bench never races the tile's rising edge
  always @(negedge clk) begin
    if (!finished) begin
      step();
      ->step_done;
    end
  end

  // Waiting
  task automatic wait_steps(int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_edge(int edge_number);
    while (in_reset || now < edge_number) @(step_done);
  endtask

  function automatic bit senders_idle();
    for (int i = 0; i < NUM_INPUTS; i++) begin
      if (send_list[i].size() > 0 || sending[i] != null || frame_open[i]) return 0;
    end
    return 1;
  endfunction

  function automatic bit tile_quiet();
    if (!senders_idle() || model.joining.size() > 0 || model.releases.size() > 0) return 0;
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      if (request_pending[j] || expected[j].size() > 0 || delivering[j] != null || script[j].size() > 0) return 0;
      if (watching[j].size() > 0) return 0;
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!model.failed[q] && model.length[q] > 0) return 0;
    end
    return !model.config_outstanding;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited = 0;
    while (!tile_quiet() && waited < limit) begin
      @(step_done);
      waited++;
    end
    if (!tile_quiet()) fail($sformatf("%s: tile not quiet after %0d cycles", what, limit));
  endtask

  task automatic wait_delivered(xpb_cell packet, int limit);
    int waited = 0;
    while (!packet.delivered && waited < limit) begin
      @(step_done);
      waited++;
    end
    if (!packet.delivered) fail($sformatf("%s not delivered after %0d cycles", packet.is_config ? $sformatf("response %0d", packet.id) : packet.name(), limit));
  endtask

  task automatic wait_joined(int q, int cells, int limit);
    int waited = 0;
    while (model.length[q] < cells && waited < limit) begin
      @(step_done);
      waited++;
    end
    if (model.length[q] < cells) fail($sformatf("queue (%0d,%0d) holds %0d cells, expected %0d", q / 8, q % 8, model.length[q], cells));
  endtask

  task automatic wait_stalled(int idle_cycles, int limit);
    int waited = 0;
    bit stalled = 0;
    while (!stalled && waited < limit) begin
      @(step_done);
      waited++;
      stalled = 1;
      for (int i = 0; i < NUM_INPUTS; i++) begin
        if (sending[i] != null || now - last_send_edge[i] < idle_cycles) stalled = 0;
      end
    end
    if (!stalled) fail($sformatf("senders still sending after %0d cycles", limit));
  endtask

  // Send a configuration cell ahead of any waiting cell on input 0
  task automatic configure(logic [63:0] commands [CELL_BEATS], bit in_traffic);
    xpb_cell packet = config_cell(commands, in_traffic);
    xpb_send_item item = new(ITEM_CELL);
    item.packet = packet;
    send_list[0].push_front(item);
    wait_delivered(packet, 600);
  endtask

  function automatic void clear_commands(output logic [63:0] commands [CELL_BEATS]);
    foreach (commands[k]) commands[k] = '0;
  endfunction

  function automatic void set_all_arbiters(int mode);
    for (int j = 0; j < NUM_OUTPUTS; j++) arbiter_mode[j] = mode;
  endfunction

  function automatic void cancel_pending(int source);
    send_list[source].delete();
  endfunction

  // Stop the traffic and wait for the tile to empty
  task automatic drain();
    $display("drain: stopping traffic at edge %0d", now);
    set_all_arbiters(ARBITER_AUTO);
    arbiter_skip_percent = 0;
    blind_percent = 0;
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      script[j].delete();
    end
    wait_quiet(3000, "drain");
  endtask

  function automatic bit credits_settled();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!model.failed[q] && model.credits[q] != model.reserve[q]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_settled(int limit, string what);
    int waited = 0;
    while (!credits_settled() && waited < limit) begin
      @(step_done);
      waited++;
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!model.failed[q] && model.credits[q] != model.reserve[q]) begin
        fail($sformatf("%s: sender holds %0d credits for (%0d,%0d), reserve %0d",
                       what, model.credits[q], q / 8, q % 8, model.reserve[q]));
      end
    end
  endtask

  // Use credits held above the reserve, so freed credits repay the debt
  task automatic repay();
    for (int round = 0; round < 4; round++) begin
      int extra = 0;
      wait_steps(CELL_BEATS);
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (!model.failed[q]) begin
          for (int k = model.reserve[q]; k < model.credits[q]; k++) begin
            void'(push_cell(q / 8, pool_cell(q / 8, q % 8)));
            extra++;
          end
        end
      end
      if (extra == 0) break;
      $display("drain: %0d cells use credits above the reserves", extra);
      wait_quiet(3000, "repay");
    end
    wait_settled(400, "drain");
  endtask

  // Write a list of reserves, sixteen to a configuration cell
  task automatic write_reserves(int queues [$], int values [$]);
    logic [63:0] commands [CELL_BEATS];
    int count = 0;
    clear_commands(commands);
    foreach (queues[k]) begin
      commands[count] = write_command(REG_RESERVE + 8'(queues[k]), 32'(values[k]));
      count++;
      if (count == CELL_BEATS || k == queues.size() - 1) begin
        configure(commands, 0);
        clear_commands(commands);
        count = 0;
      end
    end
  endtask

  // Fill every address of the pool through the reserves, then empty it.
  // With no shared space left, a credit only comes back when its cell has
  // left the pool, so any count that admission loses shows as a missing credit.
  task automatic fill_pool(bit without_credit);
    logic [63:0] commands [CELL_BEATS];
    int saved [NUM_QUEUES];
    int open [$];
    int queues [$];
    int values [$];
    int remaining [NUM_QUEUES];
    int space = model.unpromised_space();
    int sent = 0;
    bit more = 1;
    xpb_cell packet;
    xpb_send_item item = new(ITEM_CELL);

    // Raise reserves only while no queue has failed
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (model.failed[q]) begin
        $display("fill: skipped, queue (%0d,%0d) has failed", q / 8, q % 8);
        return;
      end
    end

    // Raise the reserves until no shared space is left
    for (int q = 0; q < NUM_QUEUES; q++) begin
      saved[q] = model.reserve[q];
      if (!model.failed[q]) open.push_back(q);
    end
    $display("fill: raising the reserves of %0d queues by %0d cells at edge %0d", open.size(), space, now);
    foreach (open[k]) begin
      int raise = space / open.size() + ((k < space % open.size()) ? 1 : 0);
      if (raise > 0) begin
        queues.push_back(open[k]);
        values.push_back(model.reserve[open[k]] + raise);
      end
    end
    write_reserves(queues, values);
    wait_settled(400, "fill");
    if (model.unpromised_space() != 0) fail($sformatf("fill: unpromised space %0d after raising the reserves", model.unpromised_space()));

    // Send every credit with the outputs blocked
    set_all_arbiters(ARBITER_BLOCKED);
    foreach (open[k]) remaining[open[k]] = model.credits[open[k]];
    while (more) begin
      more = 0;
      foreach (open[k]) begin
        if (remaining[open[k]] > 0) begin
          void'(push_cell(open[k] / 8, pool_cell(open[k] / 8, open[k] % 8)));
          remaining[open[k]]--;
          sent++;
          more = 1;
        end
      end
    end
    while (!senders_idle() || model.joining.size() > 0) @(step_done);
    wait_steps(40);
    $display("fill: %0d cells sent, %0d cells in the pool at edge %0d", sent, model.cells_in_pool(), now);
    foreach (open[k]) begin
      if (model.credits[open[k]] != 0) begin
        fail($sformatf("fill: %0d credits for (%0d,%0d) while the pool is full", model.credits[open[k]], open[k] / 8, open[k] % 8));
      end
    end
    // Read the high water of the full pool, which holds every address
    clear_commands(commands);
    commands[0] = read_command(REG_POOL_HIGH_WATER);
    commands[1] = read_command(REG_RESERVE_SUM);
    packet = config_cell(commands, 0);
    item.packet = packet;
    send_list[0].push_front(item);
    while (packet.read_edge == 0) @(step_done);
    packet.low_bound[0] = CELL_BUDGET + READY_ADDRESSES;
    packet.high_bound[0] = CELL_BUDGET + READY_ADDRESSES;
    wait_delivered(packet, 300);

    // Send a cell on a queue with no credit at the tile, since no shared space is left for one
    if (without_credit) begin
      int q = open[rng.below(open.size())];
      int returned = credits_seen[q];
      item = push_cell(q / 8, pool_cell(q / 8, q % 8));
      item.without_credit = 1;
      $display("fill: %s without credit at edge %0d", item.packet.name(), now);
      while (send_list[q / 8].size() > 0 || sending[q / 8] != null) @(step_done);
      wait_steps(40);
      if (credits_seen[q] != returned) fail($sformatf("credit for (%0d,%0d) freed by a cell sent without credit", q / 8, q % 8));
    end

    // Empty the pool and restore the reserves
    set_all_arbiters(ARBITER_AUTO);
    wait_quiet(3000, "fill");
    wait_settled(400, "fill");
    queues.delete();
    values.delete();
    foreach (open[k]) begin
      if (saved[open[k]] != model.reserve[open[k]]) begin
        queues.push_back(open[k]);
        values.push_back(saved[open[k]]);
      end
    end
    write_reserves(queues, values);
  endtask

  // Drain the tile, fill the whole pool once and give back what lowered reserves still owe
  task automatic drain_and_settle(bit without_credit = 0);
    drain();
    repay();
    fill_pool(without_credit);
    repay();
    $display("drain: done at edge %0d, %0d cells delivered, %0d requests kept", now, cells_delivered, kept_requests);
  endtask

  // Read back every register that the run touched
  task automatic audit();
    logic [63:0] commands [CELL_BEATS];
    int order [$];
    $display("audit: reading registers at edge %0d", now);
    clear_commands(commands);
    for (int k = 0; k <= 8; k++) commands[k] = read_command(8'(k));
    for (int q = 0; q < NUM_QUEUES; q++) order.push_back(q);
    order.sort() with (-(model.reserve[item] * 64 + item % 7));
    for (int k = 0; k < 7; k++) commands[9 + k] = read_command(REG_RESERVE + 8'(order[k]));
    configure(commands, 0);
    order.sort() with (-(model.high_water[item] * 64 + item % 5));
    for (int k = 0; k < CELL_BEATS; k++) commands[k] = read_command(REG_HIGH_WATER + 8'(order[k]));
    configure(commands, 0);
  endtask

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("summary: test %s, %0d cycles, %0d cells delivered, %0d cut by reset, %0d errors", test_name, cycle_count,
             cells_delivered, cells_cut, model.error_count);
    $display("summary: %0d raises left to the tile inside the lag window, %0d writes left to it after an open write, %0d refused by it",
             model.window_count, model.follow_count, model.window_refused);
    if (run_complete && model.error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endfunction

  task automatic power_up();
    $display("reset: power-up");
    if (in_reset) begin
      reset_hold = 8;
      reset_request = 1;
    end else begin
      reset_tile(8);
    end
    wait_edge(CELL_BEATS + 2);
    $display("reset: released, reserve credits returned by edge %0d", now);
  endtask

  // Assert reset for a number of cycles and return once the tile is in reset
  task automatic reset_tile(int hold, bit bypass = 0);
    scan_mode = bypass;
    reset_hold = hold;
    reset_request = 1;
    do @(step_done); while (!in_reset);
  endtask

  // Leave scan_mode only once the synchronizer and hold counter would also have released the tile,
  // because dropping it earlier hands the reset back to a hold counter that may still be counting
  task automatic leave_bypass();
    wait_edge(RESET_EXIT_EDGE - BYPASS_EXIT_EDGE);
    scan_mode = 1'b0;
  endtask

  // Destination pattern of the sustained workload
  function automatic int workload_destination(int source, int index);
    int base = ((index / 4) % 2 == 1) ? 4 : 0;
    return base + 2 * (source / 2) + ((source + index) % 2);
  endfunction

  task automatic test_workload();
    int start;
    int rotations = 72;
    int throughput;
    watchdog_cycles = 2600 + FILL_CYCLES;
    power_up();
    start = next_edge_with_phase(now + 4, 0);
    for (int k = 0; k < rotations; k++) begin
      for (int i = 0; i < NUM_INPUTS; i++) begin
        void'(push_cell(i, pool_cell(i, workload_destination(i, k)), (k == 0) ? start : -NEVER));
      end
    end
    window_start = start + 4 * CELL_BEATS;
    window_end = start + (rotations - 4) * CELL_BEATS;
    $display("workload: %0d cells on every input from edge %0d, measured from %0d to %0d", rotations, start, window_start, window_end);
    wait_edge(window_end + 1);
    throughput = (offered_beats > 0) ? (100 * accepted_beats) / offered_beats : 0;
    $display("workload: %0d of %0d offered beats accepted", accepted_beats, offered_beats);
    if (accepted_beats != offered_beats) fail("inputs stalled during the sustained workload");
    drain_and_settle();
    audit();
    $display("FIGURE throughput_pct %0d", throughput);
    $display("FIGURE first_beat_cycles %0d", first_beat_worst);
  endtask

  task automatic test_hotspot();
    logic [63:0] commands [CELL_BEATS];
    xpb_cell idle_cells [$];
    watchdog_cycles = 3400 + FILL_CYCLES;
    power_up();

    // Set alpha 8 and block outputs 4 to 7
    clear_commands(commands);
    commands[0] = write_command(REG_ALPHA, 6);
    commands[1] = read_command(REG_ALPHA);
    configure(commands, 0);
    for (int j = 4; j < NUM_OUTPUTS; j++) arbiter_mode[j] = ARBITER_BLOCKED;

    // Fill the pool from every input
    for (int i = 0; i < NUM_INPUTS; i++) begin
      for (int k = 0; k < 70; k++) void'(push_cell(i, pool_cell(i, 4 + (k + i) % 4)));
    end
    wait_stalled(64, 1600);
    $display("hotspot: %0d cells held, %0d promised, unpromised space %0d at edge %0d",
             model.cells_in_pool(), model.promised_sum(), model.unpromised_space(), now);
    if (model.unpromised_space() > 8) fail($sformatf("pool not filled at alpha 8: unpromised space %0d", model.unpromised_space()));
    for (int i = 0; i < NUM_INPUTS; i++) cancel_pending(i);

    // Send on idle queues while the pool is full
    for (int k = 0; k < 2; k++) begin
      idle_cells.push_back(pool_cell(2, 1));
      void'(push_cell(2, idle_cells[$]));
      idle_cells.push_back(pool_cell(1, 2));
      void'(push_cell(1, idle_cells[$]));
    end
    if (model.credits[queue_number(2, 1)] != 2 || model.credits[queue_number(1, 2)] != 2) fail("idle queues lack their reserve credits");
    foreach (idle_cells[k]) wait_delivered(idle_cells[k], 200);
    wait_steps(40);
    if (model.credits[queue_number(2, 1)] != 2) fail("reserve credits of (2,1) not returned during the hot spot");
    clear_commands(commands);
    commands[0] = read_command(REG_POOL_HIGH_WATER);
    for (int k = 0; k < 4; k++) commands[1 + k] = read_command(REG_HIGH_WATER + 8'(queue_number(k, 4 + k)));
    configure(commands, 0);

    // Release the hot spot
    $display("hotspot: releasing outputs 4 to 7 at edge %0d", now);
    for (int j = 4; j < NUM_OUTPUTS; j++) arbiter_mode[j] = ARBITER_AUTO;
    drain_and_settle();
    audit();
  endtask

  // Send cells on a few queues and check that every credit comes back
  task automatic use_credits(int queues [$], int cells_per_queue, string what);
    for (int k = 0; k < cells_per_queue; k++) begin
      foreach (queues[n]) void'(push_cell(queues[n] / 8, pool_cell(queues[n] / 8, queues[n] % 8)));
    end
    wait_quiet(1000, what);
    wait_settled(200, what);
    foreach (queues[n]) begin
      if (model.credits[queues[n]] != model.reserve[queues[n]]) begin
        fail($sformatf("%s: sender holds %0d credits for (%0d,%0d), reserve %0d", what, model.credits[queues[n]],
                       queues[n] / 8, queues[n] % 8, model.reserve[queues[n]]));
      end
    end
  endtask

  task automatic test_reserve();
    logic [63:0] commands [CELL_BEATS];
    int low [$];
    watchdog_cycles = 4400 + FILL_CYCLES;
    power_up();

    // Refuse reserves below two and accept two
    $display("reserve: writes of 0 and 1 at edge %0d", now);
    low = '{queue_number(2, 3), queue_number(1, 6), queue_number(0, 7)};
    clear_commands(commands);
    commands[0] = write_command(REG_RESERVE + 8'(low[0]), 0);
    commands[1] = write_command(REG_RESERVE + 8'(low[0]), 1);
    commands[2] = read_command(REG_RESERVE + 8'(low[0]));
    commands[3] = write_command(REG_RESERVE + 8'(low[1]), 1);
    commands[4] = write_command(REG_RESERVE + 8'(low[2]), 2);
    commands[5] = read_command(REG_RESERVE_SUM);
    configure(commands, 0);
    use_credits(low, 4, "refused reserve");

    // Raise the reserves of the queues to outputs 0 to 3
    clear_commands(commands);
    for (int k = 0; k < CELL_BEATS; k++) commands[k] = write_command(REG_RESERVE + 8'(queue_number(k / 4, k % 4)), 8);
    configure(commands, 0);
    wait_steps(60);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (q % 8 < 4 && model.credits[q] != 8) fail($sformatf("raised reserve of (%0d,%0d) gave %0d credits", q / 8, q % 8, model.credits[q]));
    end

    // Refuse low writes on raised reserves, which would take back six or seven credits
    low = '{queue_number(2, 3), queue_number(3, 0)};
    clear_commands(commands);
    commands[0] = write_command(REG_RESERVE + 8'(low[0]), 1);
    commands[1] = write_command(REG_RESERVE + 8'(low[1]), 0);
    commands[2] = read_command(REG_RESERVE + 8'(low[0]));
    commands[3] = read_command(REG_RESERVE + 8'(low[1]));
    configure(commands, 0);
    use_credits(low, 10, "refused lowering");

    // Fill the pool through outputs 4 to 7
    for (int j = 4; j < NUM_OUTPUTS; j++) arbiter_mode[j] = ARBITER_BLOCKED;
    for (int i = 0; i < NUM_INPUTS; i++) begin
      for (int k = 0; k < 60; k++) void'(push_cell(i, pool_cell(i, 4 + (k + i) % 4)));
    end
    wait_stalled(64, 1000);
    $display("reserve: hot spot holds %0d cells, unpromised space %0d at edge %0d", model.cells_in_pool(), model.unpromised_space(), now);

    // Raise reserves during the hot spot, with refused writes
    // The short shared space covers few of the raises, so the rest are refused.
    clear_commands(commands);
    commands[0] = write_command(REG_RESERVE + 8'(queue_number(0, 0)), 16);
    commands[1] = write_command(REG_ALPHA, 0);
    commands[2] = write_command(REG_RESERVE + 8'(queue_number(1, 1)), 252);
    commands[3] = read_command(REG_RESERVE_SUM);
    for (int k = 0; k < 12; k++) commands[4 + k] = write_command(REG_RESERVE + 8'(queue_number(k / 4, 4 + k % 4)), 8);
    configure(commands, 1);
    clear_commands(commands);
    for (int k = 0; k < 4; k++) commands[k] = write_command(REG_RESERVE + 8'(queue_number(3, 4 + k)), 8);
    commands[4] = read_command(REG_RESERVE_SUM);
    commands[5] = read_command(REG_ALPHA);
    commands[6] = write_command(REG_ALPHA, 7);
    commands[7] = read_command(REG_POOL_HIGH_WATER);
    configure(commands, 1);
    $display("reserve: reserve sum %0d, unpromised space %0d after the raises", model.reserve_sum(), model.unpromised_space());
    if (model.reserve_sum() >= CELL_BUDGET || model.unpromised_space() < 0) begin
      fail($sformatf("reserve sum %0d and unpromised space %0d after raises beyond the space", model.reserve_sum(),
                     model.unpromised_space()));
    end
    wait_steps(120);

    // Release the hot spot, raise (0,0) again once cells have drained, and use its reserve
    $display("reserve: releasing outputs 4 to 7 at edge %0d", now);
    for (int j = 4; j < NUM_OUTPUTS; j++) arbiter_mode[j] = ARBITER_AUTO;
    for (int i = 0; i < NUM_INPUTS; i++) cancel_pending(i);
    for (int waited = 0; waited < 1000 && model.unpromised_space() < 32; waited++) @(step_done);
    clear_commands(commands);
    commands[0] = write_command(REG_RESERVE + 8'(queue_number(0, 0)), 16);
    commands[1] = read_command(REG_RESERVE_SUM);
    configure(commands, 1);
    if (model.reserve[queue_number(0, 0)] != 16) fail("raise of (0,0) refused after the hot spot drained");
    for (int k = 0; k < 16; k++) void'(push_cell(0, pool_cell(0, 0)));
    wait_steps(200);

    // Lower every reserve in traffic
    for (int i = 1; i < NUM_INPUTS; i++) begin
      for (int k = 0; k < 12; k++) void'(push_cell(i, pool_cell(i, (k * 3 + i) % 8)));
    end
    clear_commands(commands);
    for (int k = 0; k < CELL_BEATS; k++) commands[k] = write_command(REG_RESERVE + 8'(k), 2);
    configure(commands, 1);
    clear_commands(commands);
    for (int k = 0; k < CELL_BEATS - 1; k++) commands[k] = write_command(REG_RESERVE + 8'(16 + k), 2);
    commands[15] = write_command(REG_ALPHA, 3);
    configure(commands, 1);
    clear_commands(commands);
    commands[0] = write_command(REG_RESERVE + 8'(31), 2);
    commands[1] = read_command(REG_RESERVE_SUM);
    configure(commands, 1);
    drain_and_settle();
    audit();
  endtask

  task automatic test_config();
    logic [63:0] commands [CELL_BEATS];
    xpb_cell first;
    xpb_cell dropped;
    xpb_cell second;
    xpb_cell boundary;
    xpb_cell pool [$];
    int handle;
    watchdog_cycles = 2400 + FILL_CYCLES;
    power_up();

    // Read every register at its reset value
    clear_commands(commands);
    for (int k = 0; k <= 8; k++) commands[k] = read_command(8'(k));
    commands[9] = read_command(REG_RESERVE);
    commands[10] = read_command(REG_RESERVE + 8'd31);
    commands[11] = read_command(REG_HIGH_WATER);
    commands[12] = read_command(REG_HIGH_WATER + 8'd31);
    commands[13] = read_command(8'h09);
    commands[14] = read_command(8'h1F);
    commands[15] = read_command(8'hFF);
    configure(commands, 0);

    // Write, refuse and clear
    clear_commands(commands);
    commands[0] = write_command(REG_ALPHA, 5);
    commands[1] = write_command(REG_ALPHA, 7);
    commands[2] = read_command(REG_ALPHA);
    commands[3] = write_command(REG_ECC_INJECT, 2);
    commands[4] = write_command(REG_ECC_INJECT, 0);
    commands[5] = write_command(REG_PROTOCOL_ERRORS, 32'h1234);
    commands[6] = write_command(REG_FAILED_QUEUES, 32'hFFFF_FFFF);
    commands[7] = write_command(REG_RESERVE_SUM, 4);
    commands[8] = write_command(REG_RESERVE + 8'd5, 10);
    commands[9] = write_command(REG_RESERVE + 8'd6, 200);
    commands[10] = read_command(REG_RESERVE_SUM);
    commands[11] = write_command(8'h60, 1);
    commands[12] = {1'b0, 63'h1234_5678_9ABC_DEF0};
    commands[13] = read_command(REG_ALPHA) | {2'b0, 6'h15, 8'h00, 16'hBEEF, 32'hCAFE_F00D};
    commands[14] = write_command(REG_POOL_HIGH_WATER, 0);
    commands[15] = write_command(REG_HIGH_WATER + 8'd3, 0);
    configure(commands, 0);
    wait_steps(30);

    // Refuse a dequeue, then read and clear the counter
    arbiter_mode[6] = ARBITER_SCRIPT;
    request(6, 2);
    wait_steps(40);
    clear_commands(commands);
    commands[0] = read_command(REG_REFUSED_DEQUEUES);
    commands[1] = write_command(REG_REFUSED_DEQUEUES, 7);
    commands[2] = read_command(REG_REFUSED_DEQUEUES);
    commands[3] = write_command(REG_ECC_CORRECTED, 0);
    commands[4] = write_command(REG_ECC_UNCORRECTABLE, 0);
    commands[5] = read_command(REG_RESERVE + 8'd5);
    commands[6] = write_command(REG_RESERVE + 8'd5, 2);
    commands[7] = write_command(REG_ALPHA, 0);
    commands[8] = read_command(REG_ALPHA);
    commands[9] = write_command(REG_ALPHA, 6);
    commands[10] = write_command(REG_ALPHA, 3);
    configure(commands, 0);

    // Queue cells on (1,0) for a request that the response overtakes
    arbiter_mode[0] = ARBITER_SCRIPT;
    for (int k = 0; k < 3; k++) begin
      pool.push_back(pool_cell(1, 0));
      void'(push_cell(1, pool[$]));
    end
    wait_joined(queue_number(1, 0), 3, 200);
    clear_commands(commands);
    for (int k = 0; k < 6; k++) commands[k] = read_command(REG_HIGH_WATER + 8'(k * 5));
    first = config_cell(commands, 1);
    handle = next_edge_with_phase(now + 10 + CELL_BEATS - 1 + RESPONSE_DELAY, output_dequeue_phase(0));
    void'(push_cell(0, first, now + 10));
    request(0, 1, handle - 3);
    request(0, 1);
    request(0, 1);
    wait_delivered(first, 300);
    foreach (pool[k]) wait_delivered(pool[k], 200);
    if (pool[0].read_edge != first.read_edge + CELL_BEATS) fail("pending request was not moved behind the response");

    // Drop a second cell at the response's last beat, then accept the next
    clear_commands(commands);
    commands[0] = read_command(REG_ALPHA);
    first = config_cell(commands, 0);
    void'(push_cell(0, first));
    while (first.read_edge == 0) @(step_done);
    clear_commands(commands);
    commands[0] = write_command(REG_ALPHA, 1);
    dropped = config_cell(commands, 0);
    void'(push_cell(0, dropped, model.response_last_edge));
    commands[0] = read_command(REG_PROTOCOL_ERRORS);
    second = config_cell(commands, 0);
    void'(push_cell(0, second));
    wait_delivered(second, 300);
    if (dropped.read_edge != 0) fail("configuration cell accepted while one was outstanding");

    // Start the next cell on the edge after the last response beat
    commands[0] = read_command(REG_ALPHA);
    boundary = config_cell(commands, 0);
    void'(push_cell(0, boundary, second.read_edge + FIRST_BEAT_DELAY + CELL_BEATS));
    wait_delivered(boundary, 300);
    drain_and_settle();
    audit();
  endtask

  // Destinations that keep every output busy and avoid queues (0,0) and (3,6)
  function automatic int healthy_destination(int source, int index);
    return (2 * source + 1 + index % 2 + 4 * ((index / 2) % 2)) % NUM_OUTPUTS;
  endfunction

  task automatic test_ecc();
    logic [63:0] commands [CELL_BEATS];
    xpb_cell cells [$];
    xpb_cell packet;
    xpb_send_item item;
    xpb_request answers [$];
    int corrected = queue_number(1, 2);
    int forwarded = queue_number(0, 5);
    int failing = queue_number(3, 6);
    int blocked = queue_number(0, 0);
    int outstanding;
    int returned;
    int baseline;
    int start;
    watchdog_cycles = 5000 + FILL_CYCLES;
    power_up();
    arbiter_mode[2] = ARBITER_SCRIPT;
    arbiter_mode[5] = ARBITER_SCRIPT;
    arbiter_mode[6] = ARBITER_SCRIPT;

    // Corrupt one bit of an entry that a refill reads
    for (int k = 0; k < 2; k++) begin
      cells.push_back(pool_cell(1, 2));
      void'(push_cell(1, cells[$]));
    end
    wait_joined(corrected, 2, 200);
    clear_commands(commands);
    commands[0] = write_command(REG_ECC_INJECT, 1);
    configure(commands, 0);
    cells.push_back(pool_cell(1, 2));
    void'(push_cell(1, cells[$]));
    wait_joined(corrected, 3, 200);
    clear_commands(commands);
    commands[0] = read_command(REG_ECC_INJECT);
    commands[1] = read_command(REG_ECC_CORRECTED);
    configure(commands, 0);
    for (int k = 0; k < 3; k++) request(2, 1);
    foreach (cells[k]) wait_delivered(cells[k], 200);
    commands[0] = read_command(REG_ECC_CORRECTED);
    commands[1] = read_command(REG_ECC_UNCORRECTABLE);
    configure(commands, 0);

    // Inject into an entry that is forwarded and never read
    cells.delete();
    cells.push_back(pool_cell(0, 5));
    void'(push_cell(0, cells[$]));
    wait_joined(forwarded, 1, 200);
    clear_commands(commands);
    commands[0] = write_command(REG_ECC_INJECT, 1);
    configure(commands, 0);
    cells.push_back(pool_cell(0, 5));
    void'(push_cell(0, cells[$]));
    wait_joined(forwarded, 2, 200);
    clear_commands(commands);
    commands[0] = read_command(REG_ECC_INJECT);
    configure(commands, 0);
    request(5, 0);
    request(5, 0);
    foreach (cells[k]) wait_delivered(cells[k], 200);

    // Fail a queue with a double-bit error
    cells.delete();
    for (int k = 0; k < 2; k++) begin
      cells.push_back(pool_cell(3, 6));
      void'(push_cell(3, cells[$]));
    end
    wait_joined(failing, 2, 200);
    clear_commands(commands);
    commands[0] = write_command(REG_ECC_INJECT, 2);
    configure(commands, 0);
    cells.push_back(pool_cell(3, 6));
    void'(push_cell(3, cells[$]));
    wait_joined(failing, 3, 200);
    wait_steps(20);
    for (int k = 0; k < 3; k++) answers.push_back(request_cell(6, 3));
    wait_delivered(cells[0], 200);
    expect_verdict(answers[0], VERDICT_CELL, "ecc");
    expect_verdict(answers[1], VERDICT_NOTHING, "failed queue");
    expect_verdict(answers[2], VERDICT_NOTHING, "failed queue");
    wait_steps(20);
    if (!model.failed[failing]) fail("model did not fail queue (3,6)");
    clear_commands(commands);
    commands[0] = read_command(REG_FAILED_QUEUES);
    commands[1] = read_command(REG_ECC_UNCORRECTABLE);
    commands[2] = read_command(REG_REFUSED_DEQUEUES);
    commands[3] = read_command(REG_ECC_CORRECTED);
    commands[4] = write_command(REG_ECC_CORRECTED, 1);
    commands[5] = read_command(REG_ECC_CORRECTED);
    commands[6] = write_command(REG_FAILED_QUEUES, 0);
    commands[7] = read_command(REG_FAILED_QUEUES);
    configure(commands, 0);

    // A cell for the failed queue is dropped and keeps its credit
    void'(push_cell(3, pool_cell(3, 6)));
    answers.delete();
    answers.push_back(request_cell(6, 3));
    expect_verdict(answers[0], VERDICT_NOTHING, "failed queue");
    wait_steps(40);

    // Fail queue (0,0) while it holds three cells
    $display("ecc: failing queue (0,0) from edge %0d", now);
    arbiter_mode[0] = ARBITER_SCRIPT;
    cells.delete();
    for (int k = 0; k < 2; k++) begin
      cells.push_back(pool_cell(0, 0));
      void'(push_cell(0, cells[$]));
    end
    wait_joined(blocked, 2, 200);
    clear_commands(commands);
    commands[0] = write_command(REG_ECC_INJECT, 2);
    configure(commands, 0);
    cells.push_back(pool_cell(0, 0));
    void'(push_cell(0, cells[$]));
    wait_joined(blocked, 3, 200);
    wait_steps(20);
    answers.delete();
    for (int k = 0; k < 2; k++) answers.push_back(request_cell(0, 0));
    wait_delivered(cells[0], 200);
    expect_verdict(answers[0], VERDICT_CELL, "ecc");
    expect_verdict(answers[1], VERDICT_NOTHING, "failed queue");
    if (!model.failed[blocked]) fail("model did not fail queue (0,0)");

    // Restart the pool high water with the failed queues holding their cells
    outstanding = model.credits[blocked];
    returned = credits_seen[blocked];
    clear_commands(commands);
    commands[0] = write_command(REG_POOL_HIGH_WATER, 0);
    commands[1] = read_command(REG_FAILED_QUEUES);
    configure(commands, 0);
    baseline = model.cells_in_pool() + READY_ADDRESSES;
    $display("ecc: %0d credits outstanding for failed (0,0), pool high water restarts at %0d", outstanding, baseline);
    if (outstanding == 0) fail("no credit outstanding for (0,0) after it failed, so no cell can test the drop");

    // Spend every held credit on the failed queue
    for (int k = 0; k < outstanding; k++) void'(push_cell(0, pool_cell(0, 0)));
    while (send_list[0].size() > 0 || sending[0] != null) @(step_done);
    wait_steps(100);
    if (credits_seen[blocked] != returned) begin
      fail($sformatf("%0d credits for failed queue (0,0) returned", credits_seen[blocked] - returned));
    end

    // Bound the high water by the credits that were outstanding
    clear_commands(commands);
    commands[0] = read_command(REG_POOL_HIGH_WATER);
    commands[1] = read_command(REG_PROTOCOL_ERRORS);
    commands[2] = read_command(REG_FAILED_QUEUES);
    commands[3] = read_command(REG_REFUSED_DEQUEUES);
    packet = config_cell(commands, 0);
    item = new(ITEM_CELL);
    item.packet = packet;
    send_list[0].push_front(item);
    while (packet.read_edge == 0) @(step_done);
    packet.low_bound[0] = baseline;
    packet.high_bound[0] = baseline + outstanding;
    wait_delivered(packet, 300);
    answers.delete();
    answers.push_back(request_cell(0, 0));
    expect_verdict(answers[0], VERDICT_NOTHING, "failed queue");

    // Run the healthy queues at full rate beside the failed ones
    set_all_arbiters(ARBITER_AUTO);
    start = next_edge_with_phase(now + 4, 0);
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < NUM_INPUTS; i++) begin
        void'(push_cell(i, pool_cell(i, healthy_destination(i, k)), (k == 0) ? start : -NEVER));
      end
    end
    offered_beats = 0;
    accepted_beats = 0;
    window_start = start + 2 * CELL_BEATS;
    window_end = start + 10 * CELL_BEATS;
    $display("ecc: full rate on the healthy queues from edge %0d, measured from %0d to %0d", start, window_start, window_end);
    wait_edge(window_end + 1);
    $display("ecc: %0d of %0d offered beats accepted", accepted_beats, offered_beats);
    if (offered_beats == 0 || accepted_beats != offered_beats) fail("healthy queues lost throughput beside the failed queues");
    window_start = NEVER;
    window_end = NEVER;

    // Keep the rest of the tile running
    $display("ecc: traffic on the other queues from edge %0d", now);
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < NUM_INPUTS; i++) begin
        int destination = (k * 5 + i * 3) % 8;
        if (queue_number(i, destination) == failing || queue_number(i, destination) == blocked) destination = (destination + 1) % 8;
        void'(push_cell(i, pool_cell(i, destination)));
      end
    end
    wait_quiet(2000, "failed queues");

    // Reset, after which queue (0,0) carries cells again
    $display("ecc: reset clears the failed queues at edge %0d", now);
    reset_tile(8);
    wait_edge(CELL_BEATS + 2);
    arbiter_mode[0] = ARBITER_SCRIPT;
    cells.delete();
    answers.delete();
    for (int k = 0; k < 3; k++) begin
      cells.push_back(pool_cell(0, 0));
      void'(push_cell(0, cells[$]));
    end
    wait_joined(blocked, 3, 200);
    for (int k = 0; k < 3; k++) answers.push_back(request_cell(0, 0));
    foreach (cells[k]) wait_delivered(cells[k], 200);
    foreach (answers[k]) expect_verdict(answers[k], VERDICT_CELL, "after reset");
    clear_commands(commands);
    commands[0] = read_command(REG_FAILED_QUEUES);
    commands[1] = read_command(REG_ECC_UNCORRECTABLE);
    configure(commands, 0);
    drain_and_settle();
    audit();
  endtask

  // Arm one link error and add the cell whose enqueue writes the entry
  task automatic inject_on(int q, int kind, ref xpb_cell cells [$]);
    logic [63:0] commands [CELL_BEATS];
    clear_commands(commands);
    commands[0] = write_command(REG_ECC_INJECT, kind);
    configure(commands, 0);
    cells.push_back(pool_cell(q / 8, q % 8));
    void'(push_cell(q / 8, cells[$]));
    wait_joined(q, 3, 200);
  endtask

  // Put a single or double error on a refilled entry of every queue
  task automatic inject_every_queue(int round);
    logic [63:0] commands [CELL_BEATS];
    xpb_cell cells [$];
    int order [$];
    int doubles = 0;
    $display("links: round %0d, two cells on every queue from edge %0d", round, now);
    set_all_arbiters(ARBITER_BLOCKED);

    // Give every queue two cells
    for (int k = 0; k < 2; k++) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        cells.push_back(pool_cell(q / 8, q % 8));
        void'(push_cell(q / 8, cells[$]));
      end
    end
    for (int q = 0; q < NUM_QUEUES; q++) wait_joined(q, 2, 400);

    // Corrupt the entry of each queue's second cell, in a shuffled order
    for (int q = 0; q < NUM_QUEUES; q++) order.push_back(q);
    for (int k = NUM_QUEUES - 1; k > 0; k--) begin
      int other = rng.below(k + 1);
      int kept = order[k];
      order[k] = order[other];
      order[other] = kept;
    end
    foreach (order[k]) begin
      int kind = ((order[k] + order[k] / 8 + round) % 2 == 0) ? 2 : 1;
      if (kind == 2) doubles++;
      inject_on(order[k], kind, cells);
    end
    $display("links: %0d double and %0d single errors armed by edge %0d", doubles, NUM_QUEUES - doubles, now);

    // Dequeue everything, so each refill reads a corrupted entry
    set_all_arbiters(ARBITER_AUTO);
    wait_quiet(1500, "links");
    if (model.ecc_uncorrectable != doubles || model.ecc_corrected != NUM_QUEUES - doubles) begin
      fail($sformatf("model counted %0d corrected and %0d uncorrectable entries", model.ecc_corrected, model.ecc_uncorrectable));
    end
    clear_commands(commands);
    commands[0] = read_command(REG_ECC_CORRECTED);
    commands[1] = read_command(REG_ECC_UNCORRECTABLE);
    commands[2] = read_command(REG_FAILED_QUEUES);
    commands[3] = read_command(REG_REFUSED_DEQUEUES);
    commands[4] = read_command(REG_ECC_INJECT);
    configure(commands, 0);

    // Request from every failed queue and send a cell to each that has a credit
    set_all_arbiters(ARBITER_SCRIPT);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (model.failed[q]) begin
        request(q % 8, q / 8);
        if (model.credits[q] > 0) void'(push_cell(q / 8, pool_cell(q / 8, q % 8)));
      end
    end
    wait_steps(120);
    commands[3] = read_command(REG_REFUSED_DEQUEUES);
    commands[5] = read_command(REG_PROTOCOL_ERRORS);
    configure(commands, 0);

    // Keep the healthy queues running
    set_all_arbiters(ARBITER_AUTO);
    for (int k = 0; k < 3; k++) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (!model.failed[q]) void'(push_cell(q / 8, pool_cell(q / 8, q % 8)));
      end
    end
    wait_quiet(1500, "links traffic");
  endtask

  task automatic test_links();
    watchdog_cycles = 12000 + FILL_CYCLES;
    power_up();
    for (int round = 0; round < 2; round++) begin
      inject_every_queue(round);
      reset_tile(8);
      wait_edge(CELL_BEATS + 2);
    end
    random_traffic(300, 10, 3);
    drain_and_settle();
    audit();
  endtask

  // Abort cells at every beat on one input and restart after various delays
  function automatic void queue_aborts(int source);
    int delays [6] = '{0, 1, 3, 6, 10, 15};
    xpb_send_item item;

    // Abort after a complete cell, at each beat, then idle
    for (int beat = 1; beat < CELL_BEATS; beat++) begin
      foreach (delays[k]) begin
        void'(push_cell(source, pool_cell(source, rng.below(8))));
        item = push_cell(source, pool_cell(source, rng.below(8)));
        item.gap_at = beat;
        if (delays[k] > 0) push_idle(source, delays[k]);
      end
    end

    // Start a new cell at each beat of the present one
    for (int beat = 1; beat < CELL_BEATS; beat++) begin
      item = push_cell(source, pool_cell(source, rng.below(8)));
      item.early_sop_at = beat;
      void'(push_cell(source, pool_cell(source, rng.below(8))));
      push_idle(source, rng.below(17));
    end

    // Supersede cells of each queue again and again, at two rotation phases
    for (int destination = 0; destination < NUM_OUTPUTS; destination++) begin
      for (int pass = 0; pass < 2; pass++) begin
        int length = (destination == 7 - source) ? 11 : 6;
        for (int k = 0; k < length; k++) begin
          item = push_cell(source, pool_cell(source, destination));
          item.early_sop_at = (pass == 0) ? 1 : 1 + (destination + k) % 3;
        end
        void'(push_cell(source, pool_cell(source, destination)));
        push_idle(source, 40 + 7 * pass);
      end
    end
  endfunction

  // First edge of the next write window of one input
  // Cells first sampled from edge W - 18 to W - 3 share the slot written from edge W,
  // so every superseded cell of a chain in the window owes its leave to that one slot.
  function automatic int chain_start(int source, int from_edge);
    return next_edge_with_phase(from_edge, phase_of(input_bank0_phase(source) - WRITE_DELAY - CELL_BEATS + 1));
  endfunction

  // Send a chain of cells, each starting one beat after the last, from edge start
  // A last_gap above 0 cuts the last cell at that beat too.
  task automatic window_chain(int source, int destination, int length, int start, int last_gap = 0);
    xpb_send_item item;
    for (int k = 0; k < length; k++) begin
      item = push_cell(source, pool_cell(source, destination), (k == 0) ? start : -NEVER);
      if (k < length - 1) item.early_sop_at = 1;
      else if (last_gap > 0) item.gap_at = last_gap;
    end
    while (send_list[source].size() > 0) @(step_done);
    if (last_send_edge[source] != start + length - 1) begin
      fail($sformatf("window chain on (%0d,%0d) started its last cell at edge %0d, %0d expected", source, destination,
                     last_send_edge[source], start + length - 1));
    end
    while (sending[source] != null) @(step_done);
  endtask

  // Supersede a chain inside one write window on each queue of one input
  task automatic window_chains(int source);
    for (int destination = 0; destination < NUM_OUTPUTS; destination++) begin
      int length = model.reserve[queue_number(source, destination)];
      window_chain(source, destination, length, chain_start(source, now + 4));
    end
  endtask

  // Chains toward output 6 on inputs 1 and 0, input 0's window 4 edges after input 1's
  // Input 1 still owes leaves of its 11 superseded cells in the rotation where
  // input 0's leaves fall due. A leave that admission misses keeps its queue's
  // count high, which shows as held credits here or at the shared-space step.
  task automatic staggered_chains();
    int lengths [2] = '{3, 4};
    int gaps [2] = '{0, 8};
    foreach (lengths[k]) begin
      int start = chain_start(1, now + 4);
      string ending = "";
      if (chain_start(0, start) != start + 4) fail("staggered chains: input 0's window does not open 4 edges after input 1's");
      if (gaps[k] > 0) ending = ", the last one cut";
      $display("protocol: 12 cells on (1,6) from edge %0d, %0d on (0,6) from edge %0d%s", start, lengths[k], start + 4, ending);
      fork
        window_chain(1, 6, 12, start);
        window_chain(0, 6, lengths[k], start + 4, gaps[k]);
      join
      wait_quiet(1000, "staggered chains");
      wait_settled(200, "staggered chains");
    end
  endtask

  task automatic abort_every_input();
    int queues [$];
    int values [$];
    int raised [$];
    int raised_values [$];

    // Give every queue room for a chain, and one queue of each input a long one
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queues.push_back(q);
      values.push_back((q % 8 == 7 - q / 8) ? 12 : 7);
    end
    write_reserves(queues, values);
    wait_settled(200, "chain reserves");
    $display("protocol: aborts on every input from edge %0d", now);
    for (int i = 0; i < NUM_INPUTS; i++) queue_aborts(i);
    wait_quiet(12000, "aborts");

    // Supersede whole chains inside one write window
    wait_settled(200, "window chains");
    $display("protocol: chains inside one write window on every queue from edge %0d", now);
    fork
      window_chains(0);
      window_chains(1);
      window_chains(2);
      window_chains(3);
    join
    wait_quiet(1000, "window chains");
    wait_settled(200, "window chains");
    staggered_chains();

    // Give the shared space to one queue, so a leave that admission missed holds back its credits
    $display("protocol: raising the reserve of (0,0) by the %0d cells of shared space at edge %0d",
             model.unpromised_space(), now);
    raised.push_back(queue_number(0, 0));
    raised_values.push_back(model.reserve[queue_number(0, 0)] + model.unpromised_space());
    write_reserves(raised, raised_values);
    wait_settled(200, "shared space");
    values.delete();
    for (int q = 0; q < NUM_QUEUES; q++) values.push_back(2);
    write_reserves(queues, values);
  endtask

  task automatic test_protocol();
    logic [63:0] commands [CELL_BEATS];
    xpb_send_item item;
    xpb_cell packet;
    watchdog_cycles = 12000 + FILL_CYCLES;
    power_up();

    // Abort cells on one queue again and again, then use it
    for (int k = 0; k < 4; k++) begin
      item = push_cell(0, pool_cell(0, 1));
      item.gap_at = 6;
      push_idle(0, 2);
    end
    for (int k = 0; k < 3; k++) void'(push_cell(0, pool_cell(0, 1)));

    // Gap on the last beat and early starts
    item = push_cell(1, pool_cell(1, 2));
    item.gap_at = 15;
    item = push_cell(1, pool_cell(1, 3));
    item.early_sop_at = 9;
    void'(push_cell(1, pool_cell(1, 4)));
    item = push_cell(2, pool_cell(2, 5));
    item.early_sop_at = 15;
    void'(push_cell(2, pool_cell(2, 6)));

    // Stray beats, alone and right after a cell
    push_idle(2, 3);
    push_stray(2, 3);
    void'(push_cell(3, pool_cell(3, 0)));
    push_stray(3, 1);
    packet = pool_cell(1, 7);
    packet.cell_type[3] = 1'b1;
    void'(push_cell(1, packet));
    wait_quiet(600, "framing errors");

    // A refused reserve of 0 keeps the queue's credits
    clear_commands(commands);
    commands[0] = write_command(REG_RESERVE + 8'(queue_number(3, 5)), 0);
    configure(commands, 0);
    void'(push_cell(3, pool_cell(3, 5)));
    void'(push_cell(3, pool_cell(3, 5)));
    wait_quiet(300, "reserve zero");
    wait_steps(20);
    if (model.credits[queue_number(3, 5)] != RESERVE_DEFAULT) fail("refused reserve of 0 took credits back");
    commands[0] = write_command(REG_RESERVE + 8'(queue_number(3, 5)), 2);
    configure(commands, 0);
    wait_steps(20);
    void'(push_cell(3, pool_cell(3, 5)));

    // A second configuration cell while one is outstanding
    commands[0] = read_command(REG_PROTOCOL_ERRORS);
    packet = config_cell(commands, 1);
    void'(push_cell(0, packet));
    void'(push_cell(0, config_cell(commands, 0)));
    wait_delivered(packet, 300);

    // Abort a configuration cell, then send a good one
    item = push_cell(0, config_cell(commands, 0));
    item.gap_at = 4;
    push_idle(0, 3);
    while (send_list[0].size() > 0 || sending[0] != null) @(step_done);
    configure(commands, 0);
    drain();
    abort_every_input();
    drain_and_settle(1);
    audit();
  endtask

  // Meet a joining cell with a request on a queue of each depth
  task automatic meet_queue(int source, int destination);
    int q = queue_number(source, destination);
    for (int depth = 0; depth < 4; depth++) begin
      for (int late = 0; late < 2; late++) begin
        xpb_cell packet;
        int start;
        int join_edge_number;
        int handle;

        // Build the queue to the depth
        for (int k = 0; k < depth; k++) void'(push_cell(source, pool_cell(source, destination)));
        wait_joined(q, depth, 300);

        // Handle the request near the join edge, or in the rotation after it
        start = now + 3;
        join_edge_number = write_edge(source, start) + CELL_BEATS;
        handle = next_edge_with_phase(late ? join_edge_number + 1 : join_edge_number - 8, output_dequeue_phase(destination));
        packet = pool_cell(source, destination);
        void'(push_cell(source, packet, start));
        request(destination, source, handle - 4);
        wait_edge(handle + 1);

        // Empty the queue
        while (!packet.delivered) begin
          if (!request_pending[destination] && script[destination].size() == 0
              && model.available_at(q, now + 2 * CELL_BEATS) > 0) begin
            request(destination, source);
          end
          @(step_done);
        end
      end
    end
  endtask

  // Sweep every queue, four at a time on distinct inputs and outputs
  task automatic meet_every_queue();
    for (int step = 0; step < NUM_OUTPUTS; step++) begin
      $display("queue: meeting enqueues and dequeues, step %0d at edge %0d", step, now);
      fork
        meet_queue(0, step % 8);
        meet_queue(1, (step + 2) % 8);
        meet_queue(2, (step + 4) % 8);
        meet_queue(3, (step + 6) % 8);
      join
    end
  endtask

  // Build long queues everywhere, then release every output at once
  task automatic deep_queues(int cells_per_queue);
    $display("queue: %0d cells on every queue from edge %0d", cells_per_queue, now);
    set_all_arbiters(ARBITER_BLOCKED);
    for (int k = 0; k < cells_per_queue; k++) begin
      for (int q = 0; q < NUM_QUEUES; q++) void'(push_cell(q / 8, pool_cell(q / 8, (q + k) % 8)));
    end
    while (!senders_idle() || model.joining.size() > 0) @(step_done);
    set_all_arbiters(ARBITER_AUTO);
    wait_quiet(2000, "deep queues");
  endtask

  // Send one cell per rotation through a queue whose enqueue and dequeue share an edge
  task automatic stream_queue(int source, int destination, int count);
    int q = queue_number(source, destination);
    xpb_cell cells [$];
    xpb_request answers [$];
    int start = now + 8;
    int first_join = write_edge(source, start) + CELL_BEATS;
    int last_join = first_join + (count - 1) * CELL_BEATS;
    int waited = 0;

    if (phase_of(first_join) != output_dequeue_phase(destination)) begin
      fail($sformatf("queue (%0d,%0d) does not enqueue at its dequeue phase", source, destination));
    end
    $display("queue: %0d cells through (%0d,%0d), first join and refused dequeue at edge %0d", count, source,
             destination, first_join);
    for (int k = 0; k < count; k++) begin
      cells.push_back(pool_cell(source, destination));
      void'(push_cell(source, cells[$], (k == 0) ? start : -NEVER));
    end
    answers.push_back(request_cell(destination, source, first_join - 3));
    for (int k = 0; k <= count; k++) answers.push_back(request_cell(destination, source));

    // Hold the length at one through every shared edge
    while (answers[$].verdict == VERDICT_PENDING && waited < (count + 4) * CELL_BEATS) begin
      @(step_done);
      waited++;
      if (now > first_join && now <= last_join + CELL_BEATS && model.length[q] != 1) begin
        fail($sformatf("queue (%0d,%0d) holds %0d cells after edge %0d, one expected", source, destination,
                       model.length[q], now - 1));
      end
    end

    // Check each cell once, in order, one rotation apart, dequeued at the next cell's join edge
    expect_verdict(answers[0], VERDICT_NOTHING, "first shared edge");
    foreach (cells[k]) begin
      wait_delivered(cells[k], 100);
      expect_verdict(answers[k + 1], VERDICT_CELL, "shared edge");
      if (answers[k + 1].packet != cells[k]) begin
        fail($sformatf("request %0d on (%0d,%0d) took the wrong cell", k + 1, source, destination));
      end
      if (cells[k].read_edge != first_join + (k + 1) * CELL_BEATS + READ_LEAD) begin
        fail($sformatf("%s read from edge %0d, expected %0d", cells[k].name(), cells[k].read_edge,
                       first_join + (k + 1) * CELL_BEATS + READ_LEAD));
      end
      if (k > 0 && cells[k].first_beat_edge != cells[k - 1].first_beat_edge + CELL_BEATS) begin
        fail($sformatf("%s starts at edge %0d, one rotation after %s expected", cells[k].name(),
                       cells[k].first_beat_edge, cells[k - 1].name()));
      end
    end
    expect_verdict(answers[count + 1], VERDICT_NOTHING, "drained queue");
    if (model.length[q] != 0) fail($sformatf("queue (%0d,%0d) not drained", source, destination));
  endtask

  task automatic test_queue();
    logic [63:0] commands [CELL_BEATS];
    xpb_cell cells [$];
    xpb_request answers [$];
    int queues [$];
    int values [$];
    int start;
    int join_edge_number;
    int kept_before;
    watchdog_cycles = 15000 + FILL_CYCLES;
    power_up();
    for (int j = 0; j < NUM_OUTPUTS; j++) arbiter_mode[j] = ARBITER_SCRIPT;

    // Dequeue empty queues
    answers.push_back(request_cell(5, 2));
    answers.push_back(request_cell(7, 0));
    answers.push_back(request_cell(0, 3, now + 5));
    foreach (answers[k]) expect_verdict(answers[k], VERDICT_NOTHING, "empty queue");
    wait_steps(20);

    // Enqueue onto an empty queue at the dequeue edge
    start = now + 8;
    join_edge_number = write_edge(1, start) + CELL_BEATS;
    cells.push_back(pool_cell(1, 1));
    void'(push_cell(1, cells[$], start));
    request(1, 1, join_edge_number - 1);
    request(1, 1, join_edge_number + 1);
    wait_delivered(cells[$], 200);

    // Enqueue and dequeue on a one-cell queue at one edge
    cells.push_back(pool_cell(2, 4));
    void'(push_cell(2, cells[$]));
    wait_joined(queue_number(2, 4), 1, 200);
    start = now + 4;
    join_edge_number = write_edge(2, start) + CELL_BEATS;
    cells.push_back(pool_cell(2, 4));
    void'(push_cell(2, cells[$], start));
    request(4, 2, join_edge_number - 1);
    wait_delivered(cells[$ - 1], 200);
    if (model.length[queue_number(2, 4)] != 1) fail("queue (2,4) does not hold one cell after the shared edge");
    request(4, 2);
    wait_delivered(cells[$], 200);

    // Enqueue onto a one-cell queue, then dequeue twice
    cells.push_back(pool_cell(3, 7));
    void'(push_cell(3, cells[$]));
    wait_joined(queue_number(3, 7), 1, 200);
    cells.push_back(pool_cell(3, 7));
    void'(push_cell(3, cells[$]));
    wait_joined(queue_number(3, 7), 2, 200);
    request(7, 3);
    request(7, 3);
    wait_delivered(cells[$], 200);
    wait_quiet(200, "one-cell queues");

    // Keep one-cell queues at full rate, with the enqueue and dequeue at one edge in every rotation
    kept_before = kept_requests;
    fork
      stream_queue(1, 1, 42);
      stream_queue(2, 4, 42);
      stream_queue(3, 7, 42);
    join
    if (kept_requests != kept_before) fail("a request on a one-cell queue was kept for the next rotation");

    // Back-to-back requests on one queue under link bank 0 writes
    for (int j = 0; j < 3; j++) arbiter_mode[j] = ARBITER_AUTO;
    arbiter_skip_percent = 70;
    for (int k = 0; k < 5; k++) begin
      cells.push_back(pool_cell(0, 3));
      void'(push_cell(0, cells[$]));
    end
    for (int k = 0; k < 12; k++) begin
      void'(push_cell(0, pool_cell(0, k % 3)));
      void'(push_cell(1, pool_cell(1, (k + 1) % 3)));
    end
    wait_joined(queue_number(0, 3), 5, 400);
    for (int k = 0; k < 5; k++) request(3, 0);
    foreach (cells[k]) wait_delivered(cells[k], 400);
    drain();

    // Raise the reserves so the sweep never waits for a credit
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queues.push_back(q);
      values.push_back(5);
    end
    write_reserves(queues, values);
    wait_settled(200, "raised reserves");
    set_all_arbiters(ARBITER_SCRIPT);
    arbiter_skip_percent = 0;
    meet_every_queue();
    deep_queues(6);
    values.delete();
    for (int q = 0; q < NUM_QUEUES; q++) values.push_back(2);
    write_reserves(queues, values);
    drain_and_settle();
    clear_commands(commands);
    commands[0] = read_command(REG_HIGH_WATER + 8'(queue_number(2, 4)));
    commands[1] = read_command(REG_HIGH_WATER + 8'(queue_number(1, 1)));
    commands[2] = read_command(REG_HIGH_WATER + 8'(queue_number(3, 7)));
    commands[3] = read_command(REG_HIGH_WATER + 8'(queue_number(0, 3)));
    commands[4] = read_command(REG_REFUSED_DEQUEUES);
    configure(commands, 0);
    audit();
  endtask

  // Keep every input busy with cells to random outputs
  task automatic random_traffic(int cycles, int gap_percent, int error_percent);
    int stop = now + cycles;
    while (now < stop) begin
      for (int i = 0; i < NUM_INPUTS; i++) begin
        if (send_list[i].size() < 2) begin
          int choice = rng.below(100);
          if (choice < gap_percent) begin
            push_idle(i, 1 + rng.below(20));
          end else if (choice < gap_percent + error_percent) begin
            xpb_send_item item = push_cell(i, pool_cell(i, rng.below(8)));
            if (rng.chance(50)) item.gap_at = 1 + rng.below(15);
            else if (rng.chance(30)) push_stray(i, 1);
            else begin
              int chain = rng.chance(30) ? 1 + rng.below(5) : 0;
              item.early_sop_at = 1 + rng.below(15);
              for (int k = 0; k < chain; k++) begin
                item = push_cell(i, pool_cell(i, item.packet.destination));
                item.early_sop_at = 1 + rng.below(4);
              end
              void'(push_cell(i, pool_cell(i, rng.below(8))));
            end
          end else begin
            void'(push_cell(i, pool_cell(i, rng.below(8))));
          end
        end
      end
      @(step_done);
    end
  endtask

  // Send a configuration cell at edge 0 and requests at edge 1
  task automatic queue_first_access();
    logic [63:0] commands [CELL_BEATS];
    clear_commands(commands);
    for (int k = 0; k <= 8; k++) commands[k] = read_command(8'(k));
    commands[9] = read_command(REG_RESERVE + 8'd7);
    commands[10] = read_command(REG_HIGH_WATER + 8'd7);
    first_config = config_cell(commands, 0);
    void'(push_cell(0, first_config, 0));
    for (int j = 0; j < NUM_OUTPUTS; j++) arbiter_mode[j] = ARBITER_SCRIPT;
    first_requests.delete();
    first_requests.push_back(request_cell(7, 0, 1));
    first_requests.push_back(request_cell(3, 1, 1));

    // Send a second configuration cell once the first has run, before its response
    void'(push_cell(0, config_cell(commands, 0), 2 * CELL_BEATS));
  endtask

  task automatic check_first_access();
    wait_delivered(first_config, 400);
    foreach (first_requests[k]) begin
      expect_verdict(first_requests[k], VERDICT_NOTHING, "first access");
      if (first_requests[k].transfer_edge != 1) begin
        fail($sformatf("%s transferred at edge %0d, edge 1 expected", first_requests[k].name(), first_requests[k].transfer_edge));
      end
    end
  endtask

  // Reset with a pulse on rst_n that one rising edge samples, in traffic
  task automatic pulse_reset();
    int automatic_outputs [5] = '{0, 2, 3, 4, 5};
    xpb_request cut_request;
    xpb_request lost_request;
    xpb_request held_request;
    xpb_send_item item;
    int pulse;
    int pulse_sample;
    int entry;
    int cut_handle;
    int rise_before;

    $display("reset: pulse on rst_n around one rising edge, in traffic");
    random_traffic(120, 0, 0);
    for (int i = 1; i < NUM_INPUTS; i++) cancel_pending(i);
    arbiter_mode[1] = ARBITER_SCRIPT;
    arbiter_mode[6] = ARBITER_SCRIPT;
    arbiter_mode[7] = ARBITER_SCRIPT;

    // Keep input 0 busy and give each scripted output a cell
    for (int k = 0; k < 12; k++) void'(push_cell(0, pool_cell(0, automatic_outputs[k % 5])));
    void'(push_cell(3, pool_cell(3, 6)));
    void'(push_cell(3, pool_cell(3, 1)));
    void'(push_cell(3, pool_cell(3, 7)));
    wait_joined(queue_number(3, 6), 1, 200);
    wait_joined(queue_number(3, 1), 1, 200);
    wait_joined(queue_number(3, 7), 1, 200);

    // Place the pulse so that output 6 is handled 12 edges before the reset entry and shows seven beats,
    // output 1 is handled 5 edges before it with its first beat due in reset, and output 7 only 3 edges after it
    pulse = next_edge_with_phase(now + 48, phase_of(output_dequeue_phase(6) + 12 - RESET_ENTRY_EDGE + 1));
    entry = pulse + RESET_ENTRY_EDGE - 1;
    cut_handle = entry - 12;
    cut_request = request_cell(6, 3, cut_handle - 4);
    lost_request = request_cell(1, 3, entry - 8);
    held_request = request_cell(7, 3, entry - 6);
    $display("reset: pulse sampled at edge %0d, reset from edge %0d, output 6 cell due at edge %0d", pulse, entry,
             cut_handle + READ_LEAD + FIRST_BEAT_DELAY);

    // Start cells that the senders carry on into the reset
    void'(push_cell(1, pool_cell(1, 4), pulse - 2));
    void'(push_cell(2, pool_cell(2, 5), pulse - 9));
    sender_lag[1] = CELL_BEATS;
    sender_lag[2] = LINK_ROUND_TRIP - 1;

    // Drop rst_n a quarter cycle before the edge and raise it a quarter cycle after
    while (now < pulse) @(step_done);
    if (last_send_edge[1] != pulse - 2 || last_send_edge[2] != pulse - 9) fail("senders did not start on the planned edges");
    pulse_sample = sample;
    #(period_ns / 4.0) rst_n = 1'b0;
    #(period_ns / 2.0) rst_n = 1'b1;
    while (!in_reset) @(step_done);
    for (int i = 0; i < NUM_INPUTS; i++) cancel_pending(i);
    queue_first_access();

    // Send a new cell with a credit held from before the reset, as a sender that has not yet seen credit_reset
    while (sample < pulse_sample + 7) @(step_done);
    item = new(ITEM_CELL);
    item.packet = pool_cell(2, 5);
    item.without_credit = 1;
    send_list[2].push_front(item);
    wait_edge(CELL_BEATS + 2);
    sender_lag[1] = 0;
    sender_lag[2] = 0;

    // Check the edges at which the ports entered and left reset
    for (int i = 0; i < NUM_INPUTS; i++) begin
      if (credit_reset_rise[i] != pulse_sample + RESET_ENTRY_EDGE) begin
        fail($sformatf("credit%0d_reset rose %0d edges after the pulse, %0d expected", i,
                       credit_reset_rise[i] - 1 - pulse_sample, RESET_ENTRY_EDGE - 1));
      end
      if (credit_reset_fall[i] != pulse_sample + RESET_EXIT_EDGE + 1) begin
        fail($sformatf("credit%0d_reset fell after the %0dth rising edge after rst_n rose, the %0dth expected", i,
                       credit_reset_fall[i] - 1 - pulse_sample, RESET_EXIT_EDGE));
      end
      if (credit_reset_fall[i] - credit_reset_rise[i] < RESET_HOLD_CYCLES) begin
        fail($sformatf("credit%0d_reset high for %0d cycles", i, credit_reset_fall[i] - credit_reset_rise[i]));
      end
    end

    // Check the cell cut on output 6 and the requests that the reset answered
    expect_verdict(cut_request, VERDICT_CELL, "cut cell");
    if (cut_request.packet == null) begin
      fail("output 6 took no cell before the reset");
    end else if (!cut_request.packet.cut || cut_request.packet.delivered
                 || cut_request.packet.beats_seen != entry - cut_handle - READ_LEAD - FIRST_BEAT_DELAY + 1) begin
      fail($sformatf("%s on output 6 showed %0d beats before the reset, %0d expected and dropped", cut_request.packet.name(),
                     cut_request.packet.beats_seen, entry - cut_handle - READ_LEAD - FIRST_BEAT_DELAY + 1));
    end
    expect_verdict(lost_request, VERDICT_NOTHING, "lost in reset");
    expect_verdict(held_request, VERDICT_NOTHING, "held in reset");
    check_first_access();

    // Expect the reserves and nothing more for the cells in flight
    wait_edge(4 * CELL_BEATS);
    if (credit_total != NUM_QUEUES * RESERVE_DEFAULT) begin
      fail($sformatf("%0d credits returned after the reset, %0d expected", credit_total, NUM_QUEUES * RESERVE_DEFAULT));
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (model.credits[q] != RESERVE_DEFAULT) fail($sformatf("sender holds %0d credits for (%0d,%0d) after the reset", model.credits[q], q / 8, q % 8));
    end
    set_all_arbiters(ARBITER_AUTO);

    // Ignore a glitch that no rising edge samples
    random_traffic(60, 0, 0);
    $display("reset: glitch on rst_n between rising edges at edge %0d", now);
    rise_before = credit_reset_rise[0];
    @(step_done);
    #(period_ns / 10.0) rst_n = 1'b0;
    #(period_ns / 5.0) rst_n = 1'b1;
    random_traffic(60, 0, 0);
    if (in_reset || credit_reset_rise[0] != rise_before) fail("a glitch between rising edges reset the tile");
  endtask

  task automatic test_reset();
    watchdog_cycles = 5000 + FILL_CYCLES;
    power_up();
    arbiter_skip_percent = 20;

    for (int round = 0; round < 3; round++) begin
      logic [63:0] commands [CELL_BEATS];

      // Run traffic and stop it in the middle of cells
      random_traffic(150 + 37 * round, 0, 0);
      if (round == 0) begin
        clear_commands(commands);
        commands[0] = read_command(REG_ALPHA);
        void'(push_cell(0, config_cell(commands, 1)));
      end
      random_traffic(20, 0, 0);
      $display("reset: asserting in traffic, round %0d", round);
      for (int i = 0; i < NUM_INPUTS; i++) cancel_pending(i);
      // The last round resets with scan_mode high, so rst_n acts directly
      if (round == 2) $display("reset: scan_mode high, synchronizer bypassed");
      reset_tile(3 + 2 * round, round == 2);
      queue_first_access();
      if (round == 2) leave_bypass();
      wait_edge(CELL_BEATS + 2);
      check_first_access();
      set_all_arbiters(ARBITER_AUTO);
    end
    pulse_reset();
    random_traffic(200, 5, 0);
    drain_and_settle();
    audit();
  endtask

  // Random configuration traffic on input 0
  task automatic random_configuration();
    logic [63:0] commands [CELL_BEATS];
    clear_commands(commands);
    for (int k = 0; k < CELL_BEATS; k++) begin
      int choice = rng.below(10);
      if (choice < 3) commands[k] = read_command(8'(rng.below(9)));
      else if (choice < 5) commands[k] = read_command(REG_RESERVE + 8'(rng.below(32)));
      else if (choice < 7) commands[k] = write_command(REG_RESERVE + 8'(rng.below(32)), 1 + rng.below(8));
      else if (choice < 8) commands[k] = write_command(REG_ALPHA, rng.below(8));
      else if (choice < 9) commands[k] = write_command(REG_RESERVE + 8'(rng.below(32)), 252);
    end
    void'(push_cell(0, config_cell(commands, 1)));
  endtask

  task automatic test_random();
    watchdog_cycles = 7000 + FILL_CYCLES;
    power_up();
    arbiter_skip_percent = 10 + rng.below(30);
    blind_percent = 2;
    for (int burst = 0; burst < 12; burst++) begin
      // Block some outputs now and then, so queues grow and the pool fills
      for (int j = 0; j < NUM_OUTPUTS; j++) arbiter_mode[j] = (burst % 3 == 1 && rng.chance(60)) ? ARBITER_BLOCKED : ARBITER_AUTO;
      random_traffic(300, 5 + rng.below(20), 2 + rng.below(4));
      random_configuration();

      // Reset once in traffic, with the synchronizer bypassed on odd seeds
      if (burst == 7) begin
        $display("random: reset in traffic at edge %0d, scan_mode %0d", now, seed % 2);
        for (int i = 0; i < NUM_INPUTS; i++) cancel_pending(i);
        reset_tile(2 + rng.below(5), seed % 2 == 1);
        if (seed % 2 == 1) leave_bypass();
        wait_edge(CELL_BEATS + 2);
      end
    end
    drain_and_settle();
    audit();
  endtask

  // Send cells at full rate on every queue but the given one, and check that their credits come back
  // The senders may hold many credits, so a tile that returns none still carries cells for a while,
  // and only the credits returned in the window show it.
  task automatic full_rate(int avoid, int rotations, string what);
    int start = next_edge_with_phase(now + 4, 0);
    int returned;
    int cells;
    int waited = 0;
    bit settled = 0;
    set_all_arbiters(ARBITER_AUTO);
    for (int k = 0; k < rotations; k++) begin
      for (int i = 0; i < NUM_INPUTS; i++) begin
        int destination = (i + k) % NUM_OUTPUTS;
        if (queue_number(i, destination) == avoid) destination = (destination + 1) % NUM_OUTPUTS;
        void'(push_cell(i, pool_cell(i, destination), (k == 0) ? start : -NEVER));
      end
    end
    offered_beats = 0;
    accepted_beats = 0;
    window_start = start + 2 * CELL_BEATS;
    window_end = start + (rotations - 2) * CELL_BEATS;
    $display("%s: full rate on the other queues from edge %0d, measured from %0d to %0d", what, start, window_start, window_end);
    wait_edge(window_start);
    returned = credit_total;
    wait_edge(window_end);
    returned = credit_total - returned;
    cells = accepted_beats / CELL_BEATS;
    $display("%s: %0d of %0d offered beats accepted, %0d credits returned for %0d cells", what, accepted_beats,
             offered_beats, returned, cells);
    if (offered_beats == 0 || accepted_beats != offered_beats) fail($sformatf("%s: inputs stalled at full rate", what));
    if (returned < cells - 2 * NUM_INPUTS) fail($sformatf("%s: %0d credits returned for %0d cells", what, returned, cells));
    window_start = NEVER;
    window_end = NEVER;
    wait_quiet(3000, what);

    // Expect every credit of the other queues back
    while (!settled && waited < 400) begin
      settled = 1;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (q != avoid && !model.failed[q] && model.credits[q] != model.reserve[q]) settled = 0;
      end
      if (!settled) @(step_done);
      waited++;
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (q != avoid && !model.failed[q] && model.credits[q] != model.reserve[q]) begin
        fail($sformatf("%s: sender holds %0d credits for (%0d,%0d), reserve %0d", what, model.credits[q], q / 8, q % 8,
                       model.reserve[q]));
      end
    end
  endtask

  // Wait until the sender holds a number of credits for a queue
  task automatic wait_credits(int q, int count, int limit, string what);
    int waited = 0;
    while (model.credits[q] != count && waited < limit) begin
      @(step_done);
      waited++;
    end
    if (model.credits[q] != count) begin
      fail($sformatf("%s: sender holds %0d credits for (%0d,%0d), %0d expected", what, model.credits[q], q / 8, q % 8, count));
    end
  endtask

  // Raise the reserves of the given queues, each by its step, in the given order
  task automatic raise_reserves(int queues [$], int steps [$]);
    int values [$];
    foreach (queues[k]) values.push_back(model.reserve[queues[k]] + steps[k]);
    write_reserves(queues, values);
  endtask

  // Check the shared space and the sum of reserves that the rules give
  function automatic void expect_space(int space, int sum, string what);
    $display("%s: unpromised space %0d, reserve sum %0d at edge %0d", what, model.unpromised_space(), model.reserve_sum(), now);
    if (model.unpromised_space() != space || model.reserve_sum() != sum) begin
      fail($sformatf("%s: unpromised space %0d and reserve sum %0d, %0d and %0d expected", what, model.unpromised_space(),
                     model.reserve_sum(), space, sum));
    end
  endfunction

  // Fail queue (2,2) with two cells kept, after raising the reserves of the given queues, and use its last credit
  // Its first two cells' freed credits leave under the threshold, so A = 4 over a reserve of 2. The
  // third cell's join writes the second cell's link entry with a double error, and the refill after
  // the first cell leaves fails the queue, with its sender holding one credit.
  task automatic fail_with_drop(int queues [$], int steps [$], int space, int sum, string what);
    logic [63:0] commands [CELL_BEATS];
    int failing = queue_number(2, 2);
    int errors;
    xpb_cell cells [$];
    xpb_request answer;
    xpb_send_item item;
    arbiter_mode[2] = ARBITER_SCRIPT;

    // Two cells on (2,2) with no request
    $display("%s: two cells on (2,2) from edge %0d", what, now);
    for (int k = 0; k < 2; k++) begin
      cells.push_back(pool_cell(2, 2));
      void'(push_cell(2, cells[$]));
    end
    wait_joined(failing, 2, 200);
    wait_credits(failing, 2, 100, what);
    if (model.promised(failing) != 4) fail($sformatf("%s: A(2,2) is %0d, 4 expected", what, model.promised(failing)));

    // Raise the other reserves, as far as the shared space covers
    $display("%s: raising %0d reserves at edge %0d", what, queues.size(), now);
    raise_reserves(queues, steps);
    wait_settled(400, what);
    expect_space(space, sum, what);

    // Arm a double error on the second cell's link entry, and take the first cell
    inject_on(failing, 2, cells);
    wait_steps(20);
    answer = request_cell(2, 2);
    wait_delivered(cells[0], 200);
    expect_verdict(answer, VERDICT_CELL, what);
    wait_steps(20);
    if (!model.failed[failing]) fail($sformatf("%s: queue (2,2) did not fail", what));
    if (model.credits[failing] != 1) fail($sformatf("%s: sender holds %0d credits for (2,2), 1 expected", what, model.credits[failing]));

    // Use the last credit on the failed queue, then send one more cell without a credit
    errors = model.protocol_errors;
    $display("%s: last credit of failed (2,2) used at edge %0d", what, now);
    void'(push_cell(2, pool_cell(2, 2)));
    while (send_list[2].size() > 0 || sending[2] != null) @(step_done);
    wait_steps(20);
    item = push_cell(2, pool_cell(2, 2));
    item.without_credit = 1;
    while (send_list[2].size() > 0 || sending[2] != null) @(step_done);
    wait_steps(20);
    if (model.protocol_errors != errors + 1) fail($sformatf("%s: cell without credit for failed (2,2) not a protocol error", what));
    expect_space(space + 2, sum, what);
    clear_commands(commands);
    commands[0] = read_command(REG_PROTOCOL_ERRORS);
    commands[1] = read_command(REG_FAILED_QUEUES);
    commands[2] = read_command(REG_RESERVE_SUM);
    commands[3] = read_command(REG_REFUSED_DEQUEUES);
    configure(commands, 0);
  endtask

  // Raise the reserves to a sum of 252 before (2,2) fails, and run the other queues after its last credit is used
  task automatic test_failed_credit();
    int failing = queue_number(2, 2);
    int queues [$];
    int steps [$];
    watchdog_cycles = 6000 + FILL_CYCLES;
    power_up();

    // Raise 30 queues by 186, the whole shared space, so that the space refuses the last raise of 2
    for (int q = 0; q < NUM_QUEUES; q++) if (q != failing) queues.push_back(q);
    foreach (queues[k]) steps.push_back((k < 24) ? 6 : (k < 30) ? 7 : 2);
    fail_with_drop(queues, steps, 0, 250, "failed_credit");
    if (model.reserve[queues[30]] != RESERVE_DEFAULT) fail("failed_credit: a raise beyond the shared space was accepted");

    // Run the healthy queues at full rate, which needs their credits back
    full_rate(failing, 12, "failed_credit");
    drain_and_settle();
    audit();
  endtask

  // Raise the reserves to no shared space, so only the dropped cell frees the space for a probe credit
  task automatic test_failed_space();
    int failing = queue_number(2, 2);
    int probe_queue = queue_number(3, 0);
    int queues [$];
    int steps [$];
    int returned;
    int first;
    xpb_cell probe;
    watchdog_cycles = 6000 + FILL_CYCLES;
    power_up();

    // Raise every queue but (2,2) and (3,0) by 186 in all, the last write exactly to zero space
    for (int q = 0; q < NUM_QUEUES; q++) if (q != failing && q != probe_queue) queues.push_back(q);
    foreach (queues[k]) steps.push_back((k < 24) ? 6 : 7);
    fail_with_drop(queues, steps, 0, 250, "failed_space");

    // Send a cell on (3,0) at A = r = 2, whose freed credit needs 8 < 8 S under the threshold
    returned = credits_seen[probe_queue];
    probe = pool_cell(3, 0);
    void'(push_cell(3, probe));
    while (send_list[3].size() > 0) @(step_done);
    first = last_send_edge[3];
    $display("failed_space: probe cell on (3,0) at edge %0d, unpromised space %0d", first, model.unpromised_space());
    while (credits_seen[probe_queue] == returned && now < first + CREDIT_DEADLINE) @(step_done);
    if (credits_seen[probe_queue] == returned) begin
      fail($sformatf("failed_space: credit of the probe cell on (3,0) not returned by edge %0d", first + CREDIT_DEADLINE));
    end else begin
      $display("failed_space: probe credit seen at edge %0d", now);
    end

    // Run the healthy queues at full rate
    full_rate(failing, 8, "failed_space");
    drain_and_settle();
    audit();
  endtask

  // Raise (2,6) while (1,6)'s sender holds sixty credits over a lowered reserve
  task automatic test_raise_debt();
    logic [63:0] commands [CELL_BEATS];
    int indebted = queue_number(1, 6);
    int raised = queue_number(2, 6);
    watchdog_cycles = 6000 + FILL_CYCLES;
    power_up();

    // Give (1,6) sixty credits, then lower its reserve to 2 while its sender holds them
    clear_commands(commands);
    commands[0] = write_command(REG_RESERVE + 8'(indebted), 60);
    configure(commands, 0);
    wait_credits(indebted, 60, 200, "raise_debt");
    commands[0] = write_command(REG_RESERVE + 8'(indebted), 2);
    commands[1] = read_command(REG_RESERVE_SUM);
    configure(commands, 0);
    wait_steps(20);
    expect_space(130, 64, "raise_debt");

    // Raise (2,6) beyond the space, then to exactly the space that a charged raise before it leaves
    // A raise of (1,6) to 50 changes max(A, r) by nothing, but the checks one and two steps later
    // charge its whole 48, so 82 is left for (2,6), and 83 is refused. A lowering is not counted at
    // those checks, so 49 is refused just after (2,6) goes back to 2.
    clear_commands(commands);
    commands[0] = write_command(REG_RESERVE + 8'(raised), 135);
    commands[1] = read_command(REG_RESERVE_SUM);
    commands[2] = write_command(REG_RESERVE + 8'(indebted), 50);
    commands[3] = write_command(REG_RESERVE + 8'(raised), 84);
    commands[4] = write_command(REG_RESERVE + 8'(raised), 2);
    commands[5] = write_command(REG_RESERVE + 8'(raised), 51);
    commands[6] = write_command(REG_RESERVE + 8'(indebted), 2);
    commands[7] = read_command(REG_RESERVE_SUM);
    commands[8] = write_command(REG_RESERVE + 8'(indebted), 50);
    commands[9] = read_command(REG_RESERVE + 8'(raised));
    commands[10] = write_command(REG_RESERVE + 8'(raised), 85);
    commands[11] = write_command(REG_RESERVE + 8'(indebted), 2);
    commands[12] = write_command(REG_RESERVE + 8'(raised), 135);
    commands[13] = read_command(REG_RESERVE_SUM);
    configure(commands, 0);
    if (model.reserve[raised] != RESERVE_DEFAULT) fail("raise_debt: raise of (2,6) beyond the shared space accepted");
    expect_space(130, 64, "raise_debt");

    // Run every queue but (1,6) at full rate
    full_rate(indebted, 12, "raise_debt");
    drain_and_settle();
    audit();
  endtask

  // Raise the reserves while failing queue (1,0) holds seven cells
  task automatic test_raise_failed();
    int failing = queue_number(1, 0);
    int queues [$];
    int steps [$];
    xpb_cell cells [$];
    xpb_request answer;
    watchdog_cycles = 6000 + FILL_CYCLES;
    power_up();
    arbiter_mode[0] = ARBITER_SCRIPT;

    // Five cells on (1,0), the second one's link entry with a double error
    $display("raise_failed: five cells on (1,0) from edge %0d", now);
    for (int k = 0; k < 2; k++) begin
      cells.push_back(pool_cell(1, 0));
      void'(push_cell(1, cells[$]));
    end
    wait_joined(failing, 2, 200);
    inject_on(failing, 2, cells);
    for (int k = 0; k < 2; k++) begin
      cells.push_back(pool_cell(1, 0));
      void'(push_cell(1, cells[$]));
    end
    wait_joined(failing, 5, 300);
    wait_credits(failing, 2, 100, "raise_failed");
    if (model.promised(failing) != 7) fail($sformatf("raise_failed: A(1,0) is %0d, 7 expected", model.promised(failing)));

    // Raise the other reserves by 185, of which the space covers 183
    for (int q = 0; q < NUM_QUEUES; q++) if (q != failing) queues.push_back(q);
    foreach (queues[k]) steps.push_back((k < 27) ? 6 : (k < 30) ? 7 : 2);
    raise_reserves(queues, steps);
    wait_settled(400, "raise_failed");
    expect_space(0, 247, "raise_failed");
    if (model.reserve[queues[30]] != RESERVE_DEFAULT) fail("raise_failed: a raise beyond the shared space was accepted");

    // Take the first cell, whose refill fails the queue with four cells kept
    answer = request_cell(0, 1);
    wait_delivered(cells[0], 200);
    expect_verdict(answer, VERDICT_CELL, "raise_failed");
    wait_steps(20);
    if (!model.failed[failing]) fail("raise_failed: queue (1,0) did not fail");
    expect_space(1, 247, "raise_failed");

    // Run every other queue at full rate
    full_rate(failing, 12, "raise_failed");
    drain_and_settle();
    audit();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "hotspot": test_hotspot();
      "reserve": test_reserve();
      "config": test_config();
      "ecc": test_ecc();
      "protocol": test_protocol();
      "links": test_links();
      "queue": test_queue();
      "reset": test_reset();
      "random": test_random();
      "failed_credit": test_failed_credit();
      "failed_space": test_failed_space();
      "raise_debt": test_raise_debt();
      "raise_failed": test_raise_failed();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Put the arbiters and senders back as a run starts them
  function automatic void restore_bench();
    set_all_arbiters(ARBITER_AUTO);
    for (int j = 0; j < NUM_OUTPUTS; j++) script[j].delete();
    for (int i = 0; i < NUM_INPUTS; i++) begin
      cancel_pending(i);
      sender_lag[i] = 0;
    end
    arbiter_skip_percent = 0;
    blind_percent = 0;
    window_start = NEVER;
    window_end = NEVER;
    scan_mode = 1'b0;
  endfunction

  // Run the selected tests
  initial begin
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    rng = new(seed);
    clear_bench_state();
    for (int i = 0; i < NUM_INPUTS; i++) begin
      in_type[i] = '0;
      in_data[i] = '0;
      sending[i] = null;
      send_beat[i] = 0;
      last_send_edge[i] = 0;
      sender_lag[i] = 0;
      reset_seen[i] = 0;
      credit_reset_rise[i] = -1;
      credit_reset_fall[i] = -1;
    end
    for (int j = 0; j < NUM_OUTPUTS; j++) begin
      deq_queue[j] = '0;
      arbiter_mode[j] = ARBITER_AUTO;
      arbiter_last[j] = j % NUM_INPUTS;
      request_keeps[j] = 0;
      // Clear request_record here too, because Verilator otherwise localizes it to the negedge process and loses it
      request_record[j] = null;
    end
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // Run each test of a comma-separated list, each from its own reset
    names.push_back("");
    foreach (test_name[k]) begin
      if (test_name[k] == ",") names.push_back("");
      else names[$] = {names[$], string'(test_name[k])};
    end
    foreach (names[n]) begin
      if (n > 0) begin
        $display("test %s done at edge %0d with %0d errors, next %s", names[n - 1], now, model.error_count, names[n]);
        restore_bench();
      end
      test_start_cycle = cycle_count;
      run_test(names[n]);
    end
    run_complete = 1;
    finish_run();
  end

endmodule
