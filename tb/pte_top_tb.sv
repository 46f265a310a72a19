// =============================================================================
// pte_top_tb.sv                 Self-checking top-level testbench of pte_top
// =============================================================================

`timescale 1ns/1ps

module pte_top_tb;

  import pte_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] SPINE_ID           = 12'h000;
  localparam logic [11:0] SPINE_SCRATCH      = 12'h004;
  localparam logic [11:0] SPINE_POOL_FREE    = 12'h008;
  localparam logic [11:0] SPINE_POOL_RESERVE = 12'h00C;
  localparam logic [11:0] SPINE_POOL_STATUS  = 12'h010;

  localparam int PORT_INFO          = 'h00;
  localparam int TOKEN_SIZE         = 'h01;
  localparam int LINK_LIMIT         = 'h02;
  localparam int EPOCH_BASE         = 'h03;
  localparam int LOCAL_MAC_LOW      = 'h04;
  localparam int LOCAL_MAC_HIGH     = 'h05;
  localparam int REMOTE_PREFIX_LOW  = 'h06;
  localparam int REMOTE_PREFIX_HIGH = 'h07;
  localparam int DROP_MASK_LOW      = 'h08;
  localparam int DROP_MASK_HIGH     = 'h09;
  localparam int ADD_MASK_LOW       = 'h0A;
  localparam int ADD_MASK_HIGH      = 'h0B;
  localparam int RESET_MASK_LOW     = 'h0C;
  localparam int RESET_MASK_HIGH    = 'h0D;
  localparam int COMMAND            = 'h0E;
  localparam int HINT_COUNT         = 'h10;
  localparam int STALE_COUNT        = 'h11;
  localparam int ERROR_COUNT        = 'h12;
  localparam int NOC_DROP_COUNT     = 'h13;
  localparam int GRANT_COUNT        = 'h14;
  localparam int LANDED_COUNT       = 'h15;
  localparam int MALFORMED_COUNT    = 'h16;
  localparam int LINK_COUNT         = 'h17;
  localparam int SENDER_SELECT      = 'h18;
  localparam int SENDER_STATUS      = 'h19;
  localparam int WEIGHT_BASE        = 'h20;
  localparam int SCRATCH_WORD       = 'h0F;

  int unmapped_words [6] = '{'h0F, 'h1A, 'h1F, 'h28, 'h50, 'h7F};

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;

  // Design values of the fixed latencies
  localparam int DATA_LATENCY_DESIGN      = 6;
  localparam int OCCUPANCY_LATENCY_DESIGN = 3;
  localparam int GRANT_LATENCY_DESIGN     = 8;
  localparam int PICK_TO_TX               = 4;
  localparam int DATA_LATENCY_BOUND       = 10;
  localparam int OCCUPANCY_LATENCY_BOUND  = 5;
  localparam int GRANT_LATENCY_BOUND      = 12;

  localparam logic [63:0] ALL_SENDERS = '1;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real    period_ns      = 1.176;
  real    hclk_period_ns = 2.0;
  string  test_name      = "workload";
  int     token_raise_length = 400;
  int     seed           = 1;
  longint watchdog_cycles = 200000;
  real    minimum_reset_ns;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n     = 1'b0;
  logic hresetn   = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    #0.01;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Design and its surroundings
  // ---------------------------------------------------------------------------

  logic         rx_valid [PORTS];
  logic         rx_sop   [PORTS];
  logic         rx_eop   [PORTS];
  logic [5:0]   rx_empty [PORTS];
  logic         rx_error [PORTS];
  logic [511:0] rx_data  [PORTS];
  logic         tx_valid [PORTS];
  logic         tx_sop   [PORTS];
  logic         tx_eop   [PORTS];
  logic [511:0] tx_data  [PORTS];
  logic         tx_ready [PORTS];
  logic         wr_valid [PORTS];
  logic         wr_ready [PORTS];
  logic [47:0]  wr_addr  [PORTS];
  logic [511:0] wr_data  [PORTS];
  logic [63:0]  wr_be    [PORTS];

  logic         occ_valid;
  logic         occ_load;
  logic [15:0]  occ_beats;
  logic         occ_request;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic [7:0]   scan_out;

  pte_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out),

    .mac0_rx_valid  (rx_valid[0]),
    .mac0_rx_sop    (rx_sop[0]),
    .mac0_rx_eop    (rx_eop[0]),
    .mac0_rx_empty  (rx_empty[0]),
    .mac0_rx_error  (rx_error[0]),
    .mac0_rx_data   (rx_data[0]),
    .mac0_tx_valid  (tx_valid[0]),
    .mac0_tx_sop    (tx_sop[0]),
    .mac0_tx_eop    (tx_eop[0]),
    .mac0_tx_data   (tx_data[0]),
    .mac0_tx_ready  (tx_ready[0]),

    .mac1_rx_valid  (rx_valid[1]),
    .mac1_rx_sop    (rx_sop[1]),
    .mac1_rx_eop    (rx_eop[1]),
    .mac1_rx_empty  (rx_empty[1]),
    .mac1_rx_error  (rx_error[1]),
    .mac1_rx_data   (rx_data[1]),
    .mac1_tx_valid  (tx_valid[1]),
    .mac1_tx_sop    (tx_sop[1]),
    .mac1_tx_eop    (tx_eop[1]),
    .mac1_tx_data   (tx_data[1]),
    .mac1_tx_ready  (tx_ready[1]),

    .mac2_rx_valid  (rx_valid[2]),
    .mac2_rx_sop    (rx_sop[2]),
    .mac2_rx_eop    (rx_eop[2]),
    .mac2_rx_empty  (rx_empty[2]),
    .mac2_rx_error  (rx_error[2]),
    .mac2_rx_data   (rx_data[2]),
    .mac2_tx_valid  (tx_valid[2]),
    .mac2_tx_sop    (tx_sop[2]),
    .mac2_tx_eop    (tx_eop[2]),
    .mac2_tx_data   (tx_data[2]),
    .mac2_tx_ready  (tx_ready[2]),

    .mac3_rx_valid  (rx_valid[3]),
    .mac3_rx_sop    (rx_sop[3]),
    .mac3_rx_eop    (rx_eop[3]),
    .mac3_rx_empty  (rx_empty[3]),
    .mac3_rx_error  (rx_error[3]),
    .mac3_rx_data   (rx_data[3]),
    .mac3_tx_valid  (tx_valid[3]),
    .mac3_tx_sop    (tx_sop[3]),
    .mac3_tx_eop    (tx_eop[3]),
    .mac3_tx_data   (tx_data[3]),
    .mac3_tx_ready  (tx_ready[3]),

    .noc0_wr_valid  (wr_valid[0]),
    .noc0_wr_ready  (wr_ready[0]),
    .noc0_wr_addr   (wr_addr[0]),
    .noc0_wr_data   (wr_data[0]),
    .noc0_wr_be     (wr_be[0]),

    .noc1_wr_valid  (wr_valid[1]),
    .noc1_wr_ready  (wr_ready[1]),
    .noc1_wr_addr   (wr_addr[1]),
    .noc1_wr_data   (wr_data[1]),
    .noc1_wr_be     (wr_be[1]),

    .noc2_wr_valid  (wr_valid[2]),
    .noc2_wr_ready  (wr_ready[2]),
    .noc2_wr_addr   (wr_addr[2]),
    .noc2_wr_data   (wr_data[2]),
    .noc2_wr_be     (wr_be[2]),

    .noc3_wr_valid  (wr_valid[3]),
    .noc3_wr_ready  (wr_ready[3]),
    .noc3_wr_addr   (wr_addr[3]),
    .noc3_wr_data   (wr_data[3]),
    .noc3_wr_be     (wr_be[3]),

    .occ_valid      (occ_valid),
    .occ_load       (occ_load),
    .occ_beats      (occ_beats),
    .occ_request    (occ_request),

    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  pte_sender_model #(.PORT(0)) u_sender0 (
    .clk (clk), .rx_valid (rx_valid[0]), .rx_sop (rx_sop[0]), .rx_eop (rx_eop[0]),
    .rx_empty (rx_empty[0]), .rx_error (rx_error[0]), .rx_data (rx_data[0]),
    .tx_valid (tx_valid[0]), .tx_sop (tx_sop[0]), .tx_eop (tx_eop[0]), .tx_data (tx_data[0]),
    .tx_ready (tx_ready[0])
  );
  pte_sender_model #(.PORT(1)) u_sender1 (
    .clk (clk), .rx_valid (rx_valid[1]), .rx_sop (rx_sop[1]), .rx_eop (rx_eop[1]),
    .rx_empty (rx_empty[1]), .rx_error (rx_error[1]), .rx_data (rx_data[1]),
    .tx_valid (tx_valid[1]), .tx_sop (tx_sop[1]), .tx_eop (tx_eop[1]), .tx_data (tx_data[1]),
    .tx_ready (tx_ready[1])
  );
  pte_sender_model #(.PORT(2)) u_sender2 (
    .clk (clk), .rx_valid (rx_valid[2]), .rx_sop (rx_sop[2]), .rx_eop (rx_eop[2]),
    .rx_empty (rx_empty[2]), .rx_error (rx_error[2]), .rx_data (rx_data[2]),
    .tx_valid (tx_valid[2]), .tx_sop (tx_sop[2]), .tx_eop (tx_eop[2]), .tx_data (tx_data[2]),
    .tx_ready (tx_ready[2])
  );
  pte_sender_model #(.PORT(3)) u_sender3 (
    .clk (clk), .rx_valid (rx_valid[3]), .rx_sop (rx_sop[3]), .rx_eop (rx_eop[3]),
    .rx_empty (rx_empty[3]), .rx_error (rx_error[3]), .rx_data (rx_data[3]),
    .tx_valid (tx_valid[3]), .tx_sop (tx_sop[3]), .tx_eop (tx_eop[3]), .tx_data (tx_data[3]),
    .tx_ready (tx_ready[3])
  );

  pte_noc_model #(.PORT(0)) u_noc0 (
    .clk (clk), .wr_valid (wr_valid[0]), .wr_ready (wr_ready[0]), .wr_addr (wr_addr[0]),
    .wr_data (wr_data[0]), .wr_be (wr_be[0])
  );
  pte_noc_model #(.PORT(1)) u_noc1 (
    .clk (clk), .wr_valid (wr_valid[1]), .wr_ready (wr_ready[1]), .wr_addr (wr_addr[1]),
    .wr_data (wr_data[1]), .wr_be (wr_be[1])
  );
  pte_noc_model #(.PORT(2)) u_noc2 (
    .clk (clk), .wr_valid (wr_valid[2]), .wr_ready (wr_ready[2]), .wr_addr (wr_addr[2]),
    .wr_data (wr_data[2]), .wr_be (wr_be[2])
  );
  pte_noc_model #(.PORT(3)) u_noc3 (
    .clk (clk), .wr_valid (wr_valid[3]), .wr_ready (wr_ready[3]), .wr_addr (wr_addr[3]),
    .wr_data (wr_data[3]), .wr_be (wr_be[3])
  );

  pte_memory_model u_memory (
    .clk         (clk),
    .occ_valid   (occ_valid),
    .occ_load    (occ_load),
    .occ_beats   (occ_beats),
    .occ_request (occ_request)
  );

  pte_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // ---------------------------------------------------------------------------
  // Sender model access by port number
  // ---------------------------------------------------------------------------

  function automatic void inject(int p, Frame frame);
    case (p)
      0: u_sender0.inject(frame);
      1: u_sender1.inject(frame);
      2: u_sender2.inject(frame);
      default: u_sender3.inject(frame);
    endcase
  endfunction

  function automatic bit link_all_sent(int p);
    case (p)
      0: return u_sender0.all_sent();
      1: return u_sender1.all_sent();
      2: return u_sender2.all_sent();
      default: return u_sender3.all_sent();
    endcase
  endfunction

  function automatic bit link_idle(int p);
    case (p)
      0: return u_sender0.link_idle();
      1: return u_sender1.link_idle();
      2: return u_sender2.link_idle();
      default: return u_sender3.link_idle();
    endcase
  endfunction

  function automatic int frames_waiting(int p);
    case (p)
      0: return u_sender0.frames_waiting();
      1: return u_sender1.frames_waiting();
      2: return u_sender2.frames_waiting();
      default: return u_sender3.frames_waiting();
    endcase
  endfunction

  function automatic int waiting_responses(int p);
    case (p)
      0: return u_sender0.waiting_responses();
      1: return u_sender1.waiting_responses();
      2: return u_sender2.waiting_responses();
      default: return u_sender3.waiting_responses();
    endcase
  endfunction

  function automatic int unheld_responses(int p);
    case (p)
      0: return u_sender0.unheld_responses();
      1: return u_sender1.unheld_responses();
      2: return u_sender2.unheld_responses();
      default: return u_sender3.unheld_responses();
    endcase
  endfunction

  function automatic void cancel_announces(int p, logic [63:0] mask);
    case (p)
      0: u_sender0.cancel_announces(mask);
      1: u_sender1.cancel_announces(mask);
      2: u_sender2.cancel_announces(mask);
      default: u_sender3.cancel_announces(mask);
    endcase
  endfunction

  function automatic void flush_links();
    u_sender0.flush_link();
    u_sender1.flush_link();
    u_sender2.flush_link();
    u_sender3.flush_link();
  endfunction

  function automatic void forget_responses(int p);
    case (p)
      0: u_sender0.forget_responses();
      1: u_sender1.forget_responses();
      2: u_sender2.forget_responses();
      default: u_sender3.forget_responses();
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting and finishing
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  function automatic void finish_run();
    for (int p = 0; p < PORTS; p++) begin
      if (models[p] != null && models[p].window_faults > 0)
        $display("port %0d: %0d protocol errors met a command on their sender in flight, %0d of them settled from SENDER_STATUS as judged before the command and %0d as after it",
                 p, models[p].window_faults, models[p].window_fault_first,
                 models[p].window_command_first);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  logic [63:0] staged_drop  [PORTS];
  logic [63:0] staged_add   [PORTS];
  logic [63:0] staged_reset [PORTS];
  int          pool_reserve;

  function automatic logic [11:0] port_address(int p, int word);
    return 12'h800 + 12'(p * 'h200) + 12'(word * 4);
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output int response);
    logic [31:0] unused;
    u_ahb.transfer(1'b1, address, data, 3'd2, unused, response);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output int response);
    u_ahb.transfer(1'b0, address, 32'd0, 3'd2, data, response);
  endtask

  task automatic reg_write_body(logic [11:0] address, logic [31:0] data);
    int response;
    ahb_write(address, data, response);
    if (response != OKAY) fail($sformatf("AHB write %03h answered %0d", address, response));
  endtask

  task automatic reg_read_body(logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_read(address, data, response);
    if (response != OKAY) fail($sformatf("AHB read %03h answered %0d", address, response));
  endtask

  task automatic reg_expect_body(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read_body(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
    end
  endtask

  // Shadows follow every write that the design takes
  task automatic port_write_body(int p, int word, logic [31:0] value);
    if (word == TOKEN_SIZE) begin
      models[p].token_previous     = models[p].token_size;
      models[p].token_settle_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      if (value[6:0] >= 1 && value[6:0] <= 64 && value[31:7] == 0)
        models[p].token_size = int'(value[6:0]);
    end
    if (word == EPOCH_BASE) models[p].epoch_base_begin(value[7:0]);
    reg_write_body(port_address(p, word), value);
    case (word)
      TOKEN_SIZE:         models[p].token_settle_cycle = cycle + 16;
      LINK_LIMIT:         models[p].link_limit = int'(value[15:0]);
      EPOCH_BASE:         models[p].epoch_base_end();
      LOCAL_MAC_LOW:      models[p].local_mac[31:0] = value;
      LOCAL_MAC_HIGH:     models[p].local_mac[47:32] = value[15:0];
      REMOTE_PREFIX_LOW:  models[p].remote_prefix[31:0] = value;
      REMOTE_PREFIX_HIGH: models[p].remote_prefix[41:32] = value[9:0];
      DROP_MASK_LOW:      staged_drop[p][31:0] = value;
      DROP_MASK_HIGH:     staged_drop[p][63:32] = value;
      ADD_MASK_LOW:       staged_add[p][31:0] = value;
      ADD_MASK_HIGH:      staged_add[p][63:32] = value;
      RESET_MASK_LOW:     staged_reset[p][31:0] = value;
      RESET_MASK_HIGH:    staged_reset[p][63:32] = value;
      default: begin
        if (word >= WEIGHT_BASE && word < WEIGHT_BASE + 8) begin
          for (int i = 0; i < 8; i++) models[p].weight[(word - WEIGHT_BASE) * 8 + i] =
            int'(value[4*i +: 4]);
        end
      end
    endcase
  endtask

  task automatic port_read_body(int p, int word, output logic [31:0] value);
    reg_read_body(port_address(p, word), value);
  endtask

  task automatic stage_masks_body(int p, logic [63:0] drop, logic [63:0] add, logic [63:0] reset);
    if (drop[31:0]   != staged_drop[p][31:0])   port_write_body(p, DROP_MASK_LOW,   drop[31:0]);
    if (drop[63:32]  != staged_drop[p][63:32])  port_write_body(p, DROP_MASK_HIGH,  drop[63:32]);
    if (add[31:0]    != staged_add[p][31:0])    port_write_body(p, ADD_MASK_LOW,    add[31:0]);
    if (add[63:32]   != staged_add[p][63:32])   port_write_body(p, ADD_MASK_HIGH,   add[63:32]);
    if (reset[31:0]  != staged_reset[p][31:0])  port_write_body(p, RESET_MASK_LOW,  reset[31:0]);
    if (reset[63:32] != staged_reset[p][63:32]) port_write_body(p, RESET_MASK_HIGH, reset[63:32]);
  endtask

  // The command takes effect somewhere inside its AHB write
  task automatic command_body(int p, logic [63:0] drop, logic [63:0] add, logic [63:0] reset);
    stage_masks_body(p, drop, add, reset);
    cancel_announces(p, drop | add | reset);
    models[p].command_begin(drop, add, reset);
    reg_write_body(port_address(p, COMMAND), 32'd1);
    models[p].command_end(drop, add, reset);

    // A protocol error that met the command leaves one of two states
    for (int s = 0; s < SENDERS; s++) begin
      if (models[p].sender[s].order_unsure) begin
        logic [31:0] status;
        port_write_body(p, SENDER_SELECT, 32'(s));
        port_read_body(p, SENDER_STATUS, status);
        models[p].settle_window(s, status);
      end
    end
  endtask


  task automatic clear_counters_body(int p);
    for (int word = HINT_COUNT; word <= MALFORMED_COUNT; word++) begin
      reg_write_body(port_address(p, word), 32'd0);
    end
    models[p].clear_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Checks of registers against the scoreboard
  // ---------------------------------------------------------------------------

  function automatic int saturate(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  task automatic expect_range_body(int p, int word, int low, int high, string name);
    logic [31:0] value;
    port_read_body(p, word, value);
    if (int'(value) < saturate(low) || int'(value) > saturate(high)) begin
      if (low == high) begin
        fail($sformatf("port %0d %s reads %0d, expected %0d", p, name, value, low));
      end else begin
        fail($sformatf("port %0d %s reads %0d, expected %0d to %0d", p, name, value, low, high));
      end
    end
  endtask

  task automatic check_counters_body(int p);
    PortModel m = models[p];
    expect_range_body(p, HINT_COUNT,      m.hint_low,      m.hint_high,      "HINT_COUNT");
    expect_range_body(p, STALE_COUNT,     m.stale_low,     m.stale_high,     "STALE_COUNT");
    expect_range_body(p, ERROR_COUNT,     m.error_low,     m.error_high,     "ERROR_COUNT");
    expect_range_body(p, NOC_DROP_COUNT,  m.drop_low,      m.drop_high,      "NOC_DROP_COUNT");
    expect_range_body(p, GRANT_COUNT,     m.grant_count,   m.grant_count,    "GRANT_COUNT");
    expect_range_body(p, LANDED_COUNT,    m.landed_count,  m.landed_count,   "LANDED_COUNT");
    expect_range_body(p, MALFORMED_COUNT, m.malformed_low, m.malformed_high, "MALFORMED_COUNT");
    expect_range_body(p, LINK_COUNT,      m.link_count,    m.link_count,     "LINK_COUNT");
  endtask

  task automatic check_sender_body(int p, int s);
    SenderRecord r = models[p].sender[s];
    logic [31:0] value;
    logic [31:0] expected;
    port_write_body(p, SENDER_SELECT, 32'(s));
    port_read_body(p, SENDER_STATUS, value);
    expected = {4'd0, 4'(r.bases.size()), 8'(r.outstanding), r.epoch, 6'd0, 2'(r.state)};
    if (value !== expected) begin
      fail($sformatf("port %0d sender %0d SENDER_STATUS %08h, expected %08h (state %0d epoch %0d outstanding %0d queued %0d)",
                     p, s, value, expected, r.state, r.epoch, r.outstanding, r.bases.size()));
    end
  endtask


  // ---------------------------------------------------------------------------
  // Register service
  // ---------------------------------------------------------------------------

  // The test sequence calls these small tasks. One process runs the bodies
  // above, because the simulator copies a task into every place it is called.
  localparam int SERVICE_REG_WRITE      = 0;
  localparam int SERVICE_REG_READ       = 1;
  localparam int SERVICE_REG_EXPECT     = 2;
  localparam int SERVICE_PORT_WRITE     = 3;
  localparam int SERVICE_PORT_READ      = 4;
  localparam int SERVICE_STAGE_MASKS    = 5;
  localparam int SERVICE_COMMAND        = 6;
  localparam int SERVICE_CLEAR_COUNTERS = 7;
  localparam int SERVICE_EXPECT_RANGE   = 8;
  localparam int SERVICE_CHECK_COUNTERS = 9;
  localparam int SERVICE_CHECK_SENDER   = 10;

  bit          service_busy    = 1'b0;
  bit          service_pending = 1'b0;
  int          service_kind;
  int          service_port;
  int          service_word;
  int          service_low;
  int          service_high;
  logic [11:0] service_address;
  logic [31:0] service_value;
  logic [63:0] service_drop;
  logic [63:0] service_add;
  logic [63:0] service_reset;
  string       service_name;

  task automatic acquire_service();
    while (service_busy) @(negedge clk);
    service_busy = 1'b1;
  endtask

  task automatic run_service(int kind);
    service_kind    = kind;
    service_pending = 1'b1;
    wait (service_pending == 1'b0);
    service_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (service_pending == 1'b1);
      case (service_kind)
        SERVICE_REG_WRITE:      reg_write_body(service_address, service_value);
        SERVICE_REG_READ:       reg_read_body(service_address, service_value);
        SERVICE_REG_EXPECT:     reg_expect_body(service_address, service_value, service_name);
        SERVICE_PORT_WRITE:     port_write_body(service_port, service_word, service_value);
        SERVICE_PORT_READ:      port_read_body(service_port, service_word, service_value);
        SERVICE_STAGE_MASKS:    stage_masks_body(service_port, service_drop, service_add,
                                                 service_reset);
        SERVICE_COMMAND:        command_body(service_port, service_drop, service_add,
                                             service_reset);
        SERVICE_CLEAR_COUNTERS: clear_counters_body(service_port);
        SERVICE_EXPECT_RANGE:   expect_range_body(service_port, service_word, service_low,
                                                  service_high, service_name);
        SERVICE_CHECK_COUNTERS: check_counters_body(service_port);
        SERVICE_CHECK_SENDER:   check_sender_body(service_port, service_word);
        default: ;
      endcase
      service_pending = 1'b0;
    end
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    acquire_service();
    service_address = address;
    service_value   = data;
    run_service(SERVICE_REG_WRITE);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    acquire_service();
    service_address = address;
    run_service(SERVICE_REG_READ);
    data = service_value;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    acquire_service();
    service_address = address;
    service_value   = expected;
    service_name    = name;
    run_service(SERVICE_REG_EXPECT);
  endtask

  task automatic port_write(int p, int word, logic [31:0] value);
    acquire_service();
    service_port  = p;
    service_word  = word;
    service_value = value;
    run_service(SERVICE_PORT_WRITE);
  endtask

  task automatic port_read(int p, int word, output logic [31:0] value);
    acquire_service();
    service_port = p;
    service_word = word;
    run_service(SERVICE_PORT_READ);
    value = service_value;
  endtask

  task automatic stage_masks(int p, logic [63:0] drop, logic [63:0] add, logic [63:0] reset);
    acquire_service();
    service_port  = p;
    service_drop  = drop;
    service_add   = add;
    service_reset = reset;
    run_service(SERVICE_STAGE_MASKS);
  endtask

  task automatic command(int p, logic [63:0] drop, logic [63:0] add, logic [63:0] reset);
    acquire_service();
    service_port  = p;
    service_drop  = drop;
    service_add   = add;
    service_reset = reset;
    run_service(SERVICE_COMMAND);
  endtask

  task automatic add_senders(int p, logic [63:0] mask);
    command(p, '0, mask, '0);
  endtask

  task automatic clear_counters(int p);
    acquire_service();
    service_port = p;
    run_service(SERVICE_CLEAR_COUNTERS);
  endtask

  task automatic expect_range(int p, int word, int low, int high, string name);
    acquire_service();
    service_port = p;
    service_word = word;
    service_low  = low;
    service_high = high;
    service_name = name;
    run_service(SERVICE_EXPECT_RANGE);
  endtask

  task automatic check_counters(int p);
    acquire_service();
    service_port = p;
    run_service(SERVICE_CHECK_COUNTERS);
  endtask

  task automatic check_sender(int p, int s);
    acquire_service();
    service_port = p;
    service_word = s;
    run_service(SERVICE_CHECK_SENDER);
  endtask

  // Beats kept out are those that no return has given back yet
  task automatic check_pool(int kept_out = 0);
    int waited = 0;
    while (!u_memory.drained() && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(12);
    check(u_memory.drained(), $sformatf("memory model still holds beats to credit (%0d due, %0d to credit, %0d held)",
                                        u_memory.drain_due.size(), u_memory.pending_credit,
                                        u_memory.occupancy));
    reg_expect(SPINE_POOL_FREE, 32'(u_memory.expected_free() - kept_out), "POOL_FREE");
    reg_expect(SPINE_POOL_STATUS, 32'd0, "POOL_STATUS");
  endtask

  // Everything sent, landed and credited, and nothing granted for a while
  bit quiet_needs_landed = 1'b1;
  int quiet_cycles       = 0;
  int grants_seen        = 0;

  function automatic void track_quiet();
    bit now_quiet = 1'b1;
    int grants    = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (!link_all_sent(p) || models[p].in_frame || models[p].required_writes() > 0 ||
          (quiet_needs_landed && !models[p].all_landed())) now_quiet = 1'b0;
      grants += models[p].grant_count;
    end
    if (grants != grants_seen) now_quiet = 1'b0;
    grants_seen  = grants;
    quiet_cycles = now_quiet ? quiet_cycles + 1 : 0;
  endfunction

  always @(negedge clk) track_quiet();

  task automatic wait_quiet(int limit, bit need_landed = 1'b1);
    int waited = 0;
    for (int p = 0; p < PORTS; p++) settings[p].generate_announces = 1'b0;
    quiet_needs_landed = need_landed;
    quiet_cycles       = 0;
    while (quiet_cycles < 40 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (quiet_cycles < 40) begin
      for (int p = 0; p < PORTS; p++) begin
        $display("  port %0d: link sent %0b, in frame %0b, %0d writes expected, landed %0b", p,
                 link_all_sent(p), models[p].in_frame, models[p].required_writes(),
                 models[p].all_landed());
        models[p].report();
      end
      fail($sformatf("traffic did not settle within %0d cycles", limit));
    end
    for (int p = 0; p < PORTS; p++) models[p].drop_optional_writes();
  endtask

  task automatic full_check(logic [63:0] status_senders [PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      for (int s = 0; s < SENDERS; s++) if (status_senders[p][s]) check_sender(p, s);
    end
    check_pool();
  endtask

  task automatic sample_check();
    logic [63:0] senders [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      senders[p] = '0;
      for (int i = 0; i < 3; i++) senders[p][random_range(0, SENDERS - 1)] = 1'b1;
    end
    full_check(senders);
  endtask

  // ---------------------------------------------------------------------------
  // Resets and start-up
  // ---------------------------------------------------------------------------

  task automatic enter_core_reset();
    rst_n            = 1'b0;
    core_in_reset    = 1'b1;
    core_reset_start = cycle;
    for (int p = 0; p < PORTS; p++) begin
      models[p].core_reset();
      staged_drop[p]  = '0;
      staged_add[p]   = '0;
      staged_reset[p] = '0;
    end
    pool_reserve = 1280;
    flush_links();
  endtask

  // Released in the middle of a core cycle, so that edge 1 is unambiguous
  task automatic leave_core_reset();
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n              = 1'b1;
    core_release_cycle = cycle;
    core_in_reset      = 1'b0;
    for (int p = 0; p < PORTS; p++) models[p].drop_optional_writes();
  endtask

  task automatic core_reset(real length_ns);
    enter_core_reset();
    #(length_ns);
    leave_core_reset();
  endtask

  task automatic fabric_reset(real length_ns);
    hresetn = 1'b0;
    #(length_ns);
    @(negedge hclk);
    #(hclk_period_ns / 4.0);
    hresetn = 1'b1;
  endtask

  task automatic configure_port(int p);
    logic [47:0] mac    = {random32()[15:0], random32()};
    logic [41:0] prefix = {random32()[9:0], random32()};
    port_write(p, LOCAL_MAC_LOW,      mac[31:0]);
    port_write(p, LOCAL_MAC_HIGH,     {16'd0, mac[47:32]});
    port_write(p, REMOTE_PREFIX_LOW,  prefix[31:0]);
    port_write(p, REMOTE_PREFIX_HIGH, {22'd0, prefix[41:32]});
  endtask

  task automatic wait_pool_loaded();
    int waited = 0;
    while (!u_memory.pool_loaded && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    check(u_memory.pool_loaded, "pool never took its load after reset");
  endtask

  // Both resets from time 0, then every port gets its addresses
  task automatic start_up(bit configure = 1'b1);
    rst_n            = 1'b0;
    hresetn          = 1'b0;
    core_in_reset    = 1'b1;
    core_reset_start = 0;
    #(40.0);
    @(negedge hclk);
    #(hclk_period_ns / 4.0);
    hresetn = 1'b1;
    leave_core_reset();
    wait_cycles(12);
    checking = 1'b1;
    if (configure) begin
      wait_pool_loaded();
      for (int p = 0; p < PORTS; p++) configure_port(p);
    end
  endtask

  // After a core reset software loads a fresh epoch before any add
  task automatic reinitialize(logic [7:0] epoch_base);
    wait_cycles(12);
    wait_pool_loaded();
    for (int p = 0; p < PORTS; p++) begin
      port_write(p, EPOCH_BASE, {24'd0, epoch_base});
      configure_port(p);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic settings
  // ---------------------------------------------------------------------------

  task automatic start_traffic(int p, logic [63:0] mask, int length_low, int length_high,
                               int max_queued, int backlog, int round_trip_low,
                               int round_trip_high);
    settings[p].announce_mask      = mask;
    settings[p].length_low         = length_low;
    settings[p].length_high        = length_high;
    settings[p].max_queued         = max_queued;
    settings[p].backlog_limit      = backlog;
    settings[p].round_trip_low     = round_trip_low;
    settings[p].round_trip_high    = round_trip_high;
    settings[p].respond            = 1'b1;
    settings[p].generate_announces = 1'b1;
  endtask

  function automatic Frame announce_at(int p, int s, logic [41:0] base, int length,
                                       longint at_cycle);
    Frame frame = announce_frame(s, base, length);
    frame.start_cycle = at_cycle;
    models[p].announces_in_flight[s]++;
    inject(p, frame);
    return frame;
  endfunction

  task automatic wait_grants(int p, int s, int outstanding, int limit);
    int waited = 0;
    while (models[p].sender[s].outstanding < outstanding && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    check(models[p].sender[s].outstanding >= outstanding,
          $sformatf("port %0d sender %0d: %0d beats granted, %0d expected", p, s,
                    models[p].sender[s].outstanding, outstanding));
  endtask

  // ===========================================================================
  // Workload: sustained traffic on every port
  // ===========================================================================

  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    real    rate;
    real    lowest;
    watchdog_cycles   = 20000;
    u_memory.capacity = 12288;
    start_up();
    for (int p = 0; p < PORTS; p++) add_senders(p, ALL_SENDERS);
    // Messages of four to eight full 4 KiB chunks
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, ALL_SENDERS, 256, 575, 2, 2400, 150, 250);
      settings[p].length_multiple = 64;
    end

    // Steady window
    wait_cycles(600);
    $display("FIGURE load_start_ns %0.1f", $realtime);
    for (int p = 0; p < PORTS; p++) begin
      models[p].writes_in_window   = 0;
      models[p].rx_beats_in_window = 0;
    end
    window_start = cycle;
    wait_cycles(2500);
    window_cycles = cycle - window_start;
    $display("FIGURE load_end_ns %0.1f", $realtime);
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      rate = real'(models[p].writes_in_window) * 512.0 / (real'(window_cycles) * period_ns);
      $display("port %0d landed %0d beats in %0d cycles (%0d RX beats): %0.1f Gb/s", p,
               models[p].writes_in_window, window_cycles, models[p].rx_beats_in_window, rate);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE landed_gbps %0.1f", lowest);
    check(lowest >= 425.0, $sformatf("landed payload rate %0.1f Gb/s below 425", lowest));

    wait_quiet(6000);
    sample_check();
  endtask

  // ===========================================================================
  // Grants: one pick per cycle on every port
  // ===========================================================================

  task automatic test_grants();
    longint window_start;
    longint window_cycles;
    real    rate;
    real    lowest;
    int     weights [PORTS][SENDERS];
    int     lengths [PORTS][SENDERS];
    logic [31:0] word;
    int     effective;
    int     waited;
    bit     done;
    watchdog_cycles   = 16000;
    u_memory.capacity = 60000;
    start_up();
    // No pick until every message is loaded
    for (int p = 0; p < PORTS; p++) begin
      port_write(p, LINK_LIMIT, 32'd0);
      port_write(p, TOKEN_SIZE, 32'd1);
      settings[p].respond = 1'b0;
    end

    // Weights of 2 to 15, with one sender of each port at 0 and one at 1
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SENDERS; s++) weights[p][s] = random_range(2, 15);
      weights[p][(8 * p + 3) % SENDERS]  = 0;
      weights[p][(8 * p + 45) % SENDERS] = 1;
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 8; i++) word[4*i +: 4] = 4'(weights[p][8*k + i]);
        port_write(p, WEIGHT_BASE + k, word);
      end
    end
    for (int p = 0; p < PORTS; p++) add_senders(p, ALL_SENDERS);

    // Each message ends inside its sender's second or third run, so that
    // the order moves on early at every sender
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SENDERS; s++) begin
        effective = (weights[p][s] == 0) ? 1 : weights[p][s];
        if (effective == 1) begin
          lengths[p][s] = random_range(2, 3);
        end else begin
          lengths[p][s] = effective * random_range(1, 2) + random_range(1, effective - 1);
        end
        void'(announce_at(p, s, random_base(), lengths[p][s], -1));
      end
    end

    // Every sender eligible: one grant in every cycle
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) port_write(p, LINK_LIMIT, 32'd65535);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      models[p].start_order_check();
      models[p].grants_in_window = 0;
    end
    window_start = cycle;
    wait_cycles(300);
    window_cycles = cycle - window_start;
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      rate = 100.0 * real'(models[p].grants_in_window) / real'(window_cycles);
      $display("port %0d: %0d grant frames in %0d cycles", p, models[p].grants_in_window,
               window_cycles);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE grant_rate_pct %0.1f", lowest);
    check(lowest >= 99.9, $sformatf("grant rate %0.1f%% below one per cycle", lowest));

    // The order, without a gap, until every message is granted
    waited = 0;
    done   = 1'b0;
    while (!done && waited < 4000) begin
      wait_cycles(10);
      waited += 10;
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) if (models[p].next_eligible(SENDERS - 1) >= 0) done = 1'b0;
    end
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      models[p].order_check = 1'b0;
      $display("port %0d: %0d messages ended under the order check", p, models[p].order_ends);
      check(models[p].order_ends == SENDERS, "bench: a message ended before the order check");
      for (int s = 0; s < SENDERS; s++) begin
        if (models[p].sender[s].grant_offset != lengths[p][s])
          fail($sformatf("port %0d sender %0d: %0d of %0d beats granted", p, s,
                         models[p].sender[s].grant_offset, lengths[p][s]));
      end
    end

    // A drop of every sender returns every granted beat
    for (int p = 0; p < PORTS; p++) command(p, ALL_SENDERS, '0, '0);
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) check_counters(p);
    check_pool();

    // Chunks of 12 beats: every sender is granted up to its outstanding
    // limit and stops there (section 7.1)
    for (int p = 0; p < PORTS; p++) begin
      port_write(p, TOKEN_SIZE, 32'd12);
      add_senders(p, ALL_SENDERS);
    end
    announce_every_sender(400, 400);
    wait_quiet(4000, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SENDERS; s++) begin
        if (models[p].sender[s].outstanding < 180)
          fail($sformatf("port %0d sender %0d: granting stopped at %0d outstanding beats", p, s,
                         models[p].sender[s].outstanding));
      end
      check_counters(p);
      command(p, ALL_SENDERS, '0, '0);
    end
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) check_counters(p);
    check_pool();
  endtask

  // ===========================================================================
  // Latency: the fixed latencies of section 12 at the pins
  // ===========================================================================

  task automatic test_latency();
    int     grant_latency     [PORTS];
    int     data_latency      [PORTS];
    int     occupancy_latency [PORTS];
    int     worst_grant;
    int     worst_data;
    int     worst_occupancy;
    int     waited;
    bit     all_granted;
    logic [31:0] free_count;
    Frame   frame;
    watchdog_cycles   = 8000;
    u_memory.capacity = 12288;
    start_up();
    for (int p = 0; p < PORTS; p++) begin
      add_senders(p, 64'hF);
      settings[p].respond         = 1'b1;
      settings[p].round_trip_low  = 20;
      settings[p].round_trip_high = 20;
    end

    // Announcement to grant, and payload to write, one port at a time
    for (int p = 0; p < PORTS; p++) begin
      models[p].first_grant_cycle   = -1;
      models[p].first_write_cycle   = -1;
      models[p].first_payload_cycle = -1;
      frame  = announce_at(p, 1, random_base(), 64, cycle + 4);
      waited = 0;
      while (models[p].first_write_cycle < 0 && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      grant_latency[p] = int'(models[p].first_grant_cycle - frame.sent_cycle);
      data_latency[p]  = int'(models[p].first_write_cycle - models[p].first_payload_cycle);
      check(models[p].first_write_cycle >= 0, $sformatf("port %0d: no write landed", p));
      wait_quiet(1000);
    end

    // Credit to first grant: the pool sits one beat short of room
    check_pool();
    reg_read(SPINE_POOL_FREE, free_count);
    u_memory.automatic_mode = 1'b0;
    reg_write(SPINE_POOL_RESERVE, free_count - 32'd63);
    for (int p = 0; p < PORTS; p++) begin
      models[p].first_grant_cycle = -1;
      void'(announce_at(p, 2, random_base(), 64, -1));
    end
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      check(models[p].first_grant_cycle < 0,
            $sformatf("port %0d granted while the pool was below reserve + 64", p));
      models[p].first_grant_cycle = -1;
    end
    u_memory.send(1'b0, 1, cycle + 2);
    u_memory.capacity += 1;
    waited = 0;
    all_granted = 1'b0;
    while (!all_granted && waited < 100) begin
      wait_cycles(1);
      waited++;
      all_granted = 1'b1;
      for (int p = 0; p < PORTS; p++) if (models[p].first_grant_cycle < 0) all_granted = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      occupancy_latency[p] = int'(models[p].first_grant_cycle - u_memory.manual_sent_cycle) -
                             PICK_TO_TX;
      check(models[p].first_grant_cycle >= 0, $sformatf("port %0d: no grant after the credit", p));
    end
    u_memory.automatic_mode = 1'b1;
    reg_write(SPINE_POOL_RESERVE, 32'd1280);
    wait_quiet(1000);

    // Figures and their bounds
    worst_grant     = 0;
    worst_data      = 0;
    worst_occupancy = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d latencies: data %0d, occupancy %0d, grant %0d cycles", p,
               data_latency[p], occupancy_latency[p], grant_latency[p]);
      if (data_latency[p] > worst_data) worst_data = data_latency[p];
      if (occupancy_latency[p] > worst_occupancy) worst_occupancy = occupancy_latency[p];
      if (grant_latency[p] > worst_grant) worst_grant = grant_latency[p];
      check(data_latency[p] == DATA_LATENCY_DESIGN,
            $sformatf("port %0d data latency %0d, design value %0d", p, data_latency[p],
                      DATA_LATENCY_DESIGN));
      check(occupancy_latency[p] == OCCUPANCY_LATENCY_DESIGN,
            $sformatf("port %0d occupancy latency %0d, design value %0d", p,
                      occupancy_latency[p], OCCUPANCY_LATENCY_DESIGN));
      check(grant_latency[p] == GRANT_LATENCY_DESIGN,
            $sformatf("port %0d grant latency %0d, design value %0d", p, grant_latency[p],
                      GRANT_LATENCY_DESIGN));
    end
    $display("FIGURE data_latency_cycles %0d", worst_data);
    $display("FIGURE occupancy_latency_cycles %0d", worst_occupancy);
    $display("FIGURE grant_latency_cycles %0d", worst_grant);
    check(worst_data <= DATA_LATENCY_BOUND, "data latency over its bound");
    check(worst_occupancy <= OCCUPANCY_LATENCY_BOUND, "occupancy latency over its bound");
    check(worst_grant <= GRANT_LATENCY_BOUND, "grant latency over its bound");
    sample_check();
  endtask

  // ===========================================================================
  // Contexts: commands, hints, halts, stale data and returns
  // ===========================================================================

  // The sender is RUNNING with grants outstanding and its answers held back
  task automatic halt_case(int p, int s, int kind);
    PortModel m = models[p];
    int       errors_before = m.error_low;
    if (m.sender[s].state == DISABLED) add_senders(p, 64'd1 << s);
    settings[p].hold[s] = 1'b1;
    if (kind == FAULT_NINTH) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) void'(announce_at(p, s, random_base(), 64, -1));
      wait_grants(p, s, 64, 200);
      wait_cycles(20);
      check_sender(p, s);
    end else if (kind == FAULT_OUTSTANDING) begin
      // A small link limit leaves fewer than 64 beats granted
      port_write(p, TOKEN_SIZE, 32'd4);
      port_write(p, LINK_LIMIT, 32'd68);
      void'(announce_at(p, s, random_base(), 300, -1));
      wait_grants(p, s, 4, 200);
      wait_cycles(30);
      check(m.sender[s].outstanding < 64, "link limit left too many beats granted");
    end else if (kind == FAULT_LENGTH) begin
      void'(announce_at(p, s, random_base(), 40, -1));
      wait_grants(p, s, 40, 200);
    end else if (kind != FAULT_NOT_RUNNING) begin
      void'(announce_at(p, s, random_base(), 256, -1));
      wait_grants(p, s, 128, 200);
    end
    wait_cycles(10);
    inject(p, Faults::fault_frame(models[p], s, kind));
    for (int waited = 0; waited < 200 && m.error_low == errors_before; waited++) wait_cycles(1);
    wait_cycles(40);
    check(m.error_low == errors_before + 1 && m.sender[s].state == HALTED,
          $sformatf("bench: fault %0d did not halt port %0d sender %0d in the scoreboard (errors %0d to %0d, state %0d)",
                    kind, p, s, errors_before, m.error_low, m.sender[s].state));
    check_sender(p, s);
    expect_range(p, LINK_COUNT, m.link_count, m.link_count, "LINK_COUNT");
    if (kind == FAULT_OUTSTANDING) begin
      port_write(p, TOKEN_SIZE, 32'd64);
      port_write(p, LINK_LIMIT, 32'd1024);
    end
    settings[p].hold[s] = 1'b0;
  endtask

  task automatic contexts_transitions(int p);
    // Add, repeated add, reset of a running sender, drops, drop and add
    check_sender(p, 0);
    add_senders(p, 64'h1);
    check_sender(p, 0);
    add_senders(p, 64'h1);
    command(p, '0, '0, 64'h1);
    check_sender(p, 0);
    command(p, 64'h1, '0, '0);
    check_sender(p, 0);
    command(p, 64'h1, '0, '0);
    check_sender(p, 0);
    command(p, 64'h3, 64'h3, 64'h3);
    check_sender(p, 0);
    check_sender(p, 1);

    // Announcement makes it RUNNING, the message lands
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 30;
    settings[p].round_trip_high = 60;
    void'(announce_at(p, 0, random_base(), 200, -1));
    wait_cycles(20);
    wait_quiet(2000);
    check_sender(p, 0);
  endtask

  task automatic contexts_hints(int p);
    // DISABLED, then HALTED
    void'(announce_at(p, 5, random_base(), 64, -1));
    add_senders(p, 64'h40);
    inject(p, Faults::fault_frame(models[p], 6, FAULT_OFFSET));
    wait_cycles(20);
    void'(announce_at(p, 6, random_base(), 64, -1));
    void'(announce_at(p, 6, random_base(), 64, -1));
    wait_cycles(30);
    check_sender(p, 5);
    check_sender(p, 6);
    expect_range(p, HINT_COUNT, models[p].hint_low, models[p].hint_high, "HINT_COUNT");
    check(models[p].hint_low == 3, "bench: three hints expected");

    // A sender reset brings the halted sender back
    command(p, '0, '0, 64'h40);
    check_sender(p, 6);
    void'(announce_at(p, 6, random_base(), 100, -1));
    wait_quiet(2000);
    check_sender(p, 6);
  endtask

  task automatic contexts_halts();
    int kind;
    for (int p = 0; p < PORTS; p++) begin
      settings[p].round_trip_low  = 30;
      settings[p].round_trip_high = 30;
    end
    for (kind = 0; kind < FAULT_KINDS; kind++) halt_case(kind % PORTS, 10 + kind, kind);

    // Frames of no PTE type and of unknown senders
    begin
      Frame frame = announce_frame(3, random_base(), 64);
      frame.beats[0].data[8*12 +: 16] = 16'h0008;
      inject(0, frame);
      frame = announce_frame(3, random_base(), 64);
      frame.beats[0].data[8*15 +: 8] = 8'd64;
      inject(0, frame);
      frame = data_frame(200, 8'd0, 0, 3, 0);
      inject(0, frame);
    end
    wait_quiet(3000);
    for (int p = 0; p < PORTS; p++) check_counters(p);
    check(models[0].malformed_low == 3, "bench: three malformed frames expected");
  endtask

  // A fault and an announcement of one sender back to back: the announcement
  // sees the HALTED state (sections 6.7 and 13)
  task automatic contexts_fault_then_announce(int p);
    int   kinds [7] = '{FAULT_ANNOUNCE_LONG, FAULT_ANNOUNCE_ERROR, FAULT_LENGTH_ZERO,
                        FAULT_OPCODE_ZERO, FAULT_HEADER_EOP, FAULT_BEATS_ZERO, FAULT_NOT_RUNNING};
    int   hints_before;
    int   s;
    Frame fault;
    for (int gap = 0; gap < 2; gap++) begin
      for (int i = 0; i < 7; i++) begin
        s = 48 + 8 * gap + i;
        add_senders(p, 64'd1 << s);
        hints_before      = models[p].hint_low;
        fault             = Faults::fault_frame(models[p], s, kinds[i]);
        fault.start_cycle = cycle + 4;
        inject(p, fault);
        void'(announce_at(p, s, random_base(), 64, cycle + 4 + fault.beats.size() + gap));
        wait_cycles(40);
        check(models[p].hint_low == hints_before + 1, "bench: no hint after the fault");
        expect_range(p, HINT_COUNT, models[p].hint_low, models[p].hint_high,
                     $sformatf("HINT_COUNT after fault %0d and an announcement %0d cycles later",
                               kinds[i], gap));
        check_sender(p, s);
      end
    end
  endtask

  task automatic contexts_stale(int p);
    int s = 40;
    add_senders(p, 64'd1 << s);
    settings[p].hold[s] = 1'b1;
    void'(announce_at(p, s, random_base(), 256, -1));
    wait_grants(p, s, 128, 200);
    wait_cycles(20);
    command(p, 64'd1 << s, '0, '0);
    check_sender(p, s);
    settings[p].hold[s] = 1'b0;
    inject(p, data_frame(s, models[p].sender[s].epoch, 0, 5, 0));
    wait_quiet(2000);
    check_counters(p);
  endtask

  // Drop and add in mid-message, then a new message lands from offset 0
  task automatic contexts_drop_add(int p);
    int s = 10;
    int waited = 0;
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 40;
    settings[p].round_trip_high = 80;
    add_senders(p, 64'd1 << s);
    void'(announce_at(p, s, random_base(), 1024, -1));
    while (models[p].sender[s].land_offset < 300 && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    command(p, 64'd1 << s, 64'd1 << s, '0);
    check_sender(p, s);
    void'(announce_at(p, s, random_base(), 200, -1));
    wait_quiet(3000);
    check_sender(p, s);
    check_counters(p);
  endtask

  // A drop at every point of a grant's pipeline
  task automatic contexts_command_sweep(int p);
    int     s = 34;
    longint start;
    longint took;
    longint announce_cycle;
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 30;
    settings[p].round_trip_high = 30;

    // Length of a command write in core cycles
    add_senders(p, 64'd1 << s);
    start = cycle;
    reg_write(port_address(p, SCRATCH_WORD), 32'd0);
    took = cycle - start;
    for (int j = 0; j < int'(took) + 14; j++) begin
      if (models[p].sender[s].state == DISABLED) add_senders(p, 64'd1 << s);
      stage_masks(p, 64'd1 << s, '0, '0);
      announce_cycle = cycle + took + 20;
      void'(announce_at(p, s, random_base(), 128, announce_cycle));
      wait_until_cycle(announce_cycle - took + j - 4);
      models[p].command_begin(64'd1 << s, '0, '0);
      reg_write(port_address(p, COMMAND), 32'd1);
      models[p].command_end(64'd1 << s, '0, '0);
      wait_cycles(80);
    end
    wait_quiet(2000);
    check_sender(p, s);
    check_counters(p);
  endtask

  // A drop and add at every point of a message in progress, with the next
  // announcement of the same sender swept across the command's cycle. The
  // announcement met in that cycle, or in the cycle after, while the old
  // queue still holds the message and while a pick of the old context is in
  // flight, must be loaded and granted as the new context's only message.
  task automatic contexts_reinit_sweep(int p, int s);
    longint start;
    longint took;
    longint announce_cycle;
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 30;
    settings[p].round_trip_high = 30;
    port_write(p, TOKEN_SIZE, 32'd8);
    add_senders(p, 64'd1 << s);
    stage_masks(p, 64'd1 << s, 64'd1 << s, '0);

    // Length of a command write in core cycles
    start = cycle;
    reg_write(port_address(p, SCRATCH_WORD), 32'd0);
    took = cycle - start;

    for (int j = 0; j < int'(took) + 14; j++) begin
      void'(announce_at(p, s, random_base(), 2048, -1));
      wait_grants(p, s, 64, 400);
      announce_cycle = cycle + took + 20;
      void'(announce_at(p, s, random_base(), 24, announce_cycle));
      wait_until_cycle(announce_cycle - took + j - 4);

      // Grant frames wait in the FIFO until the scoreboard knows the new
      // epoch. The wait starts in the middle of the write, a few cycles
      // before the command applies, so that picks of the old context are
      // still made in the command's cycle.
      models[p].command_begin(64'd1 << s, 64'd1 << s, '0);
      fork
        begin
          wait_cycles(int'(took) / 2);
          settings[p].tx_ready_mode = 2;
        end
      join_none
      reg_write(port_address(p, COMMAND), 32'd1);
      models[p].command_end(64'd1 << s, 64'd1 << s, '0);
      settings[p].tx_ready_mode = 0;
      wait_quiet(3000);
      models[p].settle_tentative(s);
      check_sender(p, s);
    end
    command(p, 64'd1 << s, '0, '0);
    port_write(p, TOKEN_SIZE, 32'd64);
    check_counters(p);
  endtask

  // A drop and add of every sender of one port while announcements arrive
  // in every cycle, one sender after another: the one met in the command's
  // cycle, and every later one, is queued in the new context (section 6.7)
  task automatic contexts_reinit_stream(int p);
    longint start;
    longint took;
    longint first;
    int     taken_before;
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 30;
    settings[p].round_trip_high = 30;
    add_senders(p, ALL_SENDERS);
    stage_masks(p, ALL_SENDERS, ALL_SENDERS, '0);
    start = cycle;
    reg_write(port_address(p, SCRATCH_WORD), 32'd0);
    took = cycle - start;
    for (int round = 0; round < 2; round++) begin
      taken_before = models[p].tentative_taken;
      first = cycle + 10;
      for (int s = 0; s < SENDERS; s++) void'(announce_at(p, s, random_base(), 8, first + s));
      wait_until_cycle(first + 10 - took / 2 + 8 * round);

      // Grant frames wait in the FIFO until the scoreboard knows the new epochs
      settings[p].tx_ready_mode = 2;
      models[p].command_begin(ALL_SENDERS, ALL_SENDERS, '0);
      reg_write(port_address(p, COMMAND), 32'd1);
      models[p].command_end(ALL_SENDERS, ALL_SENDERS, '0);
      settings[p].tx_ready_mode = 0;
      check(cycle < first + SENDERS - 4, "bench: the command ended after the announcements");
      wait_quiet(3000);
      for (int s = 0; s < SENDERS; s++) models[p].settle_tentative(s);
      $display("port %0d: %0d of %0d announcements met the drop and add and were queued in the new context",
               p, models[p].tentative_taken - taken_before, SENDERS);
      check(models[p].tentative_taken > taken_before,
            "bench: the command did not fall inside the announcements");
      check_counters(p);
      for (int s = 0; s < SENDERS; s += 9) check_sender(p, s);
    end
    command(p, ALL_SENDERS, '0, '0);
  endtask

  // A protocol error at every point of a grant's pipeline
  task automatic contexts_halt_sweep(int p);
    int     s = 30;
    longint announce_cycle;
    Frame   frame;
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 30;
    settings[p].round_trip_high = 30;
    add_senders(p, 64'd1 << s);
    for (int j = 1; j <= 12; j++) begin
      announce_cycle = cycle + 20;
      void'(announce_at(p, s, random_base(), 128, announce_cycle));
      frame = data_frame(s, models[p].sender[s].epoch, 5, 1, 0);
      frame.start_cycle = announce_cycle + j;
      inject(p, frame);
      wait_cycles(100);
      check(models[p].sender[s].state == HALTED, "bench: sweep fault did not halt");
      command(p, '0, '0, 64'd1 << s);
    end
    wait_quiet(2000);
    check_sender(p, s);
    check_counters(p);
  endtask

  // Drops, halts and re-adds under traffic, after which every beat is back
  task automatic contexts_churn();
    logic [63:0] dropped;
    logic [63:0] halted;
    int          p;
    int          s;
    for (p = 0; p < PORTS; p++) begin
      command(p, ALL_SENDERS, ALL_SENDERS, '0);
      start_traffic(p, ALL_SENDERS, 32, 256, 2, 1500, 40, 80);
    end
    for (int iteration = 0; iteration < 8; iteration++) begin
      wait_cycles(random_range(40, 120));
      p       = random_range(0, PORTS - 1);
      dropped = '0;
      halted  = '0;
      for (int i = 0; i < 3; i++) dropped[random_range(0, SENDERS - 1)] = 1'b1;
      command(p, dropped, '0, '0);
      for (int i = 0; i < 3; i++) begin
        s = random_range(0, SENDERS - 1);
        if (!dropped[s]) begin
          halted[s] = 1'b1;
          inject(p, data_frame(s, models[p].sender[s].epoch, 16'hFFF0, 2, 0));
        end
      end
      wait_cycles(random_range(20, 80));
      command(p, '0, dropped, halted);
    end
    wait_quiet(8000);
    for (p = 0; p < PORTS; p++) check_counters(p);
    check_pool();
  endtask

  // EPOCH_BASE for after a core reset, taken while the scoreboard still
  // knows the epochs. Data frames still in flight carry their senders'
  // recent epochs, so the value is the one whose next epoch lies farthest
  // from every sender's epoch (section 6.3).
  function automatic logic [7:0] fresh_epoch_base();
    int best          = 0;
    int best_distance = -1;
    int nearest;
    int distance;
    for (int value = 0; value < 256; value++) begin
      nearest = 256;
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SENDERS; s++) begin
          distance = (value + 1 - int'(models[p].sender[s].epoch)) & 255;
          if (distance > 128) distance = 256 - distance;
          if (distance < nearest) nearest = distance;
        end
      end
      if (nearest > best_distance) begin
        best          = value;
        best_distance = nearest;
      end
    end
    return 8'(best);
  endfunction

  // A core reset under traffic, then EPOCH_BASE before the first add
  task automatic contexts_core_reset();
    logic [7:0] epoch_base;
    for (int p = 0; p < PORTS; p++) start_traffic(p, ALL_SENDERS, 32, 256, 2, 1500, 40, 80);
    wait_cycles(400);
    epoch_base = fresh_epoch_base();
    core_reset(minimum_reset_ns);
    reinitialize(epoch_base);
    for (int p = 0; p < PORTS; p++) begin
      add_senders(p, ALL_SENDERS);
      start_traffic(p, ALL_SENDERS, 32, 256, 2, 1500, 40, 80);
    end
    wait_cycles(800);
    wait_quiet(8000);
    sample_check();
  endtask

  // ---------------------------------------------------------------------------
  // Every sender of every port through each kind of event
  // ---------------------------------------------------------------------------

  task automatic announce_every_sender(int length_low, int length_high);
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SENDERS; s++) begin
        void'(announce_at(p, s, random_base(), random_range(length_low, length_high), -1));
      end
    end
  endtask

  task automatic command_every_port(logic [63:0] drop, logic [63:0] add, logic [63:0] reset);
    for (int p = 0; p < PORTS; p++) command(p, drop, add, reset);
  endtask

  task automatic settle_and_count(bit need_landed = 1'b1);
    wait_quiet(4000, need_landed);
    for (int p = 0; p < PORTS; p++) check_counters(p);
  endtask

  task automatic contexts_every_sender();
    logic [63:0] even = 64'h5555_5555_5555_5555;
    logic [63:0] odd  = 64'hAAAA_AAAA_AAAA_AAAA;
    for (int p = 0; p < PORTS; p++) begin
      settings[p].respond         = 1'b1;
      settings[p].round_trip_low  = 20;
      settings[p].round_trip_high = 40;
    end

    // Hints to DISABLED senders
    announce_every_sender(1, 8);
    settle_and_count();

    // Add of the even senders, then of all: an add of a sender that is not
    // DISABLED changes nothing
    command_every_port('0, even, '0);
    announce_every_sender(1, 8);
    settle_and_count();
    command_every_port('0, ALL_SENDERS, '0);
    announce_every_sender(1, 8);
    settle_and_count();

    // A ninth descriptor halts its sender and empties its queue
    for (int p = 0; p < PORTS; p++) settings[p].respond = 1'b0;
    for (int i = 0; i <= QUEUE_DEPTH; i++) announce_every_sender(4, 4);
    settle_and_count(1'b0);
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SENDERS; s++) check_sender(p, s);
    end
    for (int p = 0; p < PORTS; p++) settings[p].respond = 1'b1;

    // A reset of the even senders leaves the odd ones HALTED, and the reset
    // senders start from an empty queue
    command_every_port('0, '0, even);
    announce_every_sender(1, 8);
    settle_and_count();

    // The even senders halted again, then a reset of the odd ones
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SENDERS; s += 2) inject(p, Faults::fault_frame(models[p], s, FAULT_OPCODE_ZERO));
    end
    settle_and_count();
    command_every_port('0, '0, odd);
    announce_every_sender(1, 8);
    settle_and_count();

    // Drops of the HALTED even senders, then of the odd ones with queued
    // descriptors, then every sender added back
    for (int p = 0; p < PORTS; p++) settings[p].respond = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 3; i++) begin
        for (int s = 1; s < SENDERS; s += 2) void'(announce_at(p, s, random_base(), 16, -1));
      end
    end
    settle_and_count(1'b0);
    command_every_port(even, '0, '0);
    announce_every_sender(1, 8);
    settle_and_count(1'b0);
    command_every_port(odd, '0, '0);
    for (int p = 0; p < PORTS; p++) settings[p].respond = 1'b1;
    announce_every_sender(1, 8);
    settle_and_count();
    command_every_port('0, ALL_SENDERS, '0);
    announce_every_sender(1, 8);
    settle_and_count();
    command_every_port(ALL_SENDERS, '0, '0);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) clear_counters(p);
    check_pool();
  endtask

  // EPOCH_BASE written while six senders are in mid-message: their later
  // picks are stale and send no grant frame, and their outstanding beats stay
  // counted until a drop returns them (section 6.3)
  task automatic contexts_epoch_base_active(int p);
    logic [63:0] senders = 64'h0000_3F00_0000_0000;
    int          waited;
    int          grants_before [SENDERS];
    int          outstanding;
    logic [31:0] free_count;
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 20;
    settings[p].round_trip_high = 30;
    add_senders(p, senders);
    port_write(p, TOKEN_SIZE, 32'd1);
    for (int s = 0; s < SENDERS; s++) begin
      if (senders[s]) void'(announce_at(p, s, random_base(), 3000, -1));
    end
    waited = 0;
    while (models[p].sender[40].grant_offset < 60 && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end

    // No data frame in flight at the write
    for (int s = 0; s < SENDERS; s++) if (senders[s]) settings[p].hold[s] = 1'b1;
    waited = 0;
    while ((models[p].in_frame || !link_idle(p)) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(10);
    port_write(p, EPOCH_BASE, {24'd0, models[p].sender[40].epoch + 8'd100});
    wait_cycles(20);
    for (int s = 0; s < SENDERS; s++) grants_before[s] = models[p].grants_per_sender[s];
    wait_cycles(200);
    for (int s = 0; s < SENDERS; s++) begin
      if (models[p].grants_per_sender[s] != grants_before[s])
        fail($sformatf("port %0d sender %0d: %0d grant frames after EPOCH_BASE was written", p, s,
                       models[p].grants_per_sender[s] - grants_before[s]));
    end
    check(models[p].sender[40].grant_offset < 3000,
          "bench: the message ended before EPOCH_BASE was written");
    check_sender(p, 40);
    check_counters(p);

    // Pool: every pick since has returned its 64 beats
    waited = 0;
    while (!u_memory.drained() && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    outstanding = 0;
    for (int q = 0; q < PORTS; q++) outstanding += models[q].link_count;
    for (int i = 0; i < 4; i++) begin
      reg_read(SPINE_POOL_FREE, free_count);
      check(free_count == 32'(u_memory.expected_free() - outstanding),
            $sformatf("POOL_FREE %0d after EPOCH_BASE, expected %0d with %0d beats outstanding",
                      free_count, u_memory.expected_free() - outstanding, outstanding));
    end

    // Data of the old epoch is stale, and a drop returns the beats
    for (int s = 0; s < SENDERS; s++) settings[p].hold[s] = 1'b0;
    wait_quiet(4000, 1'b0);
    command(p, senders, '0, '0);
    port_write(p, TOKEN_SIZE, 32'd64);
    wait_quiet(4000);
    check_counters(p);
    check_pool();
  endtask

  // EPOCH_BASE written two below the epoch of a grant whose data is still
  // out, so that a drop and add brings the sender back to that epoch as
  // STOPPED, with the grant's data header swept across the command's cycle.
  // A header checked after the drop and add carries the current epoch of a
  // sender that is not RUNNING, which is a protocol error and halts it. One
  // checked before the command is stale. No beat of the frame lands either
  // way (sections 6.7 and 8.2).
  task automatic contexts_epoch_reuse(int p, int s);
    PortModel    m = models[p];
    logic [63:0] sender_mask = 64'd1 << s;
    longint      start;
    longint      took;
    longint      header_cycle;
    logic [7:0]  grant_epoch;
    logic [31:0] value;
    Frame        frame;
    int          sweep;
    int          offset;
    int          boundary        = -1;
    bit          halted          = 1'b0;
    bit          halted_before   = 1'b0;
    int          stale_outcomes  = 0;
    int          halted_outcomes = 0;
    settings[p].respond = 1'b0;
    command(p, ALL_SENDERS, '0, '0);
    stage_masks(p, sender_mask, sender_mask, '0);
    port_write(p, SENDER_SELECT, 32'(s));
    start = cycle;
    reg_write(port_address(p, SCRATCH_WORD), 32'd0);
    took  = cycle - start;
    sweep = int'(took) + 14;

    // Each offset once, then the two offsets where the outcome changes
    // again. The command's cycle moves in steps of an hclk period, so the
    // write also starts at a random point of that period.
    for (int attempt = 0; attempt < sweep + 16; attempt++) begin
      offset = (attempt < sweep) ? attempt : boundary - 1 + attempt % 2;

      // One grant of 64 beats, never answered
      command(p, sender_mask, sender_mask, '0);
      void'(announce_at(p, s, random_base(), 64, -1));
      wait_grants(p, s, 64, 200);
      grant_epoch = m.sender[s].epoch;

      // Epoch moved back, then the drop and add across the header
      port_write(p, EPOCH_BASE, {24'd0, grant_epoch - 8'd2});
      header_cycle = cycle + took + 20;
      frame = data_frame(s, grant_epoch, 0, 4, 0);
      frame.start_cycle = header_cycle;
      inject(p, frame);
      wait_until_cycle(header_cycle - took + offset - 4);
      #(random_range(0, 999) * 0.001 * hclk_period_ns);
      m.command_begin(sender_mask, sender_mask, '0);
      reg_write(port_address(p, COMMAND), 32'd1);
      m.command_end(sender_mask, sender_mask, '0);
      wait_cycles(30);

      // The scoreboard took the header as stale if it came before the
      // write ended, while the design may have checked it after the command
      port_read(p, SENDER_STATUS, value);
      halted = (value[1:0] == 2'(HALTED));
      if (attempt > 0 && attempt < sweep && halted != halted_before && boundary < 0)
        boundary = offset;
      halted_before = halted;
      if (halted && value[15:8] == grant_epoch + 8'd1) begin
        halted_outcomes++;
        if (m.sender[s].state != HALTED) begin
          m.stale_low  -= 4;
          m.stale_high -= 4;
          m.protocol_error(s);
        end
      end else if (value[1:0] == 2'(STOPPED) && value[15:8] == grant_epoch &&
                   m.sender[s].state == STOPPED) begin
        stale_outcomes++;
      end else begin
        fail($sformatf("port %0d sender %0d: SENDER_STATUS %08h after a data header of epoch %0d met a drop and add back to that epoch, HALTED with epoch %0d or STOPPED with epoch %0d expected",
                       p, s, value, grant_epoch, grant_epoch + 8'd1, grant_epoch));
        m.sender[s].state = int'(value[1:0]);
        m.sender[s].epoch = value[15:8];
      end
      if (attempt == sweep - 1 && boundary < 0) break;
    end
    $display("port %0d sender %0d: %0d data headers stale before the drop and add, %0d halted after it",
             p, s, stale_outcomes, halted_outcomes);
    check(stale_outcomes > 0 && halted_outcomes > 0,
          "bench: the data headers did not cross the command's cycle");
    command(p, sender_mask, '0, '0);
    settings[p].respond = 1'b1;
    check_sender(p, s);
    check_counters(p);
  endtask

  // A drop and add of three senders with eight descriptors queued, while
  // announcements to them arrive in three cycles in a row. The one that
  // meets the command's cycle is queued in the new context (section 6.7),
  // one before it is a ninth descriptor, and no sender is left HALTED. The
  // states show which one met the command, and the timing is corrected until
  // the middle sender did, so that the middle moves over every sender.
  task automatic contexts_full_queue_command(int p);
    logic [63:0] window;
    logic [31:0] value;
    longint      start;
    longint      took;
    longint      first;
    int          s;
    int          offset = 10;
    int          states;
    int          met = 0;
    settings[p].respond = 1'b0;
    port_write(p, LINK_LIMIT, 32'd0);
    start = cycle;
    reg_write(port_address(p, SCRATCH_WORD), 32'd0);
    took = cycle - start;
    for (int target = 0; target < SENDERS; target++) begin
      window = '0;
      for (int i = -1; i <= 1; i++) window[(target + i + SENDERS) % SENDERS] = 1'b1;
      for (int attempt = 0; attempt < 3; attempt++) begin

        // Eight descriptors each, then one announcement each in three cycles
        command(p, window, window, '0);
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
          for (int i = -1; i <= 1; i++) begin
            void'(announce_at(p, (target + i + SENDERS) % SENDERS, random_base(), 1, -1));
          end
        end
        first = cycle + took + 30;
        for (int i = -1; i <= 1; i++) begin
          void'(announce_at(p, (target + i + SENDERS) % SENDERS, random_base(), 1, first + 1 + i));
        end
        wait_until_cycle(first + 1 - took + offset);
        models[p].command_begin(window, window, '0);
        reg_write(port_address(p, COMMAND), 32'd1);
        models[p].command_end(window, window, '0);
        wait_cycles(10);

        // STOPPED: its ninth descriptor came first; RUNNING: queued after the command
        states = 0;
        for (int i = -1; i <= 1; i++) begin
          s = (target + i + SENDERS) % SENDERS;
          port_write(p, SENDER_SELECT, 32'(s));
          port_read(p, SENDER_STATUS, value);
          states = states * 4 + int'(value[1:0]);
          models[p].settle_ninth(s, value);
        end
        if (states == {2'(STOPPED), 2'(RUNNING), 2'(RUNNING)}) begin
          met++;
          break;
        end
        offset += ((states >> 2) % 4 == STOPPED) ? -1 : 1;
      end
    end
    $display("port %0d: %0d of %0d senders met a drop and add in the cycle of their announcement with eight queued",
             p, met, SENDERS);
    check(met >= SENDERS - 8, "bench: too few announcements met the command's cycle");
    command(p, ALL_SENDERS, '0, '0);
    port_write(p, LINK_LIMIT, 32'd1024);
    check_counters(p);
  endtask

  // Faults of one kind, or of three kinds in turn (-1), for every sender
  task automatic fault_every_sender(int kind);
    int kinds [3] = '{FAULT_OPCODE_ZERO, FAULT_HEADER_EOP, FAULT_NOT_RUNNING};
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SENDERS; s++) begin
        inject(p, Faults::fault_frame(models[p], s, (kind < 0) ? kinds[s % 3] : kind));
      end
    end
  endtask

  // A protocol error of every sender in each state, each followed by an
  // announcement: DISABLED and HALTED senders only count the error, and a
  // STOPPED or RUNNING one is halted, so that its announcement is a hint
  task automatic contexts_error_every_state();
    for (int p = 0; p < PORTS; p++) begin
      settings[p].respond         = 1'b1;
      settings[p].round_trip_low  = 20;
      settings[p].round_trip_high = 40;
    end

    // DISABLED, then added and announced
    fault_every_sender(FAULT_OPCODE_ZERO);
    settle_and_count();
    command_every_port('0, ALL_SENDERS, '0);
    announce_every_sender(1, 8);
    settle_and_count();

    // RUNNING
    fault_every_sender(FAULT_OPCODE_ZERO);
    announce_every_sender(1, 8);
    settle_and_count();

    // STOPPED after a sender reset
    command_every_port('0, '0, ALL_SENDERS);
    fault_every_sender(-1);
    announce_every_sender(1, 8);
    settle_and_count();

    // HALTED, then STOPPED after a drop and add in one command
    fault_every_sender(FAULT_OPCODE_ZERO);
    settle_and_count();
    command_every_port(ALL_SENDERS, ALL_SENDERS, '0);
    fault_every_sender(-1);
    announce_every_sender(1, 8);
    settle_and_count();
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SENDERS; s += 7) check_sender(p, s);
    end
    command_every_port(ALL_SENDERS, '0, '0);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) clear_counters(p);
    check_pool();
  endtask

  // ---------------------------------------------------------------------------
  // Cycle of a command
  // ---------------------------------------------------------------------------

  // The phases of clk and hclk repeat every 250 clk cycles, so a COMMAND
  // write begun at the same point of that pattern applies the same number of
  // cycles later, on every port. A helper sender picked in every cycle shows
  // that cycle at TX: a grant computed before the command's cycle is sent
  // and a later one is not (section 13), so its last grant frame leaves in
  // the cycle after the command's, D cycles after its pick.
  localparam int PHASE_CYCLES = 250;

  int command_delay = -1;

  function automatic longint aligned_cycle(int lead);
    longint target = cycle + lead;
    return target + (PHASE_CYCLES - target % PHASE_CYCLES) % PHASE_CYCLES + 3;
  endfunction

  // The masks are staged first, so that the write begins in the given cycle
  task automatic timed_command(int p, logic [63:0] drop, logic [63:0] add, logic [63:0] reset,
                               longint write_cycle);
    stage_masks(p, drop, add, reset);
    check(cycle < write_cycle, "bench: staging the masks ran past the command's write cycle");
    wait_until_cycle(write_cycle);
    command(p, drop, add, reset);
  endtask

  // Set between two falling edges, so that the NoC model takes it at the next one
  task automatic noc_ready_at(int p, longint at_cycle, bit ready);
    wait_until_cycle(at_cycle - 1);
    #(period_ns / 4.0);
    settings[p].noc_force_low = !ready;
  endtask

  // The helper is STOPPED with no other sender of the port eligible, and
  // takes chunks of one beat, so that it is picked in every cycle from its
  // first pick on, far below its outstanding limit (section 7.1)
  task automatic find_command_delay(int p, int helper);
    PortModel    m    = models[p];
    logic [63:0] mask = 64'd1 << helper;
    longint      write_cycle;
    port_write(p, TOKEN_SIZE, 32'd1);
    write_cycle = aligned_cycle(40);
    void'(announce_at(p, helper, random_base(), 160, write_cycle - 24));
    timed_command(p, mask, mask, '0, write_cycle);
    wait_cycles(8);
    command_delay = int'(m.last_grant_cycle[helper] - 1 - write_cycle);
    check(m.last_grant_cycle[helper] > write_cycle,
          $sformatf("bench: port %0d sender %0d had no grant up to the command", p, helper));
    $display("a COMMAND write begun in cycle %0d of the clk and hclk pattern applies %0d cycles later",
             write_cycle % PHASE_CYCLES, command_delay);
  endtask

  // ---------------------------------------------------------------------------
  // Faults that meet a context step of their own sender
  // ---------------------------------------------------------------------------

  // Register shadows taken from the design after a check has failed, so that
  // one fault is reported once
  task automatic resync_sender(int p, int s, logic [31:0] status);
    models[p].sender[s].state        = int'(status[1:0]);
    models[p].sender[s].epoch        = status[15:8];
    models[p].sender[s].order_unsure = 1'b0;
  endtask

  task automatic resync_counter(int p, int word);
    logic [31:0] value;
    port_read(p, word, value);
    case (word)
      STALE_COUNT: begin
        models[p].stale_low  = int'(value);
        models[p].stale_high = int'(value);
      end
      ERROR_COUNT: begin
        models[p].error_low  = int'(value);
        models[p].error_high = int'(value);
      end
      default: ;
    endcase
  endtask

  function automatic logic [31:0] status_word(int state, logic [7:0] epoch, int outstanding,
                                              int queued);
    return {4'd0, 4'(queued), 8'(outstanding), epoch, 6'd0, 2'(state)};
  endfunction

  task automatic expect_status(int p, int s, logic [31:0] expected, string what,
                               output logic [31:0] value);
    port_write(p, SENDER_SELECT, 32'(s));
    port_read(p, SENDER_STATUS, value);
    if (value !== expected)
      fail($sformatf("port %0d sender %0d SENDER_STATUS %08h, expected %08h, %s", p, s, value,
                     expected, what));
  endtask

  task automatic expect_count(int p, int word, int expected, string name, string what);
    logic [31:0] value;
    port_read(p, word, value);
    if (int'(value) != expected) begin
      fail($sformatf("port %0d %s reads %0d, expected %0d, %s", p, name, value, expected, what));
      resync_counter(p, word);
    end
  endtask

  // A MAC error on the eop beat of a frame whose sender a drop and add, or
  // a drop alone, re-initializes while the frame arrives. The command makes
  // the frame stale before its fault is seen, so the sender ends STOPPED
  // two epochs on, or DISABLED one epoch on, and no error is counted
  // (sections 4.5 and 6.7). The command is written in every fourth cycle
  // from the header's cycle to cycle 40 of the frame.
  task automatic contexts_error_meets_command(int p, int s);
    PortModel    m    = models[p];
    logic [63:0] mask = 64'd1 << s;
    logic [63:0] add;
    logic [31:0] status;
    logic [7:0]  epoch;
    longint      header_cycle;
    int          phase;
    int          errors;
    string       command_name;
    string       what;
    Frame        frame;
    settings[p].respond = 1'b0;
    for (int trial = 0; trial < 13; trial++) begin
      phase = (trial < 11) ? 4 * trial : 10 + 20 * (trial - 11);
      add   = (trial < 11) ? mask : '0;
      if (m.sender[s].state != STOPPED && m.sender[s].state != RUNNING) command(p, mask, mask, '0);

      // One 64-beat chunk granted and not answered
      void'(announce_at(p, s, random_base(), 64, -1));
      wait_grants(p, s, 64, 200);
      stage_masks(p, mask, add, '0);
      epoch  = m.sender[s].epoch;
      errors = m.error_low;

      // Its data frame, with the error on the eop beat
      frame = data_frame(s, epoch, 0, 64, 0);
      frame.beats[64].error = 1'b1;
      header_cycle      = cycle + 30;
      frame.start_cycle = header_cycle;
      inject(p, frame);
      wait_until_cycle(header_cycle + phase);
      m.command_begin(mask, add, '0);
      reg_write(port_address(p, COMMAND), 32'd1);
      m.command_end(mask, add, '0);
      wait_until_cycle(header_cycle + 64 + 30);

      command_name = (add != '0) ? "drop and add" : "drop";
      what = $sformatf("after a %s command written in cycle %0d of a data frame of epoch %0d with a MAC error on its eop beat",
                       command_name, phase, epoch);
      check(m.error_low == errors, "bench: the scoreboard took the stale fault as an error");
      expect_status(p, s, status_word((add != '0) ? STOPPED : DISABLED,
                                      epoch + ((add != '0) ? 8'd2 : 8'd1), 0, 0), what, status);
      if (status != status_word(m.sender[s].state, m.sender[s].epoch, 0, 0))
        resync_sender(p, s, status);
      expect_count(p, ERROR_COUNT, errors, "ERROR_COUNT", what);
    end
    command(p, mask, '0, '0);
    settings[p].respond = 1'b1;
    check_counters(p);
  endtask

  // One 64-beat frame, and NoC ready held low so that its first lost beat is
  // judged in the cycle before a drop and add of its sender applies, or in
  // that cycle (sections 6.7 and 8.3). A drop judged in the cycle before
  // halts the sender, and the command then drops and adds the halted
  // context, so the sender ends STOPPED three epochs on. A drop judged in
  // the command's cycle finds the frame's epoch already old and halts
  // nothing, so the sender ends STOPPED two epochs on. Neither counts an
  // error, the rest of the frame counts in NOC_DROP_COUNT, and every
  // outstanding beat is returned. A helper sender picked in every cycle
  // shows the command's cycle in each trial.
  localparam int NOC_HELD_BEATS = 7;

  task automatic contexts_noc_drop_meets_command(int p, int s, int helper);
    PortModel    m       = models[p];
    logic [63:0] mask    = (64'd1 << s) | (64'd1 << helper);
    logic [31:0] status;
    logic [7:0]  epoch;
    longint      write_cycle;
    longint      command_cycle;
    longint      judged_cycle;
    longint      low_cycle;
    longint      header_cycle;
    longint      seen_command;
    longint      seen_judged;
    bit          halt_first;
    int          errors;
    int          landed;
    int          outcomes [2] = '{0, 0};
    string       what;
    Frame        frame;
    settings[p].respond = 1'b0;
    command(p, mask, mask, '0);
    if (command_delay < 0) find_command_delay(p, helper);
    stage_masks(p, mask, mask, '0);
    for (int trial = 0; trial < 4; trial++) begin
      halt_first = (trial % 2 == 0);
      if (m.sender[s].state != STOPPED) command(p, mask, mask, '0);

      // One 64-beat chunk granted, then chunks of one beat for the helper
      port_write(p, TOKEN_SIZE, 32'd64);
      void'(announce_at(p, s, random_base(), 64, -1));
      wait_grants(p, s, 64, 200);
      port_write(p, TOKEN_SIZE, 32'd1);
      epoch  = m.sender[s].epoch;
      errors = m.error_low;

      // Ready falls so that the port and the station fill up from a full
      // pipeline, and the beat behind them is judged when it would have
      // reached the NoC pins
      write_cycle   = aligned_cycle(60);
      command_cycle = write_cycle + command_delay;
      judged_cycle  = command_cycle - longint'(halt_first);
      low_cycle     = judged_cycle - NOC_HELD_BEATS;
      header_cycle  = low_cycle - 20 - 20 * (trial / 2);
      void'(announce_at(p, helper, random_base(), 160, header_cycle - 2));
      frame = data_frame(s, epoch, 0, 64, 0);
      frame.start_cycle = header_cycle;
      inject(p, frame);
      wait_until_cycle(header_cycle);
      landed = landed_total[p];
      fork
        timed_command(p, mask, mask, '0, write_cycle);
        begin
          noc_ready_at(p, low_cycle, 1'b0);
          noc_ready_at(p, low_cycle + 20, 1'b1);
        end
      join
      wait_until_cycle(header_cycle + 64 + 30);

      // Where the lost beat and the command fell
      landed       = landed_total[p] - landed;
      seen_judged  = header_cycle + 1 + landed + DATA_LATENCY_DESIGN;
      seen_command = m.last_grant_cycle[helper] - 1;
      what = $sformatf("after a drop and add met a NoC drop of a data frame of epoch %0d judged %0d cycles before the command applied",
                       epoch, command_cycle - judged_cycle);
      check(seen_command == command_cycle,
            $sformatf("bench: the command applied in cycle %0d, %0d was foreseen", seen_command,
                      command_cycle));
      check(seen_judged == judged_cycle,
            $sformatf("bench: the first lost beat was judged in cycle %0d, %0d was intended (%0d beats landed)",
                      seen_judged, judged_cycle, landed));
      if (seen_command == command_cycle && seen_judged == judged_cycle) outcomes[halt_first]++;
      expect_status(p, s, status_word(STOPPED, epoch + (halt_first ? 8'd3 : 8'd2), 0, 0), what,
                    status);
      resync_sender(p, s, status);
      expect_count(p, ERROR_COUNT, errors, "ERROR_COUNT", what);
      expect_count(p, NOC_DROP_COUNT, 64 - landed, "NOC_DROP_COUNT", what);
      expect_range(p, LINK_COUNT, m.link_count, m.link_count, "LINK_COUNT");

      // Dropped beats are not followed by the scoreboard
      port_write(p, NOC_DROP_COUNT, 32'd0);
      m.clear_counter(NOC_DROP_COUNT);
    end
    $display("port %0d sender %0d: a NoC drop met a drop and add in %0d of 4 trials, %0d in the cycle before the command and %0d in its cycle",
             p, s, outcomes[0] + outcomes[1], outcomes[1], outcomes[0]);
    command(p, mask, '0, '0);
    port_write(p, TOKEN_SIZE, 32'd64);
    settings[p].respond = 1'b1;
    check_counters(p);
  endtask

  // A drop and add applies, and its sender's next announcement is
  // classified in the cycle after. Where the command's cycle held a pick of
  // the sender, the pick is stale and the descriptor takes the queue path,
  // so its first grant leaves later than the 8 cycles of a direct load
  // (specification, section 3.2). That pick comes from a message announced
  // four cycles before the command's cycle. Without it the descriptor is
  // loaded directly, and its grant leaves after 8 cycles, before the
  // COMMAND write has completed. A helper sender picked in the third and
  // second cycles before the command's, and dropped and added with it,
  // shows the command's cycle, and no pick falls in the cycle before it.
  task automatic contexts_announce_meets_pick(int p, int s, int helper);
    PortModel    m    = models[p];
    logic [63:0] mask = (64'd1 << s) | (64'd1 << helper);
    longint      write_cycle;
    longint      command_cycle;
    longint      seen_command;
    longint      latency;
    string       what;
    settings[p].respond = 1'b0;
    command(p, mask, mask, '0);
    if (command_delay < 0) find_command_delay(p, helper);
    port_write(p, TOKEN_SIZE, 32'd1);
    stage_masks(p, mask, mask, '0);
    for (int trial = 0; trial < 2; trial++) begin
      if (trial > 0) command(p, mask, mask, '0);
      write_cycle   = aligned_cycle(40);
      command_cycle = write_cycle + command_delay;

      // Helper picks in cycles C - 3 and C - 2, the sender's first in C
      void'(announce_at(p, helper, random_base(), 2, command_cycle - 7));
      if (trial == 0) void'(announce_at(p, s, random_base(), 64, command_cycle - 4));
      void'(announce_at(p, s, random_base(), 16, command_cycle - 1));
      fork
        timed_command(p, mask, mask, '0, write_cycle);
        begin
          wait_until_cycle(command_cycle + 4);
          seen_command         = m.last_grant_cycle[helper] - 1;
          m.first_grant_cycle  = -1;
          m.first_grant_sender = -1;
        end
      join
      wait_until_cycle(command_cycle + GRANT_LATENCY_BOUND + 8);

      latency = m.first_grant_cycle - (command_cycle - 1);
      what = $sformatf("port %0d sender %0d: the first grant after a drop and add left %0d cycles after an announcement in the cycle before the command applied",
                       p, s, latency);
      what = {what, (trial == 0) ? string'(", which held a pick of the sender") :
                                   string'(", with no pick in flight")};
      check(seen_command == command_cycle,
            $sformatf("bench: the command applied in cycle %0d, %0d was foreseen", seen_command,
                      command_cycle));
      check(m.first_grant_sender == s, $sformatf("%s, sender %0d granted first", what,
                                                 m.first_grant_sender));
      if (trial == 0) begin
        check(latency > GRANT_LATENCY_DESIGN,
              $sformatf("%s (more than %0d expected)", what, GRANT_LATENCY_DESIGN));
      end else begin
        check(latency == GRANT_LATENCY_DESIGN,
              $sformatf("%s (%0d expected)", what, GRANT_LATENCY_DESIGN));
      end
      $display("%s", what);
    end
    command(p, mask, '0, '0);
    port_write(p, TOKEN_SIZE, 32'd64);
    settings[p].respond = 1'b1;
    check_counters(p);
  endtask

  // A malformed data header of a STOPPED sender's current epoch, eop on the
  // header or BEATS 0 with two payload beats, judged in the cycle before a
  // drop and add of its sender applies, or in that cycle (sections 4.5 and
  // 6.7). In the cycle before it is a protocol error that halts the sender,
  // and the command then drops and adds the halted context, three epochs
  // on. In the command's cycle the header's epoch is already old, so it is
  // stale and its payload beats count in STALE_COUNT, two epochs on. The
  // scoreboard takes either outcome for a header in the command's window,
  // and this check holds it to the one of its cycle.
  localparam int HEADER_FAULT_DEPTH = 2;

  task automatic contexts_malformed_meets_command(int p, int s, int helper);
    PortModel    m    = models[p];
    logic [63:0] mask = (64'd1 << s) | (64'd1 << helper);
    logic [31:0] status;
    logic [7:0]  epoch;
    longint      write_cycle;
    longint      command_cycle;
    longint      judged_cycle;
    longint      seen_command;
    bit          halt_first;
    int          variant;
    int          error_before;
    int          stale_before;
    int          windows;
    int          errors;
    int          stale;
    int          outcomes [2] = '{0, 0};
    string       names [2] = '{"eop on its header", "BEATS 0 and two payload beats"};
    string       what;
    beat_t       header;
    Frame        frame;
    settings[p].respond = 1'b0;
    command(p, mask, mask, '0);
    if (command_delay < 0) find_command_delay(p, helper);
    port_write(p, TOKEN_SIZE, 32'd1);
    stage_masks(p, mask, mask, '0);
    for (int trial = 0; trial < 4; trial++) begin
      variant    = trial / 2;
      halt_first = (trial % 2 == 0);
      if (m.sender[s].state != STOPPED) command(p, mask, mask, '0);
      epoch        = m.sender[s].epoch;
      error_before = m.error_low;
      stale_before = m.stale_low;
      windows      = m.window_faults;

      // The header, judged in the cycle before the command's or in it
      write_cycle   = aligned_cycle(40);
      command_cycle = write_cycle + command_delay;
      judged_cycle  = command_cycle - longint'(halt_first);
      void'(announce_at(p, helper, random_base(), 160, write_cycle - 24));
      header     = data_header(s, epoch, 0, (variant == 0) ? 1 : 0);
      header.eop = (variant == 0);
      frame      = new;
      frame.beats.push_back(header);
      if (variant == 1) begin
        frame.beats.push_back(payload_beat(1'b0, 0));
        frame.beats.push_back(payload_beat(1'b1, 0));
      end
      frame.start_cycle = judged_cycle - HEADER_FAULT_DEPTH;
      inject(p, frame);
      timed_command(p, mask, mask, '0, write_cycle);
      wait_until_cycle(command_cycle + 30);

      seen_command = m.last_grant_cycle[helper] - 1;
      errors = halt_first ? 1 : 0;
      stale  = halt_first ? 0 : 2 * variant;
      what = $sformatf("after a data header of epoch %0d with %s judged %0d cycles before a drop and add of its sender applied",
                       epoch, names[variant], command_cycle - judged_cycle);
      check(seen_command == command_cycle,
            $sformatf("bench: the command applied in cycle %0d, %0d was foreseen", seen_command,
                      command_cycle));
      check(m.window_faults == windows + 1,
            "bench: the scoreboard did not take the header in the command's window");
      if (seen_command == command_cycle) outcomes[halt_first]++;
      expect_status(p, s, status_word(STOPPED, epoch + (halt_first ? 8'd3 : 8'd2), 0, 0), what,
                    status);
      resync_sender(p, s, status);
      m.error_low  = error_before + errors;
      m.error_high = error_before + errors;
      m.stale_low  = stale_before + stale;
      m.stale_high = stale_before + stale;
      expect_count(p, ERROR_COUNT, m.error_low, "ERROR_COUNT", what);
      expect_count(p, STALE_COUNT, m.stale_low, "STALE_COUNT", what);
    end
    $display("port %0d sender %0d: malformed data headers met a drop and add in %0d of 4 trials, %0d judged in the cycle before the command and %0d in its cycle",
             p, s, outcomes[0] + outcomes[1], outcomes[1], outcomes[0]);
    command(p, mask, '0, '0);
    port_write(p, TOKEN_SIZE, 32'd64);
    settings[p].respond = 1'b1;
    check_counters(p);
  endtask

  // A data frame whose eop beat carries a MAC error halts its sender, and a
  // malformed data header of the same sender follows in the next cycle with
  // the epoch that the halt left: eop on the header, BEATS 0 or BEATS 200.
  // The second frame is checked against the HALTED state, so it is a second
  // error that only counts, and none of its beats is stale (sections 4.5,
  // 6.4 and 13). Seven beats of the first frame land.
  task automatic contexts_fault_after_halt(int p, int s);
    PortModel    m    = models[p];
    logic [63:0] mask = 64'd1 << s;
    logic [31:0] status;
    logic [7:0]  epoch;
    longint      header_cycle;
    int          errors;
    int          stale;
    int          landed;
    string       names [3] = '{"eop on its header", "BEATS 0", "BEATS 200"};
    string       what;
    beat_t       header;
    Frame        frame;
    settings[p].respond = 1'b0;
    port_write(p, TOKEN_SIZE, 32'd8);
    for (int variant = 0; variant < 3; variant++) begin
      command(p, mask, mask, '0);
      void'(announce_at(p, s, random_base(), 8, -1));
      wait_grants(p, s, 8, 200);
      epoch  = m.sender[s].epoch;
      errors = m.error_low;
      stale  = m.stale_low;

      // Eight beats with the error on the eop beat, then the second header
      frame = data_frame(s, epoch, 0, 8, 0);
      frame.beats[8].error = 1'b1;
      header = data_header(s, epoch + 8'd1, 0, (variant == 1) ? 0 : (variant == 2) ? 200 : 8);
      header.eop = (variant == 0);
      frame.beats.push_back(header);
      if (variant > 0) begin
        frame.beats.push_back(payload_beat(1'b0, 0));
        frame.beats.push_back(payload_beat(1'b1, 0));
      end
      header_cycle      = cycle + 30;
      frame.start_cycle = header_cycle;
      inject(p, frame);
      wait_until_cycle(header_cycle);
      landed = m.landed_count;
      wait_until_cycle(header_cycle + 12 + 30);

      what = $sformatf("after a data frame of epoch %0d with a MAC error on its eop beat and a data header of epoch %0d with %s in the next cycle",
                       epoch, epoch + 8'd1, names[variant]);
      check(m.error_low == errors + 2, "bench: the scoreboard did not take two errors");
      check(m.landed_count - landed == 7,
            $sformatf("port %0d sender %0d: %0d beats landed, 7 expected, %s", p, s,
                      m.landed_count - landed, what));
      expect_status(p, s, status_word(HALTED, epoch + 8'd1, 0, 0), what, status);
      if (status != status_word(m.sender[s].state, m.sender[s].epoch, 0, 0))
        resync_sender(p, s, status);
      expect_count(p, ERROR_COUNT, errors + 2, "ERROR_COUNT", what);
      expect_count(p, STALE_COUNT, stale, "STALE_COUNT", what);
      expect_range(p, LINK_COUNT, m.link_count, m.link_count, "LINK_COUNT");
    end
    command(p, mask, '0, '0);
    port_write(p, TOKEN_SIZE, 32'd64);
    settings[p].respond = 1'b1;
    check_counters(p);
  endtask

  // Eight payload beats without eop for a chunk of eight, then the sop of
  // a frame of another EtherType or of another sender's announcement. The
  // eight beats land, and the sop is the open frame's fault: its sender is
  // halted one epoch on, ERROR_COUNT rises by one and its outstanding beats
  // return to the link count and the pool (section 4.5).
  task automatic contexts_sop_ends_payload(int p, int s, int other);
    PortModel    m     = models[p];
    logic [63:0] mask  = (64'd1 << s) | (64'd1 << other);
    logic [31:0] status;
    logic [7:0]  epoch;
    longint      header_cycle;
    int          errors;
    int          landed;
    string       next_name;
    string       what;
    beat_t       next;
    Frame        frame;
    settings[p].respond = 1'b0;
    port_write(p, TOKEN_SIZE, 32'd8);
    for (int kind = 0; kind < 2; kind++) begin
      command(p, mask, mask, '0);
      void'(announce_at(p, s, random_base(), 64, -1));
      wait_grants(p, s, 64, 300);
      epoch  = m.sender[s].epoch;
      errors = m.error_low;

      // The frame's eight beats, none with eop, and the next sop
      frame = data_frame(s, epoch, 0, 8, 0);
      frame.beats[8].eop   = 1'b0;
      frame.beats[8].empty = 6'd0;
      next = announce_beat(other, random_base(), 16);
      if (kind == 0) next.data[8*12 +: 16] = 16'h0008;
      frame.beats.push_back(next);
      header_cycle      = cycle + 30;
      frame.start_cycle = header_cycle;
      inject(p, frame);
      wait_until_cycle(header_cycle);
      landed = m.landed_count;
      wait_until_cycle(header_cycle + 10 + 30);

      next_name = (kind == 0) ? "a frame of another EtherType" : "another sender's announcement";
      what = $sformatf("after eight payload beats without eop for a chunk of eight, ended by the sop of %s",
                       next_name);
      check(m.error_low == errors + 1, "bench: the scoreboard did not take the cut as an error");
      check(m.landed_count - landed == 8,
            $sformatf("port %0d sender %0d: %0d beats landed, 8 expected, %s", p, s,
                      m.landed_count - landed, what));
      expect_status(p, s, status_word(HALTED, epoch + 8'd1, 0, 0), what, status);
      if (status != status_word(m.sender[s].state, m.sender[s].epoch, 0, 0))
        resync_sender(p, s, status);
      expect_count(p, ERROR_COUNT, errors + 1, "ERROR_COUNT", what);
      expect_range(p, LINK_COUNT, m.link_count, m.link_count, "LINK_COUNT");
      if (kind == 1) check_sender(p, other);
    end
    command(p, mask, '0, '0);
    port_write(p, TOKEN_SIZE, 32'd64);
    settings[p].respond = 1'b1;
    check_counters(p);
  endtask

  // Eight payload beats without eop for the first of two chunks of eight,
  // then a data header of the same sender and epoch: eop on the header,
  // BEATS 0 or BEATS 200 with two payload beats. The sop is the open
  // frame's fault, seen at that beat, so the eight beats land, the sender
  // is halted one epoch on and ERROR_COUNT rises by one. The header is
  // compared with the epoch that the halt left, so it is stale and no
  // error, and its payload beats received count in STALE_COUNT (sections
  // 4.5, 8.2 and 13).
  task automatic contexts_header_ends_payload(int p, int s);
    PortModel    m    = models[p];
    logic [63:0] mask = 64'd1 << s;
    logic [31:0] status;
    logic [7:0]  epoch;
    longint      header_cycle;
    int          errors;
    int          stale;
    int          landed;
    int          received [3] = '{0, 2, 2};
    string       names    [3] = '{"eop on its header", "BEATS 0", "BEATS 200"};
    string       what;
    beat_t       header;
    Frame        frame;
    settings[p].respond = 1'b0;
    port_write(p, TOKEN_SIZE, 32'd8);
    for (int variant = 0; variant < 3; variant++) begin
      command(p, mask, mask, '0);
      void'(announce_at(p, s, random_base(), 16, -1));
      wait_grants(p, s, 16, 200);
      epoch  = m.sender[s].epoch;
      errors = m.error_low;
      stale  = m.stale_low;

      // The first chunk's eight beats, none with eop, then the second header
      frame = data_frame(s, epoch, 0, 8, 0);
      frame.beats[8].eop   = 1'b0;
      frame.beats[8].empty = 6'd0;
      header = data_header(s, epoch, 8, (variant == 1) ? 0 : (variant == 2) ? 200 : 8);
      header.eop = (variant == 0);
      frame.beats.push_back(header);
      for (int i = 0; i < received[variant]; i++)
        frame.beats.push_back(payload_beat(i == received[variant] - 1, 0));
      header_cycle      = cycle + 30;
      frame.start_cycle = header_cycle;
      inject(p, frame);
      wait_until_cycle(header_cycle);
      landed = m.landed_count;
      wait_until_cycle(header_cycle + 12 + 30);

      what = $sformatf("after eight payload beats without eop for a chunk of eight of epoch %0d, ended by a data header of the same epoch with %s",
                       epoch, names[variant]);
      check(m.error_low == errors + 1 && m.stale_low == stale + received[variant],
            "bench: the scoreboard did not take one error and a stale header");
      check(m.landed_count - landed == 8,
            $sformatf("port %0d sender %0d: %0d beats landed, 8 expected, %s", p, s,
                      m.landed_count - landed, what));
      expect_status(p, s, status_word(HALTED, epoch + 8'd1, 0, 0), what, status);
      if (status != status_word(m.sender[s].state, m.sender[s].epoch, 0, 0))
        resync_sender(p, s, status);
      expect_count(p, ERROR_COUNT, errors + 1, "ERROR_COUNT", what);
      expect_count(p, STALE_COUNT, stale + received[variant], "STALE_COUNT", what);
      expect_range(p, LINK_COUNT, m.link_count, m.link_count, "LINK_COUNT");
    end
    command(p, mask, '0, '0);
    port_write(p, TOKEN_SIZE, 32'd64);
    settings[p].respond = 1'b1;
    check_counters(p);
  endtask

  // A faulty data header of a HALTED sender's current epoch that meets its
  // reset command is judged before the reset, so it only counts: ERROR_COUNT
  // rises by one, none of its beats is stale, and the reset leaves the
  // sender STOPPED one epoch on (section 6.7). The header has eop on it, or
  // BEATS 0 with two payload beats.
  //
  // A header with eop of a STOPPED sender goes one cycle ahead, and the same
  // command drops and adds that sender. It ends three epochs on if its
  // fault came before the command and two if the command came first. In
  // the first case the second fault is judged before or with the reset, in
  // the second after it. The frames move one cycle per trial against a
  // command written at a fixed point of the hclk period, so the last trial
  // whose first fault came first is the one where the reset meets the
  // second.
  localparam int RESET_SWEEP_FIRST  = 4;
  localparam int RESET_SWEEP_TRIALS = 4;

  task automatic contexts_fault_meets_reset(int p, int s, int other);
    PortModel    m          = models[p];
    logic [63:0] reset_mask = 64'd1 << s;
    logic [63:0] other_mask = 64'd1 << other;
    logic [31:0] status;
    logic [7:0]  epoch;
    logic [7:0]  other_epoch;
    logic [7:0]  other_after;
    longint      command_cycle;
    longint      header_cycle;
    int          error_low;
    int          error_high;
    int          stale_low;
    int          stale_high;
    int          errors;
    int          stale;
    int          stale_beats;
    int          fault_first;
    int          command_first;
    int          meeting;
    longint      meeting_offset;
    bit          first;
    string       names [2] = '{"eop on its header", "BEATS 0 and two payload beats"};
    string       what;
    beat_t       header;
    Frame        frame;
    command(p, reset_mask | other_mask, reset_mask | other_mask, '0);
    stage_masks(p, other_mask, other_mask, reset_mask);
    for (int variant = 0; variant < 2; variant++) begin
      fault_first   = 0;
      command_first = 0;
      meeting       = -1;
      stale_beats   = 2 * variant;
      for (int trial = 0; trial < RESET_SWEEP_TRIALS; trial++) begin
        if (m.sender[s].state != STOPPED || m.sender[other].state != STOPPED) begin
          command(p, reset_mask | other_mask, reset_mask | other_mask, '0);
          stage_masks(p, other_mask, other_mask, reset_mask);
        end

        // Halted by a data header with eop
        frame      = new;
        header     = data_header(s, m.sender[s].epoch, 0, 1);
        header.eop = 1'b1;
        frame.beats.push_back(header);
        inject(p, frame);
        wait_cycles(12);
        epoch       = m.sender[s].epoch;
        other_epoch = m.sender[other].epoch;
        error_low   = m.error_low;
        error_high  = m.error_high;
        stale_low   = m.stale_low;
        stale_high  = m.stale_high;

        // The phases of clk and hclk repeat every 250 clk cycles
        command_cycle = cycle + 40 + 250 - (cycle + 40) % 250 + 3;
        header_cycle  = command_cycle + RESET_SWEEP_FIRST + trial;

        // Both headers, one cycle apart
        frame      = new;
        header     = data_header(other, other_epoch, 0, 1);
        header.eop = 1'b1;
        frame.beats.push_back(header);
        header     = data_header(s, epoch, 0, (variant == 0) ? 1 : 0);
        header.eop = (variant == 0);
        frame.beats.push_back(header);
        for (int i = 0; i < stale_beats; i++) frame.beats.push_back(payload_beat(i == 1, 0));
        frame.start_cycle = header_cycle;
        inject(p, frame);
        wait_until_cycle(command_cycle);
        reg_write(port_address(p, COMMAND), 32'd1);
        m.command_end(other_mask, other_mask, reset_mask);
        wait_until_cycle(header_cycle + 30);

        // The side of the command on which the first fault fell
        port_write(p, SENDER_SELECT, 32'(other));
        port_read(p, SENDER_STATUS, status);
        first       = (status[15:8] == other_epoch + 8'd3);
        other_after = other_epoch + (first ? 8'd3 : 8'd2);
        what = $sformatf("after a data header of epoch %0d with %s, %0d cycles after the write of a reset command of its HALTED sender began (trial %0d)",
                         epoch, names[variant], header_cycle + 1 - command_cycle, trial);
        m.sender[other].state = STOPPED;
        m.sender[other].epoch = other_after;
        if (status != status_word(STOPPED, other_after, 0, 0)) begin
          fail($sformatf("port %0d sender %0d SENDER_STATUS %08h, STOPPED with epoch %0d or %0d expected, after a fault one cycle ahead of that of trial %0d",
                         p, other, status, other_epoch + 8'd2, other_epoch + 8'd3, trial));
          resync_sender(p, other, status);
        end
        if (first) begin
          fault_first++;
          if (command_first > 0) fail("bench: a fault came before the command in a later trial");
          meeting        = trial;
          meeting_offset = header_cycle + 1 - command_cycle;
        end else begin
          command_first++;
        end

        // The scoreboard takes the outcome that the first fault shows
        errors       = first ? 2 : 0;
        stale        = first ? 0 : stale_beats;
        m.error_low  = error_low + errors;
        m.error_high = error_high + errors;
        m.stale_low  = stale_low + stale;
        m.stale_high = stale_high + stale;
        expect_status(p, s, status_word(STOPPED, epoch + 8'd1, 0, 0), what, status);
        if (status != status_word(m.sender[s].state, m.sender[s].epoch, 0, 0))
          resync_sender(p, s, status);
        expect_count(p, ERROR_COUNT, m.error_low, "ERROR_COUNT", what);
        expect_count(p, STALE_COUNT, m.stale_low, "STALE_COUNT", what);
      end
      $display("port %0d sender %0d, data header with %s: the faults came first in %0d trials and the command in %0d, the reset met the fault in trial %0d, whose header came %0d cycles after the COMMAND write began",
               p, s, names[variant], fault_first, command_first, meeting, meeting_offset);
      check(fault_first > 0 && command_first > 0,
            "bench: the faults did not cross the command's cycle");
    end
    command(p, reset_mask | other_mask, '0, '0);
    check_counters(p);
  endtask

  // Malformed data headers of an old epoch are stale and no errors (section
  // 4.5): eop on the header, BEATS 0 or BEATS 200 with two payload beats,
  // and mac_rx_error on the header with three. Their beats received count in
  // STALE_COUNT, and a well-formed header of an old epoch counts its BEATS,
  // here four although its payload ends after two (section 8.2).
  task automatic contexts_stale_malformed(int p, int s);
    PortModel    m    = models[p];
    logic [63:0] mask = 64'd1 << s;
    logic [31:0] status;
    logic [7:0]  epoch;
    int          errors;
    int          stale;
    int          received [5] = '{0, 2, 2, 3, 2};
    int          counted  [5] = '{0, 2, 2, 3, 4};
    string       names    [5] = '{"eop on its header", "BEATS 0", "BEATS 200",
                                  "mac_rx_error on its header", "BEATS 4"};
    string       what;
    beat_t       header;
    Frame        frame;
    command(p, mask, mask, '0);
    epoch = m.sender[s].epoch;
    for (int variant = 0; variant < 5; variant++) begin
      errors = m.error_low;
      stale  = m.stale_low;

      // A header of the context before the drop and add
      header = data_header(s, epoch - 8'd2, 0, (variant == 1) ? 0 : (variant == 2) ? 200 : 4);
      header.eop   = (variant == 0);
      header.error = (variant == 3);
      frame = new;
      frame.beats.push_back(header);
      for (int i = 0; i < received[variant]; i++)
        frame.beats.push_back(payload_beat(i == received[variant] - 1, 0));
      inject(p, frame);
      wait_cycles(20);

      what = $sformatf("after a data header of the old epoch %0d with %s and %0d payload beats",
                       epoch - 8'd2, names[variant], received[variant]);
      check(m.error_low == errors && m.stale_low == stale + counted[variant],
            "bench: the scoreboard did not take the old header as stale");
      expect_count(p, ERROR_COUNT, errors, "ERROR_COUNT", what);
      expect_count(p, STALE_COUNT, stale + counted[variant], "STALE_COUNT", what);
    end
    expect_status(p, s, status_word(STOPPED, epoch, 0, 0),
                  $sformatf("after five data headers of the old epoch %0d", epoch - 8'd2), status);
    command(p, mask, '0, '0);
    check_counters(p);
  endtask

  // The only RUNNING sender of its port, with chunks of 8 and its data held
  // back, is picked until its outstanding count passes 191. Picks still in
  // flight then add chunks, but with chunks of 12 or less the count never
  // passes 255, so 192 to 255 beats stay granted (section 7.1). Where in
  // that range the picks stop is not specified, so only the range is checked.
  task automatic contexts_small_chunk_room(int p, int s);
    PortModel    m            = models[p];
    int          token_before = m.token_size;
    int          limit_before = m.link_limit;
    int          grants_before;
    int          grants;
    int          granted;
    logic [31:0] status;

    // Lone sender, chunks of 8, nothing lands
    wait_quiet(2000);
    command(p, 64'd1 << s, 64'd1 << s, '0);
    port_write(p, TOKEN_SIZE, 32'd8);
    port_write(p, LINK_LIMIT, 32'd1024);
    settings[p].hold[s] = 1'b1;
    grants_before       = m.grant_count;
    void'(announce_at(p, s, random_base(), 512, -1));
    wait_grants(p, s, 192, 200);
    wait_cycles(16);

    // Grant frames at TX against SENDER_STATUS
    port_write(p, SENDER_SELECT, 32'(s));
    port_read(p, SENDER_STATUS, status);
    grants  = m.grant_count - grants_before;
    granted = 8 * grants;
    check(granted >= 192 && granted <= 255,
          $sformatf("port %0d sender %0d: %0d grant frames of 8 beats with none landed, %0d beats outstanding, where picks stop between 192 and 255 (section 7.1)",
                    p, s, grants, granted));
    check(status[1:0] == 2'(RUNNING) && int'(status[23:16]) == granted,
          $sformatf("port %0d sender %0d SENDER_STATUS %08h after %0d grant frames of 8 beats, expected RUNNING with %0d outstanding",
                    p, s, status, grants, granted));
    expect_range(p, LINK_COUNT, m.link_count, m.link_count, "LINK_COUNT");

    // Drop returns the beats, held data arrives stale
    command(p, 64'd1 << s, '0, '0);
    settings[p].hold[s] = 1'b0;
    port_write(p, TOKEN_SIZE, 32'(token_before));
    port_write(p, LINK_LIMIT, 32'(limit_before));
    wait_quiet(2000);
    check_counters(p);
  endtask

  task automatic test_contexts();
    watchdog_cycles   = 240000;
    u_memory.capacity = 12288;
    start_up();
    for (int p = 0; p < PORTS; p++) port_write(p, EPOCH_BASE, 32'h0000_00FC);
    contexts_every_sender();
    contexts_error_every_state();
    contexts_transitions(0);
    contexts_hints(1);
    contexts_halts();
    contexts_fault_then_announce(2);
    contexts_stale(2);
    contexts_drop_add(1);
    contexts_command_sweep(2);
    contexts_reinit_sweep(0, 7);
    contexts_reinit_sweep(3, 55);
    contexts_reinit_stream(1);
    contexts_halt_sweep(3);
    contexts_epoch_base_active(3);
    for (int p = 0; p < PORTS; p++) contexts_epoch_reuse(p, 20 + 9 * p);
    contexts_full_queue_command(0);
    for (int p = 0; p < PORTS; p++) check_counters(p);
    check_pool();
    contexts_churn();
    contexts_core_reset();
    contexts_error_meets_command(0, 12);
    contexts_noc_drop_meets_command(1, 12, 13);
    contexts_fault_after_halt(2, 12);
    contexts_malformed_meets_command(2, 14, 15);
    contexts_sop_ends_payload(3, 12, 13);
    contexts_header_ends_payload(3, 14);
    contexts_announce_meets_pick(3, 40, 41);
    contexts_fault_meets_reset(0, 30, 31);
    contexts_stale_malformed(1, 30);
    contexts_small_chunk_room(2, 6);
    check_pool();
  endtask

  // ===========================================================================
  // Backpressure: TX ready and NoC ready
  // ===========================================================================

  task automatic test_backpressure();
    watchdog_cycles   = 30000;
    u_memory.capacity = 12288;
    start_up();
    for (int p = 0; p < PORTS; p++) add_senders(p, ALL_SENDERS);

    // TX ready low in random bursts, NoC ready low within its limit
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, ALL_SENDERS, 32, 384, 2, 1800, 60, 120);
      settings[p].tx_ready_mode        = 1;
      settings[p].tx_ready_low_percent = 6;
      settings[p].noc_ready_mode       = 1;
      settings[p].noc_low_percent      = 3;
      settings[p].empty_percent        = 20;
    end
    wait_cycles(2500);
    wait_quiet(6000);
    for (int p = 0; p < PORTS; p++) check_counters(p);

    // The limit's worst pattern at full line rate
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, ALL_SENDERS, 256, 512, 2, 2200, 100, 150);
      settings[p].tx_ready_mode  = 0;
      settings[p].noc_ready_mode = 2;
      settings[p].empty_percent  = 0;
    end
    wait_cycles(2000);
    wait_quiet(6000);
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      settings[p].noc_ready_mode = 0;
    end
    check_pool();

    // NoC ready low beyond the limit in the middle of a frame, on every port
    fork
      backpressure_overflow(0, 7);
      backpressure_overflow(1, 22);
      backpressure_overflow(2, 41);
      backpressure_overflow(3, 60);
    join
    wait_quiet(2000);
    check_sender(0, 7);
    check_sender(1, 22);
    check_sender(2, 41);
    check_sender(3, 60);
    for (int p = 0; p < PORTS; p++) check_counters(p);
    check_pool();
  endtask

  task automatic backpressure_overflow(int p, int s);
    int waited;
    wait_cycles(3 * p);
    settings[p].round_trip_low  = 30;
    settings[p].round_trip_high = 30;
    void'(announce_at(p, s, random_base(), 64, -1));
    wait_grants(p, s, 64, 200);
    models[p].uncertain = 1'b1;
    waited = 0;
    while (!(models[p].in_frame && models[p].frame_sender == s) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    settings[p].hold[s] = 1'b1;
    wait_cycles(12);
    settings[p].noc_force_low = 1'b1;
    wait_cycles(30);
    settings[p].noc_force_low = 1'b0;
    wait_cycles(120);
    models[p].reconcile();
    check(models[p].sender[s].state == HALTED,
          $sformatf("port %0d: NoC overflow did not cut the frame", p));
    settings[p].hold[s] = 1'b0;
  endtask

  // ===========================================================================
  // Pool: reserve + 64 with four ports granting every cycle
  // ===========================================================================

  task automatic test_pool();
    watchdog_cycles          = 20000;
    u_memory.capacity        = 1600;
    u_memory.drain_delay     = 2;
    u_memory.credit_interval = 1;
    start_up();
    for (int p = 0; p < PORTS; p++) begin
      port_write(p, LINK_LIMIT, 32'd65535);
      add_senders(p, ALL_SENDERS);
      settings[p].respond         = 1'b1;
      settings[p].round_trip_low  = 20;
      settings[p].round_trip_high = 40;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SENDERS; s++) void'(announce_at(p, s, random_base(), 4096, -1));
    end

    // Reserve 1280, then the 704 that section 9 says covers the unseen picks
    wait_cycles(1500);
    $display("pool with reserve 1280: at most %0d of %0d beats committed",
             u_memory.worst_commitment, u_memory.capacity);
    reg_write(SPINE_POOL_RESERVE, 32'd704);
    u_memory.withhold_target  = 576;
    u_memory.worst_commitment = 0;
    wait_cycles(1500);
    $display("pool with reserve 704: at most %0d of %0d beats committed",
             u_memory.worst_commitment, u_memory.capacity);
    for (int p = 0; p < PORTS; p++) command(p, ALL_SENDERS, '0, '0);
    wait_quiet(4000);
    for (int p = 0; p < PORTS; p++) check_counters(p);
    check_pool();
    reg_write(SPINE_POOL_RESERVE, 32'd1280);

    // The load exchange after a core reset
    u_memory.check_commitment = 1'b0;
    u_memory.automatic_mode   = 1'b0;
    core_reset(minimum_reset_ns);
    wait_cycles(12);
    check(occ_request === 1'b1, "occ_request low after a core reset");
    reg_expect(SPINE_POOL_STATUS, 32'd1, "POOL_STATUS");
    reg_expect(SPINE_POOL_FREE, 32'd0, "POOL_FREE");
    u_memory.send(1'b0, 100, cycle);
    wait_cycles(10);
    reg_expect(SPINE_POOL_FREE, 32'd0, "POOL_FREE after a credit before the load");
    reg_expect(SPINE_POOL_STATUS, 32'd1, "POOL_STATUS after a credit before the load");
    u_memory.send(1'b1, 3000, cycle);
    wait_cycles(10);
    check(occ_request === 1'b0, "occ_request high after the load");
    reg_expect(SPINE_POOL_FREE, 32'd3000, "POOL_FREE after the load");
    reg_expect(SPINE_POOL_STATUS, 32'd0, "POOL_STATUS after the load");
    u_memory.send(1'b1, 5000, cycle);
    wait_cycles(10);
    reg_expect(SPINE_POOL_FREE, 32'd3000, "POOL_FREE after a second load");
    u_memory.send(1'b0, 7, cycle);
    wait_cycles(10);
    reg_expect(SPINE_POOL_FREE, 32'd3007, "POOL_FREE after a credit");

    // Outside the rules of section 9 (credits beyond 65,535 free beats, picks
    // with a reserve of 0) no outcome is stated, so nothing is checked until
    // a core reset clears the pool
    u_memory.send(1'b0, 65000, cycle);
    wait_cycles(10);
    core_reset(minimum_reset_ns);
    wait_cycles(12);
    u_memory.send(1'b1, 100, cycle);
    wait_cycles(10);
    reg_write(SPINE_POOL_RESERVE, 32'd0);
    for (int p = 0; p < PORTS; p++) begin
      add_senders(p, ALL_SENDERS);
      settings[p].respond = 1'b0;
      for (int s = 0; s < 4; s++) void'(announce_at(p, s, random_base(), 4096, -1));
    end
    wait_cycles(100);
    core_reset(minimum_reset_ns);
    wait_cycles(12);
    reg_expect(SPINE_POOL_FREE, 32'd0, "POOL_FREE after a core reset");
    reg_expect(SPINE_POOL_STATUS, 32'd1, "POOL_STATUS after a core reset");
    reg_expect(SPINE_POOL_RESERVE, 32'd1280, "POOL_RESERVE after a core reset");
  endtask

  // ===========================================================================
  // Resets: each alone, together, at their minimum, across a register transfer
  // ===========================================================================

  // Memory system answers the load request with its true free count
  function automatic int load_value_now();
    u_memory.pending_credit = 0;
    return u_memory.capacity - u_memory.occupancy;
  endfunction

  task automatic resets_core_edges();
    logic [31:0] value;
    int          response;
    int          load_value;
    longint      k;

    // Mid-traffic, at an arbitrary phase
    #(random_range(0, 1000) * 0.001 * period_ns);
    u_memory.automatic_mode = 1'b0;
    enter_core_reset();
    #(period_ns * 4.0);
    ahb_read(SPINE_ID, value, response);
    check(response == ERROR, $sformatf("AHB read during a core reset answered %0d", response));
    ahb_write(port_address(0, TOKEN_SIZE), 32'd5, response);
    check(response == ERROR, $sformatf("AHB write during a core reset answered %0d", response));
    #(minimum_reset_ns);
    leave_core_reset();
    k = core_release_cycle;

    // Sampled on edge 3 is ignored, edge 4 is taken
    void'(announce_at(0, 3, random_base(), 64, k + 2));
    void'(announce_at(0, 4, random_base(), 64, k + 3));
    u_memory.send(1'b1, 777, k + 2);
    load_value = load_value_now();
    u_memory.send(1'b1, load_value, k + 3);

    // The first access after the release has crossed
    repeat (4) @(posedge hclk);
    ahb_read(SPINE_ID, value, response);
    check(response == OKAY && value == 32'h5054_4531,
          $sformatf("first access after a core reset: response %0d ID %08h", response, value));
    wait_cycles(10);
    reg_expect(SPINE_POOL_FREE, 32'(load_value), "POOL_FREE after loads on edges 3 and 4");
    expect_range(0, HINT_COUNT, 1, 1, "HINT_COUNT after announcements on edges 3 and 4");
    reg_expect(port_address(0, TOKEN_SIZE), 32'd64, "TOKEN_SIZE after a core reset");
    u_memory.automatic_mode = 1'b1;
    reinitialize(8'h40);
    for (int p = 0; p < PORTS; p++) add_senders(p, ALL_SENDERS);
  endtask

  task automatic resets_fabric_edge();
    logic [31:0] value;
    int          response;
    #(random_range(0, 1000) * 0.002);
    hresetn = 1'b0;
    #(minimum_reset_ns);
    @(negedge hclk);
    #(hclk_period_ns / 4.0);
    hresetn = 1'b1;

    // Address phase on the fourth edge after the release
    repeat (3) @(posedge hclk);
    ahb_read(SPINE_ID, value, response);
    check(response == OKAY && value == 32'h5054_4531,
          $sformatf("access on the fourth hclk edge after a fabric reset: response %0d ID %08h",
                    response, value));
  endtask

  // A core reset in each cycle of a register write or read
  task automatic resets_core_across_transfer();
    logic [31:0] value;
    int          response;
    real         done_time;
    real         reset_time;
    longint      start;
    int          took;
    bit          write_access;

    start = cycle;
    reg_write(port_address(0, LOCAL_MAC_HIGH), 32'd0);
    took = int'(cycle - start);
    for (int k = 0; k < took + 3; k++) begin
      write_access = (k % 2 == 0);
      u_memory.automatic_mode = 1'b1;
      fork
        begin
          if (write_access) begin
            ahb_write(port_address(0, LOCAL_MAC_LOW), 32'hA5A5_0000 + 32'(k), response);
          end else begin
            ahb_read(port_address(0, LINK_LIMIT), value, response);
          end
          done_time = $realtime;
        end
        begin
          wait_cycles(k);
          reset_time = $realtime;
          core_reset(minimum_reset_ns);
        end
      join
      if (done_time < reset_time) begin
        check(response == OKAY, $sformatf("transfer done before the reset answered %0d", response));
        if (!write_access && response == OKAY)
          check(value == 32'd1024, $sformatf("LINK_LIMIT read %08h", value));
      end else if (done_time > reset_time + 4.0 * hclk_period_ns) begin
        check(response == ERROR,
              $sformatf("transfer cut by a core reset after %0d cycles answered %0d", k,
                        response));
      end
      wait_cycles(14);
      reg_expect(port_address(0, LOCAL_MAC_LOW), 32'd0, "LOCAL_MAC_LOW after a core reset");
      reg_write(port_address(0, LOCAL_MAC_HIGH), 32'h0000_1234);
      reg_expect(port_address(0, LOCAL_MAC_LOW), 32'd0, "LOCAL_MAC_LOW after a later write");
      reg_expect(port_address(0, LOCAL_MAC_HIGH), 32'h0000_1234, "LOCAL_MAC_HIGH");
    end
    wait_pool_loaded();
  endtask

  // A core reset in each cycle of an EPOCH_BASE write while the other ports
  // pick in every cycle. The first accesses after the release find the
  // written port's senders DISABLED with epoch 0 and EPOCH_BASE at 0, and
  // the pool settles at the memory system's free count, so no pick or epoch
  // load from before the reset is applied after it. Chunks of one beat keep
  // the ports picking in every cycle, since the senders' outstanding counts
  // stay far below 191 for the few hundred cycles before the reset.
  task automatic resets_core_across_epoch_base();
    logic [31:0] value;
    int          response;
    longint      start;
    int          took;
    int          p;
    reinitialize(8'h10);
    start = cycle;
    reg_write(port_address(0, SCRATCH_WORD), 32'd0);
    took = int'(cycle - start);
    for (int k = 0; k < took + 3; k++) begin
      p = k % PORTS;
      for (int q = 0; q < PORTS; q++) begin
        port_write(q, TOKEN_SIZE, 32'd1);
        add_senders(q, ALL_SENDERS);
        start_traffic(q, ALL_SENDERS, 32, 256, 2, 1200, 40, 80);
      end
      wait_cycles(150);

      // A write that completes before the reset gives the next messages of
      // the port grants of the written epoch, which the scoreboard does not
      // know, so the port's grant frames wait in its FIFO for the reset
      settings[p].tx_ready_mode = 2;
      fork
        ahb_write(port_address(p, EPOCH_BASE), 32'h0000_005A, response);
        begin
          wait_cycles(k);
          core_reset(minimum_reset_ns);
        end
      join
      settings[p].tx_ready_mode = 0;

      // Register state once the release has crossed into hclk
      repeat (4) @(posedge hclk);
      ahb_read(port_address(p, SENDER_STATUS), value, response);
      check(response == OKAY && value == 32'd0,
            $sformatf("port %0d SENDER_STATUS %08h (response %0d) after a core reset %0d cycles into an EPOCH_BASE write, 0 expected",
                      p, value, response, k));
      ahb_read(port_address(p, EPOCH_BASE), value, response);
      check(response == OKAY && value == 32'd0,
            $sformatf("port %0d EPOCH_BASE %08h (response %0d) after a core reset %0d cycles into its write, 0 expected",
                      p, value, response, k));
      check_pool();
      reinitialize(8'h20 + 8'(k));
    end
  endtask

  // Both resets in each cycle of a register write: the write is lost or
  // completes before the core reset, so the register reads its reset value
  task automatic resets_both_across_transfer();
    int     response;
    longint start;
    int     took;
    start = cycle;
    reg_write(port_address(0, LOCAL_MAC_HIGH), 32'd0);
    took = int'(cycle - start);
    for (int k = 0; k < took + 3; k++) begin
      fork
        ahb_write(port_address(0, LOCAL_MAC_LOW), 32'h5A5A_0000 + 32'(k), response);
        begin
          wait_cycles(k);
          hresetn = 1'b0;
          enter_core_reset();
          #(minimum_reset_ns);
          if (k % 2 == 0) begin
            leave_core_reset();
            @(negedge hclk);
            #(hclk_period_ns / 4.0);
            hresetn = 1'b1;
          end else begin
            @(negedge hclk);
            #(hclk_period_ns / 4.0);
            hresetn = 1'b1;
            leave_core_reset();
          end
        end
      join
      wait_cycles(14);
      reg_expect(port_address(0, LOCAL_MAC_LOW), 32'd0,
                 $sformatf("LOCAL_MAC_LOW after both resets %0d cycles into its write", k));
    end
    wait_pool_loaded();
  endtask

  // A fabric reset in each cycle of a command write: it completes once or not at all
  task automatic resets_fabric_across_transfer();
    logic [31:0] value;
    logic [7:0]  epoch_before;
    logic [7:0]  epoch_after;
    int          response;
    int          write_response;
    int          tries;
    longint      start;
    int          took;
    stage_masks(0, 64'h20, 64'h20, '0);
    port_write(0, SENDER_SELECT, 32'd5);
    start = cycle;
    reg_write(port_address(0, SCRATCH_WORD), 32'd0);
    took = int'(cycle - start);
    for (int k = 0; k < took + 3; k++) begin
      port_read(0, SENDER_STATUS, value);
      epoch_before = value[15:8];
      // A command that lands after a later access was answered is reported once
      if (epoch_before != models[0].sender[5].epoch) begin
        fail($sformatf("port 0 sender 5 epoch %0d before transfer %0d, %0d expected: the command cut by the last fabric reset took effect after a later access was answered OKAY",
                       epoch_before, k, models[0].sender[5].epoch));
        models[0].sender[5].epoch = epoch_before;
      end
      fork
        begin
          ahb_write(port_address(0, COMMAND), 32'd1, write_response);
        end
        begin
          wait_cycles(k);
          fabric_reset(minimum_reset_ns);
        end
      join

      // From the fourth hclk edge on an access is taken; it may find the old
      // request still in flight
      repeat (3) @(posedge hclk);
      tries = 0;
      do begin
        ahb_read(port_address(0, SENDER_STATUS), value, response);
        tries++;
      end while (response != OKAY && tries < 6);
      check(response == OKAY, "register access keeps failing after a fabric reset");
      epoch_after = value[15:8];
      check(value[1:0] == 2'(STOPPED), $sformatf("sender 5 state %0d", value[1:0]));
      if (epoch_after == epoch_before + 8'd2) begin
        models[0].command_begin(64'h20, 64'h20, '0);
        models[0].command_end(64'h20, 64'h20, '0);
      end else begin
        check(epoch_after == epoch_before,
              $sformatf("command cut by a fabric reset moved the epoch from %0d to %0d",
                        epoch_before, epoch_after));
      end
    end
    check_sender(0, 5);
  endtask

  // A core reset while every sender holds queued descriptors: the queues
  // restart empty
  task automatic resets_queued_core_reset();
    for (int p = 0; p < PORTS; p++) settings[p].respond = 1'b0;
    for (int i = 0; i < 3; i++) announce_every_sender(16, 64);
    wait_quiet(2000, 1'b0);
    core_reset(minimum_reset_ns);
    reinitialize(8'hA0);
    for (int p = 0; p < PORTS; p++) begin
      port_write(p, LINK_LIMIT, 32'd0);
      add_senders(p, ALL_SENDERS);
      settings[p].respond         = 1'b1;
      settings[p].round_trip_low  = 40;
      settings[p].round_trip_high = 80;
    end

    // The order starts at sender 0 after a reset, whatever it was before
    for (int p = 0; p < PORTS; p++) begin
      void'(announce_at(p, 17 + 9 * p, random_base(), 64, -1));
      void'(announce_at(p, 0, random_base(), 64, -1));
    end
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      models[p].first_grant_cycle = -1;
      port_write(p, LINK_LIMIT, 32'd1024);
    end
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      check(models[p].first_grant_sender == 0,
            $sformatf("port %0d: first grant after a core reset to sender %0d, the order starts at sender 0",
                      p, models[p].first_grant_sender));
    end
    for (int i = 0; i < 2; i++) announce_every_sender(8, 64);
    wait_quiet(8000);
    sample_check();
  endtask

  // Test mode: both resets act without their synchronizers, so inputs are
  // taken before the fourth edge (section 2.5)
  task automatic resets_test_mode();
    logic [31:0] value;
    int          response;
    int          load_value;
    longint      k;
    test_mode = 1'b1;
    wait_cycles(4);

    // Core reset: a load on clk edge 3 and an access on hclk edge 2 are taken
    u_memory.automatic_mode = 1'b0;
    enter_core_reset();
    #(minimum_reset_ns);
    leave_core_reset();
    k = core_release_cycle;
    load_value = load_value_now();
    u_memory.send(1'b1, load_value, k + 2);
    @(posedge hclk);
    ahb_read(SPINE_ID, value, response);
    check(response == OKAY && value == 32'h5054_4531,
          $sformatf("access on hclk edge 2 after a core reset in test mode: response %0d ID %08h",
                    response, value));
    wait_cycles(10);
    reg_expect(SPINE_POOL_FREE, 32'(load_value), "POOL_FREE after a load on edge 3 in test mode");
    reg_expect(SPINE_POOL_STATUS, 32'd0, "POOL_STATUS after a load on edge 3 in test mode");
    u_memory.automatic_mode = 1'b1;

    // Fabric reset: an address phase on hclk edge 3 is taken
    hresetn = 1'b0;
    #(minimum_reset_ns);
    @(negedge hclk);
    #(hclk_period_ns / 4.0);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    ahb_read(SPINE_ID, value, response);
    check(response == OKAY && value == 32'h5054_4531,
          $sformatf("access on hclk edge 3 after a fabric reset in test mode: response %0d ID %08h",
                    response, value));

    // Back to functional mode: the synchronizers delay both releases again
    test_mode = 1'b0;
    wait_cycles(4);
    u_memory.automatic_mode = 1'b0;
    enter_core_reset();
    #(minimum_reset_ns);
    leave_core_reset();
    k = core_release_cycle;
    load_value = load_value_now();
    u_memory.send(1'b1, 555, k + 2);
    u_memory.send(1'b1, load_value, k + 3);
    wait_cycles(30);
    reg_expect(SPINE_POOL_FREE, 32'(load_value), "POOL_FREE after loads on edges 3 and 4");
    u_memory.automatic_mode = 1'b1;
    reinitialize(8'hC0);
    for (int p = 0; p < PORTS; p++) begin
      add_senders(p, ALL_SENDERS);
      start_traffic(p, ALL_SENDERS, 32, 256, 2, 1200, 40, 80);
    end
    wait_cycles(300);
    wait_quiet(6000);
    sample_check();
  endtask

  // A fabric reset falls at each quarter hclk period of a SCRATCH write's
  // data phase, and the master, in reset too, drives other write data from
  // then on. SCRATCH then reads the written value or the one before it. The
  // AHB master model judges HREADYOUT in each of these resets, as in every
  // other.
  task automatic resets_fabric_in_data_phase();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] driven;
    int          response;
    int          edges;
    int          steps;
    int          tries;
    int          taken   = 0;
    int          dropped = 0;
    real         fall_ns;
    edges = u_ahb.hclk_edges;
    reg_write(SPINE_SCRATCH, 32'd0);
    steps = 4 * (u_ahb.hclk_edges - edges - 1);
    u_ahb.reset_drives_bus = 1'b1;
    for (int k = 0; k < steps; k++) begin
      previous = {16'h0DD0, 16'(k)};
      written  = {16'hA5A5, 16'(k)};
      driven   = ~written;
      fall_ns  = (real'(k) + 0.5) * hclk_period_ns / 4.0;
      reg_write(SPINE_SCRATCH, previous);
      u_ahb.reset_hwdata = driven;
      fork
        ahb_write(SPINE_SCRATCH, written, response);
        begin
          // The address phase is taken on this edge
          do @(posedge hclk);
          while (!(ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_hreadyout === 1'b1));
          #(fall_ns);
          fabric_reset(minimum_reset_ns);
        end
      join

      // From the fourth hclk edge on an access is taken; it may find the
      // write still in flight
      repeat (3) @(posedge hclk);
      tries = 0;
      do begin
        ahb_read(SPINE_SCRATCH, value, response);
        tries++;
      end while (response != OKAY && tries < 6);
      check(response == OKAY, "SCRATCH read keeps failing after a fabric reset");
      if (value === written) begin
        taken++;
      end else if (value === previous) begin
        dropped++;
      end else begin
        fail($sformatf("SCRATCH reads %08h after a fabric reset %0.2f ns into the data phase of its write of %08h, expected %08h or %08h (the master in reset drove %08h)",
                       value, fall_ns, written, written, previous, driven));
      end
    end
    u_ahb.reset_drives_bus = 1'b0;
    $display("fabric resets in the data phase of a SCRATCH write: %0d writes taken, %0d dropped",
             taken, dropped);
    check(taken > 0, "bench: no fabric reset came after the write was handed to the core");
  endtask

  // A core reset in each cycle of a burst of protocol errors. Every port
  // receives one-beat frames of opcode GRANT from a DISABLED sender, one
  // per cycle, and the ports count their errors one per cycle. However
  // many errors were still being counted when the reset took effect,
  // ERROR_COUNT reads 0 once it ends (section 2.2). A first burst with no
  // reset shows that each frame counts.
  localparam int ERROR_BURST = 8;

  function automatic Frame error_burst(int s, longint start);
    Frame frame = new;
    frame.name = "error burst";
    for (int i = 0; i < ERROR_BURST; i++) begin
      beat_t beat = announce_beat(s, random_base(), 64);
      beat.data[8*14 +: 8] = OP_GRANT;
      frame.beats.push_back(beat);
    end
    frame.start_cycle = start;
    return frame;
  endfunction

  task automatic resets_core_meets_errors();
    logic [31:0] value;
    int          response;
    longint      start;
    wait_quiet(6000);
    core_reset(minimum_reset_ns);
    wait_cycles(12);

    // Counted in full
    start = cycle + 20;
    for (int p = 0; p < PORTS; p++) inject(p, error_burst(5 + 13 * p, start));
    wait_until_cycle(start + ERROR_BURST + 30);
    for (int p = 0; p < PORTS; p++) begin
      check(models[p].error_low == ERROR_BURST, "bench: the scoreboard did not count the burst");
      expect_count(p, ERROR_COUNT, ERROR_BURST, "ERROR_COUNT",
                   $sformatf("after %0d frames of opcode GRANT", ERROR_BURST));
    end

    // Core reset from the burst's first cycle to past its last count
    for (int k = 0; k < ERROR_BURST + 16; k++) begin
      start = cycle + 20;
      for (int p = 0; p < PORTS; p++) inject(p, error_burst(5 + 13 * p, start));
      wait_until_cycle(start + k);
      #(period_ns / 4.0);
      core_reset(minimum_reset_ns);
      repeat (4) @(posedge hclk);
      for (int p = 0; p < PORTS; p++) begin
        ahb_read(port_address(p, ERROR_COUNT), value, response);
        check(response == OKAY && value == 32'd0,
              $sformatf("port %0d ERROR_COUNT %0d (response %0d) after a core reset in cycle %0d of a burst of %0d protocol errors, 0 expected",
                        p, value, response, k, ERROR_BURST));
      end
    end
    reinitialize(8'h70);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int          response;
    watchdog_cycles   = 90000;
    u_memory.capacity = 12288;
    start_up();
    for (int p = 0; p < PORTS; p++) begin
      add_senders(p, ALL_SENDERS);
      start_traffic(p, ALL_SENDERS, 32, 256, 2, 1200, 40, 80);
    end
    wait_cycles(400);

    // Fabric reset alone: core traffic goes on
    resets_fabric_edge();
    wait_cycles(200);

    // Core reset alone, mid-traffic
    resets_core_edges();
    for (int p = 0; p < PORTS; p++) start_traffic(p, ALL_SENDERS, 32, 256, 2, 1200, 40, 80);
    wait_cycles(400);
    wait_quiet(6000);
    sample_check();
    resets_queued_core_reset();

    // Register transfers cut by either reset
    resets_core_across_transfer();
    reinitialize(8'h20);
    for (int p = 0; p < PORTS; p++) add_senders(p, ALL_SENDERS);
    resets_fabric_across_transfer();

    // Both together at the minimum, from traffic and a transfer in flight
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, ALL_SENDERS, 32, 256, 2, 1200, 40, 80);
      settings[p].tx_ready_mode        = 1;
      settings[p].tx_ready_low_percent = 5;
    end
    wait_cycles(random_range(200, 400));
    fork
      ahb_write(port_address(2, TOKEN_SIZE), 32'd9, response);
      begin
        #(random_range(0, 20) * 0.5);
        hresetn = 1'b0;
        enter_core_reset();
        #(minimum_reset_ns);
        if (random_percent(50)) begin
          leave_core_reset();
          @(negedge hclk);
          hresetn = 1'b1;
        end else begin
          @(negedge hclk);
          #(hclk_period_ns / 4.0);
          hresetn = 1'b1;
          leave_core_reset();
        end
      end
    join
    for (int p = 0; p < PORTS; p++) settings[p].tx_ready_mode = 0;
    reinitialize(8'h60);
    reg_expect(port_address(2, TOKEN_SIZE), 32'd64, "TOKEN_SIZE after both resets");
    reg_expect(SPINE_POOL_RESERVE, 32'd1280, "POOL_RESERVE after both resets");
    reg_expect(SPINE_SCRATCH, 32'd0, "SCRATCH after both resets");
    for (int p = 0; p < PORTS; p++) begin
      add_senders(p, ALL_SENDERS);
      start_traffic(p, ALL_SENDERS, 32, 256, 2, 1200, 40, 80);
    end
    wait_cycles(500);
    wait_quiet(6000);
    sample_check();
    resets_both_across_transfer();
    resets_core_across_epoch_base();
    resets_test_mode();
    resets_fabric_in_data_phase();
    resets_core_meets_errors();
  endtask

  // ===========================================================================
  // AHB: register map of section 10
  // ===========================================================================

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] value;
    int          response;
    u_ahb.transfer(write, address, 32'hFFFF_FFFF, size, value, response);
    check(response == ERROR, $sformatf("%s at %03h answered %0d, ERROR expected", what, address,
                                       response));
  endtask

  // Incrementing bursts of two words, one with a refused first beat
  task automatic ahb_bursts();
    logic [31:0] read0;
    logic [31:0] read1;
    logic [31:0] free_count;
    int          response0;
    int          response1;
    reg_read(SPINE_POOL_FREE, free_count);
    u_ahb.burst(1'b0, SPINE_ID, '0, '0, read0, read1, response0, response1);
    check(response0 == OKAY && response1 == OKAY && read0 == 32'h5054_4531 &&
          read1 == 32'hDEAD_BEEF,
          $sformatf("burst read of ID and SCRATCH: %0d %08h, %0d %08h", response0, read0,
                    response1, read1));
    u_ahb.burst(1'b1, SPINE_SCRATCH, 32'h1357_9BDF, 32'hFFFF_FFFF, read0, read1, response0,
                response1);
    check(response0 == OKAY && response1 == OKAY,
          $sformatf("burst write of SCRATCH and POOL_FREE answered %0d %0d", response0, response1));
    reg_expect(SPINE_SCRATCH, 32'h1357_9BDF, "SCRATCH after a burst write");
    reg_expect(SPINE_POOL_FREE, free_count, "POOL_FREE after a burst write");
    u_ahb.burst(1'b0, port_address(2, TOKEN_SIZE), '0, '0, read0, read1, response0, response1);
    check(response0 == OKAY && response1 == OKAY && read0 == 32'd64 && read1 == 32'd1024,
          $sformatf("burst read of TOKEN_SIZE and LINK_LIMIT: %0d %08h, %0d %08h", response0,
                    read0, response1, read1));
    u_ahb.burst(1'b1, port_address(1, LINK_LIMIT), 32'd777, 32'd31, read0, read1, response0,
                response1);
    check(response0 == OKAY && response1 == OKAY,
          $sformatf("burst write of LINK_LIMIT and EPOCH_BASE answered %0d %0d", response0,
                    response1));
    reg_expect(port_address(1, LINK_LIMIT), 32'd777, "LINK_LIMIT after a burst write");
    reg_expect(port_address(1, EPOCH_BASE), 32'd31, "EPOCH_BASE after a burst write");
    models[1].load_epochs(8'd31);
    u_ahb.burst(1'b0, 12'h7FC, '0, '0, read0, read1, response0, response1);
    check(response0 == ERROR && response1 == OKAY && read1 == 32'h0000_4000,
          $sformatf("burst of an unmapped word and PORT_INFO: %0d, %0d %08h", response0,
                    response1, read1));
    u_ahb.burst(1'b1, 12'h7FC, 32'd1, 32'd2, read0, read1, response0, response1);
    check(response0 == ERROR && response1 == OKAY,
          $sformatf("burst write of an unmapped word and PORT_INFO answered %0d %0d", response0,
                    response1));
    port_write(1, LINK_LIMIT, 32'd1024);
    port_write(1, EPOCH_BASE, 32'd0);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] expected;
    watchdog_cycles        = 30000;
    u_memory.capacity      = 12288;
    u_memory.automatic_mode = 1'b0;
    start_up(1'b0);

    // Spine registers from reset
    reg_expect(SPINE_ID,           32'h5054_4531, "ID");
    reg_expect(SPINE_SCRATCH,      32'd0,         "SCRATCH");
    reg_expect(SPINE_POOL_FREE,    32'd0,         "POOL_FREE");
    reg_expect(SPINE_POOL_RESERVE, 32'd1280,      "POOL_RESERVE");
    reg_expect(SPINE_POOL_STATUS,  32'd1,         "POOL_STATUS");
    u_memory.automatic_mode = 1'b1;
    wait_pool_loaded();
    reg_expect(SPINE_POOL_FREE,    32'd12288,     "POOL_FREE after the load");
    reg_expect(SPINE_POOL_STATUS,  32'd0,         "POOL_STATUS after the load");
    reg_write(SPINE_SCRATCH, 32'hDEAD_BEEF);
    reg_expect(SPINE_SCRATCH, 32'hDEAD_BEEF, "SCRATCH");
    reg_write(SPINE_POOL_RESERVE, 32'hFFFF_0500);
    reg_expect(SPINE_POOL_RESERVE, 32'h0000_0500, "POOL_RESERVE");
    reg_write(SPINE_POOL_RESERVE, 32'd1280);

    // Port registers from reset
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_address(p, PORT_INFO), 32'h0000_4000 | 32'(p), "PORT_INFO");
      reg_expect(port_address(p, TOKEN_SIZE), 32'd64, "TOKEN_SIZE");
      reg_expect(port_address(p, LINK_LIMIT), 32'd1024, "LINK_LIMIT");
      for (int word = EPOCH_BASE; word <= SENDER_STATUS; word++) begin
        if (word != 'h0F) reg_expect(port_address(p, word), 32'd0, $sformatf("port %0d word %02h", p, word));
      end
      for (int k = 0; k < 8; k++) begin
        reg_expect(port_address(p, WEIGHT_BASE + k), 32'h1111_1111, "WEIGHT");
      end
    end

    // Read and write, with the fields' widths
    for (int p = 0; p < PORTS; p++) begin
      port_write(p, TOKEN_SIZE, 32'd33);
      reg_expect(port_address(p, TOKEN_SIZE), 32'd33, "TOKEN_SIZE");
      port_write(p, TOKEN_SIZE, 32'd0);
      reg_expect(port_address(p, TOKEN_SIZE), 32'd33, "TOKEN_SIZE after writing 0");
      port_write(p, TOKEN_SIZE, 32'd65);
      reg_expect(port_address(p, TOKEN_SIZE), 32'd33, "TOKEN_SIZE after writing 65");
      port_write(p, TOKEN_SIZE, 32'd64);
      reg_expect(port_address(p, TOKEN_SIZE), 32'd64, "TOKEN_SIZE");
      port_write(p, LINK_LIMIT, 32'hABCD_1234);
      reg_expect(port_address(p, LINK_LIMIT), 32'h0000_1234, "LINK_LIMIT");
      port_write(p, LINK_LIMIT, 32'd1024);
      port_write(p, EPOCH_BASE, 32'h0000_01A5);
      reg_expect(port_address(p, EPOCH_BASE), 32'h0000_00A5, "EPOCH_BASE");
      port_write(p, SENDER_SELECT, 32'd3);
      reg_expect(port_address(p, SENDER_STATUS), 32'h0000_A500, "SENDER_STATUS after EPOCH_BASE");
      port_write(p, LOCAL_MAC_LOW, 32'h1234_5678);
      port_write(p, LOCAL_MAC_HIGH, 32'hFFFF_9ABC);
      port_write(p, REMOTE_PREFIX_LOW, 32'hCAFE_F00D);
      port_write(p, REMOTE_PREFIX_HIGH, 32'hFFFF_FFFF);
      reg_expect(port_address(p, LOCAL_MAC_LOW), 32'h1234_5678, "LOCAL_MAC_LOW");
      reg_expect(port_address(p, LOCAL_MAC_HIGH), 32'h0000_9ABC, "LOCAL_MAC_HIGH");
      reg_expect(port_address(p, REMOTE_PREFIX_LOW), 32'hCAFE_F00D, "REMOTE_PREFIX_LOW");
      reg_expect(port_address(p, REMOTE_PREFIX_HIGH), 32'h0000_03FF, "REMOTE_PREFIX_HIGH");
      for (int word = DROP_MASK_LOW; word <= RESET_MASK_HIGH; word++) begin
        expected = random32();
        port_write(p, word, expected);
        reg_expect(port_address(p, word), expected, "mask");
        port_write(p, word, 32'd0);
      end
      port_write(p, SENDER_SELECT, 32'hFFFF_FFFF);
      reg_expect(port_address(p, SENDER_SELECT), 32'h0000_003F, "SENDER_SELECT");
      port_write(p, SENDER_SELECT, 32'd0);
      port_write(p, WEIGHT_BASE + 5, 32'h0123_4567);
      reg_expect(port_address(p, WEIGHT_BASE + 5), 32'h0123_4567, "WEIGHT_5");
      port_write(p, WEIGHT_BASE + 5, 32'h1111_1111);
      port_write(p, COMMAND, 32'd0);
      reg_expect(port_address(p, COMMAND), 32'd0, "COMMAND");

      // Read-only and unmapped words
      port_write(p, PORT_INFO, 32'hFFFF_FFFF);
      reg_expect(port_address(p, PORT_INFO), 32'h0000_4000 | 32'(p), "PORT_INFO after a write");
      port_write(p, LINK_COUNT, 32'hFFFF_FFFF);
      reg_expect(port_address(p, LINK_COUNT), 32'd0, "LINK_COUNT after a write");
      port_write(p, SENDER_STATUS, 32'hFFFF_FFFF);
      reg_expect(port_address(p, SENDER_STATUS), 32'h0000_A500, "SENDER_STATUS after a write");
      foreach (unmapped_words[i]) begin
        port_write(p, unmapped_words[i], 32'hFFFF_FFFF);
        reg_expect(port_address(p, unmapped_words[i]), 32'd0, "unmapped port word");
      end
    end

    // Counters count and clear on any write
    add_senders(0, 64'h2);
    void'(announce_at(0, 9, random_base(), 64, -1));
    void'(announce_at(0, 9, random_base(), 64, -1));
    begin
      Frame frame = announce_frame(3, random_base(), 64);
      frame.beats[0].data[8*12 +: 16] = 16'h0008;
      inject(0, frame);
    end
    inject(0, Faults::fault_frame(models[0], 1, FAULT_OPCODE_ZERO));
    void'(announce_at(0, 12, random_base(), 64, -1));
    wait_cycles(30);
    check_counters(0);
    expect_range(0, HINT_COUNT, 3, 3, "HINT_COUNT");
    expect_range(0, MALFORMED_COUNT, 1, 1, "MALFORMED_COUNT");
    expect_range(0, ERROR_COUNT, 1, 1, "ERROR_COUNT");
    for (int word = HINT_COUNT; word <= MALFORMED_COUNT; word++) begin
      reg_write(port_address(0, word), random32());
      models[0].clear_counter(word);
    end
    check_counters(0);

    // ERROR responses
    expect_error(1'b0, SPINE_ID, 3'd0, "byte read");
    expect_error(1'b1, SPINE_SCRATCH, 3'd1, "halfword write");
    expect_error(1'b0, port_address(1, TOKEN_SIZE), 3'd0, "byte read");
    expect_error(1'b1, port_address(2, LINK_LIMIT), 3'd1, "halfword write");
    expect_error(1'b0, port_address(3, PORT_INFO), 3'd3, "doubleword read");
    expect_error(1'b0, 12'h014, 3'd2, "read of an unmapped spine address");
    expect_error(1'b1, 12'h100, 3'd2, "write to an unmapped spine address");
    expect_error(1'b0, 12'h7FC, 3'd2, "read of an unmapped spine address");
    expect_error(1'b1, SPINE_SCRATCH + 12'd1, 3'd2, "unaligned word write");
    expect_error(1'b0, port_address(1, LINK_LIMIT) + 12'd2, 3'd2, "unaligned word read");
    expect_error(1'b1, port_address(3, TOKEN_SIZE) + 12'd3, 3'd2, "unaligned word write");
    expect_error(1'b1, port_address(2, LINK_LIMIT) + 12'd2, 3'd1, "halfword write");
    reg_expect(SPINE_SCRATCH, 32'hDEAD_BEEF, "SCRATCH after a refused write");
    reg_expect(port_address(2, LINK_LIMIT), 32'd1024, "LINK_LIMIT after a refused write");
    reg_expect(port_address(3, TOKEN_SIZE), 32'd64, "TOKEN_SIZE after a refused write");
    ahb_bursts();
    u_ahb.idle_transfer(2'b00, SPINE_ID);
    u_ahb.idle_transfer(2'b01, port_address(0, TOKEN_SIZE));
    reg_expect(SPINE_ID, 32'h5054_4531, "ID");
  endtask

  // ===========================================================================
  // Idle: links up with idle, nothing announced, AHB quiet
  // ===========================================================================

  // Four counters driven past 0xFFFF, one on each port, then cleared by a
  // write: stale beats, malformed frames, hints and protocol errors
  task automatic counters_saturate();
    int   target = 65600;
    bit   busy   = 1'b1;
    Frame frame;
    while (busy) begin
      for (int p = 0; p < PORTS; p++) begin
        if (frames_waiting(p) < 2) begin
          for (int i = 0; i < ((p == 0) ? 1 : 16); i++) begin
            case (p)
              0: frame = data_frame(0, 8'd0, 0, 64, 0);
              1: begin
                frame = announce_frame(1, random_base(), 64);
                frame.beats[0].data[8*12 +: 16] = 16'h0008;
              end
              2: frame = announce_frame(2, random_base(), 64);
              default: frame = Faults::fault_frame(models[p], 3, FAULT_OPCODE_ZERO);
            endcase
            inject(p, frame);
          end
        end
      end
      wait_cycles(8);
      busy = models[0].stale_low < target || models[1].malformed_low < target ||
             models[2].hint_low < target || models[3].error_low < target;
    end
    wait_quiet(2000);
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      clear_counters(p);
      check_counters(p);
    end
  endtask

  task automatic test_idle();
    int grants_before [PORTS];
    int writes_before [PORTS];
    watchdog_cycles   = 90000;
    u_memory.capacity = 12288;
    start_up();
    for (int p = 0; p < PORTS; p++) begin
      add_senders(p, ALL_SENDERS);
      start_traffic(p, ALL_SENDERS, 64, 256, 2, 1200, 40, 80);
    end
    wait_cycles(600);
    wait_quiet(4000);
    check_pool();

    // Window for idle power
    u_memory.toggle_idle = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      grants_before[p] = models[p].grant_count;
      writes_before[p] = models[p].landed_count;
    end
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(2500);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    for (int p = 0; p < PORTS; p++) begin
      check(models[p].grant_count == grants_before[p], "grant frame while idle");
      check(models[p].landed_count == writes_before[p], "NoC write while idle");
      check_counters(p);
    end

    // Counters stop at 0xFFFF
    u_memory.toggle_idle = 1'b1;
    command_every_port(ALL_SENDERS, '0, '0);
    counters_saturate();
  endtask

  // ===========================================================================
  // Ordering and bypass
  // ===========================================================================

  // A, B, A in three cycles, then three senders, then one alone
  task automatic ordering_alternation(int p);
    port_write(p, TOKEN_SIZE, 32'd2);
    add_senders(p, 64'h0000_0000_0000_0898);
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 20;
    settings[p].round_trip_high = 40;
    void'(announce_at(p, 3, random_base(), 300, -1));
    void'(announce_at(p, 7, random_base(), 300, -1));
    wait_quiet(4000);
    void'(announce_at(p, 3, random_base(), 300, -1));
    void'(announce_at(p, 7, random_base(), 300, -1));
    void'(announce_at(p, 11, random_base(), 300, -1));
    wait_quiet(4000);
    port_write(p, WEIGHT_BASE + 0, 32'h1111_2111);
    void'(announce_at(p, 4, random_base(), 200, -1));
    void'(announce_at(p, 7, random_base(), 200, -1));
    wait_quiet(4000);
    void'(announce_at(p, 3, random_base(), 200, -1));
    wait_quiet(4000);
  endtask

  // The only active sender with one-chunk messages
  task automatic ordering_one_chunk(int p);
    add_senders(p, 64'h200);
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 10;
    settings[p].round_trip_high = 10;
    for (int i = 0; i < 6; i++) void'(announce_at(p, 9, random_base(), random_range(1, 64), -1));
    wait_quiet(4000);
    port_write(p, TOKEN_SIZE, 32'd16);
    for (int i = 0; i < 6; i++) void'(announce_at(p, 9, random_base(), random_range(1, 16), -1));
    wait_quiet(4000);
  endtask

  // Several multi-chunk messages per sender, long round trip
  task automatic ordering_long_round_trip(int p);
    add_senders(p, 64'h30);
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 300;
    settings[p].round_trip_high = 300;
    for (int i = 0; i < 3; i++) begin
      void'(announce_at(p, 4, random_base(), random_range(129, 320), -1));
      void'(announce_at(p, 5, random_base(), random_range(129, 320), -1));
    end
    wait_quiet(8000);
  endtask

  // Back-to-back short messages, one across the top of the address space
  task automatic ordering_short_messages(int p);
    add_senders(p, 64'h3000);
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 5;
    settings[p].round_trip_high = 15;
    settings[p].empty_percent   = 30;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      void'(announce_at(p, 12, random_base(), random_range(1, 3), -1));
      void'(announce_at(p, 13, (i == 3) ? 42'h3FF_FFFF_FFFF : random_base(),
                        random_range(1, 3), -1));
    end
    wait_quiet(4000);
  endtask

  // TOKEN_SIZE raised and lowered in the middle of a message: picks made
  // under the old size that find no beats left send no grant frame
  task automatic ordering_token_change(int p, int s, int raise_length);
    int waited;
    add_senders(p, 64'd1 << s);
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 20;
    settings[p].round_trip_high = 30;
    for (int i = 0; i < 2; i++) begin
      port_write(p, TOKEN_SIZE, (i == 0) ? 32'd1 : 32'd64);
      void'(announce_at(p, s, random_base(), (i == 0) ? raise_length : 400, -1));
      waited = 0;
      while (models[p].sender[s].grant_offset < ((i == 0) ? 5 : 64) && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      port_write(p, TOKEN_SIZE, (i == 0) ? 32'd64 : 32'd3);
      wait_quiet(4000);
      check_sender(p, s);
    end
    port_write(p, TOKEN_SIZE, 32'd64);
  endtask

  // Short messages loaded while TOKEN_SIZE is 1 and LINK_LIMIT holds every
  // pick back, then TOKEN_SIZE raised to 64 before the first pick. The first
  // pick takes the whole message, and the picks still counted in one-beat
  // chunks find no beats left, return their 64 beats and send no grant
  // frame (section 7.4).
  task automatic ordering_token_raise_short(int p, int s);
    int grants_before;
    int lengths [4] = '{2, 3, 5, 7};
    add_senders(p, 64'd1 << s);
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 20;
    settings[p].round_trip_high = 30;
    foreach (lengths[i]) begin
      port_write(p, LINK_LIMIT, 32'd0);
      port_write(p, TOKEN_SIZE, 32'd1);
      wait_cycles(8);
      void'(announce_at(p, s, random_base(), lengths[i], -1));
      wait_cycles(30);
      port_write(p, TOKEN_SIZE, 32'd64);
      wait_cycles(20);
      grants_before = models[p].grants_per_sender[s];
      port_write(p, LINK_LIMIT, 32'd1024);
      wait_quiet(2000);
      check(models[p].grants_per_sender[s] == grants_before + 1,
            $sformatf("port %0d sender %0d: %0d grant frames for a message of %0d beats after TOKEN_SIZE rose from 1 to 64, one expected",
                      p, s, models[p].grants_per_sender[s] - grants_before, lengths[i]));
      check_sender(p, s);
      expect_range(p, GRANT_COUNT, models[p].grant_count, models[p].grant_count, "GRANT_COUNT");
    end
    command(p, 64'd1 << s, '0, '0);
  endtask

  // TOKEN_SIZE lowered from 64 to 3 in each cycle around the first picks of
  // a message that is never answered. A pick keeps the size it was made
  // with, and the picks of 64 beats still in flight count in full until the
  // rule for small chunks starts, so no count passes 255 (section 7.1). The
  // write starts at a random point of an hclk period, because the cycle in
  // which it applies moves in steps of that period.
  task automatic ordering_token_lower_in_flight(int p, int s);
    longint start;
    longint took;
    longint announce_cycle;
    int     mixed = 0;
    settings[p].respond = 1'b0;
    start = cycle;
    reg_write(port_address(p, SCRATCH_WORD), 32'd0);
    took = cycle - start;
    for (int j = 0; j < int'(took) + 14; j++) begin
      port_write(p, TOKEN_SIZE, 32'd64);
      add_senders(p, 64'd1 << s);
      announce_cycle = cycle + took + 20;
      void'(announce_at(p, s, random_base(), 1000, announce_cycle));
      wait_until_cycle(announce_cycle - took + j - 4);
      #(random_range(0, 999) * 0.001 * hclk_period_ns);
      port_write(p, TOKEN_SIZE, 32'd3);
      wait_cycles(60);
      check_sender(p, s);
      // Chunks of 64 then of 3 leave a count that neither size divides
      if (models[p].sender[s].outstanding % 64 != 0 && models[p].sender[s].outstanding % 3 != 0)
        mixed++;
      command(p, 64'd1 << s, '0, '0);
    end
    $display("port %0d sender %0d: %0d of %0d messages granted in chunks of both sizes", p, s,
             mixed, int'(took) + 14);
    check(mixed > 0, "bench: no TOKEN_SIZE write fell between the picks of one message");
    port_write(p, TOKEN_SIZE, 32'd64);
    settings[p].respond = 1'b1;
    wait_cycles(20);
    check_counters(p);
  endtask

  // Every sender holds eight one-beat messages. Their first messages land
  // from sender 63 down to 0, and each sender's next announcement follows
  // about 20 cycles after its landing, while the senders below it still
  // wait for their next descriptors: each queue is back at eight before its
  // next descriptor is read, and every message must still be granted.
  task automatic ordering_queue_refill(int p);
    int s;
    int waited;
    add_senders(p, ALL_SENDERS);
    settings[p].respond = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (s = 0; s < SENDERS; s++) void'(announce_at(p, s, random_base(), 1, -1));
    end
    wait_quiet(4000, 1'b0);
    settings[p].respond         = 1'b1;
    settings[p].round_trip_low  = 5;
    settings[p].round_trip_high = 15;
    for (int i = 0; i < SENDERS; i++) begin
      s = SENDERS - 1 - i;
      inject(p, data_frame(s, models[p].sender[s].epoch, 0, 1, 0));
      if (i >= 7) void'(announce_at(p, s + 7, random_base(), 1, -1));
    end
    waited = 0;
    while (!link_idle(p) && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    for (s = 6; s >= 0; s--) void'(announce_at(p, s, random_base(), 1, -1));
    wait_quiet(6000);
  endtask

  task automatic test_ordering();
    watchdog_cycles   = 70000;
    u_memory.capacity = 12288;
    start_up();
    fork
      ordering_alternation(0);
      ordering_one_chunk(1);
      ordering_long_round_trip(2);
      ordering_short_messages(3);
    join
    wait_quiet(4000);
    fork
      ordering_queue_refill(0);
      ordering_queue_refill(1);
      ordering_queue_refill(2);
      ordering_queue_refill(3);
    join
    for (int p = 0; p < PORTS; p++) ordering_token_change(p, 21 + 12 * p, token_raise_length);
    for (int p = 0; p < PORTS; p++) ordering_token_raise_short(p, 22 + 12 * p);
    for (int p = 0; p < PORTS; p++) ordering_token_lower_in_flight(p, 23 + 12 * p);
    for (int p = 0; p < PORTS; p++) check_counters(p);
    check_sender(0, 3);
    check_sender(1, 9);
    check_sender(2, 4);
    check_sender(3, 13);
    check_pool();
  endtask

  // ===========================================================================
  // Epoch: EPOCH_BASE written in mid-message under traffic
  // ===========================================================================

  logic [63:0] epoch_active   [PORTS];
  logic [7:0]  epoch_written  [PORTS];
  int          epoch_data_out = 0;
  int          epoch_kept     = 0;

  // The value farthest from every epoch of the port, so that no frame in
  // flight carries it
  function automatic logic [7:0] distant_epoch(int p);
    int best          = 0;
    int best_distance = -1;
    int nearest;
    int distance;
    for (int value = 0; value < 256; value++) begin
      nearest = 256;
      for (int s = 0; s < SENDERS; s++) begin
        distance = (value - int'(models[p].sender[s].epoch)) & 255;
        if (distance > 128) distance = 256 - distance;
        if (distance < nearest) nearest = distance;
      end
      if (nearest > best_distance) begin
        best          = value;
        best_distance = nearest;
      end
    end
    return 8'(best);
  endfunction

  // Beats that stay out: those of held senders and of abandoned messages
  function automatic int beats_kept_out(int p, logic [63:0] held);
    int total = 0;
    for (int s = 0; s < SENDERS; s++) begin
      if (held[s] || models[p].sender[s].abandoned) total += models[p].sender[s].outstanding;
    end
    return total;
  endfunction

  // Every answer but the held ones sent, and every beat that can land landed
  task automatic wait_data_landed(int p, logic [63:0] held);
    int waited = 0;
    while ((models[p].link_count != beats_kept_out(p, held) || unheld_responses(p) > 0 ||
            models[p].in_frame) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    check(models[p].link_count == beats_kept_out(p, held) && unheld_responses(p) == 0,
          $sformatf("bench: port %0d link count %0d after %0d cycles, %0d beats kept out, %0d answers waiting",
                    p, models[p].link_count, waited, beats_kept_out(p, held),
                    unheld_responses(p)));
  endtask

  localparam int EPOCH_PICKS_STOPPED = 0;
  localparam int EPOCH_PICKS_RUNNING = 1;
  localparam int EPOCH_REPEATED      = 2;

  // One EPOCH_BASE write on port p. Picks stop until the data of every
  // sender but three has landed. They stay stopped across a write of a new
  // value, or resume one register write ahead of it so that the write meets
  // picks and grants in flight. A repeated value leaves every sender that
  // holds it running. No frame starts on the port's link during the write.
  task automatic epoch_write_mid_message(int p, int mode, bit reinitialize);
    PortModel    m        = models[p];
    logic [63:0] held     = '0;
    logic [63:0] data_out = '0;
    logic [7:0]  value;
    int          limit    = m.link_limit;
    int          waited;
    int          s;

    // Three senders in mid-message keep their data out
    for (int i = 0; i < 40 && $countones(held) < 3; i++) begin
      s = random_range(0, SENDERS - 1);
      if (epoch_active[p][s] && m.sender[s].lengths.size() > 0 && !m.sender[s].abandoned) begin
        held[s] = 1'b1;
        settings[p].hold[s] = 1'b1;
      end
    end

    // Data of the other senders lands
    port_write(p, LINK_LIMIT, 32'd0);
    wait_cycles(20);
    wait_data_landed(p, held);

    // Link quiet across the write
    settings[p].pause_frames = 1'b1;
    wait_cycles(1);
    waited = 0;
    while (m.in_frame && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(40);
    if (mode != EPOCH_PICKS_STOPPED) port_write(p, LINK_LIMIT, 32'(limit));
    if (mode == EPOCH_REPEATED) begin
      value = epoch_written[p];
      for (s = 0; s < SENDERS; s++) begin
        if (m.sender[s].epoch == value && m.sender[s].lengths.size() > 0 &&
            !m.sender[s].abandoned) epoch_kept++;
      end
    end else begin
      value = distant_epoch(p);
    end
    epoch_written[p] = value;
    port_write(p, EPOCH_BASE, {24'd0, value});
    settings[p].pause_frames = 1'b0;
    if (mode == EPOCH_PICKS_STOPPED) port_write(p, LINK_LIMIT, 32'(limit));

    // Abandoned messages whose data has landed end, and the next ones start
    wait_cycles(400);
    settings[p].generate_announces = 1'b0;
    port_write(p, LINK_LIMIT, 32'd0);
    wait_cycles(20);
    wait_data_landed(p, held);
    wait_cycles(20);
    m.settle_abandoned();
    for (s = 0; s < SENDERS; s++) begin
      if (epoch_active[p][s]) check_sender(p, s);
      if (m.sender[s].abandoned) data_out[s] = 1'b1;
    end
    check_counters(p);
    epoch_data_out += $countones(data_out);

    // Held data of the old epoch is stale
    for (s = 0; s < SENDERS; s++) settings[p].hold[s] = 1'b0;
    settings[p].generate_announces = 1'b1;
    port_write(p, LINK_LIMIT, 32'(limit));
    if (reinitialize && data_out != '0) command(p, data_out, data_out, '0);
  endtask

  task automatic test_epoch();
    logic [63:0] mask;
    int          outstanding;
    int          late_grants = 0;
    int          ended       = 0;
    int          granted     = 0;
    watchdog_cycles   = 60000;
    u_memory.capacity = 12288;
    start_up();

    // Twenty-four senders on each port, mixed weights and chunk sizes
    for (int p = 0; p < PORTS; p++) begin
      mask = '0;
      while ($countones(mask) < 24) mask[random_range(0, SENDERS - 1)] = 1'b1;
      epoch_active[p] = mask;
      port_write(p, EPOCH_BASE, 32'(random_range(0, 255)));
      port_write(p, TOKEN_SIZE, 32'(random_range(4, 16)));
      port_write(p, LINK_LIMIT, 32'd2048);
      for (int k = 0; k < 8; k++) port_write(p, WEIGHT_BASE + k, random32() & 32'h3333_3333);
      add_senders(p, mask);
      start_traffic(p, mask, 100, 600, 2, 2000, 20, 60);
    end
    wait_cycles(600);

    // Each port in turn while the others carry traffic
    for (int p = 0; p < PORTS; p++) epoch_write_mid_message(p, EPOCH_PICKS_STOPPED, 1'b1);
    for (int p = 0; p < PORTS; p++) epoch_write_mid_message(p, EPOCH_PICKS_RUNNING, 1'b1);
    for (int p = 0; p < PORTS; p++) epoch_write_mid_message(p, EPOCH_REPEATED, 1'b0);

    // The pool keeps the abandoned beats until a drop returns them
    wait_quiet(8000, 1'b0);
    outstanding = 0;
    for (int p = 0; p < PORTS; p++) outstanding += models[p].link_count;
    check_pool(outstanding);
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      late_grants += models[p].late_old_grants;
      ended       += models[p].abandoned_ended;
      granted     += models[p].abandoned_then_granted;
      command(p, epoch_active[p], '0, '0);
    end
    wait_quiet(4000);
    for (int p = 0; p < PORTS; p++) check_counters(p);
    check_pool();

    $display("epoch: %0d abandoned messages ended with their data landed (%0d followed by a grant of the next), %0d kept their data out, %0d grants of the old epoch left after the write, %0d messages ran on under a repeated value, %0d beats kept from the pool",
             ended, granted, epoch_data_out, late_grants, epoch_kept, outstanding);
    check(ended > 0 && granted > 0 && epoch_data_out > 0 && late_grants > 0 && epoch_kept > 0,
          "bench: the writes did not meet every case");
  endtask

  // ===========================================================================
  // Random mix
  // ===========================================================================

  task automatic test_random();
    int          p;
    int          s;
    logic [63:0] drop;
    logic [63:0] add;
    logic [63:0] reset;
    logic [31:0] value;
    watchdog_cycles   = 40000;
    u_memory.capacity = random_range(6000, 20000);
    u_memory.drain_delay     = random_range(2, 60);
    u_memory.credit_interval = random_range(1, 8);
    start_up();
    for (p = 0; p < PORTS; p++) begin
      port_write(p, TOKEN_SIZE, 32'(random_percent(50) ? 64 : random_range(1, 64)));
      port_write(p, LINK_LIMIT, 32'(random_range(256, 2048)));
      for (int k = 0; k < 8; k++) port_write(p, WEIGHT_BASE + k, random32());
      add_senders(p, {random32(), random32()} | 64'hFFFF);
      start_traffic(p, ALL_SENDERS, random_range(1, 64), random_range(64, 600),
                    random_range(1, 4), random_range(800, 2000), random_range(5, 100),
                    random_range(100, 300));
      settings[p].tx_ready_mode        = random_range(0, 1);
      settings[p].tx_ready_low_percent = random_range(1, 10);
      settings[p].noc_ready_mode       = random_range(0, 2);
      settings[p].noc_low_percent      = random_range(1, 5);
      settings[p].empty_percent        = random_range(0, 30);
      settings[p].wrap_percent         = random_range(0, 10);
      settings[p].random_controls      = 1'b1;
    end

    for (int step = 0; step < 36; step++) begin
      wait_cycles(random_range(30, 200));
      p = random_range(0, PORTS - 1);
      s = random_range(0, SENDERS - 1);
      case (random_range(0, 7))
        0: begin
          drop  = '0;
          add   = '0;
          reset = '0;
          for (int i = 0; i < 3; i++) begin
            drop[random_range(0, SENDERS - 1)]  = 1'b1;
            add[random_range(0, SENDERS - 1)]   = 1'b1;
            reset[random_range(0, SENDERS - 1)] = 1'b1;
          end
          command(p, drop, add, reset);
        end
        1: begin
          int kinds [6] = '{FAULT_OPCODE_ZERO, FAULT_ANNOUNCE_LONG, FAULT_HEADER_EOP,
                            FAULT_BEATS_ZERO, FAULT_HEADER_ERROR, FAULT_OFFSET};
          if (models[p].sender[s].state == RUNNING || models[p].sender[s].state == STOPPED)
            inject(p, Faults::fault_frame(models[p], s, kinds[random_range(0, 5)]));
        end
        2: begin
          if (models[p].sender[s].state == RUNNING && models[p].sender[s].lengths.size() > 0)
            inject(p, Faults::fault_frame(models[p], s, FAULT_PAYLOAD_ERROR));
        end
        3: void'(announce_at(p, s, random_base(), 64, -1));
        4: begin
          Frame frame = announce_frame(s, random_base(), 64);
          if (random_percent(50)) frame.beats[0].data[8*12 +: 16] = 16'(random32());
          else frame.beats[0].data[8*15 +: 8] = 8'(random_range(64, 255));
          inject(p, frame);
        end
        5: fabric_reset(minimum_reset_ns);
        6: begin
          port_read(p, random_range(0, 'h2F), value);
          reg_read(SPINE_POOL_FREE, value);
        end
        default: begin
          settings[p].tx_ready_mode = 2;
          wait_cycles(random_range(10, 60));
          settings[p].tx_ready_mode = 1;
        end
      endcase
    end
    wait_quiet(10000);
    sample_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace_port=%d", trace_port));
    void'($value$plusargs("trace_sender=%d", trace_sender));
    void'($value$plusargs("token_raise_length=%d", token_raise_length));
    seed_random(longint'(seed) * 64'd7919 + 64'd17);
    minimum_reset_ns = 20.0;
    if (16.0 * period_ns + 0.2 > minimum_reset_ns) minimum_reset_ns = 16.0 * period_ns + 0.2;
    for (int p = 0; p < PORTS; p++) begin
      models[p]       = new(p);
      settings[p]     = new;
      staged_drop[p]  = '0;
      staged_add[p]   = '0;
      staged_reset[p] = '0;
      landed_total[p] = 0;
    end
    pool_reserve = 1280;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     test_workload();
      "grants":       test_grants();
      "latency":      test_latency();
      "contexts":     test_contexts();
      "backpressure": test_backpressure();
      "pool":         test_pool();
      "resets":       test_resets();
      "ahb":          test_ahb();
      "idle":         test_idle();
      "ordering":     test_ordering();
      "random":       test_random();
      "epoch":        test_epoch();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s done after %0d cycles", test_name, cycle);
    finish_run();
  end

endmodule
