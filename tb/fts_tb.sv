// Graffias-FTS top-level testbench
`timescale 1ns/1ps

module fts_tb;

  // ring codes
  localparam logic [3:0] NODE = 4'h5;
  localparam logic [3:0] CMD_WRITE = 4'h1;
  localparam logic [3:0] CMD_READ = 4'h2;
  localparam logic [3:0] CMD_FETCH = 4'h3;
  localparam logic [7:0] ST_ACCEPTED = 8'h01;
  localparam logic [7:0] ST_BUSY = 8'h02;
  localparam logic [7:0] ST_IN_RESET = 8'h03;
  localparam logic [7:0] ST_PENDING = 8'h05;
  localparam logic [7:0] ST_NONE = 8'h06;
  localparam logic [7:0] ST_BAD_COMMAND = 8'h07;
  localparam logic [7:0] RES_OK = 8'h10;
  localparam logic [7:0] RES_LOST = 8'h14;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_START = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_XBAR = 16'h0003;
  localparam logic [15:0] ADDR_OUT0 = 16'h0004;
  localparam logic [15:0] ADDR_OUT1 = 16'h0005;
  localparam logic [15:0] ADDR_SOURCE = 16'h0006;

  // STATUS fields, and the saturation flags among them
  localparam logic [63:0] STATUS_ALL = 64'h01FF_1F03;
  localparam logic [63:0] FLAG_BITS = 64'h000C_0000;

  localparam string CASES = "build/eco/src/tests/cases/";
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_MIN_NS = 160.0;
  localparam real WATCHDOG_NS = 1.5e6;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [7:0] ph0 = '0;
  logic [7:0] ph1 = '0;
  logic chirp = 1'b0;
  logic [31:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic bist_en = 1'b0;
  logic [3:0] bist_sel = 4'hF;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [8:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  wire [15:0] dac0_i;
  wire [15:0] dac0_q;
  wire [15:0] dac1_i;
  wire [15:0] dac1_q;
  wire [31:0] ring_out;
  wire ring_out_valid;
  wire ring_out_start;
  wire [63:0] bist_dout;
  wire bist_ready;
  wire [5:0] scan_out;

  fts_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ph0(ph0),
    .ph1(ph1),
    .dac0_i(dac0_i),
    .dac0_q(dac0_q),
    .dac1_i(dac1_i),
    .dac1_q(dac1_q),
    .chirp(chirp),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .bist_ready(bist_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  real period_ns;
  real ring_phase_ns;
  int errors = 0;
  int total_cycles = 0;
  bit verbose = 1'b0;
  longint unsigned prng_state;

  function automatic longint unsigned random64();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(random64() % longint'(limit));
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("[%0t] ERROR %s", $time, message);
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h0000_0100_0000_01B3;
    ring_phase_ns = 3.0 + real'(seed % 29);
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Cycle n starts with the third clock edge after rst_n rises, when the
  // block's free-running counter first holds zero outside reset.
  int edges = 0;
  int cycle;
  assign cycle = edges - 3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) edges <= 0;
    else edges <= edges + 1;
  end

  always @(posedge clk) if (rst_n) total_cycles++;

  // case files
  localparam int STIM_DEPTH = 16384;
  localparam int DAC_DEPTH = 16384;
  localparam int OPS_DEPTH = 512;
  localparam int ALT_DEPTH = 65536;
  localparam int ALT_STREAMS = 64;

  logic [17:0] stim_mem [0:STIM_DEPTH-1];
  logic [63:0] dac_mem [0:DAC_DEPTH-1];
  logic [223:0] ops_mem [0:OPS_DEPTH-1];
  logic [31:0] meta_mem [0:31];
  logic [63:0] alt_mem [0:ALT_DEPTH-1];

  int n_bins;
  int stim_base;
  int stim_len;
  int cmp_start;
  int cmp_len;
  int ring_ops;
  int measure_start;
  int measure_len;
  int march_enabled;
  int case_cycles;
  int ring_reset_cycle;
  int compute_reset_cycle;
  int alt_start;
  int alt_len;
  int alt_count;
  logic [63:0] flag_mask;
  logic [63:0] ring_reset_status;
  int pulse_latency;
  int write_latency;
  int timed_count;
  int pulse_count;
  logic [63:0] hold_status;
  logic [63:0] reset_status;
  logic [7:0] hold_phase0;
  logic [7:0] hold_phase1;

  // Flags of the STATUS reads whose ring.hex mask leaves them out: the read's
  // index, the flags that the model holds over its window, and their values.
  logic [23:0] flag_reads [0:OPS_DEPTH-1];

  // latency probes
  localparam int PROBES = 2;
  int latency_cycle [PROBES];
  int latency_output [PROBES];
  int latency_expected [PROBES];

  task automatic load_case(input string name);
    string folder;
    string flag_file;
    int handle;
    folder = {CASES, name, "/"};
    foreach (meta_mem[i]) meta_mem[i] = '0;
    foreach (ops_mem[i]) ops_mem[i] = '0;
    foreach (flag_reads[i]) flag_reads[i] = '1;
    $readmemh({folder, "meta.hex"}, meta_mem);
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "dac.hex"}, dac_mem);
    $readmemh({folder, "ring.hex"}, ops_mem);
    n_bins = int'(meta_mem[0]);
    stim_base = int'(meta_mem[1]);
    stim_len = int'(meta_mem[2]);
    cmp_start = int'(meta_mem[3]);
    cmp_len = int'(meta_mem[4]);
    ring_ops = int'(meta_mem[5]);
    measure_start = int'(meta_mem[6]);
    measure_len = int'(meta_mem[7]);
    latency_cycle[0] = int'(meta_mem[8]);
    latency_output[0] = int'(meta_mem[9]);
    latency_expected[0] = int'(meta_mem[10]);
    march_enabled = int'(meta_mem[11]);
    case_cycles = int'(meta_mem[12]);
    ring_reset_cycle = int'(meta_mem[13]);
    compute_reset_cycle = int'(meta_mem[14]);
    alt_start = int'(meta_mem[15]);
    alt_len = int'(meta_mem[16]);
    alt_count = int'(meta_mem[17]);
    latency_cycle[1] = int'(meta_mem[18]);
    latency_output[1] = int'(meta_mem[19]);
    latency_expected[1] = int'(meta_mem[20]);
    flag_mask = 64'(meta_mem[21]);
    ring_reset_status = 64'(meta_mem[22]);
    pulse_latency = int'(meta_mem[23]);
    write_latency = int'(meta_mem[24]);
    timed_count = int'(meta_mem[25]);
    pulse_count = int'(meta_mem[26]);
    hold_status = 64'(meta_mem[27]);
    reset_status = 64'(meta_mem[28]);
    hold_phase0 = meta_mem[29][15:8];
    hold_phase1 = meta_mem[29][7:0];
    if (alt_count > 0) $readmemh({folder, "alt.hex"}, alt_mem);
    flag_file = {CASES, "status_flags/flags_", name, ".hex"};
    handle = $fopen(flag_file, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(flag_file, flag_reads);
    end
    if (n_bins == 0 || stim_len > STIM_DEPTH || cmp_len > DAC_DEPTH || ring_ops > OPS_DEPTH
        || alt_count > ALT_STREAMS || alt_count * alt_len > ALT_DEPTH)
      fail($sformatf("case %s could not be read", name));
  endtask

  // phase, chirp and BIST enable, driven half a clock ahead
  localparam int STIM_NONE = 0;
  localparam int STIM_CASE = 1;
  localparam int STIM_RANDOM = 2;
  localparam int STIM_PULSE = 3;

  int stim_mode = STIM_NONE;
  bit chirp_force = 1'b0;
  bit bist_request = 1'b0;

  // phases of the timed part by cycle, 0 elsewhere
  logic [7:0] pulse0 [int];
  logic [7:0] pulse1 [int];

  always @(negedge clk) begin
    int next;
    logic [17:0] word;
    next = cycle + 1;
    word = '0;
    if (stim_mode == STIM_CASE && next >= stim_base && next < stim_base + stim_len)
      word = stim_mem[next - stim_base];
    if (stim_mode == STIM_RANDOM) begin
      word[15:0] = 16'(random64());
      word[16] = (next % 157) < 2;
    end
    if (stim_mode == STIM_PULSE) begin
      if (pulse0.exists(next)) word[7:0] = pulse0[next];
      if (pulse1.exists(next)) word[15:8] = pulse1[next];
    end
    ph0 <= word[7:0];
    ph1 <= word[15:8];
    chirp <= word[16] | chirp_force;
    bist_en <= word[17] | bist_request;
  end

  // DAC comparison
  // In the window of a request whose cycle the case leaves open, the pins must
  // follow one of the window's streams from its first cycle to its last.
  bit compare_on = 1'b0;
  int compared = 0;
  int checked_samples = 0;
  int mismatches = 0;
  int latency_seen [PROBES] = '{default: -1};
  logic [31:0] latency_last [PROBES];
  logic [ALT_STREAMS-1:0] alt_alive;

  function automatic bit in_alt_window(input int n);
    return alt_count > 0 && n >= alt_start && n < alt_start + alt_len;
  endfunction

  always @(negedge clk) begin
    logic [63:0] seen;
    logic [63:0] expected;
    logic [31:0] output_word;
    logic [ALT_STREAMS-1:0] alive_before;
    seen = {dac1_q, dac1_i, dac0_q, dac0_i};
    if (compare_on && rst_n && in_alt_window(cycle)) begin
      compared++;
      alive_before = alt_alive;
      for (int k = 0; k < alt_count; k++)
        if (seen !== alt_mem[k * alt_len + cycle - alt_start]) alt_alive[k] = 1'b0;
      if (alt_alive == '0 && alive_before != '0)
        fail($sformatf("cycle %0d dac0 I/Q %0d/%0d, dac1 I/Q %0d/%0d follow none of the %0d streams of the request window",
                       cycle, $signed(seen[15:0]), $signed(seen[31:16]), $signed(seen[47:32]), $signed(seen[63:48]),
                       alt_count));
      else if (alt_alive != '0 && cycle >= measure_start && cycle < measure_start + measure_len)
        checked_samples += 2;
    end else if (compare_on && rst_n && cycle >= cmp_start && cycle < cmp_start + cmp_len) begin
      expected = dac_mem[cycle - cmp_start];
      compared++;
      if (seen !== expected) begin
        mismatches++;
        if (mismatches <= 12)
          fail($sformatf("cycle %0d dac0 I/Q expected %0d/%0d seen %0d/%0d, dac1 I/Q expected %0d/%0d seen %0d/%0d",
                         cycle, $signed(expected[15:0]), $signed(expected[31:16]), $signed(seen[15:0]),
                         $signed(seen[31:16]), $signed(expected[47:32]), $signed(expected[63:48]),
                         $signed(seen[47:32]), $signed(seen[63:48])));
        else
          errors++;
      end else if (cycle >= measure_start && cycle < measure_start + measure_len) begin
        checked_samples += 2;
      end
    end
    for (int probe = 0; probe < PROBES; probe++) begin
      output_word = latency_output[probe] != 0 ? seen[63:32] : seen[31:0];
      if (compare_on && rst_n && latency_cycle[probe] > 0 && latency_seen[probe] < 0
          && cycle > latency_cycle[probe] && output_word !== latency_last[probe])
        latency_seen[probe] = cycle - latency_cycle[probe];
      latency_last[probe] = output_word;
    end
  end

  // ring driver
  logic [31:0] tx [0:5];
  logic [5:0] tx_start = 6'b001001;
  logic [31:0] rx [0:5];
  bit rx_valid [0:5];
  bit rx_start [0:5];
  bit ring_lock = 1'b0;
  int ring_holdoff = 0;

  task automatic ring_acquire();
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  task automatic ring_idle(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_start = 1'b0;
      ring_in = 32'(random64());
    end
  endtask

  task automatic ring_send(input int count);
    for (int i = 0; i < count + 2; i++) begin
      @(negedge ring_clk);
      if (i >= 2) begin
        rx[i-2] = ring_out;
        rx_valid[i-2] = ring_out_valid;
        rx_start[i-2] = ring_out_start;
      end
      if (i < count) begin
        ring_in = tx[i];
        ring_in_valid = 1'b1;
        ring_in_start = tx_start[i];
      end else begin
        ring_in = 32'(random64());
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
      end
    end
  endtask

  function automatic logic [31:0] header(input logic [3:0] node, input logic [3:0] command,
                                         input logic [7:0] status, input logic [15:0] address);
    return {node, command, status, address};
  endfunction

  // A frame to this node. The status is 8'hFF when the frame did not come back whole.
  task automatic ring_frame(input logic [3:0] command, input logic [15:0] address, input logic [63:0] data,
                            output logic [7:0] status, output logic [63:0] rdata);
    tx[0] = header(NODE, command, 8'h00, address);
    tx[1] = data[63:32];
    tx[2] = data[31:0];
    ring_send(3);
    status = rx[0][23:16];
    rdata = {rx[1], rx[2]};
    if (!(rx_valid[0] && rx_valid[1] && rx_valid[2] && rx_start[0] && !rx_start[1] && !rx_start[2])) begin
      status = 8'hFF;
    end else if (rx[0][31:24] != tx[0][31:24] || rx[0][15:0] != tx[0][15:0]) begin
      fail($sformatf("ring header came back as %08x for %08x", rx[0], tx[0]));
    end else if (command != CMD_FETCH && {rx[1], rx[2]} != data) begin
      fail($sformatf("ring data came back as %08x_%08x for %016x", rx[1], rx[2], data));
    end
  endtask

  task automatic ring_fetch(output logic [7:0] result, output logic [63:0] rdata);
    logic [7:0] status;
    for (int tries = 0; tries < 400; tries++) begin
      ring_frame(CMD_FETCH, 16'h0000, 64'h0, status, rdata);
      if (status != ST_PENDING && status != ST_IN_RESET && status != 8'hFF) begin
        result = status;
        return;
      end
      ring_idle(1);
    end
    fail("FETCH stayed pending");
    result = 8'hFF;
  endtask

  // One request with retries while the node is busy or the compute side in reset.
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [63:0] data,
                             output logic [7:0] result, output logic [63:0] rdata);
    logic [7:0] status;
    logic [63:0] unused;
    for (int tries = 0; tries < 400; tries++) begin
      ring_frame(write ? CMD_WRITE : CMD_READ, address, data, status, unused);
      if (status == ST_ACCEPTED) break;
      if (status != ST_BUSY && status != ST_IN_RESET) begin
        fail($sformatf("request to %04x got status %02x", address, status));
        result = 8'hFF;
        return;
      end
      ring_idle(2);
    end
    if (status != ST_ACCEPTED) begin
      fail($sformatf("request to %04x never accepted", address));
      result = 8'hFF;
      return;
    end
    ring_idle(3);
    ring_fetch(result, rdata);
    if ((write || result != RES_OK) && rdata != 64'h0)
      fail($sformatf("FETCH of %s %04x with result %02x carried data %016x", write ? "write" : "read", address,
                     result, rdata));
  endtask

  task automatic ring_write_ok(input logic [15:0] address, input logic [63:0] data);
    logic [7:0] result;
    logic [63:0] rdata;
    ring_access(1'b1, address, data, result, rdata);
    if (result != RES_OK) fail($sformatf("write %04x result %02x", address, result));
  endtask

  task automatic ring_read_ok(input logic [15:0] address, output logic [63:0] rdata);
    logic [7:0] result;
    ring_access(1'b0, address, 64'h0, result, rdata);
    if (result != RES_OK) fail($sformatf("read %04x result %02x", address, result));
  endtask

  // Every beat leaves ring_out two ring cycles after it arrives, and nothing
  // leaves during a ring reset.
  bit in_valid_d1 = 1'b0;
  bit in_valid_d2 = 1'b0;
  bit in_start_d1 = 1'b0;
  bit in_start_d2 = 1'b0;

  always @(posedge ring_clk) begin
    in_valid_d2 <= in_valid_d1;
    in_start_d2 <= in_start_d1;
    in_valid_d1 <= ring_in_valid;
    in_start_d1 <= ring_in_start;
  end

  bit ring_watch = 1'b0;

  always @(negedge ring_clk) begin
    if (!ring_watch) begin
      ring_holdoff = 4;
    end else if (!ring_rst_n) begin
      ring_holdoff = 4;
      if (ring_out_valid || ring_out_start) fail("ring_out_valid during ring reset");
    end else if (ring_holdoff > 0) begin
      ring_holdoff--;
    end else if (ring_out_valid !== in_valid_d2 || ring_out_start !== in_start_d2) begin
      fail($sformatf("ring_out_valid/start %b%b, expected %b%b", ring_out_valid, ring_out_start,
                     in_valid_d2, in_start_d2));
    end
  end

  // case requests in order
  bit ops_running = 1'b0;
  int ops_done = 0;

  task automatic run_ops();
    ops_running = 1'b1;
    for (int i = 0; i < ring_ops; i++) begin
      logic [223:0] op;
      int not_before;
      int deadline;
      logic [7:0] kind;
      logic [7:0] expected;
      logic [15:0] address;
      logic [63:0] value;
      logic [63:0] mask;
      logic [7:0] result;
      logic [63:0] rdata;
      op = ops_mem[i];
      not_before = int'(op[223:192]);
      deadline = int'(op[191:160]);
      kind = op[159:152];
      expected = op[151:144];
      address = op[143:128];
      value = op[127:64];
      mask = op[63:0];
      if (kind == 8'd2 && address == ADDR_STATUS && (mask & FLAG_BITS) != FLAG_BITS) begin
        int entry;
        entry = -1;
        foreach (flag_reads[j]) if (flag_reads[j][23:8] == 16'(i)) entry = j;
        if (entry < 0) begin
          fail($sformatf("request %0d reads STATUS without its saturation flags", i));
        end else begin
          mask |= 64'(flag_reads[entry][5:4]) << 18;
          value |= 64'(flag_reads[entry][1:0]) << 18;
        end
      end
      while (cycle < not_before) @(negedge ring_clk);
      ring_acquire();
      ring_access(kind == 8'd1, address, value, result, rdata);
      ring_release();
      if (result != expected)
        fail($sformatf("request %0d to %04x: result %02x, expected %02x", i, address, result, expected));
      else if (kind == 8'd2 && (rdata & mask) != value)
        fail($sformatf("request %0d read %04x: %016x under mask %016x, expected %016x", i, address, rdata,
                       mask, value));
      if (verbose)
        $display("request %0d to %04x done in cycle %0d, window %0d to %0d", i, address, cycle, not_before, deadline);
      if (cycle > deadline)
        fail($sformatf("request %0d to %04x finished in cycle %0d, after its deadline %0d", i, address, cycle,
                       deadline));
      ops_done++;
    end
    ops_running = 1'b0;
  endtask

  // A BIST read sampled at edge e is in bist_dout after edge e + 3.
  logic [63:0] bist_expect [0:3];
  bit bist_check [0:3];
  int bist_reads = 0;

  task automatic bist_access(input logic [3:0] sel, input bit write, input bit read, input logic [8:0] address,
                             input logic [63:0] data, input logic [63:0] mask, input logic [63:0] expected);
    @(negedge clk);
    if (bist_check[3]) begin
      bist_reads++;
      if (bist_dout !== bist_expect[3])
        fail($sformatf("BIST read %0d: bist_dout %016x, expected %016x", bist_reads, bist_dout, bist_expect[3]));
    end
    for (int i = 3; i > 0; i--) begin
      bist_check[i] = bist_check[i-1];
      bist_expect[i] = bist_expect[i-1];
    end
    bist_check[0] = read;
    bist_expect[0] = expected;
    bist_sel = sel;
    bist_men = write | read;
    bist_wen = write;
    bist_ren = read;
    bist_addr = address;
    bist_din = data;
    bist_bm = mask;
  endtask

  task automatic bist_cycle(input logic [3:0] sel, input bit write, input bit read, input logic [8:0] address,
                            input logic [63:0] data, input logic [63:0] expected);
    bist_access(sel, write, read, address, data, '1, expected);
  endtask

  task automatic bist_flush();
    repeat (4) bist_cycle(4'hF, 1'b0, 1'b0, 9'h0, 64'h0, 64'h0);
  endtask

  task automatic bist_wait_ready(input bit level);
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      if (bist_ready == level) return;
    end
    fail($sformatf("bist_ready never went to %0d", level));
  endtask

  // March C- on a few addresses
  task automatic bist_march(input logic [3:0] sel, input int base, input int count, input logic [63:0] pattern);
    logic [63:0] zero;
    logic [63:0] one;
    zero = sel < 8 ? {48'h0, pattern[15:0]} : pattern;
    one = sel < 8 ? {48'h0, ~pattern[15:0]} : ~pattern;
    for (int a = 0; a < count; a++) bist_cycle(sel, 1, 0, 9'(base + a), zero, 0);
    for (int a = 0; a < count; a++) begin
      bist_cycle(sel, 0, 1, 9'(base + a), 0, zero);
      bist_cycle(sel, 1, 0, 9'(base + a), one, 0);
    end
    for (int a = 0; a < count; a++) begin
      bist_cycle(sel, 0, 1, 9'(base + a), 0, one);
      bist_cycle(sel, 1, 0, 9'(base + a), zero, 0);
    end
    for (int a = count - 1; a >= 0; a--) begin
      bist_cycle(sel, 0, 1, 9'(base + a), 0, zero);
      bist_cycle(sel, 1, 0, 9'(base + a), one, 0);
    end
    for (int a = count - 1; a >= 0; a--) begin
      bist_cycle(sel, 0, 1, 9'(base + a), 0, one);
      bist_cycle(sel, 1, 0, 9'(base + a), zero, 0);
    end
    for (int a = 0; a < count; a++) bist_cycle(sel, 0, 1, 9'(base + a), 0, zero);
    bist_flush();
  endtask

  // Partial masks on every memory and port
  localparam int MASKED_WORDS = 4;
  logic [63:0] masked_image [8][MASKED_WORDS];

  // Bit 8 only reaches the delay memories. The low byte is the same in every
  // memory, so a write that also lands in an unselected memory hits a word
  // that is read back.
  function automatic logic [8:0] masked_address(input int index);
    return {index[0], 8'(8'hC3 + 7 * index)};
  endfunction

  // memories 0-3 are the delay memories, 4-7 the coefficient memories
  function automatic int masked_memory(input int sel);
    return sel < 8 ? sel % 4 : sel - 4;
  endfunction

  function automatic logic [63:0] memory_width(input int memory);
    return memory < 4 ? 64'hFFFF : '1;
  endfunction

  task automatic bist_masked();
    logic [63:0] data;
    logic [63:0] mask;
    logic [63:0] pair_mask [12];
    int memory;

    // background with all mask bits, through port A and port B in turn
    for (int i = 0; i < MASKED_WORDS; i++)
      for (memory = 0; memory < 8; memory++) begin
        data = random64() & memory_width(memory);
        masked_image[memory][i] = data;
        bist_cycle(4'(memory < 4 ? memory + 4 * i[0] : memory + 4), 1, 0, masked_address(i), data, 0);
      end

    // Random masks through every port, each word read on the next edge through
    // the other port of a delay memory. Every write inverts the stored word
    // under its mask, and the writes through a port come in pairs with inverted
    // masks, so every mask bit of every port is seen set and clear against a bit
    // that changes.
    for (int i = 0; i < MASKED_WORDS; i++)
      for (int sel = 0; sel < 12; sel++) begin
        memory = masked_memory(sel);
        data = ~masked_image[memory][i];
        if (i % 2 == 0) pair_mask[sel] = random64();
        mask = i % 2 == 0 ? pair_mask[sel] : ~pair_mask[sel];
        masked_image[memory][i] = ((masked_image[memory][i] & ~mask) | (data & mask)) & memory_width(memory);
        bist_access(4'(sel), 1, 0, masked_address(i), data, mask, 0);
        bist_cycle(4'(sel < 8 ? sel ^ 4 : sel), 0, 1, masked_address(i), 0, masked_image[memory][i]);
      end

    // every word through every port, and the empty selects read 0
    for (int sel = 0; sel < 16; sel++)
      for (int i = 0; i < MASKED_WORDS; i++)
        bist_cycle(4'(sel), 0, 1, masked_address(i), 0, sel < 12 ? masked_image[masked_memory(sel)][i] : 64'h0);
    bist_flush();
  endtask

  bit march_done = 1'b0;

  // Reads every clock until bist_en has fallen and bist_ready is low, of words
  // that differ from one read to the next. A read counts when bist_ready is 1
  // in the cycle that its edge begins, so the ones taken at the two edges after
  // bist_en falls must return their words too.
  task automatic bist_exit_reads();
    logic [63:0] words [8];
    int late_reads;
    int low_cycles;
    for (int a = 0; a < 8; a++) begin
      words[a] = {48'h0, 16'(random64())};
      if (a > 0 && words[a] == words[a-1]) words[a] = ~words[a-1] & 64'hFFFF;
      bist_cycle(4'd1, 1, 0, 9'(a), words[a], 0);
    end
    late_reads = 0;
    low_cycles = 0;
    for (int n = 0; low_cycles < 2; n++) begin
      if (n > 4000) begin
        fail("bist_en never fell after the March");
        break;
      end
      bist_cycle(4'(1 + 4 * (n % 2)), 0, 1, 9'(n % 8), 0, words[n % 8]);
      // the read one call back was sampled at the edge that began this cycle
      if (bist_ready !== 1'b1) begin
        bist_check[1] = 1'b0;
        low_cycles++;
      end else if (bist_en === 1'b0) begin
        late_reads++;
      end
    end
    bist_cycle(4'hF, 0, 0, 9'h0, 0, 0);
    bist_check[1] = 1'b0;
    bist_flush();
    if (late_reads != 2)
      fail($sformatf("%0d reads taken after bist_en fell, expected 2", late_reads));
  endtask

  task automatic run_march();
    wait (stim_mode == STIM_CASE && cycle >= stim_base);
    wait (bist_ready === 1'b1);
    if (bist_en !== 1'b1) fail("bist_ready without bist_en");
    bist_march(4'd1, 0, 16, 64'h33CC);
    bist_march(4'd6, 32, 8, 64'h5A0F);
    bist_march(4'd10, 9'hF0, 16, 64'h0123_4567_89AB_CDEF);
    bist_masked();
    march_done = 1'b1;
    if (bist_en !== 1'b1) fail("BIST window closed before the March finished");
    bist_exit_reads();
  endtask

  // The resets start high for a few clocks, so that the synchronized resets
  // fall afterwards. Flops on a gated clock that stands still in reset are
  // then cleared from any start state.
  task automatic power_on();
    compare_on = 1'b0;
    stim_mode = STIM_NONE;
    #170;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_watch = 1'b1;
    #200;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // case runs
  task automatic start_case();
    ops_done = 0;
    compared = 0;
    foreach (latency_seen[probe]) latency_seen[probe] = -1;
    alt_alive = '0;
    for (int k = 0; k < alt_count; k++) alt_alive[k] = 1'b1;
    stim_mode = STIM_CASE;
    compare_on = 1'b1;
    fork
      run_ops();
    join_none
  endtask

  task automatic finish_case();
    while (cycle < case_cycles) @(negedge clk);
    wait (!ops_running);
    if (ops_done != ring_ops) fail($sformatf("%0d of %0d ring requests done", ops_done, ring_ops));
    if (compared != cmp_len) fail($sformatf("%0d of %0d cycles compared", compared, cmp_len));
    if (alt_count > 0 && verbose)
      for (int k = 0; k < alt_count; k++)
        if (alt_alive[k]) $display("request window: stream %0d of %0d", k, alt_count);
    compare_on = 1'b0;
  endtask

  task automatic check_bins();
    logic [63:0] id;
    ring_acquire();
    ring_read_ok(ADDR_ID, id);
    ring_release();
    if (id[31:8] != 24'h465453 || int'(id[7:0]) != n_bins)
      fail($sformatf("ID %016x, the cases are generated for %0d bins", id, n_bins));
  endtask

  task automatic run_case(input string name);
    load_case(name);
    power_on();
    if (march_enabled != 0) begin
      fork
        run_march();
      join_none
    end
    start_case();
    finish_case();
    if (march_enabled != 0 && !march_done) fail("March not run");
  endtask

  // frames that need their own timing
  task automatic ring_protocol();
    logic [7:0] status;
    logic [63:0] rdata;
    logic [7:0] result;

    ring_acquire();
    ring_frame(CMD_FETCH, 16'h0, 64'h0, status, rdata);
    if (status != ST_NONE) fail($sformatf("first FETCH status %02x, expected NONE", status));

    // other nodes pass unchanged
    tx[0] = header(4'h3, CMD_WRITE, 8'h77, 16'hABCD);
    tx[1] = 32'hDEAD_BEEF;
    tx[2] = 32'h0BAD_CAFE;
    tx[3] = header(4'hA, CMD_READ, 8'h5A, 16'h1003);
    tx[4] = 32'h1234_5678;
    tx[5] = 32'h9ABC_DEF0;
    ring_send(6);
    for (int i = 0; i < 6; i++)
      if (rx[i] != tx[i] || !rx_valid[i] || rx_start[i] != ((i % 3) == 0))
        fail($sformatf("beat %0d for another node came back as %08x", i, rx[i]));

    foreach (tx[i]) tx[i] = '0;
    ring_frame(4'h4, ADDR_OUT1, 64'h0F0F, status, rdata);
    if (status != ST_BAD_COMMAND) fail($sformatf("command 4 status %02x", status));
    ring_frame(4'hF, ADDR_OUT1, 64'h0F0F, status, rdata);
    if (status != ST_BAD_COMMAND) fail($sformatf("command 15 status %02x", status));
    ring_frame(CMD_FETCH, 16'h0, 64'h0, status, rdata);
    if (status != ST_NONE) fail($sformatf("FETCH after bad commands status %02x", status));

    // a WRITE cut short by the next header makes no request
    tx[0] = header(NODE, CMD_WRITE, 8'h00, ADDR_OUT1);
    tx[1] = 32'h0;
    tx[2] = header(NODE, CMD_FETCH, 8'h00, 16'h0);
    tx[3] = 32'h0;
    tx[4] = 32'h0;
    tx_start = 6'b000101;
    ring_send(5);
    tx_start = 6'b001001;
    if (rx[0][23:16] != ST_ACCEPTED) fail($sformatf("cut WRITE status %02x", rx[0][23:16]));
    if (rx[2][23:16] != ST_NONE) fail($sformatf("FETCH after a cut WRITE status %02x", rx[2][23:16]));
    ring_read_ok(ADDR_OUT1, rdata);
    if (rdata != 64'h0) fail($sformatf("OUT1 reads %016x after a cut WRITE", rdata));

    // a write, then a FETCH and a READ right behind it
    tx[0] = header(NODE, CMD_WRITE, 8'h00, ADDR_OUT1);
    tx[1] = 32'h0;
    tx[2] = 32'h0000_0A05;
    tx[3] = header(NODE, CMD_FETCH, 8'h00, 16'h0);
    tx[4] = 32'h0;
    tx[5] = 32'h0;
    ring_send(6);
    if (rx[0][23:16] != ST_ACCEPTED) fail($sformatf("write status %02x", rx[0][23:16]));
    if (rx[3][23:16] != ST_PENDING) fail($sformatf("FETCH right behind a write: status %02x", rx[3][23:16]));
    ring_frame(CMD_READ, ADDR_XBAR, 64'h0, status, rdata);
    if (status != ST_BUSY) fail($sformatf("READ while a write is in flight: status %02x", status));
    ring_idle(12);
    ring_fetch(result, rdata);
    if (result != RES_OK || rdata != 64'h0) fail($sformatf("FETCH of the write: %02x %016x", result, rdata));
    ring_read_ok(ADDR_OUT1, rdata);
    if (rdata != 64'h0A05) fail($sformatf("OUT1 reads %016x", rdata));
    ring_write_ok(ADDR_OUT1, 64'h0);
    ring_release();
  endtask

  // each reset alone in mid-traffic
  task automatic reset_alone();
    logic [7:0] status;
    logic [7:0] result;
    logic [63:0] rdata;
    real hold_ns;

    load_case("reset");
    power_on();
    start_case();

    // ring reset with a read in flight
    while (cycle < ring_reset_cycle) @(negedge clk);
    ring_acquire();
    tx[0] = header(NODE, CMD_READ, 8'h00, ADDR_OUT0);
    tx[1] = 0;
    tx[2] = 0;
    fork
      ring_send(3);
      begin
        repeat (4) @(posedge ring_clk);
        #13.0 ring_rst_n = 1'b0;
        hold_ns = 200.0 + real'(random_below(40));
        #(hold_ns) ring_rst_n = 1'b1;
      end
    join
    ring_frame(CMD_READ, ADDR_XBAR, 64'h0, status, rdata);
    if (status == ST_ACCEPTED) begin
      ring_fetch(result, rdata);
      if (result != RES_OK || rdata != 64'h0010)
        fail($sformatf("READ right after the ring reset: %02x %016x", result, rdata));
    end else if (status != 8'hFF && status != ST_IN_RESET && status != ST_BUSY) begin
      fail($sformatf("READ right after the ring reset: status %02x", status));
    end
    ring_read_ok(ADDR_XBAR, rdata);
    if (rdata != 64'h0010) fail($sformatf("XBAR %016x after the ring reset", rdata));
    ring_release();

    // compute reset with a write in flight, then the whole case again
    while (cycle < compute_reset_cycle) @(negedge clk);
    wait (!ops_running);
    ring_acquire();
    tx[0] = header(NODE, CMD_WRITE, 8'h00, ADDR_OUT1);
    tx[1] = 0;
    tx[2] = 32'h0000_0A0F;
    fork
      ring_send(3);
      begin
        repeat (3) @(posedge ring_clk);
        #7.0 compare_on = 1'b0;
        rst_n = 1'b0;
      end
    join
    stim_mode = STIM_NONE;
    repeat (3) @(negedge clk);
    if ({dac0_i, dac0_q, dac1_i, dac1_q} != 64'h0) fail("DAC outputs not zero in compute reset");
    #300;

    // The ring side answers FETCH during the compute reset. The last answered
    // request read START, so data left over from it would show here.
    if (rx_valid[0] && rx[0][23:16] == ST_ACCEPTED) begin
      ring_fetch(result, rdata);
      if (result != RES_LOST && result != RES_OK)
        fail($sformatf("FETCH of the write cut by the compute reset: result %02x", result));
      if (rdata != 64'h0) fail($sformatf("FETCH of the write cut by the compute reset carried %016x", rdata));
    end else begin
      fail($sformatf("write before the compute reset got status %02x", rx[0][23:16]));
    end
    stim_mode = STIM_CASE;
    chirp_force = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        repeat (3) @(negedge clk);
        chirp_force = 1'b0;
      end
    join_none
    ring_frame(CMD_WRITE, ADDR_OUT1, 64'h0A0F, status, rdata);
    if (status == ST_ACCEPTED) begin
      ring_fetch(result, rdata);
      if (result != RES_OK) fail($sformatf("write right after the compute reset: result %02x", result));
      ring_read_ok(ADDR_OUT1, rdata);
      if (rdata != 64'h0A0F) fail($sformatf("OUT1 %016x after an accepted write", rdata));
    end else if (status == ST_IN_RESET || status == ST_BUSY) begin
      ring_read_ok(ADDR_OUT1, rdata);
      if (rdata != 64'h0) fail($sformatf("OUT1 %016x after a refused write", rdata));
    end else begin
      fail($sformatf("write right after the compute reset: status %02x", status));
    end
    ring_release();
    if ({dac0_i, dac0_q, dac1_i, dac1_q} != 64'h0) fail("DAC outputs not zero after compute reset");

    start_case();
    finish_case();
  endtask

  // minimum-length resets across each cycle of a ring write or read
  logic [63:0] image [0:1023];
  logic [63:0] registers [0:6];

  function automatic logic [63:0] register_mask(input logic [15:0] address);
    case (address)
      ADDR_XBAR: return 64'h7777;
      ADDR_OUT0, ADDR_OUT1: return 64'h0F0F;
      ADDR_SOURCE: return 64'hF;
      default: return 64'h0;
    endcase
  endfunction

  function automatic logic [63:0] legal_xbar();
    logic [63:0] value;
    // a chain in a random order never closes a loop
    int order [4];
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    value = 0;
    for (int i = 1; i < 4; i++)
      if (random_below(3) != 0) value[4*order[i] +: 3] = 3'(order[i-1] + 1);
    return value;
  endfunction

  task automatic randomize_registers();
    logic [63:0] value;
    registers[ADDR_XBAR] = legal_xbar();
    ring_write_ok(ADDR_XBAR, registers[ADDR_XBAR]);
    for (int address = ADDR_OUT0; address <= ADDR_SOURCE; address++) begin
      value = random64();
      registers[address] = value & register_mask(16'(address));
      ring_write_ok(16'(address), value);
    end
    ring_write_ok(ADDR_START, 64'(random_below(32)) | 64'(random_below(32)) << 8);
  endtask

  task automatic check_registers();
    logic [63:0] rdata;
    for (int address = ADDR_XBAR; address <= ADDR_SOURCE; address++) begin
      ring_read_ok(16'(address), rdata);
      if (rdata != registers[address])
        fail($sformatf("register %04x reads %016x, expected %016x", address, rdata, registers[address]));
    end
  endtask

  task automatic bist_image(input bit write);
    bist_request = 1'b1;
    bist_wait_ready(1'b1);
    for (int k = 0; k < 4; k++)
      for (int a = 0; a < 256; a++) begin
        if (write) bist_cycle(4'(8 + k), 1, 0, 9'(a), image[k*256+a], 0);
        else bist_cycle(4'(8 + k), 0, 1, 9'(a), 0, image[k*256+a]);
      end
    bist_flush();
    bist_request = 1'b0;
    bist_wait_ready(1'b0);
    repeat (4) @(negedge clk);
  endtask

  int scenario_outcomes [string];

  task automatic reset_scenario(input bit write_test, input int position, input int kind);
    logic [15:0] address;
    logic [63:0] data;
    logic [63:0] old_value;
    logic [63:0] rdata;
    logic [63:0] fetched;
    logic [7:0] rx_status;
    logic [7:0] result;
    bit coefficient;
    bit compute_reset;
    bit ring_reset;
    bit accepted;
    real offset_ns;
    int word;

    compute_reset = kind != 1;
    ring_reset = kind != 0;
    coefficient = write_test ? (position % 4) != 3 : (position % 2) == 0;
    word = random_below(1024);
    if (coefficient) begin
      address = 16'h1000 | 16'(word);
      old_value = image[word];
    end else begin
      address = 16'(ADDR_XBAR + random_below(4));
      old_value = registers[address];
    end
    data = random64();
    if (address == ADDR_XBAR) data = legal_xbar();

    ring_acquire();
    tx[0] = header(NODE, write_test ? CMD_WRITE : CMD_READ, 8'h00, address);
    tx[1] = data[63:32];
    tx[2] = data[31:0];
    // the header is sampled 60 ns after the next falling edge
    offset_ns = 60.37 + real'(position - 3) * period_ns;
    fork
      begin
        @(negedge ring_clk);
        ring_send(3);
      end
      begin
        @(negedge ring_clk);
        #(offset_ns);
        if (compute_reset) rst_n = 1'b0;
        if (ring_reset) ring_rst_n = 1'b0;
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    // A header that came back ACCEPTED may still lose its last beats to a ring reset.
    rx_status = rx_valid[0] && rx_start[0] ? rx[0][23:16] : 8'hFF;
    accepted = rx_status == ST_ACCEPTED;
    // no request is taken while the compute side is in reset
    if (kind == 0 && offset_ns < 60.0 && rx_status != ST_IN_RESET)
      fail($sformatf("position %0d: header taken %0.1f ns after rst_n fell got status %02x, expected IN_RESET",
                     position, 60.0 - offset_ns, rx_status));
    ring_idle(10);

    // result of the request
    ring_fetch(result, fetched);
    if ((write_test || result != RES_OK) && fetched != 64'h0)
      fail($sformatf("FETCH %02x after a reset carried data %016x", result, fetched));
    if (accepted && ring_reset) begin
      if (result != ST_NONE && result != RES_LOST && result != RES_OK)
        fail($sformatf("FETCH %02x after a ring reset", result));
    end else if (accepted && result != RES_OK && result != RES_LOST) begin
      fail($sformatf("FETCH %02x for a request cut by a compute reset", result));
    end
    scenario_outcomes[$sformatf("%s %0d %02x", accepted ? "accepted" : "refused", kind, result)]++;
    if (verbose)
      $display("position %0d reset %0d at %0.1f ns after the header: status %02x, FETCH %02x", position, kind,
               offset_ns - 60.0, rx_status, result);

    // The target holds its old value or exactly the new one.
    if (compute_reset) begin
      for (int a = ADDR_XBAR; a <= ADDR_SOURCE; a++) registers[a] = 0;
    end
    if (!coefficient) begin
      data &= register_mask(address);
      if (compute_reset) old_value = 0;
    end
    ring_read_ok(address, rdata);
    if (write_test) begin
      if (!accepted && rdata != old_value)
        fail($sformatf("%04x reads %016x after a refused write, expected %016x", address, rdata, old_value));
      else if (accepted && result == RES_OK && !(compute_reset && !coefficient) && rdata != data)
        fail($sformatf("%04x reads %016x after a completed write of %016x", address, rdata, data));
      else if (rdata != old_value && rdata != data)
        fail($sformatf("%04x reads %016x, neither %016x nor %016x", address, rdata, old_value, data));
    end else begin
      if (rdata != old_value) fail($sformatf("%04x reads %016x after a read, expected %016x", address, rdata, old_value));
      if (accepted && result == RES_OK && fetched != old_value && !(compute_reset && !coefficient))
        fail($sformatf("read of %04x returned %016x, expected %016x", address, fetched, old_value));
    end
    if (coefficient) image[word] = rdata;
    else registers[address] = rdata;
    check_registers();

    if (compute_reset) begin
      registers[ADDR_OUT0] = random64() & register_mask(ADDR_OUT0);
      ring_write_ok(ADDR_OUT0, registers[ADDR_OUT0]);
      ring_write_ok(ADDR_START, 64'(random_below(32)) | 64'(random_below(32)) << 8);
    end
    ring_release();
  endtask

  // BIST writes every clock while rst_n falls. From the first clk edge after
  // the fall bist_ready is 0 and no write is taken, and the writes taken before
  // it land. BIST is entered again after the reset, and bist_image reads back.
  realtime reset_fall = 0.0;
  realtime last_rise = 0.0;
  bit ready_watch = 1'b0;

  always @(posedge clk) last_rise = $realtime;

  always @(negedge clk)
    if (ready_watch && last_rise > reset_fall && bist_ready !== 1'b0)
      fail($sformatf("bist_ready %b in a cycle that began after rst_n fell", bist_ready));

  task automatic bist_reset_writes();
    int base;
    logic [63:0] value [8];
    realtime sampled [8];
    base = random_below(1024 - 8);
    bist_request = 1'b1;
    bist_wait_ready(1'b1);
    fork
      for (int i = 0; i < 8; i++) begin
        value[i] = random64();
        bist_cycle(4'(8 + (base + i) / 256), 1, 0, 9'((base + i) % 256), value[i], 0);
        sampled[i] = $realtime + period_ns / 2.0;
      end
      begin
        repeat (2 + random_below(5)) @(posedge clk);
        #(period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0));
        rst_n = 1'b0;
        reset_fall = $realtime;
        ready_watch = 1'b1;
      end
    join
    bist_flush();
    #(RESET_MIN_NS);
    @(negedge clk);
    ready_watch = 1'b0;
    rst_n = 1'b1;
    for (int i = 0; i < 8; i++)
      if (sampled[i] < reset_fall) image[base + i] = value[i];
    repeat (8) @(negedge clk);
    bist_request = 1'b0;
    bist_wait_ready(1'b0);
    repeat (4) @(negedge clk);
  endtask

  task automatic reset_sweep(input bit write_test);
    int positions;
    if (!$value$plusargs("positions=%d", positions)) positions = 52;
    power_on();
    stim_mode = STIM_RANDOM;
    foreach (image[i]) image[i] = random64();
    bist_image(1'b1);
    ring_acquire();
    randomize_registers();
    ring_release();
    for (int position = 0; position < positions; position++)
      for (int kind = 0; kind < 3; kind++)
        reset_scenario(write_test, position, kind);
    bist_reset_writes();
    bist_image(1'b0);
    foreach (scenario_outcomes[key]) $display("outcome %s: %0d", key, scenario_outcomes[key]);
  endtask

  // clock edges for requests timed to a compute cycle
  int ring_edges = 0;
  realtime ring_rise = 0.0;
  realtime clk_rise = 0.0;
  realtime clk_period = 0.0;

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_rise = $realtime;
  end

  always @(posedge clk) begin
    if (clk_rise > 0.0) clk_period = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  // The cycle that the first clk edge after ring edge watch_edge begins. The
  // counter behind cycle moves at this edge, so it still shows the cycle before.
  int watch_edge = -1;
  int watch_cycle = -1;

  always @(posedge clk) if (watch_edge >= 0 && watch_cycle < 0 && ring_edges >= watch_edge) watch_cycle = cycle + 1;

  function automatic realtime ring_edge_time(input int edge_number);
    return ring_rise + RING_PERIOD_NS * real'(edge_number - ring_edges);
  endfunction

  // the cycle that begins at the first clk edge after time t
  function automatic int cycle_after(input realtime t);
    return cycle + int'($ceil((t - clk_rise) / clk_period));
  endfunction

  function automatic bit near_clk_edge(input realtime t);
    real offset;
    offset = (t - clk_rise) / clk_period;
    offset = (offset - $floor(offset)) * clk_period;
    return offset < 0.5 || offset > clk_period - 0.5;
  endfunction

  // DAC words of the timed part for each phase held on ph0 and ph1
  logic [71:0] pulse_mem [0:15];
  logic [103:0] timed_mem [0:63];

  function automatic logic [63:0] pulse_words(input logic [7:0] phase);
    for (int i = 0; i < pulse_count; i++)
      if (pulse_mem[i][71:64] == phase) return pulse_mem[i][63:0];
    return 'x;
  endfunction

  // In the timed part the pins follow the phases pulse_latency cycles earlier.
  // An OUT1 write that is on its way switches output 1 between its tile and
  // zero in the first cycle in which the pins show the other one.
  bit pulse_check = 1'b0;
  bit out1_off = 1'b0;
  bit out1_moving = 1'b0;
  int out1_moved = -1;

  always @(negedge clk) begin
    logic [7:0] phase0;
    logic [7:0] phase1;
    logic [31:0] expect0;
    logic [31:0] expect1;
    logic [31:0] moved1;
    if (pulse_check && rst_n) begin
      phase0 = pulse0.exists(cycle - pulse_latency) ? pulse0[cycle - pulse_latency] : 8'h00;
      phase1 = pulse1.exists(cycle - pulse_latency) ? pulse1[cycle - pulse_latency] : 8'h00;
      expect0 = pulse_words(phase0)[31:0];
      expect1 = out1_off ? 32'h0 : pulse_words(phase1)[63:32];
      moved1 = out1_off ? pulse_words(phase1)[63:32] : 32'h0;
      if (out1_moving && {dac1_q, dac1_i} === moved1) begin
        out1_off = !out1_off;
        out1_moving = 1'b0;
        out1_moved = cycle;
        expect1 = moved1;
      end
      if ({dac0_q, dac0_i} !== expect0 || {dac1_q, dac1_i} !== expect1)
        fail($sformatf("cycle %0d dac0 I/Q expected %0d/%0d seen %0d/%0d, dac1 I/Q expected %0d/%0d seen %0d/%0d",
                       cycle, $signed(expect0[15:0]), $signed(expect0[31:16]), $signed(dac0_i), $signed(dac0_q),
                       $signed(expect1[15:0]), $signed(expect1[31:16]), $signed(dac1_i), $signed(dac1_q)));
    end
  end

  // The request of a frame rises two ring edges after its last beat is taken,
  // and the register file sees it a fixed number of clk edges later, which
  // the calibration finds from an OUT1 write. A ring edge whose request rises
  // within 0.5 ns of a clk edge is passed over, because the synchronizer could
  // take it at either edge.
  int cross_cycles = -1;

  task automatic plan_frame(input bit write, input int earliest, output int header_edge, output int first_edge);
    realtime request;
    header_edge = ring_edges + 3;
    forever begin
      request = ring_edge_time(header_edge + (write ? 4 : 2));
      first_edge = cycle_after(request);
      if (!near_clk_edge(request) && first_edge >= earliest) return;
      header_edge++;
    end
  endtask

  task automatic frame_at(input int header_edge, input logic [3:0] command, input logic [15:0] address,
                          input logic [63:0] data);
    logic [7:0] status;
    logic [63:0] rdata;
    do @(negedge ring_clk); while (ring_edges < header_edge - 2);
    if (ring_edges != header_edge - 2) fail("timed frame missed its ring edge");
    ring_frame(command, address, data, status, rdata);
    if (status != ST_ACCEPTED) fail($sformatf("timed request to %04x got status %02x", address, status));
  endtask

  task automatic calibrate(input logic [63:0] out1_value);
    int header_edge;
    int first_edge;
    int crossing;
    logic [7:0] result;
    logic [63:0] rdata;
    ring_idle(8);
    plan_frame(1'b1, 0, header_edge, first_edge);
    watch_edge = header_edge + 4;
    watch_cycle = -1;
    out1_moving = 1'b1;
    frame_at(header_edge, CMD_WRITE, ADDR_OUT1, out1_value);
    ring_idle(3);
    ring_fetch(result, rdata);
    if (result != RES_OK) fail($sformatf("OUT1 write for the calibration: result %02x", result));
    for (int i = 0; i < 40 && out1_moving; i++) @(negedge clk);
    if (out1_moving) fail("output 1 did not follow the OUT1 write");
    if (watch_cycle != first_edge)
      fail($sformatf("first clk edge after the request in cycle %0d, predicted %0d", watch_cycle, first_edge));
    crossing = out1_moved - write_latency - first_edge;
    if (verbose) $display("OUT1 write seen in cycle %0d, %0d cycles after the first clk edge of its request",
                          out1_moved - write_latency, crossing);
    if (cross_cycles >= 0 && crossing != cross_cycles)
      fail($sformatf("requests crossed in %0d and %0d cycles", cross_cycles, crossing));
    cross_cycles = crossing;
  endtask

  // A STATUS read or write that the register file sees in a known cycle c,
  // with a one-sample pulse on ph0 and ph1 that reaches the DAC pins in cycle
  // c plus the line's offset, then a read of the flags that it left, a clear
  // and a read of the cleared flags.
  task automatic timed_access(input int index);
    logic [103:0] line;
    bit write;
    logic [7:0] phase [2];
    int offset [2];
    int header_edge;
    int first_edge;
    int seen;
    int lead;
    logic [7:0] result;
    logic [63:0] rdata;
    line = timed_mem[index];
    write = line[103:96] == 8'd1;
    phase[0] = line[95:88];
    offset[0] = int'($signed(line[87:80]));
    phase[1] = line[79:72];
    offset[1] = int'($signed(line[71:64]));

    ring_idle(8);
    lead = pulse_latency + 3;
    foreach (offset[source]) if (phase[source] != 0 && pulse_latency + 3 - offset[source] > lead)
      lead = pulse_latency + 3 - offset[source];
    plan_frame(write, cycle + lead - cross_cycles, header_edge, first_edge);
    seen = first_edge + cross_cycles;
    if (phase[0] != 0) pulse0[seen + offset[0] - pulse_latency] = phase[0];
    if (phase[1] != 0) pulse1[seen + offset[1] - pulse_latency] = phase[1];
    frame_at(header_edge, write ? CMD_WRITE : CMD_READ, ADDR_STATUS, write ? 64'h000F_0000 : 64'h0);
    ring_idle(3);
    ring_fetch(result, rdata);
    if (result != RES_OK) fail($sformatf("timed access %0d: result %02x", index, result));
    else if (!write && (rdata & flag_mask) != 64'(line[63:32]))
      fail($sformatf("timed read %0d seen in cycle %0d: STATUS %016x, expected %016x under %016x", index, seen,
                     rdata, line[63:32], flag_mask));
    if (verbose) $display("timed access %0d seen in cycle %0d", index, seen);

    while (cycle < seen + 8) @(negedge clk);
    ring_read_ok(ADDR_STATUS, rdata);
    if ((rdata & flag_mask) != 64'(line[31:0]))
      fail($sformatf("STATUS %016x after timed access %0d, expected %016x under %016x", rdata, index, line[31:0],
                     flag_mask));
    ring_write_ok(ADDR_STATUS, 64'h000F_0000);
    ring_read_ok(ADDR_STATUS, rdata);
    if ((rdata & flag_mask) != 64'h0) fail($sformatf("STATUS %016x after the clear of timed access %0d", rdata, index));
  endtask

  // saturation flags against boundaries, timed accesses and each reset alone
  task automatic status_flags();
    logic [7:0] status;
    logic [7:0] result;
    logic [63:0] rdata;
    real hold_ns;
    int start;

    load_case("status_flags");
    $readmemh({CASES, "status_flags/pulses.hex"}, pulse_mem);
    $readmemh({CASES, "status_flags/timed.hex"}, timed_mem);
    power_on();
    start_case();

    // ring reset with a STATUS read in flight and both flags set
    while (cycle < ring_reset_cycle) @(negedge clk);
    ring_acquire();
    tx[0] = header(NODE, CMD_READ, 8'h00, ADDR_STATUS);
    tx[1] = 0;
    tx[2] = 0;
    fork
      ring_send(3);
      begin
        repeat (4) @(posedge ring_clk);
        #13.0 ring_rst_n = 1'b0;
        hold_ns = 200.0 + real'(random_below(40));
        #(hold_ns) ring_rst_n = 1'b1;
      end
    join
    ring_frame(CMD_READ, ADDR_STATUS, 64'h0, status, rdata);
    if (status == ST_ACCEPTED) begin
      ring_fetch(result, rdata);
      if (result != RES_OK || (rdata & flag_mask) != ring_reset_status)
        fail($sformatf("STATUS read right after the ring reset: %02x %016x", result, rdata));
    end else if (status != 8'hFF && status != ST_IN_RESET && status != ST_BUSY) begin
      fail($sformatf("STATUS read right after the ring reset: status %02x", status));
    end
    ring_read_ok(ADDR_STATUS, rdata);
    if ((rdata & flag_mask) != ring_reset_status)
      fail($sformatf("STATUS %016x after the ring reset, expected %016x under %016x", rdata, ring_reset_status,
                     flag_mask));
    ring_release();
    finish_case();

    // timed accesses
    stim_mode = STIM_PULSE;
    pulse_check = 1'b1;
    ring_acquire();
    calibrate(64'h0000);
    calibrate(64'h0002);
    for (int i = 0; i < timed_count; i++) timed_access(i);

    // compute reset with a STATUS write in flight, output 0 clamped in every
    // cycle and output 1 once before
    start = cycle + 5;
    for (int n = start; n < start + 1000; n++) pulse0[n] = hold_phase0;
    pulse1[start] = hold_phase1;
    while (cycle < start + pulse_latency + 40) @(negedge clk);
    ring_read_ok(ADDR_STATUS, rdata);
    if ((rdata & flag_mask) != hold_status)
      fail($sformatf("STATUS %016x before the compute reset, expected %016x under %016x", rdata, hold_status,
                     flag_mask));
    tx[0] = header(NODE, CMD_WRITE, 8'h00, ADDR_STATUS);
    tx[1] = 0;
    tx[2] = 32'h000F_0000;
    fork
      ring_send(3);
      begin
        repeat (3) @(posedge ring_clk);
        #7.0 pulse_check = 1'b0;
        rst_n = 1'b0;
      end
    join
    repeat (3) @(negedge clk);
    if ({dac0_i, dac0_q, dac1_i, dac1_q} != 64'h0) fail("DAC outputs not zero in compute reset");
    #300;
    if (rx_valid[0] && rx[0][23:16] == ST_ACCEPTED) begin
      ring_fetch(result, rdata);
      if (result != RES_LOST && result != RES_OK)
        fail($sformatf("FETCH of the STATUS write cut by the compute reset: result %02x", result));
      if (rdata != 64'h0) fail($sformatf("FETCH of the STATUS write cut by the compute reset carried %016x", rdata));
    end else begin
      fail($sformatf("STATUS write before the compute reset got status %02x", rx[0][23:16]));
    end

    // a chirp and a STATUS read in the first cycles after it
    pulse0.delete();
    pulse1.delete();
    stim_mode = STIM_CASE;
    chirp_force = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        repeat (3) @(negedge clk);
        chirp_force = 1'b0;
      end
    join_none
    ring_frame(CMD_READ, ADDR_STATUS, 64'h0, status, rdata);
    if (status == ST_ACCEPTED) begin
      ring_fetch(result, rdata);
      if (result != RES_OK || (rdata & STATUS_ALL) != reset_status)
        fail($sformatf("STATUS read right after the compute reset: %02x %016x", result, rdata));
    end else if (status != ST_IN_RESET && status != ST_BUSY) begin
      fail($sformatf("STATUS read right after the compute reset: status %02x", status));
    end
    ring_read_ok(ADDR_STATUS, rdata);
    if ((rdata & STATUS_ALL) != reset_status)
      fail($sformatf("STATUS %016x after the compute reset, expected %016x", rdata, reset_status));
    ring_release();

    start_case();
    finish_case();
  endtask

  // test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    #1;
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog in cycle %0d", cycle));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload", "chain", "saturate", "chirp", "spacing", "bist", "first_prefetch": begin
        run_case(test_name);
        check_bins();
      end
      "ring": begin
        load_case("ring");
        power_on();
        ring_protocol();
        start_case();
        finish_case();
      end
      "reset_alone": reset_alone();
      "status_flags": status_flags();
      "reset_write": reset_sweep(1'b1);
      "reset_read": reset_sweep(1'b0);
      default: fail({"unknown test ", test_name});
    endcase

    if (test_name == "workload") begin
      $display("FIGURE out_samples_per_cycle %0.3f", real'(checked_samples) / real'(2 * measure_len));
      if (checked_samples != 2 * measure_len) fail("throughput below one sample per output per clock");
    end
    for (int probe = 0; probe < PROBES; probe++) begin
      string figure;
      if (latency_cycle[probe] == 0) continue;
      if (probe == 1) figure = "chain4_latency_cycles";
      else figure = test_name == "workload" ? "latency_cycles" : "chain_latency_cycles";
      $display("FIGURE %s %0d", figure, latency_seen[probe]);
      if (latency_seen[probe] != latency_expected[probe])
        fail($sformatf("%s %0d, expected %0d", figure, latency_seen[probe], latency_expected[probe]));
    end
    $display("FIGURE cycles %0d", total_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
