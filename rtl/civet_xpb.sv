// Civet-XPB crosspoint buffer tile

module civet_xpb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        in0_valid,
  input  logic        in0_sop,
  input  logic [18:0] in0_type,
  input  logic [63:0] in0_data,
  input  logic        in1_valid,
  input  logic        in1_sop,
  input  logic [18:0] in1_type,
  input  logic [63:0] in1_data,
  input  logic        in2_valid,
  input  logic        in2_sop,
  input  logic [18:0] in2_type,
  input  logic [63:0] in2_data,
  input  logic        in3_valid,
  input  logic        in3_sop,
  input  logic [18:0] in3_type,
  input  logic [63:0] in3_data,

  output logic        credit0_valid,
  output logic [2:0]  credit0_queue,
  output logic        credit0_reset,
  output logic        credit1_valid,
  output logic [2:0]  credit1_queue,
  output logic        credit1_reset,
  output logic        credit2_valid,
  output logic [2:0]  credit2_queue,
  output logic        credit2_reset,
  output logic        credit3_valid,
  output logic [2:0]  credit3_queue,
  output logic        credit3_reset,

  output logic        out0_valid,
  output logic        out0_sop,
  output logic [18:0] out0_type,
  output logic [63:0] out0_data,
  output logic        out1_valid,
  output logic        out1_sop,
  output logic [18:0] out1_type,
  output logic [63:0] out1_data,
  output logic        out2_valid,
  output logic        out2_sop,
  output logic [18:0] out2_type,
  output logic [63:0] out2_data,
  output logic        out3_valid,
  output logic        out3_sop,
  output logic [18:0] out3_type,
  output logic [63:0] out3_data,
  output logic        out4_valid,
  output logic        out4_sop,
  output logic [18:0] out4_type,
  output logic [63:0] out4_data,
  output logic        out5_valid,
  output logic        out5_sop,
  output logic [18:0] out5_type,
  output logic [63:0] out5_data,
  output logic        out6_valid,
  output logic        out6_sop,
  output logic [18:0] out6_type,
  output logic [63:0] out6_data,
  output logic        out7_valid,
  output logic        out7_sop,
  output logic [18:0] out7_type,
  output logic [63:0] out7_data,

  input  logic        deq0_valid,
  input  logic [1:0]  deq0_queue,
  output logic        deq0_ready,
  input  logic        deq1_valid,
  input  logic [1:0]  deq1_queue,
  output logic        deq1_ready,
  input  logic        deq2_valid,
  input  logic [1:0]  deq2_queue,
  output logic        deq2_ready,
  input  logic        deq3_valid,
  input  logic [1:0]  deq3_queue,
  output logic        deq3_ready,
  input  logic        deq4_valid,
  input  logic [1:0]  deq4_queue,
  output logic        deq4_ready,
  input  logic        deq5_valid,
  input  logic [1:0]  deq5_queue,
  output logic        deq5_ready,
  input  logic        deq6_valid,
  input  logic [1:0]  deq6_queue,
  output logic        deq6_ready,
  input  logic        deq7_valid,
  input  logic [1:0]  deq7_queue,
  output logic        deq7_ready,

  output logic [3:0]  nonempty0,
  output logic [3:0]  nonempty1,
  output logic [3:0]  nonempty2,
  output logic [3:0]  nonempty3,
  output logic [3:0]  nonempty4,
  output logic [3:0]  nonempty5,
  output logic [3:0]  nonempty6,
  output logic [3:0]  nonempty7
);

  import xpb_pkg::*;

  localparam int HALF_BANKS = NUM_BANKS / 2;

  logic reset;
  logic reset_root;

  // Link pins as arrays
  logic [NUM_INPUTS-1:0]                     link_valid;
  logic [NUM_INPUTS-1:0]                     link_sop;
  logic [NUM_INPUTS-1:0][TYPE_WIDTH-1:0]     link_type;
  logic [NUM_INPUTS-1:0][DATA_WIDTH-1:0]     link_data;
  logic [NUM_OUTPUTS-1:0]                    deq_valid;
  logic [NUM_OUTPUTS-1:0][1:0]               deq_queue;
  logic [NUM_OUTPUTS-1:0]                    deq_ready;
  logic [NUM_OUTPUTS-1:0]                    out_valid;
  logic [NUM_OUTPUTS-1:0]                    out_sop;
  logic [NUM_OUTPUTS-1:0][TYPE_WIDTH-1:0]    out_type;
  logic [NUM_OUTPUTS-1:0][DATA_WIDTH-1:0]    out_data;
  logic [NUM_OUTPUTS-1:0][NUM_INPUTS-1:0]    nonempty;

  // Ingress
  logic [NUM_INPUTS-1:0]                     arrive_valid;
  logic [NUM_INPUTS-1:0]                     drop_valid;
  logic [NUM_INPUTS-1:0][2:0]                arrive_output;
  logic [NUM_INPUTS-1:0]                     discard_leave_valid;
  logic [NUM_INPUTS-1:0][QUEUE_WIDTH-1:0]    discard_leave_queue;
  logic [NUM_INPUTS-1:0]                     discard_leave_double;
  logic [NUM_INPUTS-1:0]                     protocol_error;
  logic [NUM_INPUTS-1:0]                     ready_taken;
  logic [NUM_INPUTS-1:0]                     input_enqueue_valid;
  logic [NUM_INPUTS-1:0]                     input_enqueue_discard;
  logic [NUM_INPUTS-1:0][QUEUE_WIDTH-1:0]    input_enqueue_queue;
  logic [NUM_INPUTS-1:0][ADDRESS_WIDTH-1:0]  input_enqueue_address;
  logic [NUM_INPUTS-1:0][TYPE_WIDTH-1:0]     input_enqueue_type;
  logic [NUM_INPUTS-1:0]                     west_write_valid;
  logic [NUM_INPUTS-1:0][ADDRESS_WIDTH-1:0]  west_write_address;
  logic [NUM_INPUTS-1:0][DATA_WIDTH-1:0]     west_write_data;
  logic [NUM_INPUTS-1:0]                     east_write_valid;
  logic [NUM_INPUTS-1:0][ADDRESS_WIDTH-1:0]  east_write_address;
  logic [NUM_INPUTS-1:0][DATA_WIDTH-1:0]     east_write_data;
  logic [NUM_INPUTS-1:0]                     input_request_valid;
  logic [NUM_INPUTS-1:0]                     input_request_sop;
  logic [NUM_INPUTS-1:0]                     input_request_last;
  logic [NUM_INPUTS-1:0]                     input_request_abort;
  logic [NUM_INPUTS-1:0][TYPE_WIDTH-1:0]     input_request_type;
  logic [NUM_INPUTS-1:0][DATA_WIDTH-1:0]     input_request_data;

  // Read engines
  logic [NUM_OUTPUTS-1:0]                    engine_dequeue_valid;
  logic [NUM_OUTPUTS-1:0][QUEUE_WIDTH-1:0]   engine_dequeue_queue;
  logic [NUM_OUTPUTS-1:0]                    engine_release_valid;
  logic [NUM_OUTPUTS-1:0][ADDRESS_WIDTH-1:0] engine_release_address;
  logic [NUM_OUTPUTS-1:0][QUEUE_WIDTH-1:0]   engine_release_queue;
  logic [NUM_OUTPUTS-1:0]                    west_read_valid;
  logic [NUM_OUTPUTS-1:0][ADDRESS_WIDTH-1:0] west_read_address;
  logic [NUM_OUTPUTS-1:0]                    east_read_valid;
  logic [NUM_OUTPUTS-1:0][ADDRESS_WIDTH-1:0] east_read_address;
  logic [NUM_OUTPUTS-1:0]                    select_enable;
  logic [NUM_OUTPUTS-1:0]                    output_enable;
  logic [NUM_OUTPUTS-1:0]                    response_select;
  logic                                      response_start;
  logic [3:0]                                response_beat;
  logic                                      response_done;
  logic [NUM_BANKS-1:0][DATA_WIDTH-1:0]      bank_data;

  // Pointer manager
  logic                                      enqueue_valid;
  logic                                      enqueue_discard;
  logic [QUEUE_WIDTH-1:0]                    enqueue_queue;
  logic [ADDRESS_WIDTH-1:0]                  enqueue_address;
  logic [TYPE_WIDTH-1:0]                     enqueue_type;
  logic                                      dequeue_valid;
  logic [QUEUE_WIDTH-1:0]                    dequeue_queue;
  logic                                      dequeue_taken;
  logic                                      dequeue_refused;
  logic                                      dequeue_wait;
  logic [ADDRESS_WIDTH-1:0]                  dequeue_address;
  logic [TYPE_WIDTH-1:0]                     dequeue_type;
  logic                                      release_valid;
  logic [ADDRESS_WIDTH-1:0]                  release_address;
  logic [QUEUE_WIDTH-1:0]                    release_queue;
  logic [NUM_INPUTS-1:0][ADDRESS_WIDTH-1:0]  ready_address;
  logic [NUM_QUEUES-1:0]                     queue_nonempty;
  logic [NUM_QUEUES-1:0]                     queue_failed;
  logic [NUM_QUEUES-1:0][LENGTH_WIDTH-1:0]   queue_length;
  logic [LENGTH_WIDTH-1:0]                   addresses_taken;
  logic                                      inject_single;
  logic                                      inject_double;
  logic                                      inject_done;
  logic                                      ecc_corrected;
  logic                                      ecc_uncorrectable;

  // Admission and configuration
  logic [1:0]                                leave_valid;
  logic [1:0][QUEUE_WIDTH-1:0]               leave_queue;
  logic                                      leave_double;
  logic [NUM_QUEUES-1:0]                     credit_available;
  logic [2:0]                                alpha_code;
  logic                                      reserve_write;
  logic [QUEUE_WIDTH-1:0]                    reserve_queue;
  logic [7:0]                                reserve_value;
  logic                                      reserve_accepted;
  logic                                      reserve_refused;
  logic [NUM_QUEUES-1:0][7:0]                reserve;
  logic [8:0]                                reserve_sum;
  logic [NUM_INPUTS-1:0]                     credit_valid;
  logic [NUM_INPUTS-1:0][2:0]                credit_queue;
  logic [NUM_INPUTS-1:0]                     credit_reset;
  logic                                      response_ready;
  logic [TYPE_WIDTH-1:0]                     response_type;
  logic [DATA_WIDTH-1:0]                     response_data;
  logic                                      config_error;

  // Reset and rotation
  xpb_reset_sync reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset    (reset_root)
  );

  // Distribute the reset through one register for each unit
  // A single synchronizer output cannot reach 12,000 flops across the strip in one cycle, so
  // every unit takes its own copy one edge later. All copies have the same delay, so the
  // tile still leaves reset at one edge.
  logic                   reset_top;
  logic [NUM_INPUTS-1:0]  reset_ingress;
  logic [NUM_BANKS-1:0]   reset_bank;
  logic [NUM_OUTPUTS-1:0] reset_engine;
  logic                   reset_crossbar;
  logic                   reset_pointer;
  logic                   reset_admission;
  logic                   reset_config;

  xpb_reset_copy top_copy (.clk(clk), .reset_in(reset_root), .reset_out(reset_top));
  xpb_reset_copy crossbar_copy (.clk(clk), .reset_in(reset_root), .reset_out(reset_crossbar));
  xpb_reset_copy pointer_copy (.clk(clk), .reset_in(reset_root), .reset_out(reset_pointer));
  xpb_reset_copy admission_copy (.clk(clk), .reset_in(reset_root), .reset_out(reset_admission));
  xpb_reset_copy config_copy (.clk(clk), .reset_in(reset_root), .reset_out(reset_config));

  for (genvar input_index = 0; input_index < NUM_INPUTS; input_index++) begin : ingress_reset
    xpb_reset_copy copy (.clk(clk), .reset_in(reset_root), .reset_out(reset_ingress[input_index]));
  end

  for (genvar bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin : bank_reset
    xpb_reset_copy copy (.clk(clk), .reset_in(reset_root), .reset_out(reset_bank[bank_index]));
  end

  for (genvar engine_index = 0; engine_index < NUM_OUTPUTS; engine_index++) begin : engine_reset
    xpb_reset_copy copy (.clk(clk), .reset_in(reset_root), .reset_out(reset_engine[engine_index]));
  end

  assign reset = reset_top;

  // Count the rotation in each unit
  // One counter cannot reach every bank and lane of the strip in a cycle, so every unit keeps
  // its own copy. All copies leave reset at the same edge and count alike.
  wire [NUM_INPUTS-1:0][PHASE_WIDTH-1:0]   ingress_phase;
  wire [NUM_BANKS-1:0][PHASE_WIDTH-1:0]    bank_phase;
  wire [NUM_OUTPUTS-1:0][PHASE_WIDTH-1:0]  engine_phase;
  wire [NUM_OUTPUTS-1:0][PHASE_WIDTH-1:0]  lane_phase;
  logic [PHASE_WIDTH-1:0]                  admission_phase;

  xpb_phase_counter admission_counter (.clk(clk), .reset(reset_admission), .phase(admission_phase));

  for (genvar input_index = 0; input_index < NUM_INPUTS; input_index++) begin : ingress_rotation
    logic [PHASE_WIDTH-1:0] count;

    xpb_phase_counter counter (.clk(clk), .reset(reset_ingress[input_index]), .phase(count));

    assign ingress_phase[input_index] = count;
  end

  for (genvar bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin : bank_rotation
    logic [PHASE_WIDTH-1:0] count;

    xpb_phase_counter counter (.clk(clk), .reset(reset_bank[bank_index]), .phase(count));

    assign bank_phase[bank_index] = count;
  end

  for (genvar engine_index = 0; engine_index < NUM_OUTPUTS; engine_index++) begin : engine_rotation
    logic [PHASE_WIDTH-1:0] count;
    logic [PHASE_WIDTH-1:0] lane_count;

    xpb_phase_counter counter (.clk(clk), .reset(reset_engine[engine_index]), .phase(count));
    xpb_phase_counter lane_counter (.clk(clk), .reset(reset_crossbar), .phase(lane_count));

    assign engine_phase[engine_index] = count;
    assign lane_phase[engine_index] = lane_count;
  end

  // Leave the scan outputs low for the flow to stitch
  assign scan_out = '0;

  // Gather the link pins
  assign link_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign link_sop = {in3_sop, in2_sop, in1_sop, in0_sop};
  assign link_type = {in3_type, in2_type, in1_type, in0_type};
  assign link_data = {in3_data, in2_data, in1_data, in0_data};
  assign deq_valid = {deq7_valid, deq6_valid, deq5_valid, deq4_valid, deq3_valid, deq2_valid, deq1_valid, deq0_valid};
  assign deq_queue = {deq7_queue, deq6_queue, deq5_queue, deq4_queue, deq3_queue, deq2_queue, deq1_queue, deq0_queue};

  // Ingress
  for (genvar input_index = 0; input_index < NUM_INPUTS; input_index++) begin : ingress
    xpb_ingress #(
      .INPUT(input_index)
    ) link (
      .clk               (clk),
      .reset             (reset_ingress[input_index]),
      .scan_en           (scan_en),
      .phase             (ingress_phase[input_index]),
      .link_valid        (link_valid[input_index]),
      .link_sop          (link_sop[input_index]),
      .link_type         (link_type[input_index]),
      .link_data         (link_data[input_index]),
      .credit_available  (credit_available),
      .arrive_valid      (arrive_valid[input_index]),
      .drop_valid        (drop_valid[input_index]),
      .arrive_output     (arrive_output[input_index]),
      .leave_valid       (discard_leave_valid[input_index]),
      .leave_queue       (discard_leave_queue[input_index]),
      .leave_double      (discard_leave_double[input_index]),
      .protocol_error    (protocol_error[input_index]),
      .queue_failed      (queue_failed),
      .ready_address     (ready_address[input_index]),
      .ready_taken       (ready_taken[input_index]),
      .enqueue_valid     (input_enqueue_valid[input_index]),
      .enqueue_discard   (input_enqueue_discard[input_index]),
      .enqueue_queue     (input_enqueue_queue[input_index]),
      .enqueue_address   (input_enqueue_address[input_index]),
      .enqueue_type      (input_enqueue_type[input_index]),
      .west_write_valid  (west_write_valid[input_index]),
      .west_write_address(west_write_address[input_index]),
      .west_write_data   (west_write_data[input_index]),
      .east_write_valid  (east_write_valid[input_index]),
      .east_write_address(east_write_address[input_index]),
      .east_write_data   (east_write_data[input_index]),
      .response_done     (response_done),
      .request_valid     (input_request_valid[input_index]),
      .request_sop       (input_request_sop[input_index]),
      .request_last      (input_request_last[input_index]),
      .request_abort     (input_request_abort[input_index]),
      .request_type      (input_request_type[input_index]),
      .request_data      (input_request_data[input_index])
    );
  end

  // Merge the enqueues and discards, whose cycles never meet
  always_comb begin
    enqueue_valid = 1'b0;
    enqueue_discard = 1'b0;
    enqueue_queue = '0;
    enqueue_address = '0;
    enqueue_type = '0;
    leave_valid[1] = 1'b0;
    leave_queue[1] = '0;
    leave_double = 1'b0;
    for (int input_index = 0; input_index < NUM_INPUTS; input_index++) begin
      enqueue_valid |= input_enqueue_valid[input_index];
      enqueue_discard |= input_enqueue_discard[input_index];
      enqueue_queue |= input_enqueue_queue[input_index];
      enqueue_address |= input_enqueue_address[input_index];
      enqueue_type |= input_enqueue_type[input_index];
      leave_valid[1] |= discard_leave_valid[input_index];
      leave_queue[1] |= discard_leave_queue[input_index];
      leave_double |= discard_leave_double[input_index];
    end
  end

  // Data banks
  for (genvar bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin : u_bank
    if (bank_index < HALF_BANKS) begin : west
      xpb_bank #(
        .BANK(bank_index)
      ) data (
        .clk          (clk),
        .reset        (reset_bank[bank_index]),
        .scan_en      (scan_en),
        .phase        (bank_phase[bank_index]),
        .write_valid  (west_write_valid),
        .write_address(west_write_address),
        .write_data   (west_write_data),
        .read_valid   (west_read_valid),
        .read_address (west_read_address),
        .read_data    (bank_data[bank_index])
      );
    end else begin : east
      xpb_bank #(
        .BANK(bank_index)
      ) data (
        .clk          (clk),
        .reset        (reset_bank[bank_index]),
        .scan_en      (scan_en),
        .phase        (bank_phase[bank_index]),
        .write_valid  (east_write_valid),
        .write_address(east_write_address),
        .write_data   (east_write_data),
        .read_valid   (east_read_valid),
        .read_address (east_read_address),
        .read_data    (bank_data[bank_index])
      );
    end
  end

  // Read engines
  for (genvar engine_index = 0; engine_index < NUM_OUTPUTS; engine_index++) begin : engine
    logic       engine_response_start;
    logic [3:0] engine_response_beat;
    logic       engine_response_done;

    xpb_read_engine #(
      .OUTPUT(engine_index)
    ) reader (
      .clk              (clk),
      .reset            (reset_engine[engine_index]),
      .phase            (engine_phase[engine_index]),
      .deq_valid        (deq_valid[engine_index]),
      .deq_queue        (deq_queue[engine_index]),
      .deq_ready        (deq_ready[engine_index]),
      .out_valid        (out_valid[engine_index]),
      .out_sop          (out_sop[engine_index]),
      .out_type         (out_type[engine_index]),
      .dequeue_valid    (engine_dequeue_valid[engine_index]),
      .dequeue_queue    (engine_dequeue_queue[engine_index]),
      .dequeue_taken    (dequeue_taken),
      .dequeue_wait     (dequeue_wait),
      .dequeue_address  (dequeue_address),
      .dequeue_type     (dequeue_type),
      .release_valid    (engine_release_valid[engine_index]),
      .release_address  (engine_release_address[engine_index]),
      .release_queue    (engine_release_queue[engine_index]),
      .west_read_valid  (west_read_valid[engine_index]),
      .west_read_address(west_read_address[engine_index]),
      .east_read_valid  (east_read_valid[engine_index]),
      .east_read_address(east_read_address[engine_index]),
      .select_enable    (select_enable[engine_index]),
      .output_enable    (output_enable[engine_index]),
      .response_select  (response_select[engine_index]),
      .response_ready   (engine_index == 0 ? response_ready : 1'b0),
      .response_type    (response_type),
      .response_start   (engine_response_start),
      .response_beat    (engine_response_beat),
      .response_done    (engine_response_done)
    );

    // Take the response handshake from engine 0 alone
    if (engine_index == 0) begin : response_port
      assign response_start = engine_response_start;
      assign response_beat = engine_response_beat;
      assign response_done = engine_response_done;
    end
  end

  // Merge the dequeues and releases, whose cycles never meet
  always_comb begin
    dequeue_valid = 1'b0;
    dequeue_queue = '0;
    release_valid = 1'b0;
    release_address = '0;
    release_queue = '0;
    for (int output_index = 0; output_index < NUM_OUTPUTS; output_index++) begin
      dequeue_valid |= engine_dequeue_valid[output_index];
      dequeue_queue |= engine_dequeue_queue[output_index];
      release_valid |= engine_release_valid[output_index];
      release_address |= engine_release_address[output_index];
      release_queue |= engine_release_queue[output_index];
    end
  end

  assign leave_valid[0] = release_valid;
  assign leave_queue[0] = release_queue;

  // Read crossbar
  xpb_read_xbar crossbar (
    .clk            (clk),
    .reset          (reset_crossbar),
    .scan_en        (scan_en),
    .phase          (lane_phase),
    .bank_data      (bank_data),
    .select_enable  (select_enable),
    .output_enable  (output_enable),
    .response_select(response_select[0]),
    .response_data  (response_data),
    .out_data       (out_data)
  );

  // Pointer manager
  xpb_pointer_manager pointer_manager (
    .clk              (clk),
    .reset            (reset_pointer),
    .enqueue_valid    (enqueue_valid),
    .enqueue_discard  (enqueue_discard),
    .enqueue_queue    (enqueue_queue),
    .enqueue_address  (enqueue_address),
    .enqueue_type     (enqueue_type),
    .dequeue_valid    (dequeue_valid),
    .dequeue_queue    (dequeue_queue),
    .dequeue_taken    (dequeue_taken),
    .dequeue_refused  (dequeue_refused),
    .dequeue_wait     (dequeue_wait),
    .dequeue_address  (dequeue_address),
    .dequeue_type     (dequeue_type),
    .release_valid    (release_valid),
    .release_address  (release_address),
    .ready_address    (ready_address),
    .ready_taken      (ready_taken),
    .queue_nonempty   (queue_nonempty),
    .queue_failed     (queue_failed),
    .queue_length     (queue_length),
    .addresses_taken  (addresses_taken),
    .inject_single    (inject_single),
    .inject_double    (inject_double),
    .inject_done      (inject_done),
    .ecc_corrected    (ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable)
  );

  // Admission
  xpb_admission admission (
    .clk             (clk),
    .reset           (reset_admission),
    .phase           (admission_phase),
    .arrive_valid    (arrive_valid),
    .drop_valid      (drop_valid),
    .arrive_output   (arrive_output),
    .leave_valid     (leave_valid),
    .leave_queue     (leave_queue),
    .leave_double    (leave_double),
    .credit_available(credit_available),
    .queue_failed    (queue_failed),
    .alpha_code      (alpha_code),
    .reserve_write   (reserve_write),
    .reserve_queue   (reserve_queue),
    .reserve_value   (reserve_value),
    .reserve_accepted(reserve_accepted),
    .reserve_refused (reserve_refused),
    .reserve         (reserve),
    .reserve_sum     (reserve_sum),
    .credit_valid    (credit_valid),
    .credit_queue    (credit_queue),
    .credit_reset    (credit_reset)
  );

  // Configuration
  // Ingress 0 tracks the open configuration cell from its own starts, aborts
  // and response_done, so the unit's busy flag has no load here.
  xpb_config configuration (
    .clk              (clk),
    .reset            (reset_config),
    .request_valid    (input_request_valid[0]),
    .request_sop      (input_request_sop[0]),
    .request_last     (input_request_last[0]),
    .request_abort    (input_request_abort[0]),
    .request_type     (input_request_type[0]),
    .request_data     (input_request_data[0]),
    .busy             (),
    .response_ready   (response_ready),
    .response_type    (response_type),
    .response_start   (response_start),
    .response_beat    (response_beat),
    .response_data    (response_data),
    .response_done    (response_done),
    .protocol_error   (protocol_error),
    .config_error     (config_error),
    .refused_dequeue  (dequeue_refused),
    .ecc_corrected    (ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .queue_failed     (queue_failed),
    .queue_length     (queue_length),
    .addresses_taken  (addresses_taken),
    .alpha_code       (alpha_code),
    .inject_single    (inject_single),
    .inject_double    (inject_double),
    .inject_done      (inject_done),
    .reserve_write    (reserve_write),
    .reserve_queue    (reserve_queue),
    .reserve_value    (reserve_value),
    .reserve_accepted (reserve_accepted),
    .reserve_refused  (reserve_refused),
    .reserve          (reserve),
    .reserve_sum      (reserve_sum)
  );

  // Regroup the queue flags by output
  wire [NUM_OUTPUTS-1:0][NUM_INPUTS-1:0] nonempty_next;

  for (genvar output_index = 0; output_index < NUM_OUTPUTS; output_index++) begin : flag_output
    for (genvar input_index = 0; input_index < NUM_INPUTS; input_index++) begin : flag_input
      assign nonempty_next[output_index][input_index] = queue_nonempty[input_index * NUM_OUTPUTS + output_index];
    end
  end

  // Register the queue flags at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      nonempty <= '0;
    end else begin
      nonempty <= nonempty_next;
    end
  end

  // Spread the arrays onto the pins
  assign {credit3_valid, credit2_valid, credit1_valid, credit0_valid} = credit_valid;
  assign {credit3_queue, credit2_queue, credit1_queue, credit0_queue} = credit_queue;
  assign {credit3_reset, credit2_reset, credit1_reset, credit0_reset} = credit_reset;
  assign {out7_valid, out6_valid, out5_valid, out4_valid, out3_valid, out2_valid, out1_valid, out0_valid} = out_valid;
  assign {out7_sop, out6_sop, out5_sop, out4_sop, out3_sop, out2_sop, out1_sop, out0_sop} = out_sop;
  assign {out7_type, out6_type, out5_type, out4_type, out3_type, out2_type, out1_type, out0_type} = out_type;
  assign {out7_data, out6_data, out5_data, out4_data, out3_data, out2_data, out1_data, out0_data} = out_data;
  assign {deq7_ready, deq6_ready, deq5_ready, deq4_ready, deq3_ready, deq2_ready, deq1_ready, deq0_ready} = deq_ready;
  assign {nonempty7, nonempty6, nonempty5, nonempty4, nonempty3, nonempty2, nonempty1, nonempty0} = nonempty;

endmodule
