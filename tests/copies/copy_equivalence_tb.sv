// Register copy bench

module copy_equivalence_tb;
  import xpb_pkg::*;

  localparam int CYCLES = 1000000;
  localparam int ENGINE_OUTPUTS[2] = '{0, 5};
  localparam int INGRESS_INPUTS[2] = '{0, 2};

  logic                              clk = 1'b0;
  logic                              reset;
  logic [PHASE_WIDTH-1:0]            phase;

  // Read engine inputs
  logic                              deq_valid;
  logic [1:0]                        deq_queue;
  logic                              dequeue_taken;
  logic                              dequeue_wait;
  logic [ADDRESS_WIDTH-1:0]          dequeue_address;
  logic [TYPE_WIDTH-1:0]             dequeue_type;
  logic                              response_ready;
  logic [TYPE_WIDTH-1:0]             response_type;

  // Ingress inputs
  logic                              link_valid;
  logic                              link_sop;
  logic [TYPE_WIDTH-1:0]             link_type;
  logic [DATA_WIDTH-1:0]             link_data;
  logic [NUM_QUEUES-1:0]             credit_available;
  logic [NUM_QUEUES-1:0]             queue_failed;
  logic [ADDRESS_WIDTH-1:0]          ready_address;
  logic                              response_done;

  // Every output of a unit, released first and current second
  localparam int ENGINE_WIDTH = 3 + TYPE_WIDTH + 1 + QUEUE_WIDTH + 1 + ADDRESS_WIDTH + QUEUE_WIDTH
                                + 2 * (1 + ADDRESS_WIDTH) + 3 + 1 + 4 + 1;
  localparam int INGRESS_WIDTH = 1 + 1 + 3 + 1 + QUEUE_WIDTH + 2 + 1 + 2 + QUEUE_WIDTH + ADDRESS_WIDTH + TYPE_WIDTH
                                 + 2 * (1 + ADDRESS_WIDTH + DATA_WIDTH) + 4 + TYPE_WIDTH + DATA_WIDTH;
  logic [ENGINE_WIDTH-1:0]           engine_ports [2][2];
  logic [INGRESS_WIDTH-1:0]          ingress_ports [2][2];

  // Build each unit twice, for two outputs and two inputs
  for (genvar pair = 0; pair < 2; pair++) begin : engine
    xpb_read_engine_reference #(.OUTPUT(ENGINE_OUTPUTS[pair])) released (
      .clk, .reset, .phase, .deq_valid, .deq_queue, .deq_ready(engine_ports[pair][0][0]),
      .out_valid(engine_ports[pair][0][1]), .out_sop(engine_ports[pair][0][2]),
      .out_type(engine_ports[pair][0][3 +: TYPE_WIDTH]),
      .dequeue_valid(engine_ports[pair][0][22]), .dequeue_queue(engine_ports[pair][0][23 +: QUEUE_WIDTH]),
      .dequeue_taken, .dequeue_wait, .dequeue_address, .dequeue_type,
      .release_valid(engine_ports[pair][0][28]), .release_address(engine_ports[pair][0][29 +: ADDRESS_WIDTH]),
      .release_queue(engine_ports[pair][0][37 +: QUEUE_WIDTH]),
      .west_read_valid(engine_ports[pair][0][42]), .west_read_address(engine_ports[pair][0][43 +: ADDRESS_WIDTH]),
      .east_read_valid(engine_ports[pair][0][51]), .east_read_address(engine_ports[pair][0][52 +: ADDRESS_WIDTH]),
      .select_enable(engine_ports[pair][0][60]), .output_enable(engine_ports[pair][0][61]),
      .response_select(engine_ports[pair][0][62]), .response_ready, .response_type,
      .response_start(engine_ports[pair][0][63]), .response_beat(engine_ports[pair][0][64 +: 4]),
      .response_done(engine_ports[pair][0][68])
    );

    xpb_read_engine #(.OUTPUT(ENGINE_OUTPUTS[pair])) current (
      .clk, .reset, .phase, .deq_valid, .deq_queue, .deq_ready(engine_ports[pair][1][0]),
      .out_valid(engine_ports[pair][1][1]), .out_sop(engine_ports[pair][1][2]),
      .out_type(engine_ports[pair][1][3 +: TYPE_WIDTH]),
      .dequeue_valid(engine_ports[pair][1][22]), .dequeue_queue(engine_ports[pair][1][23 +: QUEUE_WIDTH]),
      .dequeue_taken, .dequeue_wait, .dequeue_address, .dequeue_type,
      .release_valid(engine_ports[pair][1][28]), .release_address(engine_ports[pair][1][29 +: ADDRESS_WIDTH]),
      .release_queue(engine_ports[pair][1][37 +: QUEUE_WIDTH]),
      .west_read_valid(engine_ports[pair][1][42]), .west_read_address(engine_ports[pair][1][43 +: ADDRESS_WIDTH]),
      .east_read_valid(engine_ports[pair][1][51]), .east_read_address(engine_ports[pair][1][52 +: ADDRESS_WIDTH]),
      .select_enable(engine_ports[pair][1][60]), .output_enable(engine_ports[pair][1][61]),
      .response_select(engine_ports[pair][1][62]), .response_ready, .response_type,
      .response_start(engine_ports[pair][1][63]), .response_beat(engine_ports[pair][1][64 +: 4]),
      .response_done(engine_ports[pair][1][68])
    );
  end

  for (genvar pair = 0; pair < 2; pair++) begin : ingress
    for (genvar unit = 0; unit < 2; unit++) begin : side
      logic                         arrive_valid;
      logic                         drop_valid;
      logic [2:0]                   arrive_output;
      logic                         leave_valid;
      logic [QUEUE_WIDTH-1:0]       leave_queue;
      logic                         leave_double;
      logic                         protocol_error;
      logic                         ready_taken;
      logic                         enqueue_valid;
      logic                         enqueue_discard;
      logic [QUEUE_WIDTH-1:0]       enqueue_queue;
      logic [ADDRESS_WIDTH-1:0]     enqueue_address;
      logic [TYPE_WIDTH-1:0]        enqueue_type;
      logic                         west_write_valid;
      logic [ADDRESS_WIDTH-1:0]     west_write_address;
      logic [DATA_WIDTH-1:0]        west_write_data;
      logic                         east_write_valid;
      logic [ADDRESS_WIDTH-1:0]     east_write_address;
      logic [DATA_WIDTH-1:0]        east_write_data;
      logic                         request_valid;
      logic                         request_sop;
      logic                         request_last;
      logic                         request_abort;
      logic [TYPE_WIDTH-1:0]        request_type;
      logic [DATA_WIDTH-1:0]        request_data;

      assign ingress_ports[pair][unit] = {arrive_valid, drop_valid, arrive_output, leave_valid, leave_queue, leave_double,
        protocol_error, ready_taken, enqueue_valid, enqueue_discard, enqueue_queue, enqueue_address, enqueue_type,
        west_write_valid, west_write_address, west_write_data, east_write_valid, east_write_address,
        east_write_data, request_valid, request_sop, request_last, request_abort, request_type, request_data};
    end

    xpb_ingress_reference #(.INPUT(INGRESS_INPUTS[pair])) released (
      .clk, .reset, .scan_en(1'b0), .phase, .link_valid, .link_sop, .link_type, .link_data, .credit_available,
      .arrive_valid(side[0].arrive_valid), .drop_valid(side[0].drop_valid), .arrive_output(side[0].arrive_output),
      .leave_valid(side[0].leave_valid), .leave_queue(side[0].leave_queue), .leave_double(side[0].leave_double),
      .protocol_error(side[0].protocol_error), .queue_failed, .ready_address,
      .ready_taken(side[0].ready_taken), .enqueue_valid(side[0].enqueue_valid),
      .enqueue_discard(side[0].enqueue_discard), .enqueue_queue(side[0].enqueue_queue),
      .enqueue_address(side[0].enqueue_address), .enqueue_type(side[0].enqueue_type),
      .west_write_valid(side[0].west_write_valid), .west_write_address(side[0].west_write_address),
      .west_write_data(side[0].west_write_data), .east_write_valid(side[0].east_write_valid),
      .east_write_address(side[0].east_write_address), .east_write_data(side[0].east_write_data),
      .response_done, .request_valid(side[0].request_valid), .request_sop(side[0].request_sop),
      .request_last(side[0].request_last), .request_abort(side[0].request_abort),
      .request_type(side[0].request_type), .request_data(side[0].request_data)
    );

    xpb_ingress #(.INPUT(INGRESS_INPUTS[pair])) current (
      .clk, .reset, .scan_en(1'b0), .phase, .link_valid, .link_sop, .link_type, .link_data, .credit_available,
      .arrive_valid(side[1].arrive_valid), .drop_valid(side[1].drop_valid), .arrive_output(side[1].arrive_output),
      .leave_valid(side[1].leave_valid), .leave_queue(side[1].leave_queue), .leave_double(side[1].leave_double),
      .protocol_error(side[1].protocol_error), .queue_failed, .ready_address,
      .ready_taken(side[1].ready_taken), .enqueue_valid(side[1].enqueue_valid),
      .enqueue_discard(side[1].enqueue_discard), .enqueue_queue(side[1].enqueue_queue),
      .enqueue_address(side[1].enqueue_address), .enqueue_type(side[1].enqueue_type),
      .west_write_valid(side[1].west_write_valid), .west_write_address(side[1].west_write_address),
      .west_write_data(side[1].west_write_data), .east_write_valid(side[1].east_write_valid),
      .east_write_address(side[1].east_write_address), .east_write_data(side[1].east_write_data),
      .response_done, .request_valid(side[1].request_valid), .request_sop(side[1].request_sop),
      .request_last(side[1].request_last), .request_abort(side[1].request_abort),
      .request_type(side[1].request_type), .request_data(side[1].request_data)
    );
  end

  int mismatches = 0;
  int dequeues = 0;
  int accepts = 0;
  int enqueues = 0;
  int reuses = 0;
  int beats_left = 0;
  int drops [2] = '{0, 0};
  logic [NUM_QUEUES-1:0] failed_set;

  // Compare the units after every edge, reset cycles included
  // A cell runs its 16 beats unless a gap or an early start cuts it, which happens to about one
  // cell in three, so that the ingress reuses held addresses. A reset falls about once in 5,000
  // cycles.
  // A queue of the two inputs fails about once in 2,000 cycles and stays failed until the next
  // reset, as in the tile, so that first beats meet failed queues and the ingress drops them.
  initial begin
    $display("copy_equivalence: %0d cycles against the released read engine and ingress", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      reset = cycle < 3 || $urandom % 5000 == 0;
      if (reset) begin
        failed_set = '0;
      end else if ($urandom % 2000 == 0) begin
        failed_set[{2'(INGRESS_INPUTS[$urandom % 2]), 3'($urandom)}] = 1'b1;
      end
      phase = PHASE_WIDTH'(cycle);
      deq_valid = $urandom % 2 != 0;
      deq_queue = 2'($urandom);
      dequeue_taken = $urandom % 4 != 0;
      dequeue_wait = $urandom % 8 == 0;
      dequeue_address = ADDRESS_WIDTH'($urandom);
      dequeue_type = TYPE_WIDTH'($urandom);
      response_ready = $urandom % 10 == 0;
      response_type = TYPE_WIDTH'($urandom);
      if (beats_left == 0 || $urandom % 64 == 0) begin
        link_valid = $urandom % 2 != 0;
        link_sop = link_valid;
        beats_left = link_valid ? 15 : 0;
      end else if ($urandom % 64 == 0) begin
        link_valid = 1'b0;
        link_sop = 1'b0;
        beats_left = 0;
      end else begin
        link_valid = 1'b1;
        link_sop = 1'b0;
        beats_left--;
      end
      link_type = TYPE_WIDTH'($urandom);
      link_data = {$urandom, $urandom};
      credit_available = $urandom % 8 == 0 ? {$urandom} : '1;
      queue_failed = failed_set | ($urandom % 50 == 0 ? NUM_QUEUES'(1) << ($urandom % NUM_QUEUES) : '0);
      ready_address = ADDRESS_WIDTH'($urandom);
      response_done = $urandom % 20 == 0;
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      dequeues += int'(engine[0].released.dequeue_valid);
      accepts += int'(ingress[0].released.accept_pool);
      enqueues += int'(ingress[0].released.enqueue_valid);
      reuses += int'(ingress[0].released.reuse_slot || ingress[0].released.reuse_pending);
      drops[0] += int'(ingress[0].released.drop_valid);
      drops[1] += int'(ingress[1].released.drop_valid);
      for (int pair = 0; pair < 2; pair++) begin
        if (engine_ports[pair][0] !== engine_ports[pair][1]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("copy_equivalence: read engine %0d differs after edge %0d", ENGINE_OUTPUTS[pair], cycle);
          end
        end
        if (ingress_ports[pair][0] !== ingress_ports[pair][1]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("copy_equivalence: ingress %0d differs after edge %0d", INGRESS_INPUTS[pair], cycle);
          end
        end
      end
      if (cycle % 250000 == 249999) begin
        $display("copy_equivalence: %0d cycles, %0d mismatches", cycle + 1, mismatches);
      end
    end
    $display("copy_equivalence: engine 0 dequeued %0d times, ingress 0 accepted %0d cells, enqueued %0d and reused %0d addresses",
             dequeues, accepts, enqueues, reuses);
    $display("copy_equivalence: ingress %0d dropped %0d cells for failed queues, ingress %0d dropped %0d",
             INGRESS_INPUTS[0], drops[0], INGRESS_INPUTS[1], drops[1]);
    if (dequeues == 0 || accepts == 0 || enqueues == 0 || reuses == 0) begin
      $display("COPY_EQUIVALENCE FAIL the stimulus reached no dequeue, acceptance, enqueue or reuse");
    end else if (drops[0] == 0 || drops[1] == 0) begin
      $display("COPY_EQUIVALENCE FAIL the stimulus reached no drop for a failed queue");
    end else if (mismatches != 0) begin
      $display("COPY_EQUIVALENCE FAIL %0d mismatches", mismatches);
    end else begin
      $display("COPY_EQUIVALENCE PASS");
    end
    $finish;
  end
endmodule
