// =============================================================================
// pte_rx_parser.sv              MAC RX beat register and frame classify
// =============================================================================

module pte_rx_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         mac_rx_valid,
  input  logic         mac_rx_sop,
  input  logic         mac_rx_eop,
  input  logic         mac_rx_error,
  input  logic [5:0]   mac_rx_empty,
  input  logic [511:0] mac_rx_data,

  output logic         announce_valid,
  output logic [5:0]   announce_sender,
  output logic [63:0]  announce_onehot,
  output logic [63:0]  announce_descriptor,

  output logic         header_valid,
  output logic [5:0]   header_sender,
  output logic [7:0]   header_epoch,
  output logic [15:0]  header_offset,
  output logic [6:0]   header_beats,

  output logic         payload_valid,
  output logic [5:0]   payload_sender,
  output logic [5:0]   payload_index,
  output logic         payload_last,
  output logic         payload_eop,
  output logic [5:0]   payload_empty,
  output logic [511:0] payload_data,

  output logic         fault_valid,
  output logic [5:0]   fault_sender,
  output logic         fault_data,
  output logic [7:0]   fault_epoch,

  output logic         cut_valid,
  output logic         discard_valid,

  output logic         malformed_event
);

  localparam logic [7:0] TYPE_HIGH   = 8'h88;
  localparam logic [7:0] TYPE_LOW    = 8'hB5;
  localparam logic [7:0] OP_ANNOUNCE = 8'h01;
  localparam logic [7:0] OP_DATA     = 8'h02;
  localparam logic [7:0] MAX_BEATS   = 8'd64;

  // ---------------------------------------------------------------------------
  // RX register (edge 1)
  // ---------------------------------------------------------------------------

  logic         rx_clk;
  logic         rx_valid;
  logic         rx_sop;
  logic         rx_eop;
  logic         rx_error;
  logic [5:0]   rx_empty;
  logic [511:0] rx_data;

  pte_clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (mac_rx_valid),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= mac_rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_sop   <= mac_rx_sop;
    rx_eop   <= mac_rx_eop;
    rx_error <= mac_rx_error;
    rx_empty <= mac_rx_empty;
    rx_data  <= mac_rx_data;
  end

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------

  logic [7:0] field_type_high;
  logic [7:0] field_type_low;
  logic [7:0] field_opcode;
  logic [7:0] field_sender;
  logic [7:0] field_epoch;
  logic [7:0] field_beats;
  logic [15:0] field_length;

  assign field_type_high = rx_data[103:96];
  assign field_type_low  = rx_data[111:104];
  assign field_opcode    = rx_data[119:112];
  assign field_sender    = rx_data[127:120];
  assign field_epoch     = rx_data[135:128];
  assign field_beats     = rx_data[167:160];
  assign field_length    = rx_data[185:170];

  logic type_match;
  logic sender_known;
  logic beats_in_range;
  logic length_nonzero;

  assign type_match     = (field_type_high == TYPE_HIGH) && (field_type_low == TYPE_LOW);
  assign sender_known   = (field_sender[7:6] == 2'b00);
  assign beats_in_range = (field_beats != 8'd0) && (field_beats <= MAX_BEATS);
  assign length_nonzero = (field_length != 16'd0);

  // ---------------------------------------------------------------------------
  // Classify
  // ---------------------------------------------------------------------------

  // frame_open marks a data frame whose payload is being taken. A data frame
  // that faults at its header stays in frame_discard until its eop, so that
  // its remaining beats are told apart from beats outside any frame.
  logic       frame_open;
  logic       frame_discard;
  logic [6:0] frame_remaining;

  logic start_beat;
  logic start_known;
  logic start_malformed;
  logic start_data;
  logic start_announce;
  logic start_header;
  logic start_fault;
  logic start_cut;

  assign start_beat      = rx_valid && rx_sop;
  assign start_known     = start_beat && type_match && sender_known;
  assign start_malformed = start_beat && !(type_match && sender_known);
  assign start_data      = (field_opcode == OP_DATA);
  assign start_announce  = start_known && (field_opcode == OP_ANNOUNCE) && rx_eop && !rx_error && length_nonzero;
  assign start_header    = start_known && start_data && !rx_eop && !rx_error && beats_in_range;
  assign start_fault     = start_known && !start_announce && !start_header;
  assign start_cut       = start_beat && frame_open;

  // Payload beats of an open data frame
  logic next_beat;
  logic beat_extra;
  logic beat_short;
  logic beat_fault;
  logic beat_payload;
  logic beat_discard;

  assign next_beat    = rx_valid && !rx_sop && frame_open;
  assign beat_extra   = (frame_remaining == 7'd0);
  assign beat_short   = rx_eop && (frame_remaining != 7'd1);
  assign beat_fault   = next_beat && (rx_error || beat_extra || beat_short);
  assign beat_payload = next_beat && !beat_fault;
  assign beat_discard = rx_valid && !rx_sop && frame_discard;

  // Frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      frame_discard <= 1'b0;
    end else if (start_beat) begin
      frame_open    <= start_header;
      frame_discard <= start_fault && start_data && !rx_eop;
    end else begin
      if (next_beat) begin
        frame_open <= !beat_fault && !rx_eop;
      end
      if (beat_discard) begin
        frame_discard <= !rx_eop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_header) begin
      frame_remaining <= field_beats[6:0];
    end else if (beat_payload) begin
      frame_remaining <= frame_remaining - 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Classify register (edge 2)
  // ---------------------------------------------------------------------------

  // A sop inside an open data frame is a fault of that frame, reported on
  // cut_valid, because the new frame can show a fault of its own at the
  // same beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announce_valid  <= 1'b0;
      header_valid    <= 1'b0;
      payload_valid   <= 1'b0;
      fault_valid     <= 1'b0;
      cut_valid       <= 1'b0;
      discard_valid   <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      announce_valid  <= start_announce;
      header_valid    <= start_header;
      payload_valid   <= beat_payload;
      fault_valid     <= start_fault || beat_fault;
      cut_valid       <= start_cut;
      discard_valid   <= beat_discard;
      malformed_event <= start_malformed;
    end
  end

  // The index starts at all ones on the header, so that the first payload
  // beat of the frame is numbered 0.
  always_ff @(posedge clk) begin
    if (start_header) begin
      payload_index <= 6'h3F;
    end else if (beat_payload) begin
      payload_index <= payload_index + 6'd1;
    end
  end

  // Beat contents, gated by the RX register's valid
  logic         stage_clk;
  logic [5:0]   stage_sender;
  logic [5:0]   data_sender;
  logic [511:0] stage_data;

  pte_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  logic       stage_start;
  logic [7:0] frame_epoch;

  always_ff @(posedge stage_clk) begin
    if (rx_sop) begin
      stage_sender <= field_sender[5:0];
    end
    if (rx_sop && start_data) begin
      data_sender <= field_sender[5:0];
    end
    if (start_header) begin
      frame_epoch <= field_epoch;
    end
    stage_start   <= rx_sop;
    fault_data    <= !rx_sop || start_data;
    payload_last  <= (frame_remaining == 7'd1);
    payload_eop   <= rx_eop;
    payload_empty <= rx_eop ? rx_empty : 6'd0;
    stage_data    <= rx_data;
  end

  // The announcement sender is held on the ungated clock, as a number and
  // decoded one-hot. Its fan-out reaches every sender context in the same
  // cycle, and on the gated branch it was launched about 80 ps after the
  // contexts' registers capture. The decode ahead of the register keeps a
  // 64-way fan-out and a wide OR off that path.
  always_ff @(posedge clk) begin
    if (rx_valid && rx_sop && (field_opcode == OP_ANNOUNCE)) begin
      announce_sender <= field_sender[5:0];
      announce_onehot <= 64'd1 << field_sender[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // Every event of one frame belongs to the sender of its first beat. The
  // sender is held in a register for each kind of frame, so that no single
  // register drives the whole core.
  assign header_sender       = data_sender;
  assign payload_sender      = data_sender;
  assign fault_sender        = stage_sender;
  assign fault_epoch         = stage_start ? stage_data[135:128] : frame_epoch;

  assign announce_descriptor = stage_data[191:128];
  assign header_epoch        = stage_data[135:128];
  assign header_offset       = stage_data[159:144];
  assign header_beats        = stage_data[166:160];
  assign payload_data        = stage_data;

endmodule
