// Slice request arbiter

module wcd_request_arbiter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // requests from the replay (0) and the walks (1)
  input  logic [1:0]   request_valid,
  input  logic [5:0]   request_slice,
  input  logic [3:0]   request_kind,
  input  logic [11:0]  request_addr,
  output logic [1:0]   request_grant,

  // assembled responses, held until taken
  output logic [1:0]   response_valid,
  output logic [2:0]   response_slice,
  output logic [127:0] response_entry,
  input  logic [1:0]   response_take,

  // slice request bus
  output logic [7:0]   req_valid,
  output logic [1:0]   req_kind,
  output logic [5:0]   req_addr,
  input  logic [7:0]   beat_valid,
  input  logic [127:0] beat_data
);

  logic [7:0]  flight;
  logic [7:0]  owner;
  logic [7:0]  full;
  logic [63:0] entry [8];
  logic        grant_any;
  logic [2:0]  grant_slice;
  logic [1:0]  grant_kind;
  logic [5:0]  grant_addr;
  logic [7:0]  grant_select;
  logic [7:0]  take_select;
  logic [7:0]  beat_done;
  logic [2:0]  walk_slice;
  logic [2:0]  replay_slice;
  logic [1:0]  replay_beats;
  logic        replay_beat;
  logic        replay_full;
  logic [63:0] replay_entry;
  logic        bus_clk;
  logic        replay_clk;

  // Grant one request a cycle and one per slice, the replay first. A slice is held only while its
  // beats are in flight, and the replay has its own response register, so a walk response that
  // waits to be taken never blocks a replay read of the same slice.
  assign request_grant[0] = request_valid[0] & ~flight[request_slice[2:0]] & ~replay_full;
  assign request_grant[1] = request_valid[1] & ~flight[request_slice[5:3]] & ~full[request_slice[5:3]]
                          & ~request_grant[0];
  assign grant_any = |request_grant;
  assign grant_slice = request_grant[0] ? request_slice[2:0] : request_slice[5:3];
  assign grant_kind = request_grant[0] ? request_kind[1:0] : request_kind[3:2];
  assign grant_addr = request_grant[0] ? request_addr[5:0] : request_addr[11:6];
  assign grant_select = {8{grant_any}} & (8'(1) << grant_slice);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 8'h0;
    end else begin
      req_valid <= grant_select;
    end
  end

  wcd_clock_gate u_bus_gate (
    .clk      (clk),
    .enable   (grant_any | reset),
    .scan_en  (scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    req_kind <= grant_kind;
    req_addr <= grant_addr;
  end

  // collect the walks' four beats per slice, low half first, and hold the entry until it is taken
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [1:0]  beats;
    logic [63:0] assembled;
    logic        walk_beat;
    logic        beat_clk;

    assign walk_beat = flight[s] & owner[s] & beat_valid[s];
    assign beat_done[s] = flight[s] & beat_valid[s] & (owner[s] ? beats == 2'd3 : replay_beats == 2'd3);

    always_ff @(posedge clk) begin
      if (reset) begin
        beats <= 2'd0;
        full[s] <= 1'b0;
      end else begin
        if (walk_beat) begin
          beats <= beats + 2'd1;
        end
        if (walk_beat && beats == 2'd3) begin
          full[s] <= 1'b1;
        end else if (take_select[s]) begin
          full[s] <= 1'b0;
        end
      end
    end

    wcd_clock_gate u_beat_gate (
      .clk      (clk),
      .enable   (walk_beat | reset),
      .scan_en  (scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      assembled <= {beat_data[16*s +: 16], assembled[63:16]};
    end

    assign entry[s] = assembled;
  end

  // collect the replay's beats from the slice that it was granted
  assign replay_beat = flight[replay_slice] & ~owner[replay_slice] & beat_valid[replay_slice];

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_beats <= 2'd0;
      replay_full <= 1'b0;
    end else begin
      if (replay_beat) begin
        replay_beats <= replay_beats + 2'd1;
      end
      if (replay_beat && replay_beats == 2'd3) begin
        replay_full <= 1'b1;
      end else if (response_take[0]) begin
        replay_full <= 1'b0;
      end
    end
  end

  wcd_clock_gate u_replay_gate (
    .clk      (clk),
    .enable   (replay_beat | reset),
    .scan_en  (scan_en),
    .gated_clk(replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_entry <= {beat_data[16*replay_slice +: 16], replay_entry[63:16]};
  end

  // offer the walks their lowest full slice, and the replay its own entry
  always_comb begin
    walk_slice = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (full[s]) begin
        walk_slice = 3'(s);
      end
    end
  end

  assign response_valid = {|full, replay_full};
  assign response_entry = {entry[walk_slice], replay_entry};
  assign response_slice = walk_slice;
  assign take_select = {8{response_take[1]}} & (8'(1) << walk_slice);

  // a slice is in flight from its grant until its last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      flight <= 8'h0;
      owner <= 8'h0;
      replay_slice <= 3'd0;
    end else begin
      flight <= (flight & ~beat_done) | grant_select;
      if (grant_any) begin
        owner[grant_slice] <= request_grant[1];
      end
      if (request_grant[0]) begin
        replay_slice <= request_slice[2:0];
      end
    end
  end

endmodule
