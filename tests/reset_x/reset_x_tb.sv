// Four-state reset check of the whole block
`timescale 1ns / 1ps

module reset_x_tb;

  localparam time CHECK_START = 400ns;
  localparam time CHECK_END = 4000ns;

  logic         clk_fr2 = 1'b0;
  logic         clk_fr1 = 1'b0;
  logic         clk_sel = 1'b0;
  logic         fh_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         cfg_clk_out;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         fh_rst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         fft_tvalid = 1'b0;
  logic         fft_tready;
  logic [127:0] fft_tdata = '0;
  logic [25:0]  fft_tuser = '0;
  logic         fft_tlast = 1'b0;

  logic         cp_tvalid = 1'b0;
  logic         cp_tready;
  logic [63:0]  cp_tdata = '0;
  logic [7:0]   cp_tkeep = '0;
  logic         cp_tlast = 1'b0;

  logic         up_tvalid;
  logic         up_tready = 1'b1;
  logic [511:0] up_tdata;
  logic [63:0]  up_tkeep;
  logic         up_tlast;
  logic         up_tuser;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;

  logic         checking = 1'b0;
  logic         fr2_running = 1'b1;
  integer       errors = 0;
  integer       cfg_edges = 0;
  logic [31:0]  read_data;

  ulsg dut (.*);

  // Clocks
  always #0.5ns clk_fr2 = !clk_fr2 && fr2_running;
  always #1.01725ns clk_fr1 = !clk_fr1;
  always #1.28ns fh_clk = !fh_clk;
  always #5ns scan_clk = !scan_clk;

  // Control outputs
  wire [87:0] control = {
    fft_tready, cp_tready, up_tvalid, up_tkeep, up_tlast, up_tuser,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
    s_axil_arready, s_axil_rvalid, s_axil_rresp, irq, cfg_clk_out,
    scan_out
  };

  always #0.25ns begin
    if (checking && $isunknown(control)) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("FAIL %0t control outputs unknown: %b", $time, control);
      end
    end
  end

  always @(posedge cfg_clk_out) begin
    cfg_edges = cfg_edges + 1;
    if (checking && s_axil_rvalid && $isunknown(s_axil_rdata)) begin
      errors = errors + 1;
      $display("FAIL %0t s_axil_rdata unknown with s_axil_rvalid", $time);
    end
  end

  // C-plane source offering a descriptor from power-on (+cplane). Handshakes
  // are judged at each fh_clk rising edge, and the fronthaul domain is in
  // reset up to and including the second rising edge after fh_rst_n rises.
  logic         cplane_source = 1'b0;
  integer       cplane_beat = 0;
  integer       fh_edges_released = 0;

  function automatic logic [63:0] cplane_data(input integer beat);
    case (beat)
      0: cplane_data = {6'd0, 10'd3, 4'd0, 12'h5A1, 24'h0C_4103, 6'd0, 2'd1};
      1: cplane_data = {56'd0, 8'd2};
      default: cplane_data = {56'd0, 8'h91};
    endcase
  endfunction

  always @(posedge fh_clk) begin
    if (cplane_source && cp_tvalid === 1'b1 && cp_tready !== 1'b0) begin
      if (fh_rst_n !== 1'b1 || fh_edges_released < 2) begin
        errors = errors + 1;
        $display("FAIL %0t C-plane beat %0d taken with the fronthaul in reset, cp_tready %b",
                 $time, cplane_beat, cp_tready);
      end
      cplane_beat = cplane_beat + 1;
      if (cplane_beat < 3) begin
        cp_tdata <= cplane_data(cplane_beat);
        cp_tlast <= (cplane_beat == 2);
      end else begin
        cp_tvalid <= 1'b0;
        cp_tlast <= 1'b0;
      end
    end
    if (fh_rst_n === 1'b1) begin
      fh_edges_released = fh_edges_released + 1;
    end else begin
      fh_edges_released = 0;
    end
  end

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk_out);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do @(posedge cfg_clk_out); while (!s_axil_arready);
    @(negedge cfg_clk_out);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) @(negedge cfg_clk_out);
    data = s_axil_rdata;
    @(negedge cfg_clk_out);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      errors = errors + 1;
      $display("FAIL read of 0x%03h gave %h, expected %h", address, data, expected);
    end
  endtask

  initial begin
    if ($test$plusargs("fr1")) begin
      clk_sel = 1'b1;
    end
    if ($test$plusargs("stop_fr2")) begin
      fr2_running = 1'b0;
    end
    if ($test$plusargs("cplane")) begin
      cplane_source = 1'b1;
      cp_tvalid = 1'b1;
      cp_tkeep = 8'hFF;
      cp_tdata = cplane_data(0);
    end

    // Power-on
    // The resets fall from unknown after time 0, so that the asynchronous
    // resets of the models see an edge.
    #1ns;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fh_rst_n = 1'b0;
    #0.1ns;
    if (cplane_source && cp_tready !== 1'b0) begin
      errors = errors + 1;
      $display("FAIL %0t cp_tready %b in the power-on reset before the first fh_clk edge",
               $time, cp_tready);
    end
    #98.9ns;
    core_rst_n = 1'b1;
    #3ns;
    cfg_rst_n = 1'b1;
    #7ns;
    fh_rst_n = 1'b1;
    #(CHECK_START - 110ns);
    checking = 1'b1;

    // Register reads after power-on
    expect_read(12'h000, 32'h554C_5347);
    expect_read(12'h008, 32'd264);
    expect_read(12'h010, 32'd0);
    expect_read(12'h038, 32'd0);
    expect_read(12'h03C, 32'd0);

    // Each reset alone
    #100ns;
    core_rst_n = 1'b0;
    #50ns;
    core_rst_n = 1'b1;
    #300ns;
    cfg_rst_n = 1'b0;
    #50ns;
    cfg_rst_n = 1'b1;
    #300ns;
    fh_rst_n = 1'b0;
    #50ns;
    fh_rst_n = 1'b1;
    #300ns;
    expect_read(12'h000, 32'h554C_5347);
    expect_read(12'h03C, 32'd0);

    if ($time < CHECK_END) begin
      #(CHECK_END - $time);
    end
    if (cplane_source && cplane_beat != 3) begin
      errors = errors + 1;
      $display("FAIL descriptor offered from power-on: %0d of 3 beats taken", cplane_beat);
    end
    if (cfg_edges < 100) begin
      errors = errors + 1;
      $display("FAIL cfg_clk_out gave only %0d rising edges", cfg_edges);
    end
    if (errors == 0) begin
      $display("PASS reset_x");
    end else begin
      $display("FAIL reset_x with %0d errors", errors);
    end
    $finish;
  end

endmodule
