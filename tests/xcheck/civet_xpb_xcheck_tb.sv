// Four-state reset check

`timescale 1ns/1ps

module civet_xpb_xcheck_tb;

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

  int errors = 0;
  int checked = 0;
  int credits_seen = 0;
  int beats_seen = 0;
  bit checking = 1'b0;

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

  // Check the control outputs at every falling edge
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ((^({credit_valid, credit_reset, out_valid, out_sop, deq_ready, nonempty}) === 1'bx)) begin
        errors++;
        if (errors <= 10) begin
          $display("xcheck: unknown control output at %0t: credit_valid %b credit_reset %b out_valid %b out_sop %b deq_ready %b",
                   $time, credit_valid, credit_reset, out_valid, out_sop, deq_ready);
        end
      end
      for (int input_index = 0; input_index < 4; input_index++) begin
        credits_seen += credit_valid[input_index] === 1'b1;
      end
    end
  end

  // Check each port's fields while it is valid
  for (genvar input_index = 0; input_index < 4; input_index++) begin : credit_check
    always @(negedge clk) begin
      if (checking && credit_valid[input_index] === 1'b1 && (^(credit_queue[input_index*3 +: 3]) === 1'bx)) begin
        errors++;
        $display("xcheck: unknown credit%0d_queue at %0t", input_index, $time);
      end
    end
  end

  for (genvar output_index = 0; output_index < 8; output_index++) begin : beat_check
    always @(negedge clk) begin
      if (checking && out_valid[output_index] === 1'b1) begin
        beats_seen++;
        if ((^({out_type[output_index*19 +: 19], out_data[output_index*64 +: 64]}) === 1'bx)) begin
          errors++;
          $display("xcheck: unknown beat on out%0d at %0t: type %h data %h", output_index, $time, out_type[output_index*19 +: 19], out_data[output_index*64 +: 64]);
        end
      end
    end
  end

  // Send one pool cell on input 1 to output 2 and read it back
  task automatic send_and_read();
    @(negedge clk);
    in_valid[1] = 1'b1;
    in_type[1] = 19'h00012;
    for (int beat = 0; beat < 16; beat++) begin
      in_sop[1] = beat == 0;
      in_data[1] = {32'hC0DE_0000 | beat, 32'h1234_5678};
      @(negedge clk);
    end
    in_valid[1] = 1'b0;
    in_sop[1] = 1'b0;
    repeat (40) @(negedge clk);
    deq_valid[2] = 1'b1;
    deq_queue[2] = 2'd1;
    @(negedge clk);
    while (deq_ready[2] !== 1'b1) @(negedge clk);
    @(negedge clk);
    deq_valid[2] = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  initial begin
    for (int input_index = 0; input_index < 4; input_index++) begin
      in_type[input_index] = '0;
      in_data[input_index] = '0;
    end
    for (int output_index = 0; output_index < 8; output_index++) begin
      deq_queue[output_index] = '0;
    end
    // Start checking after the fourth rising edge of reset
    // The two synchronizer stages, the distribution register and the units' registers take one edge each.
    $display("xcheck: reset asserted");
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (6) @(negedge clk);
    if (credit_reset !== 4'hf || credit_valid !== 4'h0 || out_valid !== 8'h00 || deq_ready !== 8'h00) begin
      errors++;
      $display("xcheck: outputs not at their reset values during reset");
    end
    rst_n = 1'b1;
    // Wait past edge 0, the 44th rising edge after the release, for the reserve credits
    $display("xcheck: reset released");
    repeat (64) @(negedge clk);
    if (credits_seen == 0) begin
      errors++;
      $display("xcheck: no reserve credit after reset");
    end
    send_and_read();
    if (beats_seen != 16) begin
      errors++;
      $display("xcheck: %0d beats seen, 16 expected", beats_seen);
    end
    $display("xcheck: %0d cycles checked, %0d credits, %0d beats", checked, credits_seen, beats_seen);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
