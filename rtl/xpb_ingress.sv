// Input link

module xpb_ingress
  import xpb_pkg::*;
#(
  parameter int INPUT = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [PHASE_WIDTH-1:0]        phase,

  // Link pins
  input  logic                          link_valid,
  input  logic                          link_sop,
  input  logic [TYPE_WIDTH-1:0]         link_type,
  input  logic [DATA_WIDTH-1:0]         link_data,

  // Admission
  input  logic [NUM_QUEUES-1:0]         credit_available,
  output logic                          arrive_valid,
  output logic                          drop_valid,
  output logic [2:0]                    arrive_output,
  output logic                          leave_valid,
  output logic [QUEUE_WIDTH-1:0]        leave_queue,
  output logic                          leave_double,
  output logic                          protocol_error,

  // Pointer manager
  input  logic [NUM_QUEUES-1:0]         queue_failed,
  input  logic [ADDRESS_WIDTH-1:0]      ready_address,
  output logic                          ready_taken,
  output logic                          enqueue_valid,
  output logic                          enqueue_discard,
  output logic [QUEUE_WIDTH-1:0]        enqueue_queue,
  output logic [ADDRESS_WIDTH-1:0]      enqueue_address,
  output logic [TYPE_WIDTH-1:0]         enqueue_type,

  // Write slot, one register stage for each half of the strip
  output logic                          west_write_valid,
  output logic [ADDRESS_WIDTH-1:0]      west_write_address,
  output logic [DATA_WIDTH-1:0]         west_write_data,
  output logic                          east_write_valid,
  output logic [ADDRESS_WIDTH-1:0]      east_write_address,
  output logic [DATA_WIDTH-1:0]         east_write_data,

  // Configuration requests, input 0 only
  input  logic                          response_done,
  output logic                          request_valid,
  output logic                          request_sop,
  output logic                          request_last,
  output logic                          request_abort,
  output logic [TYPE_WIDTH-1:0]         request_type,
  output logic [DATA_WIDTH-1:0]         request_data
);

  localparam logic [PHASE_WIDTH-1:0] START_PHASE = PHASE_WIDTH'(0) - input_offset(INPUT);
  localparam logic [1:0] INPUT_NUMBER = 2'(INPUT);
  localparam bit TAKES_CONFIG = INPUT == 0;
  localparam int HALF_BANKS = NUM_BANKS / 2;
  localparam int OWED_WIDTH = 8;
  localparam int SLOT_OWED_WIDTH = 4;
  localparam int BACKLOG_WIDTH = 4;
  localparam logic [BACKLOG_WIDTH:0] BACKLOG_LIMIT = 1 << BACKLOG_WIDTH;

  typedef enum logic [1:0] {
    KIND_DROP,
    KIND_POOL,
    KIND_CONFIG
  } cell_kind_t;

  // Pin registers
  logic                      pin_valid;
  logic                      pin_sop;
  logic [TYPE_WIDTH-1:0]     pin_type;
  logic [DATA_WIDTH-1:0]     pin_data;
  logic                      pin_valid_copy;
  logic                      pin_sop_copy;
  logic [2:0]                pin_type_copy;

  // Framing
  logic                      in_cell;
  logic [3:0]                beat_index;
  cell_kind_t                cell_kind;
  logic                      start;
  logic                      beat;
  logic                      stray;
  logic                      gap;
  logic                      early;
  logic                      cut;
  logic                      last;
  logic [3:0]                arrival_index;
  logic [QUEUE_WIDTH-1:0]    arrival_queue;
  logic                      config_cell;
  logic                      config_open;
  logic                      config_free;
  logic                      accept_config;
  logic                      refuse_config;
  logic                      no_credit;
  logic                      accept_pool;
  logic                      drop_failed;
  logic                      record_accept;
  cell_kind_t                next_kind;
  logic                      pool_cut;
  logic                      pool_done;
  logic                      config_cut;

  // Cell waiting for its slot
  logic                      pending_valid;
  logic [ADDRESS_WIDTH-1:0]  pending_address;
  logic [2:0]                pending_output;
  logic [TYPE_WIDTH-1:0]     pending_type;
  logic                      pending_complete;
  logic                      pending_aborted;
  logic                      pending_complete_now;
  logic                      pending_aborted_now;

  // Cell in the write slot
  logic                      slot_valid;
  logic [ADDRESS_WIDTH-1:0]  slot_address;
  logic [2:0]                slot_output;
  logic [TYPE_WIDTH-1:0]     slot_type;
  logic                      slot_complete;
  logic                      slot_aborted;
  logic                      slot_handed;
  logic                      slot_complete_now;
  logic                      slot_aborted_now;
  logic                      slot_handed_now;

  // Address choice for a new pool cell
  logic                      slot_start;
  logic                      reuse_pending;
  logic                      reuse_incoming;
  logic                      reuse_slot;
  logic                      take_ready;
  logic [ADDRESS_WIDTH-1:0]  arrival_address;

  // Alignment buffer
  logic [NUM_BANKS-1:0]                   entry_enable;
  logic [NUM_BANKS-1:0]                   entry_clk;
  logic [NUM_BANKS-1:0][DATA_WIDTH-1:0]   entry_data;
  logic [NUM_BANKS-1:0]                   send_select;
  logic [PHASE_WIDTH-1:0]                 next_send_index;
  logic [DATA_WIDTH-1:0]                  send_data;
  logic                                   send_west;
  logic                                   send_live;
  logic [ADDRESS_WIDTH-1:0]               send_address;
  logic                                   west_clk;
  logic                                   east_clk;

  // Leaves owed by cells that gave their address to a successor
  logic [NUM_OUTPUTS-1:0][SLOT_OWED_WIDTH-1:0] pending_owed;
  logic [NUM_OUTPUTS-1:0][SLOT_OWED_WIDTH-1:0] slot_owed;
  logic [NUM_OUTPUTS-1:0][OWED_WIDTH-1:0] owed;
  logic [NUM_OUTPUTS-1:0][OWED_WIDTH-1:0] owed_next;
  logic                                   owe;
  logic                                   owed_load;
  logic [NUM_OUTPUTS-1:0]                 owed_many;
  logic [NUM_OUTPUTS-1:0]                 owed_many_next;
  logic                                   own_leave;
  logic                                   drain_slot;
  logic                                   drain;
  logic                                   drain_any;
  logic                                   drain_double;
  logic [2:0]                             drain_output;

  // Protocol errors
  logic [1:0]                             error_count;
  logic [BACKLOG_WIDTH-1:0]               error_backlog;
  logic [BACKLOG_WIDTH:0]                 error_total;

  // Register the link pins
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= link_valid;
    end
    pin_sop <= link_sop;
    pin_type <= link_type;
    pin_data <= link_data;
  end

  // Copy the pin registers that the pending record reads
  // The copies stand beside the pending and enqueue registers, so the arrival queue's credit
  // and failed selects do not cross the strip. pin_type_copy holds the output bits of pin_type.
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid_copy <= 1'b0;
    end else begin
      pin_valid_copy <= link_valid;
    end
    pin_sop_copy <= link_sop;
    pin_type_copy <= link_type[2:0];
  end

  // Classify the beat
  assign start = pin_valid && pin_sop;
  assign beat = pin_valid && !pin_sop && in_cell;
  assign stray = pin_valid && !pin_sop && !in_cell;
  assign gap = !pin_valid && in_cell;
  assign early = start && in_cell;
  assign cut = gap || early;
  assign last = beat && beat_index == 4'd15;
  assign arrival_index = start ? 4'd0 : beat_index;
  assign arrival_queue = {INPUT_NUMBER, pin_type[2:0]};

  // Check a new cell against the open configuration cell, credit and failed queues
  assign config_cell = TAKES_CONFIG && pin_type[3];
  assign config_cut = in_cell && cell_kind == KIND_CONFIG && cut;
  assign config_free = !config_open || config_cut;
  assign accept_config = start && config_cell && config_free;
  assign refuse_config = start && config_cell && !config_free;
  assign no_credit = start && !config_cell && !credit_available[arrival_queue];
  assign accept_pool = start && !config_cell && credit_available[arrival_queue] && !queue_failed[arrival_queue];

  // A cell for a failed queue that holds a credit uses it and is dropped
  assign drop_failed = start && !config_cell && credit_available[arrival_queue] && queue_failed[arrival_queue];

  // Accept the same cell again from the copies, for the pending record
  assign record_accept = pin_valid_copy && pin_sop_copy && !config_cell && credit_available[{INPUT_NUMBER, pin_type_copy}] && !queue_failed[{INPUT_NUMBER, pin_type_copy}];

  always_comb begin
    if (accept_pool) begin
      next_kind = KIND_POOL;
    end else if (accept_config) begin
      next_kind = KIND_CONFIG;
    end else begin
      next_kind = KIND_DROP;
    end
  end

  // Track the cell on the link
  always_ff @(posedge clk) begin
    if (reset) begin
      in_cell <= 1'b0;
      beat_index <= '0;
      cell_kind <= KIND_DROP;
    end else if (start) begin
      in_cell <= 1'b1;
      beat_index <= 4'd1;
      cell_kind <= next_kind;
    end else if (beat) begin
      in_cell <= !last;
      beat_index <= beat_index + 4'd1;
    end else if (gap) begin
      in_cell <= 1'b0;
    end
  end

  // Apply completion and abort to the record that holds the pool cell
  assign pool_cut = in_cell && cell_kind == KIND_POOL && cut;
  assign pool_done = in_cell && cell_kind == KIND_POOL && last;
  assign pending_aborted_now = pending_aborted || (pool_cut && pending_valid);
  assign pending_complete_now = pending_complete || (pool_done && pending_valid);
  assign slot_aborted_now = slot_aborted || (pool_cut && !pending_valid);
  assign slot_complete_now = slot_complete || (pool_done && !pending_valid);

  // Choose the address of a new pool cell
  // An aborted cell whose address is still held passes it on, because the
  // allocator can take up to 15 cycles to refill the ready address.
  assign slot_start = phase == START_PHASE - PHASE_WIDTH'(1);
  assign reuse_pending = record_accept && pending_valid && !slot_start;
  assign reuse_incoming = record_accept && pending_valid && slot_start && pending_aborted_now;
  assign reuse_slot = record_accept && !reuse_pending && !reuse_incoming && slot_valid && slot_aborted_now && !slot_handed;
  assign take_ready = record_accept && !reuse_pending && !reuse_incoming && !reuse_slot;
  assign slot_handed_now = slot_handed || reuse_slot;

  always_comb begin
    if (reuse_pending || reuse_incoming) begin
      arrival_address = pending_address;
    end else if (reuse_slot) begin
      arrival_address = slot_address;
    end else begin
      arrival_address = ready_address;
    end
  end

  // Report the arrival to admission and the pointer manager
  // A cell dropped for a failed queue is reported to admission only, which takes its credit back
  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_valid <= 1'b0;
      drop_valid <= 1'b0;
      arrive_output <= '0;
      ready_taken <= 1'b0;
    end else begin
      arrive_valid <= accept_pool;
      drop_valid <= drop_failed;
      arrive_output <= pin_type[2:0];
      ready_taken <= take_ready;
    end
  end

  // Move records along at the slot start
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_complete <= 1'b0;
      pending_aborted <= 1'b0;
      slot_valid <= 1'b0;
      slot_complete <= 1'b0;
      slot_aborted <= 1'b0;
      slot_handed <= 1'b0;
    end else begin
      if (slot_start) begin
        slot_valid <= pending_valid;
        slot_complete <= pending_complete_now;
        slot_aborted <= pending_aborted_now;
        slot_handed <= reuse_incoming;
      end else begin
        slot_complete <= slot_complete_now;
        slot_aborted <= slot_aborted_now;
        slot_handed <= slot_handed_now;
      end
      if (accept_pool) begin
        pending_valid <= 1'b1;
        pending_complete <= 1'b0;
        pending_aborted <= 1'b0;
      end else if (slot_start) begin
        pending_valid <= 1'b0;
        pending_complete <= 1'b0;
        pending_aborted <= 1'b0;
      end else begin
        pending_complete <= pending_complete_now;
        pending_aborted <= pending_aborted_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_address <= pending_address;
      slot_output <= pending_output;
      slot_type <= pending_type;
    end
    if (record_accept) begin
      pending_address <= arrival_address;
      pending_output <= pin_type[2:0];
      pending_type <= pin_type;
    end
  end

  // Enqueue or discard the slot's cell at the edge after its last write
  always_ff @(posedge clk) begin
    if (reset) begin
      enqueue_valid <= 1'b0;
      enqueue_discard <= 1'b0;
      enqueue_queue <= '0;
      enqueue_address <= '0;
      enqueue_type <= '0;
    end else if (slot_start && slot_valid && (slot_complete_now || !slot_handed_now)) begin
      enqueue_valid <= 1'b1;
      enqueue_discard <= !slot_complete_now;
      enqueue_queue <= {INPUT_NUMBER, slot_output};
      enqueue_address <= slot_address;
      enqueue_type <= slot_type;
    end else begin
      enqueue_valid <= 1'b0;
      enqueue_discard <= 1'b0;
      enqueue_queue <= '0;
      enqueue_address <= '0;
      enqueue_type <= '0;
    end
  end

  // Count leaves owed by superseded cells
  // A superseded cell shares its slot with the cell that took its address, so
  // its leave is held back until that slot's enqueue edge and never goes early.
  assign owe = reuse_pending;

  always_comb begin
    drain_any = 1'b0;
    drain_output = '0;
    drain_double = 1'b0;
    for (int output_index = NUM_OUTPUTS - 1; output_index >= 0; output_index--) begin
      if (owed[output_index] != '0) begin
        drain_any = 1'b1;
        drain_output = 3'(output_index);
        drain_double = owed_many[output_index];
      end
    end
  end

  // Load the slot's owed leaves the edge before its enqueue cycle
  // They can then leave from the enqueue edge on, two at a time, so a chain
  // of up to eight superseded cells (six when the slot's own cell is also
  // aborted) stops counting within 4 cycles of W + 16.
  assign owed_load = phase == START_PHASE - PHASE_WIDTH'(2);

  // Drain owed leaves in this input's four cycles, after the slot's own abort
  assign drain_slot = phase == START_PHASE - PHASE_WIDTH'(1) || phase == START_PHASE || phase == START_PHASE + PHASE_WIDTH'(1) || phase == START_PHASE + PHASE_WIDTH'(2);
  assign own_leave = slot_start && slot_valid && slot_aborted_now;
  assign drain = drain_slot && drain_any && !own_leave;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_owed <= '0;
      slot_owed <= '0;
    end else if (slot_start) begin
      slot_owed <= pending_owed;
      pending_owed <= '0;
    end else begin
      for (int output_index = 0; output_index < NUM_OUTPUTS; output_index++) begin
        pending_owed[output_index] <= pending_owed[output_index] + SLOT_OWED_WIDTH'(owe && pending_output == 3'(output_index));
      end
    end
  end

  // Update the owed counts and the flag beside each
  // Both drained values are formed from the old count beside the drain
  // choice, which then only selects one. The load phase is never a drain
  // phase, so a load and a drain never meet.
  always_comb begin
    for (int output_index = 0; output_index < NUM_OUTPUTS; output_index++) begin
      if (owed_load) begin
        owed_next[output_index] = owed[output_index] + OWED_WIDTH'(slot_owed[output_index]);
        owed_many_next[output_index] = owed_next[output_index] > OWED_WIDTH'(1);
      end else if (drain && drain_output == 3'(output_index)) begin
        owed_next[output_index] = owed[output_index] - (drain_double ? OWED_WIDTH'(2) : OWED_WIDTH'(1));
        owed_many_next[output_index] = owed[output_index] > (drain_double ? OWED_WIDTH'(3) : OWED_WIDTH'(2));
      end else begin
        owed_next[output_index] = owed[output_index];
        owed_many_next[output_index] = owed_many[output_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
      owed_many <= '0;
    end else begin
      owed <= owed_next;
      owed_many <= owed_many_next;
    end
  end

  // Send leaves to admission in this input's four cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      leave_valid <= 1'b0;
      leave_queue <= '0;
      leave_double <= 1'b0;
    end else if (own_leave) begin
      leave_valid <= 1'b1;
      leave_queue <= {INPUT_NUMBER, slot_output};
      leave_double <= 1'b0;
    end else if (drain) begin
      leave_valid <= 1'b1;
      leave_queue <= {INPUT_NUMBER, drain_output};
      leave_double <= drain_double;
    end else begin
      leave_valid <= 1'b0;
      leave_queue <= '0;
      leave_double <= 1'b0;
    end
  end

  // Write each pool beat into the alignment buffer entry of its bank
  for (genvar entry = 0; entry < NUM_BANKS; entry++) begin : buffer

    assign entry_enable[entry] = (accept_pool || (beat && cell_kind == KIND_POOL)) && arrival_index == 4'(entry);

    xpb_clock_gate entry_gate (
      .clk      (clk),
      .enable   (entry_enable[entry]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [DATA_WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= pin_data;
    end

    assign entry_data[entry] = word;

  end

  // Point at the entry that the slot sends at the next edge
  assign next_send_index = phase + PHASE_WIDTH'(2) - START_PHASE;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < NUM_BANKS; entry++) begin
      send_select[entry] <= next_send_index == 4'(entry);
    end
  end

  always_comb begin
    send_data = '0;
    for (int entry = 0; entry < NUM_BANKS; entry++) begin
      send_data |= {DATA_WIDTH{send_select[entry]}} & entry_data[entry];
    end
  end

  // Take the slot's record, or the incoming one on the first beat
  assign send_west = send_select[HALF_BANKS-1:0] != '0;
  assign send_live = slot_start ? pending_valid && !pending_aborted_now : slot_valid && !slot_aborted_now;
  assign send_address = slot_start ? pending_address : slot_address;

  // Load the write stages of both halves
  always_ff @(posedge clk) begin
    if (reset) begin
      west_write_valid <= 1'b0;
      east_write_valid <= 1'b0;
    end else begin
      west_write_valid <= send_live && send_west;
      east_write_valid <= send_live && !send_west;
    end
  end

  xpb_clock_gate west_gate (
    .clk      (clk),
    .enable   (send_live && send_west),
    .scan_en  (scan_en),
    .gated_clk(west_clk)
  );

  xpb_clock_gate east_gate (
    .clk      (clk),
    .enable   (send_live && !send_west),
    .scan_en  (scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_write_address <= send_address;
    west_write_data <= send_data;
  end

  always_ff @(posedge east_clk) begin
    east_write_address <= send_address;
    east_write_data <= send_data;
  end

  // Track the configuration cell until its response has gone
  always_ff @(posedge clk) begin
    if (reset) begin
      config_open <= 1'b0;
    end else if (accept_config) begin
      config_open <= 1'b1;
    end else if (config_cut || response_done) begin
      config_open <= 1'b0;
    end
  end

  // Pass configuration beats to the configuration unit
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_sop <= 1'b0;
      request_last <= 1'b0;
      request_abort <= 1'b0;
    end else begin
      request_valid <= accept_config || (beat && cell_kind == KIND_CONFIG);
      request_sop <= accept_config;
      request_last <= last && cell_kind == KIND_CONFIG;
      request_abort <= config_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_config) begin
      request_type <= pin_type;
    end
    if (accept_config || (beat && cell_kind == KIND_CONFIG)) begin
      request_data <= pin_data;
    end
  end

  // Count protocol errors, one pulse per cycle
  // An early start of cell can carry a second error for the new cell, so the
  // extra pulses wait in a small saturating backlog.
  assign error_count = 2'(stray || cut) + 2'(no_credit) + 2'(refuse_config);
  assign error_total = (BACKLOG_WIDTH+1)'(error_backlog) + (BACKLOG_WIDTH+1)'(error_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      protocol_error <= 1'b0;
      error_backlog <= '0;
    end else begin
      protocol_error <= error_total != '0;
      if (error_total == '0) begin
        error_backlog <= '0;
      end else if (error_total > BACKLOG_LIMIT) begin
        error_backlog <= '1;
      end else begin
        error_backlog <= BACKLOG_WIDTH'(error_total - 1'b1);
      end
    end
  end

endmodule
