// Memory BIST access from the west-edge bus.
// On bist_en the block first spends one QUIET clock with every functional memory
// enable off, then raises BIST_EN on all eight macros (ON). When bist_en falls,
// EXIT drops BIST_EN and keeps the functional enables off for one more clock.
// The selected macro port gets BIST_MEN, and its capture register is returned on
// bist_dout three clocks after the access is sampled at the pins. A compute reset
// ends BIST at the first clock edge after rst_n falls.
module fts_bist
  import fts_pkg::N_TILES;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,
  output logic        bist_ready,
  output logic        active,
  output logic        macro_bist_en,
  output logic [3:0]  delay_a_men,
  output logic [3:0]  delay_b_men,
  output logic [3:0]  coef_men,
  output logic        bus_wen,
  output logic        bus_ren,
  output logic [8:0]  bus_addr,
  output logic [63:0] bus_din,
  output logic [63:0] bus_bm,
  input  logic [15:0] delay_capture_a [N_TILES],
  input  logic [15:0] delay_capture_b [N_TILES],
  input  logic [63:0] coef_capture [N_TILES]
);

  typedef enum logic [1:0] {
    OFF   = 2'd0,
    QUIET = 2'd1,
    ON    = 2'd2,
    EXIT  = 2'd3
  } bist_state_t;

  bist_state_t state;
  logic        bist_en_reg;
  logic        bus_enable;
  logic        bus_clk;
  logic [3:0]  sel_reg;
  logic        men_reg;
  logic [3:0]  sel_delay [2];
  logic        macro_enable_reg;
  logic [1:0]  active_delay;
  logic [63:0] dout_next;

  // bist_en pin register
  always_ff @(posedge clk) begin
    bist_en_reg <= bist_en;
  end

  // state
  always_ff @(posedge clk) begin
    if (mem_rst) begin
      state <= OFF;
    end else begin
      case (state)
        OFF: begin
          if (bist_en_reg) begin
            state <= QUIET;
          end
        end
        QUIET: begin
          state <= ON;
        end
        ON: begin
          if (!bist_en_reg) begin
            state <= EXIT;
          end
        end
        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  assign active = state != OFF;

  // BIST_EN follows ON one clock late, so the functional ports are idle for a
  // whole clock on either side of its change. rst_n asserts with the reset
  // pin, so BIST_EN and bist_ready fall at the first edge after it, a clock
  // ahead of the state. The state keeps the functional ports idle until
  // mem_rst takes over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable_reg <= 1'b0;
      bist_ready <= 1'b0;
    end else begin
      macro_enable_reg <= state == ON;
      bist_ready <= state == ON;
    end
  end

  assign macro_bist_en = macro_enable_reg && !test_mode;

  // bus pin registers and read path, clocked only around BIST
  // A read taken at the last edge of EXIT reaches bist_dout three edges later,
  // so the clock runs for two cycles after the state is OFF.
  always_ff @(posedge clk) begin
    active_delay <= {active_delay[0], active};
  end

  assign bus_enable = bist_en_reg || active || active_delay[0] || active_delay[1];

  fts_clock_gate u_bus_gate (
    .clk      (clk),
    .enable   (bus_enable),
    .test_mode(test_mode),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    sel_reg <= bist_sel;
    men_reg <= bist_men;
    bus_wen <= bist_wen;
    bus_ren <= bist_ren;
    bus_addr <= bist_addr;
    bus_din <= bist_din;
    bus_bm <= bist_bm;
  end

  // port select
  for (genvar k = 0; k < N_TILES; k++) begin : g_select
    assign delay_a_men[k] = men_reg && sel_reg == 4'(k);
    assign delay_b_men[k] = men_reg && sel_reg == 4'(k + 4);
    assign coef_men[k] = men_reg && sel_reg == 4'(k + 8);
  end

  // The select is delayed with the access, so consecutive reads may name
  // different ports.
  always_ff @(posedge bus_clk) begin
    sel_delay[0] <= sel_reg;
    sel_delay[1] <= sel_delay[0];
  end

  // read data
  always_comb begin
    dout_next = '0;
    case (sel_delay[1][3:2])
      2'd0: dout_next[15:0] = delay_capture_a[sel_delay[1][1:0]];
      2'd1: dout_next[15:0] = delay_capture_b[sel_delay[1][1:0]];
      2'd2: dout_next = coef_capture[sel_delay[1][1:0]];
      default: dout_next = '0;
    endcase
  end

  always_ff @(posedge bus_clk) begin
    bist_dout <= dout_next;
  end

endmodule
