// Two-flop synchronizer into clk whose first stage an outside reset also sets
module fts_sync2_set (
  input  logic clk,
  input  logic rst_n,
  input  logic set_n,
  input  logic d,
  output logic q
);

  logic first_rst_n;
  logic stage1;
  logic stage2;

  // Only the first stage takes the outside set, so the level that the logic
  // behind q sees still changes at clock edges, one edge after the set.
  assign first_rst_n = rst_n & set_n;

  always_ff @(posedge clk or negedge first_rst_n) begin
    if (!first_rst_n) begin
      stage1 <= 1'b1;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b1;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
