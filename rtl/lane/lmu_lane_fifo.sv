// Shift FIFO with clock-gated slots, the first of which drives the outputs
module lmu_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  // Widest group of a slot's bits behind one clock gate. A wide slot gets
  // several gates on the same enable, so that each gated branch is short
  // and its gate sits late enough in the tree for an enable that arrives
  // late in the cycle.
  parameter int GATE_W = WIDTH,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               push,
  input  logic               push_offer,
  input  logic [WIDTH-1:0]   push_data,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [WIDTH-1:0]   out_data,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]   slot [DEPTH];
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic               valid_q;
  logic               pop;

  assign pop = valid_q && out_ready;
  assign count_next = count_q + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      valid_q <= (count_next != '0);
    end
  end

  // A slot takes its successor on a pop, or the pushed word at the tail.
  // Which of the two it takes follows from the count alone, and out_ready,
  // which arrives late, steers only the gate enables and not the wide data
  // muxes. The gates open on push_offer, which holds whenever push does and
  // is known earlier. A word loaded without a push lands in a slot beyond
  // the count and is never read.
  localparam int GATES = (WIDTH + GATE_W - 1) / GATE_W;
  localparam int GROUP_W = (WIDTH + GATES - 1) / GATES;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             from_next;
    logic             load_on_pop;
    logic             load_on_stay;
    logic             load;
    logic [WIDTH-1:0] slot_next;

    if (i < DEPTH - 1) begin : g_shift
      assign from_next = (count_q > COUNT_W'(i + 1));
    end else begin : g_tail
      assign from_next = 1'b0;
    end

    assign load_on_pop = from_next || (push_offer && (count_q == COUNT_W'(i + 1)));
    assign load_on_stay = push_offer && (count_q == COUNT_W'(i));
    assign load = pop ? load_on_pop : load_on_stay;
    assign slot_next = from_next ? slot[(i + 1) % DEPTH] : push_data;

    for (genvar g = 0; g < GATES; g++) begin : g_group
      localparam int LO = g * GROUP_W;
      localparam int W = (LO + GROUP_W > WIDTH) ? WIDTH - LO : GROUP_W;
      logic         gated_clk;
      logic [W-1:0] group_q;

      lmu_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(test_mode),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        group_q <= slot_next[LO +: W];
      end

      assign slot[i][LO +: W] = group_q;
    end
  end

  assign out_valid = valid_q;
  assign out_data = slot[0];
  assign count = count_q;

endmodule
