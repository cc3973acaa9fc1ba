// Register ring node on ring_clk.
// Every beat passes an input and an output register, so it leaves two cycles
// after it arrives. A frame for this node gets its status written into the
// header on the way, a WRITE or READ becomes one request over the req/ack
// handshake, and a FETCH carries the last result back in its data beats.
module fts_ring_node
  import fts_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [31:0] ring_in,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  output logic [31:0] ring_out,
  output logic        ring_out_valid,
  output logic        ring_out_start,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic        ack,
  input  logic [7:0]  ack_result,
  input  logic [63:0] ack_rdata,

  output logic        ring_in_reset,
  input  logic        cmp_in_reset,
  input  logic        cmp_rst_n
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    LAUNCH,
    REQUEST,
    RELEASE
  } state_t;

  typedef enum logic [1:0] {
    BEAT_NONE,
    BEAT_HIGH,
    BEAT_LOW
  } position_t;

  state_t state;
  position_t position;
  logic fetch_fill;
  logic have_result;
  logic [7:0] result;
  logic [63:0] rdata;

  // input register
  logic [31:0] beat;
  logic beat_valid;
  logic beat_start;

  always_ff @(posedge ring_clk) begin
    beat <= ring_in;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= ring_in_valid;
      beat_start <= ring_in_start;
    end
  end

  // crossings from the compute side
  logic ack_sync;
  logic cmp_reset_sync;

  fts_sync2 #(
    .RESETTABLE (1'b1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (ack),
    .q    (ack_sync)
  );

  // The compute reset sets the first stage at once, so a header taken at the
  // first edge after the fall is answered IN_RESET. The release passes both
  // stages when cmp_in_reset falls.
  fts_sync2_set u_cmp_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .set_n(cmp_rst_n),
    .d    (cmp_in_reset),
    .q    (cmp_reset_sync)
  );

  // Exported from a register so that the other side synchronizes a clean level
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_in_reset <= 1'b1;
    end else begin
      ring_in_reset <= 1'b0;
    end
  end

  // beat position
  logic header;
  logic data_high;
  logic data_low;

  assign header = beat_valid & beat_start;
  assign data_high = beat_valid & ~beat_start & (position == BEAT_HIGH);
  assign data_low = beat_valid & ~beat_start & (position == BEAT_LOW);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= BEAT_NONE;
    end else if (header) begin
      position <= BEAT_HIGH;
    end else if (data_high) begin
      position <= BEAT_LOW;
    end else if (data_low) begin
      position <= BEAT_NONE;
    end
  end

  // header decode
  logic [3:0] node;
  logic [3:0] command;
  logic [15:0] address;
  logic ours;
  logic access;
  logic busy;
  logic pending;
  logic accept;
  logic fetch_ready;

  assign node = beat[31:28];
  assign command = beat[27:24];
  assign address = beat[15:0];
  assign ours = header & (node == RING_NODE_ID);
  assign access = (command == CMD_WRITE) | (command == CMD_READ);
  assign busy = (state == LAUNCH) | (state == REQUEST) | (state == RELEASE);
  assign pending = (state == LAUNCH) | (state == REQUEST);
  assign accept = ours & access & ~cmp_reset_sync & ~busy;
  assign fetch_ready = ours & (command == CMD_FETCH) & ~pending & have_result;

  logic [7:0] passed_status;
  logic [7:0] status;

  assign passed_status = beat[23:16];

  always_comb begin
    status = passed_status;
    if (access) begin
      if (cmp_reset_sync) begin
        status = ST_IN_RESET;
      end else if (busy) begin
        status = ST_BUSY;
      end else begin
        status = ST_ACCEPTED;
      end
    end else if (command == CMD_FETCH) begin
      if (pending) begin
        status = ST_PENDING;
      end else if (have_result) begin
        status = result;
      end else begin
        status = ST_NONE;
      end
    end else if (command != CMD_NONE) begin
      status = ST_BAD_COMMAND;
    end
  end

  // Only a READ that completed OK returns data, every other result returns zero
  logic [63:0] fetch_data;

  assign fetch_data = (!req_write && result == RES_OK) ? rdata : 64'd0;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fetch_fill <= 1'b0;
    end else if (header) begin
      fetch_fill <= fetch_ready;
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (ours && command != CMD_NONE) begin
      ring_out <= {beat[31:24], status, beat[15:0]};
    end else if (data_high && fetch_fill) begin
      ring_out <= fetch_data[63:32];
    end else if (data_low && fetch_fill) begin
      ring_out <= fetch_data[31:0];
    end else begin
      ring_out <= beat;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
    end else begin
      ring_out_valid <= beat_valid;
      ring_out_start <= beat_start;
    end
  end

  // request fields
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      req_write <= (command == CMD_WRITE);
      req_addr <= address;
    end
    if (data_high && state == COLLECT) begin
      req_wdata[63:32] <= beat;
    end
    if (data_low && state == COLLECT) begin
      req_wdata[31:0] <= beat;
    end
  end

  // handshake
  logic lost;
  logic answered;

  assign answered = (state == REQUEST) & ack_sync;
  assign lost = pending & ~ack_sync & cmp_reset_sync;

  // The ring side starts waiting for ack low, so a request that was in
  // flight before a ring reset can never answer a new one.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= RELEASE;
      req <= 1'b0;
      have_result <= 1'b0;
    end else begin
      case (state)
        IDLE,
        COLLECT: begin
          if (accept && command == CMD_WRITE) begin
            state <= COLLECT;
            have_result <= 1'b0;
          end else if (accept) begin
            state <= LAUNCH;
            have_result <= 1'b0;
          end else if (header && state == COLLECT) begin
            state <= IDLE;
          end else if (data_low && state == COLLECT) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (lost) begin
            state <= RELEASE;
            have_result <= 1'b1;
          end else begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end
        REQUEST: begin
          if (answered || lost) begin
            state <= RELEASE;
            req <= 1'b0;
            have_result <= 1'b1;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= RELEASE;
          req <= 1'b0;
        end
      endcase
    end
  end

  // An answer that arrives together with a compute reset is still taken,
  // because the access has completed and the result registers are not reset.
  always_ff @(posedge ring_clk) begin
    if (answered) begin
      result <= ack_result;
      rdata <= ack_rdata;
    end else if (lost) begin
      result <= RES_LOST;
    end
  end

endmodule
