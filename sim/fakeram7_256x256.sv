// Behavioural model of the 256x256 memory macro for simulation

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

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];

  // A write replaces the row. rd_out holds its value on a write and while
  // ce_in is low.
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
  // The word holds two 128-bit halves, and each half is enrolled as a memory
  // of its own, so the table lists the halves that the 256x128 macros of
  // earlier releases held. Both entries count the edges of the one clock pin.
  int low_slot = -1;
  int high_slot = -1;

  initial begin
    low_slot = qpx_ram_clock::enroll($sformatf("%m.low_half"));
    high_slot = qpx_ram_clock::enroll($sformatf("%m.high_half"));
  end

  always @(posedge clk) begin
    if (low_slot >= 0) qpx_ram_clock::edges[low_slot]++;
    if (high_slot >= 0) qpx_ram_clock::edges[high_slot]++;
  end

endmodule
