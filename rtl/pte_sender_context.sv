// =============================================================================
// pte_sender_context.sv         Per-sender context state and accounting
// =============================================================================

module pte_sender_context (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [6:0]   token_size,
  input  logic [7:0]   epoch_base,
  input  logic         epoch_base_load,
  input  logic         command_apply,
  input  logic [63:0]  drop_mask,
  input  logic [63:0]  add_mask,
  input  logic [63:0]  reset_mask,
  input  logic [5:0]   sender_select,

  input  logic [63:0]  error_halt,
  input  logic [1:0]   error_count,

  input  logic         announce_valid,
  input  logic [63:0]  announce_onehot,
  input  logic [63:0]  full_each,
  output logic         announce_queued,
  output logic [63:0]  announce_queued_each,

  input  logic [63:0]  pick_onehot,
  input  logic [63:0]  pick_stage,
  input  logic [63:0]  read_stage,
  input  logic [63:0]  grant_stage,

  input  logic         refresh_valid,
  input  logic [5:0]   refresh_sender,
  input  logic [3:0]   refresh_chunks,

  input  logic         grant_valid,
  input  logic [5:0]   grant_sender,
  input  logic [6:0]   grant_beats,

  input  logic         load_commit,
  input  logic [63:0]  load_onehot,
  input  logic [3:0]   load_chunks,

  input  logic         word0_write,
  input  logic [5:0]   word0_sender,
  input  logic         word1_write,
  input  logic [5:0]   word1_sender,

  input  logic         landed_event,
  input  logic [5:0]   landed_sender,
  input  logic         landed_current,

  input  logic [3:0]   status_queued,

  output logic [63:0]  eligible,
  output logic [6:0]   eligible_token,
  output logic [63:0]  epoch_event,
  output logic [63:0]  epoch_stepped,
  output logic [127:0] judged_state_flat,
  output logic [127:0] judged_steps_flat,
  output logic [63:0]  load_request,
  output logic [63:0]  loaded_flat,
  output logic [63:0]  message_done,
  output logic [127:0] state_flat,
  output logic [511:0] epoch_flat,
  output logic [511:0] outstanding_flat,
  output logic [63:0]  word0_valid,
  output logic [63:0]  word1_valid,
  input  logic [8:0]   release_kept,
  output logic [13:0]  release_beats,
  output logic [31:0]  sender_status,
  output logic         hint_event,
  output logic         error_event
);

  localparam int unsigned SENDERS = 64;

  localparam logic [1:0] DISABLED = 2'd0;
  localparam logic [1:0] STOPPED  = 2'd1;
  localparam logic [1:0] RUNNING  = 2'd2;
  localparam logic [1:0] HALTED   = 2'd3;

  // ---------------------------------------------------------------------------
  // Shared event terms
  // ---------------------------------------------------------------------------

  logic [SENDERS-1:0] announce_hit;
  logic [SENDERS-1:0] refresh_hit;
  logic [SENDERS-1:0] grant_hit;
  logic [SENDERS-1:0] load_hit;
  logic [SENDERS-1:0] word0_hit;
  logic [SENDERS-1:0] word1_hit;
  logic [SENDERS-1:0] landed_hit;

  assign announce_hit = {SENDERS{announce_valid}}                   & announce_onehot;
  assign refresh_hit  = {SENDERS{refresh_valid}}                    & (64'd1 << refresh_sender);
  assign grant_hit    = {SENDERS{grant_valid}}                      & (64'd1 << grant_sender);
  assign load_hit     = {SENDERS{load_commit}}                      & load_onehot;
  assign word0_hit    = {SENDERS{word0_write}}                      & (64'd1 << word0_sender);
  assign word1_hit    = {SENDERS{word1_write}}                      & (64'd1 << word1_sender);
  assign landed_hit   = {SENDERS{landed_event && landed_current}}   & (64'd1 << landed_sender);

  // Outstanding beats after a grant and after a landing
  // One sender takes a grant and one a landed beat in a cycle, so each sum is
  // formed once from its sender's count and written back to that sender.
  logic [7:0] grant_outstanding;
  logic [7:0] landed_outstanding;
  logic [7:0] grant_total;
  logic [7:0] landed_total;
  logic       grant_landed_same;

  assign grant_outstanding  = outstanding_flat[8*grant_sender +: 8];
  assign landed_outstanding = outstanding_flat[8*landed_sender +: 8];
  logic [7:0] grant_sum;
  logic [7:0] grant_sum_less;

  // Both sums are formed ahead of the landing flag, which arrives late from
  // the grant state's landing records and only selects between them.
  assign grant_landed_same  = landed_event && landed_current && (landed_sender == grant_sender);
  assign grant_sum          = grant_outstanding + {1'b0, grant_beats};
  assign grant_sum_less     = grant_outstanding + {1'b0, grant_beats} - 8'd1;
  assign grant_total        = grant_landed_same ? grant_sum_less : grant_sum;
  assign landed_total       = landed_outstanding - 8'd1;

  // Chunks still to pick after a refresh or a load
  // The refreshed count is less the picks made since the grant was read,
  // those of the refreshed sender in the read and pick stages.
  logic [3:0] refresh_since;
  logic [2:0] refresh_picks;
  logic [2:0] load_picks;

  assign refresh_since = 4'd1 + 4'(read_stage[refresh_sender]) + 4'(pick_stage[refresh_sender]);
  assign refresh_picks = (refresh_chunks <= refresh_since) ? 3'd0 : 3'(refresh_chunks - refresh_since);
  assign load_picks    = (load_chunks > 4'd7) ? 3'd7 : load_chunks[2:0];

  logic [SENDERS-1:0] queued_each;
  logic [SENDERS-1:0] hint_each;
  logic [SENDERS-1:0] ninth_each;
  logic [SENDERS-1:0] release_each;

  // Chunk size of the room check
  // Each pick carries the size that its eligibility was checked with, as
  // eligible_token, and is computed with it. The check for chunks of 12
  // beats or less counts no picks in flight, so it is taken only after five
  // cycles of such sizes, when no pick of a larger size is still in flight.
  logic       small_chunks;
  logic [3:0] small_history;
  logic [6:0] token_view;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      small_chunks  <= 1'b0;
      small_history <= 4'd0;
    end else begin
      small_chunks  <= (token_size <= 7'd12) && (small_history == 4'hF);
      small_history <= {small_history[2:0], token_size <= 7'd12};
    end
  end

  // No reset, because both follow TOKEN_SIZE, which a core reset holds at
  // 64 for longer than the two stages
  always_ff @(posedge clk) begin
    token_view     <= token_size;
    eligible_token <= token_view;
  end

  // The outstanding counts take their reset from a register one cycle
  // behind rst_n. The reset input arrives late and fans out to every flop
  // of the partition, and no grant or landing can reach a count in the
  // first cycles of a reset or after it.
  logic count_reset_n;

  always_ff @(posedge clk) begin
    count_reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Sender contexts
  // ---------------------------------------------------------------------------

  for (genvar sender = 0; sender < SENDERS; sender++) begin : g_sender
    logic [1:0] state;
    logic [7:0] epoch;
    logic [7:0] outstanding;
    logic       valid0;
    logic       valid1;
    logic       loaded;
    logic [2:0] picks_left;
    logic       eligible_flop;

    // Events in the order halt, command, reset, announcement
    logic       halt;
    logic [1:0] after_halt;
    logic       drop;
    logic       add;
    logic       reset;
    logic [1:0] after_drop;
    logic       add_taken;
    logic [1:0] after_add;
    logic       unhalt;
    logic [1:0] after_reset;
    logic       cleared;
    logic       open;
    logic       full;
    logic       ninth;
    logic       queued;
    logic [1:0] state_next;
    logic [2:0] epoch_steps;
    logic [7:0] epoch_next;
    logic       stepped;

    // A halt was judged in the previous cycle against the state that its
    // command left, so it comes ahead of this cycle's command. Otherwise a
    // drop and add right behind the error would halt the new context.
    assign halt       = error_halt[sender] && ((state == STOPPED) || (state == RUNNING));
    assign after_halt = halt ? HALTED : state;

    assign drop  = command_apply && drop_mask[sender];
    assign add   = command_apply && add_mask[sender];
    assign reset = command_apply && reset_mask[sender];

    assign after_drop = drop ? DISABLED : after_halt;
    assign add_taken  = add && (after_drop == DISABLED);
    assign after_add  = add_taken ? STOPPED : after_drop;

    assign unhalt      = reset && (after_add == HALTED);
    assign after_reset = unhalt ? STOPPED : after_add;

    assign cleared = drop || add_taken || halt || unhalt;
    assign open    = (after_reset == STOPPED) || (after_reset == RUNNING);
    assign full    = full_each[sender] && !cleared;
    assign ninth   = announce_hit[sender] && open && full;
    assign queued  = announce_hit[sender] && open && !full;

    always_comb begin
      state_next = after_reset;
      if (ninth) begin
        state_next = HALTED;
      end else if (queued) begin
        state_next = RUNNING;
      end
    end

    assign epoch_steps = 3'(drop) + 3'(add_taken) + 3'(halt) + 3'(unhalt) + 3'(ninth);
    assign epoch_next  = epoch + {5'd0, epoch_steps};
    assign stepped     = cleared || ninth;

    // State and epoch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= DISABLED;
        epoch <= 8'd0;
      end else begin
        state <= state_next;
        if (epoch_base_load) begin
          epoch <= epoch_base;
        end else begin
          epoch <= epoch_next;
        end
      end
    end

    // Word valid bits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid0 <= 1'b0;
        valid1 <= 1'b0;
      end else if (stepped) begin
        valid0 <= 1'b0;
        valid1 <= 1'b0;
      end else begin
        valid0 <= valid0 || word0_hit[sender];
        valid1 <= valid1 || word1_hit[sender];
      end
    end

    // Message progress
    // picks_left counts the chunks still to pick. Each grant computed sets it
    // from the word, one cycle later, less the picks made since, so that no
    // sender is picked beyond the end of its message.
    logic [2:0] picks_base;
    logic [2:0] picks_next;
    logic       finished;

    always_comb begin
      if (stepped) begin
        picks_base = 3'd0;
      end else if (load_hit[sender]) begin
        picks_base = load_picks;
      end else if (refresh_hit[sender]) begin
        picks_base = refresh_picks;
      end else begin
        picks_base = picks_left;
      end
    end

    assign picks_next = (pick_onehot[sender] && (picks_base != 3'd0)) ? picks_base - 3'd1 : picks_base;

    assign finished = loaded && (picks_left == 3'd0) && (outstanding == 8'd0) && !refresh_hit[sender]
                    && !pick_stage[sender] && !read_stage[sender] && !grant_stage[sender];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded     <= 1'b0;
        picks_left <= 3'd0;
      end else begin
        picks_left <= picks_next;
        if (stepped || finished) begin
          loaded <= 1'b0;
        end else if (load_hit[sender]) begin
          loaded <= 1'b1;
        end
      end
    end

    // Outstanding beats
    // A stepped sender's count is released in the next cycle, from the flops,
    // and cleared then. No grant or landing of the old epoch changes it in
    // that cycle.
    logic releasing;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        releasing <= 1'b0;
      end else begin
        releasing <= stepped;
      end
    end

    always_ff @(posedge clk) begin
      if (!count_reset_n || releasing) begin
        outstanding <= 8'd0;
      end else if (grant_hit[sender]) begin
        outstanding <= grant_total;
      end else if (landed_hit[sender]) begin
        outstanding <= landed_total;
      end
    end

    // Eligibility register
    // With chunks above 12 beats, each pick not yet in the outstanding count
    // is taken as a full chunk of 64 beats, so that the 8-bit count can never
    // pass 255. Smaller chunks cannot pass it from 191 with five picks.
    logic [2:0] picks_in_flight;
    logic [2:0] quarter_load;
    logic       room_now;
    logic       room_after_pick;

    assign picks_in_flight = 3'(pick_stage[sender]) + 3'(read_stage[sender]) + 3'(grant_stage[sender]);
    assign quarter_load    = {1'b0, outstanding[7:6]} + picks_in_flight;
    assign room_now        = small_chunks ? (outstanding[7:6] != 2'd3) : (quarter_load <= 3'd2);
    assign room_after_pick = small_chunks ? (outstanding[7:6] != 2'd3) : (quarter_load <= 3'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eligible_flop <= 1'b0;
      end else begin
        eligible_flop <= (state == RUNNING) && loaded && !stepped && (picks_next != 3'd0)
                      && (pick_onehot[sender] ? room_after_pick : room_now);
      end
    end

    // Outputs
    assign eligible[sender]                 = eligible_flop;
    assign epoch_event[sender]              = stepped;
    assign release_each[sender]             = releasing;
    assign epoch_stepped[sender]            = releasing;
    assign judged_state_flat[2*sender +: 2] = after_add;
    assign judged_steps_flat[2*sender +: 2] = 2'(halt) + 2'(drop) + 2'(add_taken);
    assign load_request[sender]             = (state == RUNNING) && !loaded;
    assign message_done[sender]             = finished && !stepped;
    assign state_flat[2*sender +: 2]        = state;
    assign epoch_flat[8*sender +: 8]        = epoch;
    assign outstanding_flat[8*sender +: 8]  = outstanding;
    assign word0_valid[sender]              = valid0;
    assign word1_valid[sender]              = valid1;
    assign queued_each[sender]              = queued;
    assign hint_each[sender]                = announce_hit[sender] && !open;
    assign ninth_each[sender]               = ninth;
    assign loaded_flat[sender]              = loaded;
  end

  // ---------------------------------------------------------------------------
  // Announcement outcome
  // ---------------------------------------------------------------------------

  assign announce_queued      = (queued_each != '0);
  assign announce_queued_each = queued_each;

  // ---------------------------------------------------------------------------
  // Release of outstanding beats
  // ---------------------------------------------------------------------------

  // Drop and halt give back the outstanding beats of every sender stepped in
  // the cycle before, summed over three register stages. The last stage
  // takes off the beats of accepted frames that will still land.
  logic [9:0]  release_quad  [16];
  logic [11:0] release_group [4];
  logic [14:0] release_net;

  // Each sum is a register of its own generate block, so that its flops
  // keep one name from the RTL to the final netlist.
  for (genvar quad = 0; quad < 16; quad++) begin : g_release_quad
    logic [9:0] sum;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sum <= 10'd0;
      end else begin
        sum <= (release_each[4*quad]   ? {2'd0, outstanding_flat[8*(4*quad)   +: 8]} : 10'd0)
             + (release_each[4*quad+1] ? {2'd0, outstanding_flat[8*(4*quad+1) +: 8]} : 10'd0)
             + (release_each[4*quad+2] ? {2'd0, outstanding_flat[8*(4*quad+2) +: 8]} : 10'd0)
             + (release_each[4*quad+3] ? {2'd0, outstanding_flat[8*(4*quad+3) +: 8]} : 10'd0);
      end
    end

    assign release_quad[quad] = sum;
  end

  for (genvar group = 0; group < 4; group++) begin : g_release_group
    logic [11:0] sum;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sum <= 12'd0;
      end else begin
        sum <= {2'd0, release_quad[4*group]}   + {2'd0, release_quad[4*group+1]}
             + {2'd0, release_quad[4*group+2]} + {2'd0, release_quad[4*group+3]};
      end
    end

    assign release_group[group] = sum;
  end

  assign release_net = {3'd0, release_group[0]} + {3'd0, release_group[1]}
                     + {3'd0, release_group[2]} + {3'd0, release_group[3]}
                     - {6'd0, release_kept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_beats <= 14'd0;
    end else begin
      release_beats <= release_net[14] ? 14'd0 : release_net[13:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Events and status
  // ---------------------------------------------------------------------------

  // Several protocol errors can meet in one cycle, so they are counted out
  // one per cycle.
  logic [3:0] error_backlog;
  logic [2:0] error_new;

  assign error_new = {1'b0, error_count} + 3'(ninth_each != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_backlog <= 4'd0;
      hint_event    <= 1'b0;
    end else begin
      error_backlog <= error_backlog + {1'b0, error_new} - 4'(error_backlog != 4'd0);
      hint_event    <= (hint_each != '0);
    end
  end

  assign error_event = (error_backlog != 4'd0);

  assign sender_status = {4'd0,
                          status_queued,
                          outstanding_flat[8*sender_select +: 8],
                          epoch_flat[8*sender_select +: 8],
                          6'd0,
                          state_flat[2*sender_select +: 2]};

endmodule
