// Register ring node on ring_clk. Flits for other nodes and responses pass
// through in order; a request for this node is executed and leaves as the
// response in its place. Configuration writes and counter reads cross to the
// core domain by four-phase handshakes, with the buses held while req is high.
module lmu_ring_node
  import lmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  // ring
  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [RING_W-1:0]    ring_in_data,
  output logic                 ring_out_valid,
  input  logic                 ring_out_ready,
  output logic [RING_W-1:0]    ring_out_data,

  // configuration to the core domain
  output logic                 cfg_req,
  input  logic                 cfg_ack,
  output logic [1:0]           cfg_select,
  output logic [DIE_W-1:0]     die_id,
  output logic [3:0]           nack_limit,
  output logic [7:0]           ack_timeout,

  // counter reads in the core domain
  output logic                 read_req,
  input  logic                 read_ack,
  output logic [3:0]           read_index,
  input  logic [15:0]          read_data,

  // core status
  input  logic                 core_up,
  input  logic                 core_busy,
  input  logic [EPOCH_W-1:0]   core_epoch_gray,
  input  logic [2:0]           core_busy_resets_gray
);

  localparam logic [31:0] ID_VALUE = 32'h4c4d5501;

  // synchronizers
  logic                cfg_ack_sync;
  logic                read_ack_sync;
  logic                core_up_sync;
  logic                busy_sync;
  logic [EPOCH_W-1:0]  epoch_gray_sync;
  logic [2:0]          busy_resets_gray_sync;

  lmu_sync u_cfg_ack_sync (
    .clk(clk),
    .async_in(cfg_ack),
    .sync_out(cfg_ack_sync)
  );

  lmu_sync u_read_ack_sync (
    .clk(clk),
    .async_in(read_ack),
    .sync_out(read_ack_sync)
  );

  lmu_sync u_core_up_sync (
    .clk(clk),
    .async_in(core_up),
    .sync_out(core_up_sync)
  );

  lmu_sync u_busy_sync (
    .clk(clk),
    .async_in(core_busy),
    .sync_out(busy_sync)
  );

  // Gray count, so a read while it steps gives the old or the new epoch
  lmu_sync #(
    .WIDTH(EPOCH_W)
  ) u_epoch_sync (
    .clk(clk),
    .async_in(core_epoch_gray),
    .sync_out(epoch_gray_sync)
  );

  lmu_sync #(
    .WIDTH(3)
  ) u_busy_resets_sync (
    .clk(clk),
    .async_in(core_busy_resets_gray),
    .sync_out(busy_resets_gray_sync)
  );

  // input and output flops
  logic                in_valid;
  logic [RING_W-1:0]   in_flit;
  logic                out_valid;
  logic                out_free;
  logic                consume;
  logic [RING_W-1:0]   response;

  assign ring_in_ready = !in_valid & !reset;
  assign ring_out_valid = out_valid & !reset;
  assign out_free = !out_valid | ring_out_ready;

  logic in_clk;
  logic out_clk;

  lmu_clock_gate u_in_gate (
    .clk(clk),
    .enable(ring_in_valid & ring_in_ready),
    .test_enable(test_mode),
    .gated_clk(in_clk)
  );

  lmu_clock_gate u_out_gate (
    .clk(clk),
    .enable(consume),
    .test_enable(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge in_clk) begin
    in_flit <= ring_in_data;
  end

  always_ff @(posedge out_clk) begin
    ring_out_data <= response;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_valid <= (ring_in_valid & ring_in_ready) | (in_valid & !consume);
      out_valid <= consume | (out_valid & !ring_out_ready);
    end
  end

  // request decode
  logic [7:0]   node;
  logic         write;
  logic         is_response;
  logic [11:0]  addr;
  logic [31:0]  wdata;
  logic         request;
  logic         ring_register;
  logic         config_register;
  logic         core_register;

  assign {node, write, is_response} = in_flit[55:46];
  assign addr = in_flit[43:32];
  assign wdata = in_flit[31:0];
  assign request = (node == RING_NODE_ID) & !is_response;
  assign ring_register = (addr[11:5] == 7'd0) & (addr[1:0] == 2'd0) & (addr[4:2] <= 3'd5);
  assign config_register = ring_register & (addr[4:2] >= 3'd1) & (addr[4:2] <= 3'd3);
  assign core_register = (addr[11:6] == 6'h04) & (addr[1:0] == 2'd0) & (addr[5:2] <= 4'd8);

  // execution
  logic         cfg_busy;
  logic         read_have;
  logic [15:0]  read_value;
  logic [15:0]  resets_busy;
  logic [1:0]   status;
  logic [31:0]  register_value;
  logic [31:0]  rdata;
  logic         start_read;
  logic         write_config;

  assign cfg_busy = cfg_req | cfg_ack_sync;

  always_comb begin
    case (addr[4:2])
      3'd0: register_value = ID_VALUE;
      3'd1: register_value = 32'(die_id);
      3'd2: register_value = 32'(nack_limit);
      3'd3: register_value = 32'(ack_timeout);
      3'd4: register_value = {28'd0, epoch_gray_sync[1], epoch_gray_sync[1] ^ epoch_gray_sync[0], busy_sync, core_up_sync};
      default: register_value = 32'(resets_busy);
    endcase
  end

  always_comb begin
    consume = 1'b0;
    start_read = 1'b0;
    write_config = 1'b0;
    status = RING_OK;
    rdata = register_value;
    if (in_valid && out_free) begin
      if (!request) begin
        consume = 1'b1;
      end else if (ring_register) begin
        consume = !(write && config_register && cfg_busy);
        write_config = consume & write & config_register;
      end else if (!core_register) begin
        consume = 1'b1;
        status = RING_BAD_ADDRESS;
        rdata = '0;
      end else if (read_have) begin
        consume = 1'b1;
        rdata = 32'(read_value);
      end else if (!read_req && !core_up_sync) begin
        consume = 1'b1;
        status = RING_CORE_RESET;
        rdata = '0;
      end else if (write) begin
        consume = 1'b1;
      end
    end
    if (in_valid && request && core_register && core_up_sync && !write && !read_have && !read_req && !read_ack_sync) begin
      start_read = 1'b1;
    end
    response = request ? {node, write, 1'b1, status, addr, write ? wdata : rdata} : in_flit;
  end

  // handshakes
  always_ff @(posedge clk) begin
    if (start_read) begin
      read_index <= addr[5:2];
    end
    if (write_config) begin
      cfg_select <= addr[3:2];
    end
    if (read_req && read_ack_sync) begin
      read_value <= read_data;
    end
    if (reset) begin
      read_req <= 1'b0;
      read_have <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      read_req <= start_read | (read_req & !read_ack_sync);
      read_have <= (read_req & read_ack_sync) | (read_have & !consume);
      cfg_req <= write_config | (cfg_req & !cfg_ack_sync);
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (reset) begin
      die_id <= '0;
      nack_limit <= 4'd3;
      ack_timeout <= 8'd64;
    end else if (write_config) begin
      case (addr[4:2])
        3'd1: die_id <= wdata[DIE_W-1:0];
        3'd2: nack_limit <= wdata[3:0];
        default: ack_timeout <= wdata[7:0];
      endcase
    end
  end

  // Core resets that began while busy, added up from the steps of the core's
  // Gray count, saturating. Busy resets start at least four core cycles apart,
  // so at most three fall between two samples, well inside the count's eight.
  logic [2:0]   busy_resets;
  logic [2:0]   busy_resets_seen;
  logic [2:0]   busy_resets_new;
  logic [16:0]  resets_busy_total;

  assign busy_resets = {busy_resets_gray_sync[2], busy_resets_gray_sync[2] ^ busy_resets_gray_sync[1],
                        ^busy_resets_gray_sync};
  assign busy_resets_new = busy_resets - busy_resets_seen;
  assign resets_busy_total = 17'(resets_busy) + 17'(busy_resets_new);

  always_ff @(posedge clk) begin
    busy_resets_seen <= busy_resets;
    if (reset) begin
      resets_busy <= '0;
    end else begin
      resets_busy <= resets_busy_total[15:0] | {16{resets_busy_total[16]}};
    end
  end

endmodule
