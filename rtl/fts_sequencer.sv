// Scenario sequencer and coefficient memory port.
// A START names the first step, and LOAD reads words 0 to 6 of the step from all
// four coefficient memories into the tiles' shadows and the delay shadows. READY
// waits for a chirp trigger, which applies the step, and WAIT lets the marker clear
// the tiles before the next step is loaded. LOAD always lasts 12 cycles, so every
// shadow holds the new step when READY begins.
module fts_sequencer
  import fts_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mem_rst,
  input  logic               test_mode,
  input  logic               chirp,
  input  logic               bist_active,
  input  logic               macro_bist_en,
  input  logic               start,
  input  logic [STEP_W-1:0]  start_first,
  input  logic [STEP_W-1:0]  start_last,
  input  logic               late_clear,
  input  logic [3:0]         ring_men,
  input  logic               ring_wen,
  input  logic [7:0]         ring_addr,
  input  logic [63:0]        ring_din,
  output logic [1:0]         state,
  output logic [STEP_W-1:0]  step,
  output logic [STEP_W-1:0]  first,
  output logic [STEP_W-1:0]  last,
  output logic               late_trigger,
  output logic               apply,
  output logic [3:0]         ram_men,
  output logic               ram_wen,
  output logic               ram_ren,
  output logic [7:0]         ram_addr,
  output logic [63:0]        ram_din,
  input  logic [63:0]        ram_dout [N_TILES],
  output logic [63:0]        capture [N_TILES],
  output logic [N_TILES-1:0] coef_valid,
  output logic [WORD_W-1:0]  coef_addr [N_TILES],
  output logic [FEED_W-1:0]  coef_data [N_TILES]
);

  localparam logic [5:0] LOAD_LAST = 6'(LOAD_CYCLES - 1);
  localparam logic [5:0] WAIT_LAST = 6'(APPLY_WAIT - 1);
  localparam logic [5:0] WORD_LAST = 6'(TILE_WORD);


  logic              chirp_reg;
  logic              chirp_prev;
  logic              trigger;
  logic              late;
  logic              restart;
  logic [5:0]        timer;
  logic [STEP_W-1:0] next_step;
  logic              prefetch;
  logic              ring_write;
  logic [3:0]        men_reg;
  logic              din_clk;
  logic [2:0]        feed_valid;
  logic [3:0]        ram_access;
  // packed, so that the netlist's flops and the RTL's bits share their names
  logic [2:0][WORD_W-1:0] feed_word;

  // chirp pin register and edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_reg <= 1'b0;
      chirp_prev <= 1'b0;
    end else begin
      chirp_reg <= chirp;
      chirp_prev <= chirp_reg;
    end
  end

  assign trigger = chirp_reg && !chirp_prev && !bist_active;
  assign apply = trigger && state == SEQ_READY;
  assign late = trigger && (state == SEQ_LOAD || state == SEQ_WAIT);

  assign ring_write = |ring_men && ring_wen;
  assign restart = ring_write && ring_addr[7:WORD_W] == step;

  assign next_step = (step == last) ? first : step + 1'b1;

  // state
  always_ff @(posedge clk) begin
    if (mem_rst || bist_active) begin
      state <= SEQ_IDLE;
      timer <= '0;
    end else if (start) begin
      state <= SEQ_LOAD;
      timer <= '0;
    end else begin
      case (state)
        SEQ_LOAD: begin
          timer <= timer + 6'd1;
          if (timer == LOAD_LAST) begin
            state <= SEQ_READY;
          end
        end
        SEQ_READY: begin
          timer <= '0;
          // A trigger wins over a rewrite of the current step in the same cycle,
          // because a reload would change the shadows under the travelling marker.
          if (apply) begin
            state <= SEQ_WAIT;
          end else if (restart) begin
            state <= SEQ_LOAD;
          end
        end
        SEQ_WAIT: begin
          timer <= timer + 6'd1;
          if (timer == WAIT_LAST) begin
            state <= SEQ_LOAD;
            timer <= '0;
          end
        end
        default: begin
          timer <= '0;
        end
      endcase
    end
  end

  // step range
  always_ff @(posedge clk) begin
    if (mem_rst) begin
      step <= '0;
      first <= '0;
      last <= '0;
    end else if (start) begin
      step <= start_first;
      first <= start_first;
      last <= start_last;
    end else if (state == SEQ_WAIT && timer == WAIT_LAST) begin
      step <= next_step;
    end
  end

  // late trigger flag
  always_ff @(posedge clk) begin
    if (mem_rst) begin
      late_trigger <= 1'b0;
    end else if (late) begin
      late_trigger <= 1'b1;
    end else if (late_clear) begin
      late_trigger <= 1'b0;
    end
  end

  // memory pin registers, prefetch first
  assign prefetch = state == SEQ_LOAD && timer <= WORD_LAST && !bist_active;

  always_ff @(posedge clk) begin
    men_reg <= prefetch ? 4'b1111 : ring_men;
    ram_wen <= !prefetch && ring_wen;
    ram_ren <= prefetch || !ring_wen;
    ram_addr <= prefetch ? {step, timer[WORD_W-1:0]} : ring_addr;
  end

  assign ram_men = men_reg & ~{4{test_mode}};

  // Macro accesses at the last edge, which enable the capture registers
  always_ff @(posedge clk) begin
    ram_access <= ram_men | {4{macro_bist_en}};
  end

  fts_clock_gate u_din_gate (
    .clk      (clk),
    .enable   (ring_write),
    .test_mode(test_mode),
    .gated_clk(din_clk)
  );

  always_ff @(posedge din_clk) begin
    ram_din <= ring_din;
  end

  // prefetch word through pin register, macro and capture
  always_ff @(posedge clk) begin
    if (mem_rst) begin
      feed_valid <= '0;
    end else begin
      feed_valid <= {feed_valid[1:0], prefetch};
    end
  end

  always_ff @(posedge clk) begin
    feed_word[0] <= timer[WORD_W-1:0];
    feed_word[1] <= feed_word[0];
    feed_word[2] <= feed_word[1];
  end

  for (genvar k = 0; k < N_TILES; k++) begin : g_tile
    logic              feed_clk;
    logic [WORD_W-1:0] feed_addr;
    logic [FEED_W-1:0] feed_data;

    // read capture at the macro pins
    // The macro's output moves only at an edge where its functional port or,
    // while BIST_EN is high, its BIST port is enabled, so the capture register
    // is clocked only at the edge after one. Until the first access after
    // power-up or test mode it holds a stale word, which nothing reads.
    logic capture_clk;

    fts_clock_gate u_capture_gate (
      .clk      (clk),
      .enable   (ram_access[k]),
      .test_mode(test_mode),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture[k] <= ram_dout[k];
    end

    // coefficient feed beside the tile pins
    always_ff @(posedge clk) begin
      if (mem_rst) begin
        coef_valid[k] <= 1'b0;
      end else begin
        coef_valid[k] <= feed_valid[2];
      end
    end

    fts_clock_gate u_feed_gate (
      .clk      (clk),
      .enable   (feed_valid[2]),
      .test_mode(test_mode),
      .gated_clk(feed_clk)
    );

    always_ff @(posedge feed_clk) begin
      feed_addr <= feed_word[2];
      feed_data <= capture[k][FEED_W-1:0];
    end

    assign coef_addr[k] = feed_addr;
    assign coef_data[k] = feed_data;
  end

endmodule
