// Core clock switch between bursts of traffic, on the RTL or a netlist
`timescale 1ns / 1ps

`include "core_clock.svh"

module clock_switch_tb;

  localparam int FFT_DEPTH = 16384;
  localparam int CPLANE_DEPTH = 1024;
  localparam int STEP_DEPTH = 4096;

  localparam logic [7:0] STEP_SYMBOL = 8'h01;
  localparam logic [7:0] STEP_DESCRIPTORS = 8'h02;
  localparam logic [7:0] STEP_SYMBOL_END = 8'h03;
  localparam logic [7:0] STEP_WAIT = 8'h04;
  localparam logic [7:0] STEP_SELECT = 8'h05;
  localparam logic [7:0] STEP_WRITE = 8'h06;
  localparam logic [7:0] STEP_DRAIN = 8'h07;
  localparam logic [7:0] STEP_RETURN = 8'h08;
  localparam logic [7:0] STEP_FINISH = 8'hFF;

  localparam realtime QUIET_BEFORE = 20.0ns;
  localparam realtime QUIET_AFTER = 60.0ns;
  localparam realtime SHORTEST_PHASE = 0.5ns;
  localparam realtime FR2_PERIOD = 1.0ns;
  localparam realtime FR1_PERIOD = 2.0345ns;
  localparam realtime RESET_RELEASE = 41.3ns;
  localparam realtime SWITCH_SPAN = 160.0ns;
  localparam realtime RETURN_SETTLE = 60.0ns;
  localparam int STEADY_RISES = 8;
  localparam realtime PHASE_TOLERANCE = 0.005ns;
  localparam realtime SHORTEST_CFG_PHASE = 1.0ns;

  logic         clk_fr2 = 1'b0;
  logic         clk_fr1 = 1'b0;
  logic         clk_sel = 1'b0;
  logic         fh_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         cfg_clk_out;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         fh_rst_n = 1'b0;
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
  logic [7:0]   cp_tkeep = 8'hFF;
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
  logic [3:0]   s_axil_wstrb = 4'hF;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;

  ulsg dut (.*);

  // Clocks
  always #0.5ns clk_fr2 = !clk_fr2;
  always #1.01725ns clk_fr1 = !clk_fr1;
  always #1.28ns fh_clk = !fh_clk;
  always #5ns scan_clk = !scan_clk;

  // The FFT block switches its own mux on the same select, modelled here as
  // switching at once.
  wire fft_clock = clk_sel ? clk_fr1 : clk_fr2;

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("FAIL %0t ps %s", $time, message);
    if (errors >= 200) begin
      $display("FAIL clock_switch bench stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Run files
  string run_folder;
  logic [154:0] fft_beats [FFT_DEPTH];
  logic [72:0]  cplane_beats [CPLANE_DEPTH];
  logic [31:0]  steps [STEP_DEPTH];
  int fft_next = 0;
  int cplane_next = 0;

  // Core clock phases
  wire core_clock = `CORE_CLOCK;
  bit measuring = 1'b0;
  realtime core_edge_time = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime last_period = 0.0;
  realtime last_rise = 0.0;
  realtime first_rise = -1.0;
  int phases = 0;
  int short_phases = 0;

  // Phases that end within SWITCH_SPAN of a clk_sel change, by direction
  realtime select_time = -1.0e9;
  int switch_direction = -1;
  int to_fr1_switches = 0;
  int to_fr2_switches = 0;
  realtime to_fr1_high = 1.0e9;
  realtime to_fr1_low = 1.0e9;
  realtime to_fr1_gap = 0.0;
  realtime to_fr2_high = 1.0e9;
  realtime to_fr2_low = 1.0e9;
  realtime to_fr2_gap = 0.0;

  // Quick returns of clk_sel
  bit released = 1'b0;
  bit returning = 1'b0;
  int returns = 0;
  int overlaps = 0;
  realtime return_high = 1.0e9;
  realtime return_low = 1.0e9;
  realtime steady_period = 0.0;
  int steady_rises = 0;

  always @(core_clock) begin
    realtime length;
    string kind;
    length = $realtime - core_edge_time;
    if (measuring) begin
      if (core_clock !== 1'b0 && core_clock !== 1'b1) begin
        fail("core clock unknown");
      end else begin
        phases = phases + 1;
        if (core_clock == 1'b0 && length < shortest_high) shortest_high = length;
        if (core_clock == 1'b1 && length < shortest_low) shortest_low = length;
        if (length < SHORTEST_PHASE) begin
          short_phases = short_phases + 1;
          kind = core_clock ? "low" : "high";
          fail($sformatf("core clock %s phase of %0.3f ns", kind, length));
        end
        if (switch_direction == 1 && $realtime - select_time < SWITCH_SPAN) begin
          if (core_clock == 1'b0 && length < to_fr1_high) to_fr1_high = length;
          if (core_clock == 1'b1 && length < to_fr1_low) to_fr1_low = length;
          if (core_clock == 1'b1 && length > to_fr1_gap) to_fr1_gap = length;
        end
        if (switch_direction == 0 && $realtime - select_time < SWITCH_SPAN) begin
          if (core_clock == 1'b0 && length < to_fr2_high) to_fr2_high = length;
          if (core_clock == 1'b1 && length < to_fr2_low) to_fr2_low = length;
          if (core_clock == 1'b1 && length > to_fr2_gap) to_fr2_gap = length;
        end
      end
    end
    // A high phase that is not a whole PLL high phase means two legs overlapped
    if (measuring && released && core_clock === 1'b0
        && (length < FR2_PERIOD / 2 - PHASE_TOLERANCE || length > FR2_PERIOD / 2 + PHASE_TOLERANCE)
        && (length < FR1_PERIOD / 2 - PHASE_TOLERANCE || length > FR1_PERIOD / 2 + PHASE_TOLERANCE)) begin
      overlaps = overlaps + 1;
      fail($sformatf("core clock high phase of %0.3f ns is neither PLL's", length));
    end
    if (returning) begin
      if (core_clock == 1'b0 && length < return_high) return_high = length;
      if (core_clock == 1'b1 && length < return_low) return_low = length;
    end
    if (core_clock === 1'b1) begin
      if (first_rise < 0.0) first_rise = $realtime;
      last_period = $realtime - last_rise;
      last_rise = $realtime;
      if (last_period > steady_period - 0.01ns && last_period < steady_period + 0.01ns)
        steady_rises = steady_rises + 1;
      else
        steady_rises = 0;
    end
    core_edge_time = $realtime;
  end

  // Register clock phases
  realtime cfg_edge_time = 0.0;
  realtime shortest_cfg = 1.0e9;

  always @(cfg_clk_out) begin
    if (measuring && released) begin
      if ($realtime - cfg_edge_time < shortest_cfg) shortest_cfg = $realtime - cfg_edge_time;
      if ($realtime - cfg_edge_time < SHORTEST_CFG_PHASE)
        fail($sformatf("cfg_clk_out phase of %0.3f ns", $realtime - cfg_edge_time));
    end
    cfg_edge_time = $realtime;
  end

  // Control outputs known after reset
  // Unknown registers at power-up must be cleared by the resets. The figure
  // is the time from which every control output stayed known. The outputs
  // are gathered on wires because Icarus reports a known concatenation as
  // unknown in $isunknown.
  wire [9:0] control_outputs = {fft_tready, cp_tready, up_tvalid, s_axil_awready, s_axil_wready,
                                s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq, cfg_clk_out};
  wire [65:0] up_sideband = {up_tlast, up_tuser, up_tkeep};
  bit outputs_checked = 1'b0;
  realtime known_since = -1.0;
  string last_unknown = "none";

  always @(posedge clk_fr2) begin
    if ($isunknown(control_outputs)) begin
      known_since = -1.0;
      last_unknown = $sformatf("%b at %0.1f ns", control_outputs, $realtime);
    end else if (known_since < 0.0) begin
      known_since = $realtime;
    end
    if (outputs_checked && $isunknown(control_outputs))
      fail($sformatf("control output unknown after reset: %b", control_outputs));
    if (outputs_checked && up_tvalid === 1'b1 && $isunknown(up_sideband))
      fail("U-plane sideband unknown in a valid beat");
  end

  // Quiet window around a select change
  realtime fft_valid_time = -1.0e9;
  bit axi_open = 1'b0;
  int window_violations = 0;

  always @(fft_tvalid or axi_open) begin
    if ((fft_tvalid || axi_open) && $realtime - select_time < QUIET_AFTER) begin
      window_violations = window_violations + 1;
      fail($sformatf("FFT beat or AXI4-Lite access %0.1f ns after a clk_sel change",
                     $realtime - select_time));
    end
    if (fft_tvalid) fft_valid_time = $realtime;
  end

  // FFT ingress
  bit fft_busy = 1'b0;

  task automatic fft_symbol(input int count);
    bit ready_seen;
    fft_busy = 1'b1;
    @(posedge fft_clock);
    #0.1ns;
    for (int i = 0; i < count; i++) begin
      fft_tvalid = 1'b1;
      {fft_tlast, fft_tuser, fft_tdata} = fft_beats[fft_next + i];
      do begin
        #(clk_sel ? 1.6ns : 0.7ns);
        ready_seen = fft_tready;
        @(posedge fft_clock);
        fft_valid_time = $realtime;
        #0.1ns;
      end while (!ready_seen);
    end
    fft_next = fft_next + count;
    fft_tvalid = 1'b0;
    fft_tlast = 1'b0;
    fft_busy = 1'b0;
  endtask

  // C-plane descriptors
  task automatic cplane_send(input int count);
    bit ready_seen;
    @(posedge fh_clk);
    #0.2ns;
    for (int i = 0; i < count; i++) begin
      cp_tvalid = 1'b1;
      {cp_tlast, cp_tkeep, cp_tdata} = cplane_beats[cplane_next + i];
      do begin
        #2.0ns;
        ready_seen = cp_tready;
        @(posedge fh_clk);
        #0.2ns;
      end while (!ready_seen);
    end
    cplane_next = cplane_next + count;
    cp_tvalid = 1'b0;
    cp_tlast = 1'b0;
  endtask

  // AXI4-Lite write on cfg_clk_out
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit aw_seen;
    bit w_seen;
    bit b_seen;
    int cycles;
    @(posedge cfg_clk_out);
    #0.1ns;
    axi_open = 1'b1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    // Icarus mishandles a break out of a loop body that declares variables,
    // so the handshake flags are declared with the task.
    forever begin
      #0.5ns;
      aw_seen = s_axil_awready;
      w_seen = s_axil_wready;
      b_seen = s_axil_bvalid;
      @(posedge cfg_clk_out);
      #0.1ns;
      cycles = cycles + 1;
      if (aw_seen) s_axil_awvalid = 1'b0;
      if (w_seen) s_axil_wvalid = 1'b0;
      address_done = address_done || aw_seen;
      data_done = data_done || w_seen;
      if (b_seen && address_done && data_done) break;
      if (cycles > 100) begin
        fail($sformatf("write of %03h not answered", address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    axi_open = 1'b0;
  endtask

  // U-plane beats go to a file for the checker
  int beat_file;
  int beats = 0;
  realtime last_beat_time = 0.0;
  bit recording = 1'b0;

  always @(posedge fh_clk) begin
    if (recording && up_tvalid === 1'b1 && up_tready) begin
      $fdisplay(beat_file, "%0d %0d %016h %0128h", up_tuser, up_tlast, up_tkeep, up_tdata);
      beats = beats + 1;
      last_beat_time = $realtime;
    end
  end

  // Clock select with its quiet window
  task automatic select_clock(input logic value, input bit keep_window);
    realtime target;
    int beats_before;
    if (keep_window) begin
      while (fft_busy || axi_open || $realtime - fft_valid_time < QUIET_BEFORE) #1ns;
    end
    if (fft_tvalid || axi_open || $realtime - fft_valid_time < QUIET_BEFORE) begin
      window_violations = window_violations + 1;
      fail($sformatf("FFT beat or AXI4-Lite access %0.1f ns before a clk_sel change",
                     $realtime - fft_valid_time));
    end
    clk_sel = value;
    select_time = $realtime;
    switch_direction = value;
    if (value) to_fr1_switches = to_fr1_switches + 1;
    else to_fr2_switches = to_fr2_switches + 1;
    beats_before = beats;
    if (keep_window) #(QUIET_AFTER);

    // The core clock must follow the new select
    #100ns;
    target = value ? FR1_PERIOD : FR2_PERIOD;
    if (last_period < target - 0.01ns || last_period > target + 0.01ns)
      fail($sformatf("core clock period %0.4f ns after switching to %s", last_period,
                     value ? "clk_fr1" : "clk_fr2"));
    $display("clk_sel %0d at %0.1f ns, core clock period now %0.4f ns, %0d U-plane beats meanwhile",
             value, select_time, last_period, beats - beats_before);
  endtask

  // clk_sel changes and changes back after gap. The core clock must then run
  // steadily on the first select again within the quiet window.
  task automatic clock_return(input logic value, input realtime gap);
    int errors_before;
    errors_before = errors;
    if (fft_tvalid || axi_open || $realtime - fft_valid_time < QUIET_BEFORE) begin
      window_violations = window_violations + 1;
      fail($sformatf("FFT beat or AXI4-Lite access %0.1f ns before a clk_sel return",
                     $realtime - fft_valid_time));
    end
    if (clk_sel !== !value) fail("clk_sel return that does not start from the other select");
    returning = 1'b1;
    switch_direction = -1;
    clk_sel = value;
    select_time = $realtime;
    #(gap);
    clk_sel = !value;
    select_time = $realtime;
    returns = returns + 1;
    steady_period = value ? FR2_PERIOD : FR1_PERIOD;
    steady_rises = 0;
    while (steady_rises < STEADY_RISES && $realtime - select_time < RETURN_SETTLE) #0.5ns;
    if (steady_rises < STEADY_RISES)
      fail($sformatf("core clock not back on %s within %0.1f ns of a return, last period %0.4f ns",
                     value ? "clk_fr2" : "clk_fr1", RETURN_SETTLE, last_period));
    if (errors > errors_before)
      $display("FAIL clk_sel %0d to %0d and back %0.1f ns later, at %0.3f ns", !value, value, gap,
               select_time - gap);
    returning = 1'b0;
  endtask

  // Steps
  initial begin
    int position;
    int switches;
    logic [31:0] step;
    realtime started;

    if (!$value$plusargs("run=%s", run_folder)) begin
      $display("FAIL no +run folder");
      $finish;
    end
    for (int i = 0; i < STEP_DEPTH; i++) steps[i] = '0;
    $readmemh({run_folder, "/fft.hex"}, fft_beats);
    $readmemh({run_folder, "/cplane.hex"}, cplane_beats);
    $readmemh({run_folder, "/steps.hex"}, steps);
    beat_file = $fopen({run_folder, "/uplane.txt"}, "w");
    if (beat_file == 0 || steps[0][31:24] != STEP_WAIT) begin
      $display("FAIL run files in %s missing or unreadable", run_folder);
      $finish;
    end

    // Power-on
    // The resets are held from time zero as the integration notes ask. The
    // clock mux and the divider are then reset without a clock, so the core
    // clock and cfg_clk_out must be low and known before the release.
    #1ns;
    measuring = 1'b1;
    #(RESET_RELEASE - 2.0ns);
    if (core_clock !== 1'b0 || cfg_clk_out !== 1'b0)
      fail($sformatf("core clock %b and cfg_clk_out %b during power-on", core_clock, cfg_clk_out));
    if ({fft_tready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
         s_axil_rvalid} !== '0)
      fail("fft_tready or an AXI4-Lite ready or valid not cleared during power-on");
    #1ns;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fh_rst_n = 1'b1;
    released = 1'b1;
    recording = 1'b1;
    #40ns;
    outputs_checked = 1'b1;

    // The selected clock starts within four of its falling edges
    if (first_rise < RESET_RELEASE || first_rise > RESET_RELEASE + 4.5 * FR2_PERIOD)
      fail($sformatf("core clock first rose at %0.3f ns", first_rise));

    switches = 0;
    position = 0;
    forever begin
      step = steps[position];
      position = position + 1;
      case (step[31:24])
        STEP_SYMBOL: begin
          while (fft_busy) #1ns;
          fork
            fft_symbol(int'(step[23:0]));
          join_none
          #0.01ns;
        end
        STEP_DESCRIPTORS: cplane_send(int'(step[23:0]));
        STEP_SYMBOL_END: while (fft_busy) #1ns;
        STEP_WAIT: #(real'(step[23:0]) * 1ps);
        STEP_SELECT: begin
          select_clock(step[0], !step[1]);
          switches = switches + 1;
        end
        STEP_WRITE: begin
          axi_write(step[11:0], steps[position]);
          position = position + 1;
        end
        STEP_DRAIN: begin
          started = $realtime;
          while (fft_busy || $realtime - last_beat_time < 300ns || $realtime - started < 100ns) begin
            if ($realtime - started > 100us) begin
              fail("U-plane port still busy after 100 us");
              break;
            end
            #10ns;
          end
        end
        STEP_RETURN: clock_return(step[0], real'(step[23:1]) * 1ps);
        STEP_FINISH: break;
        default: begin
          fail($sformatf("unknown step %08h", step));
          break;
        end
      endcase
    end

    measuring = 1'b0;
    recording = 1'b0;
    $fclose(beat_file);
    if (phases < 1000) fail($sformatf("only %0d core clock phases seen", phases));
    $display("clock switches %0d", switches);
    $display("core clock phases %0d, shortest high %0.3f ns, shortest low %0.3f ns, %0d short",
             phases, shortest_high, shortest_low, short_phases);
    $display("power-up: core clock first rose %0.3f ns after reset release, control outputs known from %0.3f ns (last unknown: %s)",
             first_rise - RESET_RELEASE, known_since, last_unknown);
    $display("switch fr2 to fr1: %0d switches, shortest high %0.3f ns, shortest low %0.3f ns, longest low %0.3f ns",
             to_fr1_switches, to_fr1_high, to_fr1_low, to_fr1_gap);
    $display("switch fr1 to fr2: %0d switches, shortest high %0.3f ns, shortest low %0.3f ns, longest low %0.3f ns",
             to_fr2_switches, to_fr2_high, to_fr2_low, to_fr2_gap);
    $display("clk_sel returns %0d, shortest high %0.3f ns, shortest low %0.3f ns, %0d high phases of neither PLL",
             returns, return_high, return_low, overlaps);
    $display("cfg_clk_out shortest phase %0.3f ns", shortest_cfg);
    $display("quiet window violations %0d", window_violations);
    $display("U-plane beats %0d, simulated %0.1f ns", beats, $realtime);
    if (errors == 0) $display("PASS clock_switch bench");
    else $display("FAIL clock_switch bench with %0d errors", errors);
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL clock_switch bench watchdog");
    $finish;
  end

endmodule
