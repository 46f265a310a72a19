// =============================================================================
// pte_ahb_target.sv             AHB-Lite register target on hclk
// =============================================================================

module pte_ahb_target (
  input  logic        hclk,
  input  logic        fabric_reset_n,
  input  logic        core_ready,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        launch,
  output logic [9:0]  launch_address,
  output logic        launch_write,
  output logic [31:0] launch_wdata,
  input  logic        crossing_busy,
  input  logic [31:0] crossing_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  localparam logic [1:0] TRANS_NONSEQ    = 2'b10;
  localparam logic [1:0] TRANS_SEQ       = 2'b11;
  localparam logic [2:0] SIZE_WORD       = 3'b010;
  localparam logic [8:0] LAST_SPINE_WORD = 9'd4;

  state_t      state;
  state_t      state_next;
  logic        accept_address;
  logic        transfer;
  logic        active;
  logic        size_fault;
  logic        map_fault;
  logic        refuse;
  logic [9:0]  address;
  logic        write;
  logic        complete;
  logic        data_ready;
  logic        data_error;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  assign accept_address = (state == IDLE) || (state == ERROR_LAST);
  assign active         = (htrans == TRANS_NONSEQ) || (htrans == TRANS_SEQ);
  assign transfer       = accept_address && hsel && hready && active;

  // Aligned word transfers only, and only the spine words that exist. Every
  // word of the port spaces is taken, since a port answers unused words.
  assign size_fault = (hsize != SIZE_WORD) || (haddr[1:0] != 2'b00);
  assign map_fault  = !haddr[11] && (haddr[10:2] > LAST_SPINE_WORD);

  // A request still in flight from before a fabric reset is refused rather
  // than waited for, because its response would belong to the older access.
  // An access made while the core is in reset is refused in LAUNCH.
  assign refuse = size_fault || map_fault || crossing_busy;

  always_ff @(posedge hclk) begin
    if (transfer) begin
      address <= haddr[11:2];
      write   <= hwrite;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------

  assign complete = (state == WAIT) && core_ready && !crossing_busy;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        if (transfer) begin
          state_next = refuse ? ERROR_FIRST : LAUNCH;
        end else begin
          state_next = IDLE;
        end
      end
      LAUNCH: begin
        state_next = core_ready ? WAIT : ERROR_FIRST;
      end
      WAIT: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (!crossing_busy) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      state      <= IDLE;
      data_ready <= 1'b1;
      data_error <= 1'b0;
    end else begin
      state      <= state_next;
      data_ready <= (state_next == IDLE) || (state_next == ERROR_LAST);
      data_error <= (state_next == ERROR_FIRST) || (state_next == ERROR_LAST);
    end
  end

  // The fabric reset is asserted asynchronously, so the response is OKAY
  // and ready from the moment it falls, before the state register sees it
  assign hreadyout = data_ready || !fabric_reset_n;
  assign hresp     = data_error && fabric_reset_n;

  // ---------------------------------------------------------------------------
  // Crossing
  // ---------------------------------------------------------------------------

  // Write data is valid in the data phase, so the request leaves on the
  // edge that ends the first data-phase cycle. An access whose data phase
  // meets a fabric reset before that edge is dropped, since the master is
  // then in reset too and HWDATA is not its write data.
  assign launch         = (state == LAUNCH) && core_ready && fabric_reset_n;
  assign launch_address = address;
  assign launch_write   = write;
  assign launch_wdata   = hwdata;

  always_ff @(posedge hclk) begin
    if (complete && !write) begin
      hrdata <= crossing_rdata;
    end
  end

endmodule
