// Glitch-free core clock select between clk_fr2, clk_fr1 and scan_clk.
// A functional leg turns on two of its own falling edges after its request
// rises, and its request is held low while the other leg is on or has a
// request in its first stage. The enable checks the request again as it
// rises, so two requests taken close together cannot both turn on. The scan
// leg follows test_mode alone and the three gated clocks meet in one OR.
module ulsg_clock_mux (
  input  logic clk_fr2,
  input  logic clk_fr1,
  input  logic scan_clk,
  input  logic select,
  input  logic test_mode,
  input  logic power_on_n,
  output logic clk
);

  logic fr2_request;
  logic fr1_request;
  logic fr2_pending;
  logic fr1_pending;
  logic fr2_enable;
  logic fr1_enable;
  logic fr2_gated;
  logic fr1_gated;
  logic scan_gated;

  // Leg requests
  assign fr2_request = !select && !fr1_enable && !fr1_pending && !test_mode;
  assign fr1_request = select && !fr2_enable && !fr2_pending && !test_mode;

  // Enable synchronisers
  ulsg_clock_select_sync fr2_sync (
    .clk        (clk_fr2),
    .power_on_n (power_on_n),
    .request    (fr2_request),
    .pending    (fr2_pending),
    .enable     (fr2_enable)
  );

  ulsg_clock_select_sync fr1_sync (
    .clk        (clk_fr1),
    .power_on_n (power_on_n),
    .request    (fr1_request),
    .pending    (fr1_pending),
    .enable     (fr1_enable)
  );

  // Leg gates
  // The test enables stay low, because a gate opened by scan_en would put a
  // PLL clock on the scan chains.
  ulsg_clock_gate fr2_gate (
    .clk         (clk_fr2),
    .enable      (fr2_enable),
    .test_enable (1'b0),
    .gated_clk   (fr2_gated)
  );

  ulsg_clock_gate fr1_gate (
    .clk         (clk_fr1),
    .enable      (fr1_enable),
    .test_enable (1'b0),
    .gated_clk   (fr1_gated)
  );

  ulsg_clock_gate scan_gate (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  // Combine
  OR3x2_ASAP7_75t_R combine (
    .A (fr2_gated),
    .B (fr1_gated),
    .C (scan_gated),
    .Y (clk)
  );

endmodule
