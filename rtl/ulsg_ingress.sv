// FFT ingress writer. Beats are registered at the port, and each stream pairs
// its beats into 256-bit words written to the fill set at the stream's own
// bank and row counters. A stream's last beat of the carrier is written at
// once, as a half word when the count is odd, so nothing is left to flush at
// fft_tlast. The end of a symbol is reported after its last write has landed,
// and fft_tready stays low until the set for the next symbol is free.

module ulsg_ingress #(
  parameter int WRITE_LANDED = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_rst_n_async,

  input  logic         fft_tvalid,
  output logic         fft_tready,
  input  logic [127:0] fft_tdata,
  input  logic [25:0]  fft_tuser,
  input  logic         fft_tlast,

  input  logic [8:0]   num_prb,
  input  logic [1:0]   set_free,

  output logic         wr_valid,
  output logic         wr_set,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [255:0] wr_data,

  output logic         symbol_done,
  output logic         symbol_valid,
  output logic [23:0]  symbol_tag,
  output logic [8:0]   symbol_prbs,
  output logic         symbol_set,
  output logic         short_symbol
);

  localparam int END_BITS = $clog2(WRITE_LANDED + 2);

  typedef enum logic [1:0] {
    DISCARD,
    RECEIVE,
    CLOSE,
    REOPEN
  } phase_t;

  // Synthesis keeps the written encoding, because the RTL comparison cannot
  // pair this register with its one-hot recoding.
  (* fsm_encoding = "none" *) phase_t phase;

  logic         accept;
  logic         ready_next;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_stream;
  logic [23:0]  beat_tag;

  logic [9:0]   beat_limit;
  logic [9:0]   last_index;
  logic [9:0]   limit_now;
  logic [8:0]   carrier_prbs;

  logic         discarding;
  logic         in_symbol;
  logic [23:0]  first_tag;
  logic         tag_error;
  logic         carrier_changed;
  logic         fill_set;

  logic [9:0]   count [4];
  logic         overrun [4];
  logic [2:0]   bank [4];
  logic [2:0]   column [4];
  logic [5:0]   row [4];
  logic [127:0] stage [4];

  logic [END_BITS-1:0] end_timer;
  logic [1:0]   reopen_timer;

  logic [9:0]   beat_count;
  logic         beat_kept;
  logic         beat_odd;
  logic         beat_writes;
  logic         all_complete;

  // Port
  assign accept = fft_tvalid && fft_tready;

  always_comb begin
    ready_next = 1'b0;
    if (accept && fft_tlast) begin
      ready_next = 1'b0;
    end else if (phase == DISCARD || phase == RECEIVE) begin
      ready_next = 1'b1;
    end else if (phase == REOPEN && reopen_timer == 2'd0) begin
      ready_next = set_free[fill_set];
    end
  end

  // fft_tready must fall with the reset pin even while the core clock is
  // stopped, so this one register clears asynchronously.
  always_ff @(posedge clk or negedge core_rst_n_async) begin
    if (!core_rst_n_async) begin
      fft_tready <= 1'b0;
    end else if (reset) begin
      fft_tready <= 1'b0;
    end else begin
      fft_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_data   <= fft_tdata;
    beat_stream <= fft_tuser[1:0];
    beat_tag    <= fft_tuser[25:2];
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // Carrier size
  assign limit_now = {1'b0, num_prb} + {num_prb, 1'b0};

  always_ff @(posedge clk) begin
    beat_limit   <= limit_now;
    last_index   <= limit_now - 10'd1;
    carrier_prbs <= num_prb;
  end

  // Symbol phase
  always_ff @(posedge clk) begin
    if (reset) begin
      phase        <= DISCARD;
      end_timer    <= '0;
      reopen_timer <= '0;
    end else begin
      case (phase)
        DISCARD, RECEIVE: begin
          if (accept && fft_tlast) begin
            phase     <= CLOSE;
            end_timer <= END_BITS'(WRITE_LANDED + 1);
          end
        end
        CLOSE: begin
          end_timer <= end_timer - 1'b1;
          if (end_timer == END_BITS'(1)) begin
            phase        <= REOPEN;
            reopen_timer <= 2'd2;
          end
        end
        REOPEN: begin
          if (reopen_timer != 2'd0) begin
            reopen_timer <= reopen_timer - 1'b1;
          end else if (set_free[fill_set]) begin
            phase <= RECEIVE;
          end
        end
      endcase
    end
  end

  // Beat placement
  assign beat_count  = count[beat_stream];
  assign beat_kept   = beat_valid && !discarding && beat_count != beat_limit;
  assign beat_odd    = beat_count[0];
  assign beat_writes = beat_kept && (beat_odd || beat_count == last_index);

  // The stage enable skips the limit compare to keep it off this wide
  // fanout. A beat past the limit may overwrite a stage that is never read.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (beat_valid && !count[s][0] && beat_stream == 2'(s)) begin
        stage[s] <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_set              <= fill_set;
    wr_bank             <= bank[beat_stream];
    wr_row              <= {beat_stream, row[beat_stream]};
    wr_data[255:128]    <= beat_data;
    wr_data[127:0]      <= beat_odd ? stage[beat_stream] : beat_data;
    if (reset) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= beat_writes;
    end
  end

  // Word counters, restarted at every symbol end
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset || symbol_done) begin
        count[s]   <= '0;
        overrun[s] <= 1'b0;
        bank[s]    <= 3'((4 * s) % 7);
        column[s]  <= '0;
        row[s]     <= '0;
      end else if (beat_valid && !discarding && beat_stream == 2'(s)) begin
        if (beat_count == beat_limit) begin
          overrun[s] <= 1'b1;
        end else begin
          count[s] <= count[s] + 10'd1;
        end
        if (beat_writes) begin
          bank[s]   <= bank[s] == 3'd6 ? 3'd0 : bank[s] + 3'd1;
          column[s] <= column[s] == 3'd6 ? 3'd0 : column[s] + 3'd1;
          if (column[s] == 3'd6) begin
            row[s] <= row[s] + 6'd1;
          end
        end
      end
    end
  end

  // Symbol checks
  always_ff @(posedge clk) begin
    if (beat_valid && !in_symbol) begin
      first_tag <= beat_tag;
    end
    if (reset) begin
      discarding <= 1'b1;
    end else if (symbol_done) begin
      discarding <= 1'b0;
    end
    if (reset || symbol_done) begin
      in_symbol       <= 1'b0;
      tag_error       <= 1'b0;
      carrier_changed <= 1'b0;
    end else begin
      if (beat_valid) begin
        in_symbol <= 1'b1;
      end
      if (beat_valid && in_symbol && beat_tag != first_tag) begin
        tag_error <= 1'b1;
      end
      if ((beat_valid || in_symbol) && limit_now != beat_limit) begin
        carrier_changed <= 1'b1;
      end
    end
  end

  always_comb begin
    all_complete = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (count[s] != beat_limit || overrun[s]) begin
        all_complete = 1'b0;
      end
    end
  end

  // End of symbol
  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_done  <= 1'b0;
      short_symbol <= 1'b0;
      symbol_valid <= 1'b0;
      fill_set     <= 1'b0;
    end else begin
      symbol_done  <= 1'b0;
      short_symbol <= 1'b0;
      if (phase == CLOSE && end_timer == END_BITS'(1)) begin
        symbol_done  <= 1'b1;
        symbol_valid <= all_complete && !discarding && !tag_error && !carrier_changed;
        short_symbol <= !(all_complete && !discarding && !tag_error && !carrier_changed);
        fill_set     <= !fill_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == CLOSE && end_timer == END_BITS'(1)) begin
      symbol_tag  <= first_tag;
      symbol_prbs <= carrier_prbs;
      symbol_set  <= fill_set;
    end
  end

endmodule
