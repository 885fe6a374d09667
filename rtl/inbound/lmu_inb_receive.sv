// Receive side of the inbound partition. Each beat is registered, checked and
// corrected in the next cycle, and written to the landing buffer one cycle
// later, with the low 32 address bits beside the check bits. We keep one open
// install per source die: beat 0 takes the lowest free landing entry, beat 1
// closes it, and whatever breaks that pairing (a second beat 0, a foreign
// beat 1) is nacked. An install whose beat 1 has not come 256 cycles after its
// beat 0 is dropped without a nack, and its late beat 1 is nacked alone.
module lmu_inb_receive
  import lmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // decoded install beats
  input  logic                                  rx_valid,
  input  logic                                  rx_beat,
  input  logic                                  rx_poison,
  input  logic [DIE_W-1:0]                      rx_src_die,
  input  logic [LANE_W-1:0]                     rx_src_lane,
  input  logic [ENTRY_W-1:0]                    rx_entry,
  input  logic [EPOCH_W-1:0]                    rx_epoch,
  input  logic [ADDR_W-1:0]                     rx_addr,
  input  logic [SLICE_W-1:0]                    rx_slice,
  input  logic [BEAT_W-1:0]                     rx_data,

  // landing entries
  input  logic [LANDING_DEPTH-1:0]              entry_free,
  output logic                                  probe_valid,
  input  logic                                  probe_hit,
  output logic [LANDING_DEPTH-1:0]              alloc_select,
  output logic                                  arrive_valid,
  output logic [ENTRY_W-1:0]                    arrive_index,
  output logic                                  arrive_taken,
  output logic [ADDR_W-1:0]                     alloc_addr,
  output logic [SLICE_W-1:0]                    alloc_slice,
  output logic [DIE_W-1:0]                      alloc_die,
  output logic [LANE_W-1:0]                     alloc_lane,
  output logic [ENTRY_W-1:0]                    alloc_entry,
  output logic [EPOCH_W-1:0]                    alloc_epoch,
  output logic                                  land_valid,
  output logic [ENTRY_W-1:0]                    land_index,
  output logic                                  land_bad,
  output logic [LANDING_DEPTH-1:0]              discard,
  output logic [LANDING_DEPTH-1:0]              expire,

  // landing buffer write
  output logic                                  buffer_write,
  output logic [5:0]                            buffer_address,
  output logic [BEAT_W-1:0]                     buffer_data,
  output logic [31:0]                           buffer_info,

  // nacks without a landing entry
  output logic [1:0]                            nack_push,
  output logic [1:0][DIE_W-1:0]                 nack_die,
  output logic [1:0][ACK_TAG_W-1:0]             nack_tag,

  output logic                                  receive_busy,
  output logic [2:0]                            stat_corrected
);

  localparam logic [1:0] MODE_ENTRY = 2'd0;
  localparam logic [1:0] MODE_FULL = 2'd1;
  localparam logic [1:0] MODE_DUPLICATE = 2'd2;
  localparam int DIES = 1 << DIE_W;
  localparam logic [7:0] AGE_LIMIT = 8'd255;

  // input flops, with the source die decoded on the way in
  logic                rx_valid_q;
  logic                rx_beat_q;
  logic                rx_poison_q;
  logic [DIE_W-1:0]    rx_die_q;
  logic [DIES-1:0]     rx_die_select;
  logic [LANE_W-1:0]   rx_lane_q;
  logic [ENTRY_W-1:0]  rx_entry_q;
  logic [EPOCH_W-1:0]  rx_epoch_q;
  logic [ADDR_W-1:0]   rx_addr_q;
  logic [SLICE_W-1:0]  rx_slice_q;
  logic [BEAT_W-1:0]   rx_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      rx_die_select <= '0;
    end else begin
      rx_valid_q <= rx_valid;
      for (int d = 0; d < DIES; d++) begin
        rx_die_select[d] <= rx_valid & (rx_src_die == DIE_W'(d));
      end
    end
  end

  always_ff @(posedge clk) begin
    rx_beat_q <= rx_beat;
    rx_poison_q <= rx_poison;
    rx_die_q <= rx_src_die;
    rx_lane_q <= rx_src_lane;
    rx_entry_q <= rx_entry;
    rx_epoch_q <= rx_epoch;
    rx_addr_q <= rx_addr;
    rx_slice_q <= rx_slice;
    rx_data_q <= rx_data;
  end

  // word checks
  logic [BEAT_W-1:0] corrected;
  logic [WORDS-1:0]  word_single;
  logic [WORDS-1:0]  word_uncorrectable;
  logic              beat_bad;

  for (genvar w = 0; w < WORDS; w++) begin : g_check
    lmu_inb_word_check u_check (
      .data(rx_data_q[64*w +: 64]),
      .check(rx_data_q[DATA_W + 8*w +: 8]),
      .corrected(corrected[64*w +: 64]),
      .fresh_check(corrected[DATA_W + 8*w +: 8]),
      .single(word_single[w]),
      .uncorrectable(word_uncorrectable[w])
    );
  end

  assign beat_bad = rx_poison_q | (|word_uncorrectable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_corrected <= '0;
    end else if (rx_valid_q) begin
      stat_corrected <= 3'(word_single[0]) + 3'(word_single[1]) + 3'(word_single[2]) + 3'(word_single[3]);
    end else begin
      stat_corrected <= '0;
    end
  end

  // open install per source die
  logic [DIES-1:0]                open_valid;
  logic [DIES-1:0][1:0]           open_mode;
  logic [DIES-1:0][ENTRY_W-1:0]   open_landing;
  logic [DIES-1:0][LANE_W-1:0]    open_lane;
  logic [DIES-1:0][ENTRY_W-1:0]   open_entry;
  logic [DIES-1:0][EPOCH_W-1:0]   open_epoch;
  logic [DIES-1:0][7:0]           open_age;
  logic [DIES-1:0]                open_bad;

  logic               beat0;
  logic               beat1;
  logic [DIES-1:0]    tag_match;
  logic               own_open;
  logic               own_match;
  logic               own_bad;
  logic               close_open;
  logic               drop_open;
  logic [1:0]         own_mode;
  logic [ENTRY_W-1:0] own_landing;
  logic [ACK_TAG_W-1:0] own_nack_tag;

  assign beat0 = rx_valid_q & ~rx_beat_q;
  assign beat1 = rx_valid_q & rx_beat_q;

  // every record is compared at once, the source die picks one
  always_comb begin
    own_open = 1'b0;
    own_match = 1'b0;
    own_bad = 1'b0;
    own_mode = '0;
    own_landing = '0;
    own_nack_tag = '0;
    for (int d = 0; d < DIES; d++) begin
      tag_match[d] = open_valid[d]
                   & (open_lane[d] == rx_lane_q)
                   & (open_entry[d] == rx_entry_q)
                   & (open_epoch[d] == rx_epoch_q);
      own_open = own_open | (rx_die_select[d] & open_valid[d]);
      own_match = own_match | (rx_die_select[d] & tag_match[d]);
      own_bad = own_bad | (rx_die_select[d] & open_bad[d]);
      own_mode = own_mode | (open_mode[d] & {2{rx_die_select[d]}});
      own_landing = own_landing | (open_landing[d] & {ENTRY_W{rx_die_select[d]}});
      own_nack_tag = own_nack_tag
                   | ({1'b1, open_epoch[d], open_entry[d], open_lane[d]} & {ACK_TAG_W{rx_die_select[d]}});
    end
  end

  assign close_open = beat1 & own_match;
  assign drop_open = own_open & ~close_open;

  // new install
  logic                     free_found;
  logic [ENTRY_W-1:0]       free_index;
  logic [LANDING_DEPTH-1:0] free_grant;
  logic [1:0]               new_mode;
  logic                     alloc_valid;

  lmu_inb_priority #(.WIDTH(LANDING_DEPTH)) u_free (
    .request(entry_free),
    .found(free_found),
    .index(free_index),
    .grant(free_grant)
  );

  assign probe_valid = beat0;
  assign alloc_valid = beat0 & ~probe_hit & free_found;
  assign alloc_select = free_grant & {LANDING_DEPTH{alloc_valid}};

  // a beat 0 that will take an entry, for the hold decision of this cycle
  assign arrive_valid = beat0 & free_found;
  assign arrive_index = free_index;
  assign arrive_taken = alloc_valid;
  assign alloc_addr = rx_addr_q;
  assign alloc_slice = rx_slice_q;
  assign alloc_die = rx_die_q;
  assign alloc_lane = rx_lane_q;
  assign alloc_entry = rx_entry_q;
  assign alloc_epoch = rx_epoch_q;

  always_comb begin
    if (probe_hit) begin
      new_mode = MODE_DUPLICATE;
    end else if (free_found) begin
      new_mode = MODE_ENTRY;
    end else begin
      new_mode = MODE_FULL;
    end
  end

  // beat 1 limit, one die a cycle
  logic [DIES-1:0]      expired;
  logic                 timeout;
  logic [DIES-1:0]      timeout_grant;
  logic [1:0]           timeout_mode;
  logic [ENTRY_W-1:0]   timeout_landing;

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      expired[d] = open_valid[d] & (open_age[d] == AGE_LIMIT) & ~rx_die_select[d];
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  lmu_inb_priority #(.WIDTH(DIES)) u_expired (
    .request(expired),
    .found(timeout),
    .index(),
    .grant(timeout_grant)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    timeout_mode = '0;
    timeout_landing = '0;
    for (int d = 0; d < DIES; d++) begin
      timeout_mode = timeout_mode | (open_mode[d] & {2{timeout_grant[d]}});
      timeout_landing = timeout_landing | (open_landing[d] & {ENTRY_W{timeout_grant[d]}});
    end
  end

  // Landings, discards and nacks act one cycle later. This keeps the record
  // lookup and the word check out of the entry state logic, at the cost of a
  // landing entry matching one cycle longer after a discard.
  logic               drop_valid;
  logic [ENTRY_W-1:0] drop_index;
  logic               expire_valid;
  logic [ENTRY_W-1:0] expire_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      drop_valid <= 1'b0;
      expire_valid <= 1'b0;
      nack_push <= '0;
    end else begin
      land_valid <= close_open & (own_mode == MODE_ENTRY);
      drop_valid <= drop_open & (own_mode == MODE_ENTRY);
      expire_valid <= timeout & (timeout_mode == MODE_ENTRY);
      nack_push[0] <= (drop_open & (own_mode != MODE_ENTRY)) | (close_open & (own_mode == MODE_FULL));
      nack_push[1] <= beat1 & ~close_open;
    end
  end

  always_ff @(posedge clk) begin
    land_index <= own_landing;
    land_bad <= own_bad | beat_bad;
    drop_index <= own_landing;
    expire_index <= timeout_landing;
    nack_die[0] <= rx_die_q;
    nack_tag[0] <= own_nack_tag;
    nack_die[1] <= rx_die_q;
    nack_tag[1] <= {1'b1, rx_epoch_q, rx_entry_q, rx_lane_q};
  end

  always_comb begin
    for (int k = 0; k < LANDING_DEPTH; k++) begin
      discard[k] = drop_valid & (drop_index == ENTRY_W'(k));
      expire[k] = expire_valid & (expire_index == ENTRY_W'(k));
    end
  end

  // open install records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= '0;
    end else begin
      for (int d = 0; d < DIES; d++) begin
        if (rx_die_select[d]) begin
          open_valid[d] <= beat0;
        end else if (timeout && timeout_grant[d]) begin
          open_valid[d] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIES; d++) begin
      if (rx_die_select[d] && !rx_beat_q) begin
        open_mode[d] <= new_mode;
        open_landing[d] <= free_index;
        open_lane[d] <= rx_lane_q;
        open_entry[d] <= rx_entry_q;
        open_epoch[d] <= rx_epoch_q;
        open_bad[d] <= beat_bad;
        open_age[d] <= '0;
      end else if (open_valid[d] && open_age[d] != AGE_LIMIT) begin
        open_age[d] <= open_age[d] + 8'd1;
      end
    end
  end

  // a beat counts from its input flop until it has reached an entry or a nack
  assign receive_busy = rx_valid_q | (|open_valid) | land_valid | drop_valid | (|nack_push) | buffer_write;

  // landing buffer write, one cycle after the check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= alloc_valid | (close_open & (own_mode == MODE_ENTRY));
    end
  end

  always_ff @(posedge clk) begin
    buffer_address <= {alloc_valid ? free_index : own_landing, rx_beat_q};
    buffer_data <= corrected;
    buffer_info <= rx_addr_q[31:0];
  end

endmodule
