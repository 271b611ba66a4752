// Registers and memory access, the core side of the ring crossing.
// A request from the ring node is seen through a synchroniser, its payload is
// copied, decoded and executed against the register map or one of the memory
// windows, and the response payload is loaded a cycle before the acknowledge
// rises. The acknowledge falls once the request has fallen, or at once when
// the ring side is seen in reset.
module frm_regs #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [15:0] ring_address,
  input  logic [31:0] ring_wdata,
  input  logic        ring_reset_state,
  output logic        core_acknowledge,
  output logic [1:0]  response_status,
  output logic [31:0] response_rdata,

  input  logic        capturing,
  input  logic        analysing,
  input  logic        start_pending,
  input  logic        results_free,
  input  logic [1:0]  outstanding,
  input  logic        capture_set,
  input  logic        start_dropped,
  output logic        release_write,
  output logic        clear_dropped,
  output logic [9:0]  periods_minus1,
  output logic [5:0]  tones_minus1,
  output logic [15:0] capture_delay,

  output logic        stimulus_enable,
  output logic        tone_enable,
  output logic        result_enable,
  output logic        memory_write,
  output logic [9:0]  memory_address,
  output logic [31:0] memory_wdata,
  input  logic [31:0] stimulus_rdata,
  input  logic [31:0] tone_rdata,
  input  logic [31:0] result_rdata
);

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_BUSY        = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  // Crossing from the ring domain
  logic request_seen;
  logic ring_ready;

  frm_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request_seen)
  );

  frm_sync u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_reset_state),
    .q     (ring_ready)
  );

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT,
    RESPOND,
    HOLD
  } state_t;

  state_t state;

  // Access clock gate
  // The access path loads only while a request is taken, decoded or waits for
  // memory read data, so it is clocked only then.
  logic take_request;
  logic access_enable;
  logic access_clk;

  assign take_request  = (state == IDLE) & request_seen & ring_ready;
  assign access_enable = take_request | (state == DECODE) | (state == WAIT);

  frm_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_enable),
    .test_mode (test_mode),
    .gated_clk (access_clk)
  );

  // Request copy, loaded only while the ring holds the payload steady
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;

  always_ff @(posedge access_clk) begin
    if (take_request) begin
      access_write   <= ring_write;
      access_address <= ring_address;
      access_wdata   <= ring_wdata;
    end
  end

  // Address decode
  logic register_hit;
  logic stimulus_hit;
  logic tone_hit;
  logic result_hit;

  assign register_hit = (access_address[15:3] == 13'd0) & (access_address[2:0] <= 3'd5);
  assign stimulus_hit = access_address[15:10] == 6'b000100;
  assign tone_hit     = access_address[15:7] == 9'h040;
  assign result_hit   = access_address[15:8] == 8'h30;

  logic [1:0] decision;
  logic       memory_hit;

  assign memory_hit = stimulus_hit | tone_hit | result_hit;

  always_comb begin
    if (~register_hit & ~memory_hit) begin
      decision = STATUS_BAD_ADDRESS;
    end else if (register_hit & access_write & (access_address[2:0] == 3'd0)) begin
      decision = STATUS_BAD_ADDRESS;
    end else if (result_hit & access_write) begin
      decision = STATUS_BAD_ADDRESS;
    end else if (stimulus_hit & capturing) begin
      decision = STATUS_BUSY;
    end else if ((tone_hit | result_hit) & analysing) begin
      decision = STATUS_BUSY;
    end else begin
      decision = STATUS_OK;
    end
  end

  // Register reads
  logic [31:0] register_rdata;

  always_comb begin
    case (access_address[2:0])
      3'd0:    register_rdata = {16'h4D46, 8'h01, 8'(LANES)};
      3'd1:    register_rdata = {10'd0, tones_minus1, 6'd0, periods_minus1};
      3'd2:    register_rdata = {16'd0, capture_delay};
      3'd3:    register_rdata = {23'd0, start_dropped, 1'b0, capture_set, outstanding,
                                 results_free, start_pending, analysing, capturing};
      default: register_rdata = 32'd0;
    endcase
  end

  // Access sequencing
  logic       decode_ok;
  logic       memory_read;
  logic [2:0] wait_count;
  logic [1:0] read_source;

  assign decode_ok   = (state == DECODE) & (decision == STATUS_OK);
  assign memory_read = decode_ok & memory_hit & ~access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      core_acknowledge <= 1'b0;
      wait_count       <= 3'd0;
    end else if (~ring_ready) begin
      state            <= IDLE;
      core_acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (~request_seen) begin
            state <= IDLE;
          end else if (memory_read) begin
            state      <= WAIT;
            // One cycle more than the memories need, for the read stage below
            wait_count <= stimulus_hit ? 3'd4 : 3'd3;
          end else begin
            state <= RESPOND;
          end
        end
        WAIT: begin
          if (~request_seen) begin
            state <= IDLE;
          end else if (wait_count == 3'd0) begin
            state <= RESPOND;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        RESPOND: begin
          if (~request_seen) begin
            state <= IDLE;
          end else begin
            state            <= HOLD;
            core_acknowledge <= 1'b1;
          end
        end
        HOLD: begin
          if (~request_seen) begin
            state            <= IDLE;
            core_acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read stage
  // The three read registers sit in their own units across the block, so
  // their data is taken into a register of its own before the select mux.
  // The wait above gives the extra cycle, and the held word is the one that
  // the memory's read register gave in the cycle before. A held word is used
  // only in the last WAIT cycle, whose previous cycle is also WAIT, so the
  // access clock loads every word that is used.
  logic [31:0] stimulus_held;
  logic [31:0] tone_held;
  logic [31:0] result_held;

  always_ff @(posedge access_clk) begin
    stimulus_held <= stimulus_rdata;
    tone_held     <= tone_rdata;
    result_held   <= result_rdata;
  end

  // Response payload, steady while the acknowledge is high
  always_ff @(posedge access_clk) begin
    if (state == DECODE) begin
      response_status <= decision;
      response_rdata  <= (decode_ok & ~access_write & register_hit) ? register_rdata : 32'd0;
      read_source     <= {tone_hit, result_hit};
    end else if ((state == WAIT) & (wait_count == 3'd0)) begin
      case (read_source)
        2'b10:   response_rdata <= tone_held;
        2'b01:   response_rdata <= result_held;
        default: response_rdata <= stimulus_held;
      endcase
    end
  end

  // Register writes
  logic register_write;

  assign register_write = decode_ok & register_hit & access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      periods_minus1 <= 10'd0;
      tones_minus1   <= 6'd0;
      release_write  <= 1'b0;
      clear_dropped  <= 1'b0;
    end else begin
      release_write <= register_write & (access_address[2:0] == 3'd4) & access_wdata[0];
      clear_dropped <= register_write & (access_address[2:0] == 3'd3) & access_wdata[8];
      if (register_write & (access_address[2:0] == 3'd1)) begin
        periods_minus1 <= access_wdata[9:0];
        tones_minus1   <= access_wdata[21:16];
      end
    end
  end

  // Capture delay on the access clock. The pair above stays on clk because
  // eco/rtl.patch matches the opening lines of that block.
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_delay <= 16'd0;
    end else if (register_write & (access_address[2:0] == 3'd2)) begin
      capture_delay <= access_wdata[15:0];
    end
  end

  // Memory windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stimulus_enable <= 1'b0;
      tone_enable     <= 1'b0;
      result_enable   <= 1'b0;
      memory_write    <= 1'b0;
    end else begin
      stimulus_enable <= decode_ok & stimulus_hit;
      tone_enable     <= decode_ok & tone_hit;
      result_enable   <= decode_ok & result_hit;
      memory_write    <= decode_ok & access_write;
    end
  end

  always_ff @(posedge access_clk) begin
    if (state == DECODE) begin
      memory_address <= access_address[9:0];
      memory_wdata   <= access_wdata;
    end
  end

endmodule
