// =============================================================================
// pte_reset_control.sv          Core and fabric reset synchronizers
// =============================================================================

module pte_reset_control (
  input  logic       clk,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       hresetn,
  input  logic       test_mode,
  output logic       core_reset_n,
  output logic [3:0] port_reset_n,
  output logic       fabric_reset_n,
  output logic       core_ready_fabric
);

  logic core_released;
  logic fabric_released;
  logic core_released_fabric;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  pte_reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_released)
  );

  pte_reset_sync u_fabric_sync (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (fabric_released)
  );

  // The fabric side refuses register accesses until this view of the core
  // reset releases. A request launched after it still needs the request
  // synchronizer, so it reaches the core after the core's own release.
  pte_reset_sync u_core_to_fabric_sync (
    .clk         (hclk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_released_fabric)
  );

  // ---------------------------------------------------------------------------
  // Reset registers
  // ---------------------------------------------------------------------------

  // Core logic and each partition get their own register, loaded on the
  // third clk edge with rst_n high, so that the first input sampled out of
  // reset is the one on the fourth edge.
  always_ff @(posedge clk) begin
    core_reset_n <= core_released;
    port_reset_n <= {4{core_released}};
  end

  // The fabric reset reaches the AHB target at once, so that no wait state
  // or data phase outlives the master's own reset. Its release still waits
  // for this register, so the first access is taken as before.
  logic fabric_release_held;

  always_ff @(posedge hclk) begin
    fabric_release_held <= fabric_released;
    core_ready_fabric   <= core_released_fabric;
  end

  assign fabric_reset_n = fabric_release_held && fabric_released;

endmodule
