// Unit testbench of the context bank's word map in the 256x256 memory
`timescale 1ns/1ps
module word_map_tb;

  import qpx_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int RANDOM_PAIRS = 300;

  typedef logic [PAIR_W-1:0] pair_t;

  logic clk = 1'b0;
  logic sweep = 1'b0;
  logic [ROW_W-1:0] sweep_row = '0;
  logic read = 1'b0;
  logic [ROW_W-1:0] read_row = '0;
  logic update = 1'b0;
  logic [ROW_W-1:0] update_row = '0;
  pair_t update_pair = '0;
  logic drain = 1'b0;
  logic [ROW_W-1:0] drain_row = '0;
  pair_t drain_pair = '0;
  wire [PAIR_W-1:0] read_pair;

  qpx_context_bank dut (
    .clk         (clk),
    .scan_en     (1'b0),
    .sweep       (sweep),
    .sweep_row   (sweep_row),
    .read        (read),
    .read_row    (read_row),
    .update      (update),
    .update_row  (update_row),
    .update_pair (update_pair),
    .drain       (drain),
    .drain_row   (drain_row),
    .drain_pair  (drain_pair),
    .read_pair   (read_pair)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int stored_checks = 0;
  int read_checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // Random numbers of our own, so that both simulators see the same patterns
  longint unsigned rng_state = 64'h2545f4914f6cdd1d;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic pair_t random_pair();
    pair_t pair;
    for (int k = 0; k < PAIR_W / 32; k++) pair[32*k +: 32] = random32();
    return pair;
  endfunction

  function automatic string half_name(int position);
    return (position < HALF_W) ? "IB" : "RoCE";
  endfunction

  // Tells where a pattern went: a swap of the halves, a single bit moved, or
  // the value of each half that differs
  function automatic string explain(pair_t seen, pair_t wanted);
    string text;
    logic value;
    int from;
    int to;
    if (wanted[HALF_W-1:0] !== wanted[PAIR_W-1:HALF_W]
        && seen[HALF_W-1:0] === wanted[PAIR_W-1:HALF_W]
        && seen[PAIR_W-1:HALF_W] === wanted[HALF_W-1:0])
      return "has the halves swapped, the IB half in bits 255:128 and the RoCE half in bits 127:0";

    // The rarer value of a walking pattern marks the bit
    if (!$isunknown(seen) && $countones(seen ^ wanted) == 2
        && $countones(seen) == $countones(wanted)) begin
      value = $countones(wanted) <= PAIR_W / 2;
      from = -1;
      to = -1;
      for (int k = 0; k < PAIR_W; k++) begin
        if (wanted[k] == value && seen[k] != value) from = k;
        if (seen[k] == value && wanted[k] != value) to = k;
      end
      return $sformatf("has bit %0d of the pair (%s half bit %0d) at bit %0d (%s half bit %0d)",
                       from, half_name(from), from % HALF_W, to, half_name(to), to % HALF_W);
    end

    text = "";
    for (int half = 0; half < 2; half++)
      if (seen[HALF_W*half +: HALF_W] !== wanted[HALF_W*half +: HALF_W]) begin
        if (text != "") text = {text, ";"};
        text = {text, $sformatf(" %s half (bits %0d:%0d) %h, expected %h", half ? "RoCE" : "IB",
                                HALF_W * half + HALF_W - 1, HALF_W * half,
                                seen[HALF_W*half +: HALF_W], wanted[HALF_W*half +: HALF_W])};
      end
    return {"has", text};
  endfunction

  // Stored word of a row, read from the macro model
  function automatic pair_t stored_word(int row);
    return dut.u_pair.u_macro.mem[row];
  endfunction

  function automatic void check_stored(int row, pair_t pair, string how);
    pair_t word;
    word = stored_word(row);
    stored_checks++;
    if (word !== pair)
      fail($sformatf("%s of row %0d: stored word %s", how, row, explain(word, pair)));
  endfunction

  // Ports, driven on the falling edge
  task automatic write_row(bit use_drain, int row, pair_t pair);
    @(negedge clk);
    if (use_drain) begin
      drain = 1'b1;
      drain_row = ROW_W'(row);
      drain_pair = pair;
    end else begin
      update = 1'b1;
      update_row = ROW_W'(row);
      update_pair = pair;
    end
    @(negedge clk);
    drain = 1'b0;
    update = 1'b0;
    check_stored(row, pair, use_drain ? "drain" : "update");
  endtask

  task automatic sweep_row_once(int row);
    @(negedge clk);
    sweep = 1'b1;
    sweep_row = ROW_W'(row);
    @(negedge clk);
    sweep = 1'b0;
    check_stored(row, '0, "sweep");
  endtask

  task automatic check_read(int row, pair_t pair, string how);
    @(negedge clk);
    read = 1'b1;
    read_row = ROW_W'(row);
    @(negedge clk);
    read = 1'b0;
    read_checks++;
    if (read_pair !== pair)
      fail($sformatf("read of row %0d after %s: read_pair %s", row, how, explain(read_pair, pair)));
  endtask

  // A word put into the model directly, so that the read map is checked on
  // its own and a fault in both directions cannot cancel out
  task automatic check_placed(int row, pair_t word);
    @(negedge clk);
    dut.u_pair.u_macro.mem[row] = word;
    check_read(row, word, "a word placed in the macro");
  endtask

  pair_t pairs [256];
  bit written [256];

  initial begin
    pair_t pair;
    int row;

    // Walking one and walking zero through update and drain
    for (int position = 0; position < PAIR_W; position++) begin
      pair = pair_t'(1) << position;
      write_row(position % 2 == 1, position, pair);
      check_read(position, pair, "a walking one");
      write_row(position % 2 == 0, 255 - position, ~pair);
      check_read(255 - position, ~pair, "a walking zero");
    end

    // Walking one placed in the macro
    for (int position = 0; position < PAIR_W; position++)
      check_placed(position, pair_t'(1) << position);

    // Random pairs at random rows, read back after all are written
    for (int k = 0; k < RANDOM_PAIRS; k++) begin
      row = int'(random32() % ROWS);
      pairs[row] = random_pair();
      written[row] = 1'b1;
      write_row(pairs[row][0], row, pairs[row]);
    end
    for (row = 0; row < ROWS; row++)
      if (written[row]) check_read(row, pairs[row], "random writes");
    for (int k = 0; k < 64; k++) begin
      row = int'(random32() % ROWS);
      check_placed(row, random_pair());
    end

    // Sweep
    for (int k = 0; k < 4; k++) begin
      row = int'(random32() % ROWS);
      write_row(1'b0, row, random_pair());
      sweep_row_once(row);
      check_read(row, '0, "a sweep");
    end

    $display("%0d stored words and %0d reads checked", stored_checks, read_checks);
    if (errors == 0) $display("WORD MAP PASS");
    else begin
      $display("WORD MAP FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
