// =============================================================================
// pte_ahb_master.sv             AHB-Lite master for register access
// =============================================================================

module pte_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import pte_tb_pkg::*;

  localparam int RESPONSE_OKAY    = 0;
  localparam int RESPONSE_ERROR   = 1;
  localparam int RESPONSE_ABORTED = 2;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  int     wait_limit;
  bit     busy;
  int     transfers;
  int     hclk_edges;
  realtime address_phase_time;

  initial begin
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = TRANS_IDLE;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hwdata     = '0;
    wait_limit = 2000;
    busy       = 1'b0;
    transfers  = 0;
    hclk_edges = 0;
  end

  always @(posedge hclk) hclk_edges++;

  // A master that shares the fabric reset goes idle when it falls, and may
  // drive any write data from then on
  bit          reset_drives_bus = 1'b0;
  logic [31:0] reset_hwdata     = '0;

  always @(negedge hresetn) begin
    if (reset_drives_bus) begin
      go_idle();
      hwdata = reset_hwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Target in a fabric reset
  // ---------------------------------------------------------------------------

  // Every subordinate drives HREADYOUT high while hresetn is low (AMBA
  // AHB-Lite, reset), from the first hclk edge after its fall at the latest
  // (interface section 2.3). The reset at time 0 has no fall and is not
  // judged, and an edge at the instant of a fall is not after it.
  bit      reset_fallen = 1'b0;
  realtime reset_fall_time;
  int      reset_edges;

  always @(negedge hresetn) begin
    reset_fallen    = 1'b1;
    reset_fall_time = $realtime;
    reset_edges     = 0;
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b0) begin
      reset_fallen = 1'b0;
    end else if (reset_fallen && $realtime > reset_fall_time) begin
      reset_edges++;
      if (hreadyout !== 1'b1) begin
        fail($sformatf("AHB HREADYOUT %b at hclk edge %0d of a fabric reset that fell at %0.3f ns%s",
                       hreadyout, reset_edges, reset_fall_time,
                       busy ? $sformatf(", during a transfer at %03h", haddr) : ""));
        reset_fallen = 1'b0;
      end
    end
  end

  function automatic void go_idle();
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // One single transfer: address phase, then data phase until ready
  // ---------------------------------------------------------------------------

  // Call sites stay small: a single process runs every transfer, because the
  // simulator copies a task's body into each place that calls it.
  bit          request_pending;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  logic [31:0] answer_data;
  int          answer_response;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data,
                          output int response);
    while (busy) @(negedge hclk);
    busy            = 1'b1;
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_size    = size;
    request_pending = 1'b1;
    wait (request_pending == 1'b0);
    read_data = answer_data;
    response  = answer_response;
    busy      = 1'b0;
  endtask

  initial begin
    request_pending = 1'b0;
    forever begin
      wait (request_pending == 1'b1);
      transfer_body(request_write, request_address, request_data, request_size, answer_data,
                    answer_response);
      request_pending = 1'b0;
    end
  end

  task automatic transfer_body(input bit write, input logic [11:0] address,
                               input logic [31:0] data, input logic [2:0] size,
                               output logic [31:0] read_data, output int response);
    int waited;
    bit error_before;
    read_data = '0;

    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize  = size;
    hwdata = data;
    address_phase_time = $realtime;

    // Address phase ends on an edge with HREADY high
    waited = 0;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        go_idle();
        response = RESPONSE_ABORTED;
        return;
      end
      if (hreadyout === 1'b1) break;
      waited++;
      if (waited > wait_limit) begin
        fail($sformatf("AHB address phase at %03h never accepted", address));
        go_idle();
        response = RESPONSE_ABORTED;
        return;
      end
    end
    @(negedge hclk);
    go_idle();

    // Data phase; an ERROR takes two cycles, the first with HREADYOUT low
    waited       = 0;
    error_before = 1'b0;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        response = RESPONSE_ABORTED;
        return;
      end
      if (hreadyout === 1'b1) break;
      error_before = (hresp === 1'b1);
      waited++;
      if (waited > wait_limit) begin
        fail($sformatf("AHB data phase at %03h never completed", address));
        response = RESPONSE_ABORTED;
        return;
      end
    end
    read_data = hrdata;
    transfers++;
    if (hresp === 1'b1) begin
      response = RESPONSE_ERROR;
      if (!error_before) fail($sformatf("AHB ERROR at %03h without its first cycle", address));
    end else begin
      response = RESPONSE_OKAY;
      if (error_before) fail($sformatf("AHB OKAY at %03h after an ERROR first cycle", address));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Two-beat incrementing burst, the second address phase in the first data phase
  // ---------------------------------------------------------------------------

  localparam logic [1:0] TRANS_SEQ = 2'b11;

  task automatic wait_ready(input logic [11:0] address, output bit error_before,
                            output bit timed_out);
    int waited = 0;
    error_before = 1'b0;
    timed_out    = 1'b0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) break;
      error_before = (hresp === 1'b1);
      waited++;
      if (waited > wait_limit) begin
        fail($sformatf("AHB transfer at %03h never completed", address));
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  function automatic int response_of(logic [11:0] address, bit error_before);
    if (hresp === 1'b1) begin
      if (!error_before) fail($sformatf("AHB ERROR at %03h without its first cycle", address));
      return RESPONSE_ERROR;
    end
    if (error_before) fail($sformatf("AHB OKAY at %03h after an ERROR first cycle", address));
    return RESPONSE_OKAY;
  endfunction

  task automatic burst(input bit write, input logic [11:0] address, input logic [31:0] data0,
                       input logic [31:0] data1, output logic [31:0] read0,
                       output logic [31:0] read1, output int response0, output int response1);
    bit error_before;
    bit timed_out;
    while (busy) @(negedge hclk);
    busy      = 1'b1;
    response0 = RESPONSE_ABORTED;
    response1 = RESPONSE_ABORTED;

    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize  = 3'd2;
    hwdata = data0;
    wait_ready(address, error_before, timed_out);
    if (timed_out) begin
      go_idle();
      busy = 1'b0;
      return;
    end

    // Beat 0 data phase, beat 1 address phase
    @(negedge hclk);
    haddr  = address + 12'd4;
    htrans = TRANS_SEQ;
    wait_ready(address, error_before, timed_out);
    read0     = hrdata;
    response0 = timed_out ? RESPONSE_ABORTED : response_of(address, error_before);

    // Beat 1 data phase
    @(negedge hclk);
    go_idle();
    hwdata = data1;
    wait_ready(address + 12'd4, error_before, timed_out);
    read1     = hrdata;
    response1 = timed_out ? RESPONSE_ABORTED : response_of(address + 12'd4, error_before);
    busy      = 1'b0;
  endtask

  // IDLE and BUSY take no wait state and answer OKAY
  task automatic idle_transfer(input logic [1:0] trans, input logic [11:0] address);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = trans;
    hwrite = 1'b0;
    hsize  = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    go_idle();
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("AHB %s transfer answered ready %b resp %b",
                     (trans == TRANS_IDLE) ? "IDLE" : "BUSY", hreadyout, hresp));
    end
  endtask

endmodule
