// C-plane descriptor parser on fh_clk.
// Collects the three beats of a descriptor and pushes it whole into the
// crossing FIFO in the cycle of its last beat, with a malformed flag for a
// misplaced cp_tlast, a partial cp_tkeep or a wrong udCompHdr. A descriptor
// without cp_tlast on its third beat is pushed then, and the beats up to and
// including the next cp_tlast are discarded.
module ulsg_cplane_rx (
  input  logic        clk,
  input  logic        reset,

  input  logic        cp_tvalid,
  output logic        cp_tready,
  // Reserved descriptor bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cp_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  cp_tkeep,
  input  logic        cp_tlast,

  output logic        descriptor_valid,
  input  logic        descriptor_ready,
  output logic [88:0] descriptor
);

  localparam logic [7:0] COMPRESSION_HEADER = 8'h91;

  logic [1:0]  beat_index;
  logic        discarding;
  logic        partial_keep;
  logic        beat;
  logic        keep_error;
  logic        header_error;
  logic        last_beat;
  logic        malformed;

  logic [1:0]  stream;
  logic [23:0] tag;
  logic [11:0] section_id;
  logic [9:0]  start_prb;
  logic [7:0]  num_prb;
  logic        rb;
  logic [2:0]  rbg_size;
  logic [27:0] rbg_mask;

  // The FIFO's ready is registered and falls only at the first edge of a
  // reset, so the parser's reset, asserted without a clock, also holds it.
  assign cp_tready = descriptor_ready && !reset;
  assign beat = cp_tvalid && cp_tready;
  assign keep_error = cp_tkeep != 8'hFF;
  assign header_error = cp_tdata[7:0] != COMPRESSION_HEADER;

  // Descriptor end
  // A descriptor ends at an early cp_tlast or at its third beat, whatever
  // cp_tlast says there.
  assign last_beat = !discarding && (cp_tlast || beat_index == 2'd2);
  assign malformed = partial_keep || keep_error || beat_index != 2'd2 || !cp_tlast || header_error;

  assign descriptor_valid = beat && last_beat;
  assign descriptor = {malformed, rbg_mask, rbg_size, rb, num_prb, start_prb, section_id, tag, stream};

  // Beat position
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= 2'd0;
      discarding <= 1'b0;
      partial_keep <= 1'b0;
    end else if (beat) begin
      if (discarding) begin
        discarding <= !cp_tlast;
      end else if (last_beat) begin
        beat_index <= 2'd0;
        discarding <= !cp_tlast;
        partial_keep <= 1'b0;
      end else begin
        beat_index <= beat_index + 2'd1;
        partial_keep <= partial_keep || keep_error;
      end
    end
  end

  // Fields of beats 0 and 1
  always_ff @(posedge clk) begin
    if (reset) begin
      stream <= '0;
      tag <= '0;
      section_id <= '0;
      start_prb <= '0;
      num_prb <= '0;
      rb <= 1'b0;
      rbg_size <= '0;
      rbg_mask <= '0;
    end else if (beat && !discarding) begin
      if (beat_index == 2'd0) begin
        stream <= cp_tdata[1:0];
        tag <= cp_tdata[31:8];
        section_id <= cp_tdata[43:32];
        start_prb <= cp_tdata[57:48];
      end
      if (beat_index == 2'd1) begin
        num_prb <= cp_tdata[7:0];
        rb <= cp_tdata[8];
        rbg_size <= cp_tdata[11:9];
        rbg_mask <= cp_tdata[43:16];
      end
    end
  end

endmodule
