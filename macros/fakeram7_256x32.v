// Simulation model of the 256x32 single-port SRAM macro.
// A write leaves the read data unchanged.
module fakeram7_256x32 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] mem [0:255];

  // Stuck-at cell for memory test runs
  // +fakeram7_256x32_stuck=WORD,BIT,VALUE,PATH sets it in every instance whose
  // hierarchical name ends in PATH. Without the plusarg the model is fault-free.
  reg        stuck;
  reg [7:0]  stuck_word;
  reg [4:0]  stuck_bit;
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
    if ($value$plusargs("fakeram7_256x32_stuck=%s", plusarg)) begin
      if ($sscanf(plusarg, "%d,%d,%d,%s", word, index, value, stuck_path) != 4)
        $error("%m: cannot read +fakeram7_256x32_stuck=%s", plusarg);

      // A netlist gives escaped names, which some simulators print with the backslash and space.
      scope_name = $sformatf("%m");
      instance_path = "";
      for (int i = 0; i < scope_name.len(); i++)
        if (scope_name[i] != "\\" && scope_name[i] != " ")
          instance_path = $sformatf("%s%c", instance_path, scope_name[i]);

      tail = instance_path.len() - stuck_path.len();
      if (stuck_path.len() > 0 && tail >= 0 && instance_path.substr(tail, instance_path.len() - 1) == stuck_path
          && (tail == 0 || instance_path[tail - 1] == ".")) begin
        if (word < 0 || word > 255 || index < 0 || index > 31 || value < 0 || value > 1)
          $error("%m: stuck cell out of range in +fakeram7_256x32_stuck=%s", plusarg);
        stuck = 1'b1;
        stuck_word = word[7:0];
        stuck_bit = index[4:0];
        stuck_value = value[0];
        $display("%m: stuck-at-%0d cell at word %0d, bit %0d", value, word, index);
      end
    end
  end

  function [31:0] stored;
    input [7:0]  addr;
    input [31:0] data;
    begin
      stored = data;
      if (stuck && addr == stuck_word)
        stored[stuck_bit] = stuck_value;
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= stored(addr_in, wd_in);
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
