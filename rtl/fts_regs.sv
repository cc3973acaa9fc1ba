// Configuration registers and coefficient word access for the ring bridge.
// A register access completes in the cycle after cmd_valid. A coefficient access
// waits while the sequencer is loading a step, takes the memory port for one
// clock, and a read completes when the word is in the capture register.
module fts_regs
  import fts_pkg::*;
#(
  parameter int N_BINS = N_BINS_DEFAULT
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mem_rst,
  input  logic              test_mode,
  input  logic              cmd_valid,
  input  logic              cmd_write,
  input  logic [15:0]       cmd_addr,
  input  logic [63:0]       cmd_wdata,
  output logic              cmd_done,
  output logic [7:0]        cmd_result,
  output logic [63:0]       cmd_rdata,
  output logic [11:0]       xbar_select,
  output logic [3:0]        out0_mask,
  output logic [3:0]        out0_shift,
  output logic [3:0]        out1_mask,
  output logic [3:0]        out1_shift,
  output logic [3:0]        source,
  output logic [3:0]        source_change,
  input  logic [1:0]        seq_state,
  input  logic [STEP_W-1:0] seq_step,
  input  logic [STEP_W-1:0] seq_first,
  input  logic [STEP_W-1:0] seq_last,
  input  logic              late_trigger,
  output logic              start,
  output logic              late_clear,
  output logic [3:0]        coef_men,
  output logic              coef_wen,
  output logic [7:0]        coef_addr,
  input  logic [63:0]       coef_capture [N_TILES],
  input  logic [3:0]        muted,
  input  logic              bist_active,
  input  logic [1:0]        out_clamped
);

  localparam logic [63:0] ID_WORD = ID_VALUE + 64'(N_BINS);

  logic        is_id;
  logic        is_start;
  logic        is_status;
  logic        is_xbar;
  logic        is_out0;
  logic        is_out1;
  logic        is_source;
  logic        is_coef;
  logic        register_access;
  logic        register_write;
  logic [63:0] register_value;
  logic [7:0]  register_result;

  logic [2:0] select_value [N_TILES];
  logic       select_invalid;
  logic [3:0] path_alive [5];
  logic       xbar_refused;
  logic       xbar_ok;
  logic       out0_saturated;
  logic       out1_saturated;

  logic        coef_request;
  logic        coef_issue;
  logic        coef_abort;
  logic [2:0]  read_stage;
  logic        done_next;
  logic [7:0]  result_next;
  logic [63:0] rdata_next;
  logic        rdata_clk;

  // address decode
  assign is_id = cmd_addr == ADDR_ID;
  assign is_start = cmd_addr == ADDR_START;
  assign is_status = cmd_addr == ADDR_STATUS;
  assign is_xbar = cmd_addr == ADDR_XBAR;
  assign is_out0 = cmd_addr == ADDR_OUT0;
  assign is_out1 = cmd_addr == ADDR_OUT1;
  assign is_source = cmd_addr == ADDR_SOURCE;
  assign is_coef = cmd_addr[15:10] == ADDR_COEF_BASE[15:10];

  assign register_access = cmd_valid && !is_coef;
  assign register_write = register_access && cmd_write;

  // crossbar selects, refused when out of range or closing a loop
  always_comb begin
    select_invalid = 1'b0;
    for (int k = 0; k < N_TILES; k++) begin
      select_value[k] = cmd_wdata[4*k +: 3];
      select_invalid = select_invalid || select_value[k] > 3'd4;
    end
  end

  // With four tiles, a path of four hops that never meets a zero select must
  // pass some tile twice, so it closes a loop.
  always_comb begin
    path_alive[0] = 4'b1111;
    for (int hop = 1; hop < 5; hop++) begin
      for (int k = 0; k < N_TILES; k++) begin
        path_alive[hop][k] = select_value[k] != 3'd0 && path_alive[hop-1][2'(select_value[k] - 3'd1)];
      end
    end
  end

  assign xbar_ok = !select_invalid && path_alive[4] == 4'b0000;

  // register read data and result
  always_comb begin
    register_value = '0;
    register_result = RES_OK;
    if (is_id) begin
      register_value = ID_WORD;
      if (cmd_write) begin
        register_result = RES_BAD_ADDRESS;
      end
    end else if (is_start) begin
      register_value[4:0] = seq_first;
      register_value[12:8] = seq_last;
      if (cmd_write && bist_active) begin
        register_result = RES_BUSY;
      end
    end else if (is_status) begin
      register_value[1:0] = seq_state;
      register_value[12:8] = seq_step;
      register_value[16] = late_trigger;
      register_value[17] = xbar_refused;
      register_value[18] = out0_saturated;
      register_value[19] = out1_saturated;
      register_value[23:20] = muted;
      register_value[24] = bist_active;
    end else if (is_xbar) begin
      for (int k = 0; k < N_TILES; k++) begin
        register_value[4*k +: 3] = xbar_select[3*k +: 3];
      end
      if (cmd_write && !xbar_ok) begin
        register_result = RES_REFUSED;
      end
    end else if (is_out0) begin
      register_value[3:0] = out0_mask;
      register_value[11:8] = out0_shift;
    end else if (is_out1) begin
      register_value[3:0] = out1_mask;
      register_value[11:8] = out1_shift;
    end else if (is_source) begin
      register_value[3:0] = source;
    end else begin
      register_result = RES_BAD_ADDRESS;
    end
  end

  // register writes
  assign start = register_write && is_start && !bist_active;
  assign late_clear = register_write && is_status;
  assign source_change = (register_write && is_source) ? cmd_wdata[3:0] ^ source : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbar_select <= '0;
      out0_mask <= '0;
      out0_shift <= '0;
      out1_mask <= '0;
      out1_shift <= '0;
      source <= '0;
      xbar_refused <= 1'b0;
    end else if (register_write) begin
      if (is_xbar && xbar_ok) begin
        for (int k = 0; k < N_TILES; k++) begin
          xbar_select[3*k +: 3] <= select_value[k];
        end
      end
      if (is_xbar && !xbar_ok) begin
        xbar_refused <= 1'b1;
      end
      if (is_status) begin
        xbar_refused <= 1'b0;
      end
      if (is_out0) begin
        out0_mask <= cmd_wdata[3:0];
        out0_shift <= cmd_wdata[11:8];
      end
      if (is_out1) begin
        out1_mask <= cmd_wdata[3:0];
        out1_shift <= cmd_wdata[11:8];
      end
      if (is_source) begin
        source <= cmd_wdata[3:0];
      end
    end
  end

  // Saturation flags. A clamp in the cycle of a STATUS write still sets its
  // flag, so that no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out0_saturated <= 1'b0;
      out1_saturated <= 1'b0;
    end else begin
      out0_saturated <= (out0_saturated && !late_clear) || out_clamped[0];
      out1_saturated <= (out1_saturated && !late_clear) || out_clamped[1];
    end
  end

  // coefficient request
  always_ff @(posedge clk) begin
    if (mem_rst || coef_issue || coef_abort) begin
      coef_request <= 1'b0;
    end else if (cmd_valid && is_coef && !bist_active) begin
      coef_request <= 1'b1;
    end
  end

  assign coef_issue = coef_request && !bist_active && seq_state != SEQ_LOAD;
  assign coef_abort = coef_request && bist_active;

  always_comb begin
    coef_men = '0;
    coef_men[cmd_addr[9:8]] = coef_issue;
  end

  assign coef_wen = cmd_write;
  assign coef_addr = cmd_addr[7:0];

  // coefficient read through pin register, macro and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], coef_issue && !cmd_write};
    end
  end

  // completion
  always_comb begin
    done_next = 1'b0;
    result_next = RES_OK;
    rdata_next = '0;
    if (register_access) begin
      done_next = 1'b1;
      result_next = register_result;
      if (!cmd_write && register_result == RES_OK) begin
        rdata_next = register_value;
      end
    end else if (cmd_valid && bist_active) begin
      done_next = 1'b1;
      result_next = RES_BUSY;
    end else if (coef_abort) begin
      done_next = 1'b1;
      result_next = RES_BUSY;
    end else if (coef_issue && cmd_write) begin
      done_next = 1'b1;
    end else if (read_stage[2]) begin
      done_next = 1'b1;
      rdata_next = coef_capture[cmd_addr[9:8]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= done_next;
    end
  end

  fts_clock_gate u_rdata_gate (
    .clk      (clk),
    .enable   (done_next),
    .test_mode(test_mode),
    .gated_clk(rdata_clk)
  );

  // The register file's results (OK, BUSY, BAD_ADDRESS, REFUSED) differ only
  // in their two low bits, so only those are registered and the upper six
  // are constant.
  logic [1:0] result_low;

  always_ff @(posedge rdata_clk) begin
    result_low <= result_next[1:0];
    cmd_rdata <= rdata_next;
  end

  assign cmd_result = {RES_OK[7:2], result_low};

endmodule
