// Group of a line address for the checked-write counts: an XOR fold of its low bits
module lmu_top_line_group
  import lmu_pkg::*;
#(
  parameter int GROUP_W = 3
) (
  input  logic [ADDR_W-1:0]  addr,
  output logic [GROUP_W-1:0] group
);

  localparam int FOLD_W = 24;

  always_comb begin
    group = '0;
    for (int i = 0; i < FOLD_W; i += GROUP_W) begin
      group = group ^ addr[i +: GROUP_W];
    end
  end

endmodule
