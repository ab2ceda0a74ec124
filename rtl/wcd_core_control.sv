// Core control, maintenance and BIST

module wcd_core_control #(
  parameter int SETTLE_CYCLES = 16
) (
  input  logic         clk,
  input  logic         reset,

  // slice state
  input  logic [7:0]   clear_busy,
  input  logic [7:0]   bist_done,
  input  logic [39:0]  bist_fail,
  output logic [7:0]   bist_start,
  output logic [7:0]   erased_slices,
  output logic         slices_ready,

  // maintenance
  input  logic         maintenance_request,
  input  logic         commit_empty,
  input  logic         host_idle,
  input  logic         records_idle,
  input  logic         credits_home,
  output logic         maintenance,

  // BIST start command
  input  logic         bist_command,
  input  logic [7:0]   bist_mask,
  output logic         bist_refused,

  // events to count
  input  logic         crc_error,
  input  logic         resend_sent,
  input  logic         replay_started,
  input  logic         timeout,
  input  logic         peer_restart,

  // status for the register block
  input  logic         link_up,
  input  logic         in_service,
  input  logic         walking,
  output logic [4:0]   core_status,
  output logic [7:0]   done_mask,
  output logic [7:0]   fail_mask,
  output logic [15:0]  crc_errors,
  output logic [15:0]  resends_sent,
  output logic [15:0]  replays,
  output logic [15:0]  timeouts,
  output logic [15:0]  peer_restarts
);

  localparam int SETTLE_W = $clog2(SETTLE_CYCLES + 1);

  logic [SETTLE_W-1:0] settle_count;
  logic                settled;
  logic [7:0]          bist_running;
  logic                bist_accept;
  logic                bist_waiting;

  // Ignore clear_busy until the slice reset has come back through the port registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
      settled <= 1'b0;
      slices_ready <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end
      if (settle_count == SETTLE_W'(SETTLE_CYCLES)) begin
        settled <= 1'b1;
      end
      slices_ready <= settled & ~|clear_busy & ~|bist_running;
    end
  end

  // maintenance state
  always_ff @(posedge clk) begin
    if (reset) begin
      maintenance <= 1'b0;
    end else if (!maintenance) begin
      if (maintenance_request && commit_empty && host_idle && records_idle) begin
        maintenance <= 1'b1;
      end
    end else if (!maintenance_request && slices_ready) begin
      maintenance <= 1'b0;
    end
  end

  // BIST start, done and results
  assign bist_refused = ~maintenance | (|bist_running) | ~settled;
  assign bist_accept = bist_command & ~bist_refused;
  assign erased_slices = {8{bist_accept}} & bist_mask;

  // Hold an accepted start until every update queue of every slice is empty, because a slice
  // would apply what is left in them after its bank clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_waiting <= 1'b0;
    end else if (bist_accept) begin
      bist_waiting <= 1'b1;
    end else if (credits_home) begin
      bist_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_start <= 8'h0;
      bist_running <= 8'h0;
      done_mask <= 8'h0;
    end else begin
      bist_start <= {8{bist_waiting & credits_home}} & bist_running;
      if (bist_accept) begin
        bist_running <= bist_mask;
        done_mask <= 8'h0;
      end else begin
        bist_running <= bist_running & ~bist_done;
        done_mask <= done_mask | bist_done;
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_fail
    assign fail_mask[s] = |bist_fail[5*s +: 5];
  end

  assign core_status = {walking, |bist_running, in_service, maintenance, link_up};

  // event counters, saturating
  wcd_event_counter u_crc_errors (
    .clk  (clk),
    .reset(reset),
    .event_pulse(crc_error),
    .count(crc_errors)
  );

  wcd_event_counter u_resends_sent (
    .clk  (clk),
    .reset(reset),
    .event_pulse(resend_sent),
    .count(resends_sent)
  );

  wcd_event_counter u_replays (
    .clk  (clk),
    .reset(reset),
    .event_pulse(replay_started),
    .count(replays)
  );

  wcd_event_counter u_timeouts (
    .clk  (clk),
    .reset(reset),
    .event_pulse(timeout),
    .count(timeouts)
  );

  wcd_event_counter u_peer_restarts (
    .clk  (clk),
    .reset(reset),
    .event_pulse(peer_restart),
    .count(peer_restarts)
  );

endmodule
