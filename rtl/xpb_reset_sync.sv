// Reset synchronizer

module xpb_reset_sync #(
  parameter int HOLD_CYCLES = 40
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic                   first_stage_n;
  logic                   released;
  logic [COUNT_WIDTH-1:0] hold_count;

  // Sample rst_n on two plain flops
  // Both edges of rst_n then act at a clock edge, so no other flop sees the pin change between
  // edges. The cells are instantiated so that the flow can keep them off the scan chains.
  DFFHQNx1_ASAP7_75t_R first_stage (
    .CLK(clk),
    .D  (rst_n),
    .QN (first_stage_n)
  );

  DFFHQNx1_ASAP7_75t_R second_stage (
    .CLK(clk),
    .D  (first_stage_n),
    .QN (released)
  );

  // Hold reset after the release
  // The count restarts at every edge that still sees reset, so even a pulse that one edge samples
  // gives a reset longer than the link round trip.
  always_ff @(posedge clk) begin
    if (!released) begin
      hold_count <= COUNT_WIDTH'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // Bypass in scan test so the pin controls reset directly
  assign reset = scan_mode ? !rst_n : (!released || hold_count != '0);

endmodule
