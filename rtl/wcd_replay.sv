// Record replay from the slice logs

module wcd_replay
  import wcd_pkg::*;
#(
  parameter int COMMIT_DEPTH = 128,
  parameter int INDEX_W = $clog2(COMMIT_DEPTH)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // starts and cancel
  input  logic               link_up,
  input  logic               resend_request,
  input  logic               timeout,
  output logic               active,
  output logic               started,

  // commit table state
  input  logic [31:0]        head_seq,
  input  logic [31:0]        next_seq,
  input  logic [11:0]        ack_value,
  input  logic               release_valid,
  input  logic [2:0]         release_slice,
  output logic               read_request,
  output logic [INDEX_W-1:0] read_index,
  input  logic [2:0]         read_slice,
  input  logic [1:0]         read_op,
  input  logic               read_done,
  output logic [INDEX_W-1:0] walk_index,
  input  logic [2:0]         walk_slice,

  // log reads
  output logic               request_valid,
  output logic [2:0]         request_slice,
  output logic [5:0]         request_addr,
  input  logic               request_grant,
  input  logic               response_valid,
  input  logic [63:0]        response_entry,
  output logic               response_take,

  // replayed record
  output logic               replay_valid,
  output logic [31:0]        replay_seq,
  output logic [1:0]         replay_op,
  output logic [63:0]        replay_entry,
  input  logic               replay_take
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DECIDE,
    REQUEST,
    AWAIT,
    OFFER,
    DRAIN
  } replay_state_t;

  replay_state_t state;
  logic          pending;
  logic [31:0]   cursor;
  logic [2:0]    slice;
  logic [1:0]    op;
  logic [5:0]    tail [8];
  logic [5:0]    slot [8];
  logic [5:0]    passed [8];
  logic [7:0]    passed_total;
  logic [31:0]   walk_seq;
  logic [11:0]   walk_distance;
  logic          walk_step;
  logic          walk_passes;
  logic          walk_behind;
  logic [11:0]   ack_distance;
  logic          cursor_acked;
  logic          begin_now;
  logic          step;
  logic          entry_clk;

  // log slot of the oldest unreleased record of each slice
  for (genvar s = 0; s < 8; s++) begin : g_tail
    always_ff @(posedge clk) begin
      if (reset) begin
        tail[s] <= 6'd0;
      end else if (release_valid && release_slice == 3'(s)) begin
        tail[s] <= tail[s] + 6'd1;
      end
    end
  end

  // Walk ahead of the head over acknowledged entries, counting them per slice, so that a replay
  // starts at the oldest unacknowledged record with every slice's log slot known.
  assign walk_seq = head_seq + 32'(passed_total);
  assign walk_index = walk_seq[INDEX_W-1:0];
  assign walk_distance = ack_value - walk_seq[11:0];
  assign walk_step = walk_seq != next_seq && walk_distance < 12'(COMMIT_DEPTH);

  // A release at the walk's own entry only moves the walk along with the head.
  assign walk_passes = walk_step && (passed_total != 8'd0 || !release_valid);
  assign walk_behind = release_valid && passed_total != 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      passed_total <= 8'd0;
    end else begin
      passed_total <= passed_total + 8'(walk_passes) - 8'(walk_behind);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_passed
    always_ff @(posedge clk) begin
      if (reset) begin
        passed[s] <= 6'd0;
      end else begin
        passed[s] <= passed[s] + 6'(walk_passes && walk_slice == 3'(s)) - 6'(walk_behind && release_slice == 3'(s));
      end
    end
  end

  // let a start wait for the record in progress, and cancel everything when the link drops
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      pending <= 1'b0;
    end else if (resend_request || (timeout && state == IDLE)) begin
      pending <= 1'b1;
    end else if (begin_now) begin
      pending <= 1'b0;
    end
  end

  assign begin_now = pending && (state == IDLE || state == DECIDE || (state == OFFER && replay_take));
  assign started = begin_now;
  assign active = pending | (state != IDLE && state != DRAIN);

  assign ack_distance = ack_value - cursor[11:0];
  assign cursor_acked = ack_distance < 12'(COMMIT_DEPTH);
  assign step = (state == DECIDE && cursor != next_seq && cursor_acked) || (state == OFFER && replay_take);

  // keep the entry's slice and op once read
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      slice <= read_slice;
      op <= read_op;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (!link_up) begin
      if ((state == AWAIT || state == DRAIN) && !response_valid) begin
        state <= DRAIN;
      end else begin
        state <= IDLE;
      end
    end else if (begin_now) begin
      state <= READ;
    end else begin
      case (state)
        READ: state <= DECIDE;
        DECIDE: begin
          if (cursor == next_seq) begin
            state <= IDLE;
          end else if (cursor_acked || !read_done) begin
            state <= READ;
          end else begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (request_grant) begin
            state <= AWAIT;
          end
        end
        AWAIT: begin
          if (response_valid) begin
            state <= OFFER;
          end
        end
        OFFER: begin
          if (replay_take) begin
            state <= READ;
          end
        end
        DRAIN: begin
          if (response_valid) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // cursor and per-slice slots, loaded from the walk at each start
  always_ff @(posedge clk) begin
    if (begin_now) begin
      cursor <= walk_seq;
      for (int s = 0; s < 8; s++) begin
        slot[s] <= tail[s] + passed[s];
      end
    end else if (state == DECIDE && step) begin
      cursor <= cursor + 32'd1;
      slot[read_slice] <= slot[read_slice] + 6'd1;
    end else if (step) begin
      cursor <= cursor + 32'd1;
      slot[slice] <= slot[slice] + 6'd1;
    end
  end

  assign read_request = state == READ;
  assign read_index = cursor[INDEX_W-1:0];

  // log read of the record at the cursor
  assign request_valid = state == REQUEST && link_up;
  assign request_slice = slice;
  assign request_addr = slot[slice];
  assign response_take = (state == AWAIT || state == DRAIN) && response_valid;

  wcd_clock_gate u_entry_gate (
    .clk      (clk),
    .enable   ((state == AWAIT && response_valid) | reset),
    .scan_en  (scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    replay_entry <= response_entry;
    replay_op <= op;
  end

  assign replay_valid = state == OFFER;
  assign replay_seq = cursor;

endmodule
