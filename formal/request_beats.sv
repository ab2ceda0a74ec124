// Beats that answer a slice request

module request_beats
  import wcd_pkg::*;
(
  input logic         rst_n,
  input logic         req_valid,
  input logic [1:0]   req_kind,
  input logic [5:0]   req_addr,
  input logic         drained,
  input logic [63:0]  log_read_data,
  input logic         local_peek_ready,
  input logic         mirror_peek_ready,
  input logic         local_peek_done,
  input logic [127:0] local_peek_data,
  input logic         mirror_peek_done,
  input logic [127:0] mirror_peek_data
);

  logic        clk;
  logic        beat_valid;
  logic [15:0] beat_data;
  logic        started = 1'b0;
  logic        busy;
  logic        rewind;
  logic        drained_seen;
  logic [2:0]  beats;

  formal_clock u_clock (
    .clk(clk)
  );

  wcd_request u_request (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .req_valid        (req_valid),
    .req_kind         (req_kind),
    .req_addr         (req_addr),
    .drained          (drained),
    .log_read_en      (),
    .log_read_addr    (),
    .log_read_data    (log_read_data),
    .local_peek_valid (),
    .mirror_peek_valid(),
    .peek_bucket      (),
    .local_peek_ready (local_peek_ready),
    .mirror_peek_ready(mirror_peek_ready),
    .local_peek_done  (local_peek_done),
    .local_peek_data  (local_peek_data),
    .mirror_peek_done (mirror_peek_done),
    .mirror_peek_data (mirror_peek_data),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data)
  );

  // track the request in flight and its beats
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      busy <= 1'b0;
      beats <= '0;
    end else if (req_valid) begin
      busy <= 1'b1;
      rewind <= req_kind == REQ_REWIND;
      drained_seen <= 1'b0;
      beats <= '0;
    end else begin
      if (busy && drained) begin
        drained_seen <= 1'b1;
      end
      if (beat_valid) begin
        beats <= beats + 1'b1;
        busy <= beats != 3'd3;
      end
    end
  end

  // start from a reset, and send one request at a time as the top does
  always_ff @(posedge clk) begin
    if (!started) begin
      assume (!rst_n);
    end
    if (busy) begin
      assume (!req_valid);
    end
  end

  // Every request gets at most four beats, and a rewind four zero beats once the slice
  // has drained.
  always_ff @(posedge clk) begin
    if (started && rst_n && beat_valid) begin
      assert (busy && beats != 3'd4);
      if (rewind) begin
        assert (drained_seen);
        assert (beat_data == 16'h0);
      end
    end
  end

endmodule
