// =============================================================================
// pte_port.sv                   Port partition of the pull-transport engine
// =============================================================================

module pte_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [1:0]   port_id,

  input  logic         mac_rx_valid,
  input  logic         mac_rx_sop,
  input  logic         mac_rx_eop,
  input  logic         mac_rx_error,
  input  logic [5:0]   mac_rx_empty,
  input  logic [511:0] mac_rx_data,

  output logic         mac_tx_valid,
  output logic         mac_tx_sop,
  output logic         mac_tx_eop,
  output logic [511:0] mac_tx_data,
  input  logic         mac_tx_ready,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [47:0]  wr_addr,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_be,

  input  logic         pool_room,
  output logic         pool_debit,
  output logic [13:0]  pool_return,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [6:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int unsigned SENDERS = 64;

  // The scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Receive parser
  // ---------------------------------------------------------------------------

  logic         announce_valid;
  logic [5:0]   announce_sender;
  logic [63:0]  announce_onehot;
  logic [63:0]  announce_descriptor;
  logic         header_valid;
  logic [5:0]   header_sender;
  logic [7:0]   header_epoch;
  logic [15:0]  header_offset;
  logic [6:0]   header_beats;
  logic         payload_valid;
  logic [5:0]   payload_sender;
  logic [5:0]   payload_index;
  logic         payload_last;
  logic         payload_eop;
  logic [5:0]   payload_empty;
  logic [511:0] payload_data;
  logic         fault_valid;
  logic [5:0]   fault_sender;
  logic         fault_data;
  logic [7:0]   fault_epoch;
  logic         cut_valid;
  logic         discard_valid;
  logic         malformed_event;

  pte_rx_parser u_rx_parser (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .mac_rx_valid        (mac_rx_valid),
    .mac_rx_sop          (mac_rx_sop),
    .mac_rx_eop          (mac_rx_eop),
    .mac_rx_error        (mac_rx_error),
    .mac_rx_empty        (mac_rx_empty),
    .mac_rx_data         (mac_rx_data),
    .announce_valid      (announce_valid),
    .announce_sender     (announce_sender),
    .announce_onehot     (announce_onehot),
    .announce_descriptor (announce_descriptor),
    .header_valid        (header_valid),
    .header_sender       (header_sender),
    .header_epoch        (header_epoch),
    .header_offset       (header_offset),
    .header_beats        (header_beats),
    .payload_valid       (payload_valid),
    .payload_sender      (payload_sender),
    .payload_index       (payload_index),
    .payload_last        (payload_last),
    .payload_eop         (payload_eop),
    .payload_empty       (payload_empty),
    .payload_data        (payload_data),
    .fault_valid         (fault_valid),
    .fault_sender        (fault_sender),
    .fault_data          (fault_data),
    .fault_epoch         (fault_epoch),
    .cut_valid           (cut_valid),
    .discard_valid       (discard_valid),
    .malformed_event     (malformed_event)
  );

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [31:0]  sender_status;
  logic [15:0]  link_count;
  logic         hint_event;
  logic         stale_event;
  logic [6:0]   stale_beats;
  logic         error_event;
  logic         noc_drop_event;
  logic         grant_sent_event;
  logic         landed_event;
  logic [6:0]   token_size;
  logic [15:0]  link_limit;
  logic [7:0]   epoch_base;
  logic         epoch_base_load;
  logic [47:0]  local_mac;
  logic [41:0]  remote_prefix;
  logic [63:0]  drop_mask;
  logic [63:0]  add_mask;
  logic [63:0]  reset_mask;
  logic         command_apply;
  logic [5:0]   sender_select;
  logic [255:0] weights;

  pte_port_regs u_port_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .port_id          (port_id),
    .sender_status    (sender_status),
    .link_count       (link_count),
    .hint_event       (hint_event),
    .stale_event      (stale_event),
    .stale_beats      (stale_beats),
    .error_event      (error_event),
    .noc_drop_event   (noc_drop_event),
    .grant_sent_event (grant_sent_event),
    .landed_event     (landed_event),
    .malformed_event  (malformed_event),
    .token_size       (token_size),
    .link_limit       (link_limit),
    .epoch_base       (epoch_base),
    .epoch_base_load  (epoch_base_load),
    .local_mac        (local_mac),
    .remote_prefix    (remote_prefix),
    .drop_mask        (drop_mask),
    .add_mask         (add_mask),
    .reset_mask       (reset_mask),
    .command_apply    (command_apply),
    .sender_select    (sender_select),
    .weights          (weights)
  );

  // ---------------------------------------------------------------------------
  // Sender contexts
  // ---------------------------------------------------------------------------

  logic [63:0]  error_halt;
  logic [1:0]   error_count;
  logic         announce_full;
  logic [63:0]  full_each;
  logic         announce_empty;
  logic         announce_queued;
  logic [63:0]  announce_queued_each;
  logic [63:0]  loaded_flat;
  logic         pick_valid;
  logic [63:0]  pick_onehot;
  logic [5:0]   pick_sender;
  logic [63:0]  pick_stage;
  logic [63:0]  read_stage;
  logic [63:0]  grant_stage;
  logic         refresh_valid;
  logic [5:0]   refresh_sender;
  logic [3:0]   refresh_chunks;
  logic         grant_valid;
  logic [5:0]   grant_sender;
  logic [7:0]   grant_epoch;
  logic [15:0]  grant_offset;
  logic [6:0]   grant_beats;
  logic         load_commit;
  logic [5:0]   load_sender;
  logic [63:0]  load_onehot;
  logic [3:0]   load_chunks;
  logic         load_accept;
  logic         word0_write;
  logic [5:0]   word0_sender;
  logic         word1_write;
  logic [5:0]   word1_sender;
  logic [5:0]   landed_sender;
  logic         landed_current;
  logic [3:0]   status_queued;
  logic [63:0]  eligible;
  logic [6:0]   eligible_token;
  logic [63:0]  epoch_event;
  logic [63:0]  epoch_stepped;
  logic [127:0] judged_state_flat;
  logic [127:0] judged_steps_flat;
  logic [63:0]  load_request;
  logic [63:0]  message_done;
  logic [127:0] state_flat;
  logic [511:0] epoch_flat;
  logic [511:0] outstanding_flat;
  logic [63:0]  word0_valid;
  logic [63:0]  word1_valid;
  logic [13:0]  release_beats;
  logic [8:0]   release_kept;

  pte_sender_context u_sender_context (
    .clk               (clk),
    .rst_n             (rst_n),
    .token_size        (token_size),
    .epoch_base        (epoch_base),
    .epoch_base_load   (epoch_base_load),
    .command_apply     (command_apply),
    .drop_mask         (drop_mask),
    .add_mask          (add_mask),
    .reset_mask        (reset_mask),
    .sender_select     (sender_select),
    .error_halt        (error_halt),
    .error_count       (error_count),
    .announce_valid    (announce_valid),
    .announce_onehot   (announce_onehot),
    .full_each         (full_each),
    .announce_queued   (announce_queued),
    .announce_queued_each (announce_queued_each),
    .pick_onehot       (pick_onehot),
    .pick_stage        (pick_stage),
    .read_stage        (read_stage),
    .grant_stage       (grant_stage),
    .refresh_valid     (refresh_valid),
    .refresh_sender    (refresh_sender),
    .refresh_chunks    (refresh_chunks),
    .grant_valid       (grant_valid),
    .grant_sender      (grant_sender),
    .grant_beats       (grant_beats),
    .load_commit       (load_commit),
    .load_onehot       (load_onehot),
    .load_chunks       (load_chunks),
    .word0_write       (word0_write),
    .word0_sender      (word0_sender),
    .word1_write       (word1_write),
    .word1_sender      (word1_sender),
    .landed_event      (landed_event),
    .landed_sender     (landed_sender),
    .landed_current    (landed_current),
    .status_queued     (status_queued),
    .eligible          (eligible),
    .eligible_token    (eligible_token),
    .epoch_event       (epoch_event),
    .epoch_stepped     (epoch_stepped),
    .judged_state_flat (judged_state_flat),
    .judged_steps_flat (judged_steps_flat),
    .load_request      (load_request),
    .loaded_flat       (loaded_flat),
    .message_done      (message_done),
    .state_flat        (state_flat),
    .epoch_flat        (epoch_flat),
    .outstanding_flat  (outstanding_flat),
    .word0_valid       (word0_valid),
    .word1_valid       (word1_valid),
    .release_kept      (release_kept),
    .release_beats     (release_beats),
    .sender_status     (sender_status),
    .hint_event        (hint_event),
    .error_event       (error_event)
  );

  // ---------------------------------------------------------------------------
  // Announcement queue
  // ---------------------------------------------------------------------------

  logic         load_busy;
  logic         pending_valid;
  logic [5:0]   pending_sender;
  logic [57:0]  pending_descriptor;

  pte_announce_queue u_announce_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .announce_valid     (announce_valid),
    .push               (announce_queued),
    .push_each          (announce_queued_each),
    .push_sender        (announce_sender),
    .push_onehot        (announce_onehot),
    .push_descriptor    (announce_descriptor),
    .clear              (epoch_event),
    .pop                (message_done),
    .load_request       (load_request),
    .load_accept        (load_accept),
    .status_sender      (sender_select),
    .push_full          (announce_full),
    .full_each          (full_each),
    .push_empty         (announce_empty),
    .status_count       (status_queued),
    .load_busy          (load_busy),
    .pending_valid      (pending_valid),
    .pending_sender     (pending_sender),
    .pending_descriptor (pending_descriptor)
  );

  // ---------------------------------------------------------------------------
  // Grant scheduler
  // ---------------------------------------------------------------------------

  logic pick_enable;

  pte_grant_scheduler u_grant_scheduler (
    .clk         (clk),
    .rst_n       (rst_n),
    .eligible    (eligible),
    .pick_enable (pick_enable),
    .weights     (weights),
    .pick_valid  (pick_valid),
    .pick_onehot (pick_onehot),
    .pick_sender (pick_sender)
  );

  // ---------------------------------------------------------------------------
  // Grant state
  // ---------------------------------------------------------------------------

  logic         check_valid;
  logic         check_accept;
  logic [5:0]   check_sender;
  logic [41:0]  check_address;
  logic         noc_fault_valid;
  logic [5:0]   noc_fault_sender;
  logic [2:0]   grant_free;

  pte_grant_state u_grant_state (
    .clk                 (clk),
    .rst_n               (rst_n),
    .token_size          (token_size),
    .eligible_token      (eligible_token),
    .link_limit          (link_limit),
    .pool_room           (pool_room),
    .pool_debit          (pool_debit),
    .pool_return         (pool_return),
    .link_count          (link_count),
    .pick_enable         (pick_enable),
    .pick_valid          (pick_valid),
    .pick_sender         (pick_sender),
    .state_flat          (state_flat),
    .epoch_flat          (epoch_flat),
    .outstanding_flat    (outstanding_flat),
    .word0_valid         (word0_valid),
    .word1_valid         (word1_valid),
    .epoch_event         (epoch_event),
    .epoch_stepped       (epoch_stepped),
    .judged_state_flat   (judged_state_flat),
    .judged_steps_flat   (judged_steps_flat),
    .epoch_base_load     (epoch_base_load),
    .release_beats       (release_beats),
    .release_kept        (release_kept),
    .pick_stage          (pick_stage),
    .read_stage          (read_stage),
    .grant_stage         (grant_stage),
    .refresh_valid       (refresh_valid),
    .refresh_sender      (refresh_sender),
    .refresh_chunks      (refresh_chunks),
    .load_commit         (load_commit),
    .load_sender         (load_sender),
    .load_onehot         (load_onehot),
    .load_chunks         (load_chunks),
    .load_accept         (load_accept),
    .word0_write         (word0_write),
    .word0_sender        (word0_sender),
    .word1_write         (word1_write),
    .word1_sender        (word1_sender),
    .error_halt          (error_halt),
    .error_count         (error_count),
    .landed_current      (landed_current),
    .command_apply       (command_apply),
    .loaded              (loaded_flat),
    .announce_empty      (announce_empty),
    .announce_full       (announce_full),
    .announce_sender     (announce_sender),
    .announce_onehot     (announce_onehot),
    .announce_descriptor (announce_descriptor),
    .load_busy           (load_busy),
    .pending_valid       (pending_valid),
    .pending_sender      (pending_sender),
    .pending_descriptor  (pending_descriptor),
    .announce_valid      (announce_valid),
    .header_valid        (header_valid),
    .header_sender       (header_sender),
    .header_epoch        (header_epoch),
    .header_offset       (header_offset),
    .header_beats        (header_beats),
    .payload_valid       (payload_valid),
    .payload_last        (payload_last),
    .payload_eop         (payload_eop),
    .fault_valid         (fault_valid),
    .fault_sender        (fault_sender),
    .fault_data          (fault_data),
    .fault_epoch         (fault_epoch),
    .cut_valid           (cut_valid),
    .discard_valid       (discard_valid),
    .malformed_event     (malformed_event),
    .check_valid         (check_valid),
    .check_accept        (check_accept),
    .check_sender        (check_sender),
    .check_address       (check_address),
    .landed_event        (landed_event),
    .landed_sender       (landed_sender),
    .noc_fault_valid     (noc_fault_valid),
    .noc_fault_sender    (noc_fault_sender),
    .grant_free          (grant_free),
    .grant_valid         (grant_valid),
    .grant_sender        (grant_sender),
    .grant_epoch         (grant_epoch),
    .grant_offset        (grant_offset),
    .grant_beats         (grant_beats),
    .stale_event         (stale_event),
    .stale_beats         (stale_beats)
  );

  // ---------------------------------------------------------------------------
  // Write issuer
  // ---------------------------------------------------------------------------

  pte_write_issuer u_write_issuer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .payload_valid    (payload_valid),
    .payload_sender   (payload_sender),
    .payload_index    (payload_index),
    .payload_last     (payload_last),
    .payload_empty    (payload_empty),
    .payload_data     (payload_data),
    .check_valid      (check_valid),
    .check_accept     (check_accept),
    .check_sender     (check_sender),
    .check_address    (check_address),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_be            (wr_be),
    .landed_event     (landed_event),
    .landed_sender    (landed_sender),
    .noc_drop_event   (noc_drop_event),
    .noc_fault_valid  (noc_fault_valid),
    .noc_fault_sender (noc_fault_sender)
  );

  // ---------------------------------------------------------------------------
  // Grant-frame builder
  // ---------------------------------------------------------------------------

  pte_grant_builder u_grant_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .port_id          (port_id),
    .local_mac        (local_mac),
    .remote_prefix    (remote_prefix),
    .grant_valid      (grant_valid),
    .grant_sender     (grant_sender),
    .grant_epoch      (grant_epoch),
    .grant_offset     (grant_offset),
    .grant_beats      (grant_beats),
    .grant_free       (grant_free),
    .mac_tx_valid     (mac_tx_valid),
    .mac_tx_sop       (mac_tx_sop),
    .mac_tx_eop       (mac_tx_eop),
    .mac_tx_data      (mac_tx_data),
    .mac_tx_ready     (mac_tx_ready),
    .grant_sent_event (grant_sent_event)
  );

endmodule
