// Register ring node, on ring_clk.
// A packet is stored whole in the beat buffer and then either forwarded, with
// the hop count one lower for a request, or executed here when its hop count
// is 0. A local read or write crosses to frm_regs by a four-phase handshake in
// which the beat buffer itself is the request payload, and the answer is
// written back into the buffer and sent as the response packet.
module frm_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_rdata,
  input  logic        core_reset_state
);

  localparam logic [3:0] STATUS_OK          = 4'd0;
  localparam logic [3:0] STATUS_NOT_READY   = 4'd1;
  localparam logic [3:0] STATUS_BAD_OPCODE  = 4'd4;
  localparam logic [3:0] OPCODE_READ        = 4'd1;
  localparam logic [3:0] OPCODE_WRITE       = 4'd2;
  localparam logic [3:0] OPCODE_READ_REPLY  = 4'd8;
  localparam logic [3:0] OPCODE_OTHER_REPLY = 4'd9;

  // Ring input port
  logic [15:0] in_data;
  logic        in_valid;
  logic        in_sop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sop   <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_sop   <= ring_in_sop;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // Crossing from the core domain
  logic acknowledge_seen;
  logic core_ready;

  frm_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  frm_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_state),
    .q     (core_ready)
  );

  typedef enum logic [1:0] {
    RECEIVE,
    ISSUE,
    WAIT_ACK,
    SEND
  } state_t;

  state_t state;

  // Beat buffer
  logic [15:0] beat [4];
  logic [1:0]  beat_count;
  logic        packet_open;
  logic        four_beats;
  logic [1:0]  send_index;
  logic [3:0]  opcode;
  logic [3:0]  hop;
  logic        local_read;

  assign hop        = beat[0][15:12];
  assign opcode     = beat[0][11:8];
  assign local_read = opcode == OPCODE_READ;

  assign request_write   = opcode == OPCODE_WRITE;
  assign request_address = beat[1];
  assign request_wdata   = {beat[3], beat[2]};

  // Receive
  logic start_beat;
  logic next_beat;
  logic last_beat;
  logic in_opcode_long;

  assign in_opcode_long = (in_data[11:8] == OPCODE_WRITE) | (in_data[11:8] == OPCODE_READ_REPLY);
  assign start_beat     = (state == RECEIVE) & in_valid & in_sop;
  assign next_beat      = (state == RECEIVE) & in_valid & ~in_sop & packet_open;
  assign last_beat      = next_beat & (beat_count == (four_beats ? 2'd3 : 2'd1));

  // Packet kinds, known from beat 0 once the last beat is in
  logic is_reply;
  logic is_forward;
  logic is_local;

  assign is_reply   = opcode[3];
  assign is_forward = ~is_reply & (hop != 4'd0);
  assign is_local   = ~is_reply & (hop == 4'd0) & ((opcode == OPCODE_READ) | (opcode == OPCODE_WRITE));

  // Response header for a local request
  logic [15:0] reply_header;

  assign reply_header = {4'd0, local_read ? OPCODE_READ_REPLY : OPCODE_OTHER_REPLY, beat[0][7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= RECEIVE;
      packet_open <= 1'b0;
      beat_count  <= 2'd0;
      four_beats  <= 1'b0;
      send_index  <= 2'd0;
      request     <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          if (start_beat) begin
            packet_open <= 1'b1;
            beat_count  <= 2'd1;
            four_beats  <= in_opcode_long;
          end else if (last_beat) begin
            packet_open <= 1'b0;
            send_index  <= 2'd0;
            if (is_local) begin
              state <= ISSUE;
            end else if (is_reply | is_forward) begin
              state <= SEND;
            end else begin
              state      <= SEND;
              four_beats <= 1'b0;
            end
          end else if (next_beat) begin
            beat_count <= beat_count + 2'd1;
          end
        end
        ISSUE: begin
          if (~core_ready) begin
            state      <= SEND;
            four_beats <= local_read;
          end else if (~acknowledge_seen) begin
            state   <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_seen | ~core_ready) begin
            state      <= SEND;
            request    <= 1'b0;
            four_beats <= local_read;
          end
        end
        SEND: begin
          send_index <= send_index + 2'd1;
          if (send_index == (four_beats ? 2'd3 : 2'd1)) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // Beat buffer contents
  logic reply_ready;
  logic reply_not_ready;
  logic reply_bad_opcode;

  assign reply_ready      = (state == WAIT_ACK) & acknowledge_seen;
  assign reply_not_ready  = ((state == ISSUE) | (state == WAIT_ACK)) & ~acknowledge_seen & ~core_ready;
  assign reply_bad_opcode = last_beat & ~is_reply & ~is_forward & ~is_local;

  always_ff @(posedge clk) begin
    if (start_beat) begin
      beat[0] <= in_data;
    end else if (last_beat & is_forward) begin
      beat[0] <= {hop - 4'd1, beat[0][11:0]};
    end else if (reply_bad_opcode) begin
      beat[0] <= {4'd0, OPCODE_OTHER_REPLY, beat[0][7:0]};
    end else if (reply_ready | reply_not_ready) begin
      beat[0] <= reply_header;
    end

    if (reply_bad_opcode) begin
      beat[1] <= {12'd0, STATUS_BAD_OPCODE};
    end else if (reply_not_ready) begin
      beat[1] <= {12'd0, STATUS_NOT_READY};
    end else if (reply_ready) begin
      beat[1] <= {14'd0, response_status};
    end else if (next_beat & (beat_count == 2'd1)) begin
      beat[1] <= in_data;
    end

    // Read data is 0 unless the status is OK
    if (reply_not_ready) begin
      beat[2] <= 16'd0;
      beat[3] <= 16'd0;
    end else if (reply_ready) begin
      beat[2] <= ({2'd0, response_status} == STATUS_OK) ? response_rdata[15:0] : 16'd0;
      beat[3] <= ({2'd0, response_status} == STATUS_OK) ? response_rdata[31:16] : 16'd0;
    end else begin
      if (next_beat & (beat_count == 2'd2)) begin
        beat[2] <= in_data;
      end
      if (next_beat & (beat_count == 2'd3)) begin
        beat[3] <= in_data;
      end
    end
  end

  // Ring output port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
      ring_out_data  <= 16'd0;
    end else if (state == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_sop   <= send_index == 2'd0;
      ring_out_data  <= beat[send_index];
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
      ring_out_data  <= 16'd0;
    end
  end

endmodule
