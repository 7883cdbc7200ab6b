// Active and shadow slot tables. The crossbar reads the active table one slot
// ahead, at word 8 of each cell, and the ring reads and writes only the
// shadow. seq_swap comes with the read of slot 0 at phase 4,088, which already
// goes to the new active table, and from that cycle the ring reaches the other
// one. The tables are valid from the first swap after a reset or a memory test.
module slot_table
  import sunangel_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [$clog2(FRAME_WORDS)-1:0]           phase_next,
  input  logic                                     swap_next,
  input  logic                                     ring_access,
  input  logic                                     ring_write,
  input  logic [$clog2(FRAME_SLOTS)-1:0]           ring_slot,
  input  logic [31:0]                              ring_write_data,
  output logic [31:0]                              ring_read_data,
  input  logic                                     bist_running,
  input  logic                                     bist_read,
  input  logic                                     bist_write,
  input  logic [$clog2(FRAME_SLOTS)-1:0]           bist_addr,
  input  logic                                     bist_data,
  input  logic                                     bist_check,
  input  logic                                     bist_expect,
  output logic [1:0]                               bist_mismatch,
  output logic                                     tables_under_test,
  output logic                                     active_table,
  output logic                                     tables_valid,
  output logic                                     entry_valid,
  output logic [GROUP_LINKS-1:0]                   entry_enable,
  output logic [GROUP_LINKS-1:0][LINK_ID_BITS-1:0] entry_source
);

  localparam int PHASE_BITS = $clog2(FRAME_WORDS);
  localparam int SLOT_BITS = $clog2(FRAME_SLOTS);
  localparam int WORD_INDEX_BITS = $clog2(CELL_WORDS);
  localparam logic [WORD_INDEX_BITS-1:0] ENTRY_READ_WORD = WORD_INDEX_BITS'(SLOT0_READ_PHASE % CELL_WORDS);
  localparam int ENTRY_BITS = 8;
  localparam int ENABLE_BIT = 7;

  // memory test controls
  logic bist_owner_q;
  logic bist_read_q;
  logic bist_write_q;
  logic [SLOT_BITS-1:0] bist_addr_q;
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
      bist_data_q <= bist_data;
      bist_check_q <= bist_check;
      bist_expect_q <= bist_expect;
    end
  end

  assign tables_under_test = bist_owner_q;

  // crossbar read, one slot ahead
  logic entry_read;
  logic [SLOT_BITS-1:0] entry_slot;
  logic read_table;
  logic shadow_table;

  assign entry_read = phase_next[WORD_INDEX_BITS-1:0] == ENTRY_READ_WORD;
  assign entry_slot = phase_next[PHASE_BITS-1:WORD_INDEX_BITS] + 1'b1;
  assign read_table = active_table ^ swap_next;
  assign shadow_table = ~read_table;

  // tables A and B
  logic [1:0][31:0] read_data;

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic ring_here;
    logic read_here;
    logic chip_enable;
    logic write_enable;
    logic [SLOT_BITS-1:0] addr;
    logic [31:0] write_data;

    assign ring_here = ring_access & (shadow_table == 1'(t));
    assign read_here = entry_read & (read_table == 1'(t));
    assign chip_enable = bist_owner_q ? (bist_read_q | bist_write_q) : (ring_here | read_here);
    assign write_enable = bist_owner_q ? bist_write_q : (ring_here & ring_write);
    assign addr = bist_owner_q ? bist_addr_q : (ring_here ? ring_slot : entry_slot);
    assign write_data = bist_owner_q ? {32{bist_data_q}} : ring_write_data;

    slot_table_ram u_ram (
      .clk(clk),
      .chip_enable(chip_enable),
      .write_enable(write_enable),
      .addr(addr),
      .write_data(write_data),
      .read_data(read_data[t])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bist_mismatch[t] <= 1'b0;
      end else begin
        bist_mismatch[t] <= bist_check_q & (read_data[t] != {32{bist_expect_q}});
      end
    end
  end

  // swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_table <= 1'b0;
      tables_valid <= 1'b0;
    end else begin
      if (swap_next) begin
        active_table <= ~active_table;
      end
      tables_valid <= (tables_valid | swap_next) & ~bist_owner_q;
    end
  end

  // ring read data
  logic ring_table_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_table_q <= 1'b0;
    end else begin
      ring_table_q <= shadow_table;
    end
  end

  assign ring_read_data = read_data[ring_table_q];

  // entry of the next slot
  logic entry_pending_q;
  logic entry_table_q;
  logic entry_pending_valid_q;
  logic [31:0] entry_data;

  assign entry_data = read_data[entry_table_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_pending_q <= 1'b0;
      entry_table_q <= 1'b0;
      entry_pending_valid_q <= 1'b0;
      entry_valid <= 1'b0;
      entry_enable <= '0;
      entry_source <= '0;
    end else begin
      entry_pending_q <= entry_read & ~bist_owner_q;
      entry_table_q <= read_table;
      entry_pending_valid_q <= (tables_valid | swap_next) & ~bist_owner_q;
      if (bist_owner_q) begin
        entry_valid <= 1'b0;
      end else if (entry_pending_q) begin
        entry_valid <= entry_pending_valid_q;
      end
      if (entry_pending_q) begin
        for (int o = 0; o < GROUP_LINKS; o++) begin
          entry_enable[o] <= entry_data[ENTRY_BITS*o+ENABLE_BIT];
          entry_source[o] <= entry_data[ENTRY_BITS*o +: LINK_ID_BITS];
        end
      end
    end
  end

endmodule
