// Fault case: the ring FIFOs' core side and the ring master take the combined reset term from the
// synchronizer outputs through gates alone, so an assertion at a clk edge reaches the master unknown

// Reset synchronizers of both clock domains and the clearing handshake of the
// ring FIFOs. Either reset empties both sides of both FIFOs. A side then stays
// held until the other side, seen through a synchronizer, has cleared its own
// pointers, so a short core reset can never meet a stale ring-side pointer.
module reset_control #(
  parameter int COPIES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_stage_rst_n,
  output logic [COPIES-1:0] core_rst_n,
  output logic core_fifo_run,
  output logic ring_fifo_rst_n,
  output logic ring_fifo_run
);

  logic core_sync_rst_n;
  logic ring_in_core_rst_n;
  logic ring_sync_rst_n;
  logic core_in_ring_rst_n;
  logic core_fifo_rst_n;
  logic core_cleared;
  logic core_cleared_level;
  logic ring_cleared;
  logic ring_cleared_level;
  logic ring_cleared_in_core;
  logic core_cleared_in_ring;

  // synchronizers, both resets in both domains
  reset_sync u_core_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_sync_rst_n)
  );

  reset_sync u_ring_in_core_sync (
    .clk(clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n(ring_in_core_rst_n)
  );

  reset_sync u_ring_sync (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n(ring_sync_rst_n)
  );

  reset_sync u_core_in_ring_sync (
    .clk(ring_clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_in_ring_rst_n)
  );

  // core reset pipeline
  // The first stage fans out to one flop beside every partition and to the
  // top's own copies, one for each block of the west channel, so every core
  // flop leaves reset at the same edge and no copy drives a large tree.
  always_ff @(posedge clk) begin
    core_stage_rst_n <= core_sync_rst_n;
    core_rst_n <= {COPIES{core_stage_rst_n}};
  end

  // core side of the FIFOs
  assign core_fifo_rst_n = core_sync_rst_n & ring_in_core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_fifo_rst_n) begin
      core_cleared <= 1'b0;
    end else begin
      core_cleared <= 1'b1;
    end
  end

  // The reset term drops the flag at once, before the next clock edge clears
  // the pointers, so the far side never sees a stale confirmation.
  assign core_cleared_level = core_cleared & core_fifo_rst_n;

  sync_bit u_ring_cleared_sync (
    .clk(clk),
    .rst_n(core_fifo_rst_n),
    .async_in(ring_cleared_level),
    .sync_out(ring_cleared_in_core)
  );

  assign core_fifo_run = core_fifo_rst_n & ring_cleared_in_core;

  // ring side of the FIFOs
  assign ring_fifo_rst_n = ring_sync_rst_n & core_in_ring_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_fifo_rst_n) begin
      ring_cleared <= 1'b0;
    end else begin
      ring_cleared <= 1'b1;
    end
  end

  assign ring_cleared_level = ring_cleared & ring_fifo_rst_n;

  sync_bit u_core_cleared_sync (
    .clk(ring_clk),
    .rst_n(ring_fifo_rst_n),
    .async_in(core_cleared_level),
    .sync_out(core_cleared_in_ring)
  );

  assign ring_fifo_run = ring_fifo_rst_n & core_cleared_in_ring;

endmodule
