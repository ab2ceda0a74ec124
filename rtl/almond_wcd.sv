// Almond-WCD top level

module almond_wcd #(
  parameter int COMMIT_DEPTH = 128,
  parameter int ARM_STAGES = 0
) (
  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          mgmt_clk,
  input  logic          mgmt_rst_n,

  // host command
  input  logic          host_cmd_valid,
  output logic          host_cmd_ready,
  input  logic [127:0]  host_cmd_data,

  // host response
  output logic          host_rsp_valid,
  input  logic          host_rsp_ready,
  output logic [31:0]   host_rsp_data,

  // peer link, transmit
  output logic          peer_tx_valid,
  input  logic          peer_tx_ready,
  output logic [143:0]  peer_tx_data,

  // peer link, receive
  input  logic          peer_rx_valid,
  output logic          peer_rx_ready,
  input  logic [143:0]  peer_rx_data,

  // register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // scan
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  localparam int INDEX_W = $clog2(COMMIT_DEPTH);

  // resets
  logic core_reset;
  logic mgmt_reset;
  logic core_cross_reset;
  logic core_far_ready;
  logic mgmt_cross_reset;
  logic mgmt_far_ready;
  logic slice_rst_n;

  wcd_reset_sync u_core_reset (
    .clk    (core_clk),
    .reset_n(core_rst_n),
    .reset  (core_reset)
  );

  logic mgmt_synced_n;

  wcd_sync u_mgmt_reset (
    .clk(mgmt_clk),
    .d  (mgmt_rst_n),
    .q  (mgmt_synced_n)
  );

  assign mgmt_reset = ~mgmt_synced_n;

  wcd_cdc_reset u_cdc_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_reset      (core_reset),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .mgmt_reset      (mgmt_reset),
    .core_cross_reset(core_cross_reset),
    .core_far_ready  (core_far_ready),
    .mgmt_cross_reset(mgmt_cross_reset),
    .mgmt_far_ready  (mgmt_far_ready)
  );

  // registers
  logic         mgmt_maintenance_request;
  logic [15:0]  mgmt_resend_interval;
  logic [15:0]  mgmt_ack_timeout;
  logic         mgmt_bist_valid;
  logic [7:0]   mgmt_bist_payload;
  logic         mgmt_bist_busy;
  logic         mgmt_bist_answered;
  logic         mgmt_bist_refused;
  logic         mgmt_bist_generation;
  logic [7:0]   mgmt_bist_sent;
  logic [141:0] mgmt_status;

  wcd_regs u_regs (
    .mgmt_clk           (mgmt_clk),
    .mgmt_reset         (mgmt_reset),
    .cross_reset        (mgmt_cross_reset),
    .core_running       (mgmt_far_ready),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .maintenance_request(mgmt_maintenance_request),
    .resend_interval    (mgmt_resend_interval),
    .ack_timeout        (mgmt_ack_timeout),
    .bist_valid         (mgmt_bist_valid),
    .bist_payload       (mgmt_bist_payload),
    .bist_busy          (mgmt_bist_busy),
    .bist_answered      (mgmt_bist_answered),
    .bist_refused       (mgmt_bist_refused),
    .bist_generation    (mgmt_bist_generation),
    .bist_sent_mask     (mgmt_bist_sent),
    .core_status        (mgmt_status[141:137]),
    .core_generation    (mgmt_status[136]),
    .bist_done          (mgmt_status[135:128]),
    .bist_fail          (mgmt_status[127:120]),
    .bist_result        (mgmt_status[119:80]),
    .crc_errors         (mgmt_status[79:64]),
    .resends_sent       (mgmt_status[63:48]),
    .replays            (mgmt_status[47:32]),
    .timeouts           (mgmt_status[31:16]),
    .peer_restarts      (mgmt_status[15:0])
  );

  // crossings to the core
  logic         maintenance_synced;
  logic         maintenance_request;
  logic [15:0]  resend_interval;
  logic [15:0]  ack_timeout;
  logic         bist_command;
  logic [7:0]   bist_mask;
  logic         bist_refused;
  logic         bist_generation;
  logic [141:0] core_status_word;

  wcd_sync u_maintenance_sync (
    .clk(core_clk),
    .d  (mgmt_maintenance_request),
    .q  (maintenance_synced)
  );

  assign maintenance_request = maintenance_synced & ~core_cross_reset;

  wcd_cdc_snapshot #(
    .WIDTH      (32),
    .RESET_VALUE({16'd2048, 16'd256})
  ) u_cdc_timers (
    .scan_en          (scan_en),
    .source_clk       (mgmt_clk),
    .source_reset     (mgmt_cross_reset),
    .source_far_ready (mgmt_far_ready),
    .source_data      ({mgmt_ack_timeout, mgmt_resend_interval}),
    .destination_clk  (core_clk),
    .destination_reset(core_cross_reset),
    .destination_data ({ack_timeout, resend_interval})
  );

  wcd_cdc_command #(
    .WIDTH(8)
  ) u_cdc_bist (
    .scan_en               (scan_en),
    .source_clk            (mgmt_clk),
    .source_reset          (mgmt_cross_reset),
    .source_far_ready      (mgmt_far_ready),
    .source_valid          (mgmt_bist_valid),
    .source_payload        (mgmt_bist_payload),
    .source_busy           (mgmt_bist_busy),
    .source_done           (mgmt_bist_answered),
    .source_refused        (mgmt_bist_refused),
    .source_generation     (mgmt_bist_generation),
    .source_sent           (mgmt_bist_sent),
    .destination_clk       (core_clk),
    .destination_reset     (core_cross_reset),
    .destination_valid     (bist_command),
    .destination_payload   (bist_mask),
    .destination_refused   (bist_refused),
    .destination_generation(bist_generation)
  );

  wcd_cdc_snapshot #(
    .WIDTH(142)
  ) u_cdc_status (
    .scan_en          (scan_en),
    .source_clk       (core_clk),
    .source_reset     (core_cross_reset),
    .source_far_ready (core_far_ready),
    .source_data      (core_status_word),
    .destination_clk  (mgmt_clk),
    .destination_reset(mgmt_cross_reset),
    .destination_data (mgmt_status)
  );

  // slice return bus, registered at the top side
  logic [7:0]   slice_loc_credit;
  logic [7:0]   slice_mir_credit;
  logic [7:0]   slice_cpl_valid;
  logic [55:0]  slice_cpl_index;
  logic [31:0]  slice_cpl_status;
  logic [7:0]   slice_beat_valid;
  logic [127:0] slice_beat_data;
  logic [7:0]   slice_bist_done;
  logic [39:0]  slice_bist_fail;
  logic [7:0]   slice_clear_busy;

  logic [39:0]  return_control;
  logic [263:0] return_data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      return_control <= '0;
    end else begin
      return_control <= {slice_loc_credit, slice_mir_credit, slice_cpl_valid, slice_beat_valid, slice_bist_done};
    end
  end

  always_ff @(posedge core_clk) begin
    return_data <= {slice_cpl_index, slice_cpl_status, slice_beat_data, slice_bist_fail, slice_clear_busy};
  end

  logic [7:0]   loc_credit;
  logic [7:0]   mir_credit;
  logic [7:0]   cpl_valid;
  logic [55:0]  cpl_index;
  logic [31:0]  cpl_status;
  logic [7:0]   beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   bist_done;
  logic [39:0]  bist_fail;
  logic [7:0]   clear_busy;

  wcd_bus_stages #(
    .STAGES   (ARM_STAGES),
    .CONTROL_W(40),
    .DATA_W   (264)
  ) u_return_stages (
    .clk        (core_clk),
    .reset      (core_reset),
    .control_in (return_control),
    .data_in    (return_data),
    .control_out({loc_credit, mir_credit, cpl_valid, beat_valid, bist_done}),
    .data_out   ({cpl_index, cpl_status, beat_data, bist_fail, clear_busy})
  );

  // core control
  logic       slices_ready;
  logic       maintenance;
  logic [7:0] bist_start;
  logic [7:0] erased_slices;
  logic       commit_empty;
  logic       host_idle;
  logic       records_idle;
  logic       local_credits_home;
  logic       mirror_credits_home;
  logic       crc_error;
  logic       resend_sent;
  logic       replay_started;
  logic       timeout;
  logic       partner_restart;
  logic       partner_lost;
  logic       link_up;
  logic       in_service;
  logic       walking;

  wcd_core_control #(
    .SETTLE_CYCLES(16 + 2 * ARM_STAGES)
  ) u_core_control (
    .clk                (core_clk),
    .reset              (core_reset),
    .clear_busy         (clear_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_start         (bist_start),
    .erased_slices      (erased_slices),
    .slices_ready       (slices_ready),
    .maintenance_request(maintenance_request),
    .commit_empty       (commit_empty),
    .host_idle          (host_idle),
    .records_idle       (records_idle),
    .credits_home       (local_credits_home & mirror_credits_home),
    .maintenance        (maintenance),
    .bist_command       (bist_command),
    .bist_mask          (bist_mask),
    .bist_refused       (bist_refused),
    .crc_error          (crc_error),
    .resend_sent        (resend_sent),
    .replay_started     (replay_started),
    .timeout            (timeout),
    .peer_restart       (partner_restart),
    .link_up            (link_up),
    .in_service         (in_service),
    .walking            (walking),
    .core_status        (core_status_word[141:137]),
    .done_mask          (core_status_word[135:128]),
    .fail_mask          (core_status_word[127:120]),
    .crc_errors         (core_status_word[79:64]),
    .resends_sent       (core_status_word[63:48]),
    .replays            (core_status_word[47:32]),
    .timeouts           (core_status_word[31:16]),
    .peer_restarts      (core_status_word[15:0])
  );

  assign core_status_word[136] = bist_generation;
  assign core_status_word[119:80] = bist_fail;

  // host interface
  logic        host_accept;
  logic        cmd_valid;
  logic        cmd_take;
  logic [1:0]  cmd_op;
  logic [15:0] cmd_tag;
  logic [63:0] cmd_entry;
  logic [7:0]  cmd_slice;
  logic        rsp_push;
  logic [31:0] rsp_data;
  logic        rsp_room;

  assign host_accept = in_service & ~maintenance_request & ~maintenance & slices_ready;

  wcd_host_if u_host_if (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_ready(host_cmd_ready),
    .host_cmd_data (host_cmd_data),
    .accept        (host_accept),
    .cmd_valid     (cmd_valid),
    .cmd_take      (cmd_take),
    .cmd_op        (cmd_op),
    .cmd_tag       (cmd_tag),
    .cmd_entry     (cmd_entry),
    .cmd_slice     (cmd_slice),
    .idle          (host_idle),
    .rsp_push      (rsp_push),
    .rsp_data      (rsp_data),
    .rsp_room      (rsp_room),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data (host_rsp_data)
  );

  // dispatch
  logic               replay_active;
  logic               records_enable;
  logic               walk_valid;
  logic               walk_take;
  logic [1:0]         walk_op;
  logic [63:0]        walk_entry;
  logic [7:0]         walk_slice;
  logic               restore_valid;
  logic               restore_take;
  logic [63:0]        restore_entry;
  logic [7:0]         restore_slice;
  logic               commit_room;
  logic               record_room;
  logic               release_valid;
  logic [2:0]         release_slice;
  logic               alloc_valid;
  logic [INDEX_W-1:0] alloc_index;
  logic [15:0]        alloc_tag;
  logic [1:0]         alloc_op;
  logic [2:0]         alloc_slice;
  logic               alloc_host;
  logic [7:0]         loc_valid;
  logic [1:0]         loc_op;
  logic               loc_restore;
  logic [63:0]        loc_entry;
  logic [INDEX_W-1:0] loc_index;
  logic               record_valid;
  logic [31:0]        record_seq;
  logic [31:0]        next_seq;

  assign records_enable = link_up & ~replay_active;

  wcd_dispatch #(
    .INDEX_W(INDEX_W)
  ) u_dispatch (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_take      (cmd_take),
    .cmd_op        (cmd_op),
    .cmd_tag       (cmd_tag),
    .cmd_entry     (cmd_entry),
    .cmd_slice     (cmd_slice),
    .host_enable   (in_service),
    .walk_valid    (walk_valid),
    .walk_take     (walk_take),
    .walk_op       (walk_op),
    .walk_entry    (walk_entry),
    .walk_slice    (walk_slice),
    .restore_valid (restore_valid),
    .restore_take  (restore_take),
    .restore_entry (restore_entry),
    .restore_slice (restore_slice),
    .records_enable(records_enable),
    .commit_room   (commit_room),
    .record_room   (record_room),
    .slice_ready   (~clear_busy),
    .loc_credit    (loc_credit),
    .release_valid (release_valid),
    .release_slice (release_slice),
    .credits_home  (local_credits_home),
    .alloc_valid   (alloc_valid),
    .alloc_index   (alloc_index),
    .alloc_tag     (alloc_tag),
    .alloc_op      (alloc_op),
    .alloc_slice   (alloc_slice),
    .alloc_host    (alloc_host),
    .loc_valid     (loc_valid),
    .loc_op        (loc_op),
    .loc_restore   (loc_restore),
    .loc_entry     (loc_entry),
    .loc_index     (loc_index),
    .record_valid  (record_valid),
    .record_seq    (record_seq),
    .next_seq      (next_seq)
  );

  // commit table
  logic [8*INDEX_W-1:0] cpl_table_index;
  logic                 ack_valid;
  logic [11:0]          ack_received;
  logic [31:0]          head_seq;
  logic [11:0]          ack_value;
  logic                 read_request;
  logic [INDEX_W-1:0]   read_index;
  logic [2:0]           read_slice;
  logic [1:0]           read_op;
  logic                 read_done;
  logic [INDEX_W-1:0]   ack_walk_index;
  logic [2:0]           ack_walk_slice;

  for (genvar s = 0; s < 8; s++) begin : g_cpl_index
    assign cpl_table_index[s*INDEX_W +: INDEX_W] = cpl_index[s*7 +: INDEX_W];
  end

  wcd_commit_table #(
    .COMMIT_DEPTH(COMMIT_DEPTH),
    .INDEX_W     (INDEX_W)
  ) u_commit_table (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .alloc_valid  (alloc_valid),
    .alloc_index  (alloc_index),
    .alloc_tag    (alloc_tag),
    .alloc_op     (alloc_op),
    .alloc_slice  (alloc_slice),
    .alloc_host   (alloc_host),
    .cpl_valid    (cpl_valid),
    .cpl_index    (cpl_table_index),
    .cpl_status   (cpl_status),
    .ack_valid    (ack_valid),
    .ack_received (ack_received),
    .abort        (partner_lost),
    .link_up      (link_up),
    .replay_active(replay_active),
    .ack_timeout  (ack_timeout),
    .timeout      (timeout),
    .rsp_room     (rsp_room),
    .rsp_push     (rsp_push),
    .rsp_data     (rsp_data),
    .release_valid(release_valid),
    .release_slice(release_slice),
    .commit_room  (commit_room),
    .empty        (commit_empty),
    .head_seq     (head_seq),
    .ack_value    (ack_value),
    .read_request (read_request),
    .read_index   (read_index),
    .read_slice   (read_slice),
    .read_op      (read_op),
    .read_done    (read_done),
    .walk_index   (ack_walk_index),
    .walk_slice   (ack_walk_slice)
  );

  // log reads and directory walks
  logic [1:0]   request_valid;
  logic [5:0]   request_slice;
  logic [3:0]   request_kind;
  logic [11:0]  request_addr;
  logic [1:0]   request_grant;
  logic [1:0]   response_valid;
  logic [2:0]   response_slice;
  logic [127:0] response_entry;
  logic [1:0]   response_take;
  logic [7:0]   req_valid;
  logic [1:0]   req_kind;
  logic [5:0]   req_addr;

  wcd_request_arbiter u_request_arbiter (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .request_valid (request_valid),
    .request_slice (request_slice),
    .request_kind  (request_kind),
    .request_addr  (request_addr),
    .request_grant (request_grant),
    .response_valid(response_valid),
    .response_slice(response_slice),
    .response_entry(response_entry),
    .response_take (response_take),
    .req_valid     (req_valid),
    .req_kind      (req_kind),
    .req_addr      (req_addr),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data)
  );

  // replay
  logic        replay_valid;
  logic [31:0] replay_seq;
  logic [1:0]  replay_op;
  logic [63:0] replay_entry;
  logic        replay_take;
  logic        replay_request;

  assign request_kind[1:0] = wcd_pkg::REQ_LOG_READ;
  assign request_addr[11:6] = 6'd0;

  wcd_replay #(
    .COMMIT_DEPTH(COMMIT_DEPTH),
    .INDEX_W     (INDEX_W)
  ) u_replay (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .link_up       (link_up),
    .resend_request(replay_request),
    .timeout       (timeout),
    .active        (replay_active),
    .started       (replay_started),
    .head_seq      (head_seq),
    .next_seq      (next_seq),
    .ack_value     (ack_value),
    .release_valid (release_valid),
    .release_slice (release_slice),
    .read_request  (read_request),
    .read_index    (read_index),
    .read_slice    (read_slice),
    .read_op       (read_op),
    .read_done     (read_done),
    .walk_index    (ack_walk_index),
    .walk_slice    (ack_walk_slice),
    .request_valid (request_valid[0]),
    .request_slice (request_slice[2:0]),
    .request_addr  (request_addr[5:0]),
    .request_grant (request_grant[0]),
    .response_valid(response_valid[0]),
    .response_entry(response_entry[63:0]),
    .response_take (response_take[0]),
    .replay_valid  (replay_valid),
    .replay_seq    (replay_seq),
    .replay_op     (replay_op),
    .replay_entry  (replay_entry),
    .replay_take   (replay_take)
  );

  // restore and resync
  logic        silent;
  logic        link_entered;
  logic        partner_end;
  logic [7:0]  rewind_hold;

  assign silent = maintenance | ~slices_ready;

  wcd_resync u_resync (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .link_up        (link_up),
    .link_entered   (link_entered),
    .partner_end    (partner_end),
    .restore_pending(restore_valid),
    .in_service     (in_service),
    .walking        (walking),
    .request_valid  (request_valid[1]),
    .request_slice  (request_slice[5:3]),
    .request_kind   (request_kind[3:2]),
    .request_grant  (request_grant[1]),
    .response_valid (response_valid[1]),
    .response_slice (response_slice),
    .response_entry (response_entry[127:64]),
    .response_take  (response_take[1]),
    .walk_valid     (walk_valid),
    .walk_op        (walk_op),
    .walk_entry     (walk_entry),
    .walk_slice     (walk_slice),
    .walk_take      (walk_take),
    .rewind_hold    (rewind_hold)
  );

  // peer link
  logic        start_pending;
  logic        start_seen;
  logic        start_kept;
  logic        start_sent;
  logic        resend_pending;
  logic [31:0] resend_seq;
  logic [11:0] ack_sent_value;
  logic        ack_due;
  logic        ack_sent;
  logic [7:0]  mir_valid;
  logic [1:0]  mir_op;
  logic [63:0] mir_entry;

  wcd_peer_tx u_peer_tx (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .peer_tx_valid  (peer_tx_valid),
    .peer_tx_ready  (peer_tx_ready),
    .peer_tx_data   (peer_tx_data),
    .link_up        (link_up),
    .transmit_enable(~silent),
    .record_valid   (record_valid),
    .record_seq     (record_seq),
    .record_op      (loc_op),
    .record_entry   (loc_entry),
    .record_room    (record_room),
    .records_idle   (records_idle),
    .replay_valid   (replay_valid),
    .replay_seq     (replay_seq),
    .replay_op      (replay_op),
    .replay_entry   (replay_entry),
    .replay_take    (replay_take),
    .resend_pending (resend_pending),
    .resend_seq     (resend_seq),
    .resend_sent    (resend_sent),
    .start_pending  (start_pending),
    .start_seen     (start_seen),
    .start_kept     (start_kept),
    .next_seq       (next_seq),
    .start_sent     (start_sent),
    .ack_value      (ack_sent_value),
    .ack_due        (ack_due),
    .ack_sent       (ack_sent)
  );

  wcd_peer_rx u_peer_rx (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .peer_rx_valid      (peer_rx_valid),
    .peer_rx_ready      (peer_rx_ready),
    .peer_rx_data       (peer_rx_data),
    .input_enable       (slices_ready),
    .silent             (silent),
    .erased_slices      (erased_slices),
    .resend_interval    (resend_interval),
    .link_up            (link_up),
    .link_entered       (link_entered),
    .partner_restart    (partner_restart),
    .partner_lost       (partner_lost),
    .kept               (start_kept),
    .start_pending      (start_pending),
    .start_seen         (start_seen),
    .start_sent         (start_sent),
    .resend_pending     (resend_pending),
    .resend_seq         (resend_seq),
    .resend_sent        (resend_sent),
    .ack_value          (ack_sent_value),
    .ack_due            (ack_due),
    .ack_sent           (ack_sent),
    .ack_valid          (ack_valid),
    .ack_received       (ack_received),
    .replay_request     (replay_request),
    .partner_end        (partner_end),
    .restore_valid      (restore_valid),
    .restore_entry      (restore_entry),
    .restore_slice      (restore_slice),
    .restore_take       (restore_take),
    .mir_valid          (mir_valid),
    .mir_op             (mir_op),
    .mir_entry          (mir_entry),
    .mir_credit         (mir_credit),
    .mirror_credits_home(mirror_credits_home),
    .slice_ready        (~clear_busy),
    .rewind_hold        (rewind_hold),
    .crc_error          (crc_error)
  );

  // slice bus stages
  logic [7:0]  arm_loc_valid;
  logic [1:0]  arm_loc_op;
  logic        arm_loc_restore;
  logic [63:0] arm_loc_entry;
  logic [6:0]  arm_loc_index;
  logic [7:0]  arm_mir_valid;
  logic [1:0]  arm_mir_op;
  logic [63:0] arm_mir_entry;
  logic [7:0]  arm_req_valid;
  logic [1:0]  arm_req_kind;
  logic [5:0]  arm_req_addr;
  logic [7:0]  arm_bist_start;

  wcd_bus_stages #(
    .STAGES   (ARM_STAGES),
    .CONTROL_W(32),
    .DATA_W   (1 + 74 + 66 + 8)
  ) u_dispatch_stages (
    .clk        (core_clk),
    .reset      (core_reset),
    .control_in ({loc_valid, mir_valid, req_valid, bist_start}),
    .data_in    ({~core_reset, loc_op, loc_restore, loc_entry, 7'(loc_index), mir_op, mir_entry, req_kind, req_addr}),
    .control_out({arm_loc_valid, arm_mir_valid, arm_req_valid, arm_bist_start}),
    .data_out   ({slice_rst_n, arm_loc_op, arm_loc_restore, arm_loc_entry, arm_loc_index, arm_mir_op, arm_mir_entry, arm_req_kind, arm_req_addr})
  );

  // slices
  assign scan_out[35:32] = 4'h0;

  wcd_slice u_slice_0 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n),
    .loc_valid  (arm_loc_valid[0]),
    .loc_op     (arm_loc_op),
    .loc_restore(arm_loc_restore),
    .loc_entry  (arm_loc_entry),
    .loc_index  (arm_loc_index),
    .loc_credit (slice_loc_credit[0]),
    .mir_valid  (arm_mir_valid[0]),
    .mir_op     (arm_mir_op),
    .mir_entry  (arm_mir_entry),
    .mir_credit (slice_mir_credit[0]),
    .cpl_valid  (slice_cpl_valid[0]),
    .cpl_index  (slice_cpl_index[6:0]),
    .cpl_status (slice_cpl_status[3:0]),
    .req_valid  (arm_req_valid[0]),
    .req_kind   (arm_req_kind),
    .req_addr   (arm_req_addr),
    .beat_valid (slice_beat_valid[0]),
    .beat_data  (slice_beat_data[15:0]),
    .bist_start (arm_bist_start[0]),
    .bist_done  (slice_bist_done[0]),
    .bist_fail  (slice_bist_fail[4:0]),
    .clear_busy (slice_clear_busy[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  wcd_slice u_slice_1 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n),
    .loc_valid  (arm_loc_valid[1]),
    .loc_op     (arm_loc_op),
    .loc_restore(arm_loc_restore),
    .loc_entry  (arm_loc_entry),
    .loc_index  (arm_loc_index),
    .loc_credit (slice_loc_credit[1]),
    .mir_valid  (arm_mir_valid[1]),
    .mir_op     (arm_mir_op),
    .mir_entry  (arm_mir_entry),
    .mir_credit (slice_mir_credit[1]),
    .cpl_valid  (slice_cpl_valid[1]),
    .cpl_index  (slice_cpl_index[13:7]),
    .cpl_status (slice_cpl_status[7:4]),
    .req_valid  (arm_req_valid[1]),
    .req_kind   (arm_req_kind),
    .req_addr   (arm_req_addr),
    .beat_valid (slice_beat_valid[1]),
    .beat_data  (slice_beat_data[31:16]),
    .bist_start (arm_bist_start[1]),
    .bist_done  (slice_bist_done[1]),
    .bist_fail  (slice_bist_fail[9:5]),
    .clear_busy (slice_clear_busy[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  wcd_slice u_slice_2 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n),
    .loc_valid  (arm_loc_valid[2]),
    .loc_op     (arm_loc_op),
    .loc_restore(arm_loc_restore),
    .loc_entry  (arm_loc_entry),
    .loc_index  (arm_loc_index),
    .loc_credit (slice_loc_credit[2]),
    .mir_valid  (arm_mir_valid[2]),
    .mir_op     (arm_mir_op),
    .mir_entry  (arm_mir_entry),
    .mir_credit (slice_mir_credit[2]),
    .cpl_valid  (slice_cpl_valid[2]),
    .cpl_index  (slice_cpl_index[20:14]),
    .cpl_status (slice_cpl_status[11:8]),
    .req_valid  (arm_req_valid[2]),
    .req_kind   (arm_req_kind),
    .req_addr   (arm_req_addr),
    .beat_valid (slice_beat_valid[2]),
    .beat_data  (slice_beat_data[47:32]),
    .bist_start (arm_bist_start[2]),
    .bist_done  (slice_bist_done[2]),
    .bist_fail  (slice_bist_fail[14:10]),
    .clear_busy (slice_clear_busy[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  wcd_slice u_slice_3 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n),
    .loc_valid  (arm_loc_valid[3]),
    .loc_op     (arm_loc_op),
    .loc_restore(arm_loc_restore),
    .loc_entry  (arm_loc_entry),
    .loc_index  (arm_loc_index),
    .loc_credit (slice_loc_credit[3]),
    .mir_valid  (arm_mir_valid[3]),
    .mir_op     (arm_mir_op),
    .mir_entry  (arm_mir_entry),
    .mir_credit (slice_mir_credit[3]),
    .cpl_valid  (slice_cpl_valid[3]),
    .cpl_index  (slice_cpl_index[27:21]),
    .cpl_status (slice_cpl_status[15:12]),
    .req_valid  (arm_req_valid[3]),
    .req_kind   (arm_req_kind),
    .req_addr   (arm_req_addr),
    .beat_valid (slice_beat_valid[3]),
    .beat_data  (slice_beat_data[63:48]),
    .bist_start (arm_bist_start[3]),
    .bist_done  (slice_bist_done[3]),
    .bist_fail  (slice_bist_fail[19:15]),
    .clear_busy (slice_clear_busy[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  wcd_slice u_slice_4 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n),
    .loc_valid  (arm_loc_valid[4]),
    .loc_op     (arm_loc_op),
    .loc_restore(arm_loc_restore),
    .loc_entry  (arm_loc_entry),
    .loc_index  (arm_loc_index),
    .loc_credit (slice_loc_credit[4]),
    .mir_valid  (arm_mir_valid[4]),
    .mir_op     (arm_mir_op),
    .mir_entry  (arm_mir_entry),
    .mir_credit (slice_mir_credit[4]),
    .cpl_valid  (slice_cpl_valid[4]),
    .cpl_index  (slice_cpl_index[34:28]),
    .cpl_status (slice_cpl_status[19:16]),
    .req_valid  (arm_req_valid[4]),
    .req_kind   (arm_req_kind),
    .req_addr   (arm_req_addr),
    .beat_valid (slice_beat_valid[4]),
    .beat_data  (slice_beat_data[79:64]),
    .bist_start (arm_bist_start[4]),
    .bist_done  (slice_bist_done[4]),
    .bist_fail  (slice_bist_fail[24:20]),
    .clear_busy (slice_clear_busy[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  wcd_slice u_slice_5 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n),
    .loc_valid  (arm_loc_valid[5]),
    .loc_op     (arm_loc_op),
    .loc_restore(arm_loc_restore),
    .loc_entry  (arm_loc_entry),
    .loc_index  (arm_loc_index),
    .loc_credit (slice_loc_credit[5]),
    .mir_valid  (arm_mir_valid[5]),
    .mir_op     (arm_mir_op),
    .mir_entry  (arm_mir_entry),
    .mir_credit (slice_mir_credit[5]),
    .cpl_valid  (slice_cpl_valid[5]),
    .cpl_index  (slice_cpl_index[41:35]),
    .cpl_status (slice_cpl_status[23:20]),
    .req_valid  (arm_req_valid[5]),
    .req_kind   (arm_req_kind),
    .req_addr   (arm_req_addr),
    .beat_valid (slice_beat_valid[5]),
    .beat_data  (slice_beat_data[95:80]),
    .bist_start (arm_bist_start[5]),
    .bist_done  (slice_bist_done[5]),
    .bist_fail  (slice_bist_fail[29:25]),
    .clear_busy (slice_clear_busy[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  wcd_slice u_slice_6 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n),
    .loc_valid  (arm_loc_valid[6]),
    .loc_op     (arm_loc_op),
    .loc_restore(arm_loc_restore),
    .loc_entry  (arm_loc_entry),
    .loc_index  (arm_loc_index),
    .loc_credit (slice_loc_credit[6]),
    .mir_valid  (arm_mir_valid[6]),
    .mir_op     (arm_mir_op),
    .mir_entry  (arm_mir_entry),
    .mir_credit (slice_mir_credit[6]),
    .cpl_valid  (slice_cpl_valid[6]),
    .cpl_index  (slice_cpl_index[48:42]),
    .cpl_status (slice_cpl_status[27:24]),
    .req_valid  (arm_req_valid[6]),
    .req_kind   (arm_req_kind),
    .req_addr   (arm_req_addr),
    .beat_valid (slice_beat_valid[6]),
    .beat_data  (slice_beat_data[111:96]),
    .bist_start (arm_bist_start[6]),
    .bist_done  (slice_bist_done[6]),
    .bist_fail  (slice_bist_fail[34:30]),
    .clear_busy (slice_clear_busy[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  wcd_slice u_slice_7 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n),
    .loc_valid  (arm_loc_valid[7]),
    .loc_op     (arm_loc_op),
    .loc_restore(arm_loc_restore),
    .loc_entry  (arm_loc_entry),
    .loc_index  (arm_loc_index),
    .loc_credit (slice_loc_credit[7]),
    .mir_valid  (arm_mir_valid[7]),
    .mir_op     (arm_mir_op),
    .mir_entry  (arm_mir_entry),
    .mir_credit (slice_mir_credit[7]),
    .cpl_valid  (slice_cpl_valid[7]),
    .cpl_index  (slice_cpl_index[55:49]),
    .cpl_status (slice_cpl_status[31:28]),
    .req_valid  (arm_req_valid[7]),
    .req_kind   (arm_req_kind),
    .req_addr   (arm_req_addr),
    .beat_valid (slice_beat_valid[7]),
    .beat_data  (slice_beat_data[127:112]),
    .bist_start (arm_bist_start[7]),
    .bist_done  (slice_bist_done[7]),
    .bist_fail  (slice_bist_fail[39:35]),
    .clear_busy (slice_clear_busy[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

endmodule
