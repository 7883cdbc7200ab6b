// Asynchronous FIFO with Gray-coded pointers and two-flop synchronizers.
// The storage sits in the write domain and is read through a multiplexer, so
// an entry is stable for two read clocks before its pointer arrives.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 2
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int POINTER_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray_in_write;
  logic [POINTER_BITS-1:0] write_gray_in_read;
  logic push;
  logic pop;

  // write side
  assign push = write_valid & ~write_full;
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);
  assign write_full = write_gray == {~read_gray_in_write[POINTER_BITS-1:POINTER_BITS-2], read_gray_in_write[POINTER_BITS-3:0]};

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (push) begin
      storage[write_pointer[ADDR_BITS-1:0]] <= write_data;
    end
  end

  // read side
  assign read_valid = read_gray != write_gray_in_read;
  assign pop = read_pop & read_valid;
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);
  assign read_data = storage[read_pointer[ADDR_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // pointer synchronizers
  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_pointer_sync
    sync_bit u_read_to_write (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .async_in(read_gray[b]),
      .sync_out(read_gray_in_write[b])
    );

    sync_bit u_write_to_read (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .async_in(write_gray[b]),
      .sync_out(write_gray_in_read[b])
    );
  end

endmodule
