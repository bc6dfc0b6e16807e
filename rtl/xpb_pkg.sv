// Civet-XPB parameters

package xpb_pkg;

  localparam int NUM_BANKS = 16;
  localparam int NUM_INPUTS = 4;
  localparam int NUM_OUTPUTS = 8;
  localparam int NUM_QUEUES = NUM_INPUTS * NUM_OUTPUTS;
  localparam int NUM_CELLS = 256;
  localparam int ADDRESS_WIDTH = 8;
  localparam int PHASE_WIDTH = 4;
  localparam int TYPE_WIDTH = 19;
  localparam int DATA_WIDTH = 64;
  localparam int QUEUE_WIDTH = 5;
  localparam int LENGTH_WIDTH = 9;
  localparam int LINK_DATA_WIDTH = ADDRESS_WIDTH + TYPE_WIDTH;
  localparam int LINK_CODE_WIDTH = 34;
  localparam int CELL_BUDGET = NUM_CELLS - NUM_INPUTS;

  // Two credits per queue carry one cell a rotation over the link round trip
  localparam int MIN_RESERVE = 2;

  // Rotation offsets: link k uses bank (n + offset) mod NUM_BANKS at edge n
  // Keep the offsets in flat vectors, four bits a link, because Icarus reads no array parameter
  localparam logic [NUM_INPUTS*PHASE_WIDTH-1:0] INPUT_OFFSETS = 16'hC840;
  localparam logic [NUM_OUTPUTS*PHASE_WIDTH-1:0] OUTPUT_OFFSETS = 32'hA976_5321;

  function automatic logic [PHASE_WIDTH-1:0] input_offset(input int source);
    return INPUT_OFFSETS[source*PHASE_WIDTH +: PHASE_WIDTH];
  endfunction

  function automatic logic [PHASE_WIDTH-1:0] output_offset(input int destination);
    return OUTPUT_OFFSETS[destination*PHASE_WIDTH +: PHASE_WIDTH];
  endfunction

  // Read slot starts two edges after the dequeue edge
  localparam int DEQUEUE_LEAD = 2;

endpackage
