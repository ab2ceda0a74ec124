// Peer link receiver and link state

module wcd_peer_rx
  import wcd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // peer link port
  input  logic         peer_rx_valid,
  output logic         peer_rx_ready,
  input  logic [143:0] peer_rx_data,

  // control
  input  logic         input_enable,
  input  logic         silent,
  input  logic [7:0]   erased_slices,
  input  logic [15:0]  resend_interval,

  // link state
  output logic         link_up,
  output logic         link_entered,
  output logic         partner_restart,
  output logic         partner_lost,
  output logic         kept,

  // requests to the transmitter
  output logic         start_pending,
  output logic         start_seen,
  input  logic         start_sent,
  output logic         resend_pending,
  output logic [31:0]  resend_seq,
  input  logic         resend_sent,
  output logic [11:0]  ack_value,
  output logic         ack_due,
  input  logic         ack_sent,

  // acks and resend requests received
  output logic         ack_valid,
  output logic [11:0]  ack_received,
  output logic         replay_request,

  // partner restore
  output logic         partner_end,
  output logic         restore_valid,
  output logic [63:0]  restore_entry,
  output logic [7:0]   restore_slice,
  input  logic         restore_take,

  // mirror update bus
  output logic [7:0]   mir_valid,
  output logic [1:0]   mir_op,
  output logic [63:0]  mir_entry,
  input  logic [7:0]   mir_credit,
  output logic         mirror_credits_home,
  input  logic [7:0]   slice_ready,
  input  logic [7:0]   rewind_hold,

  output logic         crc_error
);

  localparam int FIELDS_W = 2 + 2 + 32 + 64 + 12 + 8 + 1 + 1;

  typedef enum logic [1:0] {
    SILENT,
    DOWN,
    SEEN,
    UP
  } link_state_t;

  link_state_t         state;
  logic                input_valid;
  logic [143:0]        input_flit;
  logic                checked_valid;
  logic [143:0]        checked_flit;
  logic [111:0]        checked_body;
  logic [31:0]         checked_crc;
  logic [31:0]         received_crc;
  logic                received_clk;
  logic                good;
  logic [FIELDS_W-1:0] arrived_fields;
  logic [2:0]          arrived_slice;
  logic                advance;
  logic [1:0]          occupancy;
  logic [1:0]          occupancy_next;
  logic                spare_valid;
  logic [FIELDS_W-1:0] spare_fields;
  logic                spare_clk;
  logic [FIELDS_W-1:0] load_fields;
  logic [31:0]         load_seq;
  logic [31:0]         load_distance;
  logic [31:0]         load_distance_next;
  logic                load_ok;
  logic                load_valid;

  // port register and two slots, read as the pipeline moves
  wcd_port_receive #(
    .WIDTH(144)
  ) u_port (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .enable    (input_enable),
    .port_valid(peer_rx_valid),
    .port_ready(peer_rx_ready),
    .port_data (peer_rx_data),
    .out_valid (input_valid),
    .out_data  (input_flit),
    .take      (advance)
  );

  // sum the CRC in two halves
  wcd_flit_crc #(
    .OUTPUT_STAGE(1'b0)
  ) u_crc (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .advance  (advance),
    .in_valid (input_valid),
    .in_body  (input_flit[143:32]),
    .out_valid(checked_valid),
    .out_body (checked_body),
    .out_crc  (checked_crc)
  );

  // carry the received CRC beside the partial sums
  wcd_clock_gate u_received_gate (
    .clk      (clk),
    .enable   ((input_valid & advance) | reset),
    .scan_en  (scan_en),
    .gated_clk(received_clk)
  );

  always_ff @(posedge received_clk) begin
    received_crc <= input_flit[31:0];
  end

  assign checked_flit = {checked_body, received_crc};

  assign good = checked_valid & advance & (checked_crc == checked_flit[31:0]);
  assign crc_error = checked_valid & advance & (checked_crc != checked_flit[31:0]);

  // decode what does not depend on the link state
  assign arrived_slice = 3'(key_hash(entry_key(checked_flit[107:44])));
  assign arrived_fields = {
    checked_flit[143:44],
    checked_flit[43:32],
    8'(1) << arrived_slice,
    checked_flit[107:44] == RESTORE_END,
    entry_state(checked_flit[107:44]) != 4'h0
  };

  // flit being handled
  logic         flit_valid;
  logic [1:0]   flit_kind;
  logic [1:0]   flit_op;
  logic [31:0]  flit_seq;
  logic [63:0]  flit_entry;
  logic [11:0]  flit_ack;
  logic [7:0]   flit_slice;
  logic         flit_end;
  logic         flit_restore;
  logic         flit_equal;
  logic         flit_behind;
  logic         flit_equal_next;
  logic         flit_behind_next;
  logic [31:0]  flit_since_start;
  logic         flit_shifted;
  logic         flit_clk;

  logic [31:0]  expected;
  logic [31:0]  expected_next;
  logic         equal;
  logic         behind;
  logic         is_start;
  logic         handle_as_up;
  logic         record_in_order;
  logic         needs_mirror;
  logic         needs_restore;
  logic         mirror_ok;
  logic         stall;
  logic         consume;
  logic         take_start;
  logic         set_expected;
  logic [31:0]  start_seq;
  logic         partner_marker;
  logic         accept;
  logic [7:0]   mirror_room;
  logic [7:0]   mirror_full;
  logic         gap;
  logic         directory_lost;
  logic [7:0]   mirror_cleared;
  logic         start_window;
  logic         stale_start;
  logic         mirror_load;
  logic [15:0]  interval_count;
  logic         interval_restart;
  logic         state_change;
  logic         interval_done;
  logic         mirror_clk;
  logic         restore_clk;

  // Classify the next flit against both the current and the next expected sequence, so that the
  // distance subtraction sits ahead of the flit register. The equal flags compare the sequences
  // directly, because they need no carry chain.
  assign load_fields = spare_valid ? spare_fields : arrived_fields;
  assign load_seq = load_fields[FIELDS_W-5 -: 32];
  assign load_distance = load_seq - expected;
  assign load_distance_next = load_seq - expected_next;

  // A link start that is taken leaves a one-cycle bubble behind it, so the next flit is
  // classified against the new expected and start sequences.
  assign load_ok = (~flit_valid | consume) & ~take_start;
  assign load_valid = load_ok & (spare_valid | good);

  // one spare behind the flit register
  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else if (load_ok) begin
      spare_valid <= spare_valid & good;
    end else if (good) begin
      spare_valid <= 1'b1;
    end
  end

  wcd_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   ((good & (spare_valid | ~load_ok)) | reset),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_fields <= arrived_fields;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
    end else if (load_ok) begin
      flit_valid <= load_valid;
    end else if (consume) begin
      flit_valid <= 1'b0;
    end
  end

  wcd_clock_gate u_flit_gate (
    .clk      (clk),
    .enable   (load_valid | reset),
    .scan_en  (scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    {flit_kind, flit_op, flit_seq, flit_entry, flit_ack, flit_slice, flit_end, flit_restore} <= load_fields;
    flit_equal <= load_seq == expected;
    flit_behind <= load_distance[31];
    flit_equal_next <= load_seq == expected_next;
    flit_behind_next <= load_distance_next[31];
    flit_shifted <= accept;
  end

  // The pipeline moves as a whole while the flit register and its spare can take one more flit.
  assign occupancy_next = occupancy + 2'(good) - 2'(consume);

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 2'd0;
      advance <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      advance <= occupancy_next <= 2'd1;
    end
  end

  // handle the flit
  assign equal = flit_shifted ? flit_equal_next : flit_equal;
  assign behind = flit_shifted ? flit_behind_next : flit_behind;
  assign is_start = flit_kind == KIND_START;
  assign handle_as_up = (state == UP || state == SEEN) && !is_start;
  assign record_in_order = handle_as_up && flit_kind == KIND_RECORD && equal;
  assign needs_mirror = record_in_order && flit_op != OP_NONE;
  assign needs_restore = record_in_order && flit_op == OP_NONE && flit_restore && directory_lost;
  assign mirror_ok = |(flit_slice & mirror_room & slice_ready & ~rewind_hold);
  assign stall = (needs_mirror & ~mirror_ok) | (needs_restore & restore_valid);
  assign consume = flit_valid & ~stall;
  assign accept = consume & record_in_order;
  assign stale_start = is_start & flit_op[0] & start_window;
  assign take_start = consume & is_start & ~flit_op[0] & (state != SILENT)
                    | consume & is_start & (state == DOWN) & ~stale_start;

  // Keep the expected sequence when both sides kept their state, since the partner will resend
  // every record of its own that this side has not accepted.
  assign set_expected = take_start & ~(flit_op[1] & kept);

  // An end marker counts only from the handshake of the last link start taken. Earlier ones come
  // back in the partner's replay after a restart that kept its state.
  assign flit_since_start = flit_seq - start_seq;
  assign partner_marker = accept & (flit_op == OP_NONE) & flit_end & ~flit_since_start[31];

  assign ack_valid = consume & handle_as_up;
  assign ack_received = flit_ack;
  assign replay_request = consume & handle_as_up & (flit_kind == KIND_RESEND);

  // link state
  assign interval_done = interval_count == resend_interval;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SILENT;
      link_entered <= 1'b0;
      partner_restart <= 1'b0;
      partner_lost <= 1'b0;
      kept <= 1'b0;
      start_pending <= 1'b0;
      resend_pending <= 1'b0;
      ack_due <= 1'b0;
      gap <= 1'b0;
      partner_end <= 1'b0;
    end else begin
      link_entered <= 1'b0;
      partner_restart <= 1'b0;
      partner_lost <= 1'b0;
      if (start_sent) begin
        start_pending <= 1'b0;
      end
      if (resend_sent) begin
        resend_pending <= 1'b0;
      end
      if (ack_sent) begin
        ack_due <= 1'b0;
      end

      // repeat link starts and resend requests
      if (interval_done && (state == DOWN || state == SEEN)) begin
        start_pending <= 1'b1;
      end
      if (interval_done && state == UP && gap) begin
        resend_pending <= 1'b1;
      end

      if (silent) begin
        state <= SILENT;
        start_pending <= 1'b0;
        resend_pending <= 1'b0;
        ack_due <= 1'b0;
        gap <= 1'b0;
        partner_end <= 1'b0;
      end else if (state == SILENT) begin
        state <= DOWN;
        start_pending <= 1'b1;
      end else if (consume) begin
        case (state)
          DOWN: begin
            if (is_start && !stale_start) begin
              start_pending <= 1'b1;
              if (flit_op[0]) begin
                state <= UP;
                link_entered <= 1'b1;
                kept <= 1'b1;
                partner_end <= 1'b0;
              end else begin
                state <= SEEN;
              end
            end
          end
          SEEN: begin
            if (!is_start || flit_op[0]) begin
              state <= UP;
              link_entered <= 1'b1;
              kept <= 1'b1;
              partner_end <= 1'b0;
            end else if (!flit_op[1]) begin
              partner_lost <= 1'b1;
            end
          end
          UP: begin
            if (is_start && !flit_op[0]) begin
              state <= SEEN;
              partner_restart <= 1'b1;
              partner_lost <= ~flit_op[1];
              start_pending <= 1'b1;
              resend_pending <= 1'b0;
              ack_due <= 1'b0;
              gap <= 1'b0;
              partner_end <= 1'b0;
            end
          end
          default: begin
          end
        endcase

        // records, in order or not
        if (handle_as_up && flit_kind == KIND_RECORD) begin
          if (equal) begin
            gap <= 1'b0;
            resend_pending <= 1'b0;
            if (partner_marker) begin
              partner_end <= 1'b1;
            end
          end else if (behind) begin
            ack_due <= 1'b1;
          end else if (!gap) begin
            gap <= 1'b1;
            resend_pending <= 1'b1;
          end
        end
      end
    end
  end

  // Restart the interval timer on a state change only, never on a link start that leaves the
  // state as it is. The partner repeats its link starts, and restarting on each of them would hold
  // the stale-start window open and stop this side from repeating its own link start.
  always_comb begin
    case (state)
      DOWN: state_change = consume & is_start & ~stale_start;
      SEEN: state_change = consume & (~is_start | flit_op[0]);
      UP: state_change = consume & is_start & ~flit_op[0];
      default: state_change = 1'b0;
    endcase
  end

  // interval timer, restarted on each state change and when a gap opens
  assign interval_restart = silent
                          || state == SILENT
                          || (start_sent && (state == DOWN || state == SEEN))
                          || state_change
                          || (consume && handle_as_up && flit_kind == KIND_RECORD && !equal && !behind && !gap)
                          || interval_done;

  always_ff @(posedge clk) begin
    if (reset || interval_restart) begin
      interval_count <= 16'h0;
    end else begin
      interval_count <= interval_count + 16'h1;
    end
  end

  // A link start with seen 1 in the first interval of DOWN can only answer an earlier life, so drop it.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_window <= 1'b0;
    end else if (state == SILENT && !silent) begin
      start_window <= 1'b1;
    end else if (state != DOWN || interval_done) begin
      start_window <= 1'b0;
    end
  end

  // Apply restore records only while the own directory is lost, from a reset or a BIST until the
  // partner's end marker.
  always_ff @(posedge clk) begin
    if (reset) begin
      directory_lost <= 1'b1;
    end else if (|erased_slices) begin
      directory_lost <= 1'b1;
    end else if (partner_marker) begin
      directory_lost <= 1'b0;
    end
  end

  // Drop the partner's updates to a mirror slice that a reset or BIST emptied until the partner's
  // end marker, because the resync after it rewrites the whole mirror. A replayed insert that
  // found its bucket full at the partner would otherwise be stored in the emptied bucket.
  always_ff @(posedge clk) begin
    if (reset) begin
      mirror_cleared <= 8'hFF;
    end else if (|erased_slices) begin
      mirror_cleared <= mirror_cleared | erased_slices;
    end else if (partner_marker) begin
      mirror_cleared <= 8'h00;
    end
  end

  // sequence of the last link start taken
  always_ff @(posedge clk) begin
    if (reset) begin
      start_seq <= 32'h0;
    end else if (take_start) begin
      start_seq <= flit_seq;
    end
  end

  // expected sequence and the ack value sent back
  always_ff @(posedge clk) begin
    if (reset) begin
      expected <= 32'h0;
      expected_next <= 32'h1;
      ack_value <= 12'hFFF;
    end else if (set_expected) begin
      expected <= flit_seq;
      expected_next <= flit_seq + 32'h1;
      ack_value <= flit_seq[11:0] - 12'h1;
    end else if (accept) begin
      expected <= expected_next;
      expected_next <= expected_next + 32'h1;
      ack_value <= expected[11:0];
    end
  end

  assign link_up = state == UP;
  assign start_seen = state != DOWN;
  assign resend_seq = expected;

  // mirror updates
  assign mirror_load = accept & needs_mirror & ~|(flit_slice & mirror_cleared);

  always_ff @(posedge clk) begin
    if (reset) begin
      mir_valid <= 8'h0;
    end else begin
      mir_valid <= {8{mirror_load}} & flit_slice;
    end
  end

  wcd_clock_gate u_mirror_gate (
    .clk      (clk),
    .enable   (mirror_load | reset),
    .scan_en  (scan_en),
    .gated_clk(mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    mir_op <= flit_op;
    mir_entry <= flit_entry;
  end

  for (genvar s = 0; s < 8; s++) begin : g_credit
    logic [3:0] credits;
    logic [3:0] credits_next;

    assign credits_next = credits - 4'(mirror_load && flit_slice[s]) + 4'(mir_credit[s]);

    always_ff @(posedge clk) begin
      if (reset) begin
        credits <= 4'd8;
        mirror_room[s] <= 1'b1;
        mirror_full[s] <= 1'b1;
      end else begin
        credits <= credits_next;
        mirror_room[s] <= credits_next != 4'd0;
        mirror_full[s] <= credits_next == 4'd8;
      end
    end
  end

  assign mirror_credits_home = &mirror_full;

  // restore records wait here for the local update bus
  always_ff @(posedge clk) begin
    if (reset) begin
      restore_valid <= 1'b0;
    end else if (accept && needs_restore) begin
      restore_valid <= 1'b1;
    end else if (restore_take) begin
      restore_valid <= 1'b0;
    end
  end

  wcd_clock_gate u_restore_gate (
    .clk      (clk),
    .enable   ((accept & needs_restore) | reset),
    .scan_en  (scan_en),
    .gated_clk(restore_clk)
  );

  always_ff @(posedge restore_clk) begin
    restore_entry <= flit_entry;
    restore_slice <= flit_slice;
  end

endmodule
