// =============================================================================
// pte_grant_state.sv            Grant and receive words, checks, returns
// =============================================================================

module pte_grant_state (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [6:0]   token_size,
  input  logic [6:0]   eligible_token,
  input  logic [15:0]  link_limit,

  input  logic         pool_room,
  output logic         pool_debit,
  output logic [13:0]  pool_return,
  output logic [15:0]  link_count,

  output logic         pick_enable,
  input  logic         pick_valid,
  input  logic [5:0]   pick_sender,

  input  logic [127:0] state_flat,
  input  logic [511:0] epoch_flat,
  input  logic [511:0] outstanding_flat,
  input  logic [63:0]  word0_valid,
  input  logic [63:0]  word1_valid,
  input  logic [63:0]  epoch_event,
  input  logic [63:0]  epoch_stepped,
  input  logic [127:0] judged_state_flat,
  input  logic [127:0] judged_steps_flat,
  input  logic         epoch_base_load,
  input  logic [13:0]  release_beats,
  output logic [8:0]   release_kept,

  output logic [63:0]  pick_stage,
  output logic [63:0]  read_stage,
  output logic [63:0]  grant_stage,

  output logic         refresh_valid,
  output logic [5:0]   refresh_sender,
  output logic [3:0]   refresh_chunks,

  output logic         load_commit,
  output logic [5:0]   load_sender,
  output logic [63:0]  load_onehot,
  output logic [3:0]   load_chunks,
  output logic         load_accept,

  output logic         word0_write,
  output logic [5:0]   word0_sender,
  output logic         word1_write,
  output logic [5:0]   word1_sender,

  output logic [63:0]  error_halt,
  output logic [1:0]   error_count,
  output logic         landed_current,

  input  logic         command_apply,
  input  logic [63:0]  loaded,
  input  logic         announce_empty,
  input  logic         announce_full,
  input  logic [5:0]   announce_sender,
  input  logic [63:0]  announce_onehot,
  input  logic [63:0]  announce_descriptor,

  input  logic         load_busy,
  input  logic         pending_valid,
  input  logic [5:0]   pending_sender,
  input  logic [57:0]  pending_descriptor,

  input  logic         announce_valid,
  input  logic         header_valid,
  input  logic [5:0]   header_sender,
  input  logic [7:0]   header_epoch,
  input  logic [15:0]  header_offset,
  input  logic [6:0]   header_beats,
  input  logic         payload_valid,
  input  logic         payload_last,
  input  logic         payload_eop,
  input  logic         fault_valid,
  input  logic [5:0]   fault_sender,
  input  logic         fault_data,
  input  logic [7:0]   fault_epoch,
  input  logic         cut_valid,
  input  logic         discard_valid,
  input  logic         malformed_event,

  output logic         check_valid,
  output logic         check_accept,
  output logic [5:0]   check_sender,
  output logic [41:0]  check_address,

  input  logic         landed_event,
  input  logic [5:0]   landed_sender,
  input  logic         noc_fault_valid,
  input  logic [5:0]   noc_fault_sender,

  input  logic [2:0]   grant_free,
  output logic         grant_valid,
  output logic [5:0]   grant_sender,
  output logic [7:0]   grant_epoch,
  output logic [15:0]  grant_offset,
  output logic [6:0]   grant_beats,

  output logic         stale_event,
  output logic [6:0]   stale_beats
);

  localparam int unsigned SENDERS = 64;
  localparam int unsigned RECORDS = 4;

  localparam logic [1:0] DISABLED = 2'd0;
  localparam logic [1:0] STOPPED  = 2'd1;
  localparam logic [1:0] RUNNING  = 2'd2;

  // Word 0: 39:32 epoch, 31:16 beats left to grant, 15:0 next grant offset
  // Word 1: 63:58 epoch (low six bits), 57:42 next expected offset, 41:0
  // landing address of the next expected beat
  // The valid bits are cleared at every epoch step, so six epoch bits in
  // word 1 only have to tell apart writes that were in flight at the step.

  // Chunks in a count of beats, from the multiples of the chunk size, 8
  // standing for 8 or more
  logic [7:0][9:0] token_multiple;

  always_comb begin
    for (int multiple = 0; multiple < 8; multiple++) begin
      token_multiple[multiple] = 10'(multiple) * {3'd0, token_size};
    end
  end

  function automatic logic [3:0] chunk_count(input logic [15:0] beats, input logic [7:0][9:0] multiples);
    logic [3:0] chunks;
    chunks = 4'd0;
    for (int multiple = 0; multiple < 8; multiple++) begin
      chunks = chunks + 4'(beats > {6'd0, multiples[multiple]});
    end
    return chunks;
  endfunction

  // ---------------------------------------------------------------------------
  // Pick register (edge p+1)
  // ---------------------------------------------------------------------------

  // The pick register holds the sender and no epoch. The epoch is read in
  // the next cycle, and a step of the epoch in the pick's own cycle marks
  // the pick stale, so that no 64-way select follows the pick.
  logic       pick_held_valid;
  logic [5:0] pick_held_sender;
  logic [6:0] pick_held_token;
  logic       base_load_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_held_valid <= 1'b0;
      pool_debit      <= 1'b0;
      base_load_held  <= 1'b0;
    end else begin
      pick_held_valid <= pick_valid;
      pool_debit      <= pick_valid;
      base_load_held  <= epoch_base_load;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      pick_held_sender <= pick_sender;
    end
  end

  // The size of the pick's room check is taken in every cycle, so that the
  // pick's valid gains no further load.
  always_ff @(posedge clk) begin
    pick_held_token <= eligible_token;
  end

  // ---------------------------------------------------------------------------
  // Word 0 read (edge p+2)
  // ---------------------------------------------------------------------------

  logic        write0_valid;
  logic [5:0]  write0_sender;
  logic [63:0] write0_data;
  logic [63:0] write0_prior_data;
  logic [63:0] word0_read;

  pte_rf_64x64 u_word0 (
    .clk           (clk),
    .read_enable   (pick_held_valid),
    .read_address  (pick_held_sender),
    .read_data     (word0_read),
    .write_enable  (write0_valid),
    .write_address (write0_sender),
    .write_data    (write0_data)
  );

  // The sender's epoch, the bypass selects and the valid bit are settled here
  // for the compute stage, which then needs no 64-way select. A grant stays
  // current while its sender's epoch does not move after the pick.
  logic       read_held_valid;
  logic [5:0] read_held_sender;
  logic [6:0] read_held_token;
  logic [7:0] read_held_epoch;
  logic       read_held_fresh;
  logic       read_held_word_valid;
  logic       read_write0_same;
  logic       read_prior_match;
  logic [5:0] write0_sender_next;

  assign write0_sender_next = read_held_valid ? read_held_sender : load_sender;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held_valid <= 1'b0;
    end else begin
      read_held_valid <= pick_held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_held_valid) begin
      read_held_sender <= pick_held_sender;
      read_held_token  <= pick_held_token;
      read_held_epoch  <= epoch_flat[8*pick_held_sender +: 8];
    end
  end

  always_ff @(posedge clk) begin
    read_held_fresh      <= !epoch_stepped[pick_held_sender] && !epoch_event[pick_held_sender]
                          && !base_load_held && !epoch_base_load;
    read_held_word_valid <= word0_valid[pick_held_sender]
                          || (write0_valid && (write0_sender == pick_held_sender));
    read_write0_same     <= (write0_sender_next == pick_held_sender);
    read_prior_match     <= write0_valid && (write0_sender == pick_held_sender);
  end

  // ---------------------------------------------------------------------------
  // Grant compute (edge p+3)
  // ---------------------------------------------------------------------------

  // The write register holds the update to be written on the next edge, and
  // the prior register the one written on the read's own edge, whose read
  // data the macro leaves undefined. Together they cover every update in
  // flight.
  logic        select_write;
  logic        select_prior;
  logic        select_read;
  logic [63:0] word0_now;

  assign select_write = write0_valid && read_write0_same;
  assign select_prior = !select_write && read_prior_match;
  assign select_read  = !select_write && !read_prior_match;

  always_comb begin
    if (select_write) begin
      word0_now = write0_data;
    end else if (select_prior) begin
      word0_now = write0_prior_data;
    end else begin
      word0_now = word0_read;
    end
  end

  logic        word0_current;
  logic        compute_current;
  logic [15:0] word_left;
  logic [15:0] word_offset;
  logic        left_within_token;
  logic [15:0] compute_left;
  logic [6:0]  compute_beats;
  logic        compute_real;

  assign word_left         = word0_now[31:16];
  assign word_offset       = word0_now[15:0];
  assign word0_current     = read_held_word_valid && (word0_now[39:32] == read_held_epoch);
  assign compute_current   = read_held_valid && read_held_fresh && !epoch_event[read_held_sender];
  assign left_within_token = (word_left <= {9'd0, read_held_token});
  assign compute_left      = word0_current ? word_left : 16'd0;
  assign compute_real      = compute_current && word0_current && (word_left != 16'd0);

  // The chunk takes the size that its pick carried, never a later
  // TOKEN_SIZE, because the pick's room check counted on that size.
  always_comb begin
    if (!word0_current) begin
      compute_beats = 7'd0;
    end else if (left_within_token) begin
      compute_beats = word_left[6:0];
    end else begin
      compute_beats = read_held_token;
    end
  end

  // The updated word is worked out for each of its three sources, the macro
  // and both write registers, and the source is selected last, so that the
  // macro's read data meets only the arithmetic. A chunk that takes every
  // beat left ends the message, and the offset it leaves is never used.
  function automatic logic [31:0] word_after_grant(input logic [31:0] word, input logic [6:0] token);
    logic [15:0] left;
    logic [15:0] offset;
    left   = word[31:16];
    offset = word[15:0];
    return {(left <= {9'd0, token}) ? 16'd0 : left - {9'd0, token}, offset + {9'd0, token}};
  endfunction

  logic [31:0] after_read;
  logic [31:0] after_write;
  logic [31:0] after_prior;

  assign after_read  = word_after_grant(word0_read[31:0], read_held_token);
  assign after_write = word_after_grant(write0_data[31:0], read_held_token);
  assign after_prior = word_after_grant(write0_prior_data[31:0], read_held_token);

  // Chunks left before this grant, for the eligibility in the next cycle
  // They are counted in the grant's own size, so that a message's last
  // refresh leaves no chunk to pick exactly when its grant takes every beat.
  logic [7:0][9:0] pick_multiple;

  always_comb begin
    for (int multiple = 0; multiple < 8; multiple++) begin
      pick_multiple[multiple] = 10'(multiple) * {3'd0, read_held_token};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_valid <= 1'b0;
    end else begin
      refresh_valid <= compute_current;
    end
  end

  always_ff @(posedge clk) begin
    refresh_sender <= read_held_sender;
    refresh_chunks <= chunk_count(compute_left, pick_multiple);
  end

  logic [63:0] word0_granted;

  assign word0_granted = {24'd0,
                          word0_now[39:32],
                          ({32{select_read}}  & after_read)
                        | ({32{select_write}} & after_write)
                        | ({32{select_prior}} & after_prior)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= compute_real;
    end
  end

  always_ff @(posedge clk) begin
    if (read_held_valid) begin
      grant_sender <= read_held_sender;
      grant_epoch  <= read_held_epoch;
      grant_offset <= word_offset;
      grant_beats  <= compute_beats;
    end
  end

  // Unused part of the pick's 64-beat debit
  logic [6:0] compute_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_return <= 7'd0;
    end else if (!read_held_valid) begin
      compute_return <= 7'd0;
    end else if (compute_real) begin
      compute_return <= 7'd64 - compute_beats;
    end else begin
      compute_return <= 7'd64;
    end
  end

  // ---------------------------------------------------------------------------
  // Stages in flight
  // ---------------------------------------------------------------------------

  assign pick_stage  = {SENDERS{pick_held_valid}} & (64'd1 << pick_held_sender);
  assign read_stage  = {SENDERS{read_held_valid}} & (64'd1 << read_held_sender);
  assign grant_stage = {SENDERS{grant_valid}}     & (64'd1 << grant_sender);

  // ---------------------------------------------------------------------------
  // Word 1 read (edge y+1 for a header classified at edge y)
  // ---------------------------------------------------------------------------

  logic        write1_valid;
  logic [5:0]  write1_sender;
  logic [63:0] write1_data;
  logic [63:0] write1_prior_data;
  logic [63:0] word1_read;

  pte_rf_64x64 u_word1 (
    .clk           (clk),
    .read_enable   (header_valid),
    .read_address  (header_sender),
    .read_data     (word1_read),
    .write_enable  (write1_valid),
    .write_address (write1_sender),
    .write_data    (write1_data)
  );

  logic        header_held_valid;
  logic [5:0]  header_held_sender;
  logic [7:0]  header_held_epoch;
  logic [15:0] header_held_offset;
  logic [6:0]  header_held_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_held_valid <= 1'b0;
    end else begin
      header_held_valid <= header_valid;
    end
  end

  // The outstanding beats of the header's sender as they stand in the check
  // cycle, registered with the header so that the check needs no 64-way
  // select
  logic [7:0] check_outstanding;
  logic [7:0] header_outstanding;
  logic       header_granted;
  logic       header_landed;

  assign header_outstanding = outstanding_flat[8*header_sender +: 8];
  assign header_granted     = grant_valid && (grant_sender == header_sender);
  assign header_landed      = landed_event && landed_current && (landed_sender == header_sender);

  always_ff @(posedge clk) begin
    if (epoch_stepped[header_sender]) begin
      check_outstanding <= 8'd0;
    end else begin
      check_outstanding <= header_outstanding + (header_granted ? {1'b0, grant_beats} : 8'd0)
                         - 8'(header_landed);
    end
  end

  // The bypass selects and the valid bit of word 1 are settled as the header
  // is held, like those of word 0
  logic       header_word_valid;
  logic       header_write1_same;
  logic       header_prior_match;
  logic [5:0] write1_sender_next;

  assign write1_sender_next = (check_valid && check_accept) ? check_sender : load_sender;

  always_ff @(posedge clk) begin
    header_word_valid  <= word1_valid[header_sender]
                        || (write1_valid && (write1_sender == header_sender));
    header_write1_same <= (write1_sender_next == header_sender);
    header_prior_match <= write1_valid && (write1_sender == header_sender);
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      header_held_sender <= header_sender;
      header_held_epoch  <= header_epoch;
      header_held_offset <= header_offset;
      header_held_beats  <= header_beats;
    end
  end

  // ---------------------------------------------------------------------------
  // Landing records
  // ---------------------------------------------------------------------------

  // One record for every accepted frame whose beats have not all landed. It
  // tells whether a landed beat still counts against its sender, and which
  // beats a drop or halt must leave to the landings.
  logic       record_valid   [RECORDS];
  logic [5:0] record_sender  [RECORDS];
  logic       record_stale   [RECORDS];
  logic [6:0] record_expect  [RECORDS];
  logic [6:0] record_arrived [RECORDS];
  logic [6:0] record_landed  [RECORDS];
  logic       record_ended   [RECORDS];
  logic       record_cut     [RECORDS];
  logic       record_fresh   [RECORDS];
  logic       record_open    [RECORDS];
  logic [1:0] record_head;
  logic [1:0] record_tail;

  // Beats of accepted frames not yet landed, for the header being checked.
  // Each record keeps its beats still to land in a register of its own, and
  // the records of the header's sender are found as the header is held.
  logic [6:0] record_left        [RECORDS];
  logic [5:0] record_sender_next [RECORDS];
  logic       record_match       [RECORDS];
  logic [8:0] check_landing;

  always_ff @(posedge clk) begin
    for (int record = 0; record < RECORDS; record++) begin
      record_match[record] <= (record_sender_next[record] == header_sender);
    end
  end

  always_comb begin
    check_landing = 9'd0;
    for (int record = 0; record < RECORDS; record++) begin
      if (record_valid[record] && !record_stale[record] && !record_cut[record] && record_match[record]) begin
        check_landing = check_landing + {2'd0, record_left[record]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Header check (edge y+2)
  // ---------------------------------------------------------------------------

  logic [63:0] word1_now;

  always_comb begin
    if (write1_valid && header_write1_same) begin
      word1_now = write1_data;
    end else if (header_prior_match) begin
      word1_now = write1_prior_data;
    end else begin
      word1_now = word1_read;
    end
  end

  logic [1:0]  check_state;
  logic [7:0]  check_epoch;
  logic [1:0]  check_steps;
  logic        word1_current;
  logic [15:0] check_expected;
  logic [41:0] check_next_address;
  logic [8:0]  check_claimed;
  logic        check_beats_over;
  logic        check_stale;
  logic        check_fail;
  logic        check_pass;

  assign check_state        = judged_state_flat[2*header_held_sender +: 2];
  assign check_epoch        = epoch_flat[8*header_held_sender +: 8];
  assign check_steps        = judged_steps_flat[2*header_held_sender +: 2];
  assign word1_current      = header_word_valid && (word1_now[63:58] == check_epoch[5:0]);
  assign check_expected     = word1_now[57:42];
  assign check_next_address = word1_now[41:0];

  // The frame's beats and those of the sender's accepted frames still to
  // land must not pass its granted beats
  assign check_claimed    = {2'd0, header_held_beats} + check_landing;
  assign check_beats_over = (check_claimed > {1'b0, check_outstanding});

  // A header is judged against the state and epoch that this cycle's halt
  // and command leave, ahead of any reset or announcement of the cycle. A
  // step of the cycle leaves no sender RUNNING, so word 1 is read only
  // when there is none. The epoch distance is taken from flops, so that
  // the late step count meets only its last two bits.
  logic [7:0] check_distance;

  assign check_distance = header_held_epoch - check_epoch;
  assign check_stale    = (check_state == DISABLED) || (check_distance != {6'd0, check_steps});
  assign check_fail  = (check_state != RUNNING) || !word1_current
                     || (header_held_offset != check_expected) || check_beats_over;
  assign check_pass  = header_held_valid && !check_stale && !check_fail;

  logic        verdict_stale;
  logic [6:0]  verdict_beats;
  logic        verdict_carry;
  logic [5:0]  verdict_word_epoch;
  logic [15:0] verdict_expected;
  logic        verdict_write;

  // The accepted frame's word 1 update is written from the verdict stage.
  // Headers of one sender are at least two cycles apart, so the next check
  // of the same sender finds it in a write register.
  assign verdict_write = check_valid && check_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid   <= 1'b0;
      check_accept  <= 1'b0;
      verdict_stale <= 1'b0;
    end else begin
      check_valid   <= header_held_valid;
      check_accept  <= check_pass;
      verdict_stale <= header_held_valid && check_stale;
    end
  end

  always_ff @(posedge clk) begin
    if (header_held_valid) begin
      check_sender       <= header_held_sender;
      check_address      <= check_next_address;
      verdict_beats      <= header_held_beats;
      verdict_carry      <= ({1'b0, check_next_address[6:0]} + {1'b0, header_held_beats}) > 8'd127;
      verdict_word_epoch <= word1_now[63:58];
      verdict_expected   <= check_expected + {9'd0, header_held_beats};
    end
  end

  // ---------------------------------------------------------------------------
  // Aligned parser events
  // ---------------------------------------------------------------------------

  // Payload beats and faults are delayed two cycles, to meet the verdict of
  // their own header.
  logic       early_payload;
  logic       early_last;
  logic       early_fault;
  logic       early_start;
  logic       aligned_payload;
  logic       aligned_last;
  logic       aligned_fault;
  logic       aligned_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_payload   <= 1'b0;
      early_fault     <= 1'b0;
      early_start     <= 1'b0;
      aligned_payload <= 1'b0;
      aligned_fault   <= 1'b0;
      aligned_start   <= 1'b0;
    end else begin
      early_payload   <= payload_valid;
      early_fault     <= fault_valid;
      early_start     <= announce_valid || header_valid || malformed_event;
      aligned_payload <= early_payload;
      aligned_fault   <= early_fault;
      aligned_start   <= early_start;
    end
  end

  always_ff @(posedge clk) begin
    early_last   <= payload_last;
    aligned_last <= early_last;
  end

  // ---------------------------------------------------------------------------
  // Frame being received
  // ---------------------------------------------------------------------------

  logic       receive_active;
  logic       receive_accepted;
  logic [1:0] receive_record;

  logic receive_arrival;
  logic receive_cut;
  logic receive_end;

  // Any fault or frame start during a frame cuts that frame, whichever
  // sender the fault names
  assign receive_arrival = aligned_payload && receive_active && receive_accepted;
  assign receive_cut     = receive_active && (aligned_fault || aligned_start);
  assign receive_end     = receive_cut || (aligned_payload && aligned_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_active <= 1'b0;
    end else if (check_valid) begin
      receive_active <= 1'b1;
    end else if (receive_end) begin
      receive_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      receive_accepted <= check_accept;
      receive_record   <= record_tail;
    end
  end

  // Beats of an accepted frame that never arrive are returned by the cut
  logic       parser_cut;
  logic       parser_cut_stale;
  logic [6:0] parser_cut_beats;

  assign parser_cut       = receive_cut && receive_accepted
                          && !record_ended[receive_record] && !record_cut[receive_record];
  assign parser_cut_stale = record_stale[receive_record];
  assign parser_cut_beats = record_expect[receive_record] - record_arrived[receive_record];

  // ---------------------------------------------------------------------------
  // Landing side
  // ---------------------------------------------------------------------------

  logic       noc_fault_held;
  logic [5:0] noc_fault_held_sender;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_fault_held <= 1'b0;
    end else begin
      noc_fault_held <= noc_fault_valid;
    end
  end

  always_ff @(posedge clk) begin
    noc_fault_held_sender <= noc_fault_sender;
  end

  // A record is open while beats of it may still land. The flag is a
  // register, so that the owner of a landed beat is found from flops.
  logic       landing_found;
  logic [1:0] landing_record;

  // Beats land in the order of their frames, so the oldest open record owns them
  always_comb begin
    landing_found  = 1'b0;
    landing_record = record_head;
    for (int step = RECORDS - 1; step >= 0; step--) begin
      if (record_open[2'(record_head + 2'(step))]) begin
        landing_found  = 1'b1;
        landing_record = 2'(record_head + 2'(step));
      end
    end
  end

  assign landed_current = landing_found && !record_stale[landing_record];

  logic [6:0] noc_expect;
  logic       noc_cut;
  logic       noc_cut_stale;
  logic [6:0] noc_cut_beats;
  logic       noc_halt;
  logic [5:0] noc_halt_sender;

  assign noc_expect      = (parser_cut && (receive_record == landing_record))
                         ? record_arrived[landing_record] : record_expect[landing_record];
  assign noc_cut         = noc_fault_held && landing_found;
  assign noc_cut_stale   = record_stale[landing_record];
  assign noc_cut_beats   = noc_expect - record_landed[landing_record];
  assign noc_halt_sender = landing_found ? record_sender[landing_record] : noc_fault_held_sender;
  assign noc_halt        = noc_fault_held && !(landing_found && noc_cut_stale)
                         && (judged_steps_flat[2*noc_halt_sender +: 2] == 2'd0);

  // ---------------------------------------------------------------------------
  // Record update
  // ---------------------------------------------------------------------------

  logic record_create;
  logic record_pop;

  assign record_create = check_valid && check_accept;
  assign record_pop    = record_valid[record_head] && record_ended[record_head] && !record_open[record_head];

  for (genvar record = 0; record < RECORDS; record++) begin : g_record
    logic       created;
    logic       popped;
    logic       arrives;
    logic       cut_here;
    logic       lands;
    logic       noc_here;
    logic       valid_next;
    logic [6:0] expect_next;
    logic [6:0] arrived_next;
    logic [6:0] landed_next;
    logic       ended_next;
    logic       cut_next;

    assign created  = record_create && (record_tail == 2'(record));
    assign popped   = record_pop && (record_head == 2'(record));
    assign arrives  = receive_arrival && (receive_record == 2'(record));
    assign cut_here = parser_cut && (receive_record == 2'(record));
    assign lands    = landed_event && landing_found && (landing_record == 2'(record));
    assign noc_here = noc_cut && (landing_record == 2'(record));

    assign record_sender_next[record] = created ? check_sender : record_sender[record];

    always_comb begin
      valid_next   = created || (record_valid[record] && !popped);
      expect_next  = record_expect[record];
      arrived_next = record_arrived[record] + 7'(arrives);
      landed_next  = record_landed[record] + 7'(lands);
      ended_next   = record_ended[record];
      cut_next     = record_cut[record] || noc_here;
      if (created) begin
        expect_next  = verdict_beats;
        arrived_next = 7'd0;
        landed_next  = 7'd0;
        ended_next   = 1'b0;
        cut_next     = 1'b0;
      end else if (cut_here) begin
        expect_next  = record_arrived[record];
        ended_next   = 1'b1;
      end else if (arrives && (record_arrived[record] + 7'd1 >= record_expect[record])) begin
        ended_next   = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_valid[record] <= 1'b0;
        record_open[record]  <= 1'b0;
      end else begin
        record_valid[record] <= valid_next;
        record_open[record]  <= valid_next && !cut_next && !(ended_next && (landed_next >= expect_next));
      end
    end

    always_ff @(posedge clk) begin
      record_expect[record]  <= expect_next;
      record_left[record]    <= expect_next - landed_next;
      record_arrived[record] <= arrived_next;
      record_landed[record]  <= landed_next;
      record_ended[record]   <= ended_next;
      record_cut[record]     <= cut_next;
      if (created) begin
        record_sender[record] <= check_sender;
        record_stale[record]  <= epoch_event[check_sender];
        record_fresh[record]  <= epoch_event[check_sender];
      end else begin
        record_stale[record]  <= record_stale[record] || epoch_event[record_sender[record]];
        record_fresh[record]  <= !record_stale[record] && epoch_event[record_sender[record]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head <= 2'd0;
      record_tail <= 2'd0;
    end else begin
      record_head <= record_head + 2'(record_pop);
      record_tail <= record_tail + 2'(record_create);
    end
  end

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  // Errors are raised in the cycle that the parser shows them and take
  // effect on the next edge, so that the next frame already sees the halt.
  // A fault of the open data frame is an error only if its header was
  // accepted. In the cycle of the header check the fault is settled with the
  // check, and later from the registered verdict.
  logic frame_open;
  logic frame_accepted;
  logic open_fault;
  logic start_fault;
  logic start_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (header_valid) begin
      frame_open <= 1'b1;
    end else if (announce_valid || malformed_event || fault_valid || cut_valid
                 || (payload_valid && payload_eop)) begin
      frame_open <= 1'b0;
    end
  end

  // Any step of the sender makes the open frame stale
  always_ff @(posedge clk) begin
    if (header_held_valid) begin
      frame_accepted <= check_pass && !epoch_event[header_held_sender];
    end else if (epoch_event[header_held_sender]) begin
      frame_accepted <= 1'b0;
    end
  end

  // A fault at a sop belongs to the frame that starts there, and any other
  // to the open frame. A ninth descriptor is an announcement, so it never
  // steps the epoch in a start fault's cycle.
  assign open_fault  = frame_open && (cut_valid || fault_valid);
  assign start_fault = fault_valid && (cut_valid || !frame_open);

  logic        header_halt;
  logic [63:0] judged_open;

  // The halt is applied in the next cycle, after this cycle's reset, so an
  // error that finds its sender HALTED only counts and asks for no halt
  for (genvar sender = 0; sender < SENDERS; sender++) begin : g_judged
    assign judged_open[sender] = (judged_state_flat[2*sender +: 2] == STOPPED)
                              || (judged_state_flat[2*sender +: 2] == RUNNING);
  end

  assign header_halt = header_held_valid ? (!check_stale && (check_fail || open_fault))
                                         : (open_fault && frame_accepted && (check_steps == 2'd0));

  // A fault at a data header is judged against the epoch that this cycle's
  // halt and command leave, and also after a halt of its own sender that
  // this cycle raises for the open frame or a NoC drop. That halt takes
  // effect only at the next edge, where a well-formed header's check would
  // already see it. A header whose sender the cycle leaves DISABLED, or
  // whose epoch is another, is stale and no error.
  logic [7:0] start_distance;
  logic [1:0] start_steps;
  logic       start_stale_alone;
  logic       start_stale_after;
  logic       noc_same_halt;
  logic       header_same_sender;
  logic       start_same_halt;

  assign start_distance    = fault_epoch - epoch_flat[8*fault_sender +: 8];
  assign start_steps       = judged_steps_flat[2*fault_sender +: 2];
  assign start_stale_alone = fault_data
                           && ((judged_state_flat[2*fault_sender +: 2] == DISABLED)
                           || (start_distance != {6'd0, start_steps}));
  assign start_stale_after = fault_data && (start_distance != ({6'd0, start_steps} + 8'd1));

  // The same-cycle halt arrives late, so both verdicts are formed first and
  // it only selects between them. A NoC halt of the fault's own sender is
  // found from that sender's steps, which equal those of noc_halt.
  assign noc_same_halt      = noc_fault_held && !(landing_found && noc_cut_stale)
                            && (noc_halt_sender == fault_sender) && (start_steps == 2'd0);
  assign header_same_sender = header_held_sender == fault_sender;
  assign start_same_halt    = judged_open[fault_sender]
                            && ((header_halt && header_same_sender) || noc_same_halt);
  assign start_stale        = start_same_halt ? start_stale_after : start_stale_alone;

  // Error count by the header's halt
  logic [1:0] count_after_header;
  logic [1:0] count_alone;

  assign count_after_header = 2'd1 + 2'(start_fault
                            && !((judged_open[fault_sender] && (header_same_sender || noc_same_halt))
                                 ? start_stale_after : start_stale_alone));
  assign count_alone        = 2'(start_fault
                            && !((judged_open[fault_sender] && noc_same_halt)
                                 ? start_stale_after : start_stale_alone));

  // The start fault's own halt bit uses the verdict without the same-cycle
  // halt. Where the two differ, that halt already sets the same sender's bit.
  logic start_halt_alone;

  assign start_halt_alone = start_fault && !start_stale_alone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_halt  <= 64'd0;
      error_count <= 2'd0;
    end else begin
      error_halt  <= (({SENDERS{header_halt}}      & (64'd1 << header_held_sender))
                   |  ({SENDERS{start_halt_alone}} & (64'd1 << fault_sender))
                   |  ({SENDERS{noc_halt}}         & (64'd1 << noc_halt_sender)))
                   & judged_open;
      error_count <= header_halt ? count_after_header : count_alone;
    end
  end

  // ---------------------------------------------------------------------------
  // Stale events
  // ---------------------------------------------------------------------------

  // The beats that follow a stale data header's fault count as stale
  logic discard_stale;
  logic stale_discard;

  always_ff @(posedge clk) begin
    if (start_fault) begin
      discard_stale <= start_stale;
    end
  end

  assign stale_discard = discard_valid && discard_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_event <= 1'b0;
    end else begin
      stale_event <= verdict_stale || stale_discard;
    end
  end

  always_ff @(posedge clk) begin
    stale_beats <= (verdict_stale ? verdict_beats : 7'd0) + 7'(stale_discard);
  end

  // ---------------------------------------------------------------------------
  // Returns and link count
  // ---------------------------------------------------------------------------

  // A drop or halt releases the sender's outstanding beats in the next
  // cycle, less the beats of its accepted frames that will still land. Those
  // are the records that went stale at the last edge.
  logic [8:0] landing_kept;

  always_comb begin
    landing_kept = 9'd0;
    for (int record = 0; record < RECORDS; record++) begin
      if (record_valid[record] && record_fresh[record] && !record_cut[record]) begin
        landing_kept = landing_kept + {2'd0, record_left[record]};
      end
    end
  end

  // Aligned with the last stage of the release sum, which subtracts them
  logic [8:0] landing_kept_delay [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_kept_delay[0] <= 9'd0;
      landing_kept_delay[1] <= 9'd0;
    end else begin
      landing_kept_delay[0] <= landing_kept;
      landing_kept_delay[1] <= landing_kept_delay[0];
    end
  end

  assign release_kept = landing_kept_delay[1];

  logic [7:0] cut_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_return <= 8'd0;
    end else begin
      cut_return <= ((parser_cut && parser_cut_stale) ? {1'b0, parser_cut_beats} : 8'd0)
                  + ((noc_cut && noc_cut_stale)       ? {1'b0, noc_cut_beats}    : 8'd0);
    end
  end

  logic [15:0] release_total;

  assign release_total = {2'd0, release_beats};

  // More than the port can give back in one cycle is carried to the next
  logic [16:0] return_carry;
  logic [16:0] return_total;

  assign return_total = {10'd0, compute_return} + {9'd0, cut_return} + {1'd0, release_total} + return_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_return  <= 14'd0;
      return_carry <= 17'd0;
    end else if (return_total > 17'd16383) begin
      pool_return  <= 14'd16383;
      return_carry <= return_total - 17'd16383;
    end else begin
      pool_return  <= return_total[13:0];
      return_carry <= 17'd0;
    end
  end

  logic [17:0] link_next;

  assign link_next = {2'd0, link_count}
                   + (grant_valid ? {11'd0, grant_beats} : 18'd0)
                   - {17'd0, landed_event}
                   - {10'd0, cut_return}
                   - {2'd0, release_total};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_count <= 16'd0;
    end else if (link_next[17]) begin
      link_count <= 16'd0;
    end else if (link_next[16]) begin
      link_count <= 16'hFFFF;
    end else begin
      link_count <= link_next[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Pick enable
  // ---------------------------------------------------------------------------

  // Every pick whose grant is not yet in the link count is taken as a full
  // chunk, and needs its own grant FIFO entry, so no computed grant is ever
  // lost. The link room for the next cycle is settled for both outcomes of
  // this cycle's pick, which selects one at the end.
  logic [2:0]  picks_in_flight;
  logic        fifo_room;
  logic        pool_room_held;
  logic        link_room;
  logic [17:0] link_reserved;
  logic        link_room_idle;
  logic        link_room_picked;

  assign picks_in_flight  = 3'(pick_held_valid) + 3'(read_held_valid) + 3'(grant_valid);
  assign fifo_room        = (picks_in_flight + 3'd1 <= grant_free);
  assign link_reserved    = {2'd0, link_count}
                          + (grant_valid ? {11'd0, grant_beats} : 18'd0)
                          + {9'd0, 3'(pick_held_valid) + 3'(read_held_valid) + 3'd1, 6'd0};
  assign link_room_idle   = (link_reserved <= {2'd0, link_limit});
  assign link_room_picked = (link_reserved + 18'd64 <= {2'd0, link_limit});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_room_held <= 1'b0;
      link_room      <= 1'b0;
    end else begin
      pool_room_held <= pool_room;
      link_room      <= pick_valid ? link_room_picked : link_room_idle;
    end
  end

  // A descriptor read from the queue waits for a cycle with both write
  // registers free, which the pick makes by pausing.
  assign pick_enable = pool_room_held && link_room && fifo_room && !load_busy;

  // ---------------------------------------------------------------------------
  // Descriptor load
  // ---------------------------------------------------------------------------

  logic        words_free;
  logic [1:0]  announce_state;
  logic        pending_load;
  logic        direct_load;
  logic [57:0] load_descriptor;
  logic [7:0]  load_epoch;

  // An announcement that starts a message is loaded straight into both
  // words, but only in a cycle without commands or halts, so that the
  // decision rests on flops. Any other takes the queue path.
  assign words_free     = !read_held_valid && !verdict_write;
  // The announcing sender's state and load flag are selected with its
  // one-hot code, which arrives decoded from a register.
  always_comb begin
    announce_state = 2'd0;
    for (int sender = 0; sender < 64; sender++) begin
      announce_state = announce_state | ({2{announce_onehot[sender]}} & state_flat[2*sender +: 2]);
    end
  end

  assign pending_load   = pending_valid && words_free
                        && !(pick_held_valid && (pick_held_sender == pending_sender));
  assign direct_load    = !pending_load && announce_valid && words_free
                        && ((announce_state == STOPPED) || (announce_state == RUNNING))
                        && announce_empty && !announce_full && ((loaded & announce_onehot) == 64'd0)
                        && !command_apply && (error_halt == 64'd0)
                        && !(pick_held_valid && (pick_held_sender == announce_sender));

  assign load_commit     = pending_load || direct_load;
  assign load_accept     = pending_load;
  assign load_sender     = pending_load ? pending_sender : announce_sender;
  assign load_onehot     = pending_load ? (64'd1 << pending_sender) : announce_onehot;
  assign load_descriptor = pending_load ? pending_descriptor : announce_descriptor[57:0];
  assign load_epoch      = epoch_flat[8*load_sender +: 8];

  // Both chunk counts are formed from their registers, and the load picks one
  assign load_chunks = ({4{pending_load}}  & chunk_count(pending_descriptor[57:42], token_multiple))
                     | ({4{!pending_load}} & chunk_count(announce_descriptor[57:42], token_multiple));

  // ---------------------------------------------------------------------------
  // Write registers
  // ---------------------------------------------------------------------------

  // The valid bits are set as the write registers load, which is the edge
  // that writes the macro.
  assign word0_write  = write0_valid;
  assign word0_sender = write0_sender;
  assign word1_write  = write1_valid;
  assign word1_sender = write1_sender;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write0_valid <= 1'b0;
      write1_valid <= 1'b0;
    end else begin
      write0_valid <= compute_real || load_commit;
      write1_valid <= verdict_write || load_commit;
    end
  end

  // Landing address after the accepted frame. The carry out of its low
  // seven bits is registered with the check, so that the upper part's
  // increment starts from flops.
  logic [34:0] address_upper_next;
  logic [41:0] verdict_address;

  assign address_upper_next = check_address[41:7] + 35'd1;
  assign verdict_address    = {verdict_carry ? address_upper_next : check_address[41:7],
                               check_address[6:0] + verdict_beats};

  // A load only takes a write register in a cycle that leaves it free
  always_ff @(posedge clk) begin
    write0_sender     <= write0_sender_next;
    write0_data       <= read_held_valid ? word0_granted
                                         : {24'd0, load_epoch, load_descriptor[57:42], 16'd0};
    write0_prior_data <= write0_data;
    write1_sender     <= write1_sender_next;
    write1_data       <= verdict_write ? {verdict_word_epoch, verdict_expected, verdict_address}
                                       : {load_epoch[5:0], 16'd0, load_descriptor[41:0]};
    write1_prior_data <= write1_data;
  end

endmodule
