// Commit table

module wcd_commit_table
  import wcd_pkg::*;
#(
  parameter int COMMIT_DEPTH = 128,
  parameter int INDEX_W = $clog2(COMMIT_DEPTH)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // allocation at dispatch
  input  logic               alloc_valid,
  input  logic [INDEX_W-1:0] alloc_index,
  input  logic [15:0]        alloc_tag,
  input  logic [1:0]         alloc_op,
  input  logic [2:0]         alloc_slice,
  input  logic               alloc_host,

  // completions, one port per slice
  input  logic [7:0]         cpl_valid,
  input  logic [8*INDEX_W-1:0] cpl_index,
  input  logic [31:0]        cpl_status,

  // acks and partner restart
  input  logic               ack_valid,
  input  logic [11:0]        ack_received,
  input  logic               abort,

  // ack timeout
  input  logic               link_up,
  input  logic               replay_active,
  input  logic [15:0]        ack_timeout,
  output logic               timeout,

  // release in sequence order
  input  logic               rsp_room,
  output logic               rsp_push,
  output logic [31:0]        rsp_data,
  output logic               release_valid,
  output logic [2:0]         release_slice,
  output logic               commit_room,
  output logic               empty,
  output logic [31:0]        head_seq,
  output logic [11:0]        ack_value,

  // replay reads
  input  logic               read_request,
  input  logic [INDEX_W-1:0] read_index,
  output logic [2:0]         read_slice,
  output logic [1:0]         read_op,
  output logic               read_done,

  // slice of the entry at the replay's ack walk
  input  logic [INDEX_W-1:0] walk_index,
  output logic [2:0]         walk_slice
);

  localparam int COUNT_W = $clog2(COMMIT_DEPTH + 1);
  localparam int ROWS = COMMIT_DEPTH / 8;

  logic [15:0]             entry_tag [COMMIT_DEPTH];
  logic [1:0]              entry_op [COMMIT_DEPTH];
  logic [2:0]              entry_slice [COMMIT_DEPTH];
  logic                    entry_host [COMMIT_DEPTH];
  logic [1:0]              entry_outcome [COMMIT_DEPTH];
  logic                    entry_reset [COMMIT_DEPTH];
  logic [ROWS-1:0]         alloc_row;
  logic [7:0]              alloc_column;
  logic [ROWS-1:0]         cpl_row [8];
  logic [1:0]              cpl_column [8][8];

  logic [COUNT_W-1:0]      count;
  logic [COUNT_W-1:0]      count_next;
  logic [INDEX_W-1:0]      head_index;
  logic [INDEX_W-1:0]      head_after;
  logic [INDEX_W-1:0]      read_address;
  logic [ROWS-1:0]         read_row;
  logic [7:0]              read_column;
  logic                    head_valid;
  logic [15:0]             head_tag;
  logic [1:0]              head_outcome;
  logic                    head_reset;
  logic                    head_done;
  logic [3:0]              head_status;
  logic                    head_host;
  logic [2:0]              head_slice;
  logic [1:0]              head_op;
  logic [15:0]             next_tag;
  logic [1:0]              next_outcome;
  logic                    next_host;
  logic [2:0]              next_slice;
  logic [1:0]              next_op;
  logic                    next_reset;
  logic                    head_acked;
  logic [11:0]             ack_distance;
  logic [11:0]             new_distance;
  logic                    acked_here;
  logic                    acked_after;
  logic                    new_acked_here;
  logic                    new_acked_after;
  logic [COMMIT_DEPTH-1:0] acked_span;
  logic [COMMIT_DEPTH-1:0] acked_rotate [INDEX_W+1];
  logic [COMMIT_DEPTH-1:0] acked_mask;
  logic [ROWS-1:0]         walk_row;
  logic [7:0]              walk_column;
  logic [11:0]             newest_seq;
  logic                    unacked;
  logic                    ack_moved;
  logic                    release_now;
  logic                    timer_run;
  logic [15:0]             timer;

  // Entries are addressed as 8 columns of ROWS rows, and every write and read port decodes
  // its row and its column apart.
  assign alloc_row = {ROWS{alloc_valid}} & (ROWS'(1) << alloc_index[INDEX_W-1:3]);
  assign alloc_column = 8'(1) << alloc_index[2:0];

  // Reduce each status to a two-bit outcome that the entry's op completes, with 0 kept for an
  // entry still waiting. Insert gives stored 01, updated 10 or full 11, modify gives updated 10
  // or absent 11, invalidate gives removed 01 or absent 11, and op 0 is always malformed.
  for (genvar s = 0; s < 8; s++) begin : g_port
    logic [3:0] status;
    logic [1:0] outcome;

    assign status = cpl_status[s*4 +: 4];
    assign outcome[1] = status == ST_UPDATED || status == ST_ABSENT || status == ST_FULL;
    assign outcome[0] = status != ST_UPDATED;
    assign cpl_row[s] = {ROWS{cpl_valid[s]}} & (ROWS'(1) << cpl_index[s*INDEX_W+3 +: INDEX_W-3]);

    for (genvar c = 0; c < 8; c++) begin : g_column
      assign cpl_column[s][c] = {2{cpl_index[s*INDEX_W +: 3] == 3'(c)}} & outcome;
    end
  end

  // Acks are cumulative, so the entries that the held ack covers run from the head to ack_distance
  // past it. Rotate that span from index 0 to the head's index.
  always_comb begin
    for (int j = 0; j < COMMIT_DEPTH; j++) begin
      acked_span[j] = acked_here & (INDEX_W'(j) <= ack_distance[INDEX_W-1:0]);
    end
  end

  assign acked_rotate[0] = acked_span;

  for (genvar k = 0; k < INDEX_W; k++) begin : g_rotate
    assign acked_rotate[k+1] = head_index[k]
      ? {acked_rotate[k][COMMIT_DEPTH-1-(1<<k):0], acked_rotate[k][COMMIT_DEPTH-1:COMMIT_DEPTH-(1<<k)]}
      : acked_rotate[k];
  end

  assign acked_mask = acked_rotate[INDEX_W];

  // write the fields at allocation and the outcome at completion
  for (genvar i = 0; i < COMMIT_DEPTH; i++) begin : g_entry
    logic        alloc_hit;
    logic [1:0]  cpl_value;
    logic        fields_clk;
    logic        outcome_clk;
    logic [15:0] tag;
    logic [1:0]  op;
    logic [2:0]  slice;
    logic        host;
    logic [1:0]  outcome;
    logic        reset_clk;
    logic        peer_reset;

    assign alloc_hit = alloc_row[i / 8] & alloc_column[i % 8];

    // An index belongs to one slice at a time, so at most one completion hits an entry, and
    // never the entry being allocated. Every outcome is nonzero, so it also marks the hit.
    always_comb begin
      cpl_value = 2'h0;
      for (int s = 0; s < 8; s++) begin
        cpl_value = cpl_value | ({2{cpl_row[s][i / 8]}} & cpl_column[s][i % 8]);
      end
    end

    wcd_clock_gate u_fields_gate (
      .clk      (clk),
      .enable   (alloc_hit | reset),
      .scan_en  (scan_en),
      .gated_clk(fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      tag <= alloc_tag;
      op <= alloc_op;
      slice <= alloc_slice;
      host <= alloc_host;
    end

    // Allocation writes 0 here, since no completion can arrive for the entry in that cycle.
    wcd_clock_gate u_outcome_gate (
      .clk      (clk),
      .enable   (alloc_hit | (|cpl_value) | reset),
      .scan_en  (scan_en),
      .gated_clk(outcome_clk)
    );

    always_ff @(posedge outcome_clk) begin
      outcome <= cpl_value;
    end

    // a partner that lost its state marks every entry that its ack does not cover
    wcd_clock_gate u_reset_gate (
      .clk      (clk),
      .enable   (alloc_hit | abort | reset),
      .scan_en  (scan_en),
      .gated_clk(reset_clk)
    );

    always_ff @(posedge reset_clk) begin
      peer_reset <= ~reset & (alloc_hit ? abort : peer_reset | (abort & ~acked_mask[i]));
    end

    assign entry_tag[i] = tag;
    assign entry_op[i] = op;
    assign entry_slice[i] = slice;
    assign entry_host[i] = host;
    assign entry_outcome[i] = outcome;
    assign entry_reset[i] = peer_reset;
  end

  // fill count and room
  assign count_next = count + COUNT_W'(alloc_valid) - COUNT_W'(release_now);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      commit_room <= 1'b0;
      empty <= 1'b1;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      commit_room <= count_next != COUNT_W'(COMMIT_DEPTH);
      empty <= count_next == '0;
      head_valid <= ~read_request & (count > COUNT_W'(release_now));
    end
  end

  // Read the head entry every cycle, at the head's index or the next one. An entry allocated in
  // this cycle is not yet written, which head_valid accounts for. A replay read takes the port
  // for one cycle, and no entry is released in the cycle after it.
  assign head_index = head_seq[INDEX_W-1:0];
  assign head_after = head_index + 1'b1;
  assign read_address = read_request ? read_index : (release_now ? head_after : head_index);
  assign read_row = ROWS'(1) << read_address[INDEX_W-1:3];
  assign read_column = 8'(1) << read_address[2:0];

  always_comb begin
    next_tag = 16'h0;
    next_outcome = 2'h0;
    next_host = 1'b0;
    next_slice = 3'h0;
    next_op = 2'h0;
    next_reset = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      logic [15:0] row_tag;
      logic [1:0]  row_outcome;
      logic        row_host;
      logic [2:0]  row_slice;
      logic [1:0]  row_op;
      logic        row_reset;

      // select the column within the row
      row_tag = 16'h0;
      row_outcome = 2'h0;
      row_host = 1'b0;
      row_slice = 3'h0;
      row_op = 2'h0;
      row_reset = 1'b0;
      for (int c = 0; c < 8; c++) begin
        row_tag = row_tag | ({16{read_column[c]}} & entry_tag[r*8+c]);
        row_outcome = row_outcome | ({2{read_column[c]}} & entry_outcome[r*8+c]);
        row_host = row_host | (read_column[c] & entry_host[r*8+c]);
        row_slice = row_slice | ({3{read_column[c]}} & entry_slice[r*8+c]);
        row_op = row_op | ({2{read_column[c]}} & entry_op[r*8+c]);
        row_reset = row_reset | (read_column[c] & entry_reset[r*8+c]);
      end

      // then the row
      next_tag = next_tag | ({16{read_row[r]}} & row_tag);
      next_outcome = next_outcome | ({2{read_row[r]}} & row_outcome);
      next_host = next_host | (read_row[r] & row_host);
      next_slice = next_slice | ({3{read_row[r]}} & row_slice);
      next_op = next_op | ({2{read_row[r]}} & row_op);
      next_reset = next_reset | (read_row[r] & row_reset);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_seq <= 32'h0;
    end else begin
      head_seq <= head_seq + 32'(release_now);
    end
  end

  always_ff @(posedge clk) begin
    head_tag <= next_tag;
    head_outcome <= next_outcome;
    head_host <= next_host;
    head_slice <= next_slice;
    head_op <= next_op;
    head_reset <= next_reset;
  end

  // Keep the last ack. A partner that lost its state acknowledges every outstanding entry, up to
  // the newest.
  assign newest_seq = head_seq[11:0] + 12'(release_now) + 12'(count_next) - 12'h1;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_value <= 12'hFFF;
    end else if (abort) begin
      ack_value <= newest_seq;
    end else if (ack_valid) begin
      ack_value <= ack_received;
    end
  end

  // Check the head, and the entry after it, against both the held and the arriving ack, so that
  // the late select signals only drive the last multiplexer.
  assign ack_distance = ack_value - head_seq[11:0];
  assign new_distance = ack_received - head_seq[11:0];
  assign acked_here = ack_distance < 12'(COMMIT_DEPTH);
  assign acked_after = ack_distance != 12'h0 && ack_distance <= 12'(COMMIT_DEPTH);
  assign new_acked_here = new_distance < 12'(COMMIT_DEPTH);
  assign new_acked_after = new_distance != 12'h0 && new_distance <= 12'(COMMIT_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_acked <= 1'b0;
    end else begin
      case ({ack_valid, release_now})
        2'b00: head_acked <= acked_here;
        2'b01: head_acked <= acked_after;
        2'b10: head_acked <= new_acked_here;
        default: head_acked <= new_acked_after;
      endcase
    end
  end

  // status from the outcome and the op
  assign head_done = head_outcome != 2'h0;

  always_comb begin
    if (head_op == OP_NONE) begin
      head_status = ST_MALFORMED;
    end else if (head_outcome == 2'b10) begin
      head_status = ST_UPDATED;
    end else if (head_outcome == 2'b01) begin
      head_status = head_op == OP_INSERT ? ST_STORED : ST_REMOVED;
    end else begin
      head_status = head_op == OP_INSERT ? ST_FULL : ST_ABSENT;
    end
  end

  // release the head when its completion and its ack are in
  assign release_now = head_valid & head_done & head_acked & (~head_host | rsp_room);
  assign release_valid = release_now;
  assign release_slice = head_slice;
  assign rsp_push = release_now & head_host;
  assign rsp_data = {head_tag, head_reset ? ST_PEER_RESET : head_status, head_seq[11:0]};

  // Time the oldest unacknowledged record, which may sit behind acknowledged entries that wait for
  // the response port. The wait restarts when an ack moves past it.
  assign unacked = acked_here ? COUNT_W'(ack_distance[INDEX_W-1:0]) + 1'b1 < count : count != '0;
  assign ack_moved = ack_valid & (ack_received != ack_value);
  assign timer_run = link_up & ~replay_active & unacked;
  assign timeout = timer_run & (timer == ack_timeout);

  always_ff @(posedge clk) begin
    if (reset || !timer_run || ack_moved || timeout) begin
      timer <= 16'h0;
    end else begin
      timer <= timer + 16'h1;
    end
  end

  assign read_slice = head_slice;
  assign read_op = head_op;
  assign read_done = head_done;

  // slice of the entry at the ack walk, by row and column like the head's read
  assign walk_row = ROWS'(1) << walk_index[INDEX_W-1:3];
  assign walk_column = 8'(1) << walk_index[2:0];

  always_comb begin
    walk_slice = 3'h0;
    for (int r = 0; r < ROWS; r++) begin
      logic [2:0] row_slice;

      row_slice = 3'h0;
      for (int c = 0; c < 8; c++) begin
        row_slice = row_slice | ({3{walk_column[c]}} & entry_slice[r*8+c]);
      end
      walk_slice = walk_slice | ({3{walk_row[r]}} & row_slice);
    end
  end

endmodule
