// Asynchronous FIFO with Gray-coded pointers and storage in flip-flops.
// Each side keeps a binary and a Gray pointer and sees the other side's Gray
// pointer through a two-stage synchroniser. A side reset clears that side's
// pointers at its next clock edge, so the two side resets must overlap, and
// neither side may be released before the other side has cleared.
module ulsg_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_next;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_next;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] full_pattern;
  logic                     push;
  logic                     pop;

  // Write pointer
  assign push = write_valid && write_ready;
  assign write_binary_next = write_binary + POINTER_WIDTH'(push);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_pattern = {~read_gray_synced[POINTER_WIDTH-1 -: 2], read_gray_synced[POINTER_WIDTH-3:0]};

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_ready <= write_gray_next != full_pattern;
    end
  end

  // Storage
  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  // Pointer crossings
  ulsg_sync #(
    .WIDTH (POINTER_WIDTH)
  ) read_pointer_sync (
    .clk      (write_clk),
    .reset    (write_reset),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  ulsg_sync #(
    .WIDTH (POINTER_WIDTH)
  ) write_pointer_sync (
    .clk      (read_clk),
    .reset    (read_reset),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // Read pointer
  assign read_valid = read_gray != write_gray_synced;
  assign pop = read_valid && read_ready;
  assign read_binary_next = read_binary + POINTER_WIDTH'(pop);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
  assign read_data = storage[read_binary[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
    end
  end

endmodule
