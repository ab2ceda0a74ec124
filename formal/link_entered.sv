// Entry to UP at the link receiver

module link_entered (
  input logic         reset,
  input logic         peer_rx_valid,
  input logic [143:0] peer_rx_data,
  input logic         input_enable,
  input logic         silent,
  input logic [7:0]   erased_slices,
  input logic [15:0]  resend_interval,
  input logic         start_sent,
  input logic         resend_sent,
  input logic         ack_sent,
  input logic         restore_take,
  input logic [7:0]   mir_credit,
  input logic [7:0]   slice_ready
);

  logic clk;
  logic link_up;
  logic link_entered;
  logic started = 1'b0;
  logic link_was_up;

  formal_clock u_clock (
    .clk(clk)
  );

  wcd_peer_rx u_peer_rx (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .peer_rx_valid      (peer_rx_valid),
    .peer_rx_ready      (),
    .peer_rx_data       (peer_rx_data),
    .input_enable       (input_enable),
    .silent             (silent),
    .erased_slices      (erased_slices),
    .resend_interval    (resend_interval),
    .link_up            (link_up),
    .link_entered       (link_entered),
    .partner_restart    (),
    .partner_lost       (),
    .kept               (),
    .start_pending      (),
    .start_seen         (),
    .start_sent         (start_sent),
    .resend_pending     (),
    .resend_seq         (),
    .resend_sent        (resend_sent),
    .ack_value          (),
    .ack_due            (),
    .ack_sent           (ack_sent),
    .ack_valid          (),
    .ack_received       (),
    .replay_request     (),
    .partner_end        (),
    .restore_valid      (),
    .restore_entry      (),
    .restore_slice      (),
    .restore_take       (restore_take),
    .mir_valid          (),
    .mir_op             (),
    .mir_entry          (),
    .mir_credit         (mir_credit),
    .mirror_credits_home(),
    .slice_ready        (slice_ready),
    .crc_error          ()
  );

  // link_entered marks the first cycle of UP, from any start state
  always_ff @(posedge clk) begin
    started <= 1'b1;
    link_was_up <= link_up;
    if (started && link_entered) begin
      assert (link_up && !link_was_up);
    end
  end

endmodule
