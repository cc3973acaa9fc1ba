// Reduction of the tile sums into the two DAC outputs.
// Each of the four lanes (dac0 I and Q, dac1 I and Q) adds the tiles in its
// output's mask, shifts right rounding to nearest with ties away from zero, and
// saturates to 16 bits, one register stage each. The DAC registers load zero
// while BIST is active. out_clamped flags each output whose I or Q register
// loads a clamped value at the next edge.
module fts_reduction
  import fts_pkg::N_TILES;
  import fts_pkg::SUM_W;
  import fts_pkg::RED_W;
  import fts_pkg::DAC_W;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [SUM_W-1:0] chain_i [N_TILES],
  input  logic [SUM_W-1:0] chain_q [N_TILES],
  input  logic [3:0]       out0_mask,
  input  logic [3:0]       out0_shift,
  input  logic [3:0]       out1_mask,
  input  logic [3:0]       out1_shift,
  input  logic             bist_active,
  output logic [DAC_W-1:0] dac0_i,
  output logic [DAC_W-1:0] dac0_q,
  output logic [DAC_W-1:0] dac1_i,
  output logic [DAC_W-1:0] dac1_q,
  output logic [1:0]       out_clamped
);

  localparam logic signed [RED_W-1:0] DAC_MAX = RED_W'(2 ** (DAC_W - 1) - 1);
  localparam logic signed [RED_W-1:0] DAC_MIN = -RED_W'(2 ** (DAC_W - 1));

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0]              mask;
    logic [3:0]              shift;
    logic signed [RED_W-1:0] term [N_TILES];
    logic signed [RED_W-1:0] masked_sum;
    logic signed [RED_W-1:0] sum;
    logic [RED_W-1:0]        fraction_mask;
    logic [RED_W-1:0]        half_mask;
    logic                    half;
    logic                    sticky;
    logic                    round_up;
    logic signed [RED_W-1:0] quotient;
    logic signed [RED_W-1:0] shifted;
    logic signed [RED_W-1:0] rounded;
    logic [DAC_W-1:0]        dac;
    logic                    clamp;

    assign mask = (lane < 2) ? out0_mask : out1_mask;
    assign shift = (lane < 2) ? out0_shift : out1_shift;

    // masked sum, added as a tree to keep the carry chains short
    for (genvar k = 0; k < N_TILES; k++) begin : g_term
      assign term[k] = mask[k] ? RED_W'(signed'(lane % 2 == 0 ? chain_i[k] : chain_q[k])) : '0;
    end

    assign masked_sum = (term[0] + term[1]) + (term[2] + term[3]);

    always_ff @(posedge clk) begin
      sum <= masked_sum;
    end

    // Rounding shift. The sum is shifted first and then incremented when the
    // bits shifted out are at least one half, or more than one half for a
    // negative sum, which gives ties away from zero without a wide bias add.
    assign fraction_mask = (RED_W'(1) << shift) - RED_W'(1);
    assign half_mask = fraction_mask ^ (fraction_mask >> 1);
    assign half = |(sum & half_mask);
    assign sticky = |(sum & (fraction_mask >> 1));
    assign round_up = half && (!sum[RED_W-1] || sticky);
    assign quotient = sum >>> shift;
    assign shifted = quotient + RED_W'(round_up);

    always_ff @(posedge clk) begin
      rounded <= shifted;
    end

    // saturation into the DAC register
    assign clamp = !bist_active && (rounded > DAC_MAX || rounded < DAC_MIN);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dac <= '0;
      end else if (bist_active) begin
        dac <= '0;
      end else if (rounded > DAC_MAX) begin
        dac <= DAC_MAX[DAC_W-1:0];
      end else if (rounded < DAC_MIN) begin
        dac <= DAC_MIN[DAC_W-1:0];
      end else begin
        dac <= rounded[DAC_W-1:0];
      end
    end
  end

  assign dac0_i = g_lane[0].dac;
  assign dac0_q = g_lane[1].dac;
  assign dac1_i = g_lane[2].dac;
  assign dac1_q = g_lane[3].dac;

  assign out_clamped[0] = g_lane[0].clamp || g_lane[1].clamp;
  assign out_clamped[1] = g_lane[2].clamp || g_lane[3].clamp;

endmodule
