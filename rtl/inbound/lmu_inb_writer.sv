// Slice writes of checked lines, one line at a time, beat 0 then beat 1. The
// landing buffer's read output keeps its word until the next read, so it is
// the stage before the output register. A skid register behind it lets the
// buffer be read from registered state alone, because wr_ready arrives too
// late to decide a macro read. The low 32 address bits come from the check
// word of beat 0, the rest from the entry.
module lmu_inb_writer
  import lmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  // landing entries
  input  logic [LANDING_DEPTH-1:0]              entry_ready,
  input  logic [LANDING_DEPTH-1:0][ADDR_W-33:0] entry_high,
  input  logic [LANDING_DEPTH-1:0][SLICE_W-1:0] entry_slice,
  output logic [LANDING_DEPTH-1:0]              write_select,

  // landing buffer read
  output logic                                  read_enable,
  output logic [5:0]                            read_address,
  input  logic [BEAT_W-1:0]                     read_data,
  input  logic [31:0]                           read_info,

  // slice write port
  output logic                                  wr_valid,
  input  logic                                  wr_ready,
  output logic [SLICE_W-1:0]                    wr_slice,
  output logic                                  wr_beat,
  output logic [ADDR_W-1:0]                     wr_addr,
  output logic [ENTRY_W-1:0]                    wr_entry,
  output logic [BEAT_W-1:0]                     wr_data,

  output logic                                  write_busy
);

  localparam int HIGH_W = ADDR_W - 32;

  // Next line, picked ahead. Entries take turns from the one above the last
  // pick, since beat 0 takes the lowest free entry and a lowest-first pick
  // would pass over a high entry while the stream refills the low ones.
  logic                     ready_found;
  logic [ENTRY_W-1:0]       ready_index;
  logic [LANDING_DEPTH-1:0] ready_grant;
  logic [LANDING_DEPTH-1:0] turn_above;
  logic                     upper_found;
  logic [ENTRY_W-1:0]       upper_index;
  logic [LANDING_DEPTH-1:0] upper_grant;
  logic [ENTRY_W-1:0]       lower_index;
  logic [LANDING_DEPTH-1:0] lower_grant;

  lmu_inb_priority #(.WIDTH(LANDING_DEPTH)) u_upper (
    .request(entry_ready & turn_above),
    .found(upper_found),
    .index(upper_index),
    .grant(upper_grant)
  );

  lmu_inb_priority #(.WIDTH(LANDING_DEPTH)) u_lower (
    .request(entry_ready),
    .found(ready_found),
    .index(lower_index),
    .grant(lower_grant)
  );

  assign ready_index = upper_found ? upper_index : lower_index;
  assign ready_grant = upper_found ? upper_grant : lower_grant;

  logic                     next_valid;
  logic                     next_fresh;
  logic [ENTRY_W-1:0]       next_index;
  logic [LANDING_DEPTH-1:0] next_grant;
  logic [SLICE_W-1:0]       next_slice;
  logic [HIGH_W-1:0]        next_high;

  always_comb begin
    next_slice = '0;
    next_high = '0;
    for (int k = 0; k < LANDING_DEPTH; k++) begin
      next_slice = next_slice | (entry_slice[k] & {SLICE_W{next_grant[k]}});
      next_high = next_high | (entry_high[k] & {HIGH_W{next_grant[k]}});
    end
  end

  // line being read
  logic               current_valid;
  logic [ENTRY_W-1:0] current_index;
  logic               current_beat;
  logic [SLICE_W-1:0] current_slice;
  logic [HIGH_W-1:0]  current_high;

  // beat on the buffer output
  logic               macro_full;
  logic [ENTRY_W-1:0] macro_index;
  logic               macro_beat;
  logic [SLICE_W-1:0] macro_slice;
  logic [HIGH_W-1:0]  macro_high;

  // beat parked while the output register waits
  logic               skid_full;
  logic [BEAT_W-1:0]  skid_data;
  logic [31:0]        skid_info;
  logic [ENTRY_W-1:0] skid_index;
  logic               skid_beat;
  logic [SLICE_W-1:0] skid_slice;
  logic [HIGH_W-1:0]  skid_high;

  logic output_free;
  logic output_load;
  logic source_beat;
  logic macro_move;
  logic issue;
  logic finish;
  logic promote;
  logic next_load;
  logic write_take;

  // The buffer output moves on whenever the skid register is empty, into the
  // output register or, if that one stalls, into the skid register. So the
  // read enable and address come from flops only, and wr_ready decides just
  // the output and skid registers.
  assign macro_move = macro_full & ~skid_full;
  assign issue = current_valid & ~(macro_full & skid_full);
  assign finish = issue & current_beat;
  assign promote = next_valid & (~current_valid | finish);

  assign output_free = ~wr_valid | wr_ready;
  assign output_load = output_free & (skid_full | macro_full);
  assign source_beat = skid_full ? skid_beat : macro_beat;

  // Refilling only an empty next register keeps wr_ready out of the entry
  // states. The refill takes one cycle and a line takes two, so no beat is
  // lost. The picked entry leaves the ready state in the cycle after the pick,
  // while the next register is full and picks nothing.
  assign next_load = ~next_valid;
  assign write_take = next_load & ready_found;
  assign write_select = next_grant & {LANDING_DEPTH{next_fresh}};

  assign read_enable = issue;
  assign read_address = {current_index, current_beat};

  // line selection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_above <= '0;
      next_valid <= 1'b0;
      next_fresh <= 1'b0;
      current_valid <= 1'b0;
      macro_full <= 1'b0;
      skid_full <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      next_fresh <= write_take;
      if (write_take) begin
        for (int k = 0; k < LANDING_DEPTH; k++) begin
          turn_above[k] <= (ENTRY_W'(k) > ready_index);
        end
      end
      if (next_load) begin
        next_valid <= ready_found;
      end else if (promote) begin
        next_valid <= 1'b0;
      end
      current_valid <= promote | (current_valid & ~finish);
      macro_full <= issue | (macro_full & ~macro_move);
      if (skid_full) begin
        skid_full <= ~output_free;
      end else begin
        skid_full <= macro_move & ~output_free;
      end
      if (output_free) begin
        wr_valid <= skid_full | macro_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      next_index <= ready_index;
      next_grant <= ready_grant;
    end
    if (promote) begin
      current_index <= next_index;
      current_slice <= next_slice;
      current_high <= next_high;
      current_beat <= 1'b0;
    end else if (issue) begin
      current_beat <= 1'b1;
    end
    if (issue) begin
      macro_index <= current_index;
      macro_beat <= current_beat;
      macro_slice <= current_slice;
      macro_high <= current_high;
    end
  end

  // The skid register loads on every move of the buffer output, also when
  // the beat goes straight on, so its clock gate needs no wr_ready.
  logic skid_clk;

  lmu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(macro_move),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data;
    skid_info <= read_info;
    skid_index <= macro_index;
    skid_beat <= macro_beat;
    skid_slice <= macro_slice;
    skid_high <= macro_high;
  end

  // output register, gated because it is wide and loads only on a move
  logic              beat_clk;
  logic              address_clk;
  logic [HIGH_W-1:0] wr_high;
  logic [31:0]       wr_low;

  lmu_clock_gate u_beat_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(test_mode),
    .gated_clk(beat_clk)
  );

  // The address gate opens for every beat 0 that waits to move, and wr_ready
  // holds the register on the D side instead. The gate's clock is early, so
  // wr_ready at its enable would leave almost no slack.
  lmu_clock_gate u_address_gate (
    .clk(clk),
    .enable((skid_full | macro_full) & ~source_beat),
    .test_enable(test_mode),
    .gated_clk(address_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (skid_full) begin
      wr_data <= skid_data;
      wr_beat <= skid_beat;
      wr_entry <= skid_index;
      wr_slice <= skid_slice;
      wr_high <= skid_high;
    end else begin
      wr_data <= read_data;
      wr_beat <= macro_beat;
      wr_entry <= macro_index;
      wr_slice <= macro_slice;
      wr_high <= macro_high;
    end
  end

  always_ff @(posedge address_clk) begin
    if (output_free) begin
      wr_low <= skid_full ? skid_info : read_info;
    end
  end

  assign wr_addr = {wr_high, wr_low};

  assign write_busy = next_valid | current_valid | macro_full | skid_full | wr_valid;

endmodule
