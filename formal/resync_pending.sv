// Resync walk against sign-off's mutant 1

module resync_pending (
  input logic        reset,
  input logic        scan_en,
  input logic        link_up,
  input logic        link_entered,
  input logic        partner_end,
  input logic        restore_pending,
  input logic        request_grant,
  input logic        response_valid,
  input logic [2:0]  response_slice,
  input logic [63:0] response_entry,
  input logic        walk_take
);

  typedef struct packed {
    logic        in_service;
    logic        walking;
    logic        request_valid;
    logic [2:0]  request_slice;
    logic [1:0]  request_kind;
    logic        response_take;
    logic        walk_valid;
    logic [1:0]  walk_op;
    logic [63:0] walk_entry;
    logic [7:0]  walk_slice;
    logic [7:0]  rewind_hold;
  } walk_outputs_t;

  logic          clk;
  walk_outputs_t original;
  walk_outputs_t mutant;
  logic          started = 1'b0;
  logic          link_was_up;

  formal_clock u_clock (
    .clk(clk)
  );

  wcd_resync u_original (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .link_up        (link_up),
    .link_entered   (link_entered),
    .partner_end    (partner_end),
    .restore_pending(restore_pending),
    .in_service     (original.in_service),
    .walking        (original.walking),
    .request_valid  (original.request_valid),
    .request_slice  (original.request_slice),
    .request_kind   (original.request_kind),
    .request_grant  (request_grant),
    .response_valid (response_valid),
    .response_slice (response_slice),
    .response_entry (response_entry),
    .response_take  (original.response_take),
    .walk_valid     (original.walk_valid),
    .walk_op        (original.walk_op),
    .walk_entry     (original.walk_entry),
    .walk_slice     (original.walk_slice),
    .walk_take      (walk_take),
    .rewind_hold    (original.rewind_hold)
  );

  wcd_resync_mutant u_mutant (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .link_up        (link_up),
    .link_entered   (link_entered),
    .partner_end    (partner_end),
    .restore_pending(restore_pending),
    .in_service     (mutant.in_service),
    .walking        (mutant.walking),
    .request_valid  (mutant.request_valid),
    .request_slice  (mutant.request_slice),
    .request_kind   (mutant.request_kind),
    .request_grant  (request_grant),
    .response_valid (response_valid),
    .response_slice (response_slice),
    .response_entry (response_entry),
    .response_take  (mutant.response_take),
    .walk_valid     (mutant.walk_valid),
    .walk_op        (mutant.walk_op),
    .walk_entry     (mutant.walk_entry),
    .walk_slice     (mutant.walk_slice),
    .walk_take      (walk_take),
    .rewind_hold    (mutant.rewind_hold)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
    link_was_up <= link_up;
  end

  // Start from a core reset. link_entered is then high only in the first cycle of UP, as
  // the link_entered job proves of wcd_peer_rx.
  always_ff @(posedge clk) begin
    if (!started) begin
      assume (reset);
    end
    if (started && link_entered) begin
      assume (link_up && !link_was_up);
    end
  end

  // compare every output in every cycle after the first reset edge
  always_ff @(posedge clk) begin
    if (started) begin
      assert (original == mutant);
    end
  end

  // Strengthen the induction. A cycle without link_up leaves the walk idle, the pending
  // flag is set only in IDLE and holds only there, and the two walks keep equal state.
  // IDLE is phase code 0, since the enum constant cannot be named through the hierarchy.
  always_ff @(posedge clk) begin
    if (started) begin
      if (!link_was_up) begin
        assert (u_original.phase == '0 && !u_original.pending);
      end
      if (u_original.pending) begin
        assert (u_original.phase == '0);
      end
      assert (u_original.phase == u_mutant.phase);
      assert (u_original.pending == u_mutant.pending);
      assert (u_original.active == u_mutant.active);
      assert (u_original.waiting == u_mutant.waiting);
      assert (u_original.holding == u_mutant.holding);
      assert (u_original.walk_entry_held == u_mutant.walk_entry_held);
      assert (u_original.hold_slice == u_mutant.hold_slice);
    end
  end

endmodule
