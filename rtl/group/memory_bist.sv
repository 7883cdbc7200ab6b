// March C- over the partition's six memories. One counter sweeps 256
// addresses in every element. The tables take them all and the FIFOs the
// lower half, so each FIFO address is still visited once per element. Reads go
// through the FIFOs' read ports and writes through their write ports. Each
// memory registers the controls again and compares its own read data, and
// the engine waits for the last compare before it reports DONE.
module memory_bist
  import sunangel_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               start,
  input  logic [GROUP_LINKS+1:0]             mismatch,
  output logic                               running,
  output logic                               done,
  output logic [GROUP_LINKS+1:0]             fail,
  output logic                               table_read,
  output logic                               table_write,
  output logic                               fifo_read,
  output logic                               fifo_write,
  output logic [$clog2(FRAME_SLOTS)-1:0]     addr,
  output logic                               data,
  output logic                               table_check,
  output logic                               fifo_check,
  output logic                               expect_one
);

  localparam int ADDR_BITS = $clog2(FRAME_SLOTS);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  logic bist_clk;
  logic starting;

  assign starting = start & ~running;

  clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(starting | running),
    .test_mode(test_mode),
    .gated_clk(bist_clk)
  );

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  logic [2:0] element_q;
  logic [ADDR_BITS-1:0] count_q;
  logic last_count_q;
  logic write_half_q;
  logic [2:0] drain_q;
  logic sweeping;
  logic write_only;
  logic read_only;
  logic descending;
  logic address_done;

  assign sweeping = running & (drain_q == '0);
  assign write_only = element_q == 3'd0;
  assign read_only = element_q == LAST_ELEMENT;
  assign descending = element_q >= 3'd3;
  assign address_done = write_only | read_only | write_half_q;

  // next memory operation
  logic read_now;
  logic write_now;

  assign read_now = sweeping & ~write_only & ~write_half_q;
  assign write_now = sweeping & ~read_only & (write_only | write_half_q);

  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      element_q <= '0;
      count_q <= '0;
      last_count_q <= 1'b0;
      write_half_q <= 1'b0;
      drain_q <= '0;
    end else if (starting) begin
      running <= 1'b1;
      done <= 1'b0;
      fail <= '0;
      element_q <= '0;
      count_q <= '0;
      last_count_q <= 1'b0;
      write_half_q <= 1'b0;
      drain_q <= '0;
    end else begin
      fail <= fail | mismatch;
      if (drain_q == DRAIN_CYCLES) begin
        running <= 1'b0;
        done <= 1'b1;
      end else if (drain_q != '0) begin
        drain_q <= drain_q + 1'b1;
      end else if (!address_done) begin
        write_half_q <= 1'b1;
      end else begin
        write_half_q <= 1'b0;
        count_q <= count_q + 1'b1;
        last_count_q <= count_q == ADDR_BITS'(FRAME_SLOTS - 2);
        if (last_count_q) begin
          if (read_only) begin
            drain_q <= 3'd1;
          end else begin
            element_q <= element_q + 1'b1;
          end
        end
      end
    end
  end

  // memory controls and compare strobes
  logic [ADDR_BITS-1:0] next_addr;
  logic read_expect_q;

  assign next_addr = descending ? ~count_q : count_q;

  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
      table_write <= 1'b0;
      fifo_read <= 1'b0;
      fifo_write <= 1'b0;
      addr <= '0;
      data <= 1'b0;
      read_expect_q <= 1'b0;
      table_check <= 1'b0;
      fifo_check <= 1'b0;
      expect_one <= 1'b0;
    end else begin
      table_read <= read_now;
      table_write <= write_now;
      fifo_read <= read_now & ~next_addr[ADDR_BITS-1];
      fifo_write <= write_now & ~next_addr[ADDR_BITS-1];
      addr <= next_addr;
      data <= (element_q == 3'd1) | (element_q == 3'd3);
      read_expect_q <= (element_q == 3'd2) | (element_q == 3'd4);
      table_check <= table_read;
      fifo_check <= fifo_read;
      expect_one <= read_expect_q;
    end
  end

endmodule
