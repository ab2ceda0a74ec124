// Restore and resync walks

module wcd_resync
  import wcd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // link state
  input  logic        link_up,
  input  logic        link_entered,
  input  logic        partner_end,
  input  logic        restore_pending,
  output logic        in_service,
  output logic        walking,

  // slice walks, one in flight per slice
  output logic        request_valid,
  output logic [2:0]  request_slice,
  output logic [1:0]  request_kind,
  input  logic        request_grant,
  input  logic        response_valid,
  input  logic [2:0]  response_slice,
  input  logic [63:0] response_entry,
  output logic        response_take,

  // walk records to dispatch
  output logic        walk_valid,
  output logic [1:0]  walk_op,
  output logic [63:0] walk_entry,
  output logic [7:0]  walk_slice,
  input  logic        walk_take,

  // partner updates held from slices that wait for a rewind
  output logic [7:0]  rewind_hold
);

  localparam logic [11:0] END_HASH = key_hash(entry_key(RESTORE_END));
  localparam logic [2:0] END_SLICE = END_HASH[2:0];

  typedef enum logic [2:0] {
    IDLE,
    REWIND_MIRROR,
    RESTORE,
    MARKER,
    PARTNER,
    REWIND_LOCAL,
    RESYNC,
    DONE
  } walk_phase_t;

  walk_phase_t phase;
  logic        pending;
  logic [7:0]  active;
  logic [7:0]  waiting;
  logic        holding;
  logic [2:0]  hold_slice;
  logic [7:0]  wanted;
  logic [2:0]  next_slice;
  logic        walk_phase;
  logic        rewind_phase;
  logic        phase_done;
  logic        found;
  logic        entry_clk;
  logic [63:0] walk_entry_held;

  // every entry to UP starts a new walk, once earlier requests have drained
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      pending <= 1'b0;
    end else if (link_entered) begin
      pending <= 1'b1;
    end else if ((phase == IDLE || phase == DONE) && waiting == 8'h0) begin
      pending <= 1'b0;
    end
  end

  assign walk_phase = phase == RESTORE || phase == RESYNC;
  assign rewind_phase = phase == REWIND_MIRROR || phase == REWIND_LOCAL;
  assign phase_done = active == 8'h0 && waiting == 8'h0 && !holding;

  // request the lowest slice that still has ways to walk and nothing in flight
  assign wanted = (walk_phase | rewind_phase) && link_up ? active & ~waiting : 8'h0;

  always_comb begin
    next_slice = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (wanted[s]) begin
        next_slice = 3'(s);
      end
    end
  end

  assign request_valid = |wanted;
  assign request_slice = next_slice;

  always_comb begin
    case (phase)
      RESTORE: request_kind = REQ_WALK_MIRROR;
      RESYNC: request_kind = REQ_WALK_LOCAL;
      default: request_kind = REQ_REWIND;
    endcase
  end

  // Take a response when no way is held. After the link drops, responses are still taken and dropped.
  assign found = response_entry != 64'h0;
  assign response_take = response_valid & ~holding;

  // per-slice progress
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 8'h0;
    end else begin
      waiting <= (waiting | ({8{request_grant}} & (8'(1) << next_slice)))
               & ~({8{response_take}} & (8'(1) << response_slice));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      phase <= IDLE;
      active <= 8'h0;
      holding <= 1'b0;
    end else begin
      if (response_take && (rewind_phase || (walk_phase && !found))) begin
        active[response_slice] <= 1'b0;
      end
      if (response_take && walk_phase && found) begin
        holding <= 1'b1;
      end else if (walk_take) begin
        holding <= 1'b0;
      end

      case (phase)
        IDLE, DONE: begin
          if (pending && waiting == 8'h0) begin
            phase <= REWIND_MIRROR;
            active <= 8'hFF;
          end
        end
        REWIND_MIRROR: begin
          if (phase_done) begin
            phase <= RESTORE;
            active <= 8'hFF;
          end
        end
        RESTORE: begin
          if (phase_done) begin
            phase <= MARKER;
          end
        end
        MARKER: begin
          if (walk_take) begin
            phase <= PARTNER;
          end
        end
        PARTNER: begin
          // Resync only once the partner's restore, and every restore record before its end
          // marker, is in.
          if (partner_end && !restore_pending) begin
            phase <= REWIND_LOCAL;
            active <= 8'hFF;
          end
        end
        REWIND_LOCAL: begin
          if (phase_done) begin
            phase <= RESYNC;
            active <= 8'hFF;
          end
        end
        RESYNC: begin
          if (phase_done) begin
            phase <= DONE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_service <= 1'b0;
    end else begin
      in_service <= link_up & (phase == DONE) & ~pending & partner_end & ~restore_pending;
    end
  end

  assign walking = pending | (phase != IDLE && phase != DONE);

  // A slice answers a rewind only when drained, so hold the partner's updates to it meanwhile.
  always_ff @(posedge clk) begin
    if (reset) begin
      rewind_hold <= 8'h0;
    end else begin
      rewind_hold <= rewind_phase && link_up ? active : 8'h0;
    end
  end

  // hold the walked way
  wcd_clock_gate u_entry_gate (
    .clk      (clk),
    .enable   ((response_take & walk_phase & found) | reset),
    .scan_en  (scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    walk_entry_held <= response_entry;
    hold_slice <= response_slice;
  end

  // offer the held way, or the end marker
  assign walk_valid = holding | (phase == MARKER);
  assign walk_op = phase == RESYNC ? OP_INSERT : OP_NONE;
  assign walk_entry = phase == MARKER ? RESTORE_END : walk_entry_held;
  assign walk_slice = 8'(1) << (phase == MARKER ? END_SLICE : hold_slice);

endmodule
