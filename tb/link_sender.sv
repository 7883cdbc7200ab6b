// One receive link: master frames delayed by the link's skew and cut at its bit offset
module link_sender #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  longint      cycle,
  output logic [31:0] data,
  output logic        valid,
  output logic        marker
);
  timeunit 1ns;
  timeprecision 1ps;
  import bench_pkg::*;

  longint frame = 0;
  bit [31:0] previous = '0;

  initial begin
    data = '0;
    valid = 0;
    marker = 0;
  end

  // Drive at the falling edge for the word sampled at the next rising edge
  always @(negedge clk) begin
    longint sample_edge;
    longint link_cycle;
    bit [33:0] word;
    int phase;

    sample_edge = cycle + 1;
    link_cycle = sample_edge - link_delay[LINK];
    word = '0;

    if (master_start.size() > 0 && link_cycle >= master_start[0]) begin
      while (frame + 1 < master_start.size() && link_cycle >= master_start[frame + 1])
        frame++;
      phase = int'(link_cycle - master_start[frame]);
      word = link_format::sender_word(LINK, frame, phase);
      if (phase == 0 && word[33]) begin
        marker_edge[LINK].push_back(sample_edge);
        marker_frame[LINK].push_back(frame);
        if (marker_edge[LINK].size() > 8) begin
          void'(marker_edge[LINK].pop_front());
          void'(marker_frame[LINK].pop_front());
        end
      end
    end

    // The first bit on the wire is bit 31, so the word starts k bits into the receive word
    data <= 32'({previous, word[31:0]} >> link_offset[LINK]);
    valid <= word[32];
    marker <= word[33];
    previous = word[31:0];
  end

endmodule
