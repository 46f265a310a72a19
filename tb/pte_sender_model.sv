// =============================================================================
// pte_sender_model.sv           Remote senders of one port on the MAC client
// =============================================================================

module pte_sender_model #(
  parameter int PORT = 0
) (
  input  logic         clk,
  output logic         rx_valid,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [5:0]   rx_empty,
  output logic         rx_error,
  output logic [511:0] rx_data,
  input  logic         tx_valid,
  input  logic         tx_sop,
  input  logic         tx_eop,
  input  logic [511:0] tx_data,
  output logic         tx_ready
);

  import pte_tb_pkg::*;

  Frame      injected[$];
  Frame      announces[$];
  response_t responses[$];
  Frame      current;
  int        current_index;
  longint    last_due;
  int        tx_low_left;

  initial begin
    rx_valid = 1'b0;
    rx_sop   = 1'b0;
    rx_eop   = 1'b0;
    rx_empty = '0;
    rx_error = 1'b0;
    rx_data  = '0;
    tx_ready = 1'b1;
    current  = null;
    last_due = 0;
    tx_low_left  = 0;
  end

  // ---------------------------------------------------------------------------
  // Controls for the test sequence
  // ---------------------------------------------------------------------------

  function automatic void inject(Frame frame);
    injected.push_back(frame);
  endfunction

  function automatic void flush_link();
    injected.delete();
    announces.delete();
    current = null;
  endfunction

  // Announcements not yet on the link are withdrawn before a command on their sender
  function automatic void cancel_announces(logic [63:0] mask);
    Frame kept[$];
    foreach (announces[i]) begin
      int s = int'(announces[i].beats[0].data[8*15 +: 8]);
      if (mask[s]) begin
        if (models[PORT].announces_in_flight[s] > 0) models[PORT].announces_in_flight[s]--;
      end else begin
        kept.push_back(announces[i]);
      end
    end
    announces = kept;
  endfunction

  function automatic void forget_responses();
    responses.delete();
  endfunction

  function automatic int waiting_responses();
    return responses.size();
  endfunction

  function automatic int unheld_responses();
    int total = 0;
    foreach (responses[i]) if (!settings[PORT].hold[responses[i].sender]) total++;
    return total;
  endfunction

  function automatic bit link_idle();
    return current == null && injected.size() == 0 && announces.size() == 0;
  endfunction

  function automatic int frames_waiting();
    return injected.size();
  endfunction

  function automatic bit all_sent();
    return link_idle() && responses.size() == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Announcement generator
  // ---------------------------------------------------------------------------

  function automatic void generate_announce();
    PortSettings settings_now = settings[PORT];
    PortModel    model        = models[PORT];
    SenderRecord record;
    int          s;
    int          length;
    logic [41:0] base;

    if (!settings_now.generate_announces || announces.size() > 1) return;
    s = random_range(0, SENDERS - 1);
    if (!settings_now.announce_mask[s]) return;
    record = model.sender[s];
    if (record.pending || !(record.state == STOPPED || record.state == RUNNING)) return;
    if (record.lengths.size() + model.announces_in_flight[s] >= settings_now.max_queued) return;

    // A message's slot is freed when its last beat reaches the NoC, up to the
    // data latency bound after the scoreboard saw it, so an announcement that
    // takes the eighth slot waits that long
    if (record.lengths.size() + model.announces_in_flight[s] >= QUEUE_DEPTH - 1 &&
        cycle - record.landed_cycle < 16) return;

    length = random_range(settings_now.length_low, settings_now.length_high);
    length = length - length % settings_now.length_multiple;
    if (length < 1) length = settings_now.length_multiple;
    if (model.total_backlog() + length > settings_now.backlog_limit) return;

    if (random_percent(settings_now.wrap_percent)) begin
      base = 42'h3FF_FFFF_FFFF - 42'(random_range(0, length - 1));
    end else begin
      base = {random32()[9:0], random32()};
    end
    announces.push_back(announce_frame(s, base, length));
    model.announces_in_flight[s]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Responses to grants
  // ---------------------------------------------------------------------------

  // A held sender blocks only its own later responses
  function automatic int ready_response();
    bit blocked [SENDERS];
    int limit = (responses.size() < 128) ? responses.size() : 128;
    for (int i = 0; i < limit; i++) begin
      if (responses[i].due > cycle) return -1;
      if (!settings[PORT].hold[responses[i].sender] && !blocked[responses[i].sender]) return i;
      blocked[responses[i].sender] = 1'b1;
    end
    return -1;
  endfunction

  function automatic void take_grant();
    PortSettings settings_now = settings[PORT];
    int          s;
    logic [7:0]  epoch;
    int          offset;
    int          beats;
    response_t   response;
    void'(models[PORT].grant(tx_data, s, epoch, offset, beats));
    if (!settings_now.respond || s >= SENDERS || beats < 1 || beats > 64) return;
    response.due    = cycle + random_range(settings_now.round_trip_low, settings_now.round_trip_high);
    if (response.due < last_due) response.due = last_due;
    last_due        = response.due;
    response.sender = s;
    response.epoch  = epoch;
    response.offset = offset;
    response.beats  = beats;
    responses.push_back(response);
  endfunction

  // ---------------------------------------------------------------------------
  // Link
  // ---------------------------------------------------------------------------

  function automatic void next_frame();
    int index;
    if (settings[PORT].pause_frames) begin
      current = null;
      return;
    end
    if (injected.size() > 0 && injected[0].start_cycle <= cycle) begin
      current = injected.pop_front();
    end else if (injected.size() > 0 && injected[0].start_cycle > cycle &&
                 injected[0].start_cycle - cycle < 70 && announces.size() == 0) begin
      // Keep the link free for a frame that must start on its cycle
      current = null;
    end else if (announces.size() > 0) begin
      current = announces.pop_front();
    end else begin
      index = ready_response();
      if (index >= 0) begin
        response_t response = responses[index];
        int        empty = 0;
        responses.delete(index);
        if (random_percent(settings[PORT].empty_percent)) empty = random_range(1, 63);
        current = data_frame(response.sender, response.epoch, response.offset, response.beats,
                             empty);
      end
    end
    current_index = 0;
    if (current != null) current.sent_cycle = cycle;
  endfunction

  function automatic void drive_link();
    beat_t beat;
    bit    valid = 1'b0;
    bit    taken;
    if (core_in_reset || !settings[PORT].rx_enable) begin
      current = null;
    end else begin
      if (current == null) next_frame();
      if (current != null) begin
        beat  = current.beats[current_index];
        valid = 1'b1;
        current_index++;
        if (current_index >= current.beats.size()) current = null;
      end
    end

    rx_valid = valid;
    if (valid) begin
      rx_sop   = beat.sop;
      rx_eop   = beat.eop;
      rx_empty = (settings[PORT].random_controls && !beat.eop) ? 6'(random32()) : beat.empty;
      rx_error = beat.error;
      rx_data  = beat.data;
    end else begin
      if (settings[PORT].toggle_idle) rx_data = random_beat();
      if (settings[PORT].random_controls) begin
        rx_sop   = random32()[0];
        rx_eop   = random32()[0];
        rx_empty = 6'(random32());
        rx_error = random32()[0];
      end else begin
        rx_sop   = 1'b0;
        rx_eop   = 1'b0;
        rx_empty = '0;
        rx_error = 1'b0;
      end
    end

    // A beat is taken from the fourth edge after the core reset ends
    taken = valid && !core_in_reset && cycle >= core_release_cycle + 3;
    if (taken) models[PORT].rx_beat(beat);
  endfunction

  // ---------------------------------------------------------------------------
  // Every core cycle: outputs of this cycle, then inputs for it
  // ---------------------------------------------------------------------------

  function automatic void step();
    bit ready;

    // TX ready
    ready = 1'b1;
    if (settings[PORT].tx_ready_mode == 2) begin
      ready = 1'b0;
    end else if (settings[PORT].tx_ready_mode == 1) begin
      if (tx_low_left > 0) begin
        ready = 1'b0;
        tx_low_left--;
      end else if (random_percent(settings[PORT].tx_ready_low_percent)) begin
        ready = 1'b0;
        tx_low_left = random_range(0, 15);
      end
    end
    tx_ready = ready;

    // Grant frames
    if (checking) begin
      if (tx_sop !== tx_valid || tx_eop !== tx_valid) begin
        fail($sformatf("port %0d: TX sop %b eop %b with valid %b", PORT, tx_sop, tx_eop,
                       tx_valid));
      end
      if (core_in_reset && cycle >= core_reset_start + 4) begin
        if (tx_valid !== 1'b0) fail($sformatf("port %0d: TX valid during core reset", PORT));
      end else if (tx_valid === 1'b1 && ready && !core_in_reset) begin
        take_grant();
      end else if (ready && !core_in_reset) begin
        models[PORT].no_grant_cycle();
      end
    end

    generate_announce();
    drive_link();
  endfunction

  always @(negedge clk) step();

endmodule
