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
  logic core_fifo_async_rst_n;
  logic core_fifo_first_stage;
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
  // The ring master takes requests on clk and is reset by the core reset
  // alone, so the FIFO controls see either reset's assertion through two more
  // flops. An assertion near a clk edge then reaches every register of the
  // master and the FIFOs' core side at the same edge.
  assign core_fifo_async_rst_n = core_sync_rst_n & ring_in_core_rst_n;

  always_ff @(posedge clk) begin
    core_fifo_first_stage <= core_fifo_async_rst_n;
    core_fifo_rst_n <= core_fifo_first_stage;
  end

  // The flag stays low until the synchronized term has been high for an edge,
  // so it rises only after the pointers have been cleared.
  always_ff @(posedge clk) begin
    core_cleared <= core_fifo_async_rst_n & core_fifo_first_stage & core_fifo_rst_n;
  end

  // The reset term drops the flag at once, before the pointers are cleared, so
  // the far side never sees a stale confirmation.
  assign core_cleared_level = core_cleared & core_fifo_async_rst_n;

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
