// Behavioural model of the 256x128 memory macro for simulation

// Rising edges at each memory's clock pin, read by the testbench. It stands in
// this file so that every simulation that reads the model has it.
package qpx_ram_clock;

  string names [$];
  longint edges [$];

  function automatic int enroll(string name);
    names.push_back(name);
    edges.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // A write replaces the row, unlike the kit's model, which ORs the new data
  // into it. rd_out holds its value on a write and while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // Clock edge count
  int clock_slot = -1;

  initial clock_slot = qpx_ram_clock::enroll($sformatf("%m"));

  always @(posedge clk) begin
    if (clock_slot >= 0) qpx_ram_clock::edges[clock_slot]++;
  end

endmodule
