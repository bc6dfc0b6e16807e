// Credit timing of aborted cells

`timescale 1ns/1ps

module credit_timing_tb;

  localparam int CELL_BEATS = 16;
  localparam int RELEASE_EDGES = 44;
  localparam int CELL_BUDGET = 252;
  localparam int CHAIN_INPUT = 1;
  localparam int CHAIN_OUTPUT = 3;
  localparam int CHAIN_QUEUE = 8 * CHAIN_INPUT + CHAIN_OUTPUT;
  localparam int CHAIN_RESERVE = 8;
  localparam int FILL_QUEUE = 8 * 2 + 5;
  localparam int FILL_RESERVE = CELL_BUDGET - 2 * 30 - CHAIN_RESERVE;
  localparam int LEAVE_SLACK = 4;
  localparam int WATCH_EDGES = 160;
  localparam int WATCHDOG_EDGES = 3000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  logic [3:0] in_valid = '0;
  logic [3:0] in_sop = '0;
  logic [18:0] in_type [4];
  logic [63:0] in_data [4];
  wire  [3:0] credit_valid;
  wire  [4*3-1:0] credit_queue;
  wire  [3:0] credit_reset;
  wire  [7:0] out_valid;
  wire  [7:0] out_sop;
  wire  [8*19-1:0] out_type;
  wire  [8*64-1:0] out_data;
  logic [7:0] deq_valid = '0;
  logic [1:0] deq_queue [8];
  wire  [7:0] deq_ready;
  wire  [8*4-1:0] nonempty;

  civet_xpb dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out),
    .in0_valid(in_valid[0]), .in0_sop(in_sop[0]), .in0_type(in_type[0]), .in0_data(in_data[0]),
    .in1_valid(in_valid[1]), .in1_sop(in_sop[1]), .in1_type(in_type[1]), .in1_data(in_data[1]),
    .in2_valid(in_valid[2]), .in2_sop(in_sop[2]), .in2_type(in_type[2]), .in2_data(in_data[2]),
    .in3_valid(in_valid[3]), .in3_sop(in_sop[3]), .in3_type(in_type[3]), .in3_data(in_data[3]),
    .credit0_valid(credit_valid[0]), .credit0_queue(credit_queue[0*3 +: 3]), .credit0_reset(credit_reset[0]),
    .credit1_valid(credit_valid[1]), .credit1_queue(credit_queue[1*3 +: 3]), .credit1_reset(credit_reset[1]),
    .credit2_valid(credit_valid[2]), .credit2_queue(credit_queue[2*3 +: 3]), .credit2_reset(credit_reset[2]),
    .credit3_valid(credit_valid[3]), .credit3_queue(credit_queue[3*3 +: 3]), .credit3_reset(credit_reset[3]),
    .out0_valid(out_valid[0]), .out0_sop(out_sop[0]), .out0_type(out_type[0*19 +: 19]), .out0_data(out_data[0*64 +: 64]),
    .out1_valid(out_valid[1]), .out1_sop(out_sop[1]), .out1_type(out_type[1*19 +: 19]), .out1_data(out_data[1*64 +: 64]),
    .out2_valid(out_valid[2]), .out2_sop(out_sop[2]), .out2_type(out_type[2*19 +: 19]), .out2_data(out_data[2*64 +: 64]),
    .out3_valid(out_valid[3]), .out3_sop(out_sop[3]), .out3_type(out_type[3*19 +: 19]), .out3_data(out_data[3*64 +: 64]),
    .out4_valid(out_valid[4]), .out4_sop(out_sop[4]), .out4_type(out_type[4*19 +: 19]), .out4_data(out_data[4*64 +: 64]),
    .out5_valid(out_valid[5]), .out5_sop(out_sop[5]), .out5_type(out_type[5*19 +: 19]), .out5_data(out_data[5*64 +: 64]),
    .out6_valid(out_valid[6]), .out6_sop(out_sop[6]), .out6_type(out_type[6*19 +: 19]), .out6_data(out_data[6*64 +: 64]),
    .out7_valid(out_valid[7]), .out7_sop(out_sop[7]), .out7_type(out_type[7*19 +: 19]), .out7_data(out_data[7*64 +: 64]),
    .deq0_valid(deq_valid[0]), .deq0_queue(deq_queue[0]), .deq0_ready(deq_ready[0]),
    .deq1_valid(deq_valid[1]), .deq1_queue(deq_queue[1]), .deq1_ready(deq_ready[1]),
    .deq2_valid(deq_valid[2]), .deq2_queue(deq_queue[2]), .deq2_ready(deq_ready[2]),
    .deq3_valid(deq_valid[3]), .deq3_queue(deq_queue[3]), .deq3_ready(deq_ready[3]),
    .deq4_valid(deq_valid[4]), .deq4_queue(deq_queue[4]), .deq4_ready(deq_ready[4]),
    .deq5_valid(deq_valid[5]), .deq5_queue(deq_queue[5]), .deq5_ready(deq_ready[5]),
    .deq6_valid(deq_valid[6]), .deq6_queue(deq_queue[6]), .deq6_ready(deq_ready[6]),
    .deq7_valid(deq_valid[7]), .deq7_queue(deq_queue[7]), .deq7_ready(deq_ready[7]),
    .nonempty0(nonempty[0*4 +: 4]), .nonempty1(nonempty[1*4 +: 4]), .nonempty2(nonempty[2*4 +: 4]), .nonempty3(nonempty[3*4 +: 4]),
    .nonempty4(nonempty[4*4 +: 4]), .nonempty5(nonempty[5*4 +: 4]), .nonempty6(nonempty[6*4 +: 4]), .nonempty7(nonempty[7*4 +: 4])
  );

  always #0.5 clk = ~clk;

  // Run settings
  int chain_length = 3;
  string case_name;

  // Edge count from the end of reset
  int now = -1000000;
  bit counting = 0;

  // Credits seen, by queue, and the chain queue's leave edges
  int credits [32];
  int first_credit [4];
  bit watching = 0;
  int leave_edges [$];
  int other_credits = 0;
  int nonempty_edge = -1;

  // Configuration response on output 0
  logic [63:0] response [CELL_BEATS];
  int response_beats = 0;

  always @(posedge clk) begin
    if (counting) now++;
  end

  // Watch the ports after every rising edge
  // Sampling at the falling edge sees the value that the last rising edge
  // launched, so a credit seen here left at edge now.
  always @(negedge clk) begin
    int q;
    if (counting && now >= 0) begin
      for (int i = 0; i < 4; i++) begin
        if (credit_valid[i] === 1'b1) begin
          q = 8 * i + int'(credit_queue[i*3 +: 3]);
          credits[q]++;
          if (first_credit[i] < 0) first_credit[i] = now;
          if (watching && q == CHAIN_QUEUE) begin
            leave_edges.push_back(now);
            $display("  edge %0d: credit %0d of (%0d,%0d) leaves", now, leave_edges.size(), CHAIN_INPUT, CHAIN_OUTPUT);
          end else if (watching && i == CHAIN_INPUT) begin
            other_credits++;
            $display("  edge %0d: unexpected credit for (%0d,%0d)", now, i, q % 8);
          end
        end
      end
      if (watching && nonempty_edge < 0 && nonempty[CHAIN_OUTPUT*4 + CHAIN_INPUT] === 1'b1) begin
        nonempty_edge = now;
        $display("  edge %0d: nonempty%0d[%0d] rises", now, CHAIN_OUTPUT, CHAIN_INPUT);
      end
      if (out_valid[0] === 1'b1 && (out_sop[0] === 1'b1 || response_beats > 0) && response_beats < CELL_BEATS) begin
        response[response_beats] = out_data[0*64 +: 64];
        response_beats++;
      end
    end
  end

  // Fail a run that hangs
  initial begin
    repeat (WATCHDOG_EDGES + RELEASE_EDGES + 20) @(posedge clk);
    $display("CREDIT_TIMING FAIL case=%s watchdog after %0d edges", case_name, WATCHDOG_EDGES);
    $finish;
  end

  function automatic int bank0_phase(int input_index);
    return (16 - 4 * input_index) % 16;
  endfunction

  // First edge W >= a + 3 at the input's bank 0 phase
  function automatic int write_edge(int sampled, int input_index);
    int edge_number = sampled + 3;
    while (edge_number % 16 != bank0_phase(input_index)) edge_number++;
    return edge_number;
  endfunction

  function automatic logic [63:0] write_command(logic [7:0] address, logic [31:0] value);
    return {1'b1, 1'b1, 6'b0, address, 16'b0, value};
  endfunction

  function automatic logic [63:0] read_command(logic [7:0] address);
    return {1'b1, 1'b0, 6'b0, address, 16'b0, 32'b0};
  endfunction

  // Print the verdict and stop
  // Park the process after $finish. A simulator may run it on to its next
  // wait, and a second verdict line must not print.
  task automatic finish_case(bit pass, string detail);
    if (pass) $display("CREDIT_TIMING PASS case=%s %s", case_name, detail);
    else $display("CREDIT_TIMING FAIL case=%s %s", case_name, detail);
    $finish;
    forever @(negedge clk);
  endtask

  // Drive a beat to be sampled at the next rising edge
  task automatic drive(int input_index, logic valid, logic sop, logic [18:0] cell_type, logic [63:0] data);
    @(negedge clk);
    in_valid[input_index] = valid;
    in_sop[input_index] = sop;
    in_type[input_index] = cell_type;
    in_data[input_index] = data;
  endtask

  task automatic wait_edge(int edge_number);
    while (now < edge_number) @(negedge clk);
  endtask

  // Raise the reserves to a sum of 252 and read it back
  // The shared space is then zero, so a freed credit of the chain queue can
  // leave only once an aborted cell has left Q(q) and the queue is below its
  // reserve again.
  task automatic configure();
    logic [63:0] commands [CELL_BEATS];
    int start;
    foreach (commands[k]) commands[k] = '0;
    commands[0] = write_command(8'h20 + 8'(FILL_QUEUE), 32'(FILL_RESERVE));
    commands[1] = write_command(8'h20 + 8'(CHAIN_QUEUE), 32'(CHAIN_RESERVE));
    commands[2] = read_command(8'h08);
    $display("config: reserve (%0d,%0d) to %0d and (%0d,%0d) to %0d at edge %0d",
             FILL_QUEUE / 8, FILL_QUEUE % 8, FILL_RESERVE, CHAIN_INPUT, CHAIN_OUTPUT, CHAIN_RESERVE, now + 1);
    for (int k = 0; k < CELL_BEATS; k++) drive(0, 1'b1, k == 0, 19'h00008, commands[k]);
    drive(0, 1'b0, 1'b0, '0, '0);
    start = now;
    while (response_beats < CELL_BEATS && now < start + 200) @(negedge clk);
    if (response_beats < CELL_BEATS) finish_case(0, "no configuration response");
    for (int k = 0; k < 3; k++) begin
      if (response[k][61]) finish_case(0, $sformatf("configuration command %0d refused", k));
    end
    $display("config: RESERVE_SUM reads %0d", response[2][31:0]);
    if (response[2][31:0] != CELL_BUDGET) finish_case(0, "shared space not closed");
  endtask

  // Wait for the raised reserves to reach the senders
  task automatic settle();
    int quiet = 0;
    int start = now;
    while (quiet < 24 && now < start + 600) begin
      @(negedge clk);
      if (credit_valid != 4'h0) quiet = 0;
      else quiet++;
    end
    $display("settle: edge %0d, sender holds %0d credits for (%0d,%0d) and %0d for (%0d,%0d)",
             now, credits[CHAIN_QUEUE], CHAIN_INPUT, CHAIN_OUTPUT, credits[FILL_QUEUE], FILL_QUEUE / 8, FILL_QUEUE % 8);
    if (credits[CHAIN_QUEUE] != CHAIN_RESERVE || credits[FILL_QUEUE] != FILL_RESERVE) begin
      finish_case(0, "reserves did not settle");
    end
  endtask

  // Send the chain, each cell cut at beat 1 by the next, the last one whole
  task automatic send_chain(int first_sampled);
    logic [18:0] cell_type = 19'(CHAIN_OUTPUT) | 19'h1_2340;
    wait_edge(first_sampled - 2);
    watching = 1;
    for (int position = 0; position <= chain_length; position++) begin
      drive(CHAIN_INPUT, 1'b1, 1'b1, cell_type, {32'hABC0_0000 | 32'(position), 32'h0});
    end
    for (int k = 1; k < CELL_BEATS; k++) begin
      drive(CHAIN_INPUT, 1'b1, 1'b0, 19'h0, {32'hABC0_0000 | 32'(chain_length), 32'(k)});
    end
    drive(CHAIN_INPUT, 1'b0, 1'b0, '0, '0);
  endtask

  initial begin
    int first_sampled;
    int window;
    int latest;
    int late;
    int worst;
    string detail;

    if (!$value$plusargs("chain=%d", chain_length)) chain_length = 3;
    case_name = $sformatf("chain%0d", chain_length);
    for (int i = 0; i < 4; i++) begin
      in_type[i] = '0;
      in_data[i] = '0;
      first_credit[i] = -1;
    end
    foreach (deq_queue[j]) deq_queue[j] = '0;
    foreach (credits[q]) credits[q] = 0;
    if (chain_length < 1 || chain_length >= CHAIN_RESERVE) begin
      finish_case(0, $sformatf("chain of %0d cells not supported", chain_length));
    end

    // Reset the tile
    $display("case %s: %0d aborted cells of (%0d,%0d) in one write window", case_name, chain_length, CHAIN_INPUT, CHAIN_OUTPUT);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    now = -RELEASE_EDGES;
    counting = 1;
    wait_edge(24);
    $display("reset: first reserve credit left at edges %0d %0d %0d %0d", first_credit[0], first_credit[1], first_credit[2], first_credit[3]);
    foreach (first_credit[i]) begin
      if (first_credit[i] != 0) finish_case(0, "reserve credits not aligned to edge 0");
    end

    configure();
    settle();

    // Start the chain at the first edge of a write window
    first_sampled = now + 4;
    while (write_edge(first_sampled, CHAIN_INPUT) != write_edge(first_sampled - 1, CHAIN_INPUT) + 16) first_sampled++;
    window = write_edge(first_sampled, CHAIN_INPUT);
    if (write_edge(first_sampled + chain_length, CHAIN_INPUT) != window) finish_case(0, "chain does not fit one write window");
    $display("chain: first beats sampled at edges %0d to %0d, W = %0d", first_sampled, first_sampled + chain_length, window);
    $display("chain: aborted cells stop counting by edge W + %0d = %0d", 16 + LEAVE_SLACK, window + 16 + LEAVE_SLACK);
    send_chain(first_sampled);
    wait_edge(window + WATCH_EDGES);
    watching = 0;

    // Check that the ports show the write edge where it was computed
    if (nonempty_edge != window + 17) begin
      finish_case(0, $sformatf("nonempty rose after edge %0d, W + 17 = %0d expected", nonempty_edge, window + 17));
    end
    if (other_credits != 0) finish_case(0, "credits of other queues on the chain input");
    if (leave_edges.size() != chain_length) begin
      finish_case(0, $sformatf("%0d credits of (%0d,%0d) seen, %0d expected", leave_edges.size(), CHAIN_INPUT, CHAIN_OUTPUT, chain_length));
    end

    // Compare each credit with the latest edge it may leave at
    // By edge W + 20 every aborted cell has left Q(q), so the k-th freed
    // credit is within the reserve by then and leaves by edge W + 20 + k.
    worst = -1000;
    foreach (leave_edges[k]) begin
      latest = window + 16 + LEAVE_SLACK + k + 1;
      late = leave_edges[k] - latest;
      $display("check: credit %0d left at edge %0d (W + %0d), latest allowed %0d (W + %0d)",
               k + 1, leave_edges[k], leave_edges[k] - window, latest, latest - window);
      if (leave_edges[k] < window + 17) finish_case(0, $sformatf("credit %0d left at edge %0d, before W + 17", k + 1, leave_edges[k]));
      if (late > worst) worst = late;
    end
    detail = $sformatf("last credit at edge %0d, latest allowed %0d", leave_edges[chain_length - 1], window + 16 + LEAVE_SLACK + chain_length);
    if (worst > 0) finish_case(0, $sformatf("late by %0d cycles, %s", worst, detail));
    finish_case(1, detail);
  end

endmodule
