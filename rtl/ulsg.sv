// Uplink section generator. Post-FFT IQ of four eAxC streams is written into
// a ping-pong symbol buffer, and C-plane descriptors are answered with U-plane
// sections in 9-bit block floating point. The core runs on the selected PLL
// clock, the register file on that clock divided by two, and the C-plane and
// U-plane ports on fh_clk.
module ulsg #(
  parameter int LANES = 2
) (
  input  logic         clk_fr2,
  input  logic         clk_fr1,
  input  logic         clk_sel,
  input  logic         fh_clk,
  input  logic         scan_clk,
  output logic         cfg_clk_out,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         fh_rst_n,
  input  logic         test_mode,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         fft_tvalid,
  output logic         fft_tready,
  input  logic [127:0] fft_tdata,
  input  logic [25:0]  fft_tuser,
  input  logic         fft_tlast,

  input  logic         cp_tvalid,
  output logic         cp_tready,
  input  logic [63:0]  cp_tdata,
  input  logic [7:0]   cp_tkeep,
  input  logic         cp_tlast,

  output logic         up_tvalid,
  input  logic         up_tready,
  output logic [511:0] up_tdata,
  output logic [63:0]  up_tkeep,
  output logic         up_tlast,
  output logic         up_tuser,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq
);

  localparam int DESCRIPTOR_WIDTH = 89;
  localparam int DESCRIPTOR_DEPTH = 8;
  localparam int BEAT_WIDTH = 573;
  localparam int BEAT_DEPTH = 8;

  logic clk;
  logic cfg_clk;
  logic fh_clock;
  logic power_on_n;
  logic port_power_on_n;

  logic reset;
  logic cfg_reset;
  logic fh_reset;
  logic core_fifo_clear;
  logic core_fifo_reset;
  logic fh_fifo_reset;

  logic [8:0] num_prb;

  logic         wr_valid;
  logic         wr_set;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_row;
  logic [255:0] wr_data;

  logic        symbol_done;
  logic        symbol_valid;
  logic [23:0] symbol_tag;
  logic [8:0]  symbol_prbs;
  logic        symbol_set;
  logic [1:0]  set_free;
  logic        short_symbol;

  logic                        descriptor_push;
  logic                        descriptor_space;
  logic [DESCRIPTOR_WIDTH-1:0] descriptor_in;
  logic                        fifo_valid;
  logic                        fifo_ready;
  logic [DESCRIPTOR_WIDTH-1:0] fifo_data;

  logic        record_valid;
  logic        record_ready;
  logic        message_first;
  logic        message_last;
  logic [1:0]  record_stream;
  logic [23:0] record_tag;
  logic [15:0] payload_size;
  logic [11:0] section_id;
  logic        section_rb;
  logic [9:0]  start_prb;
  logic [7:0]  section_num_prb;
  logic [8:0]  prb_count;

  logic       prb_valid;
  logic       prb_ready;
  logic       prb_set;
  logic [1:0] prb_stream;
  logic [8:0] prb_number;

  logic [23:0] held_tag;
  logic        held_valid;
  logic        late_drop;
  logic        early_drop;
  logic        bad_descriptor;
  logic        symbol_held;
  logic [1:0]  read_busy;

  logic [13:0]     rd_enable;
  logic [14*8-1:0] rd_row;
  logic [14*256-1:0] rd_data;

  logic [LANES-1:0]     lane_valid;
  logic [LANES*14-1:0]  lane_select;
  logic [LANES-1:0]     lane_second;
  logic [LANES-1:0]     lane_odd;
  logic [LANES-1:0]     lane_last;
  logic [LANES-1:0]     word_valid;
  logic [LANES-1:0]     word_second;
  logic [LANES-1:0]     word_odd;
  logic [LANES-1:0]     word_last;
  logic [LANES*256-1:0] word_data;
  logic [LANES-1:0]     lane_prb_valid;
  logic [LANES*224-1:0] lane_prb_data;
  logic [LANES-1:0]     prb_taken;

  logic         egress_valid;
  logic         egress_ready;
  logic [511:0] egress_data;
  logic [63:0]  egress_keep;
  logic         egress_last;
  logic         beat_valid;
  logic         beat_ready;
  logic [BEAT_WIDTH-1:0] beat;
  logic [1:0]   prb_sent;
  logic [1:0]   section_sent;
  logic         abort_toggle;

  assign scan_out = '0;

  // Clocks
  // Power-on is core_rst_n and cfg_rst_n both asserted. It stops the core
  // clock, so the mux and the divider are reset asynchronously.
  assign power_on_n = core_rst_n || cfg_rst_n;

  ulsg_clock_mux clock_mux (
    .clk_fr2    (clk_fr2),
    .clk_fr1    (clk_fr1),
    .scan_clk   (scan_clk),
    .select     (clk_sel),
    .test_mode  (test_mode),
    .power_on_n (power_on_n),
    .clk        (clk)
  );

  ulsg_clock_div2 clock_div2 (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .power_on_n (power_on_n),
    .cfg_clk    (cfg_clk)
  );

  ulsg_clock_test_mux fh_clock_mux (
    .clk       (fh_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fh_clock)
  );

  assign cfg_clk_out = cfg_clk;

  // Domain resets
  ulsg_reset_sync core_reset_sync (
    .clk           (clk),
    .reset_n_async (core_rst_n),
    .reset         (reset)
  );

  ulsg_reset_sync cfg_reset_sync (
    .clk           (cfg_clk),
    .reset_n_async (cfg_rst_n),
    .reset         (cfg_reset)
  );

  ulsg_reset_sync fh_reset_sync (
    .clk           (fh_clock),
    .reset_n_async (fh_rst_n),
    .reset         (fh_reset)
  );

  // Crossing FIFO resets
  // Both FIFOs clear their pointers at a clock edge, so a side may leave
  // reset only after the other side has had an edge in reset. The core side
  // is held until the fronthaul side's reset has ended. The fronthaul side
  // is held by core_fifo_clear, which a fronthaul reset asserts and which
  // ends two core edges after it, once the core side has cleared. A core
  // reset asserts both, so neither side is released before the other side's
  // pointers are at zero, however short the reset.
  ulsg_reset_sync core_fifo_clear_sync (
    .clk           (clk),
    .reset_n_async (core_rst_n && !fh_reset),
    .reset         (core_fifo_clear)
  );

  ulsg_reset_sync fh_fifo_reset_sync (
    .clk           (fh_clock),
    .reset_n_async (fh_rst_n && !core_fifo_clear),
    .reset         (fh_fifo_reset)
  );

  ulsg_reset_sync core_fifo_reset_sync (
    .clk           (clk),
    .reset_n_async (core_rst_n && !fh_fifo_reset),
    .reset         (core_fifo_reset)
  );

  // FFT ingress
  ulsg_ingress ingress (
    .clk              (clk),
    .reset            (reset),
    .core_rst_n_async (core_rst_n),
    .fft_tvalid       (fft_tvalid),
    .fft_tready       (fft_tready),
    .fft_tdata        (fft_tdata),
    .fft_tuser        (fft_tuser),
    .fft_tlast        (fft_tlast),
    .num_prb          (num_prb),
    .set_free         (set_free),
    .wr_valid         (wr_valid),
    .wr_set           (wr_set),
    .wr_bank          (wr_bank),
    .wr_row           (wr_row),
    .wr_data          (wr_data),
    .symbol_done      (symbol_done),
    .symbol_valid     (symbol_valid),
    .symbol_tag       (symbol_tag),
    .symbol_prbs      (symbol_prbs),
    .symbol_set       (symbol_set),
    .short_symbol     (short_symbol)
  );

  // C-plane descriptors
  ulsg_cplane_rx cplane_rx (
    .clk              (fh_clock),
    .reset            (fh_reset),
    .cp_tvalid        (cp_tvalid),
    .cp_tready        (cp_tready),
    .cp_tdata         (cp_tdata),
    .cp_tkeep         (cp_tkeep),
    .cp_tlast         (cp_tlast),
    .descriptor_valid (descriptor_push),
    .descriptor_ready (descriptor_space),
    .descriptor       (descriptor_in)
  );

  ulsg_async_fifo #(
    .WIDTH (DESCRIPTOR_WIDTH),
    .DEPTH (DESCRIPTOR_DEPTH)
  ) descriptor_fifo (
    .write_clk   (fh_clock),
    .write_reset (fh_fifo_reset),
    .write_valid (descriptor_push),
    .write_ready (descriptor_space),
    .write_data  (descriptor_in),
    .read_clk    (clk),
    .read_reset  (core_fifo_reset),
    .read_valid  (fifo_valid),
    .read_ready  (fifo_ready),
    .read_data   (fifo_data)
  );

  // Section scheduler
  ulsg_scheduler scheduler (
    .clk               (clk),
    .reset             (reset),
    .flush_fronthaul   (core_fifo_reset),
    .num_prb           (num_prb),
    .fifo_valid        (fifo_valid),
    .fifo_ready        (fifo_ready),
    .fifo_data         (fifo_data),
    .symbol_done       (symbol_done),
    .symbol_valid      (symbol_valid),
    .symbol_tag        (symbol_tag),
    .symbol_prbs       (symbol_prbs),
    .symbol_set        (symbol_set),
    .set_free          (set_free),
    .read_busy         (read_busy),
    .section_valid     (record_valid),
    .section_ready     (record_ready),
    .message_first     (message_first),
    .message_last      (message_last),
    .section_stream    (record_stream),
    .section_tag       (record_tag),
    .payload_size      (payload_size),
    .section_id        (section_id),
    .section_rb        (section_rb),
    .section_start_prb (start_prb),
    .section_num_prb   (section_num_prb),
    .section_prb_count (prb_count),
    .prb_valid         (prb_valid),
    .prb_ready         (prb_ready),
    .prb_set           (prb_set),
    .prb_stream        (prb_stream),
    .prb_number        (prb_number),
    .held_tag          (held_tag),
    .held_valid        (held_valid),
    .late_drop         (late_drop),
    .early_drop        (early_drop),
    .bad_descriptor    (bad_descriptor),
    .symbol_held       (symbol_held)
  );

  // Symbol buffer and read path

  ulsg_symbol_buffer symbol_buffer (
    .clk       (clk),
    .reset     (reset),
    .wr_valid  (wr_valid),
    .wr_set    (wr_set),
    .wr_bank   (wr_bank),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .rd_enable (rd_enable),
    .rd_row    (rd_row),
    .rd_data   (rd_data)
  );

  ulsg_read_planner #(
    .LANES (LANES)
  ) read_planner (
    .clk         (clk),
    .reset       (reset),
    .flush       (core_fifo_reset),
    .prb_valid   (prb_valid),
    .prb_ready   (prb_ready),
    .prb_set     (prb_set),
    .prb_stream  (prb_stream),
    .prb_number  (prb_number),
    .read_busy   (read_busy),
    .prb_taken   (prb_taken),
    .rd_enable   (rd_enable),
    .rd_row      (rd_row),
    .lane_valid  (lane_valid),
    .lane_select (lane_select),
    .lane_second (lane_second),
    .lane_odd    (lane_odd),
    .lane_last   (lane_last)
  );

  ulsg_read_xbar #(
    .LANES (LANES)
  ) read_xbar (
    .clk         (clk),
    .reset       (reset),
    .flush       (core_fifo_reset),
    .rd_data     (rd_data),
    .lane_valid  (lane_valid),
    .lane_select (lane_select),
    .lane_second (lane_second),
    .lane_odd    (lane_odd),
    .lane_last   (lane_last),
    .word_valid  (word_valid),
    .word_second (word_second),
    .word_odd    (word_odd),
    .word_last   (word_last),
    .word_data   (word_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    ulsg_bfp_lane bfp_lane (
      .clk         (clk),
      .reset       (reset),
      .flush       (core_fifo_reset),
      .word_valid  (word_valid[lane]),
      .word_second (word_second[lane]),
      .word_odd    (word_odd[lane]),
      .word_last   (word_last[lane]),
      .word_data   (word_data[lane*256 +: 256]),
      .prb_valid   (lane_prb_valid[lane]),
      .prb_data    (lane_prb_data[lane*224 +: 224])
    );
  end

  // Packer and egress
  ulsg_packer #(
    .LANES (LANES)
  ) packer (
    .clk           (clk),
    .reset         (reset),
    .flush         (core_fifo_reset),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .message_first (message_first),
    .message_last  (message_last),
    .stream        (record_stream),
    .tag           (record_tag),
    .payload_size  (payload_size),
    .section_id    (section_id),
    .rb            (section_rb),
    .start_prb     (start_prb),
    .num_prb       (section_num_prb),
    .prb_count     (prb_count),
    .prb_valid     (lane_prb_valid),
    .prb_data      (lane_prb_data),
    .prb_taken     (prb_taken),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .egress_data   (egress_data),
    .egress_keep   (egress_keep),
    .egress_last   (egress_last),
    .prb_sent      (prb_sent),
    .section_sent  (section_sent)
  );

  // Keep bits 3:0 are always set, so they do not go through the FIFO. Synthesis
  // ties off a storage bit that is only ever written with 1, because its
  // power-up value is unknown, and the RTL comparison then differs on it.
  ulsg_async_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (BEAT_DEPTH)
  ) egress_fifo (
    .write_clk   (clk),
    .write_reset (core_fifo_reset),
    .write_valid (egress_valid),
    .write_ready (egress_ready),
    .write_data  ({egress_last, egress_keep[63:4], egress_data}),
    .read_clk    (fh_clock),
    .read_reset  (fh_fifo_reset),
    .read_valid  (beat_valid),
    .read_ready  (beat_ready),
    .read_data   (beat)
  );

  // U-plane port
  // The port's message state survives a fronthaul reset alone, so only all
  // three resets together clear it.
  assign port_power_on_n = core_rst_n || cfg_rst_n || fh_rst_n;

  ulsg_uplane_tx uplane_tx (
    .clk          (fh_clock),
    .reset        (fh_reset),
    .fifo_reset   (fh_fifo_reset),
    .power_on_n   (port_power_on_n),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat         (beat),
    .up_tvalid    (up_tvalid),
    .up_tready    (up_tready),
    .up_tdata     (up_tdata),
    .up_tkeep     (up_tkeep),
    .up_tlast     (up_tlast),
    .up_tuser     (up_tuser),
    .abort_toggle (abort_toggle)
  );

  // Registers
  ulsg_regs #(
    .LANES (LANES)
  ) regs (
    .cfg_clk        (cfg_clk),
    .cfg_reset      (cfg_reset),
    .cfg_rst_n      (cfg_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .clk            (clk),
    .reset          (reset),
    .num_prb        (num_prb),
    .held_tag       (held_tag),
    .held_valid     (held_valid),
    .symbol_held    (symbol_held),
    .short_symbol   (short_symbol),
    .sections_sent  (section_sent),
    .prbs_sent      (prb_sent),
    .late_drop      (late_drop),
    .early_drop     (early_drop),
    .bad_descriptor (bad_descriptor),
    .abort_toggle   (abort_toggle)
  );

endmodule
