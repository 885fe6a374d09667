// Testbench types, flit and ring formats, and a SEC-DED encoder written from the interface specification
package lmu_bench_pkg;
  import lmu_pkg::*;

  typedef logic [BEAT_W-1:0] beat_t;
  typedef logic [ADDR_W-1:0] addr_t;

  typedef struct packed {
    beat_t beat1;
    beat_t beat0;
  } line_t;

  // an install a remote die sends to the unit
  typedef struct {
    int source_die;
    addr_t addr;
    int new_slice;
    line_t line;
    int error_beat;
    int error_word;
    int error_flips;
    int error_bit;
    bit poison0;
    bit poison1;
    bit malformed;
    int gap;
    int lane;
    int entry;
    int epoch;
    longint not_before;
  } remote_install_t;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_DIE_ID = 12'h004;
  localparam logic [11:0] REG_NACK_LIMIT = 12'h008;
  localparam logic [11:0] REG_ACK_TIMEOUT = 12'h00c;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_CORE_RESETS_BUSY = 12'h014;
  localparam logic [11:0] REG_CORRECTED = 12'h100;
  localparam logic [11:0] REG_RACE_SENT_WRITE = 12'h104;
  localparam logic [11:0] REG_CREDIT_LOW = 12'h108;
  localparam logic [11:0] REG_MIGRATED = 12'h10c;
  localparam logic [11:0] REG_ABANDONED = 12'h110;
  localparam logic [11:0] REG_STALE_ACKS = 12'h114;
  localparam logic [11:0] REG_LATE_ACKS = 12'h118;
  localparam logic [11:0] REG_NACKS_SENT = 12'h11c;
  localparam logic [11:0] REG_LANDED = 12'h120;
  localparam logic [31:0] ID_VALUE = 32'h4c4d5501;

  // receiver's limit for an open install's beat 1
  localparam int BEAT1_LIMIT = 256;

  // latest arrival of an answer after its install, and the lanes' wait after a power-up reset
  localparam int ANSWER_LIFE = 4096;

  // A landing whose answer is ready within ANSWER_KEPT cycles of its beat 1 at d2d_rx is answered,
  // and one whose answer is not ready within ANSWER_DROPPED cycles is not. In between either is
  // right. ANSWER_MARGIN covers the few cycles from the ports to the entry and back, and
  // ANSWER_FLUSH the ack queue's wait and the adapter's credits in this bench.
  localparam int ANSWER_KEPT = 1024;
  localparam int ANSWER_DROPPED = 2048;
  localparam int ANSWER_MARGIN = 16;
  localparam int ANSWER_FLUSH = 64;

  // code position of every data bit: the i-th position from 3 up that is not a power of two
  function automatic logic [6:0][63:0] check_masks();
    logic [6:0][63:0] masks;
    int position;
    masks = '0;
    position = 3;
    for (int i = 0; i < 64; i++) begin
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int k = 0; k < 7; k++) begin
        masks[k][i] = position[k];
      end
      position++;
    end
    return masks;
  endfunction

  localparam logic [6:0][63:0] CHECK_MASKS = check_masks();

  function automatic logic [7:0] word_check(input logic [63:0] data);
    /* verilator no_inline_task */
    logic [7:0] check;
    for (int k = 0; k < 7; k++) begin
      check[k] = ^(data & CHECK_MASKS[k]);
    end
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  function automatic beat_t encode_beat(input logic [DATA_W-1:0] data);
    /* verilator no_inline_task */
    beat_t beat;
    beat[DATA_W-1:0] = data;
    for (int w = 0; w < WORDS; w++) begin
      beat[DATA_W + 8*w +: 8] = word_check(data[64*w +: 64]);
    end
    return beat;
  endfunction

  function automatic beat_t clean_beat(input beat_t beat);
    /* verilator no_inline_task */
    return encode_beat(beat[DATA_W-1:0]);
  endfunction

  function automatic line_t random_line();
    /* verilator no_inline_task */
    line_t line;
    logic [DATA_W-1:0] data;
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < 8; k++) begin
        data[32*k +: 32] = $urandom;
      end
      if (half == 0) begin
        line.beat0 = encode_beat(data);
      end else begin
        line.beat1 = encode_beat(data);
      end
    end
    return line;
  endfunction

  // flip one bit of a 72-bit code word: 0 to 63 data, 64 to 71 check bits 0 to 7
  function automatic beat_t flip_bit(input beat_t beat, input int word, input int code_bit);
    /* verilator no_inline_task */
    beat_t flipped;
    flipped = beat;
    if (code_bit < 64) begin
      flipped[64*word + code_bit] = ~beat[64*word + code_bit];
    end else begin
      flipped[DATA_W + 8*word + code_bit - 64] = ~beat[DATA_W + 8*word + code_bit - 64];
    end
    return flipped;
  endfunction

  // adapter headers
  function automatic logic [HDR_W-1:0] install0_header(input int dest, input int source,
      input addr_t addr, input int new_slice, input int lane, input int entry, input int epoch,
      input bit poison);
    /* verilator no_inline_task */
    logic [HDR_W-1:0] header;
    header = '0;
    header[1:0] = FLIT_INSTALL0;
    header[4:2] = 3'(dest);
    header[7:5] = 3'(source);
    header[47:8] = addr;
    header[49:48] = 2'(new_slice);
    header[51:50] = 2'(lane);
    header[56:52] = 5'(entry);
    header[58:57] = 2'(epoch);
    header[59] = poison;
    return header;
  endfunction

  function automatic logic [ACK_TAG_W-1:0] ack_slot(input bit nack, input int epoch, input int entry,
      input int lane);
    /* verilator no_inline_task */
    return {nack, 2'(epoch), 5'(entry), 2'(lane)};
  endfunction

  // beat 1 when type is FLIT_INSTALL1, an ack flit when FLIT_ACKS
  function automatic logic [HDR_W-1:0] second_header(input logic [1:0] kind, input int dest,
      input int source, input logic [ACK_TAG_W-1:0] slots[$], input bit poison, input int lane,
      input int entry, input int epoch);
    /* verilator no_inline_task */
    logic [HDR_W-1:0] header;
    header = '0;
    header[1:0] = kind;
    header[4:2] = 3'(dest);
    header[7:5] = 3'(source);
    header[10:8] = 3'(slots.size());
    // slots past the count carry junk, which the receiver must ignore
    for (int k = 0; k < ACK_SLOTS; k++) begin
      header[11 + 10*k +: 10] = (k < slots.size()) ? slots[k] : 10'($urandom);
    end
    if (kind == FLIT_INSTALL1) begin
      header[51] = poison;
      header[53:52] = 2'(lane);
      header[58:54] = 5'(entry);
      header[60:59] = 2'(epoch);
    end
    return header;
  endfunction

  // ring flits
  function automatic logic [RING_W-1:0] ring_flit(input logic [7:0] node, input bit write,
      input bit response, input logic [1:0] status, input logic [11:0] addr, input logic [31:0] data);
    /* verilator no_inline_task */
    return {node, write, response, status, addr, data};
  endfunction

  // directory command fields
  function automatic logic [DIR_CMD_W-1:0] dir_command(input int tag, input int opcode,
      input int slice, input int new_slice, input int new_die, input addr_t addr);
    /* verilator no_inline_task */
    return {14'(tag), 3'(opcode), 2'(slice), 2'(new_slice), 3'(new_die), addr};
  endfunction

  // Upsets of a lane's migration buffer. The bench queues them here and the register file's model
  // takes those meant for it at its next write clock edge, since the bench may not name the macros
  // inside the design. An upset names the lane, the buffer macro and the word address.
  typedef struct {
    int lane;
    int macro;
    int address;
    logic [63:0] mask;
    bit applied;
  } upset_t;

  upset_t upsets[$];
  int upsets_waiting = 0;

  function automatic bit holds_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the waiting upsets of the macro instance at path, marked as applied
  function automatic void take_upsets(input string path, output int addresses[$], output logic [63:0] masks[$]);
    addresses.delete();
    masks.delete();
    foreach (upsets[i]) begin
      if (!upsets[i].applied && holds_text(path, $sformatf("u_lane%0d.", upsets[i].lane))
          && holds_text(path, $sformatf("u_buffer.g_macro[%0d]", upsets[i].macro))) begin
        addresses.push_back(upsets[i].address);
        masks.push_back(upsets[i].mask);
        upsets[i].applied = 1'b1;
        upsets_waiting--;
      end
    end
  endfunction

endpackage
