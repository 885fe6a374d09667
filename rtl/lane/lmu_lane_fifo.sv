// Shift FIFO with clock-gated slots, the first of which drives the outputs
module lmu_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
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
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             gated_clk;
    logic             from_next;
    logic             load_on_pop;
    logic             load_on_stay;
    logic             load;
    logic [WIDTH-1:0] slot_q;

    if (i < DEPTH - 1) begin : g_shift
      assign from_next = (count_q > COUNT_W'(i + 1));
    end else begin : g_tail
      assign from_next = 1'b0;
    end

    assign load_on_pop = from_next || (push_offer && (count_q == COUNT_W'(i + 1)));
    assign load_on_stay = push_offer && (count_q == COUNT_W'(i));
    assign load = pop ? load_on_pop : load_on_stay;

    lmu_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot_q <= from_next ? slot[(i + 1) % DEPTH] : push_data;
    end

    assign slot[i] = slot_q;
  end

  assign out_valid = valid_q;
  assign out_data = slot[0];
  assign count = count_q;

endmodule
