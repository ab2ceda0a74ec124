// Peer link transmitter

module wcd_peer_tx
  import wcd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // peer link port
  output logic         peer_tx_valid,
  input  logic         peer_tx_ready,
  output logic [143:0] peer_tx_data,

  // link state
  input  logic         link_up,
  input  logic         transmit_enable,

  // new records from dispatch
  input  logic         record_valid,
  input  logic [31:0]  record_seq,
  input  logic [1:0]   record_op,
  input  logic [63:0]  record_entry,
  output logic         record_room,
  output logic         records_idle,

  // replayed records
  input  logic         replay_valid,
  input  logic [31:0]  replay_seq,
  input  logic [1:0]   replay_op,
  input  logic [63:0]  replay_entry,
  output logic         replay_take,

  // resend request
  input  logic         resend_pending,
  input  logic [31:0]  resend_seq,
  output logic         resend_sent,

  // link start
  input  logic         start_pending,
  input  logic         start_seen,
  input  logic         start_kept,
  input  logic [31:0]  next_seq,
  output logic         start_sent,

  // acks
  input  logic [11:0]  ack_value,
  input  logic         ack_due,
  output logic         ack_sent
);

  localparam int RECORD_DEPTH = 3;
  localparam int RECORD_W = 32 + 2 + 64;

  logic                incoming;
  logic [RECORD_W-1:0] record_head;
  logic [$clog2(RECORD_DEPTH+1)-1:0] record_count;
  logic                record_queue_empty;
  logic                record_available;
  logic [31:0]         pick_seq;
  logic [1:0]          pick_op;
  logic [63:0]         pick_entry;
  logic                enqueue;
  logic                dequeue;
  logic                issue_ok;
  logic                pick_resend;
  logic                pick_start;
  logic                pick_replay;
  logic                pick_record;
  logic                pick_ack;
  logic                issue;
  logic [11:0]         last_ack;
  logic [111:0]        body_next;
  logic                arbitration_valid;
  logic [111:0]        arbitration_body;
  logic                arbitration_clk;
  logic                crc_valid;
  logic [111:0]        crc_body;
  logic [31:0]         crc_value;
  logic [143:0]        arrived_flit;
  logic                output_push;
  logic                advance;

  // queue records, with a bypass for the record of the last cycle
  assign incoming = record_valid & link_up;
  assign record_queue_empty = record_count == '0;
  assign record_available = ~record_queue_empty | incoming;
  assign records_idle = record_queue_empty & ~record_valid;

  always_comb begin
    if (record_queue_empty) begin
      pick_seq = record_seq;
      pick_op = record_op;
      pick_entry = record_entry;
    end else begin
      pick_seq = record_head[97:66];
      pick_op = record_head[65:64];
      pick_entry = record_head[63:0];
    end
  end

  assign dequeue = pick_record & ~record_queue_empty;
  assign enqueue = incoming & ~(pick_record & record_queue_empty);

  wcd_queue #(
    .WIDTH(RECORD_W),
    .DEPTH(RECORD_DEPTH)
  ) u_record_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .flush    (~link_up),
    .push     (enqueue),
    .push_data({record_seq, record_op, record_entry}),
    .pop      (dequeue),
    .head_data(record_head),
    .count    (record_count)
  );

  // Two slots stay free for the record in the dispatch register and the one dispatched now.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_room <= 1'b0;
    end else begin
      record_room <= (3'(record_count) + 3'(enqueue) - 3'(dequeue)) <= 3'(RECORD_DEPTH - 2);
    end
  end

  // transmit arbitration
  assign issue_ok = advance & transmit_enable;
  assign pick_resend = issue_ok & link_up & resend_pending;
  assign pick_start = issue_ok & ~pick_resend & start_pending;
  assign pick_replay = issue_ok & ~pick_resend & ~start_pending & link_up & replay_valid & ~record_available;
  assign pick_record = issue_ok & ~pick_resend & ~start_pending & link_up & record_available;
  assign pick_ack = issue_ok & ~pick_resend & ~start_pending & link_up & ~replay_valid & ~record_available
                  & (ack_due | (ack_value != last_ack));
  assign issue = pick_resend | pick_start | pick_replay | pick_record | pick_ack;

  assign resend_sent = pick_resend;
  assign start_sent = pick_start;
  assign replay_take = pick_replay;
  assign ack_sent = issue & ~pick_start;

  always_comb begin
    body_next = {KIND_IDLE, 2'b00, 32'h0, 64'h0, ack_value};
    if (pick_resend) begin
      body_next = {KIND_RESEND, 2'b00, resend_seq, 64'h0, ack_value};
    end else if (pick_start) begin
      body_next = {KIND_START, start_kept, start_seen, next_seq, 64'h0, 12'h0};
    end else if (pick_replay) begin
      body_next = {KIND_RECORD, replay_op, replay_seq, replay_entry, ack_value};
    end else if (pick_record) begin
      body_next = {KIND_RECORD, pick_op, pick_seq, pick_entry, ack_value};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arbitration_valid <= 1'b0;
      last_ack <= 12'hFFF;
    end else begin
      if (advance) begin
        arbitration_valid <= issue;
      end
      if (ack_sent) begin
        last_ack <= ack_value;
      end
    end
  end

  wcd_clock_gate u_arbitration_gate (
    .clk      (clk),
    .enable   (issue | reset),
    .scan_en  (scan_en),
    .gated_clk(arbitration_clk)
  );

  always_ff @(posedge arbitration_clk) begin
    arbitration_body <= body_next;
  end

  // CRC and output pipeline stage
  wcd_flit_crc u_crc (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .advance  (advance),
    .in_valid (arbitration_valid),
    .in_body  (arbitration_body),
    .out_valid(crc_valid),
    .out_body (crc_body),
    .out_crc  (crc_value)
  );

  assign arrived_flit = {crc_body, crc_value};

  // The pipeline moves as a whole while the spare behind the port register is empty.
  assign output_push = crc_valid & advance;

  wcd_port_skid #(
    .WIDTH(144)
  ) u_port (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (output_push),
    .in_data   (arrived_flit),
    .in_ready  (advance),
    .port_valid(peer_tx_valid),
    .port_ready(peer_tx_ready),
    .port_data (peer_tx_data)
  );

endmodule
