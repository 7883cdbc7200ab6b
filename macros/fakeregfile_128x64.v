// Simulation model of the 128x64 two-port register file macro.
// Read data changes after the read clock edge. A read of the address written
// at the same edge returns X.
module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // Stuck-at cell for memory test runs
  // +fakeregfile_128x64_stuck=WORD,BIT,VALUE,PATH sets it in every instance whose
  // hierarchical name ends in PATH. Without the plusarg the model is fault-free.
  reg        stuck;
  reg [6:0]  stuck_word;
  reg [5:0]  stuck_bit;
  reg        stuck_value;

  string plusarg;
  string stuck_path;
  string instance_path;
  string scope_name;
  int word;
  int index;
  int value;
  int tail;

  initial begin
    stuck = 1'b0;
    if ($value$plusargs("fakeregfile_128x64_stuck=%s", plusarg)) begin
      if ($sscanf(plusarg, "%d,%d,%d,%s", word, index, value, stuck_path) != 4)
        $error("%m: cannot read +fakeregfile_128x64_stuck=%s", plusarg);

      // A netlist gives escaped names, which some simulators print with the backslash and space.
      scope_name = $sformatf("%m");
      instance_path = "";
      for (int i = 0; i < scope_name.len(); i++)
        if (scope_name[i] != "\\" && scope_name[i] != " ")
          instance_path = $sformatf("%s%c", instance_path, scope_name[i]);

      tail = instance_path.len() - stuck_path.len();
      if (stuck_path.len() > 0 && tail >= 0 && instance_path.substr(tail, instance_path.len() - 1) == stuck_path
          && (tail == 0 || instance_path[tail - 1] == ".")) begin
        if (word < 0 || word > 127 || index < 0 || index > 63 || value < 0 || value > 1)
          $error("%m: stuck cell out of range in +fakeregfile_128x64_stuck=%s", plusarg);
        stuck = 1'b1;
        stuck_word = word[6:0];
        stuck_bit = index[5:0];
        stuck_value = value[0];
        $display("%m: stuck-at-%0d cell at word %0d, bit %0d", value, word, index);
      end
    end
  end

  function [63:0] stored;
    input [6:0]  addr;
    input [63:0] data;
    begin
      stored = data;
      if (stuck && addr == stuck_word)
        stored[stuck_bit] = stuck_value;
    end
  endfunction

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= stored(waddr_in, (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
