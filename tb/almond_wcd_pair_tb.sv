// Almond-WCD pair testbench

`timescale 1ns/1ps

// Copy one slice's banks into the bench on request and follow its drain flag. The reads stay in
// these blocks because a hierarchical read inside the run tasks is inlined at every call.
`define PAIR_COPY_SLICE(SIDE, SLICE) \
  always @(bank_snapshot) begin \
    for (int row = 0; row < BUCKETS / 2; row++) begin \
      bank_copy[SIDE][SLICE][0][row] = g_side[SIDE].dut.u_slice_``SLICE``.u_local_bank_0.u_macro.mem[row]; \
      bank_copy[SIDE][SLICE][1][row] = g_side[SIDE].dut.u_slice_``SLICE``.u_local_bank_1.u_macro.mem[row]; \
      bank_copy[SIDE][SLICE][2][row] = g_side[SIDE].dut.u_slice_``SLICE``.u_mirror_bank_0.u_macro.mem[row]; \
      bank_copy[SIDE][SLICE][3][row] = g_side[SIDE].dut.u_slice_``SLICE``.u_mirror_bank_1.u_macro.mem[row]; \
    end \
  end \
  assign slice_drained[SIDE][SLICE] = g_side[SIDE].dut.u_slice_``SLICE``.drained;

package wcd_pair_pkg;

  import wcd_ref_pkg::*;

  // flit classes seen on the link
  localparam int FLIT_IDLE = 0;
  localparam int FLIT_START = 1;
  localparam int FLIT_RESEND = 2;
  localparam int FLIT_HOST = 3;
  localparam int FLIT_RESTORE = 4;
  localparam int FLIT_END = 5;
  localparam int FLIT_RESYNC = 6;
  localparam int FLIT_REPLAY = 7;
  localparam int FLIT_CLASSES = 8;

  // walk progress of a transmitting side
  localparam int WALK_NONE = 0;
  localparam int WALK_RESTORE = 1;
  localparam int WALK_RESYNC = 2;

  typedef struct {
    flit_t  flit;
    longint due;
  } link_slot_t;

  // Corrupt the CRC of count flits of one class, after letting skip of them pass (count -1 for all).
  typedef struct {
    int flit_class;
    int skip;
    int count;
  } link_fault_t;

  typedef struct {
    bit [15:0] tag;
    bit [3:0]  status;
    bit [63:0] entry;
    bit        probe;
    bit        may_peer_reset;
  } expected_t;

  function automatic string class_name(int flit_class);
    case (flit_class)
      FLIT_IDLE: return "ack-only flit";
      FLIT_START: return "link start";
      FLIT_RESEND: return "resend request";
      FLIT_HOST: return "host record";
      FLIT_RESTORE: return "restore record";
      FLIT_END: return "restore end marker";
      FLIT_RESYNC: return "resync record";
      default: return "replayed record";
    endcase
  endfunction

  // One controller's bench state: host driver, expected directory and what it sent on the link.
  class pair_side;
    string name;

    // host commands and expected statuses
    wcd_directory expected_dir;
    bit [127:0]   queue[$];
    bit           have;
    bit [127:0]   command;
    bit           gen_on;
    int           gen_percent = 100;
    int           gen_insert_percent = 50;
    int           gen_modify_percent = 30;
    bit [45:0]    gen_keys[$];
    bit [15:0]    next_tag;
    expected_t    expected[$];
    bit [3:0]     answered [bit [63:0]];
    bit           probing;
    longint       accepted;
    longint       responses;
    int           peer_resets;
    int           wrong_peer_resets;
    int           probe_misses;

    // partner restarts: peer reset only after the partner lost its state, kept bit of own link starts
    bit           partner_lost;
    bit           partner_start_taken;
    bit           kept;

    // reset and port state
    int         reset_cycles;
    bit         started;
    bit         tx_hold;
    bit [143:0] tx_held;
    longint     ready_rise;
    longint     ready_fall;
    bit         ready_before;

    // transmit side as seen on the link
    bit          seq_known;
    bit [31:0]   next_new;
    int          walk_state;
    int          sent[FLIT_CLASSES];
    int          starts_kept[2];
    longint      last_new_record;
    bit [31:0]   corrupted_seq;
    longint      corrupted_cycle;
    link_slot_t  link[$];
    link_fault_t faults[$];
    int          corrupted;

    function new(string side_name);
      name = side_name;
      expected_dir = new();
      ready_rise = -1;
      ready_fall = -1;
      corrupted_cycle = -1;
    endfunction

    function bit [127:0] with_tag(bit [1:0] op, bit [63:0] entry);
      next_tag++;
      return make_command(op, next_tag, 46'h0, entry);
    endfunction

    function void queue_command(bit [1:0] op, bit [63:0] entry);
      queue.push_back(with_tag(op, entry));
    endfunction

    function bit [127:0] gen_command();
      bit [45:0] key = gen_keys[$urandom_range(gen_keys.size() - 1, 0)];
      int choice = $urandom_range(99, 0);
      bit [1:0] op = choice < gen_insert_percent ? OP_INSERT :
                     (choice < gen_insert_percent + gen_modify_percent ? OP_MODIFY : OP_INVALIDATE);
      return with_tag(op, make_entry(key, 14'($urandom), 4'($urandom_range(15, 1))));
    endfunction

    function void add_fault(int flit_class, int skip, int count);
      faults.push_back('{flit_class: flit_class, skip: skip, count: count});
    endfunction

    // Return 1 when this flit is to be corrupted.
    function bit take_fault(int flit_class);
      foreach (faults[i]) begin
        if (faults[i].flit_class != flit_class) continue;
        if (faults[i].skip > 0) begin
          faults[i].skip--;
          return 0;
        end
        if (faults[i].count > 0) faults[i].count--;
        if (faults[i].count == 0) faults.delete(i);
        return 1;
      end
      return 0;
    endfunction

    function bit idle();
      return !have && queue.size() == 0 && expected.size() == 0;
    endfunction
  endclass

endpackage

module almond_wcd_pair_tb;

  import wcd_ref_pkg::*;
  import wcd_pair_pkg::*;

  parameter int ARM_STAGES = 0;

  localparam int A = 0;
  localparam int B = 1;

  // register map
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_BIST_START = 8'h03;
  localparam bit [7:0] REG_BIST_DONE = 8'h04;
  localparam bit [7:0] REG_ERROR = 8'h05;
  localparam bit [7:0] REG_RESEND_INTERVAL = 8'h10;
  localparam bit [7:0] REG_ACK_TIMEOUT = 8'h11;
  localparam bit [7:0] REG_CRC_ERRORS = 8'h20;
  localparam bit [7:0] REG_RESENDS_SENT = 8'h21;
  localparam bit [7:0] REG_REPLAYS = 8'h22;
  localparam bit [7:0] REG_TIMEOUTS = 8'h23;
  localparam bit [31:0] STATUS_MAINTENANCE = 32'h4;
  localparam bit [31:0] STATUS_SERVICE = 32'h8;

  // timing
  localparam real MGMT_PERIOD = 10.0;
  localparam int CORE_RESET_GRACE = 4;
  localparam real CORE_RESET_NS = 60.0;
  localparam int LINK_DELAY = 6;
  localparam int LINK_BACKLOG = 12;
  localparam int RESEND_INTERVAL = 256;
  localparam int ACK_TIMEOUT = 600;
  localparam int SNAPSHOT_CYCLES = 900;
  localparam int BRING_UP_LIMIT = 20000;
  localparam int WALK_CAP = 60000;
  localparam int MAINTENANCE_HOLD = 200;
  localparam int BIST_CYCLES = 2560 + 256;
  localparam int BIST_LIMIT_NS = 6000;
  localparam int WAY_LINES = 5;

  // clocks and resets
  real  core_period = 1.176;
  real  min_reset_ns;
  logic core_clk = 0;
  logic mgmt_clk = 0;
  logic core_rst_n [2] = '{0, 0};
  logic mgmt_rst_n [2] = '{0, 0};

  // design ports, index A and B
  logic         host_cmd_valid [2];
  logic         host_cmd_ready [2];
  logic [127:0] host_cmd_data [2];
  logic         host_rsp_valid [2];
  logic         host_rsp_ready [2];
  logic [31:0]  host_rsp_data [2];
  logic         peer_tx_valid [2];
  logic         peer_tx_ready [2];
  logic [143:0] peer_tx_data [2];
  logic         peer_rx_valid [2];
  logic         peer_rx_ready [2];
  logic [143:0] peer_rx_data [2];
  logic         reg_req [2];
  logic         reg_write [2];
  logic [7:0]   reg_addr [2];
  logic [31:0]  reg_wdata [2];
  logic         reg_ack [2];
  logic [31:0]  reg_rdata [2];
  logic [35:0]  scan_out [2];

  for (genvar s = 0; s < 2; s++) begin : g_side
    almond_wcd #(
      .ARM_STAGES(ARM_STAGES)
    ) dut (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n[s]),
      .mgmt_clk      (mgmt_clk),
      .mgmt_rst_n    (mgmt_rst_n[s]),
      .host_cmd_valid(host_cmd_valid[s]),
      .host_cmd_ready(host_cmd_ready[s]),
      .host_cmd_data (host_cmd_data[s]),
      .host_rsp_valid(host_rsp_valid[s]),
      .host_rsp_ready(host_rsp_ready[s]),
      .host_rsp_data (host_rsp_data[s]),
      .peer_tx_valid (peer_tx_valid[s]),
      .peer_tx_ready (peer_tx_ready[s]),
      .peer_tx_data  (peer_tx_data[s]),
      .peer_rx_valid (peer_rx_valid[s]),
      .peer_rx_ready (peer_rx_ready[s]),
      .peer_rx_data  (peer_rx_data[s]),
      .reg_req       (reg_req[s]),
      .reg_write     (reg_write[s]),
      .reg_addr      (reg_addr[s]),
      .reg_wdata     (reg_wdata[s]),
      .reg_ack       (reg_ack[s]),
      .reg_rdata     (reg_rdata[s]),
      .scan_en       (1'b0),
      .scan_in       (36'h0),
      .scan_out      (scan_out[s])
    );
  end

  // run state
  pair_side sides [2];
  string    test_name;
  bit       trace;
  longint   cycle;
  int       error_count;
  int       hidden_peer_resets;
  bit       finished;

  // reporting
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 25) $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count == 25) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Stop a run whose later steps depend on one that failed.
  function automatic void abort_run(string text);
    fail(text);
    $display("run %s stopped at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string side_name(int s);
    return s == A ? "A" : "B";
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    min_reset_ns = 35.0 * core_period > 4.0 * MGMT_PERIOD ? 35.0 * core_period : 4.0 * MGMT_PERIOD;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.37;
    forever #(MGMT_PERIOD / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // drive one side at the falling edge; the link delivers a flit once its delay has passed
  function automatic void drive_side(int s);
    pair_side side = sides[s];
    pair_side other = sides[1 - s];
    if (!side.have && core_rst_n[s]) begin
      if (side.queue.size() != 0) begin
        side.command = side.queue.pop_front();
        side.have = 1;
      end else if (side.gen_on && $urandom_range(99, 0) < side.gen_percent) begin
        side.command = side.gen_command();
        side.have = 1;
      end
    end
    host_cmd_valid[s] = side.have;
    host_cmd_data[s] = side.have ? side.command : '0;
    host_rsp_ready[s] = 1;
    peer_rx_valid[s] = other.link.size() != 0 && other.link[0].due <= cycle;
    peer_rx_data[s] = peer_rx_valid[s] ? other.link[0].flit : '0;
    peer_tx_ready[s] = side.link.size() < LINK_BACKLOG;
  endfunction

  // Name a flit leaving a side and keep track of new sequence numbers and walk progress.
  function automatic int classify(pair_side side, flit_t flit);
    case (flit.kind)
      KIND_IDLE: return FLIT_IDLE;
      KIND_RESEND: return FLIT_RESEND;
      KIND_START: begin
        side.seq_known = 1;
        side.next_new = flit.seq;
        side.walk_state = WALK_RESTORE;
        return FLIT_START;
      end
      default: begin
        if (side.seq_known && seq_distance(flit.seq, side.next_new) < 0) return FLIT_REPLAY;
        side.seq_known = 1;
        side.next_new = flit.seq + 1;
        side.last_new_record = cycle;
        if (flit.op == OP_NONE && flit.entry == RESTORE_END) begin
          side.walk_state = WALK_RESYNC;
          return FLIT_END;
        end
        if (flit.op == OP_NONE && flit.entry[3:0] != 0) return FLIT_RESTORE;
        if (flit.op == OP_INSERT && side.walk_state == WALK_RESYNC) return FLIT_RESYNC;
        return FLIT_HOST;
      end
    endcase
  endfunction

  function automatic void transmit(int s, flit_t flit);
    pair_side side = sides[s];
    int flit_class = classify(side, flit);
    side.sent[flit_class]++;
    if (!flit_crc_ok(flit)) fail($sformatf("%s sent a flit with a bad CRC: %s", side.name, flit_text(flit)));
    if (flit.kind == KIND_START && !flit.op[0]) side.starts_kept[flit.op[1]]++;
    if (flit.kind == KIND_START && !flit.op[0] && flit.op[1] != side.kept) begin
      string since = "after a core reset";
      if (side.kept) since = "after maintenance";
      fail($sformatf("%s sent a link start with seen 0 and kept %0d %s", side.name, flit.op[1], since));
    end
    if (trace) $display("cycle %0d: %s peer_tx %s (%s)", cycle, side.name, flit_text(flit), class_name(flit_class));
    if (side.take_fault(flit_class)) begin
      int position = $urandom_range(31, 0);
      flit.crc[position] = ~flit.crc[position];
      side.corrupted++;
      if (flit.kind == KIND_RECORD) begin
        side.corrupted_seq = flit.seq;
        side.corrupted_cycle = cycle;
      end
      if (flit_class != FLIT_RESEND || side.corrupted <= 4) begin
        $display("cycle %0d: link corrupts the CRC of %s's %s, sequence %0d", cycle, side.name, class_name(flit_class), flit.seq);
      end
    end
    side.link.push_back('{flit: flit, due: cycle + LINK_DELAY});
  endfunction

  function automatic void accept_command(int s);
    pair_side side = sides[s];
    bit [127:0] command = host_cmd_data[s];
    expected_t item;
    item.tag = command[125:110];
    item.entry = command[63:0];
    item.probe = side.probing;
    item.may_peer_reset = side.partner_lost;
    item.status = command_malformed(command) ? ST_MALFORMED : side.expected_dir.apply(command[127:126], command[63:0]);
    side.expected.push_back(item);
    side.have = 0;
    side.accepted++;
  endfunction

  // Peer reset is allowed only for a command outstanding when the partner's core was reset, or taken
  // before this side learned of it. The update was still applied locally, so the status is not compared.
  function automatic void take_response(int s);
    pair_side side = sides[s];
    bit [31:0] data = host_rsp_data[s];
    bit [3:0] status = data[15:12];
    expected_t item;
    side.responses++;
    if (side.expected.size() == 0) begin
      fail($sformatf("%s: response %08h with no command outstanding", side.name, data));
      return;
    end
    item = side.expected.pop_front();
    side.answered[item.entry] = status;
    if (data[31:16] != item.tag) fail($sformatf("%s: response tag %04h, expected %04h", side.name, data[31:16], item.tag));
    if (status == ST_PEER_RESET) begin
      side.peer_resets++;
      // A restart that wrongly drops the kept state answers every open command peer reset, so only
      // the first few are printed and the rest are counted at the end of the run.
      if (!item.may_peer_reset) begin
        side.wrong_peer_resets++;
        if (side.wrong_peer_resets <= 3) begin
          fail($sformatf("%s: command of %016h answered peer reset, but %s kept its state", side.name, item.entry,
                         sides[1 - s].name));
        end else begin
          hidden_peer_resets++;
        end
      end
    end else if (status != item.status) begin
      if (item.probe) side.probe_misses++;
      if (!item.probe || side.probe_misses <= 3) begin
        fail($sformatf("%s: %s of %016h answered %s, expected %s", side.name, item.probe ? "probe" : "command",
                       item.entry, status_name(status), status_name(item.status)));
      end
    end
  endfunction

  // The core reset has reached the logic: outstanding commands get no response and numbering restarts.
  function automatic void core_reset_taken(int s);
    pair_side side = sides[s];
    side.expected.delete();
    side.have = 0;
    side.tx_hold = 0;
    side.seq_known = 0;
    side.walk_state = WALK_NONE;
    side.kept = 0;
  endfunction

  // A core reset at the pin: the other side's open commands may now answer peer reset.
  function automatic void partner_state_lost(int s);
    pair_side other = sides[1 - s];
    foreach (other.expected[i]) other.expected[i].may_peer_reset = 1;
    other.partner_lost = 1;
    other.partner_start_taken = 0;
  endfunction

  // sample the outputs of one side before the rising edge
  function automatic void sample_side(int s);
    pair_side side = sides[s];
    pair_side other = sides[1 - s];
    if (!core_rst_n[s]) side.reset_cycles++;
    else side.reset_cycles = 0;
    if (side.reset_cycles > CORE_RESET_GRACE) begin
      if (host_cmd_ready[s]) fail($sformatf("%s: host_cmd_ready high during core reset", side.name));
      if (peer_rx_ready[s]) fail($sformatf("%s: peer_rx_ready high during core reset", side.name));
      if (peer_tx_valid[s]) fail($sformatf("%s: peer_tx_valid high during core reset", side.name));
    end
    if (side.reset_cycles >= CORE_RESET_GRACE) side.started = 1;
    if (!side.started) return;

    // flits hold while stalled
    if (side.tx_hold && core_rst_n[s] && (!peer_tx_valid[s] || peer_tx_data[s] != side.tx_held)) begin
      fail($sformatf("%s: peer_tx flit changed or dropped before it was taken", side.name));
    end
    side.tx_hold = peer_tx_valid[s] && !peer_tx_ready[s];
    side.tx_held = peer_tx_data[s];

    if (peer_tx_valid[s] && peer_tx_ready[s]) transmit(s, peer_tx_data[s]);
    if (peer_rx_valid[s] && peer_rx_ready[s]) begin
      link_slot_t taken = other.link.pop_front();
      if (taken.flit.kind == KIND_START && !taken.flit.op[0] && flit_crc_ok(taken.flit)) side.partner_start_taken = 1;
    end
    if (host_cmd_valid[s] && host_cmd_ready[s]) accept_command(s);
    if (host_rsp_valid[s] && host_rsp_ready[s]) take_response(s);

    if (host_cmd_ready[s] && !side.ready_before) begin
      side.ready_rise = cycle;
      if (side.partner_start_taken) side.partner_lost = 0;
    end
    if (host_cmd_ready[s] && core_rst_n[s]) side.kept = 1;
    if (!host_cmd_ready[s] && side.ready_before) side.ready_fall = cycle;
    side.ready_before = host_cmd_ready[s];
    if (host_cmd_ready[s]) side.walk_state = WALK_NONE;

    if (side.reset_cycles == CORE_RESET_GRACE) core_reset_taken(s);
  endfunction

  // core process: drive at the falling edge, sample a quarter period later
  initial begin
    while (sides[B] == null) #1;
    forever begin
      @(negedge core_clk);
      drive_side(A);
      drive_side(B);
      #(core_period / 4.0);
      cycle++;
      sample_side(A);
      sample_side(B);
    end
  end

  // register access on one side, held until acknowledged
  task automatic reg_access(int s, bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited = 0;
    @(negedge mgmt_clk);
    reg_req[s] = 1;
    reg_write[s] = write;
    reg_addr[s] = addr;
    reg_wdata[s] = wdata;
    forever begin
      #(MGMT_PERIOD / 4.0);
      if (reg_ack[s]) break;
      waited++;
      if (waited > 400) abort_run($sformatf("%s: no reg_ack for address %02h", side_name(s), addr));
      @(negedge mgmt_clk);
    end
    rdata = reg_rdata[s];
    @(negedge mgmt_clk);
    reg_req[s] = 0;
    reg_write[s] = 0;
    @(negedge mgmt_clk);
  endtask

  task automatic reg_write_word(int s, bit [7:0] addr, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(s, 1, addr, data, ignored);
  endtask

  task automatic reg_read_word(int s, bit [7:0] addr, output bit [31:0] data);
    reg_access(s, 0, addr, 0, data);
  endtask

  // Poll a register until the masked value appears; status reaches mgmt_clk up to 1 us late.
  task automatic reg_wait(int s, bit [7:0] addr, bit [31:0] mask, bit [31:0] expected, int limit_ns, string what);
    bit [31:0] data;
    realtime start = $realtime;
    forever begin
      reg_read_word(s, addr, data);
      if ((data & mask) == (expected & mask)) break;
      if ($realtime - start > limit_ns) begin
        abort_run($sformatf("%s: %s register %02h still reads %08h after %0d ns, waiting for %08h under mask %08h",
                            what, side_name(s), addr, data, limit_ns, expected, mask));
      end
    end
  endtask

  task automatic read_counter(int s, bit [7:0] addr, output int value);
    bit [31:0] data;
    reg_read_word(s, addr, data);
    value = data[15:0];
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit in_service(int s);
    return core_rst_n[s] && host_cmd_ready[s];
  endfunction

  function automatic string side_state(int s);
    pair_side side = sides[s];
    return $sformatf("%s: host_cmd_ready %0d, peer_rx_ready %0d, %0d restore records, %0d end markers, %0d resync records, %0d replayed, %0d resend requests, last new record at cycle %0d",
                     side.name, host_cmd_ready[s], peer_rx_ready[s], side.sent[FLIT_RESTORE], side.sent[FLIT_END],
                     side.sent[FLIT_RESYNC], side.sent[FLIT_REPLAY], side.sent[FLIT_RESEND], side.last_new_record);
  endfunction

  // Wait until both sides take host commands; a side that never does is the fault under test.
  task automatic wait_service(string what, int limit);
    int waited = 0;
    while (!(in_service(A) && in_service(B))) begin
      @(negedge core_clk);
      waited++;
      if (waited % 5000 == 0) $display("cycle %0d: %s: waiting for service, %s; %s", cycle, what, side_state(A), side_state(B));
      if (waited > limit) begin
        abort_run($sformatf("%s: %s not in service after %0d cycles (%s; %s)", what,
                            !in_service(A) && !in_service(B) ? "A and B" : (!in_service(A) ? "A" : "B"),
                            limit, side_state(A), side_state(B)));
      end
    end
    $display("cycle %0d: %s: both sides in service after %0d cycles", cycle, what, waited);
  endtask

  // Stop new commands and wait until every command is answered, the link is empty and every slice has drained.
  task automatic drain(string what, int limit);
    int waited = 0;
    int quiet = 0;
    sides[A].gen_on = 0;
    sides[B].gen_on = 0;
    while (quiet < 64) begin
      @(negedge core_clk);
      waited++;
      if (sides[A].idle() && sides[B].idle() && sides[A].link.size() == 0 && sides[B].link.size() == 0 &&
          in_service(A) && in_service(B) && !peer_tx_valid[A] && !peer_tx_valid[B] && slices_drained(A) && slices_drained(B)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > limit) begin
        abort_run($sformatf("%s: not drained after %0d cycles (A %0d commands open, B %0d open; %s; %s)", what, limit,
                            sides[A].expected.size() + sides[A].queue.size(), sides[B].expected.size() + sides[B].queue.size(),
                            side_state(A), side_state(B)));
      end
    end
  endtask

  // directory banks through the hierarchy
  event       bank_snapshot;
  bit [127:0] bank_copy [2][SLICES][4][BUCKETS / 2];
  logic       slice_drained [2][SLICES];

  `PAIR_COPY_SLICE(0, 0)
  `PAIR_COPY_SLICE(0, 1)
  `PAIR_COPY_SLICE(0, 2)
  `PAIR_COPY_SLICE(0, 3)
  `PAIR_COPY_SLICE(0, 4)
  `PAIR_COPY_SLICE(0, 5)
  `PAIR_COPY_SLICE(0, 6)
  `PAIR_COPY_SLICE(0, 7)
  `PAIR_COPY_SLICE(1, 0)
  `PAIR_COPY_SLICE(1, 1)
  `PAIR_COPY_SLICE(1, 2)
  `PAIR_COPY_SLICE(1, 3)
  `PAIR_COPY_SLICE(1, 4)
  `PAIR_COPY_SLICE(1, 5)
  `PAIR_COPY_SLICE(1, 6)
  `PAIR_COPY_SLICE(1, 7)

  function automatic bit slices_drained(int side);
    for (int slice = 0; slice < SLICES; slice++) if (!slice_drained[side][slice]) return 0;
    return 1;
  endfunction

  // Bucket b of a slice is row b/2 of bank b%2, both ways in one word. A drained slice has written
  // back every dirty window entry, so the banks hold the whole directory.
  function automatic void read_directories(int side, wcd_directory local_dir, wcd_directory mirror_dir);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int row = 0; row < BUCKETS / 2; row++) begin
        for (int bank = 0; bank < 2; bank++) begin
          int index = slice * BUCKETS + 2 * row + bank;
          for (int way = 0; way < WAYS; way++) begin
            local_dir.ways[index][way] = bank_copy[side][slice][bank][row][64 * way +: 64];
            mirror_dir.ways[index][way] = bank_copy[side][slice][2 + bank][row][64 * way +: 64];
          end
        end
      end
    end
  endfunction

  // Each local directory must hold what its host was answered, and each mirror the partner's local directory.
  task automatic compare_directories(string what);
    wcd_directory local_dir [2];
    wcd_directory mirror_dir [2];
    string first;
    int count;
    -> bank_snapshot;
    #0.01;
    for (int s = 0; s < 2; s++) begin
      local_dir[s] = new();
      mirror_dir[s] = new();
      if (!slices_drained(s)) fail($sformatf("%s: %s has a slice that is not drained when the banks are read", what, side_name(s)));
      read_directories(s, local_dir[s], mirror_dir[s]);
    end
    for (int s = 0; s < 2; s++) begin
      count = local_dir[s].differences(sides[s].expected_dir, first);
      if (count != 0) begin
        fail($sformatf("%s: %s's local directory holds %0d of %0d entries answered to its host, %0d buckets differ, first %s",
                       what, side_name(s), local_dir[s].count(), sides[s].expected_dir.count(), count, first));
      end
      count = mirror_dir[s].differences(local_dir[1 - s], first);
      if (count != 0) begin
        fail($sformatf("%s: %s's mirror (%0d entries) differs from %s's local directory (%0d entries) in %0d buckets, first %s",
                       what, side_name(s), mirror_dir[s].count(), side_name(1 - s), local_dir[1 - s].count(), count, first));
      end
    end
    $display("cycle %0d: %s: A local %0d, A mirror %0d, B local %0d, B mirror %0d entries", cycle, what, local_dir[A].count(),
             mirror_dir[A].count(), local_dir[B].count(), mirror_dir[B].count());
  endtask

  // Modify every expected entry of one side with itself, so each must answer updated.
  task automatic probe_local(int s, string what);
    bit [63:0] entries[$];
    sides[s].expected_dir.list(entries);
    sides[s].probe_misses = 0;
    sides[s].probing = 1;
    foreach (entries[i]) sides[s].queue_command(OP_MODIFY, entries[i]);
    $display("cycle %0d: %s: probing %0d entries of %s's local directory", cycle, what, entries.size(), side_name(s));
    drain(what, 20000);
    sides[s].probing = 0;
    if (sides[s].probe_misses != 0) begin
      fail($sformatf("%s: %0d of %0d entries expected in %s's local directory did not answer updated", what,
                     sides[s].probe_misses, entries.size(), side_name(s)));
    end
  endtask

  // resets at the pins, at a random phase of the core clock
  task automatic core_reset_pulse(int s, real length_ns = CORE_RESET_NS);
    #($urandom_range(1000, 0) / 1000.0);
    core_rst_n[s] = 0;
    partner_state_lost(s);
    #(length_ns);
    core_rst_n[s] = 1;
    $display("cycle %0d: %s core reset released", cycle, side_name(s));
  endtask

  // Bring both sides up together from core and management reset.
  task automatic bring_up(string what);
    core_rst_n = '{0, 0};
    mgmt_rst_n = '{0, 0};
    #(CORE_RESET_NS * 2);
    #($urandom_range(1000, 0) / 1000.0);
    core_rst_n = '{1, 1};
    mgmt_rst_n = '{1, 1};
    wait_service(what, BRING_UP_LIMIT);
    for (int s = 0; s < 2; s++) begin
      reg_write_word(s, REG_RESEND_INTERVAL, RESEND_INTERVAL);
      reg_write_word(s, REG_ACK_TIMEOUT, ACK_TIMEOUT);
    end
    wait_cycles(SNAPSHOT_CYCLES);
  endtask

  // Insert count keys into distinct buckets of the slices in the mask.
  task automatic fill(int s, int count, bit [7:0] slice_mask);
    bit taken [int];
    int slices [$];
    for (int slice = 0; slice < SLICES; slice++) if (slice_mask[slice]) slices.push_back(slice);
    for (int i = 0; i < count; i++) begin
      int slice = slices[i % slices.size()];
      int bucket;
      do bucket = $urandom_range(BUCKETS - 1, 0); while (taken.exists(slice * BUCKETS + bucket));
      taken[slice * BUCKETS + bucket] = 1;
      sides[s].queue_command(OP_INSERT, make_entry(key_for({$urandom, $urandom}, slice, bucket), 14'(i), 4'($urandom_range(15, 1))));
    end
  endtask

  function automatic void stream_keys(int s, int count, int slice);
    sides[s].gen_keys.delete();
    for (int i = 0; i < count; i++) sides[s].gen_keys.push_back(key_for({$urandom, $urandom}, slice, $urandom_range(BUCKETS - 1, 0)));
  endfunction

  // Enter maintenance on one side and leave it again without BIST.
  task automatic maintenance_cycle(int s, string what);
    reg_write_word(s, REG_CONTROL, 32'h1);
    reg_wait(s, REG_STATUS, STATUS_MAINTENANCE, STATUS_MAINTENANCE, 20000, {what, ": maintenance entered"});
    $display("cycle %0d: %s: %s in maintenance", cycle, what, side_name(s));
    wait_cycles(MAINTENANCE_HOLD);
    reg_write_word(s, REG_CONTROL, 32'h0);
    $display("cycle %0d: %s: %s leaves maintenance without BIST", cycle, what, side_name(s));
  endtask

  // STATUS of both sides must show the directory in service once the snapshot has caught up.
  task automatic check_status_service(string what);
    bit [31:0] data;
    wait_cycles(SNAPSHOT_CYCLES);
    for (int s = 0; s < 2; s++) begin
      reg_read_word(s, REG_STATUS, data);
      if ((data & STATUS_SERVICE) == 0) fail($sformatf("%s: %s STATUS reads %08h without the service bit", what, side_name(s), data));
    end
  endtask

  // Time a walk that B's maintenance starts: A's from the fall of its host_cmd_ready to the rise, and
  // the whole from B's leaving maintenance until both sides are in service.
  task automatic reference_walk(string what, output int walk_a, output int walk_both);
    longint left;
    longint fall;
    longint rise;
    maintenance_cycle(B, what);
    left = cycle;
    for (int waited = 0; in_service(A); waited++) begin
      @(negedge core_clk);
      if (waited > 4000) abort_run($sformatf("%s: A never left service after B left maintenance", what));
    end
    fall = cycle;
    for (int waited = 0; !in_service(A); waited++) begin
      @(negedge core_clk);
      if (waited > WALK_CAP) abort_run($sformatf("%s: A not in service after %0d cycles (%s)", what, WALK_CAP, side_state(A)));
    end
    rise = cycle;
    wait_service(what, WALK_CAP);
    walk_a = int'(rise - fall);
    walk_both = int'(cycle - left);
    $display("cycle %0d: %s: without a lost flit A was out of service from cycle %0d to %0d (%0d cycles), both sides were in service %0d cycles after B left maintenance",
             cycle, what, fall, rise, walk_a, walk_both);
  endtask

  // runs

  // The first 150-way fill on both sides, then B's maintenance without BIST with one of A's walk flits lost.
  task automatic run_replay(int lost_class, bit resends_lost);
    string what = {"lost ", class_name(lost_class), resends_lost ? " with every resend request lost" : ""};
    int reference;
    int walk_a;
    int limit;
    int corrupted;
    int replayed;
    int timeouts;
    bring_up(test_name);
    fill(A, 150, 8'hFF);
    fill(B, 150, 8'hFF);
    drain("fill", 20000);
    compare_directories("after the fill");

    reference_walk("reference walk", walk_a, reference);
    drain("reference walk", 20000);
    compare_directories("after the reference walk");

    // A's walk must finish even after a lost flit and a replay, which costs at most one timeout.
    limit = 2 * reference + 2 * ACK_TIMEOUT + 2000;
    case (lost_class)
      FLIT_RESTORE: sides[A].add_fault(FLIT_RESTORE, 39, 1);
      FLIT_RESYNC: sides[A].add_fault(FLIT_RESYNC, 39, 1);
      default: sides[A].add_fault(FLIT_END, 0, 1);
    endcase
    if (resends_lost) sides[B].add_fault(FLIT_RESEND, 0, -1);
    corrupted = sides[A].corrupted;
    replayed = sides[A].sent[FLIT_REPLAY];
    $display("cycle %0d: %s: service expected within %0d cycles", cycle, what, limit);
    maintenance_cycle(B, what);
    for (int waited = 0; sides[A].corrupted == corrupted; waited++) begin
      @(negedge core_clk);
      if (waited > limit) abort_run($sformatf("%s: A never sent the %s to be lost (%s)", what, class_name(lost_class), side_state(A)));
    end
    wait_service($sformatf("%s, sequence %0d", what, sides[A].corrupted_seq), limit);
    sides[B].faults.delete();
    if (sides[A].sent[FLIT_REPLAY] == replayed) fail($sformatf("%s: A is in service but never replayed", what));
    $display("cycle %0d: %s: A replayed %0d records, B sent %0d resend requests (%0d corrupted)", cycle, what,
             sides[A].sent[FLIT_REPLAY] - replayed, sides[B].sent[FLIT_RESEND], sides[B].corrupted);
    check_status_service(what);
    if (resends_lost) begin
      read_counter(A, REG_TIMEOUTS, timeouts);
      if (timeouts == 0) fail($sformatf("%s: A's TIMEOUTS reads 0", what));
    end
    drain(what, 20000);
    compare_directories(what);
    probe_local(A, what);
    probe_local(B, what);
    compare_directories({what, ", after the probes"});
  endtask

  // Restart side s (maintenance without BIST, or a core reset), and reset its core again once it has
  // sent 8 resync records. By then the other side's restore has sent s's ways, and its mirror must
  // still hold them to restore s again.
  task automatic reset_in_resync(int s, int ways, int other_ways, bit maintenance_first);
    int other = 1 - s;
    int resync;
    string name = side_name(s);
    bring_up(test_name);
    fill(s, ways, 8'hFF);
    fill(other, other_ways, 8'hFF);
    drain("fill", 20000);
    compare_directories("after the fill");

    resync = sides[s].sent[FLIT_RESYNC];
    if (maintenance_first) begin
      maintenance_cycle(s, {name, " maintenance without BIST"});
    end else begin
      core_reset_pulse(s);
    end
    for (int waited = 0; sides[s].sent[FLIT_RESYNC] < resync + 8; waited++) begin
      @(negedge core_clk);
      if (waited > WALK_CAP) abort_run($sformatf("%s never sent 8 resync records after its first restart (%s; %s)",
                                                 name, side_state(A), side_state(B)));
    end
    $display("cycle %0d: %s's second restart, a core reset, after %0d of its resync records; %s has sent %0d restore records",
             cycle, name, sides[s].sent[FLIT_RESYNC] - resync, side_name(other), sides[other].sent[FLIT_RESTORE]);
    core_reset_pulse(s);
    wait_service({name, " after its second restart"}, WALK_CAP);
    drain({name, " after its second restart"}, 20000);
    compare_directories({name, " after its second restart"});
    probe_local(s, {name, " after its second restart"});
  endtask

  // Side s leaves maintenance without BIST, and the other side's core is reset at its minimum length
  // once s has sent the given number of restore records, or once the other side has sent that many
  // resync records. Until the other side's resync has rewritten s's mirror, that mirror is the only
  // copy of the other side's directory, so the other side must come back with every acknowledged way.
  task automatic reset_in_window(int s, bit in_resync, int records, int other_ways, int own_ways);
    int other = 1 - s;
    int counted = in_resync ? FLIT_RESYNC : FLIT_RESTORE;
    int counter = in_resync ? other : s;
    int start;
    int restore_start;
    int resync_start;
    string what = $sformatf("%s's core reset after %0d %ss of %s", side_name(other), records, class_name(counted),
                            side_name(counter));
    bring_up(test_name);
    fill(other, other_ways, 8'hFF);
    fill(s, own_ways, 8'hFF);
    drain("fill", 20000);
    compare_directories("after the fill");

    start = sides[counter].sent[counted];
    restore_start = sides[s].sent[FLIT_RESTORE];
    resync_start = sides[other].sent[FLIT_RESYNC];
    maintenance_cycle(s, {side_name(s), " maintenance without BIST"});
    for (int waited = 0; sides[counter].sent[counted] < start + records; waited++) begin
      @(negedge core_clk);
      if (waited > WALK_CAP) abort_run($sformatf("%s never sent %0d %ss after %s left maintenance (%s; %s)", side_name(counter),
                                                 records, class_name(counted), side_name(s), side_state(A), side_state(B)));
    end
    $display("cycle %0d: %s: %s has sent %0d restore records, %s %0d resync records", cycle, what, side_name(s),
             sides[s].sent[FLIT_RESTORE] - restore_start, side_name(other), sides[other].sent[FLIT_RESYNC] - resync_start);
    core_reset_pulse(other, min_reset_ns);
    wait_service(what, WALK_CAP);
    drain(what, 20000);
    compare_directories(what);
    probe_local(other, what);
  endtask

  // A's resync walks its local directory while B's host streams updates into slice 7 of A's mirror.
  task automatic run_resync_stream();
    int reference;
    int walk_both;
    int limit;
    longint start;
    longint streamed;
    longint late;
    int stream_percent = 100;
    int stream_count = 512;
    void'($value$plusargs("stream_percent=%d", stream_percent));
    void'($value$plusargs("stream_keys=%d", stream_count));
    bring_up(test_name);
    fill(A, 1500, 8'hFF);
    fill(B, 16, 8'hFF);
    drain("fill", 20000);
    compare_directories("after the fill");

    reference_walk("reference walk", reference, walk_both);
    drain("reference walk", 20000);

    // A's host offers slice 7 commands all through; they wait while A walks.
    stream_keys(A, 64, 7);
    stream_keys(B, stream_count, 7);
    sides[A].gen_percent = 100;
    sides[A].gen_on = 1;
    maintenance_cycle(B, "B maintenance without BIST");
    for (int waited = 0; in_service(A); waited++) begin
      @(negedge core_clk);
      if (waited > 4000) abort_run("A never left service after B left maintenance");
    end
    for (int waited = 0; !in_service(B); waited++) begin
      @(negedge core_clk);
      if (waited > WALK_CAP) abort_run($sformatf("B never returned to service (%s; %s)", side_state(A), side_state(B)));
    end
    if (in_service(A)) abort_run("A finished its walk before B returned to service, so B's stream cannot overlap it");

    // The rest of A's walk is shorter than a whole walk, and one slice's mirror stream may slow it at most twofold.
    limit = 2 * reference + 2000;
    sides[B].gen_percent = stream_percent;
    sides[B].gen_on = 1;
    start = cycle;
    streamed = sides[B].accepted;
    $display("cycle %0d: B in service, streaming updates on %0d slice 7 keys at %0d%%; A must be in service within %0d cycles (%s)",
             cycle, stream_count, stream_percent, limit, side_state(A));
    for (int waited = 0; !in_service(A); waited++) begin
      @(negedge core_clk);
      if (waited % 5000 == 4999) $display("cycle %0d: B streamed %0d updates, %s", cycle, sides[B].accepted - streamed, side_state(A));
      if (waited > limit) begin
        abort_run($sformatf("A not in service %0d cycles into B's stream of %0d slice 7 updates (%s)", waited,
                            sides[B].accepted - streamed, side_state(A)));
      end
    end
    $display("cycle %0d: A in service %0d cycles into B's stream, B took %0d updates (%0.2f per cycle)", cycle, cycle - start,
             sides[B].accepted - streamed, real'(sides[B].accepted - streamed) / real'(cycle - start + 1));
    $display("FIGURE walk_cycles_under_stream %0d", cycle - start);

    // both streams on together for a while, then everything must match
    late = sides[B].accepted;
    wait_cycles(2000);
    if (sides[B].accepted - late < 500) fail($sformatf("B took only %0d updates in 2000 cycles beside A's stream", sides[B].accepted - late));
    check_status_service("resync under stream");
    drain("resync under stream", 20000);
    compare_directories("resync under stream");
  endtask

  // Bring both sides up from reset with fresh bench state, so a case does not inherit another's.
  task automatic fresh_bring_up(string what);
    core_rst_n = '{0, 0};
    mgmt_rst_n = '{0, 0};
    wait_cycles(2 * CORE_RESET_GRACE);
    sides[A] = new("A");
    sides[B] = new("B");
    bring_up(what);
  endtask

  // Host keys spread over every slice and bucket.
  function automatic void spread_keys(int s, int count);
    sides[s].gen_keys.delete();
    for (int i = 0; i < count; i++) begin
      sides[s].gen_keys.push_back(key_for({$urandom, $urandom}, $urandom_range(SLICES - 1, 0), $urandom_range(BUCKETS - 1, 0)));
    end
  endfunction

  // Read one side's local directory from its banks, once every slice is drained.
  task automatic read_local(int s, wcd_directory local_dir, string what);
    wcd_directory mirror_dir = new();
    -> bank_snapshot;
    #0.01;
    if (!slices_drained(s)) fail($sformatf("%s: %s has a slice that is not drained when the banks are read", what, side_name(s)));
    read_directories(s, local_dir, mirror_dir);
  endtask

  // Name every way that one directory holds and the other does not, the first few of them in full.
  function automatic int way_differences(string what, wcd_directory expected_dir, wcd_directory actual_dir);
    int missing = 0;
    int extra = 0;
    string lines[$];
    for (int index = 0; index < SLICES * BUCKETS; index++) begin
      for (int way = 0; way < WAYS; way++) begin
        bit [63:0] entry = expected_dir.ways[index][way];
        if (entry[3:0] != 0 && !actual_dir.holds(entry)) begin
          missing++;
          if (lines.size() < WAY_LINES) lines.push_back($sformatf("slice %0d bucket %0d way %0d: %016h missing", index / BUCKETS,
                                                                 index % BUCKETS, way, entry));
        end
        entry = actual_dir.ways[index][way];
        if (entry[3:0] != 0 && !expected_dir.holds(entry)) begin
          extra++;
          if (lines.size() < WAY_LINES) lines.push_back($sformatf("slice %0d bucket %0d way %0d: %016h not expected", index / BUCKETS,
                                                                 index % BUCKETS, way, entry));
        end
      end
    end
    if (missing + extra != 0) begin
      fail($sformatf("%s: %0d ways missing, %0d ways not expected", what, missing, extra));
      foreach (lines[i]) $display("  %s", lines[i]);
    end
    return missing + extra;
  endfunction

  // B's peer_rx_ready in maintenance: the longest stretch low, and A's host commands taken until it ended
  bit     rx_watch;
  int     rx_low_longest;
  longint rx_low_taken;

  task automatic watch_rx_ready();
    int stretch = 0;
    rx_low_longest = 0;
    rx_low_taken = sides[A].accepted;
    while (rx_watch) begin
      @(negedge core_clk);
      if (!peer_rx_ready[B]) begin
        stretch++;
      end else if (stretch != 0) begin
        if (stretch > rx_low_longest) begin
          rx_low_longest = stretch;
          rx_low_taken = sides[A].accepted;
        end
        stretch = 0;
      end
    end
  endtask

  // Poll B's BIST_DONE until it shows exactly the mask, with no slice failed.
  task automatic wait_bist_done(bit [7:0] mask, string what);
    bit [31:0] data;
    realtime start = $realtime;
    forever begin
      reg_read_word(B, REG_BIST_DONE, data);
      if (data[7:0] == mask) break;
      if ($realtime - start > BIST_LIMIT_NS) abort_run($sformatf("%s: BIST_DONE still reads %08h after %0d ns, waiting for %02h", what, data, BIST_LIMIT_NS, mask));
    end
    if (data[15:8] != 0) fail($sformatf("%s: BIST_DONE reads %08h, a slice failed", what, data));
    $display("cycle %0d: %s: BIST_DONE reads %04h", cycle, what, data[15:0]);
  endtask

  // B runs a BIST of the mask in maintenance while A's host invalidates ways outside slice spared_slice,
  // then A's core is reset. A must come back with exactly the directory that it held before, which it
  // can only take from B's mirror.
  task automatic bist_mirror_case(string name, bit [7:0] mask, int spared_slice);
    int errors_before = error_count;
    int host_before;
    int restore_before;
    int kept_starts [2];
    int back = 0;
    longint bist_started;
    longint taken_before;
    bit [63:0] entries[$];
    bit [63:0] invalidated[$];
    bit [31:0] data;
    wcd_directory held = new();
    wcd_directory restored = new();

    $display("cycle %0d: case %s: B's BIST_START mask %02h, A invalidates outside slice %0d", cycle, name, mask, spared_slice);
    fresh_bring_up(name);

    // both directories in service
    fill(B, 120, 8'hFF);
    spread_keys(A, 480);
    sides[A].gen_insert_percent = 60;
    sides[A].gen_modify_percent = 40;
    sides[A].gen_percent = 100;
    sides[A].gen_on = 1;
    wait_cycles(2500);
    drain({name, ": A's inserts and modifies"}, 20000);
    compare_directories({name, ": after A's inserts and modifies"});
    if (sides[A].expected_dir.count() < 200) abort_run($sformatf("%s: A holds only %0d ways", name, sides[A].expected_dir.count()));

    // B in maintenance, BIST started
    reg_write_word(B, REG_CONTROL, 32'h1);
    reg_wait(B, REG_STATUS, STATUS_MAINTENANCE, STATUS_MAINTENANCE, 20000, {name, ": B enters maintenance"});
    rx_watch = 1;
    fork
      watch_rx_ready();
    join_none
    reg_write_word(B, REG_BIST_START, 32'(mask));
    bist_started = cycle;
    $display("cycle %0d: %s: B in maintenance, BIST_START written with %02h", cycle, name, mask);

    // A's host invalidates 60 ways while B is away
    sides[A].expected_dir.list(entries);
    entries.shuffle();
    foreach (entries[i]) begin
      if (slice_of(entries[i]) != spared_slice && invalidated.size() < 60) invalidated.push_back(entries[i]);
    end
    host_before = sides[A].sent[FLIT_HOST];
    taken_before = sides[A].accepted;
    foreach (invalidated[i]) sides[A].queue_command(OP_INVALIDATE, make_entry(key_of(invalidated[i]), 14'h0, 4'h0));
    for (int waited = 0; sides[A].queue.size() != 0 || sides[A].have; waited++) begin
      @(negedge core_clk);
      if (waited > 8000) abort_run($sformatf("%s: A's host never got its invalidates taken (%s)", name, side_state(A)));
    end
    $display("cycle %0d: %s: A took %0d invalidates, %0d cycles after the BIST start, %0d of their records sent", cycle, name,
             invalidated.size(), cycle - bist_started, sides[A].sent[FLIT_HOST] - host_before);
    wait_bist_done(mask, name);
    reg_read_word(B, REG_ERROR, data);
    if (data[0]) fail($sformatf("%s: ERROR reads %08h, the BIST start was refused", name, data));

    // B takes and drops every record while still in maintenance
    for (int waited = 0; sides[A].sent[FLIT_HOST] - host_before < invalidated.size() || sides[A].link.size() != 0; waited++) begin
      @(negedge core_clk);
      if (waited > 8000) abort_run($sformatf("%s: A's invalidates never reached B (%s)", name, side_state(A)));
    end
    reg_read_word(B, REG_STATUS, data);
    if ((data & STATUS_MAINTENANCE) == 0) fail($sformatf("%s: B left maintenance before A's records reached it (STATUS %08h)", name, data));
    $display("cycle %0d: %s: B took A's %0d records in maintenance", cycle, name, sides[A].sent[FLIT_HOST] - host_before);

    // A bank clear holds peer_rx_ready low for 256 cycles, and a BIST with its clear for about 2,820.
    rx_watch = 0;
    wait_cycles(2);
    $display("cycle %0d: %s: B's peer_rx_ready was low for at most %0d cycles in a row", cycle, name, rx_low_longest);
    if (rx_low_longest != 0) $display("cycle %0d: %s: A took %0d invalidates until it rose", cycle, name, rx_low_taken - taken_before);
    if (mask != 0 && rx_low_longest < BIST_CYCLES - 256) fail($sformatf("%s: B's peer_rx_ready was never low for a BIST", name));
    if (mask == 0 && rx_low_longest >= 256) fail($sformatf("%s: B's peer_rx_ready was low for %0d cycles, as for a bank clear", name, rx_low_longest));

    // B leaves maintenance, and both sides walk
    kept_starts = sides[B].starts_kept;
    reg_write_word(B, REG_CONTROL, 32'h0);
    wait_service({name, ": B leaves maintenance"}, WALK_CAP);
    $display("cycle %0d: %s: B's link starts with seen 0: %0d with kept 1, %0d with kept 0", cycle, name,
             sides[B].starts_kept[1] - kept_starts[1], sides[B].starts_kept[0] - kept_starts[0]);
    if (sides[B].starts_kept[1] == kept_starts[1] || sides[B].starts_kept[0] != kept_starts[0]) begin
      fail($sformatf("%s: B's link starts after maintenance did not all carry kept 1", name));
    end
    drain({name, ": after B's maintenance"}, 20000);
    if (sides[A].peer_resets != 0) fail($sformatf("%s: A got %0d peer reset responses", name, sides[A].peer_resets));
    compare_directories({name, ": after B's maintenance"});

    // A's core reset: B's restore refills A
    read_local(A, held, name);
    restore_before = sides[B].sent[FLIT_RESTORE];
    $display("cycle %0d: %s: A holds %0d ways, core reset of A", cycle, name, held.count());
    core_reset_pulse(A);
    wait_service({name, ": A's core reset"}, WALK_CAP);
    drain({name, ": A's core reset"}, 20000);
    read_local(A, restored, name);
    $display("cycle %0d: %s: B sent %0d restore records, A holds %0d ways", cycle, name,
             sides[B].sent[FLIT_RESTORE] - restore_before, restored.count());
    void'(way_differences({name, ": A's directory after its core reset against before it"}, held, restored));
    foreach (invalidated[i]) if (restored.find(invalidated[i]) >= 0) back++;
    if (back != 0) fail($sformatf("%s: %0d of the %0d ways that A invalidated while B was in maintenance came back", name, back, invalidated.size()));
    if (sides[B].sent[FLIT_RESTORE] - restore_before != held.count()) begin
      fail($sformatf("%s: B sent %0d restore records for A's %0d ways", name, sides[B].sent[FLIT_RESTORE] - restore_before, held.count()));
    end
    compare_directories({name, ": after A's core reset"});
    $display("cycle %0d: case %s: %0d errors", cycle, name, error_count - errors_before);
  endtask

  // A full bucket of slice slice_under_test on A, and a third key K3 that A's host inserts into it while
  // B runs a BIST of that slice. A answers full and replays the insert after B's maintenance. B's
  // emptied mirror must drop it, or A's resync finds B's bucket full and a core reset of A brings K3
  // back in place of one of the two keys that A holds.
  task automatic bist_full_bucket_case(string name, int slice_under_test, int bucket_count);
    int errors_before = error_count;
    int host_before;
    int replayed;
    int kept_starts [2];
    int extras_held = 0;
    int pairs_missing = 0;
    int not_full = 0;
    int answered_otherwise = 0;
    int extras_back = 0;
    int pairs_lost = 0;
    int chosen [$];
    bit chosen_bucket [int];
    bit [63:0] first_keys [$];
    bit [63:0] second_keys [$];
    bit [63:0] extra_keys [$];
    bit [127:0] away [$];
    bit [31:0] data;
    bit [7:0] mask = 8'(1 << slice_under_test);
    wcd_directory b_local = new();
    wcd_directory b_mirror = new();
    wcd_directory held = new();
    wcd_directory restored = new();

    $display("cycle %0d: case %s: %0d full buckets of slice %0d on A, B's BIST_START mask %02h", cycle, name, bucket_count,
             slice_under_test, mask);
    fresh_bring_up(name);

    // pick the buckets and their three keys
    while (chosen.size() < bucket_count) begin
      int bucket = $urandom_range(BUCKETS - 1, 0);
      if (chosen_bucket.exists(bucket)) continue;
      chosen_bucket[bucket] = 1;
      chosen.push_back(bucket);
      first_keys.push_back(make_entry(key_for({$urandom, $urandom}, slice_under_test, bucket), 14'($urandom), 4'($urandom_range(15, 1))));
      second_keys.push_back(make_entry(key_for({$urandom, $urandom}, slice_under_test, bucket), 14'($urandom), 4'($urandom_range(15, 1))));
      extra_keys.push_back(make_entry(key_for({$urandom, $urandom}, slice_under_test, bucket), 14'($urandom), 4'($urandom_range(15, 1))));
    end

    // background keys everywhere but the chosen buckets
    sides[A].gen_keys.delete();
    while (sides[A].gen_keys.size() < 480) begin
      int slice = $urandom_range(SLICES - 1, 0);
      int bucket = $urandom_range(BUCKETS - 1, 0);
      if (slice == slice_under_test && chosen_bucket.exists(bucket)) continue;
      sides[A].gen_keys.push_back(key_for({$urandom, $urandom}, slice, bucket));
    end

    // fill the buckets under background traffic on both sides
    fill(B, 120, 8'hFF);
    foreach (chosen[i]) begin
      sides[A].queue_command(OP_INSERT, first_keys[i]);
      sides[A].queue_command(OP_INSERT, second_keys[i]);
    end
    sides[A].gen_insert_percent = 60;
    sides[A].gen_modify_percent = 30;
    sides[A].gen_percent = 100;
    sides[A].gen_on = 1;
    wait_cycles(2000);
    drain({name, ": the fill"}, 20000);
    foreach (chosen[i]) begin
      if (!sides[A].expected_dir.holds(first_keys[i]) || !sides[A].expected_dir.holds(second_keys[i])) not_full++;
    end
    if (not_full != 0) abort_run($sformatf("%s: %0d of the %0d chosen buckets are not full on A", name, not_full, bucket_count));
    compare_directories({name, ": after the fill"});

    // B in maintenance, BIST of one slice
    reg_write_word(B, REG_CONTROL, 32'h1);
    reg_wait(B, REG_STATUS, STATUS_MAINTENANCE, STATUS_MAINTENANCE, 20000, {name, ": B enters maintenance"});
    reg_write_word(B, REG_BIST_START, 32'(mask));
    $display("cycle %0d: %s: B in maintenance, BIST_START written with %02h", cycle, name, mask);

    // K3 into every full bucket, mixed with modifies of the first key and other traffic
    foreach (chosen[i]) begin
      away.push_back(sides[A].with_tag(OP_INSERT, extra_keys[i]));
      if (i % 2 == 0) begin
        first_keys[i] = make_entry(key_of(first_keys[i]), 14'($urandom), 4'($urandom_range(15, 1)));
        away.push_back(sides[A].with_tag(OP_MODIFY, first_keys[i]));
      end
    end
    while (away.size() < 3 * bucket_count) begin
      int bucket = $urandom_range(BUCKETS - 1, 0);
      if (chosen_bucket.exists(bucket)) continue;
      away.push_back(sides[A].with_tag(OP_INSERT, make_entry(key_for({$urandom, $urandom}, slice_under_test, bucket), 14'($urandom), 4'($urandom_range(15, 1)))));
    end
    repeat (2 * bucket_count) away.push_back(sides[A].gen_command());
    away.shuffle();
    host_before = sides[A].sent[FLIT_HOST];
    foreach (away[i]) sides[A].queue.push_back(away[i]);
    for (int waited = 0; sides[A].queue.size() != 0 || sides[A].have; waited++) begin
      @(negedge core_clk);
      if (waited > 8000) abort_run($sformatf("%s: A's host never got its commands taken (%s)", name, side_state(A)));
    end
    $display("cycle %0d: %s: A took %0d commands while B was away, %0d of them inserts of a third key", cycle, name, away.size(),
             bucket_count);
    wait_bist_done(mask, name);
    reg_read_word(B, REG_ERROR, data);
    if (data[0]) fail($sformatf("%s: ERROR reads %08h, the BIST start was refused", name, data));

    // B drops every record in maintenance
    for (int waited = 0; sides[A].sent[FLIT_HOST] - host_before < away.size() || sides[A].link.size() != 0; waited++) begin
      @(negedge core_clk);
      if (waited > 8000) abort_run($sformatf("%s: A's records never reached B (%s)", name, side_state(A)));
    end
    reg_read_word(B, REG_STATUS, data);
    if ((data & STATUS_MAINTENANCE) == 0) fail($sformatf("%s: B left maintenance before A's records reached it (STATUS %08h)", name, data));

    // the tested slice is empty on both of B's sides
    -> bank_snapshot;
    #0.01;
    if (!slices_drained(B)) fail($sformatf("%s: B has a slice that is not drained after its BIST", name));
    read_directories(B, b_local, b_mirror);
    if (b_local.count_slice(slice_under_test) + b_mirror.count_slice(slice_under_test) != 0) begin
      fail($sformatf("%s: after the BIST B still holds %0d local and %0d mirror ways in slice %0d", name,
                     b_local.count_slice(slice_under_test), b_mirror.count_slice(slice_under_test), slice_under_test));
    end
    $display("cycle %0d: %s: B took A's %0d records in maintenance, slice %0d of its mirror is empty", cycle, name,
             sides[A].sent[FLIT_HOST] - host_before, slice_under_test);

    // B leaves maintenance, A replays
    kept_starts = sides[B].starts_kept;
    replayed = sides[A].sent[FLIT_REPLAY];
    reg_write_word(B, REG_CONTROL, 32'h0);
    wait_service({name, ": B leaves maintenance"}, WALK_CAP);
    $display("cycle %0d: %s: A replayed %0d records into B's mirror", cycle, name, sides[A].sent[FLIT_REPLAY] - replayed);
    if (sides[A].sent[FLIT_REPLAY] - replayed < away.size()) begin
      fail($sformatf("%s: A replayed %0d records, fewer than the %0d that B dropped", name, sides[A].sent[FLIT_REPLAY] - replayed, away.size()));
    end
    if (sides[B].starts_kept[1] == kept_starts[1] || sides[B].starts_kept[0] != kept_starts[0]) begin
      fail($sformatf("%s: B's link starts after maintenance did not all carry kept 1", name));
    end
    drain({name, ": after B's maintenance"}, 20000);
    if (sides[A].peer_resets != 0) fail($sformatf("%s: A got %0d peer reset responses", name, sides[A].peer_resets));
    foreach (extra_keys[i]) begin
      if (!sides[A].answered.exists(extra_keys[i])) fail($sformatf("%s: A's insert of %016h got no response", name, extra_keys[i]));
      else if (sides[A].answered[extra_keys[i]] != ST_FULL) answered_otherwise++;
    end
    if (answered_otherwise != 0) begin
      fail($sformatf("%s: %0d of A's %0d inserts into a full bucket were not answered full", name, answered_otherwise, bucket_count));
    end
    compare_directories({name, ": after B's maintenance"});

    // B's mirror holds both keys of every full bucket and no third one
    -> bank_snapshot;
    #0.01;
    read_directories(B, b_local, b_mirror);
    foreach (chosen[i]) begin
      if (!b_mirror.holds(first_keys[i]) || !b_mirror.holds(second_keys[i])) pairs_missing++;
      if (b_mirror.find(extra_keys[i]) >= 0) extras_held++;
    end
    if (pairs_missing + extras_held != 0) begin
      fail($sformatf("%s: B's mirror lacks a key of %0d full buckets and holds the third key of %0d", name, pairs_missing, extras_held));
    end

    // A's core reset: B's restore refills A
    read_local(A, held, name);
    $display("cycle %0d: %s: A holds %0d ways, core reset of A", cycle, name, held.count());
    core_reset_pulse(A);
    wait_service({name, ": A's core reset"}, WALK_CAP);
    drain({name, ": A's core reset"}, 20000);
    read_local(A, restored, name);
    $display("cycle %0d: %s: A holds %0d ways after its core reset", cycle, name, restored.count());
    void'(way_differences({name, ": A's directory after its core reset against before it"}, held, restored));
    foreach (chosen[i]) begin
      if (restored.find(extra_keys[i]) >= 0) extras_back++;
      if (!restored.holds(first_keys[i]) || !restored.holds(second_keys[i])) pairs_lost++;
    end
    if (extras_back + pairs_lost != 0) begin
      fail($sformatf("%s: after its core reset A holds the third key of %0d full buckets and lacks a key of %0d", name,
                     extras_back, pairs_lost));
    end
    compare_directories({name, ": after A's core reset"});
    $display("cycle %0d: case %s: %0d errors", cycle, name, error_count - errors_before);
  endtask

  // A BIST of one slice, a BIST_START of mask 0, and a BIST under full buckets, each followed by a
  // core reset of A
  task automatic run_bist_mirror();
    int slice = 1;
    string only = "";
    void'($value$plusargs("bist_slice=%d", slice));
    void'($value$plusargs("bist_case=%s", only));
    if (only == "" || only == "bist_one_slice") bist_mirror_case("bist_one_slice", 8'(1 << slice), slice);
    if (only == "" || only == "bist_mask_zero") bist_mirror_case("bist_mask_zero", 8'h00, slice);
    if (only == "" || only == "bist_full_bucket") bist_full_bucket_case("bist_full_bucket", slice, 12);
  endtask

  // run selection
  initial begin
    build_crc_table();
    sides[A] = new("A");
    sides[B] = new("B");
    if (!$value$plusargs("test=%s", test_name)) test_name = "replay_restore";
    trace = $test$plusargs("trace");
    $display("almond_wcd_pair_tb: run %s, ARM_STAGES %0d, core clock %0.3f ns", test_name, ARM_STAGES, core_period);
    case (test_name)
      "replay_restore": run_replay(FLIT_RESTORE, 0);
      "replay_timeout": run_replay(FLIT_RESTORE, 1);
      "replay_resync": run_replay(FLIT_RESYNC, 0);
      "replay_end": run_replay(FLIT_END, 0);
      "restore_survivor": reset_in_resync(B, 250, 40, 1);
      "restore_twice": reset_in_resync(A, 313, 20, 0);
      "resync_stream": run_resync_stream();
      "restore_window": reset_in_window(A, 0, 111, 253, 20);
      "resync_window": reset_in_window(B, 1, 40, 253, 20);
      "bist_mirror": run_bist_mirror();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (hidden_peer_resets != 0) begin
      $display("%0d more commands answered peer reset while the other side kept its state", hidden_peer_resets);
      error_count += hidden_peer_resets;
    end
    $display("run %s: %0d cycles, A took %0d host commands, B took %0d, %0d peer reset responses, %0d errors", test_name, cycle,
             sides[A].accepted, sides[B].accepted, sides[A].peer_resets + sides[B].peer_resets, error_count);
    $display("FIGURE cycles %0d", cycle);
    finished = 1;
    if (error_count != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

  // watchdog
  initial begin
    longint limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    #(limit * 1.0 * 1.176);
    if (!finished) begin
      $display("ERROR watchdog: run %s still going at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
