// Behavioural model of the platform's 64 x 64 register file macro.
// The read port registers its address: data appear after the clock edge that
// samples ren_in and stay until the next read. A write masks per bit. A read
// of the word written on the same edge returns the old word.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Only the benches define LMU_BENCH_UPSETS. Synthesis and the Icarus
  // scripts read this model without the bench package that the hook needs.
  always_ff @(posedge wclk) begin
`ifdef LMU_BENCH_UPSETS
    int addresses[$];
    logic [63:0] masks[$];
`endif
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
`ifdef LMU_BENCH_UPSETS
    // upsets queued for this instance
    if (lmu_bench_pkg::upsets_waiting != 0) begin
      lmu_bench_pkg::take_upsets($sformatf("%m"), addresses, masks);
      foreach (addresses[i]) begin
        memory[addresses[i]] <= memory[addresses[i]] ^ masks[i];
      end
    end
`endif
  end

endmodule
