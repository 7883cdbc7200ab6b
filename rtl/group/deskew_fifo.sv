// Deskew FIFO of one link. The SRAM is a delay line written every cycle. The
// release loads the read address from the address of the last marker when that
// marker is 0 to 127 cycles old, and the read address then advances every
// cycle. A marker written in the release cycle itself (skew 0) is served from
// the bypass register, because the SRAM does not define a read of the address
// being written.
module deskew_fifo
  import sunangel_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [LANE_BITS-1:0]      write_word,
  input  logic                      seq_frame,
  input  logic                      bist_running,
  input  logic                      bist_read,
  input  logic                      bist_write,
  input  logic [FIFO_ADDR_BITS-1:0] bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_check,
  input  logic                      bist_expect,
  output logic                      bist_mismatch,
  output logic [LANE_BITS-1:0]      align_word,
  output logic                      mon_marker,
  output logic                      mon_range_error
);

  localparam int RAM_BITS = 64;
  localparam int MARKER_BIT = LANE_BITS - 1;

  // Each column samples the frame strobe itself, since the release drives
  // its read address within the next cycle.
  logic release_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_next <= 1'b0;
    end else begin
      release_next <= seq_frame;
    end
  end

  // The memory test's engine sits in the middle of the partition, so its
  // controls are registered again beside each memory. The data bit is held at
  // 0 outside the test, which lets it drive the unused upper bits directly.
  logic bist_owner_q;
  logic bist_read_q;
  logic bist_write_q;
  logic [FIFO_ADDR_BITS-1:0] bist_addr_q;
  logic bist_data_q;
  logic bist_check_q;
  logic bist_expect_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_owner_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_expect_q <= 1'b0;
    end else begin
      bist_owner_q <= bist_running;
      bist_read_q <= bist_read;
      bist_write_q <= bist_write;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data & bist_running;
      bist_check_q <= bist_check;
      bist_expect_q <= bist_expect;
    end
  end

  logic [FIFO_ADDR_BITS-1:0] write_addr_q;
  logic [FIFO_ADDR_BITS-1:0] read_addr_q;
  logic [FIFO_ADDR_BITS-1:0] marker_addr_q;
  logic marker_recent_q;
  logic [FIFO_ADDR_BITS-1:0] read_addr;
  logic write_marker;
  logic marker_in_range;
  logic [RAM_BITS-1:0] read_data;

  // The last marker stays under 128 cycles old until the write address comes
  // round to its address again, so one flag and a compare hold its age.
  assign write_marker = write_word[MARKER_BIT] & ~bist_owner_q;
  assign marker_in_range = write_marker | (marker_recent_q & (write_addr_q != marker_addr_q));

  assign read_addr = release_next ? marker_addr_q : read_addr_q;

  // memory ports
  logic ram_write_enable;
  logic [FIFO_ADDR_BITS-1:0] ram_write_addr;
  logic [RAM_BITS-1:0] ram_write_data;
  logic ram_read_enable;
  logic [FIFO_ADDR_BITS-1:0] ram_read_addr;

  assign ram_write_enable = bist_owner_q ? bist_write_q : 1'b1;
  assign ram_write_addr = bist_owner_q ? bist_addr_q : write_addr_q;
  assign ram_write_data[RAM_BITS-1:LANE_BITS] = {(RAM_BITS-LANE_BITS){bist_data_q}};
  assign ram_write_data[LANE_BITS-1:0] = bist_owner_q ? {LANE_BITS{bist_data_q}} : write_word;
  assign ram_read_enable = bist_owner_q ? bist_read_q : 1'b1;
  assign ram_read_addr = bist_owner_q ? bist_addr_q : read_addr;

  deskew_ram u_ram (
    .clk(clk),
    .write_enable(ram_write_enable),
    .write_addr(ram_write_addr),
    .write_data(ram_write_data),
    .read_enable(ram_read_enable),
    .read_addr(ram_read_addr),
    .read_data(read_data)
  );

  // write side and last marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      marker_addr_q <= '0;
      marker_recent_q <= 1'b0;
    end else begin
      write_addr_q <= write_addr_q + 1'b1;
      marker_recent_q <= marker_in_range & ~bist_owner_q;
      if (write_marker) begin
        marker_addr_q <= write_addr_q;
      end
    end
  end

  // read side and release
  logic bypass_q;
  logic out_of_range_q;
  logic range_error_q;
  logic [LANE_BITS-1:0] bypass_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_addr_q <= '0;
      bypass_q <= 1'b0;
      out_of_range_q <= 1'b1;
      range_error_q <= 1'b0;
      bypass_word_q <= '0;
    end else begin
      if (release_next) begin
        read_addr_q <= marker_addr_q + 1'b1;
      end else begin
        read_addr_q <= read_addr_q + 1'b1;
      end
      bypass_word_q <= write_word;
      range_error_q <= release_next & ~bist_owner_q & ~marker_in_range;
      if (bist_owner_q) begin
        out_of_range_q <= 1'b1;
      end else if (release_next) begin
        bypass_q <= write_marker;
        out_of_range_q <= ~marker_in_range;
      end
    end
  end

  // aligned port
  logic [LANE_BITS-1:0] fifo_word;

  always_comb begin
    if (out_of_range_q) begin
      fifo_word = '0;
    end else if (bypass_q) begin
      fifo_word = bypass_word_q;
    end else begin
      fifo_word = read_data[LANE_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_word <= '0;
    end else begin
      align_word <= fifo_word;
    end
  end

  // monitor
  logic written_marker_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_marker_q <= 1'b0;
      mon_marker <= 1'b0;
      mon_range_error <= 1'b0;
    end else begin
      written_marker_q <= write_marker;
      mon_marker <= written_marker_q;
      mon_range_error <= range_error_q;
    end
  end

  // memory test compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= bist_check_q & (read_data != {RAM_BITS{bist_expect_q}});
    end
  end

endmodule
