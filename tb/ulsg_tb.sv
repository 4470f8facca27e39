`timescale 1ns/1ps

// Self-checking testbench of ulsg, driven by the runs under tests/cases
module ulsg_tb;

  localparam int COMMAND_DEPTH = 16384;
  localparam int SYMBOL_DEPTH = 4096;
  localparam int BEAT_DEPTH = 4096;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int MAX_RECORDS = 1024;

  localparam logic [7:0] OP_INIT = 8'h01;
  localparam logic [7:0] OP_SYMBOL = 8'h02;
  localparam logic [7:0] OP_END = 8'h03;
  localparam logic [7:0] OP_TLAST = 8'h04;
  localparam logic [7:0] OP_DESCRIPTOR = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_WAIT = 8'h07;
  localparam logic [7:0] OP_UPLANE = 8'h08;
  localparam logic [7:0] OP_GAPS = 8'h09;
  localparam logic [7:0] OP_QUIET = 8'h0A;
  localparam logic [7:0] OP_RESET = 8'h0B;
  localparam logic [7:0] OP_WRITE = 8'h0C;
  localparam logic [7:0] OP_READ = 8'h0D;
  localparam logic [7:0] OP_CLOCK_SELECT = 8'h0E;
  localparam logic [7:0] OP_CLOCK_RUN = 8'h0F;
  localparam logic [7:0] OP_FIGURE_START = 8'h10;
  localparam logic [7:0] OP_FIGURE_END = 8'h11;
  localparam logic [7:0] OP_COUNTERS = 8'h12;
  localparam logic [7:0] OP_REGISTERS = 8'h13;
  localparam logic [7:0] OP_TEST_MODE = 8'h14;
  localparam logic [7:0] OP_IRQ = 8'h15;
  localparam logic [7:0] OP_PAUSE = 8'h16;
  localparam logic [7:0] OP_AT_BEAT = 8'h17;
  localparam logic [7:0] OP_CPLANE_SETTLE = 8'h18;
  localparam logic [7:0] OP_CPLANE_COUNT = 8'h19;
  localparam logic [7:0] OP_RESET_PULSE = 8'h1A;
  localparam logic [7:0] OP_CPLANE_RESET = 8'h1B;
  localparam logic [7:0] OP_READY_RESET = 8'h1C;
  localparam logic [7:0] OP_SYMBOL_AFTER = 8'h1D;
  localparam logic [7:0] OP_DESCRIPTOR_BURST = 8'h1E;
  localparam logic [7:0] OP_RATE_END = 8'h1F;
  localparam logic [7:0] OP_FINISH = 8'hFF;

  localparam logic [31:0] ID_VALUE = 32'h554C5347;
  localparam real SETTLE_NS = 60.0;
  localparam real WATCHDOG_NS = 200000.0;

  // Clocks
  real fr2_period = 1.0;
  real fr1_period = 2.0345;
  real fh_period = 2.56;
  real scan_period = 10.0;
  bit fr2_running = 1'b1;
  bit fr1_running = 1'b1;

  logic clk_fr2 = 1'b0;
  logic clk_fr1 = 1'b0;
  logic fh_clk = 1'b0;
  logic scan_clk = 1'b0;

  // Ports
  logic clk_sel = 1'b0;
  logic cfg_clk_out;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic fh_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  logic fft_tvalid = 1'b0;
  logic fft_tready;
  logic [127:0] fft_tdata = '0;
  logic [25:0] fft_tuser = '0;
  logic fft_tlast = 1'b0;

  logic cp_tvalid = 1'b0;
  logic cp_tready;
  logic [63:0] cp_tdata = '0;
  logic [7:0] cp_tkeep = '0;
  logic cp_tlast = 1'b0;

  logic up_tvalid;
  logic up_tready = 1'b0;
  logic [511:0] up_tdata;
  logic [63:0] up_tkeep;
  logic up_tlast;
  logic up_tuser;

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;

  ulsg dut (.*);

  // Run files
  string test_name = "workload";
  string later_tests = "";
  logic [31:0] commands [0:COMMAND_DEPTH-1];
  logic [31:0] symbols [0:SYMBOL_DEPTH-1];
  logic [79:0] cplane_beats [0:BEAT_DEPTH-1];
  logic [31:0] expected_words [0:EXPECTED_DEPTH-1];

  // Expected sections
  int record_offset [0:MAX_RECORDS-1];
  bit record_optional [0:MAX_RECORDS-1];
  int record_count = 0;
  int expected_queue [4][$];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps [%s] %s", $time, test_name, message);
    if (errors >= 40) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endtask

  // Clock generators
  initial begin
    forever begin
      #(fr2_period / 2.0);
      if (fr2_running)
        clk_fr2 = !clk_fr2;
    end
  end

  initial begin
    forever begin
      #(fr1_period / 2.0);
      if (fr1_running)
        clk_fr1 = !clk_fr1;
    end
  end

  initial begin
    forever begin
      #(fh_period / 2.0);
      fh_clk = !fh_clk;
    end
  end

  realtime scan_edge_time = 0.0;

  initial begin
    forever begin
      #(scan_period / 2.0);
      scan_edge_time = $realtime;
      scan_clk = !scan_clk;
    end
  end

  // Core clock edges as seen from the select
  real core_period;
  assign core_period = clk_sel ? fr1_period : fr2_period;

  task automatic core_edge();
    if (clk_sel)
      @(posedge clk_fr1);
    else
      @(posedge clk_fr2);
  endtask

  // Test signal, identical to the reference model's
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [15:0] edge_value(input logic [3:0] index);
    case (index)
      4'd0: return 16'd255;
      4'd1: return 16'd256;
      4'd2: return -16'sd256;
      4'd3: return -16'sd257;
      4'd4: return 16'd1021;
      4'd5: return -16'sd1022;
      4'd6: return 16'h7FFF;
      4'd7: return 16'h8000;
      4'd8: return 16'hFFFF;
      4'd9: return 16'd0;
      4'd10: return 16'd511;
      4'd11: return -16'sd512;
      4'd12: return 16'd1023;
      4'd13: return -16'sd1024;
      4'd14: return 16'd127;
      default: return -16'sd129;
    endcase
  endfunction

  function automatic int class_width(input logic [3:0] index);
    case (index)
      4'd0, 4'd1: return 16;
      4'd2: return 15;
      4'd3: return 14;
      4'd4: return 13;
      4'd5: return 12;
      4'd6: return 11;
      4'd7, 4'd8: return 10;
      4'd9, 4'd10: return 9;
      4'd11: return 8;
      4'd12: return 5;
      default: return 1;
    endcase
  endfunction

  function automatic logic [15:0] re_value(input logic [31:0] seed, input bit invert,
                                           input int stream, input int re_index, input bit q);
    logic [31:0] prb_hash;
    logic [31:0] value_hash;
    logic [31:0] field;
    logic [31:0] extended;
    logic [15:0] value;
    int width;
    prb_hash = mix(seed ^ (32'(stream) << 28) ^ (32'(re_index / 12) << 16) ^ 32'h5BD1E995);
    value_hash = mix(seed ^ (32'(stream) << 30) ^ (32'(re_index) << 1) ^ 32'(q) ^ 32'h27D4EB2F);
    if (prb_hash[3:0] == 4'd14) begin
      value = edge_value(value_hash[3:0]);
    end else begin
      if (prb_hash[3:0] == 4'd15)
        width = int'(value_hash[23:20]) + 1;
      else
        width = class_width(prb_hash[3:0]);
      field = value_hash >> 4;
      extended = 32'($signed(field << (32 - width)) >>> (32 - width));
      value = extended[15:0];
    end
    if (invert)
      value = ~value;
    return value;
  endfunction

  // Driver state
  bit fft_gaps = 1'b0;
  bit cplane_gaps = 1'b0;
  int uplane_mode = 1;
  int uplane_pass = 0;
  int uplane_passed = 0;
  bit symbol_busy = 1'b0;
  bit symbol_tlast_done = 1'b0;
  int fft_accepted = 0;
  int fft_total = 0;
  bit fft_paused = 1'b0;
  realtime fft_tlast_time = 0.0;
  bit race_armed = 1'b0;
  realtime race_time = 0.0;
  int fft_stalls = 0;
  int cplane_stalls = 0;
  realtime last_fft_valid = 0.0;
  bit reset_recent = 1'b1;

  // FFT ingress driver
  task automatic fft_symbol(input int index);
    logic [31:0] header;
    logic [31:0] seed;
    int num_prb;
    int order;
    bit invert;
    int short_kind;
    int beats_left [4];
    int beat_number [4];
    int total;
    int stream;
    int last_stream;
    logic [23:0] tag;
    logic [127:0] data;
    logic [23:0] beat_tag;
    bit ready_seen;

    header = symbols[3 * index];
    seed = symbols[3 * index + 1];
    num_prb = int'(symbols[3 * index + 2]);
    tag = header[23:0];
    order = int'(header[25:24]);
    invert = header[26];
    short_kind = int'(header[29:27]);
    for (int s = 0; s < 4; s++) begin
      beats_left[s] = 3 * num_prb;
      beat_number[s] = 0;
    end
    if (short_kind == 1)
      beats_left[2] = beats_left[2] - 1;
    if (short_kind == 3)
      beats_left[1] = beats_left[1] + 1;
    if (short_kind == 4) begin
      beats_left = '{1, 0, 0, 0};
    end
    total = beats_left[0] + beats_left[1] + beats_left[2] + beats_left[3];
    fft_total = total;
    last_stream = 3;

    core_edge();
    #(core_period * 0.1);
    for (int beat = 0; beat < total; beat++) begin
      // Pick a stream
      stream = last_stream;
      if (order == 1) begin
        stream = 0;
        while (beats_left[stream] == 0)
          stream++;
      end else if (order == 2) begin
        stream = int'($urandom_range(0, 3));
        while (beats_left[stream] == 0)
          stream = (stream + 1) % 4;
      end else begin
        stream = (last_stream + 1) % 4;
        while (beats_left[stream] == 0)
          stream = (stream + 1) % 4;
      end
      last_stream = stream;

      for (int k = 0; k < 4; k++) begin
        int re_index;
        re_index = 4 * beat_number[stream] + k;
        data[32 * k + 16 +: 16] = re_value(seed, invert, stream, re_index, 1'b0);
        data[32 * k +: 16] = re_value(seed, invert, stream, re_index, 1'b1);
      end
      beat_tag = tag;
      if (short_kind == 2 && stream == 1 && beat_number[stream] == 100)
        beat_tag = tag + 24'd1;

      // Pause or gap
      while (fft_paused) begin
        fft_tvalid = 1'b0;
        core_edge();
        #(core_period * 0.1);
      end
      if (fft_gaps && $urandom_range(0, 3) == 0) begin
        fft_tvalid = 1'b0;
        repeat ($urandom_range(1, 3)) begin
          core_edge();
          #(core_period * 0.1);
        end
      end

      fft_tvalid = 1'b1;
      fft_tdata = data;
      fft_tuser = {beat_tag, 2'(stream)};
      fft_tlast = (beat == total - 1);
      last_fft_valid = $realtime;
      forever begin
        #(core_period * 0.1);
        ready_seen = fft_tready;
        core_edge();
        last_fft_valid = $realtime;
        #(core_period * 0.1);
        if (ready_seen)
          break;
        fft_stalls++;
      end
      fft_accepted++;
      if (beat == total - 1)
        fft_tlast_time = last_fft_valid;
      beats_left[stream] = beats_left[stream] - 1;
      beat_number[stream] = beat_number[stream] + 1;
    end
    fft_tvalid = 1'b0;
    fft_tlast = 1'b0;
    symbol_tlast_done = 1'b1;
  endtask

  task automatic wait_symbol_done();
    while (symbol_busy && !symbol_tlast_done)
      #(1.0);
  endtask

  task automatic start_symbol(input int index);
    wait_symbol_done();
    if (symbol_busy)
      #(SETTLE_NS);
    symbol_busy = 1'b1;
    symbol_tlast_done = 1'b0;
    fft_accepted = 0;
    fft_stalls = 0;
    fork
      fft_symbol(index);
    join_none
    #(0.01);
  endtask

  // The next symbol's first beat is offered gap core cycles after the last
  // fft_tlast. CARRIER is written only once the last symbol has ended, at
  // most six core cycles after its fft_tlast, because a change before then
  // would make that symbol short.
  task automatic symbol_after(input int index, input int gap, input logic [8:0] carrier);
    realtime due;
    wait_symbol_done();
    repeat (6) core_edge();
    check_write(12'h008, 32'(carrier), 4'hF, 0, 2'b00);
    due = fft_tlast_time + (real'(gap) - 1.5) * core_period;
    if ($realtime > due + core_period)
      fail($sformatf("CARRIER written %0.1f core cycles after fft_tlast, past the gap of %0d",
                     ($realtime - fft_tlast_time) / core_period, gap));
    while ($realtime < due)
      core_edge();
    symbol_busy = 1'b1;
    symbol_tlast_done = 1'b0;
    fft_accepted = 0;
    fft_stalls = 0;
    fork
      fft_symbol(index);
    join_none
    #(0.01);
  endtask

  // C-plane driver
  realtime descriptor_time = 0.0;
  int cplane_sent = 0;
  int cplane_mark = 0;
  int background_first [$];
  int background_count [$];
  bit background_busy = 1'b0;

  task automatic cplane_send(input int first, input int count);
    bit ready_seen;
    @(posedge fh_clk);
    #(fh_period * 0.1);
    for (int i = first; i < first + count; i++) begin
      if (cplane_gaps && $urandom_range(0, 2) == 0) begin
        cp_tvalid = 1'b0;
        repeat ($urandom_range(1, 4)) begin
          @(posedge fh_clk);
          #(fh_period * 0.1);
        end
      end
      cp_tvalid = 1'b1;
      cp_tdata = cplane_beats[i][63:0];
      cp_tkeep = cplane_beats[i][71:64];
      cp_tlast = cplane_beats[i][72];
      forever begin
        #(fh_period * 0.1);
        ready_seen = cp_tready;
        @(posedge fh_clk);
        descriptor_time = $realtime;
        #(fh_period * 0.1);
        if (ready_seen)
          break;
        cplane_stalls++;
      end
    end
    cp_tvalid = 1'b0;
    cp_tlast = 1'b0;
    cplane_sent++;
  endtask

  // Descriptors sent behind the command stream, in order
  initial begin
    forever begin
      wait (background_first.size() > 0);
      background_busy = 1'b1;
      cplane_send(background_first[0], background_count[0]);
      void'(background_first.pop_front());
      void'(background_count.pop_front());
      background_busy = 1'b0;
    end
  end

  task automatic background_settle();
    realtime started;
    started = $realtime;
    while ((background_first.size() > 0 || background_busy) && $realtime - started < 60000.0)
      #(5.0);
    if (background_first.size() > 0 || background_busy)
      fail($sformatf("%0d queued descriptors not taken by the C-plane port",
                     background_first.size()));
  endtask

  // A stalled port holds a beat with cp_tready low
  task automatic check_cplane_stalled(input string context_name);
    if (!(cp_tvalid && background_busy))
      fail($sformatf("%s: no descriptor waiting at the C-plane port", context_name));
    else if (cp_tready !== 1'b0)
      fail($sformatf("%s: cp_tready high with the held queue full", context_name));
  endtask

  // U-plane receiver
  bit in_message = 1'b0;
  bit message_bad = 1'b0;
  bit abort_expected = 1'b0;
  realtime abort_after = 0.0;
  int message_beats = 0;
  int message_bytes = 0;
  int message_stream = 0;
  logic [23:0] message_tag = '0;
  logic [15:0] payload_size = '0;
  logic [7:0] header_bytes [0:11];
  int section_byte = 0;
  int section_length = 0;
  logic [31:0] section_header = '0;
  int section_record = -1;
  int message_records [$];
  int expected_sequence [4] = '{0, 0, 0, 0};
  bit sequence_loose [4] = '{0, 0, 0, 0};
  int beats_received = 0;
  int aborts_received = 0;
  realtime last_beat_time = 0.0;

  bit figure_armed = 1'b0;
  realtime figure_first = -1.0;
  realtime figure_last = 0.0;
  bit latency_armed = 1'b0;
  realtime latency_start = 0.0;
  int latency_worst = -1;

  function automatic logic [7:0] expected_byte(input int record, input int index);
    logic [31:0] word;
    word = expected_words[record_offset[record] + 3 + index / 4];
    return word[31 - 8 * (index % 4) -: 8];
  endfunction

  // Service order across streams
  // Records are listed in service order, so every record ahead of the one
  // that arrived has left already. An optional record passed here was
  // dropped, and is removed so that it cannot arrive later.
  task automatic check_order(input int record);
    for (int s = 0; s < 4; s++) begin
      while (expected_queue[s].size() > 0 && expected_queue[s][0] < record) begin
        if (!record_optional[expected_queue[s][0]])
          fail($sformatf("stream %0d: record %0d arrived ahead of record %0d of stream %0d",
                         message_stream, record, expected_queue[s][0], s));
        void'(expected_queue[s].pop_front());
      end
    end
  endtask

  task automatic match_section();
    int record;
    logic [31:0] info;
    forever begin
      if (expected_queue[message_stream].size() == 0) begin
        fail($sformatf("stream %0d: unexpected section, header %08h tag %06h",
                       message_stream, section_header, message_tag));
        message_bad = 1'b1;
        return;
      end
      record = expected_queue[message_stream][0];
      info = expected_words[record_offset[record]];
      if (expected_words[record_offset[record] + 1][23:0] == message_tag
          && expected_words[record_offset[record] + 2] == section_header) begin
        void'(expected_queue[message_stream].pop_front());
        section_record = record;
        section_length = 28 * int'(info[9:0]);
        message_records.push_back(record);
        check_order(record);
        return;
      end
      if (record_optional[record]) begin
        void'(expected_queue[message_stream].pop_front());
        continue;
      end
      fail($sformatf("stream %0d: section header %08h tag %06h, expected %08h tag %06h (record %0d)",
                     message_stream, section_header, message_tag,
                     expected_words[record_offset[record] + 2],
                     expected_words[record_offset[record] + 1][23:0], record));
      message_bad = 1'b1;
      return;
    end
  endtask

  task automatic receive_byte(input logic [7:0] value);
    int index;
    index = message_bytes;
    message_bytes++;
    if (message_bad)
      return;
    if (index < 12) begin
      header_bytes[index] = value;
      if (index == 11) begin
        payload_size = {header_bytes[2], header_bytes[3]};
        message_stream = int'(header_bytes[5][1:0]);
        message_tag = {header_bytes[9], header_bytes[10], header_bytes[11]};
        if (header_bytes[0] != 8'h10 || header_bytes[1] != 8'h00 || header_bytes[4] != 8'h00
            || header_bytes[5] > 8'd3 || header_bytes[7] != 8'h80 || header_bytes[8] != 8'h10) begin
          fail($sformatf("message header %02h %02h size %04h pcid %02h%02h seq %02h %02h %02h",
                         header_bytes[0], header_bytes[1], payload_size, header_bytes[4],
                         header_bytes[5], header_bytes[6], header_bytes[7], header_bytes[8]));
          message_bad = 1'b1;
          return;
        end
        if (int'(header_bytes[6]) != expected_sequence[message_stream]) begin
          if (sequence_loose[message_stream]
              && int'(header_bytes[6]) == (expected_sequence[message_stream] + 1) % 256)
            expected_sequence[message_stream] = int'(header_bytes[6]);
          else
            fail($sformatf("stream %0d: sequence number %0d, expected %0d", message_stream,
                           header_bytes[6], expected_sequence[message_stream]));
        end
        sequence_loose[message_stream] = 1'b0;
        expected_sequence[message_stream] = (int'(header_bytes[6]) + 1) % 256;
        section_byte = 0;
        section_length = 0;
      end
      return;
    end
    if (section_byte < 4) begin
      section_header = {section_header[23:0], value};
      section_byte++;
      if (section_byte == 4)
        match_section();
      return;
    end
    if (value != expected_byte(section_record, section_byte - 4)) begin
      fail($sformatf("stream %0d section %08h: PRB %0d byte %0d is %02h, expected %02h",
                     message_stream, section_header, (section_byte - 4) / 28,
                     (section_byte - 4) % 28, value,
                     expected_byte(section_record, section_byte - 4)));
      message_bad = 1'b1;
      return;
    end
    section_byte++;
    if (section_byte == 4 + section_length)
      section_byte = 0;
  endtask

  task automatic end_message(input bit aborted);
    if (aborted) begin
      aborts_received++;
      foreach (message_records[i])
        if (!record_optional[message_records[i]])
          fail($sformatf("stream %0d: record %0d was required but its message was aborted",
                         message_stream, message_records[i]));
    end else if (!message_bad) begin
      if (message_bytes < 12 || message_bytes != int'(payload_size) + 4)
        fail($sformatf("stream %0d: message of %0d bytes with payload size %0d",
                       message_stream, message_bytes, payload_size));
      if (section_byte != 0 || message_records.size() == 0)
        fail($sformatf("stream %0d: message ends inside a section or holds none", message_stream));
    end
    message_records.delete();
    in_message = 1'b0;
    message_bad = 1'b0;
  endtask

  task automatic receive_beat(input logic [511:0] data, input logic [63:0] keep,
                              input bit last, input bit user, input realtime edge_time);
    beats_received++;
    last_beat_time = edge_time;
    if (figure_armed) begin
      if (figure_first < 0.0)
        figure_first = edge_time;
      figure_last = edge_time;
    end
    if (user) begin
      if (!last || keep != '0)
        fail($sformatf("abort flag with tlast %0d keep %016h", last, keep));
      if (!in_message)
        fail("abort beat with no message open");
      abort_expected = 1'b0;
      end_message(1'b1);
      return;
    end
    if (abort_expected && edge_time > abort_after)
      fail($sformatf("a message open at a reset was not closed by an abort beat (%0d beats in, tlast %0d)",
                     message_beats, last));
    if (edge_time > abort_after)
      abort_expected = 1'b0;
    if (!in_message) begin
      in_message = 1'b1;
      message_beats = 0;
      message_bytes = 0;
      if (latency_armed) begin
        int cycles;
        cycles = int'((edge_time - latency_start) / fr2_period);
        $display("latency probe: %0d core cycles from descriptor to first U-plane beat", cycles);
        if (cycles > latency_worst)
          latency_worst = cycles;
        latency_armed = 1'b0;
      end
    end
    message_beats++;
    if (!last && keep != '1)
      fail($sformatf("tkeep %016h on a beat without tlast", keep));
    if (last && (keep == '0 || ((keep + 64'd1) & keep) != '0))
      fail($sformatf("tkeep %016h on a last beat", keep));
    for (int k = 0; k < 64; k++)
      if (keep[k])
        receive_byte(data[8 * k +: 8]);
    if (last)
      end_message(1'b0);
  endtask

  initial begin
    bit ready_now;
    bit valid_seen;
    bit ready_seen;
    bit held_seen;
    logic [511:0] data_seen;
    logic [63:0] keep_seen;
    bit last_seen;
    bit user_seen;
    realtime edge_time;
    valid_seen = 1'b0;
    ready_seen = 1'b0;
    held_seen = 1'b0;
    data_seen = '0;
    keep_seen = '0;
    last_seen = 1'b0;
    user_seen = 1'b0;
    forever begin
      @(posedge fh_clk);
      edge_time = $realtime;
      #(fh_period * 0.1);
      if (valid_seen && ready_seen) begin
        receive_beat(data_seen, keep_seen, last_seen, user_seen, edge_time);
        uplane_passed++;
      end
      case (uplane_mode)
        0: ready_now = 1'b0;
        1: ready_now = 1'b1;
        2: ready_now = ($urandom_range(0, 1) == 1);
        default: ready_now = (uplane_passed < uplane_pass);
      endcase
      up_tready = ready_now;
      #(fh_period * 0.1);

      // A beat offered and not taken must stay unchanged
      if (held_seen && !reset_recent && fh_rst_n && core_rst_n) begin
        if (!up_tvalid || up_tdata != data_seen || up_tkeep != keep_seen
            || up_tlast != last_seen || up_tuser != user_seen)
          fail("U-plane beat changed or withdrawn while up_tready was low");
      end
      valid_seen = (up_tvalid === 1'b1) && fh_rst_n;
      ready_seen = up_tready;
      held_seen = valid_seen && !ready_seen;
      data_seen = up_tdata;
      keep_seen = up_tkeep;
      last_seen = up_tlast;
      user_seen = up_tuser;
    end
  end

  // Core clock phases seen through cfg_clk_out
  realtime cfg_edge_time = -1.0;
  bit check_test_clock = 1'b0;
  bit check_phases = 1'b0;
  int cfg_edges = 0;

  always @(cfg_clk_out) begin
    if (check_test_clock) begin
      cfg_edges++;
      if ($realtime - scan_edge_time > 0.001)
        fail($sformatf("cfg_clk_out edge %0.3f ns after the last scan_clk edge in test mode",
                       $realtime - scan_edge_time));
    end else if (check_phases && cfg_edge_time >= 0.0 && !test_mode
                 && $realtime - cfg_edge_time < 0.999 * fr2_period) begin
      fail($sformatf("cfg_clk_out phase of %0.3f ns", $realtime - cfg_edge_time));
    end
    cfg_edge_time = $realtime;
  end

  // AXI4-Lite master
  task automatic cfg_cycle();
    @(posedge cfg_clk_out);
    #(0.1 * fr2_period);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit aw_ready_seen;
    bit w_ready_seen;
    bit b_valid_seen;
    logic [1:0] response_seen;
    int cycles;
    cfg_cycle();
    address_done = 1'b0;
    data_done = 1'b0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    s_axil_bready = 1'b1;
    cycles = 0;
    response = 2'b11;
    forever begin
      #(0.1 * fr2_period);
      aw_ready_seen = s_axil_awready;
      w_ready_seen = s_axil_wready;
      b_valid_seen = s_axil_bvalid;
      response_seen = s_axil_bresp;
      cfg_cycle();
      cycles++;
      if (s_axil_awvalid && aw_ready_seen) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (s_axil_wvalid && w_ready_seen) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (b_valid_seen) begin
        if (!(address_done && data_done))
          fail($sformatf("write response at %03h before address and data were taken", address));
        response = response_seen;
        break;
      end
      if (order == 1 && address_done && !data_done && !s_axil_wvalid)
        s_axil_wvalid = 1'b1;
      if (order == 2 && data_done && !address_done && !s_axil_awvalid)
        s_axil_awvalid = 1'b1;
      if (cycles > 200) begin
        fail($sformatf("write to %03h not answered", address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bit ar_ready_seen;
    bit r_valid_seen;
    bit address_done;
    logic [31:0] data_seen;
    logic [1:0] response_seen;
    int cycles;
    cfg_cycle();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    address_done = 1'b0;
    cycles = 0;
    data = '0;
    response = 2'b11;
    forever begin
      #(0.1 * fr2_period);
      ar_ready_seen = s_axil_arready;
      r_valid_seen = s_axil_rvalid;
      data_seen = s_axil_rdata;
      response_seen = s_axil_rresp;
      cfg_cycle();
      cycles++;
      if (s_axil_arvalid && ar_ready_seen) begin
        s_axil_arvalid = 1'b0;
        address_done = 1'b1;
      end else if (r_valid_seen) begin
        if (!address_done)
          fail($sformatf("read data at %03h before the address was taken", address));
        data = data_seen;
        response = response_seen;
        break;
      end
      if (cycles > 200) begin
        fail($sformatf("read of %03h not answered", address));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input logic [1:0] response_expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != response_expected || (data & mask) != (value & mask))
      fail($sformatf("read %03h gave %08h resp %0d, expected %08h mask %08h resp %0d",
                     address, data, response, value, mask, response_expected));
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input int order,
                             input logic [1:0] response_expected);
    logic [1:0] response;
    axi_write(address, data, strobe, order, response);
    if (response != response_expected)
      fail($sformatf("write %03h gave resp %0d, expected %0d", address, response,
                     response_expected));
  endtask

  // Write and read of one register offered in the same cycle
  task automatic write_with_read(input logic [11:0] address, input logic [31:0] old_value,
                                 input logic [31:0] new_value);
    int cycle;
    int write_cycle;
    int read_cycle;
    bit aw_ready_seen;
    bit w_ready_seen;
    bit ar_ready_seen;
    bit b_valid_seen;
    bit r_valid_seen;
    bit write_done;
    bit read_done;
    logic [31:0] data_seen;
    logic [31:0] read_value;
    cfg_cycle();
    s_axil_awaddr = address;
    s_axil_araddr = address;
    s_axil_wdata = new_value;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    cycle = 0;
    write_cycle = -1;
    read_cycle = -1;
    write_done = 1'b0;
    read_done = 1'b0;
    read_value = '0;
    while (!(write_done && read_done) && cycle < 200) begin
      #(0.1 * fr2_period);
      aw_ready_seen = s_axil_awready;
      w_ready_seen = s_axil_wready;
      ar_ready_seen = s_axil_arready;
      b_valid_seen = s_axil_bvalid;
      r_valid_seen = s_axil_rvalid;
      data_seen = s_axil_rdata;
      cfg_cycle();
      cycle++;
      if (s_axil_awvalid && aw_ready_seen)
        s_axil_awvalid = 1'b0;
      if (s_axil_wvalid && w_ready_seen)
        s_axil_wvalid = 1'b0;
      if (write_cycle < 0 && !s_axil_awvalid && !s_axil_wvalid)
        write_cycle = cycle;
      if (s_axil_arvalid && ar_ready_seen) begin
        s_axil_arvalid = 1'b0;
        read_cycle = cycle;
      end else if (r_valid_seen && read_cycle >= 0 && !read_done) begin
        read_value = data_seen;
        read_done = 1'b1;
      end
      if (b_valid_seen)
        write_done = 1'b1;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (!(write_done && read_done))
      fail("simultaneous write and read not answered");
    else if (read_cycle <= write_cycle && read_value != old_value)
      fail($sformatf("read taken in cycle %0d with the write in cycle %0d gave %08h, expected the old %08h",
                     read_cycle, write_cycle, read_value, old_value));
    else if (read_cycle > write_cycle + 1 && read_value != new_value)
      fail($sformatf("read taken after the write gave %08h, expected %08h", read_value, new_value));
    $display("same-cycle access: write taken in cycle %0d, read in cycle %0d, read %08h",
             write_cycle, read_cycle, read_value);
  endtask

  task automatic register_checks();
    // Identity
    check_read(12'h000, ID_VALUE, '1, 2'b00);
    check_read(12'h004, 32'h42, 32'hFF, 2'b00);
    check_read(12'h001, ID_VALUE, '1, 2'b00);
    check_read(12'h008, 264, 32'h1FF, 2'b00);
    check_read(12'h00B, 264, 32'h1FF, 2'b00);

    // Carrier range
    check_write(12'h008, 0, 4'hF, 0, 2'b00);
    check_read(12'h008, 264, 32'h1FF, 2'b00);
    check_write(12'h008, 274, 4'hF, 0, 2'b00);
    check_read(12'h008, 264, 32'h1FF, 2'b00);
    check_write(12'h008, 511, 4'hF, 0, 2'b00);
    check_read(12'h008, 264, 32'h1FF, 2'b00);
    check_write(12'h008, 1, 4'hF, 0, 2'b00);
    check_read(12'h008, 1, 32'h1FF, 2'b00);
    check_write(12'h008, 273, 4'hF, 0, 2'b00);
    check_read(12'h008, 273, 32'h1FF, 2'b00);

    // Byte strobes
    check_write(12'h008, 264, 4'hF, 0, 2'b00);
    check_write(12'h008, 32'h0000_0005, 4'b0001, 0, 2'b00);
    check_read(12'h008, 261, 32'h1FF, 2'b00);
    check_write(12'h008, 32'h0000_0000, 4'b0010, 0, 2'b00);
    check_read(12'h008, 5, 32'h1FF, 2'b00);
    check_write(12'h008, 32'h0000_0000, 4'b0000, 0, 2'b00);
    check_read(12'h008, 5, 32'h1FF, 2'b00);

    // Address and data in either order
    check_write(12'h008, 100, 4'hF, 1, 2'b00);
    check_read(12'h008, 100, 32'h1FF, 2'b00);
    check_write(12'h008, 200, 4'hF, 2, 2'b00);
    check_read(12'h008, 200, 32'h1FF, 2'b00);
    check_write(12'h008, 264, 4'hF, 0, 2'b00);
    check_read(12'h008, 264, 32'h1FF, 2'b00);

    // Interrupt enable and status
    check_write(12'h00C, 32'h15, 4'hF, 0, 2'b00);
    check_read(12'h00C, 32'h15, 32'h1F, 2'b00);
    check_write(12'h00C, 32'hFFFF_FFFF, 4'hF, 0, 2'b00);
    check_read(12'h00C, 32'h1F, 32'h1F, 2'b00);
    check_write(12'h00C, 0, 4'hF, 0, 2'b00);
    check_read(12'h00C, 0, 32'h1F, 2'b00);
    check_write(12'h010, 32'h1F, 4'hF, 0, 2'b00);
    check_read(12'h010, 0, 32'h1F, 2'b00);
    check_write(12'h014, 0, 4'hF, 0, 2'b00);
    check_read(12'h014, 0, '1, 2'b00);
    check_read(12'h018, 0, 32'h1FF_FFFF, 2'b00);

    // Read-only registers
    check_write(12'h000, 0, 4'hF, 0, 2'b00);
    check_read(12'h000, ID_VALUE, '1, 2'b00);
    check_write(12'h004, 32'hFF, 4'hF, 0, 2'b00);
    check_read(12'h004, 32'h42, 32'hFF, 2'b00);
    check_write(12'h018, 32'h1FF_FFFF, 4'hF, 0, 2'b00);
    check_read(12'h018, 0, 32'h1FF_FFFF, 2'b00);
    check_write(12'h028, 32'h1234, 4'hF, 0, 2'b00);
    check_read(12'h028, 0, '1, 2'b00);

    // Unmapped offsets
    check_read(12'h01C, 0, '1, 2'b10);
    check_read(12'h040, 0, '1, 2'b10);
    check_read(12'h100, 0, '1, 2'b10);
    check_read(12'hFFC, 0, '1, 2'b10);
    check_write(12'h01C, 32'h1, 4'hF, 0, 2'b10);
    check_write(12'h800, 32'h1, 4'hF, 2, 2'b10);
    check_read(12'h000, ID_VALUE, '1, 2'b00);

    // One register written and read in one cycle
    write_with_read(12'h00C, 32'h0, 32'h0A);
    check_read(12'h00C, 32'h0A, 32'h1F, 2'b00);
    check_write(12'h00C, 0, 4'hF, 0, 2'b00);
    if (irq !== 1'b0)
      fail("irq high with nothing enabled");
  endtask

  // Resets
  task automatic wait_message_open();
    int ticks;
    ticks = 0;
    while (!(in_message && message_beats >= 1) && ticks < 200000) begin
      @(posedge fh_clk);
      ticks++;
    end
    if (ticks >= 200000)
      fail("no open U-plane message to reset in");
  endtask

  // Sequence numbers after a reset
  // A fronthaul reset may drop a message before its first beat, which still
  // takes a number, so the next message may skip one. A core reset restarts
  // the numbers at 0.
  task automatic reset_sequences(input bit fh, input bit core);
    for (int s = 0; s < 4; s++) begin
      if (fh)
        sequence_loose[s] = 1'b1;
      if (core) begin
        expected_sequence[s] = 0;
        sequence_loose[s] = 1'b0;
      end
    end
  endtask

  task automatic end_reset_window();
    fork
      begin
        #(100.0);
        reset_recent = 1'b0;
      end
    join_none
  endtask

  task automatic apply_reset(input logic [31:0] word);
    bit core;
    bit cfg;
    bit fh;
    real hold;
    bit was_open;
    core = word[0];
    cfg = word[1];
    fh = word[2];
    hold = real'(word[23:8]);
    if (word[3])
      wait_message_open();

    // Assert just before the receiver samples, so no beat is counted that the reset cut
    @(posedge fh_clk);
    #(fh_period * 0.15);
    was_open = in_message;
    reset_recent = 1'b1;

    // Power-on stops the divider at once, which may cut its phase short
    if (core && cfg)
      check_phases = 1'b0;
    if (core)
      core_rst_n = 1'b0;
    if (cfg)
      cfg_rst_n = 1'b0;
    if (fh)
      fh_rst_n = 1'b0;
    #(0.05);
    if (core && fft_tready !== 1'b0)
      fail("fft_tready did not fall at once with core_rst_n");
    if (cfg && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
                || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail("AXI4-Lite ready and valid outputs did not fall at once with cfg_rst_n");
    reset_sequences(fh, core);
    // The fronthaul side learns of a core reset through its synchroniser
    if (was_open) begin
      abort_expected = 1'b1;
      abort_after = $realtime + (fh ? 0.0 : 3.0 * fh_period);
    end

    repeat (2) @(posedge fh_clk);
    #(0.1);
    for (real elapsed = 0.0; elapsed < hold; elapsed += 1.0) begin
      if (core && cfg && elapsed >= 4.0 * core_period && cfg_clk_out !== 1'b0)
        fail("cfg_clk_out did not stop low at power-on");
      if ((core || fh) && cp_tready !== 1'b0)
        fail("cp_tready high while the core or fronthaul is in reset");
      if (core && fft_tready !== 1'b0)
        fail("fft_tready high while the core is in reset");
      if (cfg && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail("AXI4-Lite ready while the registers are in reset");
      #(1.0);
    end
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fh_rst_n = 1'b1;
    if (core && cfg) begin
      realtime released;
      released = $realtime;
      @(cfg_clk_out);
      if ($realtime - released > 8.0 * core_period)
        fail($sformatf("cfg_clk_out started %0.3f ns after power-on release",
                       $realtime - released));
      cfg_edge_time = -1.0;
      check_phases = 1'b1;
    end
    end_reset_window();
  endtask

  // Reset pulse of any width, from a phase after an fh_clk rising edge. With
  // a clk_fr2 offset, that edge is one that comes within 21 ps of the offset
  // after a clk_fr2 rising edge. Against clk_fr2, the fh_clk edges step
  // through every 40 ps.
  realtime fr2_rise_time = 0.0;

  always @(posedge clk_fr2)
    fr2_rise_time = $realtime;

  task automatic reset_pulse(input logic [2:0] which, input bit aligned, input real fr2_offset,
                             input real phase, input real width);
    real offset;
    int edges;
    edges = 0;
    forever begin
      @(posedge fh_clk);
      edges++;
      offset = $realtime - fr2_rise_time;
      if (offset > fr2_period - 0.02)
        offset = offset - fr2_period;
      if (!aligned || (offset > fr2_offset - 0.021 && offset < fr2_offset + 0.021))
        break;
      if (edges > 100) begin
        fail($sformatf("no fh_clk rising edge %0.3f ns after a clk_fr2 rising edge", fr2_offset));
        break;
      end
    end
    #(phase);
    $display("reset pulse %b of %0.3f ns at %0t ps, %0.3f ns after an fh_clk and %0.3f ns after a clk_fr2 rising edge",
             which, width, $time, phase, offset + phase);
    reset_recent = 1'b1;
    if (which[0])
      core_rst_n = 1'b0;
    if (which[1])
      cfg_rst_n = 1'b0;
    if (which[2])
      fh_rst_n = 1'b0;
    #(width / 2.0);
    if (which[0] && fft_tready !== 1'b0)
      fail("fft_tready did not fall at once with core_rst_n");
    #(width / 2.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fh_rst_n = 1'b1;
    reset_sequences(which[2], which[0]);
    end_reset_window();
  endtask

  // Descriptor offered while fh_rst_n falls at a phase after an fh_clk rising
  // edge. The source is not reset with the block, so it keeps its beat on the
  // bus and goes on with the next beat only after a handshake. Handshakes are
  // sampled 1 ps ahead of each rising edge, since cp_tready may fall at once
  // with the reset. The fronthaul domain is in reset up to and including the
  // second rising edge after the release.
  task automatic cplane_across_reset(input int first, input int count, input real phase,
                                     input real hold);
    int beat;
    int edges_released;
    int edges;
    bit valid_seen;
    bit ready_seen;
    bit released_seen;
    background_settle();
    @(posedge fh_clk);
    #(fh_period * 0.1);
    beat = first;
    cp_tvalid = 1'b1;
    {cp_tlast, cp_tkeep, cp_tdata} = cplane_beats[beat][72:0];
    #(phase - fh_period * 0.1);
    fh_rst_n = 1'b0;
    reset_recent = 1'b1;
    reset_sequences(1'b1, 1'b0);
    fork
      begin
        #(hold);
        fh_rst_n = 1'b1;
        #(100.0);
        reset_recent = 1'b0;
      end
    join_none
    #(fh_period - phase - 0.001);

    edges_released = 0;
    edges = 0;
    while (beat < first + count && edges < 2000) begin
      valid_seen = cp_tvalid;
      ready_seen = (cp_tready !== 1'b0);
      released_seen = fh_rst_n;
      @(posedge fh_clk);
      edges++;
      if (valid_seen && ready_seen) begin
        if (!released_seen || edges_released < 2)
          fail($sformatf("C-plane beat %0d of a descriptor taken with the fronthaul in reset, %s",
                         beat - first, released_seen ? $sformatf("at edge %0d after the release", edges_released + 1)
                                                     : "fh_rst_n low"));
        beat++;
      end
      if (released_seen)
        edges_released++;
      #(fh_period * 0.1);
      if (beat < first + count)
        {cp_tlast, cp_tkeep, cp_tdata} = cplane_beats[beat][72:0];
      else
        cp_tvalid = 1'b0;
      #(fh_period * 0.9 - 0.001);
    end
    cp_tvalid = 1'b0;
    cp_tlast = 1'b0;
    if (beat < first + count)
      fail("descriptor offered across a fronthaul reset not taken");
    cplane_sent++;
    #(SETTLE_NS);
  endtask

  // cp_tready against the end of the core and fronthaul resets. A reset ends
  // at the second rising edge of its domain's clock after its pin rises.
  localparam real READY_BOUND_CYCLES = 5.0;

  realtime fh_rise_time = 0.0;
  realtime fr1_rise_time = 0.0;
  realtime fh_end_time = -1.0;
  realtime core_end_time = -1.0;
  bit ready_logging = 1'b0;
  realtime ready_change_time [$];
  logic ready_change_value [$];
  real ready_worst [2][4];
  int ready_resets [2][4];

  always @(posedge fh_clk)
    fh_rise_time = $realtime;

  always @(posedge clk_fr1)
    fr1_rise_time = $realtime;

  always @(cp_tready)
    if (ready_logging) begin
      ready_change_time.push_back($realtime);
      ready_change_value.push_back(cp_tready);
    end

  function automatic string ready_kind_name(input int kind);
    case (kind)
      0: return "fh_rst_n alone";
      1: return "core_rst_n alone";
      2: return "both, fh_rst_n released last";
      default: return "both, core_rst_n released last";
    endcase
  endfunction

  function automatic string pin_name(input bit core);
    if (core)
      return "core_rst_n";
    return "fh_rst_n";
  endfunction

  function automatic real phase_in(input real time_value, input real period);
    return time_value - period * $floor(time_value / period);
  endfunction

  // Started as the pin rises rather than waiting on the pin. In Verilator
  // 5.046 a forked wait on a reset pin's edge kept the design's asynchronous
  // clears from seeing the pin fall. A pin that rises within 10 ps of an edge
  // of its domain has no certain end.
  task automatic reset_end(input bit core);
    realtime released;
    real period;
    real phase;
    released = $realtime;
    period = core ? core_period : fh_period;
    phase = phase_in(released - (core ? (clk_sel ? fr1_rise_time : fr2_rise_time) : fh_rise_time),
                     period);
    if (core)
      core_edge();
    else
      @(posedge fh_clk);
    if (phase < 0.01 || phase > period - 0.01 || $realtime - released < 0.01)
      fail($sformatf("%s rose within 10 ps of a clock edge", pin_name(core)));
    if (core) begin
      core_edge();
      core_end_time = $realtime;
    end else begin
      @(posedge fh_clk);
      fh_end_time = $realtime;
    end
  endtask

  task automatic release_pin(input bit core);
    if (core)
      core_rst_n = 1'b1;
    else
      fh_rst_n = 1'b1;
    fork
      reset_end(core);
    join_none
  endtask

  // Resets fall at a phase after an fh_clk rising edge that comes within 21 ps
  // of core_offset after a core clock rising edge. The first pin rises after
  // width and, with both resets, the other after a further gap. cp_tready must
  // be low from the fall of fh_rst_n, or from two fh_clk cycles after the fall
  // of core_rst_n alone, up to the later end, and high within the bound after it.
  task automatic ready_after_reset(input logic [2:0] which, input bit core_last, input real core_offset,
                                   input real phase, input real width, input real gap);
    bit core;
    bit fh;
    int kind;
    int mode;
    int edges;
    real offset;
    realtime aligned_edge;
    realtime fall_time;
    realtime last_release;
    realtime low_from;
    realtime later_end;
    realtime rise_time;
    real cycles;
    real fall_delay;
    logic value;
    bit early;

    core = which[0];
    fh = which[2];
    kind = (core && fh) ? (core_last ? 3 : 2) : (core ? 1 : 0);
    mode = int'(clk_sel);
    background_settle();
    if (cp_tready !== 1'b1)
      fail($sformatf("cp_tready is %b before a reset of %s", cp_tready, ready_kind_name(kind)));

    edges = 0;
    forever begin
      @(posedge fh_clk);
      edges++;
      offset = $realtime - (clk_sel ? fr1_rise_time : fr2_rise_time);
      if (offset > core_period - 0.02)
        offset = offset - core_period;
      if (offset > core_offset - 0.021 && offset < core_offset + 0.021)
        break;
      if (edges > 1000) begin
        fail($sformatf("no fh_clk rising edge %0.3f ns after a core clock rising edge", core_offset));
        break;
      end
    end
    aligned_edge = $realtime;
    #(phase);

    // Falls
    fall_time = $realtime;
    ready_change_time.delete();
    ready_change_value.delete();
    ready_change_time.push_back(fall_time);
    ready_change_value.push_back(cp_tready);
    ready_logging = 1'b1;
    fh_end_time = -1.0;
    core_end_time = -1.0;
    reset_recent = 1'b1;
    if (core)
      core_rst_n = 1'b0;
    if (fh)
      fh_rst_n = 1'b0;

    // Releases
    #(width);
    if (core && fh) begin
      release_pin(!core_last);
      #(gap);
    end
    last_release = $realtime;
    if (fh && !fh_rst_n)
      release_pin(1'b0);
    if (core && !core_rst_n)
      release_pin(1'b1);
    reset_sequences(fh, core);
    end_reset_window();

    wait ((!fh || fh_end_time >= 0.0) && (!core || core_end_time >= 0.0));
    later_end = (fh_end_time > core_end_time) ? fh_end_time : core_end_time;
    for (int i = 0; i < 40 && cp_tready !== 1'b1; i++)
      @(posedge fh_clk);
    #(0.001);
    ready_logging = 1'b0;

    // Low up to the later end
    fall_delay = -1.0;
    foreach (ready_change_time[i])
      if (fall_delay < 0.0 && ready_change_value[i] === 1'b0)
        fall_delay = ready_change_time[i] - fall_time;
    low_from = fh ? fall_time : fall_time + 2.0 * fh_period;
    value = 1'bx;
    foreach (ready_change_time[i])
      if (ready_change_time[i] <= low_from + 0.0005)
        value = ready_change_value[i];
    if (value !== 1'b0)
      fail($sformatf("cp_tready is %b %0.3f ns after the fall of %s", value, low_from - fall_time,
                     pin_name(!fh)));
    early = 1'b0;
    foreach (ready_change_time[i])
      if (!early && ready_change_time[i] > low_from + 0.0005
          && ready_change_time[i] < later_end - 0.0005 && ready_change_value[i] !== 1'b0) begin
        fail($sformatf("cp_tready %b %0.3f ns before the end of %s", ready_change_value[i],
                       later_end - ready_change_time[i], ready_kind_name(kind)));
        early = 1'b1;
      end

    // High within the bound
    rise_time = -1.0;
    foreach (ready_change_time[i])
      if (rise_time < 0.0 && ready_change_time[i] > low_from + 0.0005 && ready_change_value[i] === 1'b1)
        rise_time = ready_change_time[i];
    if (rise_time < 0.0) begin
      fail($sformatf("cp_tready still low 40 fh_clk cycles after the end of %s in %s",
                     ready_kind_name(kind), clk_sel ? "FR1" : "FR2"));
      return;
    end
    cycles = (rise_time - later_end) / fh_period;
    $display("cp_tready after %s in %s: low %0.3f ns after the fall, last pin up %0.3f ns after an fh_clk and %0.3f ns after a core clock edge, %s ends last, high %0.2f fh_clk cycles after",
             ready_kind_name(kind), clk_sel ? "FR1" : "FR2", fall_delay,
             phase_in(last_release - aligned_edge, fh_period),
             phase_in(last_release - aligned_edge + offset, core_period),
             pin_name(core_end_time >= fh_end_time), cycles);
    if (cycles > READY_BOUND_CYCLES + 0.0005)
      fail($sformatf("cp_tready high %0.2f fh_clk cycles after the end of %s in %s, over %0.0f",
                     cycles, ready_kind_name(kind), clk_sel ? "FR1" : "FR2", READY_BOUND_CYCLES));
    if (ready_resets[mode][kind] == 0 || cycles > ready_worst[mode][kind])
      ready_worst[mode][kind] = cycles;
    ready_resets[mode][kind]++;
  endtask

  task automatic ready_summary();
    for (int mode = 0; mode < 2; mode++)
      for (int kind = 0; kind < 4; kind++)
        if (ready_resets[mode][kind] > 0)
          $display("cp_tready worst rise after %s in %s: %0.2f fh_clk cycles over %0d resets",
                   ready_kind_name(kind), mode ? "FR1" : "FR2", ready_worst[mode][kind],
                   ready_resets[mode][kind]);
  endtask

  // Counters and status against the model
  task automatic check_counters(input int position);
    static string names [8] = '{"CNT_SYMBOLS", "CNT_SECTIONS", "CNT_PRBS", "CNT_LATE",
                                "CNT_EARLY", "CNT_BAD", "CNT_SHORT", "CNT_ABORTS"};
    logic [31:0] data;
    logic [1:0] response;
    for (int i = 0; i < 8; i++) begin
      axi_read(12'h020 + 12'(4 * i), data, response);
      if (response != 2'b00 || data < commands[position + 2 * i]
          || data > commands[position + 2 * i + 1])
        fail($sformatf("%s reads %0d, expected %0d to %0d", names[i], data,
                       commands[position + 2 * i], commands[position + 2 * i + 1]));
    end
    check_read(12'h010, commands[position + 16], commands[position + 17], 2'b00);
    check_read(12'h018, commands[position + 18], commands[position + 19], 2'b00);
  endtask

  // Drain: every required section before this point has arrived and the port is idle
  task automatic drain(input int records_before);
    int remaining;
    realtime started;
    started = $realtime;
    forever begin
      remaining = 0;
      for (int s = 0; s < 4; s++)
        foreach (expected_queue[s][i])
          if (expected_queue[s][i] < records_before && !record_optional[expected_queue[s][i]])
            remaining++;
      if (remaining == 0 && !in_message && $realtime - last_beat_time > 300.0
          && $realtime - started > 50.0)
        break;
      if ($realtime - started > 60000.0) begin
        fail($sformatf("%0d required sections missing at drain", remaining));
        break;
      end
      #(10.0);
    end
    for (int s = 0; s < 4; s++)
      while (expected_queue[s].size() > 0 && expected_queue[s][0] < records_before) begin
        if (!record_optional[expected_queue[s][0]])
          fail($sformatf("stream %0d: record %0d never arrived", s, expected_queue[s][0]));
        void'(expected_queue[s].pop_front());
      end
  endtask

  task automatic test_mode_check();
    wait_symbol_done();
    test_mode = 1'b1;
    #(30.0);
    cfg_edges = 0;
    check_test_clock = 1'b1;
    #(300.0);
    check_test_clock = 1'b0;
    if (cfg_edges < 20)
      fail($sformatf("cfg_clk_out made %0d edges in 300 ns of test mode", cfg_edges));
    test_mode = 1'b0;
  endtask

  function automatic string figure_name(input int identifier);
    case (identifier)
      1: return "symbol_cycles";
      2: return "fr1_prb_cycles";
      default: return "sections_cycles";
    endcase
  endfunction

  // Watchdog
  realtime test_start = 0.0;

  initial begin
    forever begin
      #(1000.0);
      if ($realtime - test_start > WATCHDOG_NS) begin
        $display("ERROR %0t ps [%s] watchdog expired", $time, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Runs chained in one plusarg, as in +test=resets_fh,cplane_fh_reset
  function automatic void take_next_test(inout string names);
    test_name = names;
    names = "";
    for (int i = 0; i < test_name.len(); i++)
      if (test_name[i] == ",") begin
        names = test_name.substr(i + 1, test_name.len() - 1);
        test_name = test_name.substr(0, i - 1);
        break;
      end
  endfunction

  task automatic load_run();
    int offset;
    $readmemh($sformatf("tests/cases/%s.cmd.hex", test_name), commands);
    $readmemh($sformatf("tests/cases/%s.sym.hex", test_name), symbols);
    $readmemh($sformatf("tests/cases/%s.cp.hex", test_name), cplane_beats);
    $readmemh($sformatf("tests/cases/%s.exp.hex", test_name), expected_words);

    // Expected sections by stream
    offset = 0;
    record_count = 0;
    for (int s = 0; s < 4; s++)
      expected_queue[s].delete();
    while (expected_words[offset] != 32'hFFFF_FFFF && record_count < MAX_RECORDS) begin
      if (expected_words[offset][31:28] != 4'hE) begin
        fail($sformatf("expected-section file unreadable at word %0d", offset));
        break;
      end
      record_offset[record_count] = offset;
      record_optional[record_count] = expected_words[offset][24];
      expected_queue[expected_words[offset][17:16]].push_back(record_count);
      record_count++;
      offset += 3 + 7 * int'(expected_words[offset][9:0]);
    end
  endtask

  task automatic check_sections_left();
    for (int s = 0; s < 4; s++)
      if (expected_queue[s].size() > 0)
        fail($sformatf("stream %0d: %0d expected sections left", s, expected_queue[s].size()));
  endtask

  // The next chained test starts from a power-on reset, under the select it
  // was written for.
  task automatic chain_next_test();
    logic [31:0] word;
    check_sections_left();
    $display("test %s finished with %0d errors, simulated %0t ps", test_name, errors, $time);
    take_next_test(later_tests);
    load_run();
    word = commands[0];
    if (word[31:24] != OP_INIT || clk_sel != word[0] || fr2_running != !word[1]) begin
      $display("ERROR [%s] run files missing or unreadable, or written for another clock select",
               test_name);
      $display("BENCH FAIL");
      $finish;
    end
    test_start = $realtime;
    apply_reset({OP_RESET, 16'd30, 8'b0000_0111});
  endtask

  // Command interpreter
  initial begin
    int position;
    logic [31:0] word;
    logic [7:0] op;
    real period_argument;

    if ($value$plusargs("period_ns=%f", period_argument))
      fr2_period = period_argument;
    void'($value$plusargs("test=%s", later_tests));
    if (later_tests == "")
      later_tests = test_name;
    take_next_test(later_tests);
    load_run();

    // Power-up
    word = commands[0];
    if (word[31:24] != OP_INIT) begin
      $display("ERROR [%s] run files missing or unreadable", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    clk_sel = word[0];
    fr2_running = !word[1];

    // Resets fall after time zero, so asynchronous clears see an edge from any initial state
    #(0.2);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fh_rst_n = 1'b0;
    #(30.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fh_rst_n = 1'b1;
    begin
      realtime released;
      released = $realtime;
      @(cfg_clk_out);
      if ($realtime - released > 8.0 * core_period)
        fail($sformatf("cfg_clk_out started %0.3f ns after power-up", $realtime - released));
    end
    check_phases = 1'b1;
    #(20.0);
    reset_recent = 1'b0;

    position = 1;
    forever begin
      word = commands[position];
      op = word[31:24];
      position++;
      case (op)
        OP_SYMBOL: start_symbol(int'(word[15:0]));
        OP_END: begin
          wait_symbol_done();
          if (race_armed)
            $display("descriptor taken %0.1f core cycles after fft_tlast",
                     (race_time - fft_tlast_time) / core_period);
          race_armed = 1'b0;
          if (word[0] && fft_stalls != 0)
            fail($sformatf("fft_tready low for %0d cycles in a symbol with a free set", fft_stalls));
          #(SETTLE_NS);
          symbol_busy = 1'b0;
        end
        OP_TLAST: wait_symbol_done();
        OP_DESCRIPTOR: if (word[23]) begin
          background_first.push_back(int'(word[15:0]));
          background_count.push_back(int'(word[19:16]));
          #(0.01);
        end else begin
          background_settle();
          cplane_stalls = 0;
          cplane_send(int'(word[15:0]), int'(word[19:16]));
          if (word[22] && cplane_stalls != 0)
            fail($sformatf("cp_tready low for %0d cycles with the held queue not full",
                           cplane_stalls));
          if (word[21]) begin
            latency_start = descriptor_time;
            latency_armed = 1'b1;
          end
          if (!word[20])
            #(SETTLE_NS);
          if (race_armed)
            race_time = descriptor_time;
        end
        OP_DESCRIPTOR_BURST: begin
          background_settle();
          cplane_stalls = 0;
          cplane_send(int'(word[15:0]), int'(commands[position]));
          position++;
          if (cplane_stalls != 0)
            fail($sformatf("cp_tready low for %0d cycles in a burst of early descriptors",
                           cplane_stalls));
        end
        OP_DRAIN: drain(int'(word[23:0]));
        OP_WAIT: #(real'(word[23:0]));
        OP_UPLANE: begin
          uplane_mode = int'(word[7:0]);
          uplane_pass = int'(word[15:8]);
          uplane_passed = 0;
        end
        OP_GAPS: begin
          fft_gaps = word[0];
          cplane_gaps = word[1];
        end
        OP_QUIET: begin
          int accepted_before;
          accepted_before = fft_accepted;
          #(real'(word[23:0]));
          if (fft_accepted != accepted_before)
            fail($sformatf("%0d FFT beats taken while the set was still being read",
                           fft_accepted - accepted_before));
        end
        OP_RESET: apply_reset(word);
        OP_WRITE: begin
          check_write(word[11:0], commands[position], word[15:12], 0, 2'b00);
          position++;
        end
        OP_READ: begin
          check_read(word[11:0], commands[position], commands[position + 1], 2'b00);
          position += 2;
        end
        OP_PAUSE: fft_paused = word[0];
        OP_AT_BEAT: begin
          while (symbol_busy && !symbol_tlast_done && fft_total - fft_accepted > int'(word[15:0])) begin
            core_edge();
            #(core_period * 0.2);
          end
          race_armed = 1'b1;
        end
        OP_CPLANE_SETTLE: background_settle();
        OP_CPLANE_COUNT: begin
          if (word[0]) begin
            if (cplane_sent - cplane_mark != int'(word[15:8]))
              fail($sformatf("%0d descriptors taken by the C-plane port after one left the intake, expected %0d",
                             cplane_sent - cplane_mark, word[15:8]));
            check_cplane_stalled("after one held entry was freed");
          end else begin
            check_cplane_stalled("held queue full");
          end
          $display("C-plane port stalled after %0d descriptors", cplane_sent);
          cplane_mark = cplane_sent;
        end
        OP_IRQ: begin
          #(40.0);
          if (irq !== word[0])
            fail($sformatf("irq is %b, expected %b", irq, word[0]));
        end
        OP_CLOCK_SELECT: begin
          wait_symbol_done();
          while ($realtime - last_fft_valid < 25.0)
            #(1.0);
          clk_sel = word[0];
          #(65.0);
        end
        OP_CLOCK_RUN: fr2_running = word[0];
        OP_FIGURE_START: begin
          figure_armed = 1'b1;
          figure_first = -1.0;
        end
        OP_FIGURE_END: begin
          figure_armed = 1'b0;
          if (figure_first < 0.0)
            fail("no U-plane beat for the figure");
          else
            $display("FIGURE %s %0d", figure_name(int'(word[7:0])),
                     int'((figure_last - figure_first) / core_period));
        end
        OP_RATE_END: begin
          real cycles;
          string listing;
          figure_armed = 1'b0;
          listing = "masked to the carrier's end";
          if (word[23])
            listing = "listed by numPrb";
          if (figure_first < 0.0) begin
            fail("no U-plane beat for the section rate");
          end else begin
            cycles = (figure_last - figure_first) / core_period;
            $display("section rate: %0d sections %s, %0d PRBs in %0.1f core cycles, bound %0d",
                     word[21:16], listing, word[15:0], cycles, commands[position]);
            if (cycles > real'(commands[position]))
              fail($sformatf("%0d PRBs took %0.1f core cycles from the first to the last U-plane beat, over %0d",
                             word[15:0], cycles, commands[position]));
          end
          position++;
        end
        OP_COUNTERS: begin
          check_counters(position);
          position += 20;
        end
        OP_REGISTERS: register_checks();
        OP_TEST_MODE: test_mode_check();
        OP_RESET_PULSE: begin
          reset_pulse(word[2:0], word[3], real'(word[23:8]) / 1000.0,
                      real'(commands[position][31:16]) / 1000.0,
                      real'(commands[position][15:0]) / 1000.0);
          position++;
        end
        OP_CPLANE_RESET: begin
          cplane_across_reset(int'(word[15:0]), int'(word[19:16]),
                              real'(commands[position][31:16]) / 1000.0,
                              real'(commands[position][15:0]));
          position++;
        end
        OP_SYMBOL_AFTER: begin
          symbol_after(int'(word[15:0]), int'(commands[position][31:16]), commands[position][8:0]);
          position++;
        end
        OP_READY_RESET: begin
          ready_after_reset(word[2:0], word[3], real'(commands[position][31:16]) / 1000.0,
                            real'(word[23:8]) / 1000.0, real'(commands[position][15:0]) / 1000.0,
                            real'(commands[position + 1]) / 1000.0);
          position += 2;
        end
        OP_FINISH: begin
          ready_summary();
          if (later_tests == "")
            break;
          chain_next_test();
          position = 1;
        end
        default: begin
          fail($sformatf("unknown command %08h at %0d", word, position - 1));
          break;
        end
      endcase
    end

    check_sections_left();
    if (latency_worst >= 0)
      $display("FIGURE first_beat_latency %0d", latency_worst);
    $display("%0d U-plane beats, %0d aborted messages, simulated %0t ps", beats_received,
             aborts_received, $time);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
