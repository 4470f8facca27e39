// Enable synchroniser of one clock mux leg, on the leg's falling edge.
// The enable rises only if the request still holds when the first stage
// brings it, so a leg whose request was withdrawn meanwhile stays off.
module ulsg_clock_select_sync (
  input  logic clk,
  input  logic power_on_n,
  input  logic request,
  output logic pending,
  output logic enable
);

  logic first_stage;

  always_ff @(negedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      first_stage <= 1'b0;
      enable <= 1'b0;
    end else begin
      first_stage <= request;
      enable <= first_stage && (enable || request);
    end
  end

  assign pending = first_stage;

endmodule
