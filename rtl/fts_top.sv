// Top of the Graffias-FTS block, with the four tiles, their delay and coefficient
// memories, the sequencer, the crossbar and reduction, the ring node and the BIST bus.
// The compute domain leaves reset on one edge of rst_sync_n. The logic that
// drives memory pins is reset synchronously, BIST_EN at the first edge after
// rst_n falls and the rest one clock later by mem_rst, so a memory pin never
// changes between clock edges.
module fts_top
  import fts_pkg::*;
#(
  parameter int N_BINS = N_BINS_DEFAULT
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic [PHASE_W-1:0] ph0,
  input  logic [PHASE_W-1:0] ph1,
  output logic [DAC_W-1:0]   dac0_i,
  output logic [DAC_W-1:0]   dac0_q,
  output logic [DAC_W-1:0]   dac1_i,
  output logic [DAC_W-1:0]   dac1_q,
  input  logic               chirp,
  input  logic [31:0]        ring_in,
  input  logic               ring_in_valid,
  input  logic               ring_in_start,
  output logic [31:0]        ring_out,
  output logic               ring_out_valid,
  output logic               ring_out_start,
  input  logic               bist_en,
  input  logic [3:0]         bist_sel,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [8:0]         bist_addr,
  input  logic [63:0]        bist_din,
  input  logic [63:0]        bist_bm,
  output logic [63:0]        bist_dout,
  output logic               bist_ready,
  input  logic               scan_en,
  input  logic               test_mode,
  // chains 4 and 5 are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]         scan_out
);

  // resets
  /* verilator lint_off SYNCASYNCNET */
  logic rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic ring_rst_sync_n;
  logic mem_rst;

  fts_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_sync_n)
  );

  fts_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(ring_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    mem_rst <= !rst_sync_n;
  end

  // phase pin registers and sample counter
  logic [PHASE_W-1:0] phase0;
  logic [PHASE_W-1:0] phase1;
  logic [9:0]         sample_count;

  always_ff @(posedge clk) begin
    phase0 <= ph0;
    phase1 <= ph1;
  end

  always_ff @(posedge clk) begin
    if (mem_rst) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 10'd1;
    end
  end

  // ring node and compute-side bridge
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [63:0] req_wdata;
  logic        ack;
  logic [7:0]  ack_result;
  logic [63:0] ack_rdata;
  logic        ring_in_reset;
  logic        cmp_in_reset;
  logic        cmd_valid;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [63:0] cmd_wdata;
  logic        cmd_done;
  logic [7:0]  cmd_result;
  logic [63:0] cmd_rdata;

  fts_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_in_start (ring_in_start),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_result    (ack_result),
    .ack_rdata     (ack_rdata),
    .ring_in_reset (ring_in_reset),
    .cmp_in_reset  (cmp_in_reset),
    .cmp_rst_n     (rst_sync_n)
  );

  fts_ring_bridge u_ring_bridge (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .mem_rst      (mem_rst),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_result   (ack_result),
    .ack_rdata    (ack_rdata),
    .ring_in_reset(ring_in_reset),
    .cmp_in_reset (cmp_in_reset),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_result   (cmd_result),
    .cmd_rdata    (cmd_rdata)
  );

  // register file
  logic [11:0] xbar_select;
  logic [3:0]  out0_mask;
  logic [3:0]  out0_shift;
  logic [3:0]  out1_mask;
  logic [3:0]  out1_shift;
  logic [3:0]  source;
  logic [3:0]  source_change;
  logic [1:0]  seq_state;
  logic [4:0]  seq_step;
  logic [4:0]  seq_first;
  logic [4:0]  seq_last;
  logic        late_trigger;
  logic        start;
  logic        late_clear;
  logic [3:0]  ring_coef_men;
  logic        ring_coef_wen;
  logic [7:0]  ring_coef_addr;
  logic [63:0] coef_capture [N_TILES];
  logic [3:0]  muted;
  logic        bist_active;
  logic [1:0]  out_clamped;

  fts_regs #(
    .N_BINS(N_BINS)
  ) u_regs (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .mem_rst      (mem_rst),
    .test_mode    (test_mode),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_result   (cmd_result),
    .cmd_rdata    (cmd_rdata),
    .xbar_select  (xbar_select),
    .out0_mask    (out0_mask),
    .out0_shift   (out0_shift),
    .out1_mask    (out1_mask),
    .out1_shift   (out1_shift),
    .source       (source),
    .source_change(source_change),
    .seq_state    (seq_state),
    .seq_step     (seq_step),
    .seq_first    (seq_first),
    .seq_last     (seq_last),
    .late_trigger (late_trigger),
    .start        (start),
    .late_clear   (late_clear),
    .coef_men     (ring_coef_men),
    .coef_wen     (ring_coef_wen),
    .coef_addr    (ring_coef_addr),
    .coef_capture (coef_capture),
    .muted        (muted),
    .bist_active  (bist_active),
    .out_clamped  (out_clamped)
  );

  // sequencer and coefficient memory port
  logic        apply;
  logic [3:0]  coef_ram_men;
  logic        coef_ram_wen;
  logic        coef_ram_ren;
  logic [7:0]  coef_ram_addr;
  logic [63:0] coef_ram_din;
  logic [63:0] coef_ram_dout [N_TILES];
  logic [3:0]  coef_valid;
  logic [2:0]  coef_addr [N_TILES];
  logic [33:0] coef_data [N_TILES];
  logic        macro_bist_en;

  fts_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .mem_rst     (mem_rst),
    .test_mode   (test_mode),
    .chirp       (chirp),
    .bist_active (bist_active),
    .macro_bist_en(macro_bist_en),
    .start       (start),
    .start_first (cmd_wdata[4:0]),
    .start_last  (cmd_wdata[12:8]),
    .late_clear  (late_clear),
    .ring_men    (ring_coef_men),
    .ring_wen    (ring_coef_wen),
    .ring_addr   (ring_coef_addr),
    .ring_din    (cmd_wdata),
    .state       (seq_state),
    .step        (seq_step),
    .first       (seq_first),
    .last        (seq_last),
    .late_trigger(late_trigger),
    .apply       (apply),
    .ram_men     (coef_ram_men),
    .ram_wen     (coef_ram_wen),
    .ram_ren     (coef_ram_ren),
    .ram_addr    (coef_ram_addr),
    .ram_din     (coef_ram_din),
    .ram_dout    (coef_ram_dout),
    .capture     (coef_capture),
    .coef_valid  (coef_valid),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data)
  );

  // BIST bus
  logic [3:0]  bist_delay_a_men;
  logic [3:0]  bist_delay_b_men;
  logic [3:0]  bist_coef_men;
  logic        bist_bus_wen;
  logic        bist_bus_ren;
  logic [8:0]  bist_bus_addr;
  logic [63:0] bist_bus_din;
  logic [63:0] bist_bus_bm;
  logic [15:0] delay_capture_a [N_TILES];
  logic [15:0] delay_capture_b [N_TILES];

  // The BIST bus takes the reset's fall from a synchronizer of its own,
  // because the main one drives the reset network of the whole block and
  // reaches the west edge too late for the first edge after the fall.
  logic bist_rst_n;

  fts_reset_sync u_bist_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(bist_rst_n)
  );

  fts_bist u_bist (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .mem_rst        (mem_rst),
    .test_mode      (test_mode),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_dout      (bist_dout),
    .bist_ready     (bist_ready),
    .active         (bist_active),
    .macro_bist_en  (macro_bist_en),
    .delay_a_men    (bist_delay_a_men),
    .delay_b_men    (bist_delay_b_men),
    .coef_men       (bist_coef_men),
    .bus_wen        (bist_bus_wen),
    .bus_ren        (bist_bus_ren),
    .bus_addr       (bist_bus_addr),
    .bus_din        (bist_bus_din),
    .bus_bm         (bist_bus_bm),
    .delay_capture_a(delay_capture_a),
    .delay_capture_b(delay_capture_b),
    .coef_capture   (coef_capture)
  );

  // crossbar and reduction
  logic [SUM_W-1:0] chain_in_i [N_TILES];
  logic [SUM_W-1:0] chain_in_q [N_TILES];
  logic [SUM_W-1:0] chain_out_i [N_TILES];
  logic [SUM_W-1:0] chain_out_q [N_TILES];

  fts_crossbar u_crossbar (
    .select     (xbar_select),
    .chain_out_i(chain_out_i),
    .chain_out_q(chain_out_q),
    .chain_in_i (chain_in_i),
    .chain_in_q (chain_in_q)
  );

  fts_reduction u_reduction (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .chain_i    (chain_out_i),
    .chain_q    (chain_out_q),
    .out0_mask  (out0_mask),
    .out0_shift (out0_shift),
    .out1_mask  (out1_mask),
    .out1_shift (out1_shift),
    .bist_active(bist_active),
    .dac0_i     (dac0_i),
    .dac0_q     (dac0_q),
    .dac1_i     (dac1_i),
    .dac1_q     (dac1_q),
    .out_clamped(out_clamped)
  );

  assign scan_out[5:4] = 2'b00;

  // delay controllers
  logic [PHASE_W-1:0] feed_phase [N_TILES];
  logic [3:0]         feed_valid;
  logic [3:0]         feed_apply;
  logic [3:0]         delay_a_men;
  logic [3:0]         delay_a_wen;
  logic [3:0]         delay_a_ren;
  logic [8:0]         delay_a_addr [N_TILES];
  logic [15:0]        delay_a_din [N_TILES];
  logic [15:0]        delay_a_dout [N_TILES];
  logic [3:0]         delay_b_men;
  logic [8:0]         delay_b_addr [N_TILES];
  logic [15:0]        delay_b_dout [N_TILES];

  for (genvar k = 0; k < N_TILES; k++) begin : g_delay
    fts_delay_ctrl u_delay_ctrl (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .mem_rst      (mem_rst),
      .test_mode    (test_mode),
      .sample_count (sample_count),
      .phase0       (phase0),
      .phase1       (phase1),
      .source       (source[k]),
      .source_change(source_change[k]),
      .bist_active  (bist_active),
      .apply        (apply),
      .coef_valid   (coef_valid[k]),
      .coef_addr    (coef_addr[k]),
      .coef_delay   (coef_data[k][9:0]),
      .ram_a_men    (delay_a_men[k]),
      .ram_a_wen    (delay_a_wen[k]),
      .ram_a_ren    (delay_a_ren[k]),
      .ram_a_addr   (delay_a_addr[k]),
      .ram_a_din    (delay_a_din[k]),
      .ram_a_dout   (delay_a_dout[k]),
      .ram_b_men    (delay_b_men[k]),
      .ram_b_addr   (delay_b_addr[k]),
      .ram_b_dout   (delay_b_dout[k]),
      .capture_a    (delay_capture_a[k]),
      .capture_b    (delay_capture_b[k]),
      .feed_phase   (feed_phase[k]),
      .feed_valid   (feed_valid[k]),
      .feed_apply   (feed_apply[k]),
      .muted        (muted[k])
    );
  end

  // tiles, written out to keep the instance names u_tile0 to u_tile3
  fts_tile u_tile0 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .chain_in_i (chain_in_i[0]),
    .chain_in_q (chain_in_q[0]),
    .chain_out_i(chain_out_i[0]),
    .chain_out_q(chain_out_q[0]),
    .feed_phase (feed_phase[0]),
    .feed_valid (feed_valid[0]),
    .apply      (feed_apply[0]),
    .coef_valid (coef_valid[0]),
    .coef_addr  (coef_addr[0]),
    .coef_data  (coef_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0]),
    .scan_out   (scan_out[0])
  );

  fts_tile u_tile1 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .chain_in_i (chain_in_i[1]),
    .chain_in_q (chain_in_q[1]),
    .chain_out_i(chain_out_i[1]),
    .chain_out_q(chain_out_q[1]),
    .feed_phase (feed_phase[1]),
    .feed_valid (feed_valid[1]),
    .apply      (feed_apply[1]),
    .coef_valid (coef_valid[1]),
    .coef_addr  (coef_addr[1]),
    .coef_data  (coef_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1]),
    .scan_out   (scan_out[1])
  );

  fts_tile u_tile2 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .chain_in_i (chain_in_i[2]),
    .chain_in_q (chain_in_q[2]),
    .chain_out_i(chain_out_i[2]),
    .chain_out_q(chain_out_q[2]),
    .feed_phase (feed_phase[2]),
    .feed_valid (feed_valid[2]),
    .apply      (feed_apply[2]),
    .coef_valid (coef_valid[2]),
    .coef_addr  (coef_addr[2]),
    .coef_data  (coef_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2]),
    .scan_out   (scan_out[2])
  );

  fts_tile u_tile3 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .chain_in_i (chain_in_i[3]),
    .chain_in_q (chain_in_q[3]),
    .chain_out_i(chain_out_i[3]),
    .chain_out_q(chain_out_q[3]),
    .feed_phase (feed_phase[3]),
    .feed_valid (feed_valid[3]),
    .apply      (feed_apply[3]),
    .coef_valid (coef_valid[3]),
    .coef_addr  (coef_addr[3]),
    .coef_data  (coef_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3]),
    .scan_out   (scan_out[3])
  );

  // delay memories
  fts_delay_ram u_dmem0 (
    .clk        (clk),
    .a_men      (delay_a_men[0]),
    .a_wen      (delay_a_wen[0]),
    .a_ren      (delay_a_ren[0]),
    .a_addr     (delay_a_addr[0]),
    .a_din      (delay_a_din[0]),
    .a_bm       (16'hffff),
    .a_dout     (delay_a_dout[0]),
    .b_men      (delay_b_men[0]),
    .b_wen      (1'b0),
    .b_ren      (1'b1),
    .b_addr     (delay_b_addr[0]),
    .b_din      (16'h0000),
    .b_bm       (16'hffff),
    .b_dout     (delay_b_dout[0]),
    .bist_en    (macro_bist_en),
    .bist_a_men (bist_delay_a_men[0]),
    .bist_a_wen (bist_bus_wen),
    .bist_a_ren (bist_bus_ren),
    .bist_a_addr(bist_bus_addr),
    .bist_a_din (bist_bus_din[15:0]),
    .bist_a_bm  (bist_bus_bm[15:0]),
    .bist_b_men (bist_delay_b_men[0]),
    .bist_b_wen (bist_bus_wen),
    .bist_b_ren (bist_bus_ren),
    .bist_b_addr(bist_bus_addr),
    .bist_b_din (bist_bus_din[15:0]),
    .bist_b_bm  (bist_bus_bm[15:0])
  );

  fts_delay_ram u_dmem1 (
    .clk        (clk),
    .a_men      (delay_a_men[1]),
    .a_wen      (delay_a_wen[1]),
    .a_ren      (delay_a_ren[1]),
    .a_addr     (delay_a_addr[1]),
    .a_din      (delay_a_din[1]),
    .a_bm       (16'hffff),
    .a_dout     (delay_a_dout[1]),
    .b_men      (delay_b_men[1]),
    .b_wen      (1'b0),
    .b_ren      (1'b1),
    .b_addr     (delay_b_addr[1]),
    .b_din      (16'h0000),
    .b_bm       (16'hffff),
    .b_dout     (delay_b_dout[1]),
    .bist_en    (macro_bist_en),
    .bist_a_men (bist_delay_a_men[1]),
    .bist_a_wen (bist_bus_wen),
    .bist_a_ren (bist_bus_ren),
    .bist_a_addr(bist_bus_addr),
    .bist_a_din (bist_bus_din[15:0]),
    .bist_a_bm  (bist_bus_bm[15:0]),
    .bist_b_men (bist_delay_b_men[1]),
    .bist_b_wen (bist_bus_wen),
    .bist_b_ren (bist_bus_ren),
    .bist_b_addr(bist_bus_addr),
    .bist_b_din (bist_bus_din[15:0]),
    .bist_b_bm  (bist_bus_bm[15:0])
  );

  fts_delay_ram u_dmem2 (
    .clk        (clk),
    .a_men      (delay_a_men[2]),
    .a_wen      (delay_a_wen[2]),
    .a_ren      (delay_a_ren[2]),
    .a_addr     (delay_a_addr[2]),
    .a_din      (delay_a_din[2]),
    .a_bm       (16'hffff),
    .a_dout     (delay_a_dout[2]),
    .b_men      (delay_b_men[2]),
    .b_wen      (1'b0),
    .b_ren      (1'b1),
    .b_addr     (delay_b_addr[2]),
    .b_din      (16'h0000),
    .b_bm       (16'hffff),
    .b_dout     (delay_b_dout[2]),
    .bist_en    (macro_bist_en),
    .bist_a_men (bist_delay_a_men[2]),
    .bist_a_wen (bist_bus_wen),
    .bist_a_ren (bist_bus_ren),
    .bist_a_addr(bist_bus_addr),
    .bist_a_din (bist_bus_din[15:0]),
    .bist_a_bm  (bist_bus_bm[15:0]),
    .bist_b_men (bist_delay_b_men[2]),
    .bist_b_wen (bist_bus_wen),
    .bist_b_ren (bist_bus_ren),
    .bist_b_addr(bist_bus_addr),
    .bist_b_din (bist_bus_din[15:0]),
    .bist_b_bm  (bist_bus_bm[15:0])
  );

  fts_delay_ram u_dmem3 (
    .clk        (clk),
    .a_men      (delay_a_men[3]),
    .a_wen      (delay_a_wen[3]),
    .a_ren      (delay_a_ren[3]),
    .a_addr     (delay_a_addr[3]),
    .a_din      (delay_a_din[3]),
    .a_bm       (16'hffff),
    .a_dout     (delay_a_dout[3]),
    .b_men      (delay_b_men[3]),
    .b_wen      (1'b0),
    .b_ren      (1'b1),
    .b_addr     (delay_b_addr[3]),
    .b_din      (16'h0000),
    .b_bm       (16'hffff),
    .b_dout     (delay_b_dout[3]),
    .bist_en    (macro_bist_en),
    .bist_a_men (bist_delay_a_men[3]),
    .bist_a_wen (bist_bus_wen),
    .bist_a_ren (bist_bus_ren),
    .bist_a_addr(bist_bus_addr),
    .bist_a_din (bist_bus_din[15:0]),
    .bist_a_bm  (bist_bus_bm[15:0]),
    .bist_b_men (bist_delay_b_men[3]),
    .bist_b_wen (bist_bus_wen),
    .bist_b_ren (bist_bus_ren),
    .bist_b_addr(bist_bus_addr),
    .bist_b_din (bist_bus_din[15:0]),
    .bist_b_bm  (bist_bus_bm[15:0])
  );

  // coefficient memories
  fts_coef_ram u_cmem0 (
    .clk      (clk),
    .men      (coef_ram_men[0]),
    .wen      (coef_ram_wen),
    .ren      (coef_ram_ren),
    .addr     (coef_ram_addr),
    .din      (coef_ram_din),
    .bm       ({64{1'b1}}),
    .dout     (coef_ram_dout[0]),
    .bist_en  (macro_bist_en),
    .bist_men (bist_coef_men[0]),
    .bist_wen (bist_bus_wen),
    .bist_ren (bist_bus_ren),
    .bist_addr(bist_bus_addr[7:0]),
    .bist_din (bist_bus_din),
    .bist_bm  (bist_bus_bm)
  );

  fts_coef_ram u_cmem1 (
    .clk      (clk),
    .men      (coef_ram_men[1]),
    .wen      (coef_ram_wen),
    .ren      (coef_ram_ren),
    .addr     (coef_ram_addr),
    .din      (coef_ram_din),
    .bm       ({64{1'b1}}),
    .dout     (coef_ram_dout[1]),
    .bist_en  (macro_bist_en),
    .bist_men (bist_coef_men[1]),
    .bist_wen (bist_bus_wen),
    .bist_ren (bist_bus_ren),
    .bist_addr(bist_bus_addr[7:0]),
    .bist_din (bist_bus_din),
    .bist_bm  (bist_bus_bm)
  );

  fts_coef_ram u_cmem2 (
    .clk      (clk),
    .men      (coef_ram_men[2]),
    .wen      (coef_ram_wen),
    .ren      (coef_ram_ren),
    .addr     (coef_ram_addr),
    .din      (coef_ram_din),
    .bm       ({64{1'b1}}),
    .dout     (coef_ram_dout[2]),
    .bist_en  (macro_bist_en),
    .bist_men (bist_coef_men[2]),
    .bist_wen (bist_bus_wen),
    .bist_ren (bist_bus_ren),
    .bist_addr(bist_bus_addr[7:0]),
    .bist_din (bist_bus_din),
    .bist_bm  (bist_bus_bm)
  );

  fts_coef_ram u_cmem3 (
    .clk      (clk),
    .men      (coef_ram_men[3]),
    .wen      (coef_ram_wen),
    .ren      (coef_ram_ren),
    .addr     (coef_ram_addr),
    .din      (coef_ram_din),
    .bm       ({64{1'b1}}),
    .dout     (coef_ram_dout[3]),
    .bist_en  (macro_bist_en),
    .bist_men (bist_coef_men[3]),
    .bist_wen (bist_bus_wen),
    .bist_ren (bist_bus_ren),
    .bist_addr(bist_bus_addr[7:0]),
    .bist_din (bist_bus_din),
    .bist_bm  (bist_bus_bm)
  );

endmodule
