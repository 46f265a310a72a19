// =============================================================================
// pte_tb_pkg.sv                 Testbench frames, random source and scoreboard
// =============================================================================

package pte_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  localparam int PORTS       = 4;
  localparam int SENDERS     = 64;
  localparam int QUEUE_DEPTH = 8;

  localparam logic [15:0] PTE_TYPE    = 16'h88B5;
  localparam logic [7:0]  OP_ANNOUNCE = 8'h01;
  localparam logic [7:0]  OP_DATA     = 8'h02;
  localparam logic [7:0]  OP_GRANT    = 8'h03;

  localparam int DISABLED = 0;
  localparam int STOPPED  = 1;
  localparam int RUNNING  = 2;
  localparam int HALTED   = 3;

  localparam int KIND_IGNORE    = 0;
  localparam int KIND_ACCEPT    = 1;
  localparam int KIND_STALE     = 2;
  localparam int KIND_OPTIONAL  = 3;
  localparam int KIND_RECONCILE = 4;
  localparam int KIND_MAYBE     = 5;

  // ---------------------------------------------------------------------------
  // Run state common to the bench modules
  // ---------------------------------------------------------------------------

  longint cycle              = 0;
  bit     checking           = 1'b0;
  bit     core_in_reset      = 1'b0;
  longint core_reset_start   = 0;
  longint core_release_cycle = 0;
  int     error_count        = 0;
  int     error_print_limit  = 40;

  // Event trace of one sender, for diagnosis
  int     trace_port   = -1;
  int     trace_sender = -1;

  // Landed beats per port, read by the memory model
  int     landed_total [PORTS];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Random source and frames
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic         error;
    logic [511:0] data;
  } beat_t;

  class Frame;
    beat_t  beats[$];
    longint start_cycle = -1;
    longint sent_cycle  = -1;
    string  name;
  endclass

  typedef struct {
    longint      due;
    int          sender;
    logic [7:0]  epoch;
    int          offset;
    int          beats;
  } response_t;

  typedef struct {
    logic [47:0]  address;
    logic [511:0] data;
    logic [63:0]  enables;
    int           frame;
    int           sender;
    bit           optional;
  } write_t;

  // Kept in a class so that each call stays a call rather than a copy
  class Bench;
    // Random source

    // Own generator, so that a run repeats from its seed alone
    static longint unsigned random_state = 64'h2545F4914F6CDD1D;

    static function void seed_random(longint unsigned seed);
      random_state = seed ^ 64'h9E3779B97F4A7C15;
      if (random_state == 0) random_state = 1;
    endfunction

    static function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    static function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function bit random_percent(int percent);
      return (random32() % 100) < percent;
    endfunction

    static function logic [511:0] random_beat();
      logic [511:0] value;
      for (int k = 0; k < 16; k++) value[32*k +: 32] = random32();
      return value;
    endfunction

    // Frames

    static function logic [511:0] put_header(logic [511:0] data, logic [47:0] destination,
                                                logic [47:0] source, logic [15:0] ether_type,
                                                logic [7:0] opcode, logic [7:0] sender);
      for (int k = 0; k < 6; k++) begin
        data[8*k +: 8]       = destination[8*(5-k) +: 8];
        data[8*(6+k) +: 8]   = source[8*(5-k) +: 8];
      end
      data[8*12 +: 8] = ether_type[15:8];
      data[8*13 +: 8] = ether_type[7:0];
      data[8*14 +: 8] = opcode;
      data[8*15 +: 8] = sender;
      return data;
    endfunction

    static function logic [63:0] make_descriptor(logic [41:0] base, int length);
      logic [63:0] descriptor;
      descriptor        = {random32(), random32()};
      descriptor[41:0]  = base;
      descriptor[57:42] = length[15:0];
      return descriptor;
    endfunction

    static function beat_t announce_beat(int sender, logic [41:0] base, int length);
      beat_t       beat;
      logic [63:0] descriptor;
      beat.data  = put_header(random_beat(), {random32(), random32()}, {random32(), random32()},
                              PTE_TYPE, OP_ANNOUNCE, sender[7:0]);
      descriptor = make_descriptor(base, length);
      beat.data[8*16 +: 64] = descriptor;
      beat.sop   = 1'b1;
      beat.eop   = 1'b1;
      beat.empty = 6'd0;
      beat.error = 1'b0;
      return beat;
    endfunction

    static function beat_t data_header(int sender, logic [7:0] epoch, int offset, int beats);
      beat_t beat;
      beat.data = put_header(random_beat(), {random32(), random32()}, {random32(), random32()},
                             PTE_TYPE, OP_DATA, sender[7:0]);
      beat.data[8*16 +: 8]  = epoch;
      beat.data[8*18 +: 16] = offset[15:0];
      beat.data[8*20 +: 8]  = beats[7:0];
      beat.sop   = 1'b1;
      beat.eop   = 1'b0;
      beat.empty = 6'd0;
      beat.error = 1'b0;
      return beat;
    endfunction

    static function beat_t payload_beat(bit last, int empty);
      beat_t beat;
      beat.data  = random_beat();
      beat.sop   = 1'b0;
      beat.eop   = last;
      beat.empty = last ? empty[5:0] : 6'd0;
      beat.error = 1'b0;
      return beat;
    endfunction

    static function Frame data_frame(int sender, logic [7:0] epoch, int offset, int beats,
                                        int empty);
      Frame frame = new;
      frame.name = "data";
      frame.beats.push_back(data_header(sender, epoch, offset, beats));
      for (int i = 0; i < beats; i++) begin
        frame.beats.push_back(payload_beat(i == beats - 1, empty));
      end
      return frame;
    endfunction

    static function Frame announce_frame(int sender, logic [41:0] base, int length);
      Frame frame = new;
      frame.name = "announce";
      frame.beats.push_back(announce_beat(sender, base, length));
      return frame;
    endfunction

    static function logic [63:0] enables_for(bit last, logic [5:0] empty);
      logic [63:0] enables = '1;
      if (last) begin
        for (int k = 0; k < 64; k++) enables[k] = (k < 64 - int'(empty));
      end
      return enables;
    endfunction

  endclass

  function automatic void seed_random(longint unsigned seed);
    Bench::seed_random(seed);
  endfunction

  function automatic logic [31:0] random32();
    return Bench::random32();
  endfunction

  function automatic int random_range(int low, int high);
    return Bench::random_range(low, high);
  endfunction

  function automatic bit random_percent(int percent);
    return Bench::random_percent(percent);
  endfunction

  function automatic logic [511:0] random_beat();
    return Bench::random_beat();
  endfunction

  function automatic logic [41:0] random_base();
    return {Bench::random32()[9:0], Bench::random32()};
  endfunction

  function automatic beat_t announce_beat(int sender, logic [41:0] base, int length);
    return Bench::announce_beat(sender, base, length);
  endfunction

  function automatic beat_t data_header(int sender, logic [7:0] epoch, int offset, int beats);
    return Bench::data_header(sender, epoch, offset, beats);
  endfunction

  function automatic beat_t payload_beat(bit last, int empty);
    return Bench::payload_beat(last, empty);
  endfunction

  function automatic Frame data_frame(int sender, logic [7:0] epoch, int offset, int beats,
                                      int empty);
    return Bench::data_frame(sender, epoch, offset, beats, empty);
  endfunction

  function automatic Frame announce_frame(int sender, logic [41:0] base, int length);
    return Bench::announce_frame(sender, base, length);
  endfunction

  function automatic logic [63:0] enables_for(bit last, logic [5:0] empty);
    return Bench::enables_for(last, empty);
  endfunction

  // ---------------------------------------------------------------------------
  // Sender record
  // ---------------------------------------------------------------------------

  class SenderRecord;
    int          state        = DISABLED;
    logic [7:0]  epoch        = 8'd0;
    logic [41:0] bases[$];
    int          lengths[$];
    int          grant_offset = 0;
    int          land_offset  = 0;
    int          outstanding  = 0;
    bit          pending      = 1'b0;
    longint      landed_cycle = -1000;
    bit          ninth_unsure = 1'b0;

    // EPOCH_BASE left the current message without grant-state words
    bit          abandoned    = 1'b0;

    // Copy of an epoch that EPOCH_BASE replaced: its late grants still count
    // in the sender's outstanding beats, which the write does not return
    bit          keeps_outstanding = 1'b0;

    // Announcements that met a command on this sender, and those the new
    // context may have queued, taken up by its first grant
    logic [41:0] met_bases[$];
    int          met_lengths[$];
    logic [41:0] tentative_bases[$];
    int          tentative_lengths[$];

    // Masks of a command in flight that names this sender, and the state
    // and epoch that a protocol error of its window leaves if the command
    // came first
    bit          in_command    = 1'b0;
    bit          command_drop  = 1'b0;
    bit          command_add   = 1'b0;
    bit          command_reset = 1'b0;
    bit          order_unsure  = 1'b0;
    bit          applied_early = 1'b0;
    int          other_state;
    logic [7:0]  other_epoch;

    function SenderRecord copy();
      SenderRecord other = new;
      other.state        = state;
      other.epoch        = epoch;
      other.bases        = bases;
      other.lengths      = lengths;
      other.grant_offset = grant_offset;
      other.land_offset  = land_offset;
      other.outstanding  = outstanding;
      return other;
    endfunction

    function void clear();
      bases.delete();
      lengths.delete();
      tentative_bases.delete();
      tentative_lengths.delete();
      grant_offset = 0;
      land_offset  = 0;
      outstanding  = 0;
      abandoned    = 1'b0;
    endfunction

    function int remaining_beats();
      int total = 0;
      foreach (lengths[i]) total += lengths[i];
      return total - land_offset;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Port scoreboard
  // ---------------------------------------------------------------------------

  class PortModel;
    int          port;
    SenderRecord sender [SENDERS];
    SenderRecord ghosts [SENDERS][$];
    int          announces_in_flight [SENDERS];
    logic [41:0] landed_bases [SENDERS][$];
    int          landed_lengths [SENDERS][$];

    // Register shadows
    int          token_size;
    int          token_previous;
    longint      token_settle_cycle = -1;
    int          link_limit;
    logic [47:0] local_mac;
    logic [41:0] remote_prefix;
    int          weight [SENDERS];

    // Counters, as the lowest and highest legal value
    int hint_low,     hint_high;
    int stale_low,    stale_high;
    int error_low,    error_high;
    int drop_low,     drop_high;
    int malformed_low, malformed_high;
    int grant_count;
    int landed_count;
    int link_count;

    // Expected NoC writes, in RX order
    write_t expected[$];
    int     frame_serial;
    int     reconcile_frames[$];
    int     frame_landed [int];
    int     frame_size   [int];
    int     frame_owner  [int];

    // EPOCH_BASE write in progress, with the epochs it replaces
    bit          epoch_window;
    logic [7:0]  epoch_before [SENDERS];

    // RX frame in progress
    bit          in_frame;
    int          frame_kind;
    int          frame_sender;
    int          frame_beats;
    int          frame_offset;
    logic [41:0] frame_base;
    int          beat_index;
    int          frame_id;
    bit          overrun_seen;
    bit          uncertain;

    // Observations
    longint      first_grant_cycle;
    int          first_grant_sender;
    longint      first_write_cycle;
    int          grants_in_window;
    int          writes_in_window;
    int          rx_beats_in_window;
    bit          order_check;
    bit          order_synced;
    longint      first_payload_cycle;
    int          last_pick;
    int          pick_run;
    int          tentative_taken;
    int          order_ends;
    int          late_old_grants;
    int          window_faults;
    int          window_fault_first;
    int          window_command_first;
    int          abandoned_ended;
    int          abandoned_then_granted;
    int          grants_per_sender [SENDERS];
    longint      last_grant_cycle [SENDERS];

    function new(int port_number);
      port = port_number;
      for (int s = 0; s < SENDERS; s++) sender[s] = new;
      reset_all();
    endfunction

    function void reset_all();
      for (int s = 0; s < SENDERS; s++) begin
        sender[s].state = DISABLED;
        sender[s].epoch = 8'd0;
        sender[s].pending = 1'b0;
        sender[s].clear();
        ghosts[s].delete();
        announces_in_flight[s] = 0;
        weight[s] = 1;
        grants_per_sender[s] = 0;
        last_grant_cycle[s]  = -1;
      end
      token_size    = 64;
      link_limit    = 1024;
      local_mac     = '0;
      remote_prefix = '0;
      clear_counters();
      link_count    = 0;
      in_frame      = 1'b0;
      uncertain     = 1'b0;
      epoch_window  = 1'b0;
      reconcile_frames.delete();
      first_grant_cycle = -1;
      first_grant_sender = -1;
      first_write_cycle = -1;
      first_payload_cycle = -1;
      order_check   = 1'b0;
      order_synced  = 1'b0;
      last_pick     = -1;
      pick_run      = 0;
    endfunction

    function void start_order_check();
      order_check   = 1'b1;
      order_synced  = 1'b0;
      last_pick     = -1;
      pick_run      = 0;
      order_ends    = 0;
    endfunction

    // Eligible as far as the grant frames show: beats left in the current
    // message. The order check keeps every outstanding count far below 191.
    function bit order_eligible(int s);
      SenderRecord r = sender[s];
      return r.state == RUNNING && r.lengths.size() > 0 && !r.abandoned &&
             r.grant_offset < r.lengths[0];
    endfunction

    function int next_eligible(int after);
      for (int i = 1; i <= SENDERS; i++) begin
        int candidate = (after + i) % SENDERS;
        if (order_eligible(candidate)) return candidate;
      end
      return -1;
    endfunction

    // A TX cycle without a grant frame is a pick cycle without a pick
    function void no_grant_cycle();
      int waiting;
      if (!order_check || !order_synced) return;
      waiting = next_eligible(SENDERS - 1);
      if (waiting >= 0) begin
        fail($sformatf("port %0d: no grant frame although sender %0d has beats left to grant (last grant to sender %0d)",
                       port, waiting, last_pick));
      end
    endfunction

    function void clear_counter(int word);
      case (word)
        'h10: begin hint_low = 0;      hint_high = 0;      end
        'h11: begin stale_low = 0;     stale_high = 0;     end
        'h12: begin error_low = 0;     error_high = 0;     end
        'h13: begin drop_low = 0;      drop_high = 0;      end
        'h14: grant_count  = 0;
        'h15: landed_count = 0;
        'h16: begin malformed_low = 0; malformed_high = 0; end
        default: ;
      endcase
    endfunction

    function void clear_counters();
      hint_low = 0;      hint_high = 0;
      stale_low = 0;     stale_high = 0;
      error_low = 0;     error_high = 0;
      drop_low = 0;      drop_high = 0;
      malformed_low = 0; malformed_high = 0;
      grant_count  = 0;
      landed_count = 0;
    endfunction

    function string where(int s);
      return $sformatf("port %0d sender %0d", port, s);
    endfunction

    // -------------------------------------------------------------------------
    // Context events
    // -------------------------------------------------------------------------

    // Epoch change: the old grant side lives on for grants already computed
    function void retire(int s);
      SenderRecord r = sender[s];
      foreach (ghosts[s][i]) ghosts[s][i].keeps_outstanding = 1'b0;
      if (r.state == RUNNING) begin
        ghosts[s].push_back(r.copy());
        if (ghosts[s].size() > 4) void'(ghosts[s].pop_front());
      end
      link_count -= r.outstanding;
      r.clear();
      r.epoch = r.epoch + 8'd1;
    endfunction

    function void protocol_error(int s);
      if (port == trace_port && (s == trace_sender || trace_sender == SENDERS))
        $display("TRACE cycle %0d port %0d sender %0d: protocol error in state %0d", cycle, port,
                 s, sender[s].state);
      error_low++;
      error_high++;
      if (sender[s].state == STOPPED || sender[s].state == RUNNING) begin
        retire(s);
        sender[s].state = HALTED;
      end
    endfunction

    // State and epoch steps of the command in flight
    function void command_outcome(SenderRecord r, inout int state, inout int steps);
      if (r.command_drop) begin
        state = DISABLED;
        steps++;
      end
      if (r.command_add && state == DISABLED) begin
        state = STOPPED;
        steps++;
      end
      if (r.command_reset && state == HALTED) begin
        state = STOPPED;
        steps++;
      end
    endfunction

    // A protocol error of a sender that a command in flight names is judged
    // on one side of the command's cycle, which the scoreboard does not know
    // (sections 4.5 and 6.7). It is taken first, as in any other cycle, the
    // counters take the range of both orders, and a state or epoch that the
    // orders leave apart is settled from SENDER_STATUS once the command has
    // completed. A fault of a data frame is stale if the command steps the
    // epoch first. Returns whether it may be stale.
    function bit window_error(int s, bit data_frame);
      SenderRecord r           = sender[s];
      int          first_state = r.state;
      int          first_steps = 0;
      int          later_state = r.state;
      int          later_steps = 0;
      bit          stale       = 1'b0;
      window_faults++;
      if (first_state == STOPPED || first_state == RUNNING) begin
        first_state = HALTED;
        first_steps = 1;
      end
      command_outcome(r, first_state, first_steps);
      command_outcome(r, later_state, later_steps);
      if (data_frame && later_steps > 0) begin
        stale = 1'b1;
      end else if (later_state == STOPPED || later_state == RUNNING) begin
        later_state = HALTED;
        later_steps++;
      end
      if (port == trace_port && (s == trace_sender || trace_sender == SENDERS))
        $display("TRACE cycle %0d port %0d sender %0d: protocol error in a command's window, state %0d or %0d after it",
                 cycle, port, s, first_state, later_state);
      error_high++;
      if (!stale) error_low++;
      if (first_state != later_state || first_steps != later_steps) begin
        r.order_unsure = 1'b1;
        r.other_state  = later_state;
        r.other_epoch  = r.epoch + 8'(later_steps);
      end
      if (r.state == STOPPED || r.state == RUNNING) begin
        retire(s);
        r.state = HALTED;
      end
      return stale;
    endfunction

    function void frame_error(int s, bit data_frame);
      if (sender[s].in_command) void'(window_error(s, data_frame));
      else protocol_error(s);
    endfunction

    function void settle_window(int s, logic [31:0] status);
      SenderRecord r = sender[s];
      if (!r.order_unsure) return;
      r.order_unsure = 1'b0;
      if (status[1:0] == 2'(r.state) && status[15:8] == r.epoch) begin
        window_fault_first++;
      end else if (status[1:0] == 2'(r.other_state) && status[15:8] == r.other_epoch) begin
        r.state = r.other_state;
        r.epoch = r.other_epoch;
        window_command_first++;
      end else begin
        fail($sformatf("%s: SENDER_STATUS %08h after a protocol error met a command, state %0d with epoch %0d or state %0d with epoch %0d expected",
                       where(s), status, r.state, r.epoch, r.other_state, r.other_epoch));
        r.state = int'(status[1:0]);
        r.epoch = status[15:8];
      end
    endfunction

    function void announce(int s, logic [41:0] base, int length);
      SenderRecord r = sender[s];
      if (port == trace_port && (s == trace_sender || trace_sender == SENDERS))
        $display("TRACE cycle %0d port %0d sender %0d: announce base %011h length %0d, state %0d pending %0d",
                 cycle, port, s, base, length, r.state, r.pending);
      // During a command on this sender the announcement may meet either state
      if (r.pending) begin
        r.met_bases.push_back(base);
        r.met_lengths.push_back(length);
      end
      if (r.state == DISABLED || r.state == HALTED) begin
        hint_high++;
        if (!r.pending) hint_low++;
      end else if (r.bases.size() >= QUEUE_DEPTH) begin
        // A command on this sender may clear the queue first
        if (r.pending) begin
          r.ninth_unsure = 1'b1;
          error_high++;
        end else begin
          protocol_error(s);
        end
      end else begin
        if (r.pending) hint_high++;
        r.bases.push_back(base);
        r.lengths.push_back(length);
        r.state = RUNNING;
      end
    endfunction

    function void command_begin(logic [63:0] drop, logic [63:0] add, logic [63:0] reset);
      for (int s = 0; s < SENDERS; s++) begin
        SenderRecord r = sender[s];
        r.in_command    = drop[s] || add[s] || reset[s];
        r.command_drop  = drop[s];
        r.command_add   = add[s];
        r.command_reset = reset[s];
        r.order_unsure  = 1'b0;
        r.applied_early = 1'b0;
        if (drop[s] || (add[s] && r.state == DISABLED) || (reset[s] && r.state == HALTED)) begin
          r.pending = 1'b1;
          r.met_bases.delete();
          r.met_lengths.delete();
          foreach (expected[i]) begin
            if (expected[i].sender == s) expected[i].optional = 1'b1;
          end
          if (in_frame && frame_sender == s && frame_kind == KIND_ACCEPT) begin
            frame_kind = KIND_OPTIONAL;
          end
        end
      end
    endfunction

    function void apply_command(int s, bit drop, bit add, bit reset);
      SenderRecord r = sender[s];
      r.pending    = 1'b0;
      r.in_command = 1'b0;
      if (drop) begin
        retire(s);
        r.state = DISABLED;
      end
      if (add && r.state == DISABLED) begin
        retire(s);
        r.state = STOPPED;
      end
      if (reset && r.state == HALTED) begin
        retire(s);
        r.state = STOPPED;
      end

      // An announcement in or after the command's cycle is queued in the new context
      if (r.state == STOPPED && r.met_bases.size() > 0) begin
        r.tentative_bases   = r.met_bases;
        r.tentative_lengths = r.met_lengths;
      end
      r.met_bases.delete();
      r.met_lengths.delete();
    endfunction

    function void command_end(logic [63:0] drop, logic [63:0] add, logic [63:0] reset);
      for (int s = 0; s < SENDERS; s++) begin
        if (sender[s].applied_early) sender[s].applied_early = 1'b0;
        else apply_command(s, drop[s], add[s], reset[s]);
      end
    endfunction

    // A grant of the epoch that the command in flight leaves its sender
    // shows that the command has applied, before its write has completed
    function void command_seen(int s, logic [7:0] epoch);
      SenderRecord r     = sender[s];
      int          state = r.state;
      int          steps = 0;
      if (!r.in_command || r.order_unsure) return;
      command_outcome(r, state, steps);
      if (steps > 0 && epoch == r.epoch + 8'(steps)) begin
        apply_command(s, r.command_drop, r.command_add, r.command_reset);
        r.applied_early = 1'b1;
      end
    endfunction

    // No grant came for the new context: the announcement met the old one
    function void settle_tentative(int s);
      sender[s].tentative_bases.delete();
      sender[s].tentative_lengths.delete();
    endfunction

    // A drop and add that met an announcement to a full queue: STOPPED one
    // epoch later if the ninth descriptor came first, RUNNING with the
    // announcement queued if the command came first, and never HALTED
    function void settle_ninth(int s, logic [31:0] status);
      SenderRecord r = sender[s];
      if (!r.ninth_unsure) return;
      r.ninth_unsure = 1'b0;
      if (status[1:0] == 2'(STOPPED) && status[15:8] == r.epoch + 8'd1) begin
        r.epoch = r.epoch + 8'd1;
        error_low++;
      end else if (status[1:0] == 2'(RUNNING) && status[15:8] == r.epoch &&
                   r.tentative_bases.size() > 0) begin
        r.bases   = r.tentative_bases;
        r.lengths = r.tentative_lengths;
        r.state   = RUNNING;
        error_high--;
      end else begin
        fail($sformatf("%s: SENDER_STATUS %08h after a drop and add met an announcement to a full queue, STOPPED with epoch %0d or RUNNING with epoch %0d expected",
                       where(s), status, r.epoch + 8'd1, r.epoch));
      end
      settle_tentative(s);
    endfunction

    // EPOCH_BASE. A sender whose epoch changes finds both grant-state words
    // stale, so its current message gets no further grant and its outstanding
    // beats stay counted. Grants computed before the write still leave with
    // the old epoch. A write of the sender's own epoch changes nothing
    // (interface specification, sections 5.2 and 6.3).
    function void load_epochs(logic [7:0] value);
      for (int s = 0; s < SENDERS; s++) begin
        SenderRecord r = sender[s];
        if (value == r.epoch) continue;
        if (r.state == RUNNING) begin
          SenderRecord old = r.copy();
          old.keeps_outstanding = 1'b1;
          ghosts[s].push_back(old);
          if (ghosts[s].size() > 4) void'(ghosts[s].pop_front());
          if (r.lengths.size() > 0) r.abandoned = 1'b1;
        end
        r.epoch = value;
      end
    endfunction

    // The scoreboard takes the new epochs when the write starts. A data
    // header that meets the write could be checked under either epoch, so
    // the test keeps such headers off the link until the write has ended.
    function void epoch_base_begin(logic [7:0] value);
      for (int s = 0; s < SENDERS; s++) epoch_before[s] = sender[s].epoch;
      epoch_window = 1'b1;
      load_epochs(value);
    endfunction

    function void epoch_base_end();
      epoch_window = 1'b0;
    endfunction

    // An abandoned message ends once no granted beat of it is outstanding.
    // Its queue slot is then freed and the next descriptor is loaded under
    // the new epoch (specification, section 12.5).
    function void end_abandoned(int s);
      SenderRecord r = sender[s];
      if (port == trace_port && (s == trace_sender || trace_sender == SENDERS))
        $display("TRACE cycle %0d port %0d sender %0d: message base %011h abandoned at grant offset %0d, landed %0d",
                 cycle, port, s, r.bases[0], r.grant_offset, r.land_offset);
      void'(r.bases.pop_front());
      void'(r.lengths.pop_front());
      r.grant_offset = 0;
      r.land_offset  = 0;
      r.abandoned    = 1'b0;
      r.landed_cycle = cycle;
      abandoned_ended++;
    endfunction

    // Called once the old epoch's grants have left and every abandoned
    // sender has had its pick
    function void settle_abandoned();
      for (int s = 0; s < SENDERS; s++) begin
        if (sender[s].abandoned && sender[s].outstanding == 0) end_abandoned(s);
      end
    endfunction

    function void core_reset();
      foreach (expected[i]) expected[i].optional = 1'b1;
      reset_all();
    endfunction

    // -------------------------------------------------------------------------
    // RX beats, in the order the MAC presents them
    // -------------------------------------------------------------------------

    function void expect_write(int s, int index, beat_t beat, bit optional);
      write_t w;
      logic [41:0] line;
      line       = frame_base + 42'(frame_offset) + 42'(index);
      w.address  = {line, 6'd0};
      w.data     = beat.data;
      w.enables  = enables_for(beat.eop, beat.empty);
      w.frame    = frame_id;
      w.sender   = s;
      w.optional = optional;
      expected.push_back(w);
    endfunction

    function void land_beat(int s);
      SenderRecord r = sender[s];
      r.land_offset++;
      r.outstanding--;
      link_count--;
      if (r.lengths.size() > 0 && r.land_offset >= r.lengths[0]) begin
        r.landed_cycle = cycle;
        landed_bases[s].push_back(r.bases.pop_front());
        landed_lengths[s].push_back(r.lengths.pop_front());
        if (landed_bases[s].size() > 4) begin
          void'(landed_bases[s].pop_front());
          void'(landed_lengths[s].pop_front());
        end
        r.grant_offset = 0;
        r.land_offset  = 0;
      end
    endfunction

    function void rx_header(beat_t beat);
      logic [15:0] ether_type;
      logic [7:0]  opcode;
      int          s;
      ether_type = {beat.data[8*12 +: 8], beat.data[8*13 +: 8]};
      opcode     = beat.data[8*14 +: 8];
      s          = int'(beat.data[8*15 +: 8]);
      frame_kind = KIND_IGNORE;
      beat_index = 0;
      overrun_seen = 1'b0;

      // Not a PTE frame, or unknown sender
      if (ether_type != PTE_TYPE || s >= SENDERS) begin
        malformed_low++;
        malformed_high++;
        return;
      end
      frame_sender = s;

      // Announcement
      if (opcode == OP_ANNOUNCE) begin
        logic [63:0] descriptor = beat.data[8*16 +: 64];
        if (announces_in_flight[s] > 0) announces_in_flight[s]--;
        if (beat.error || !beat.eop || descriptor[57:42] == 16'd0) begin
          frame_error(s, 1'b0);
        end else begin
          announce(s, descriptor[41:0], int'(descriptor[57:42]));
        end
        return;
      end

      // Other opcodes
      if (opcode != OP_DATA) begin
        frame_error(s, 1'b0);
        return;
      end

      // Data header
      begin
        SenderRecord r = sender[s];
        logic [7:0] epoch  = beat.data[8*16 +: 8];
        int         offset = int'(beat.data[8*18 +: 16]);
        int         beats  = int'(beat.data[8*20 +: 8]);
        frame_beats  = beats;
        frame_offset = offset;
        frame_id     = ++frame_serial;
        if (port == trace_port && s == trace_sender)
          $display("TRACE cycle %0d port %0d sender %0d: data header epoch %0d OFFS %0d BEATS %0d, sender epoch %0d state %0d landed %0d outstanding %0d",
                   cycle, port, s, epoch, offset, beats, r.epoch, r.state, r.land_offset,
                   r.outstanding);
        if (epoch_window && r.state != DISABLED && epoch == epoch_before[s] &&
            epoch != r.epoch) begin
          fail($sformatf("bench: %s data header of epoch %0d during an EPOCH_BASE write",
                         where(s), epoch));
        end
        // Stale first, malformed or not: a well-formed header counts its
        // BEATS, and the payload of a malformed one counts as it arrives
        // (section 8.2)
        if (r.state == DISABLED || epoch != r.epoch) begin
          if (beat.error || beat.eop || beats == 0 || beats > 64) begin
            frame_kind = KIND_STALE;
          end else begin
            stale_low  += beats;
            stale_high += beats;
          end
        end else if (beat.error || beat.eop || beats == 0 || beats > 64) begin
          if (r.in_command) begin
            if (window_error(s, 1'b1)) frame_kind = KIND_MAYBE;
          end else begin
            protocol_error(s);
          end
        end else if (r.pending) begin
          frame_kind = KIND_OPTIONAL;
          frame_base = (r.bases.size() > 0) ? r.bases[0] : '0;
        end else if (r.state != RUNNING || r.bases.size() == 0 || r.abandoned ||
                     offset != r.land_offset || beats > r.outstanding ||
                     offset + beats > r.lengths[0]) begin
          frame_error(s, 1'b1);
        end else begin
          frame_base = r.bases[0];
          frame_kind = uncertain ? KIND_RECONCILE : KIND_ACCEPT;
          if (uncertain) begin
            reconcile_frames.push_back(frame_id);
            frame_landed[frame_id] = 0;
            frame_size[frame_id]   = beats;
            frame_owner[frame_id]  = s;
            stale_high += beats;
            drop_high  += beats;
            error_high += 1;
          end
        end
      end
    endfunction

    function void rx_payload(beat_t beat);
      int s = frame_sender;
      int i = beat_index;
      beat_index++;
      case (frame_kind)
        KIND_STALE: begin
          stale_low++;
          stale_high++;
        end
        KIND_MAYBE: stale_high++;
        KIND_OPTIONAL: begin
          expect_write(s, i, beat, 1'b1);
          stale_high++;
          if ((beat.error || (beat.eop && i < frame_beats - 1)) && sender[s].in_command) begin
            void'(window_error(s, 1'b1));
            frame_kind = KIND_IGNORE;
          end
          if (beat.eop || i + 1 >= frame_beats) frame_kind = KIND_IGNORE;
        end
        KIND_ACCEPT, KIND_RECONCILE: begin
          if (beat.error || (beat.eop && i < frame_beats - 1) || i >= frame_beats) begin
            frame_kind = KIND_IGNORE;
            frame_error(s, 1'b1);
          end else if (!beat.eop && i == frame_beats - 1) begin
            // The overrun shows only on the next beat, so this beat may land or not
            expect_write(s, i, beat, 1'b1);
            frame_kind = KIND_IGNORE;
            frame_error(s, 1'b1);
          end else begin
            if (i == 0 && first_payload_cycle < 0) first_payload_cycle = cycle;
            expect_write(s, i, beat, frame_kind == KIND_RECONCILE);
            land_beat(s);
          end
        end
        default: ;
      endcase
    endfunction

    // A sop inside an open frame is a fault of that frame, seen at the sop,
    // which starts the new frame (section 4.5)
    function void rx_cut();
      if (frame_kind == KIND_ACCEPT || frame_kind == KIND_RECONCILE) frame_error(frame_sender, 1'b1);
      if (frame_kind == KIND_OPTIONAL && sender[frame_sender].in_command)
        void'(window_error(frame_sender, 1'b1));
      frame_kind = KIND_IGNORE;
    endfunction

    function void rx_beat(beat_t beat);
      rx_beats_in_window++;
      if (beat.sop) begin
        if (in_frame) rx_cut();
        in_frame = !beat.eop;
        rx_header(beat);
      end else if (in_frame) begin
        in_frame = !beat.eop;
        rx_payload(beat);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Grant frames at TX
    // -------------------------------------------------------------------------

    function bit check_grant_against(SenderRecord r, int s, int offset, int beats, bit ghost,
                                     output string reason);
      int length;
      if (r.state != RUNNING) begin
        reason = "sender not RUNNING";
        return 0;
      end
      if (r.lengths.size() == 0) begin
        reason = "no message queued";
        return 0;
      end
      if (r.abandoned) begin
        reason = $sformatf("message abandoned by EPOCH_BASE with %0d beats outstanding",
                           r.outstanding);
        return 0;
      end
      length = r.lengths[0];
      if (r.grant_offset >= length) begin
        reason = $sformatf("message of %0d beats already fully granted and not landed (landed %0d)",
                           length, r.land_offset);
        return 0;
      end
      if (offset != r.grant_offset) begin
        reason = $sformatf("OFFS %0d, expected %0d", offset, r.grant_offset);
        return 0;
      end
      // While a TOKEN_SIZE write settles, grants computed under either size pass
      if (beats != ((length - offset < token_size) ? length - offset : token_size) &&
          !(cycle <= token_settle_cycle &&
            beats == ((length - offset < token_previous) ? length - offset : token_previous))) begin
        reason = $sformatf("BEATS %0d, expected %0d (length %0d, token %0d)", beats,
                           (length - offset < token_size) ? length - offset : token_size,
                           length, token_size);
        return 0;
      end
      r.grant_offset += beats;

      // Picks need at most 191 beats, each pick in flight counted as 64, so
      // a sender never has more than 255 granted beats outstanding
      if (!ghost && r.outstanding + beats > 255) begin
        reason = $sformatf("%0d beats outstanding after this grant, more than 191 + 64 (section 7.1)",
                           r.outstanding + beats);
        r.outstanding += beats;
        link_count    += beats;
        return 0;
      end
      if (!ghost) begin
        r.outstanding += beats;
        link_count    += beats;
      end
      return 1;
    endfunction

    function bit grant(logic [511:0] data, output int s, output logic [7:0] epoch,
                       output int offset, output int beats);
      logic [47:0] destination;
      logic [47:0] source;
      string       reason;
      string       ended;
      bit          matched;
      for (int k = 0; k < 6; k++) begin
        destination[8*(5-k) +: 8] = data[8*k +: 8];
        source[8*(5-k) +: 8]      = data[8*(6+k) +: 8];
      end
      s      = int'(data[8*15 +: 8]);
      epoch  = data[8*16 +: 8];
      offset = int'(data[8*18 +: 16]);
      beats  = int'(data[8*20 +: 8]);
      grant_count++;
      if (s >= SENDERS) begin
        fail($sformatf("port %0d: grant for sender %0d", port, s));
        return 0;
      end
      grants_per_sender[s]++;
      last_grant_cycle[s] = cycle;
      if (first_grant_cycle < 0) begin
        first_grant_cycle  = cycle;
        first_grant_sender = s;
      end
      grants_in_window++;
      if (destination != {remote_prefix, 6'(s)})
        fail($sformatf("%s: grant DST %012h, expected %012h", where(s), destination,
                       {remote_prefix, 6'(s)}));
      if (source != local_mac)
        fail($sformatf("%s: grant SRC %012h, expected %012h", where(s), source, local_mac));
      if (data[8*12 +: 16] != 16'hB588 || data[8*14 +: 8] != OP_GRANT)
        fail($sformatf("%s: grant TYPE or OP wrong (%04h %02h)", where(s), data[8*12 +: 16],
                       data[8*14 +: 8]));
      if (data[8*17 +: 8] != 8'(port))
        fail($sformatf("%s: grant PORT %0d", where(s), data[8*17 +: 8]));
      if (data[511:8*21] != '0)
        fail($sformatf("%s: grant bytes 21 to 63 not zero", where(s)));
      if (beats < 1 || beats > 64)
        fail($sformatf("%s: grant BEATS %0d, outside 1 to 64", where(s), beats));

      // Scheduling order among the senders with beats left, from the first
      // change of sender on
      if (order_check && last_pick >= 0) begin
        int w    = (weight[last_pick] == 0) ? 1 : weight[last_pick];
        int next = (pick_run < w && order_eligible(last_pick)) ? last_pick : next_eligible(last_pick);
        if (!order_synced && s != last_pick) begin
          order_synced = 1'b1;
          next = next_eligible(last_pick);
        end
        if (order_synced && s != next)
          fail($sformatf("port %0d: grant to sender %0d after %0d grants to %0d (weight %0d), weighted round robin expects %0d",
                         port, s, pick_run, last_pick, w, next));
      end
      pick_run  = (s == last_pick) ? pick_run + 1 : 1;
      last_pick = s;

      if (port == trace_port && (s == trace_sender || trace_sender == SENDERS))
        $display("TRACE cycle %0d port %0d sender %0d: grant epoch %0d OFFS %0d BEATS %0d", cycle,
                 port, s, epoch, offset, beats);

      // Current epoch, else the grant side of an older one
      command_seen(s, epoch);
      if (epoch == sender[s].epoch && sender[s].lengths.size() == 0 &&
          sender[s].tentative_bases.size() > 0) begin
        sender[s].bases   = sender[s].tentative_bases;
        sender[s].lengths = sender[s].tentative_lengths;
        sender[s].state   = RUNNING;
        tentative_taken++;
        sender[s].tentative_bases.delete();
        sender[s].tentative_lengths.delete();
      end
      // A grant of the new epoch shows that the abandoned message has ended
      ended = "";
      if (epoch == sender[s].epoch && sender[s].abandoned && sender[s].outstanding == 0) begin
        ended = $sformatf("; the message before it was abandoned by EPOCH_BASE at grant offset %0d",
                          sender[s].grant_offset);
        end_abandoned(s);
        abandoned_then_granted++;
      end
      if (epoch == sender[s].epoch) begin
        if (!check_grant_against(sender[s], s, offset, beats, 1'b0, reason)) begin
          fail($sformatf("%s: grant epoch %0d OFFS %0d BEATS %0d: %s%s", where(s), epoch, offset,
                         beats, reason, ended));
          return 0;
        end
        if (order_check && sender[s].grant_offset >= sender[s].lengths[0]) order_ends++;
        return 1;
      end
      matched = 1'b0;
      foreach (ghosts[s][i]) begin
        if (!matched && ghosts[s][i].epoch == epoch) begin
          matched = 1'b1;
          if (!check_grant_against(ghosts[s][i], s, offset, beats, 1'b1, reason)) begin
            fail($sformatf("%s: grant of old epoch %0d OFFS %0d BEATS %0d: %s", where(s), epoch,
                           offset, beats, reason));
            return 0;
          end
          if (ghosts[s][i].keeps_outstanding) begin
            if (!sender[s].abandoned)
              fail($sformatf("bench: %s grant of epoch %0d after its message was taken as ended",
                             where(s), epoch));
            sender[s].outstanding += beats;
            link_count            += beats;
            late_old_grants++;
          end
        end
      end
      if (!matched) begin
        fail($sformatf("%s: grant with epoch %0d, sender epoch %0d, state %0d", where(s), epoch,
                       sender[s].epoch, sender[s].state));
        return 0;
      end
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // NoC writes
    // -------------------------------------------------------------------------

    function bit write_matches(write_t w, logic [47:0] address, logic [511:0] data,
                               logic [63:0] enables);
      if (w.address != address || w.enables != enables) return 0;
      for (int k = 0; k < 64; k++) begin
        if (enables[k] && w.data[8*k +: 8] != data[8*k +: 8]) return 0;
      end
      return 1;
    endfunction

    function void skip_frame();
      int id = expected[0].frame;
      while (expected.size() > 0 && expected[0].frame == id) void'(expected.pop_front());
    endfunction

    // Writes in the first cycles of a core reset are checked but not counted
    function void noc_write(logic [47:0] address, logic [511:0] data, logic [63:0] enables,
                            bit counted);
      if (counted) landed_count++;
      writes_in_window++;
      if (first_write_cycle < 0) first_write_cycle = cycle;
      while (expected.size() > 0) begin
        write_t w = expected[0];
        if (write_matches(w, address, data, enables)) begin
          void'(expected.pop_front());
          if (frame_landed.exists(w.frame)) frame_landed[w.frame]++;
          return;
        end
        if (!w.optional) begin
          string note = describe_bases(w.sender, address);
          int    ahead = -1;
          if (w.address == address && w.enables == enables) note = {"; data differs", note};
          fail($sformatf("%s: NoC write %012h enables %016h, expected %012h enables %016h%s",
                         where(w.sender), address, enables, w.address, w.enables, note));

          // Resume at the beat that was written, so that one loss is one error
          for (int i = 1; i < expected.size() && i < 400 && ahead < 0; i++) begin
            if (write_matches(expected[i], address, data, enables)) ahead = i;
          end
          if (ahead > 0) begin
            $display("        %0d expected writes were skipped", ahead);
            repeat (ahead + 1) void'(expected.pop_front());
          end else begin
            void'(expected.pop_front());
          end
          return;
        end
        skip_frame();
      end
      fail($sformatf("port %0d: NoC write %012h that no accepted data beat explains", port,
                     address));
    endfunction

    // Which known message the address falls in, for the failure message
    function string describe_bases(int s, logic [47:0] address);
      string text = "";
      for (int other = 0; other < SENDERS; other++) begin
        foreach (sender[other].bases[i]) begin
          logic [41:0] line = address[47:6] - sender[other].bases[i];
          if (line < 42'(sender[other].lengths[i]))
            text = {text, $sformatf("; the address is offset %0d of sender %0d message %0d",
                                    line, other, i)};
        end
        foreach (landed_bases[other][i]) begin
          logic [41:0] line = address[47:6] - landed_bases[other][i];
          if (line < 42'(landed_lengths[other][i]))
            text = {text, $sformatf("; the address is offset %0d of landed message %011h of sender %0d",
                                    line, landed_bases[other][i], other)};
        end
      end
      foreach (sender[s].bases[i]) begin
        logic [41:0] line = address[47:6] - sender[s].bases[i];
        text = {text, $sformatf("; message %0d base %011h length %0d%s", i, sender[s].bases[i],
                                sender[s].lengths[i],
                                (line < 42'(sender[s].lengths[i])) ?
                                $sformatf(" holds this address at offset %0d", line) : "")};
      end
      foreach (landed_bases[s][i]) begin
        logic [41:0] line = address[47:6] - landed_bases[s][i];
        if (line < 42'(landed_lengths[s][i]))
          text = {text, $sformatf("; landed message base %011h holds it at offset %0d",
                                  landed_bases[s][i], line)};
      end
      return text;
    endfunction

    // Writes that are still required, for the over-commitment check
    function int required_writes();
      int total = 0;
      foreach (expected[i]) if (!expected[i].optional) total++;
      return total;
    endfunction

    function void drop_optional_writes();
      write_t kept[$];
      foreach (expected[i]) begin
        if (!expected[i].optional) kept.push_back(expected[i]);
      end
      expected = kept;
    endfunction

    function void check_writes_done();
      foreach (expected[i]) begin
        if (!expected[i].optional) begin
          fail($sformatf("%s: NoC write %012h never issued", where(expected[i].sender),
                         expected[i].address));
          break;
        end
      end
      expected.delete();
    endfunction

    // Frames cut by NoC backpressure halt their sender
    function void reconcile();
      int cut_senders[$];
      foreach (reconcile_frames[i]) begin
        int id = reconcile_frames[i];
        int s  = frame_owner[id];
        if (frame_landed[id] < frame_size[id]) begin
          drop_low++;
          if (sender[s].state == RUNNING || sender[s].state == STOPPED) begin
            retire(s);
            sender[s].state = HALTED;
          end
        end
        frame_landed.delete(id);
        frame_size.delete(id);
        frame_owner.delete(id);
      end
      reconcile_frames.delete();
      uncertain = 1'b0;
    endfunction

    function void report();
      int shown = 0;
      if (required_writes() > 0) $display("  port %0d: %0d NoC writes expected", port,
                                          required_writes());
      for (int s = 0; s < SENDERS; s++) begin
        SenderRecord r = sender[s];
        if (r.lengths.size() > 0 && shown < 4) begin
          shown++;
          $display("  port %0d sender %0d: state %0d epoch %0d, %0d messages, length %0d, granted %0d, landed %0d, outstanding %0d",
                   port, s, r.state, r.epoch, r.lengths.size(), r.lengths[0], r.grant_offset,
                   r.land_offset, r.outstanding);
        end
      end
    endfunction

    function int total_backlog();
      int total = 0;
      for (int s = 0; s < SENDERS; s++) total += sender[s].remaining_beats();
      return total;
    endfunction

    function bit all_landed();
      for (int s = 0; s < SENDERS; s++) begin
        if (sender[s].lengths.size() > 0) return 0;
      end
      return 1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Faults of sections 4.5 and 8.2
  // ---------------------------------------------------------------------------

  localparam int FAULT_OPCODE_GRANT   = 0;
  localparam int FAULT_OPCODE_ZERO    = 1;
  localparam int FAULT_ANNOUNCE_LONG  = 2;
  localparam int FAULT_ANNOUNCE_ERROR = 3;
  localparam int FAULT_LENGTH_ZERO    = 4;
  localparam int FAULT_HEADER_EOP     = 5;
  localparam int FAULT_BEATS_ZERO     = 6;
  localparam int FAULT_BEATS_65       = 7;
  localparam int FAULT_SHORT_PAYLOAD  = 8;
  localparam int FAULT_LONG_PAYLOAD   = 9;
  localparam int FAULT_HEADER_ERROR   = 10;
  localparam int FAULT_PAYLOAD_ERROR  = 11;
  localparam int FAULT_EOP_ERROR      = 12;
  localparam int FAULT_NINTH          = 13;
  localparam int FAULT_NOT_RUNNING    = 14;
  localparam int FAULT_OFFSET         = 15;
  localparam int FAULT_OUTSTANDING    = 16;
  localparam int FAULT_LENGTH         = 17;
  localparam int FAULT_KINDS          = 18;

  class Faults;
    // A frame from a known sender that breaks one rule of sections 4.5 or 8.2
    static function Frame fault_frame(PortModel model, int s, int kind);
      SenderRecord r = model.sender[s];
      Frame        frame;
      beat_t       beat;
      int          offset = r.land_offset;
      case (kind)
        FAULT_OPCODE_GRANT, FAULT_OPCODE_ZERO: begin
          frame = announce_frame(s, random_base(), 64);
          frame.beats[0].data[8*14 +: 8] = (kind == FAULT_OPCODE_GRANT) ? OP_GRANT : 8'h00;
        end
        FAULT_ANNOUNCE_LONG: begin
          frame = announce_frame(s, random_base(), 64);
          frame.beats[0].eop = 1'b0;
          frame.beats.push_back(payload_beat(1'b1, 0));
        end
        FAULT_ANNOUNCE_ERROR: begin
          frame = announce_frame(s, random_base(), 64);
          frame.beats[0].error = 1'b1;
        end
        FAULT_LENGTH_ZERO: frame = announce_frame(s, random_base(), 0);
        FAULT_HEADER_EOP: begin
          frame = new;
          beat  = data_header(s, r.epoch, offset, 1);
          beat.eop = 1'b1;
          frame.beats.push_back(beat);
        end
        FAULT_BEATS_ZERO: begin
          frame = data_frame(s, r.epoch, offset, 1, 0);
          frame.beats[0].data[8*20 +: 8] = 8'd0;
        end
        FAULT_BEATS_65:    frame = data_frame(s, r.epoch, offset, 65, 0);
        FAULT_SHORT_PAYLOAD: begin
          frame = data_frame(s, r.epoch, offset, 6, 0);
          frame.beats[0].data[8*20 +: 8] = 8'd10;
        end
        FAULT_LONG_PAYLOAD: begin
          frame = data_frame(s, r.epoch, offset, 6, 0);
          frame.beats[0].data[8*20 +: 8] = 8'd4;
        end
        FAULT_HEADER_ERROR: begin
          frame = data_frame(s, r.epoch, offset, 4, 0);
          frame.beats[0].error = 1'b1;
        end
        FAULT_PAYLOAD_ERROR: begin
          frame = data_frame(s, r.epoch, offset, 8, 0);
          frame.beats[4].error = 1'b1;
        end
        FAULT_EOP_ERROR: begin
          frame = data_frame(s, r.epoch, offset, 8, 0);
          frame.beats[8].error = 1'b1;
        end
        FAULT_NINTH:       frame = announce_frame(s, random_base(), 64);
        FAULT_NOT_RUNNING: frame = data_frame(s, r.epoch, 0, 1, 0);
        FAULT_OFFSET:      frame = data_frame(s, r.epoch, offset + 1, 2, 0);
        FAULT_OUTSTANDING: frame = data_frame(s, r.epoch, offset, r.outstanding + 1, 0);
        default:           frame = data_frame(s, r.epoch, r.lengths[0] - 2, 4, 0);
      endcase
      frame.name = $sformatf("fault %0d", kind);
      return frame;
    endfunction
  endclass

  PortModel models [PORTS];

  // ---------------------------------------------------------------------------
  // Bench settings common to the modules
  // ---------------------------------------------------------------------------

  class PortSettings;
    bit          generate_announces = 1'b0;
    logic [63:0] announce_mask      = '0;
    int          length_low         = 64;
    int          length_high        = 512;
    int          length_multiple    = 1;
    int          max_queued         = 2;
    int          backlog_limit      = 2000;
    int          wrap_percent       = 0;
    bit          respond            = 1'b1;
    int          round_trip_low     = 100;
    int          round_trip_high    = 100;
    int          empty_percent      = 0;
    bit          hold [SENDERS];
    bit          rx_enable          = 1'b1;
    bit          pause_frames       = 1'b0;
    bit          toggle_idle        = 1'b1;
    bit          random_controls    = 1'b0;
    int          tx_ready_mode      = 0;
    int          tx_ready_low_percent = 0;
    int          noc_ready_mode     = 0;
    int          noc_low_percent    = 0;
    bit          noc_force_low      = 1'b0;
  endclass

  PortSettings settings [PORTS];

endpackage
