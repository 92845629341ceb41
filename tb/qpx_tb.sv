// Self-checking top-level testbench of the context engine
`timescale 1ns/1ps
module qpx_tb;

  import qpx_pkg::*;
  import qpx_ref_model::*;

  localparam int LINKS = 4;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int LATENCY_BOUND = 8;
  localparam int SWEEP_BOUND = 270;
  localparam int OUTPUT_STALL_LIMIT = 200;
  localparam int INPUT_STALL_LIMIT = 400;
  localparam int COMMAND_LIMIT = 300;
  localparam int WB_DEPTH = 9;
  localparam int SAME_BANK_BURST = WB_DEPTH + 3;
  localparam int HELD_ATTEMPTS = 30;
  localparam int MAX_ERRORS = 40;
  localparam int SLICE_GATE_BOUND = 24;

  // Inputs change this long after the edge. Clock gates inside the engine
  // derive clocks in later delta cycles, and an input that changed on the
  // edge itself could reach their flops a cycle early. The core side applies
  // its inputs from a process of its own because Verilator mishandles delayed
  // assignments to array elements.
  localparam real CORE_HOLD_NS = 0.2;
  localparam real REG_HOLD_NS = 1.0;

  typedef enum int {PSN_FIXED, PSN_FROM_EPSN, PSN_FROM_NPSN} psn_mode_t;
  typedef enum int {GEN_OFF, GEN_ALTERNATE, GEN_SAME_BANK, GEN_RANDOM} gen_mode_t;
  typedef enum int {READY_ON, READY_OFF, READY_RANDOM} ready_mode_t;

  typedef struct {
    desc_t desc;
    psn_mode_t psn_mode;
    logic [23:0] psn_offset;
    int gap;
    bit probe;
    bit generated;
    bit counted;
  } item_t;

  typedef struct {
    desc_t source;
    desc_t desc;
    logic [1:0] status;
    longint accept_cycle;
    bit probe;
  } expect_t;

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint reg_cycle = 0;
  bit checks_armed = 1'b0;
  bit trace = 1'b0;

  qpx_context_model contexts;
  qpx_register_model registers;

  // Clocks and resets
  real core_period_ns = 1.176;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The register clock starts off phase so that its edges never meet the core clock's.
  initial begin
    #(0.37);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // Descriptor links, numbered 2 * slice + direction (0 enters on ib_rx, 1 on eth_rx)
  logic in_valid [LINKS] = '{default: 1'b0};
  desc_t in_desc [LINKS] = '{default: '0};
  wire in_ready [LINKS];
  wire out_valid [LINKS];
  wire [DESC_W-1:0] out_desc [LINKS];
  wire [1:0] out_status [LINKS];
  logic out_ready [LINKS] = '{default: 1'b1};
  desc_t next_desc [LINKS] = '{default: '0};
  logic next_ready [LINKS] = '{default: 1'b1};

  string out_name [LINKS] = '{"eth_tx0", "ib_tx0", "eth_tx1", "ib_tx1"};
  string in_name [LINKS] = '{"ib_rx0", "eth_rx0", "ib_rx1", "eth_rx1"};

  // Register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  qpx_engine dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .ib_rx0_valid  (in_valid[0]),
    .ib_rx0_desc   (in_desc[0]),
    .ib_rx0_ready  (in_ready[0]),
    .eth_tx0_valid (out_valid[0]),
    .eth_tx0_desc  (out_desc[0]),
    .eth_tx0_status(out_status[0]),
    .eth_tx0_ready (out_ready[0]),
    .eth_rx0_valid (in_valid[1]),
    .eth_rx0_desc  (in_desc[1]),
    .eth_rx0_ready (in_ready[1]),
    .ib_tx0_valid  (out_valid[1]),
    .ib_tx0_desc   (out_desc[1]),
    .ib_tx0_status (out_status[1]),
    .ib_tx0_ready  (out_ready[1]),
    .ib_rx1_valid  (in_valid[2]),
    .ib_rx1_desc   (in_desc[2]),
    .ib_rx1_ready  (in_ready[2]),
    .eth_tx1_valid (out_valid[2]),
    .eth_tx1_desc  (out_desc[2]),
    .eth_tx1_status(out_status[2]),
    .eth_tx1_ready (out_ready[2]),
    .eth_rx1_valid (in_valid[3]),
    .eth_rx1_desc  (in_desc[3]),
    .eth_rx1_ready (in_ready[3]),
    .ib_tx1_valid  (out_valid[3]),
    .ib_tx1_desc   (out_desc[3]),
    .ib_tx1_status (out_status[3]),
    .ib_tx1_ready  (out_ready[3]),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    // Not observed, because on the netlist each bit follows the last flop of its chain
    .scan_out      (scan_out)
  );

  // Failure reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  // Random numbers, kept out of the simulator's own generators so that
  // +seed gives the same stimulus in every simulator.
  longint unsigned rng_state = 64'h9e3779b97f4a7c15;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return 32'((rng_state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Stimulus state of the input links
  item_t pending [LINKS][$];
  item_t current [LINKS];
  bit holding [LINKS] = '{default: 1'b0};
  bit presented [LINKS] = '{default: 1'b0};
  int gap_left [LINKS] = '{default: 0};

  gen_mode_t gen_mode [LINKS] = '{default: GEN_OFF};
  int gen_left [LINKS] = '{default: 0};
  int gen_gap_percent [LINKS] = '{default: 0};
  int gen_bank [LINKS] = '{default: 0};
  int gen_last_bank [LINKS] = '{default: 0};
  int pool [LINKS*2][$];
  int pool_next [LINKS*2] = '{default: 0};
  bit locked [2][512];

  int inflight_request [2][2][512];
  int inflight_response [2][2][512];
  int inflight_total [2][512];

  ready_mode_t ready_mode [LINKS] = '{default: READY_ON};
  int ready_percent [LINKS] = '{default: 50};

  // Checking state of the output links
  expect_t expected [LINKS][$];
  bit prev_stalled [LINKS] = '{default: 1'b0};
  desc_t prev_desc [LINKS];
  logic [1:0] prev_status [LINKS];
  int output_stall [LINKS] = '{default: 0};
  int input_stall [LINKS] = '{default: 0};
  int accepted [LINKS] = '{default: 0};
  int delivered [LINKS] = '{default: 0};
  longint last_accept_cycle [LINKS] = '{default: 0};
  longint first_accept_cycle [LINKS] = '{default: -1};
  longint first_ready_cycle [LINKS] = '{default: -1};
  int latency_max = 0;
  int probes = 0;
  int reads_advanced = 0;
  int reads_unequal = 0;

  longint window_start = -1;
  longint window_end = -1;
  int window_count [LINKS] = '{default: 0};
  bit burst_armed [LINKS] = '{default: 1'b0};
  int burst_length [LINKS] = '{default: 0};

  // Core reset tracking: the engine is in reset from the fall of rst_core_n
  // until every input ready has risen after the sweep.
  bit core_in_reset = 1'b1;
  bit core_rose = 1'b0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  bit [LINKS-1:0] ready_seen = '0;
  realtime core_ready_time = 0.0;

  always @(negedge rst_core_n) begin
    core_in_reset = 1'b1;
    core_rose = 1'b0;
    core_fall_cycle = cycle;
    ready_seen = '0;
  end

  always @(posedge rst_core_n) begin
    core_rose = 1'b1;
    core_rise_cycle = cycle;
  end

  // Descriptor helpers
  function automatic logic [7:0] request_opcode();
    int unsigned pick;
    pick = random_below(17);
    return (pick < 12) ? 8'(pick) : 8'(pick + 7);
  endfunction

  function automatic logic [7:0] response_opcode();
    return 8'(13 + random_below(6));
  endfunction

  function automatic logic [7:0] slow_opcode();
    if (chance(50)) return 8'(8'h18 + random_below(8));
    return {3'(1 + random_below(7)), 5'(random32())};
  endfunction

  function automatic logic [31:0] random_length();
    case (random_below(8))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'(256 << random_below(5));
      3: return 32'((256 << random_below(5)) + 1);
      4: return 32'hffffffff;
      5: return random32();
      default: return 32'(random_below(20000));
    endcase
  endfunction

  function automatic item_t new_item(int link, int index, logic [7:0] opcode, psn_mode_t mode,
                                     logic [23:0] offset, logic [31:0] length = 32'd0,
                                     int gap = 0);
    item_t item;
    logic [14:0] tag;
    tag = half_tag(contexts.half(link / 2, index, link[0]));
    if (op_class(opcode) != CLASS_READ) length = random32();
    item.desc = make_desc(opcode, {tag, 9'(index)}, 24'(random32()), 8'(random32()),
                          24'(random32()), length, 16'(random32()), 24'(random32()));
    item.psn_mode = mode;
    item.psn_offset = offset;
    item.gap = gap;
    item.probe = 1'b0;
    item.generated = 1'b0;
    item.counted = 1'b0;
    return item;
  endfunction

  function automatic item_t in_sequence(int link, int index, int gap = 0);
    return new_item(link, index, request_opcode(), PSN_FROM_EPSN, 24'd0, 32'd0, gap);
  endfunction

  // A pushed descriptor counts against its pair from here on, so that a pair
  // is only quiet once nothing for it waits in the queues either.
  function automatic void push(int link, item_t item);
    item.counted = 1'b1;
    count_inflight(link, item.desc, 1);
    pending[link].push_back(item);
  endfunction

  function automatic void count_inflight(int link, desc_t desc, int delta);
    int slice;
    int index;
    op_class_t kind;
    slice = link / 2;
    index = desc_index(desc);
    kind = op_class(desc[OPCODE_HI:OPCODE_LO]);
    if (kind == CLASS_REQUEST || kind == CLASS_READ)
      inflight_request[slice][link % 2][index] += delta;
    else if (kind == CLASS_RESPONSE)
      inflight_response[slice][link % 2][index] += delta;
    inflight_total[slice][index] += delta;
  endfunction

  // Generated traffic
  function automatic int pool_pick(int link, int bank);
    int slot;
    int index;
    slot = 2 * link + bank;
    if (pool[slot].size() == 0) return -1;
    index = pool[slot][pool_next[slot] % pool[slot].size()];
    pool_next[slot]++;
    return index;
  endfunction

  function automatic bit generate_random(int link, output item_t chosen);
    int slice;
    int index;
    int total;
    int pick;
    int unsigned roll;
    bit other_eth;
    op_class_t kind;
    item_t item;
    slice = link / 2;
    other_eth = !link[0];
    total = pool[2*link].size() + pool[2*link+1].size();
    if (total == 0) return 1'b0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      pick = int'(random_below(total));
      index = (pick < pool[2*link].size()) ? pool[2*link][pick]
                                           : pool[2*link+1][pick-pool[2*link].size()];
      if (locked[slice][index]) continue;
      roll = random_below(100);
      if (roll < 40) item = new_item(link, index, request_opcode(), PSN_FROM_EPSN, 24'd0);
      else if (roll < 50)
        item = new_item(link, index, 8'h0c, PSN_FROM_EPSN, 24'd0, random_length());
      else if (roll < 56)
        item = new_item(link, index, request_opcode(), PSN_FROM_EPSN,
                        24'd0 - 24'(1 + random_below(3000)));
      else if (roll < 60)
        item = new_item(link, index, request_opcode(), PSN_FROM_EPSN,
                        24'(1 + random_below(3000)));
      else if (roll < 74)
        item = new_item(link, index, response_opcode(), PSN_FROM_NPSN,
                        24'd0 - 24'(1 + random_below(60)));
      else if (roll < 78)
        item = new_item(link, index, response_opcode(), PSN_FROM_NPSN, 24'(random_below(60)));
      else if (roll < 80)
        item = new_item(link, index, response_opcode(), PSN_FROM_EPSN, 24'd0);
      else if (roll < 88) item = new_item(link, index, slow_opcode(), PSN_FIXED, 24'd0);
      else if (roll < 94) begin
        item = new_item(link, index, request_opcode(), PSN_FROM_EPSN, 24'd0);
        item.desc[QPN_HI:QPN_LO+INDEX_W] = item.desc[QPN_HI:QPN_LO+INDEX_W] ^ 15'(1 + random_below(32767));
      end else item = new_item(link, index, 8'(random32()), PSN_FROM_NPSN, 24'd0 - 24'd1);
      kind = op_class(item.desc[OPCODE_HI:OPCODE_LO]);
      if ((kind == CLASS_REQUEST || kind == CLASS_READ)
          && inflight_response[slice][other_eth][index] != 0) continue;
      if (kind == CLASS_RESPONSE && inflight_request[slice][other_eth][index] != 0) continue;
      chosen = item;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit generate_descriptor(int link, inout item_t item);
    int index;
    int bank;
    item_t chosen;
    case (gen_mode[link])
      GEN_ALTERNATE: begin
        bank = 1 - gen_last_bank[link];
        index = pool_pick(link, bank);
        if (index < 0) begin
          bank = 1 - bank;
          index = pool_pick(link, bank);
        end
        if (index < 0) return 1'b0;
        gen_last_bank[link] = bank;
        item = in_sequence(link, index);
        return 1'b1;
      end
      GEN_SAME_BANK: begin
        index = pool_pick(link, gen_bank[link]);
        if (index < 0) return 1'b0;
        item = in_sequence(link, index);
        return 1'b1;
      end
      default: begin
        if (!generate_random(link, chosen)) return 1'b0;
        item = chosen;
        return 1'b1;
      end
    endcase
  endfunction

  function automatic desc_t resolve(int link, item_t item);
    desc_t desc;
    half_t source;
    desc = item.desc;
    if (item.psn_mode == PSN_FIXED) return desc;
    source = contexts.half(link / 2, desc_index(desc), link[0]);
    if (item.psn_mode == PSN_FROM_EPSN)
      desc[PSN_HI:PSN_LO] = half_epsn(source) + item.psn_offset;
    else
      desc[PSN_HI:PSN_LO] = half_npsn(source) + item.psn_offset;
    return desc;
  endfunction

  // Transfers
  function automatic void accept_descriptor(int link);
    expect_t entry;
    pair_t pair;
    entry.source = in_desc[link];
    pair = contexts.pairs[link / 2][desc_index(in_desc[link])];
    contexts.descriptor(link / 2, link[0], in_desc[link], entry.desc, entry.status);
    count_read(link, pair, entry.status);
    entry.accept_cycle = cycle;
    entry.probe = current[link].probe;
    if (trace)
      $display("%0d %s takes %h, expect %h status %0d", cycle, in_name[link], in_desc[link],
               entry.desc, entry.status);
    expected[link].push_back(entry);
    holding[link] = 1'b0;
    presented[link] = 1'b0;
    accepted[link]++;
    last_accept_cycle[link] = cycle;
    if (first_accept_cycle[link] < 0) first_accept_cycle[link] = cycle;
    if (cycle >= window_start && cycle < window_end) window_count[link]++;
    if (burst_armed[link]) burst_length[link]++;
    input_stall[link] = 0;
  endfunction

  // READs that moved the PSNs by more than one, and resident READs sent to
  // the slow path for their steps
  function automatic void count_read(int link, pair_t pair, logic [1:0] status);
    half_t source;
    if (op_class(in_desc[link][OPCODE_HI:OPCODE_LO]) != CLASS_READ) return;
    if (!resident(pair, in_desc[link], link[0])) return;
    source = pair_half(pair, link[0]);
    if (steps_differ(pair, in_desc[link], link[0])) reads_unequal++;
    else if (status == STATUS_IN_SEQUENCE
             && read_step(in_desc[link][LENGTH_HI:LENGTH_LO], source[PMTU_HI:PMTU_LO]) > 24'd1)
      reads_advanced++;
  endfunction

  function automatic void take_output(int link);
    expect_t entry;
    int latency;
    output_stall[link] = 0;
    if (expected[link].size() == 0) begin
      fail($sformatf("%s delivers %h status %0d that was never accepted", out_name[link],
                     out_desc[link], out_status[link]));
      return;
    end
    entry = expected[link].pop_front();
    delivered[link]++;
    if (trace)
      $display("%0d %s gives %h status %0d", cycle, out_name[link], out_desc[link],
               out_status[link]);
    count_inflight(link, entry.source, -1);
    if (out_desc[link] !== entry.desc || out_status[link] !== entry.status)
      fail($sformatf("%s output %0d (accepted at cycle %0d from %h)\n    expected %h status %0d\n    seen     %h status %0d",
                     out_name[link], delivered[link], entry.accept_cycle, entry.source,
                     entry.desc, entry.status, out_desc[link], out_status[link]));
    latency = int'(cycle - entry.accept_cycle);
    if (entry.probe) begin
      probes++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("%s uncontended latency %0d cycles", out_name[link], latency));
    end
  endfunction

  function automatic void flush_core();
    for (int link = 0; link < LINKS; link++) begin
      expected[link].delete();
      output_stall[link] = 0;
      input_stall[link] = 0;
      prev_stalled[link] = 1'b0;
      first_accept_cycle[link] = -1;
    end
    for (int slice = 0; slice < 2; slice++)
      for (int index = 0; index < 512; index++) begin
        inflight_total[slice][index] = 0;
        for (int dir = 0; dir < 2; dir++) begin
          inflight_request[slice][dir][index] = 0;
          inflight_response[slice][dir][index] = 0;
        end
      end
    for (int link = 0; link < LINKS; link++) begin
      if (holding[link] && current[link].counted) count_inflight(link, current[link].desc, 1);
      for (int k = 0; k < pending[link].size(); k++)
        count_inflight(link, pending[link][k].desc, 1);
    end
    contexts.core_reset();
  endfunction

  // Core clock: transfers, checks, then the next stimulus
  always @(posedge clk_core) begin
    bit transfer;
    longint since;
    cycle++;

    for (int link = 0; link < LINKS; link++) begin
      if (checks_armed && !core_in_reset
          && ($isunknown(in_ready[link]) || $isunknown(out_valid[link])))
        fail($sformatf("unknown handshake on %s or %s", in_name[link], out_name[link]));

      if (in_valid[link] && in_ready[link] === 1'b1) accept_descriptor(link);
      else if (in_valid[link]) begin
        if (burst_armed[link]) burst_armed[link] = 1'b0;
        if (!core_in_reset && out_ready[link]) input_stall[link]++;
        else input_stall[link] = 0;
        if (input_stall[link] == INPUT_STALL_LIMIT)
          fail($sformatf("%s refuses for %0d cycles with its output ready", in_name[link],
                         INPUT_STALL_LIMIT));
      end

      transfer = checks_armed && out_valid[link] === 1'b1 && out_ready[link];
      if (checks_armed && !core_in_reset && prev_stalled[link]
          && (out_valid[link] !== 1'b1 || out_desc[link] !== prev_desc[link]
              || out_status[link] !== prev_status[link]))
        fail($sformatf("%s changed while stalled: %b %h %0d", out_name[link], out_valid[link],
                       out_desc[link], out_status[link]));
      if (checks_armed && out_valid[link] === 1'b1 && !transfer && expected[link].size() == 0)
        fail($sformatf("%s presents %h that was never accepted", out_name[link], out_desc[link]));
      if (transfer) take_output(link);
      else if (expected[link].size() != 0 && out_ready[link]) begin
        output_stall[link]++;
        if (output_stall[link] == OUTPUT_STALL_LIMIT)
          fail($sformatf("%s makes no progress for %0d ready cycles (%0d expected)",
                         out_name[link], OUTPUT_STALL_LIMIT, expected[link].size()));
      end
      prev_stalled[link] = out_valid[link] === 1'b1 && !out_ready[link];
      prev_desc[link] = out_desc[link];
      prev_status[link] = out_status[link];
    end

    // Reset window
    if (core_in_reset) begin
      since = cycle - core_fall_cycle;
      if (since == 3) flush_core();
      if (since >= 4) begin
        for (int link = 0; link < LINKS; link++) begin
          if (ready_seen[link]) continue;
          if (in_ready[link] === 1'b1) begin
            if (checks_armed && (!core_rose || cycle <= core_rise_cycle))
              fail($sformatf("%s ready while rst_core_n is low", in_name[link]));
            if (checks_armed && cycle > core_rise_cycle + 2 + SWEEP_BOUND)
              fail($sformatf("%s ready rose %0d cycles after reset", in_name[link],
                             cycle - core_rise_cycle - 1));
            ready_seen[link] = 1'b1;
            first_ready_cycle[link] = cycle;
          end else if (checks_armed && in_ready[link] !== 1'b0)
            fail($sformatf("%s ready unknown during reset", in_name[link]));
          if (checks_armed && out_valid[link] !== 1'b0)
            fail($sformatf("%s valid during reset", out_name[link]));
        end
        if (core_rose && cycle > core_rise_cycle + 3 + SWEEP_BOUND && ready_seen != '1) begin
          fail("input ready did not return after the initialization sweep");
          ready_seen = '1;
        end
        if (ready_seen == '1) begin
          core_in_reset = 1'b0;
          core_ready_time = $realtime;
        end
      end
    end

    // Next stimulus
    for (int link = 0; link < LINKS; link++) begin
      if (!holding[link]) begin
        if (pending[link].size() != 0) begin
          current[link] = pending[link].pop_front();
          holding[link] = 1'b1;
        end else if (gen_mode[link] != GEN_OFF && gen_left[link] != 0) begin
          current[link].generated = 1'b1;
          current[link].counted = 1'b0;
          current[link].probe = 1'b0;
          current[link].gap = chance(gen_gap_percent[link]) ? int'(1 + random_below(6)) : 0;
          holding[link] = 1'b1;
          if (gen_left[link] > 0) gen_left[link]--;
        end
        if (holding[link]) gap_left[link] = current[link].gap;
      end
      if (holding[link] && !presented[link]) begin
        if (gap_left[link] > 0) gap_left[link]--;
        else if (!current[link].generated || generate_descriptor(link, current[link])) begin
          current[link].generated = 1'b0;
          next_desc[link] = resolve(link, current[link]);
          presented[link] = 1'b1;
          if (!current[link].counted) count_inflight(link, next_desc[link], 1);
          current[link].counted = 1'b1;
        end
      end
      case (ready_mode[link])
        READY_ON: next_ready[link] = 1'b1;
        READY_OFF: next_ready[link] = 1'b0;
        default: next_ready[link] = chance(ready_percent[link]);
      endcase
    end
  end

  always @(posedge clk_core) begin
    #(CORE_HOLD_NS);
    for (int link = 0; link < LINKS; link++) begin
      in_valid[link] = presented[link];
      in_desc[link] = next_desc[link];
      out_ready[link] = next_ready[link];
    end
  end

  // Register port protocol
  bit reg_checks_armed = 1'b0;
  bit reg_prev_ack = 1'b0;
  int reg_low_edges = 0;

  always @(posedge clk_reg) begin
    reg_cycle++;
    if (rst_reg_n === 1'b0) reg_low_edges++;
    else reg_low_edges = 0;
    if (reg_checks_armed) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b1) begin
        if (reg_prev_ack) fail("reg_ack high for two cycles");
        if (reg_req !== 1'b1) fail("reg_ack without a request");
        if (reg_low_edges >= 4) fail("reg_ack during the register-port reset");
      end
    end
    reg_prev_ack = reg_ack === 1'b1;
  end

  // Slice clock gating, seen at the memories' clock pins. The bound holds
  // only with both outputs of the slice ready, so a cycle in which one is
  // low suspends the check until the slice is next active.
  typedef enum int {ACTIVE_DESCRIPTOR, ACTIVE_COMMAND, ACTIVE_RESET} activity_t;

  int ram_slice [$];
  bit rams_mapped = 1'b0;
  longint ram_edges [2] = '{default: 0};
  longint slice_active_cycle [2] = '{default: 0};
  activity_t slice_active_kind [2] = '{default: ACTIVE_RESET};
  bit slice_watched [2] = '{default: 1'b0};
  int slice_close_max [2] = '{default: 0};
  int slice_quiet [2][3] = '{default: '{default: 0}};
  int command_slice = -1;
  bit command_acknowledged = 1'b0;
  bit command_reset = 1'b0;
  bit command_open [2] = '{default: 1'b0};

  // The instance path of a memory names its slice in the RTL and in every netlist
  function automatic int slice_of_memory(string name);
    int slice;
    slice = -1;
    for (int k = 0; k + 6 <= name.len(); k++)
      for (int candidate = 0; candidate < 2; candidate++)
        if (name.substr(k, k + 5) == $sformatf("slice%0d", candidate)) begin
          if (slice >= 0 && slice != candidate) return -1;
          slice = candidate;
        end
    return slice;
  endfunction

  function automatic void map_memories();
    int count [2];
    count = '{0, 0};
    for (int k = 0; k < qpx_ram_clock::names.size(); k++) begin
      ram_slice.push_back(slice_of_memory(qpx_ram_clock::names[k]));
      if (ram_slice[k] < 0)
        fail($sformatf("memory %s belongs to no slice", qpx_ram_clock::names[k]));
      else count[ram_slice[k]]++;
    end
    if (count[0] != 4 || count[1] != 4)
      fail($sformatf("%0d and %0d memories in slices 0 and 1, 4 each expected", count[0],
                     count[1]));
    rams_mapped = 1'b1;
  endfunction

  function automatic longint slice_ram_edges(int slice);
    longint total;
    total = 0;
    for (int k = 0; k < ram_slice.size(); k++)
      if (ram_slice[k] == slice) total += qpx_ram_clock::edges[k];
    return total;
  endfunction

  function automatic string activity_name(activity_t kind);
    case (kind)
      ACTIVE_DESCRIPTOR: return "descriptor";
      ACTIVE_COMMAND: return "command";
      default: return "core reset";
    endcase
  endfunction

  function automatic bit command_requested();
    return reg_req === 1'b1 && reg_we === 1'b1 && reg_addr === ADDR_COMMAND;
  endfunction

  // Sampled on the falling edge, when the memories have counted the gated
  // edges of the rising one. A COMMAND transfer counts as activity of its
  // slice until reg_ack, which comes after the core has dropped busy. One
  // that ends without reg_ack, or that meets a core reset and may run again
  // after the sweep, stays open until a later command is acknowledged,
  // because the register side starts a command only once the core is idle.
  always @(negedge clk_core) begin
    longint edges;
    longint since;
    bit active;
    activity_t kind;

    if (command_requested()) begin
      if (command_slice < 0) begin
        command_slice = int'(reg_wdata[9]);
        command_acknowledged = 1'b0;
        command_reset = 1'b0;
      end
      command_open[command_slice] = 1'b1;
      if (reg_ack === 1'b1) command_acknowledged = 1'b1;
      if (rst_core_n !== 1'b1) command_reset = 1'b1;
    end else if (command_slice >= 0) begin
      if (command_acknowledged && !command_reset) command_open = '{default: 1'b0};
      command_slice = -1;
    end

    if (rams_mapped) begin
      for (int slice = 0; slice < 2; slice++) begin
        active = 1'b1;
        if (core_in_reset) kind = ACTIVE_RESET;
        else if (command_open[slice]) kind = ACTIVE_COMMAND;
        else if (in_valid[2 * slice] || in_valid[2 * slice + 1]
                 || last_accept_cycle[2 * slice] == cycle
                 || last_accept_cycle[2 * slice + 1] == cycle) kind = ACTIVE_DESCRIPTOR;
        else active = 1'b0;
        if (active) begin
          slice_active_cycle[slice] = cycle;
          slice_active_kind[slice] = kind;
          slice_watched[slice] = 1'b1;
        end
        if (out_ready[2 * slice] !== 1'b1 || out_ready[2 * slice + 1] !== 1'b1)
          slice_watched[slice] = 1'b0;

        edges = slice_ram_edges(slice);
        since = cycle - slice_active_cycle[slice];
        if (edges != ram_edges[slice] && slice_watched[slice]) begin
          if (since > slice_close_max[slice]) slice_close_max[slice] = int'(since);
          if (since > SLICE_GATE_BOUND) begin
            fail($sformatf("slice %0d memories clocked %0d cycles after its last %s, bound %0d",
                           slice, since, activity_name(slice_active_kind[slice]),
                           SLICE_GATE_BOUND));
            slice_watched[slice] = 1'b0;
          end
        end
        ram_edges[slice] = edges;
        if (slice_watched[slice] && since == 2 * SLICE_GATE_BOUND)
          slice_quiet[slice][slice_active_kind[slice]]++;
      end
    end
  end

  int last_reg_edges = 0;
  realtime last_ack_time = 0.0;
  bit reg_after_reset = 1'b1;
  int command_edges_max = 0;

  // One transfer. A register-port reset drops the request once the port
  // must have seen it, and the transfer then ends without an acknowledge.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input bit plain, output logic [31:0] rdata, output bit done);
    int edges;
    int low_edges;
    bit exact;
    edges = 0;
    low_edges = 0;
    done = 1'b0;
    rdata = 'x;
    exact = plain && !reg_after_reset && rst_reg_n === 1'b1;
    reg_after_reset = 1'b0;
    @(posedge clk_reg);
    #(REG_HOLD_NS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    forever begin
      @(posedge clk_reg);
      edges++;
      if (reg_ack === 1'b1) begin
        done = 1'b1;
        rdata = reg_rdata;
        last_ack_time = $realtime;
        break;
      end
      if (rst_reg_n === 1'b0) begin
        low_edges++;
        exact = 1'b0;
      end else low_edges = 0;
      if (low_edges >= 3) break;
      if (edges >= (exact ? 4 : COMMAND_LIMIT)) begin
        fail($sformatf("no reg_ack for %s of %h after %0d cycles", write ? "write" : "read",
                       addr, edges));
        break;
      end
    end
    #(REG_HOLD_NS);
    reg_req = 1'b0;
    last_reg_edges = edges;
    if (done && exact && edges != 2)
      fail($sformatf("access to %h acknowledged %0d cycles after its start", addr, edges - 1));
    if (done && write && rdata !== 32'd0) fail($sformatf("reg_rdata %h after a write", rdata));
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    reg_access(1'b1, addr, data, 1'b1, rdata, done);
    if (done) registers.write(addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [31:0] wanted;
    logic [31:0] mask;
    bit done;
    reg_access(1'b0, addr, 32'd0, 1'b1, data, done);
    if (!done) return;
    registers.read(addr, wanted, mask);
    if ((data & mask) !== (wanted & mask))
      fail($sformatf("read of %h gives %h, expected %h (mask %h)", addr, data, wanted, mask));
  endtask

  task automatic reg_check(logic [15:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  function automatic logic [31:0] command_word(int slice, int index, logic [1:0] op,
                                               logic [31:0] extra);
    return (extra & ~32'h000033ff) | {18'd0, op, 2'b00, 1'(slice), 9'(index)};
  endfunction

  // A command transfer. With apply clear the model is left for the caller.
  task automatic command(input int slice, input int index, input logic [1:0] op,
                         input bit apply, input logic [31:0] extra, output bit done);
    logic [31:0] word;
    logic [31:0] rdata;
    word = command_word(slice, index, op, extra);
    reg_access(1'b1, ADDR_COMMAND, word, 1'b0, rdata, done);
    if (done && last_reg_edges > command_edges_max) command_edges_max = last_reg_edges;
    if (trace)
      $display("%0d command %h %s after %0d register cycles", cycle, word,
               done ? "acknowledged" : "dropped", last_reg_edges);
    if (!done) return;
    if (apply) registers.write(ADDR_COMMAND, word);
    else begin
      registers.command = word;
      if (op != OP_INSTALL && op != OP_TEARDOWN) registers.set_readback('0, '0);
    end
  endtask

  task automatic run_command(int slice, int index, logic [1:0] op);
    bit done;
    command(slice, index, op, 1'b1, 32'd0, done);
    if (!done) fail($sformatf("command %0d on slice %0d pair %0d not acknowledged", op, slice,
                              index));
  endtask

  task automatic stage_pair(pair_t pair);
    for (int k = 0; k < 8; k++)
      if (!registers.stage_known[k] || registers.stage[k] !== pair[32*k +: 32])
        reg_write(ADDR_STAGE0 + 16'(k), pair[32*k +: 32]);
  endtask

  task automatic install(int slice, int index, pair_t pair);
    stage_pair(pair);
    run_command(slice, index, OP_INSTALL);
  endtask

  task automatic check_readback();
    for (int k = 0; k < 8; k++) reg_check(ADDR_READBACK0 + 16'(k));
  endtask

  task automatic check_pair(int slice, int index);
    run_command(slice, index, OP_READ);
    check_readback();
  endtask

  // Reads a pair whose state is one of a few outcomes and sets the model to it
  task automatic resolve_pair(input int slice, input int index, input pair_t first,
                              input bit allow_first, input pair_t second, input bit allow_second,
                              input bit allow_swept, output int outcome);
    pair_t seen;
    logic [31:0] data;
    bit done;
    outcome = -1;
    command(slice, index, OP_READ, 1'b0, 32'd0, done);
    if (!done) begin
      fail($sformatf("read of slice %0d pair %0d not acknowledged", slice, index));
      return;
    end
    for (int k = 0; k < 8; k++) begin
      reg_access(1'b0, ADDR_READBACK0 + 16'(k), 32'd0, 1'b1, data, done);
      seen[32*k +: 32] = data;
    end
    if (allow_first && seen === first) begin
      outcome = 0;
      contexts.set_pair(slice, index, first);
    end else if (allow_second && seen === second) begin
      outcome = 1;
      contexts.set_pair(slice, index, second);
    end else if (allow_swept && seen === '0) begin
      outcome = 2;
      contexts.set_pair(slice, index, '0);
    end else begin
      fail($sformatf("slice %0d pair %0d reads %h, allowed %s%h %s%h%s", slice, index, seen,
                     allow_first ? "" : "not ", first, allow_second ? "" : "not ", second,
                     allow_swept ? " or zero" : ""));
      return;
    end
    registers.set_readback(contexts.pairs[slice][index], '1);
  endtask

  // Pair set-up
  function automatic half_t random_half(logic [2:0] state = STATE_READY);
    return make_half(1'b1, 15'(random32()), 24'(random32()), 24'(random32()), 24'(random32()),
                     24'(random32()), 5'(random32()), 3'(random32()), state, 5'(random32()));
  endfunction

  // Three pairs in four get the same MTU on both sides, so that READs longer
  // than one MTU still advance the PSNs instead of all taking the slow path.
  function automatic pair_t random_pair();
    pair_t pair;
    logic [2:0] code;
    pair = {random_half(), random_half()};
    code = pair[PMTU_HI:PMTU_LO];
    if (chance(75))
      pair[HALF_W+PMTU_HI:HALF_W+PMTU_LO] = (code >= 3'd4) ? 3'(4 + random_below(4)) : code;
    return pair;
  endfunction

  // Pairs that differ only in the top word of each half need two staging writes.
  pair_t quick_base;

  function automatic pair_t quick_pair();
    pair_t pair;
    pair = quick_base;
    pair[127:96] = {1'b1, 31'(random32())};
    pair[255:224] = {1'b1, 31'(random32())};
    return pair;
  endfunction

  task automatic install_quick(int slice, int index);
    install(slice, index, quick_pair());
  endtask

  // Waiting
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit links_idle();
    for (int link = 0; link < LINKS; link++)
      if (pending[link].size() != 0 || holding[link] || expected[link].size() != 0
          || (gen_mode[link] != GEN_OFF && gen_left[link] != 0)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void stop_generators();
    for (int link = 0; link < LINKS; link++) gen_mode[link] = GEN_OFF;
  endfunction

  function automatic void all_ready(ready_mode_t mode);
    for (int link = 0; link < LINKS; link++) ready_mode[link] = mode;
  endfunction

  task automatic drain(int limit = 4000);
    int waited;
    waited = 0;
    all_ready(READY_ON);
    while (!links_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        for (int link = 0; link < LINKS; link++)
          $display("  %s: %0d pending, holding %0d, %0d expected", in_name[link],
                   pending[link].size(), holding[link], expected[link].size());
        fail("links did not drain");
        flush_links();
        return;
      end
    end
  endtask

  function automatic void flush_links();
    stop_generators();
    for (int link = 0; link < LINKS; link++) begin
      pending[link].delete();
      gen_left[link] = 0;
    end
  endfunction

  task automatic wait_accepted(int link, int limit = 2000);
    int waited;
    waited = 0;
    while (pending[link].size() != 0 || holding[link]) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s did not take its descriptors", in_name[link]));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int slice, int index, int limit = 3000);
    int waited;
    waited = 0;
    while (inflight_total[slice][index] != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        fail($sformatf("slice %0d pair %0d did not go quiet", slice, index));
        return;
      end
    end
  endtask

  task automatic wait_core_ready(int limit = 600);
    int waited;
    waited = 0;
    while (core_in_reset) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        fail("engine did not leave reset");
        return;
      end
    end
  endtask

  function automatic void set_pool(int link, int bank, int indices[$]);
    pool[2*link+bank] = indices;
    pool_next[2*link+bank] = 0;
  endfunction

  function automatic void start_generator(int link, gen_mode_t mode, int count = -1,
                                          int gap_percent = 0);
    gen_left[link] = count;
    gen_gap_percent[link] = gap_percent;
    gen_mode[link] = mode;
  endfunction

  // Windows of acceptance counting, in core cycles from now
  task automatic count_window(int delay, int length);
    for (int link = 0; link < LINKS; link++) window_count[link] = 0;
    window_start = cycle + delay;
    window_end = window_start + length;
    while (cycle <= window_end) @(posedge clk_core);
  endtask

  // Resets
  task automatic core_reset_pulse(int low_cycles, real phase = 0.3);
    @(posedge clk_core);
    #(core_period_ns * phase);
    rst_core_n = 1'b0;
    repeat (low_cycles) @(posedge clk_core);
    #(core_period_ns * phase);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int low_cycles, real phase = 3.0);
    @(posedge clk_reg);
    #(phase);
    rst_reg_n = 1'b0;
    repeat (low_cycles) @(posedge clk_reg);
    #(phase);
    rst_reg_n = 1'b1;
    registers.port_reset();
    reg_after_reset = 1'b1;
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(60.0);
    map_memories();
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
    @(posedge clk_reg);
    #(3.0);
    rst_reg_n = 1'b1;
    wait_core_ready();
    checks_armed = 1'b1;
    repeat (3) @(posedge clk_reg);
    reg_checks_armed = 1'b1;
    reg_after_reset = 1'b1;
    quick_base = random_pair();
    stage_pair(quick_base);
  endtask

  // Sets up pairs of a slice: even entries of the list are bank 0, odd ones bank 1
  task automatic install_set(int slice, int count, int first, bit full, output int indices[$]);
    indices = {};
    for (int k = 0; k < count; k++) begin
      int index;
      index = (first + 2 * (k / 2) * 17) % 512;
      index = (index & ~1) | (k % 2);
      indices.push_back(index);
      if (full) install(slice, index, random_pair());
      else install_quick(slice, index);
    end
  endtask

  // Pairs of one bank only, for streams that must fill the write-back buffer
  // with distinct pairs
  task automatic install_bank_set(int slice, int count, int first, int bank,
                                  output int indices[$]);
    indices = {};
    for (int k = 0; k < count; k++) begin
      indices.push_back(((first + 2 * k) % 512 & ~1) | bank);
      install_quick(slice, indices[k]);
    end
  endtask

  function automatic void split_banks(int indices[$], output int bank0[$], output int bank1[$]);
    bank0 = {};
    bank1 = {};
    foreach (indices[k]) begin
      if (indices[k] % 2 == 0) bank0.push_back(indices[k]);
      else bank1.push_back(indices[k]);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Sustained workload and figures
  task automatic test_workload();
    int own [2][$];
    int other [2][$];
    int same [2][$];
    int bank0 [$];
    int bank1 [$];
    int rate;
    int rate_min;
    int length;
    int burst;
    int full_start;
    int full_end;
    int idle_start;
    int idle_end;

    for (int slice = 0; slice < 2; slice++) begin
      install_set(slice, 8, 6, 1'b0, own[slice]);
      install_set(slice, 8, 300, 1'b0, other[slice]);
      install_bank_set(slice, 24, 120, 0, same[slice]);
    end
    for (int slice = 0; slice < 2; slice++) begin
      split_banks(own[slice], bank0, bank1);
      set_pool(2 * slice, 0, bank0);
      set_pool(2 * slice, 1, bank1);
      split_banks(other[slice], bank0, bank1);
      set_pool(2 * slice + 1, 0, bank0);
      set_pool(2 * slice + 1, 1, bank1);
    end
    rate_min = 100;

    // One input link alone
    for (int dir = 0; dir < 2; dir++) begin
      for (int slice = 0; slice < 2; slice++) start_generator(2 * slice + dir, GEN_ALTERNATE);
      count_window(30, 600);
      for (int slice = 0; slice < 2; slice++) begin
        rate = window_count[2 * slice + dir] * 100 / 600;
        $display("one link %s: %0d descriptors per 100 cycles", in_name[2 * slice + dir], rate);
        if (rate < rate_min) rate_min = rate;
      end
      stop_generators();
      drain();
    end

    // Both input links: full-load window. Each link keeps to one bank so that
    // the admitted stream alternates whenever the two links share the slot.
    for (int slice = 0; slice < 2; slice++) begin
      gen_bank[2 * slice] = 0;
      gen_bank[2 * slice + 1] = 1;
      start_generator(2 * slice, GEN_SAME_BANK);
      start_generator(2 * slice + 1, GEN_SAME_BANK);
    end
    core_cycles(30);
    length = int'($ceil(2100.0 / core_period_ns));
    full_start = $rtoi($realtime) + 1;
    count_window(1, length);
    full_end = $rtoi($realtime);
    for (int slice = 0; slice < 2; slice++) begin
      rate = (window_count[2 * slice] + window_count[2 * slice + 1]) * 100 / length;
      $display("two links of slice %0d: %0d descriptors per 100 cycles", slice, rate);
      if (rate < rate_min) rate_min = rate;
    end
    stop_generators();
    drain();

    // Idle window
    core_cycles(20);
    idle_start = $rtoi($realtime) + 1;
    #(2100.0);
    idle_end = $rtoi($realtime);

    // Uncontended latency
    for (int link = 0; link < LINKS; link++)
      for (int k = 0; k < 3; k++) begin
        item_t item;
        case (k)
          0: item = in_sequence(link, pool[2 * link][0]);
          1: item = new_item(link, pool[2 * link + 1][0], response_opcode(), PSN_FROM_NPSN,
                             24'hffffff);
          default: item = new_item(link, pool[2 * link][1], slow_opcode(), PSN_FIXED, 24'd0);
        endcase
        item.probe = 1'b1;
        push(link, item);
        drain();
        core_cycles(20);
      end

    // Same-bank burst from idle, over distinct pairs
    for (int slice = 0; slice < 2; slice++) begin
      set_pool(2 * slice, 0, same[slice]);
      burst_length[2 * slice] = 0;
      burst_armed[2 * slice] = 1'b1;
      gen_bank[2 * slice] = 0;
      start_generator(2 * slice, GEN_SAME_BANK, 200);
    end
    drain();
    burst = burst_length[0] < burst_length[2] ? burst_length[0] : burst_length[2];
    burst_armed = '{default: 1'b0};
    for (int slice = 0; slice < 2; slice++)
      if (burst_length[2 * slice] < SAME_BANK_BURST)
        fail($sformatf("same-bank burst on %s took %0d at full rate, at least %0d expected",
                       in_name[2 * slice], burst_length[2 * slice], SAME_BANK_BURST));

    $display("FIGURE alt_bank_rate_pct %0d", rate_min);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE full_start_ns %0d", full_start);
    $display("FIGURE full_end_ns %0d", full_end);
    $display("FIGURE idle_start_ns %0d", idle_start);
    $display("FIGURE idle_end_ns %0d", idle_end);
    $display("FIGURE same_bank_burst %0d", burst);
    if (probes != 12) fail($sformatf("%0d latency probes measured", probes));
  endtask

  //--------------------------------------------------------------------------
  // Forwarding and write-back hazards
  task automatic distance_sequence(int link, int target, int fillers[$], int distance,
                                   bit reads);
    item_t item;
    item = reads ? new_item(link, target, 8'h0c, PSN_FROM_EPSN, 24'd0, random_length())
                 : in_sequence(link, target);
    push(link, item);
    for (int k = 0; k < distance - 1; k++)
      push(link, in_sequence(link, fillers[k % fillers.size()]));
    item = reads ? new_item(link, target, 8'h0c, PSN_FROM_EPSN, 24'd0, random_length())
                 : in_sequence(link, target);
    push(link, item);
  endtask

  task automatic test_hazard();
    int indices [2][$];
    int bank [2][$];
    int background [$];
    int stream [2][$];
    int revisit_sizes [4] = '{2, 5, 9, 13};
    int target;
    int fillers [$];

    for (int slice = 0; slice < 2; slice++) begin
      install_set(slice, 16, 40, 1'b1, indices[slice]);
      install_set(slice, 8, 200, 1'b0, background);
      install_bank_set(slice, 16, 320, 0, stream[0]);
      install_bank_set(slice, 16, 320, 1, stream[1]);
    end

    for (int slice = 0; slice < 2; slice++) begin
      split_banks(indices[slice], bank[0], bank[1]);

      // Same index at distance 1 to 5 on one link, fillers in either bank
      for (int dir = 0; dir < 2; dir++)
        for (int pass = 0; pass < 2; pass++)
          for (int distance = 1; distance <= 5; distance++)
            for (int filler_bank = 0; filler_bank < 2; filler_bank++) begin
              int link;
              link = 2 * slice + dir;
              target = bank[0][distance % 4];
              fillers = {};
              for (int k = 0; k < bank[filler_bank].size(); k++)
                if (bank[filler_bank][k] != target) fillers.push_back(bank[filler_bank][k]);
              distance_sequence(link, target, fillers, distance, pass == 1);
              distance_sequence(link, bank[1][distance % 4], bank[filler_bank][4:7], distance,
                                pass == 1);
            end
      drain();

      // The same mixed with random traffic on the other link and the other slice
      set_pool(2 * slice + 1, 0, bank[0][4:7]);
      set_pool(2 * slice + 1, 1, bank[1][4:7]);
      start_generator(2 * slice + 1, GEN_RANDOM, -1, 20);
      for (int link = 2 * (1 - slice); link < 2 * (1 - slice) + 2; link++) begin
        split_banks(background, bank[0], bank[1]);
        set_pool(link, 0, bank[0]);
        set_pool(link, 1, bank[1]);
        start_generator(link, GEN_RANDOM, -1, 30);
      end
      split_banks(indices[slice], bank[0], bank[1]);
      for (int distance = 1; distance <= 5; distance++)
        for (int filler_bank = 0; filler_bank < 2; filler_bank++)
          distance_sequence(2 * slice, bank[filler_bank][distance % 4],
                            bank[filler_bank][0:3], distance, distance == 3);
      wait_accepted(2 * slice);
      stop_generators();
      drain();

      // Across the two links: a request on one side, then a response on the
      // other side of the same pair a few admissions later
      for (int dir = 0; dir < 2; dir++)
        for (int distance = 1; distance <= 5; distance++) begin
          target = bank[distance % 2][distance % 4];
          push(2 * slice + dir, in_sequence(2 * slice + dir, target));
          push(2 * slice + 1 - dir, new_item(2 * slice + 1 - dir, target, response_opcode(),
                                             PSN_FROM_NPSN, 24'hffffff, 32'd0, distance));
          drain();
          push(2 * slice + dir, new_item(2 * slice + dir, target, 8'h0c, PSN_FROM_EPSN, 24'd0,
                                         32'd5000));
          push(2 * slice + 1 - dir, new_item(2 * slice + 1 - dir, target, response_opcode(),
                                             PSN_FROM_NPSN, 24'hffffff, 32'd0, distance));
          drain();
        end

      // A command between two descriptors of the pair, with a same-bank stream
      // on the other link keeping the write-back entries busy
      for (int stream_bank = 0; stream_bank < 2; stream_bank++)
        for (int op = 0; op < 3; op++) begin
          target = bank[0][op];
          set_pool(2 * slice + 1, 0, stream[stream_bank]);
          gen_bank[2 * slice + 1] = 0;
          start_generator(2 * slice + 1, GEN_SAME_BANK);
          core_cycles(20);
          push(2 * slice, in_sequence(2 * slice, target));
          wait_quiet(slice, target);
          case (op)
            0: run_command(slice, target, OP_READ);
            1: install(slice, target, random_pair());
            default: run_command(slice, target, OP_TEARDOWN);
          endcase
          push(2 * slice, in_sequence(2 * slice, target));
          push(2 * slice, in_sequence(2 * slice, target));
          wait_quiet(slice, target);
          if (op == 0) check_readback();
          stop_generators();
          drain();
          if (op == 2) install(slice, target, random_pair());
          check_pair(slice, target);
        end

      // Same-bank streams that come back to their pairs while the write-back
      // entries of those pairs may still be dirty
      foreach (revisit_sizes[k]) begin
        int size;
        size = revisit_sizes[k];
        set_pool(2 * slice, 0, stream[0][0:size-1]);
        set_pool(2 * slice + 1, 0, stream[0][size:15]);
        gen_bank[2 * slice] = 0;
        gen_bank[2 * slice + 1] = 0;
        start_generator(2 * slice, GEN_SAME_BANK, 200);
        if (k % 2 == 1) start_generator(2 * slice + 1, GEN_SAME_BANK, 100);
        ready_mode[2 * slice] = (k == 3) ? READY_RANDOM : READY_ON;
        ready_percent[2 * slice] = 50;
        while (gen_left[2 * slice] != 0) @(posedge clk_core);
        drain();
      end
      check_pair(slice, stream[0][0]);

      // X, then n other pairs of the same bank, then X again; later the next
      // PSN of X must still be in sequence
      for (int same = 0; same < 2; same++)
        for (int others = 1; others <= 6; others++)
          for (int dir = 0; dir < 2; dir++) begin
            int link;
            link = 2 * slice + dir;
            target = bank[same][0];
            push(link, in_sequence(link, target));
            for (int k = 0; k < others; k++) push(link, in_sequence(link, bank[same][1 + k]));
            push(link, in_sequence(link, target));
            push(link, in_sequence(link, target, 60));
            drain();
            if (others == 3) check_pair(slice, target);
          end
    end
  endtask

  //--------------------------------------------------------------------------
  // Link flow control
  task automatic test_flow();
    int indices [2][$];
    int bank0 [$];
    int bank1 [$];
    int count;

    for (int slice = 0; slice < 2; slice++) begin
      install_set(slice, 12, 10, 1'b0, indices[slice]);
      split_banks(indices[slice], bank0, bank1);
      set_pool(2 * slice, 0, bank0[0:2]);
      set_pool(2 * slice, 1, bank1[0:2]);
      set_pool(2 * slice + 1, 0, bank0[3:5]);
      set_pool(2 * slice + 1, 1, bank1[3:5]);
    end

    // One link alone takes a descriptor at every edge
    for (int dir = 0; dir < 2; dir++) begin
      for (int slice = 0; slice < 2; slice++) start_generator(2 * slice + dir, GEN_ALTERNATE);
      count_window(30, 200);
      stop_generators();
      for (int slice = 0; slice < 2; slice++)
        if (window_count[2 * slice + dir] != 200)
          fail($sformatf("%s alone took %0d descriptors in 200 cycles", in_name[2 * slice + dir],
                         window_count[2 * slice + dir]));
      drain();
    end

    // Both links: split banks, alternating on both, and the same bank on both
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int link = 0; link < LINKS; link++) begin
        gen_bank[link] = (pattern == 0) ? link % 2 : 0;
        start_generator(link, pattern == 1 ? GEN_ALTERNATE : GEN_SAME_BANK, 150);
      end
      drain();
    end

    // Long stretches of back-pressure on every output, then release
    all_ready(READY_OFF);
    for (int link = 0; link < LINKS; link++) start_generator(link, GEN_ALTERNATE);
    core_cycles(400);
    all_ready(READY_ON);
    core_cycles(100);
    stop_generators();
    drain();

    // A stalled direction leaves the other one running
    for (int slice = 0; slice < 2; slice++) begin
      ready_mode[2 * slice] = READY_OFF;
      start_generator(2 * slice, GEN_ALTERNATE);
      core_cycles(100);
      start_generator(2 * slice + 1, GEN_ALTERNATE);
      count_window(20, 300);
      count = window_count[2 * slice + 1];
      $display("%s runs at %0d per 100 cycles while %s is stalled", in_name[2 * slice + 1],
               count / 3, out_name[2 * slice]);
      if (count < 150)
        fail($sformatf("%s took %0d descriptors in 300 cycles while %s was stalled",
                       in_name[2 * slice + 1], count, out_name[2 * slice]));
      stop_generators();
      drain();
    end

    // Random ready on every output with random traffic
    for (int slice = 0; slice < 2; slice++) begin
      split_banks(indices[slice], bank0, bank1);
      set_pool(2 * slice, 0, bank0);
      set_pool(2 * slice, 1, bank1);
      set_pool(2 * slice + 1, 0, bank0);
      set_pool(2 * slice + 1, 1, bank1);
    end
    foreach (ready_percent[link]) ready_percent[link] = 50;
    all_ready(READY_RANDOM);
    for (int link = 0; link < LINKS; link++) start_generator(link, GEN_RANDOM, 400, 10);
    core_cycles(600);
    foreach (ready_percent[link]) ready_percent[link] = (link % 2) ? 90 : 10;
    core_cycles(900);
    stop_generators();
    drain();

    // Idle gaps of 1 to 50 cycles before single descriptors
    for (int gap = 1; gap <= 50; gap++)
      for (int link = 0; link < LINKS; link++)
        push(link, new_item(link, pool[2 * link + gap % 2][(gap + 3 * (link % 2)) % 6],
                            (gap % 5 == 0) ? response_opcode() : request_opcode(),
                            (gap % 5 == 0) ? PSN_FROM_NPSN : PSN_FROM_EPSN,
                            (gap % 5 == 0) ? 24'hffffff : 24'd0, 32'd0, gap));
    drain(4000);

    // Outputs held not ready across idle
    all_ready(READY_OFF);
    for (int link = 0; link < LINKS; link++)
      for (int k = 0; k < 3; k++) push(link, in_sequence(link, pool[2 * link + k % 2][k]));
    core_cycles(150);
    foreach (ready_mode[link]) ready_mode[link] = (link % 2) ? READY_ON : READY_RANDOM;
    ready_percent = '{default: 30};
    drain();

    // Output slots across an idle slice: descriptors wait on a stalled output,
    // the slice goes idle, and the link must keep working once ready rises
    foreach (pending[link]) begin
      int counts [4] = '{7, 1, 12, 30};
      for (int n = 0; n < ((link == 0) ? 4 : 1); n++) begin
        ready_mode[link] = READY_OFF;
        for (int k = 0; k < counts[n]; k++)
          push(link, in_sequence(link, pool[2 * link + k % 2][k % 3]));
        while (cycle - last_accept_cycle[link] < 50 || pending[link].size() == counts[n])
          @(posedge clk_core);
        core_cycles(50);
        ready_mode[link] = READY_ON;
        drain();
        ready_mode[link] = READY_RANDOM;
        ready_percent[link] = 60;
        start_generator(link, GEN_ALTERNATE, 100);
        while (gen_left[link] != 0) @(posedge clk_core);
        drain();
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Translation rules
  localparam int BASIC = 20;
  localparam int WRAP = 21;
  localparam int LONELY = 45;
  localparam int MTU_FIRST = 64;

  // One pair for every combination of IB and RoCE path MTU codes
  function automatic int mtu_index(logic [2:0] ib_code, logic [2:0] roce_code);
    return MTU_FIRST + 8 * int'(ib_code) + int'(roce_code);
  endfunction

  task automatic translate_setup(int slice);
    pair_t pair;
    pair_t base;
    half_t ib;
    half_t roce;

    // Equal MTUs, so that READs on this pair test the PSN window
    pair = random_pair();
    pair[HALF_W+PMTU_HI:HALF_W+PMTU_LO] = pair[PMTU_HI:PMTU_LO];
    install(slice, BASIC, pair);
    ib = make_half(1'b1, 15'(random32()), 24'(random32()), 24'hfffffe, 24'hfffffd, 24'hfffff0,
                   5'd17, 3'd3, STATE_READY, 5'd0);
    roce = make_half(1'b1, 15'(random32()), 24'(random32()), 24'hffffff, 24'hfffffe, 24'hffffff,
                     5'd4, 3'd1, STATE_READY, 5'h1f);
    install(slice, WRAP, {roce, ib});

    // The MTU pairs differ from one base in the low word of each half, which
    // keeps their staging to two writes.
    base = random_pair();
    for (int ib_code = 0; ib_code < 8; ib_code++)
      for (int roce_code = 0; roce_code < 8; roce_code++) begin
        pair = base;
        pair[PMTU_HI:PMTU_LO] = 3'(ib_code);
        pair[HALF_W+PMTU_HI:HALF_W+PMTU_LO] = 3'(roce_code);
        install(slice, mtu_index(3'(ib_code), 3'(roce_code)), pair);
      end

    for (int k = 0; k < 5; k++) begin
      pair = random_pair();
      case (k)
        0: pair[STATE_HI:STATE_LO] = 3'd0;
        1: pair[HALF_W+STATE_HI:HALF_W+STATE_LO] = 3'd2;
        2: pair[VALID_BIT] = 1'b0;
        3: pair[HALF_W+VALID_BIT] = 1'b0;
        default: begin
          pair[STATE_HI:STATE_LO] = 3'd7;
          pair[HALF_W+STATE_HI:HALF_W+STATE_LO] = 3'd5;
        end
      endcase
      install(slice, 40 + k, pair);
    end
    install(slice, 46, random_pair());
    run_command(slice, 46, OP_TEARDOWN);
  endtask

  task automatic translate_link(int link);
    item_t item;
    logic [23:0] windows [5] = '{24'd0, 24'd1, 24'h7fffff, 24'h800000, 24'hffffff};
    longint unsigned ib_mtu;
    longint unsigned roce_mtu;
    longint unsigned smaller;
    longint unsigned larger;
    logic [31:0] lengths [12];
    int index;

    // Every opcode of the transport, then the other transports
    for (int op = 0; op < 32; op++) begin
      case (op_class(8'(op)))
        CLASS_REQUEST: item = new_item(link, BASIC, 8'(op), PSN_FROM_EPSN, 24'd0);
        CLASS_READ: item = new_item(link, BASIC, 8'(op), PSN_FROM_EPSN, 24'd0, 32'd700);
        CLASS_RESPONSE: item = new_item(link, BASIC, 8'(op), PSN_FROM_NPSN, 24'hffffff);
        default: item = new_item(link, BASIC, 8'(op), PSN_FROM_EPSN, 24'd0);
      endcase
      push(link, item);
    end
    for (int transport = 1; transport < 8; transport++) begin
      push(link, new_item(link, BASIC, {3'(transport), 5'h04}, PSN_FROM_EPSN, 24'd0));
      push(link, new_item(link, BASIC, {3'(transport), 5'h11}, PSN_FROM_NPSN, 24'hffffff));
      push(link, in_sequence(link, BASIC));
    end

    // Responses and slow-path descriptors that carry the expected request PSN
    for (int k = 0; k < 4; k++) begin
      push(link, new_item(link, BASIC, response_opcode(), PSN_FROM_EPSN, 24'd0));
      push(link, new_item(link, BASIC, slow_opcode(), PSN_FROM_EPSN, 24'd0));
      push(link, in_sequence(link, BASIC));
    end

    // Window boundaries, each followed by an in-sequence request
    foreach (windows[k]) begin
      push(link, new_item(link, BASIC, request_opcode(), PSN_FROM_EPSN, windows[k]));
      push(link, in_sequence(link, BASIC));
      push(link, new_item(link, BASIC, 8'h0c, PSN_FROM_EPSN, windows[k], 32'd3000));
      push(link, new_item(link, BASIC, response_opcode(), PSN_FROM_NPSN, windows[k]));
    end
    for (int k = 0; k < 20; k++) begin
      push(link, new_item(link, BASIC, request_opcode(), PSN_FROM_EPSN,
                          24'd0 - 24'(1 + random_below(1 << 23))));
      push(link, new_item(link, BASIC, request_opcode(), PSN_FROM_EPSN,
                          24'(1 + random_below((1 << 23) - 1))));
      push(link, new_item(link, BASIC, response_opcode(), PSN_FROM_NPSN, 24'(random32())));
    end

    // PSN wrap
    for (int k = 0; k < 4; k++) begin
      push(link, in_sequence(link, WRAP));
      push(link, new_item(link, WRAP, response_opcode(), PSN_FROM_NPSN, 24'hffffff));
    end
    push(link, new_item(link, WRAP, 8'h0c, PSN_FROM_EPSN, 24'd0, 32'd70000));
    push(link, in_sequence(link, WRAP));
    push(link, new_item(link, WRAP, 8'h0c, PSN_FROM_EPSN, 24'd0, 32'hffffffff));
    push(link, in_sequence(link, WRAP));

    // READ steps for every pair of path MTU codes, at the edges of both MTUs.
    // Lengths above the smaller of two different MTUs give unequal steps.
    for (int ib_code = 0; ib_code < 8; ib_code++)
      for (int roce_code = 0; roce_code < 8; roce_code++) begin
        index = mtu_index(3'(ib_code), 3'(roce_code));
        ib_mtu = mtu_bytes(3'(ib_code));
        roce_mtu = mtu_bytes(3'(roce_code));
        smaller = (ib_mtu < roce_mtu) ? ib_mtu : roce_mtu;
        larger = (ib_mtu < roce_mtu) ? roce_mtu : ib_mtu;
        lengths = '{32'd0, 32'd1, 32'(smaller - 1), 32'(smaller), 32'(smaller + 1),
                    32'(larger - 1), 32'(larger), 32'(larger + 1), 32'(2 * larger),
                    32'(2 * larger + 1), 32'h80000000, 32'hffffffff};
        foreach (lengths[j]) begin
          push(link, new_item(link, index, 8'h0c, PSN_FROM_EPSN, 24'd0, lengths[j]));
          push(link, in_sequence(link, index));
        end
        push(link, new_item(link, index, 8'h0c, PSN_FROM_EPSN, 24'hffffff, 32'(larger + 1)));
        push(link, new_item(link, index, 8'h0c, PSN_FROM_EPSN, 24'd1, 32'(larger + 1)));
        push(link, in_sequence(link, index));
      end

    // Syndromes of responses
    for (int code = 0; code < 8; code++)
      for (int k = 0; k < 3; k++) begin
        item = new_item(link, BASIC, response_opcode(), PSN_FROM_NPSN,
                        24'd0 - 24'(1 + random_below(8)));
        item.desc[SYNDROME_HI:SYNDROME_LO] = {3'(code), 5'(random32())};
        push(link, item);
      end

    // Not resident
    for (int index = 40; index <= 46; index++) begin
      push(link, new_item(link, index, request_opcode(), PSN_FROM_EPSN, 24'd0));
      push(link, new_item(link, index, 8'h0c, PSN_FROM_EPSN, 24'd0, 32'd9000));
      push(link, new_item(link, index, response_opcode(), PSN_FROM_NPSN, 24'hffffff));
      push(link, new_item(link, index, slow_opcode(), PSN_FIXED, 24'd0));
    end
    for (int bit_position = 0; bit_position < 15; bit_position++) begin
      item = in_sequence(link, BASIC);
      item.desc[QPN_LO + INDEX_W + bit_position] = ~item.desc[QPN_LO + INDEX_W + bit_position];
      push(link, item);
      item = new_item(link, BASIC, response_opcode(), PSN_FROM_NPSN, 24'hffffff);
      item.desc[QPN_LO + INDEX_W + bit_position] = ~item.desc[QPN_LO + INDEX_W + bit_position];
      push(link, item);
    end
    push(link, in_sequence(link, BASIC));
    push(link, new_item(link, LONELY + 100, request_opcode(), PSN_FROM_EPSN, 24'd0));
  endtask

  task automatic test_translate();
    for (int slice = 0; slice < 2; slice++) translate_setup(slice);
    for (int dir = 0; dir < 2; dir++) begin
      for (int slice = 0; slice < 2; slice++) translate_link(2 * slice + dir);
      drain(20000);
    end
    for (int slice = 0; slice < 2; slice++) begin
      check_pair(slice, BASIC);
      check_pair(slice, WRAP);
      check_pair(slice, mtu_index(3'd5, 3'd6));
      check_pair(slice, mtu_index(3'd1, 3'd3));
    end
  endtask

  //--------------------------------------------------------------------------
  // Register port
  task automatic test_regs();
    logic [15:0] reserved [$];
    int installed [$];
    int slices [$];
    int indices [2][$];
    int bank0 [$];
    int bank1 [$];
    int target;
    int slowest;
    int stream [2][$];
    bit done;

    // Plain registers after reset
    reg_check(ADDR_COMMAND);
    reg_check(ADDR_STATUS);
    for (int k = 0; k < 8; k++) begin
      reg_write(ADDR_STAGE0 + 16'(k), 32'hffffffff);
      reg_check(ADDR_STAGE0 + 16'(k));
      reg_write(ADDR_STAGE0 + 16'(k), 32'h00000000);
      reg_check(ADDR_STAGE0 + 16'(k));
    end
    for (int k = 0; k < 8; k++) reg_write(ADDR_STAGE0 + 16'(k), 32'h01020304 * (k + 1) ^ random32());
    for (int k = 0; k < 8; k++) reg_check(ADDR_STAGE0 + 16'(k));
    install(1, 77, registers.stage_pair());
    run_command(1, 77, OP_READ);
    check_readback();

    // Reserved addresses, READBACK and STATUS take no writes
    for (int address = 16'h0009; address < 16'h0010; address++) reserved.push_back(16'(address));
    for (int address = 16'h0019; address < 16'h0020; address++) reserved.push_back(16'(address));
    for (int position = 5; position < 16; position++) begin
      reserved.push_back(16'(1 << position));
      reserved.push_back(16'((1 << position) | 16'h0008));
      reserved.push_back(16'((1 << position) | 16'h0013));
      reserved.push_back(16'((1 << position) | 16'h0018));
    end
    reserved.push_back(16'hffff);
    foreach (reserved[k]) begin
      reg_write(reserved[k], random32() | 32'h1);
      reg_check(reserved[k]);
    end
    for (int k = 0; k < 8; k++) begin
      reg_write(ADDR_READBACK0 + 16'(k), ~registers.readback[k]);
      reg_check(ADDR_READBACK0 + 16'(k));
    end
    reg_write(ADDR_STATUS, 32'hffffffff);
    reg_check(ADDR_STATUS);
    for (int k = 0; k < 8; k++) reg_check(ADDR_STAGE0 + 16'(k));
    reg_check(ADDR_COMMAND);

    // COMMAND keeps bits outside its fields, and operation 3 reads
    command(1, 77, 2'd3, 1'b1, 32'hfffec400, done);
    reg_check(ADDR_COMMAND);
    check_readback();
    command(0, 5, 2'd0, 1'b1, 32'h5555c800, done);
    reg_check(ADDR_COMMAND);
    check_readback();

    // Read-back of installed and torn-down pairs
    for (int k = 0; k < 12; k++) begin
      int slice;
      int index;
      slice = k % 2;
      index = int'(random_below(512));
      if (slice == 1 && index == 77) index = 78;
      install(slice, index, random_pair());
      installed.push_back(index);
      slices.push_back(slice);
    end
    foreach (installed[k]) begin
      check_pair(slices[k], installed[k]);
      install(slices[k], installed[k], random_pair());
      check_readback();
    end
    for (int k = 0; k < 12; k += 3) begin
      run_command(slices[k], installed[k], OP_TEARDOWN);
      check_readback();
      check_pair(slices[k], installed[k]);
    end

    // Commands ordered against traffic on the same pair, with other traffic around
    for (int slice = 0; slice < 2; slice++) begin
      install_set(slice, 8, 400, 1'b0, indices[slice]);
      split_banks(indices[slice], bank0, bank1);
      for (int dir = 0; dir < 2; dir++) begin
        set_pool(2 * slice + dir, 0, bank0);
        set_pool(2 * slice + dir, 1, bank1);
      end
    end
    ready_percent = '{default: 70};
    all_ready(READY_RANDOM);
    for (int link = 0; link < LINKS; link++) start_generator(link, GEN_RANDOM, -1, 30);
    for (int round = 0; round < 6; round++) begin
      int slice;
      slice = round % 2;
      target = 130 + round;
      install(slice, target, random_pair());
      for (int k = 0; k < 4; k++) begin
        push(2 * slice, in_sequence(2 * slice, target));
        push(2 * slice + 1, in_sequence(2 * slice + 1, target));
      end
      wait_quiet(slice, target);
      check_pair(slice, target);
      install(slice, target, random_pair());
      push(2 * slice, in_sequence(2 * slice, target));
      push(2 * slice + 1, new_item(2 * slice + 1, target, 8'h0c, PSN_FROM_EPSN, 24'd0,
                                   random_length()));
      wait_quiet(slice, target);
      push(2 * slice, new_item(2 * slice, target, response_opcode(), PSN_FROM_NPSN, 24'hffffff));
      wait_quiet(slice, target);
      run_command(slice, target, OP_TEARDOWN);
      push(2 * slice, in_sequence(2 * slice, target));
      push(2 * slice + 1, in_sequence(2 * slice + 1, target));
      wait_quiet(slice, target);
      check_pair(slice, target);
    end
    stop_generators();
    drain();

    // Commands while a same-bank stream fills the write-back entries and the
    // other link runs alternating banks at full rate
    for (int slice = 0; slice < 2; slice++) begin
      install_bank_set(slice, 20, 260, 0, stream[slice]);
      split_banks(indices[slice], bank0, bank1);
      set_pool(2 * slice, 0, stream[slice]);
      set_pool(2 * slice + 1, 0, bank0);
      set_pool(2 * slice + 1, 1, bank1);
      gen_bank[2 * slice] = 0;
      start_generator(2 * slice, GEN_SAME_BANK);
      start_generator(2 * slice + 1, GEN_ALTERNATE);
      core_cycles(40);
      command_edges_max = 0;
      for (int k = 0; k < 9; k++) begin
        target = 250 + k % 2;
        case (k % 3)
          0: install(slice, target, random_pair());
          1: run_command(slice, target, OP_READ);
          default: run_command(slice, target, OP_TEARDOWN);
        endcase
      end
      slowest = command_edges_max;
      $display("slice %0d: slowest command under load took %0d register cycles", slice, slowest);
      stop_generators();
      drain();
      check_pair(slice, 250);
    end

    reg_check(ADDR_STATUS);
    reg_check(ADDR_COMMAND);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  task automatic expect_first_edge(int link);
    if (first_accept_cycle[link] != first_ready_cycle[link])
      fail($sformatf("%s first took a descriptor at cycle %0d, ready rose at %0d", in_name[link],
                     first_accept_cycle[link], first_ready_cycle[link]));
  endtask

  task automatic reinstall_pools(int indices [2][$]);
    for (int slice = 0; slice < 2; slice++)
      for (int k = 0; k < indices[slice].size(); k++) install_quick(slice, indices[slice][k]);
  endtask

  // A command waits in the core for the sweep while a register-port reset
  // drops its request. STATUS must read 1 until the command has gone through
  // the pipeline, which takes at least RD to WB after the sweep ends, and 0
  // once it is done. Polls come every third register cycle, and each attempt
  // moves the end of the sweep by one core cycle against them, so that some
  // poll lands in the few cycles in which the command is in the pipeline.
  task automatic held_command(int attempt);
    logic [15:0] unmapped [3] = '{16'h0009, 16'h001f, 16'hfff8};
    realtime sampled [$];
    logic [31:0] readings [$];
    logic [31:0] data;
    bit done;
    int slice;
    int index;
    int polls;

    slice = attempt % 2;
    index = 2 * ((23 * attempt + 5) % 256) + (attempt / 2) % 2;

    // The register side keeps a fixed schedule from this edge, and only the
    // core reset moves.
    @(posedge clk_reg);
    fork
      begin
        core_cycles(attempt);
        core_reset_pulse(4, 0.3);
      end
      repeat (5) @(posedge clk_reg);
    join
    fork
      command(slice, index, OP_READ, 1'b0, 32'd0, done);
      begin
        repeat (4) @(posedge clk_reg);
        #(2.0);
        rst_reg_n = 1'b0;
        repeat (4) @(posedge clk_reg);
        #(3.0);
        rst_reg_n = 1'b1;
      end
    join
    registers.port_reset();
    reg_after_reset = 1'b1;
    if (done) fail("command acknowledged while the sweep held it");
    if (!core_in_reset) fail("sweep ended before the register-port reset was over");

    foreach (unmapped[k]) reg_check(unmapped[k]);

    // STATUS returns busy as the first synchronizer stage took it, three
    // register edges before the edge at which the bench sees reg_ack.
    polls = 0;
    do begin
      reg_access(1'b0, ADDR_STATUS, 32'd0, 1'b1, data, done);
      sampled.push_back(last_ack_time - 3.0 * REG_PERIOD_NS);
      readings.push_back(data);
      polls++;
    end while ((data !== 32'd0 || core_in_reset) && polls < 80);
    if (polls == 80) fail("STATUS polling after the register-port reset did not end");
    reg_check(unmapped[attempt % 3]);

    foreach (readings[k]) begin
      if (sampled[k] < core_ready_time + 2.5 * core_period_ns && readings[k] !== 32'd1)
        fail($sformatf("STATUS reads %h at %0.1f ns from the sweep end, command still in the core",
                       readings[k], sampled[k] - core_ready_time));
      if (sampled[k] > core_ready_time + 16.0 * core_period_ns && readings[k] !== 32'd0)
        fail($sformatf("STATUS reads %h at %0.1f ns from the sweep end, command long done",
                       readings[k], sampled[k] - core_ready_time));
    end
    if (readings[0] !== 32'd1) fail("STATUS did not show the held command after the port reset");

    check_pair(slice, index);
  endtask

  task automatic test_resets();
    int indices [2][$];
    int bank0 [$];
    int bank1 [$];
    pair_t pair;

    for (int slice = 0; slice < 2; slice++) begin
      install_set(slice, 8, 60, 1'b0, indices[slice]);
      split_banks(indices[slice], bank0, bank1);
      for (int dir = 0; dir < 2; dir++) begin
        set_pool(2 * slice + dir, 0, bank0);
        set_pool(2 * slice + dir, 1, bank1);
      end
    end

    // Core reset in mid-traffic, at and above the minimum length. Every link
    // holds a descriptor through the reset, and its first one is slow path.
    for (int round = 0; round < 3; round++) begin
      ready_percent = '{default: 60};
      all_ready(READY_RANDOM);
      for (int link = 0; link < LINKS; link++) start_generator(link, GEN_RANDOM, -1, 10);
      core_cycles(200 + 37 * round);
      core_reset_pulse(4 + 3 * round, 0.2 + 0.3 * round);
      stop_generators();
      for (int link = 0; link < LINKS; link++) push(link, in_sequence(link, indices[link / 2][0]));
      wait_core_ready();
      all_ready(READY_ON);
      drain();
      for (int link = 0; link < LINKS; link++) expect_first_edge(link);
      check_pair(0, indices[0][1]);
      reinstall_pools(indices);
    end

    // Register-port reset in mid-traffic: the core runs on, STAGE keeps its
    // contents, COMMAND clears, and the first access after the reset works
    for (int round = 0; round < 2; round++) begin
      for (int link = 0; link < LINKS; link++) start_generator(link, GEN_RANDOM, -1, 10);
      pair = random_pair();
      stage_pair(pair);
      run_command(0, 300, OP_READ);
      fork
        for (int k = 0; k < 4; k++) reg_check(ADDR_STAGE0 + 16'(k));
        reg_reset_pulse(4 + 2 * round, 2.0 + 4.0 * round);
      join
      reg_check(ADDR_STAGE0 + 16'(round + 2));
      reg_check(ADDR_COMMAND);
      for (int k = 0; k < 8; k++) reg_check(ADDR_STAGE0 + 16'(k));
      install(1, 300, pair);
      check_pair(1, 300);
      push(2, in_sequence(2, 300));
      stop_generators();
      drain();
    end

    // Both resets together at their minimum lengths, then a register access
    // and a command in the first cycles after
    for (int round = 0; round < 2; round++) begin
      for (int link = 0; link < LINKS; link++) start_generator(link, GEN_ALTERNATE, -1);
      core_cycles(50);
      fork
        core_reset_pulse(4, 0.5);
        reg_reset_pulse(4, 1.0 + round);
      join_none
      core_cycles(6);
      stop_generators();
      for (int link = 0; link < LINKS; link++) push(link, in_sequence(link, indices[link / 2][1]));
      wait (rst_reg_n === 1'b1);
      reg_check(ADDR_COMMAND);
      stage_pair(random_pair());
      install(round, 301, registers.stage_pair());
      wait_core_ready();
      drain();
      for (int link = 0; link < LINKS; link++) expect_first_edge(link);
      check_pair(round, 301);
      push(2 * round, in_sequence(2 * round, 301));
      push(2 * round + 1, in_sequence(2 * round + 1, 301));
      drain();
      reinstall_pools(indices);
    end

    // A command raised in the first cycle after the core reset ends waits for
    // the sweep and then does what it says
    pair = random_pair();
    stage_pair(pair);
    core_reset_pulse(4, 0.6);
    install(0, 302, pair);
    wait_core_ready();
    push(0, in_sequence(0, 302));
    push(1, in_sequence(1, 302));
    drain();
    check_pair(0, 302);
    check_pair(0, indices[0][0]);

    for (int attempt = 0; attempt < HELD_ATTEMPTS; attempt++) held_command(attempt);
  endtask

  //--------------------------------------------------------------------------
  // Register-port reset across a COMMAND transfer
  task automatic test_reg_reset_sweep();
    pair_t old_pair;
    pair_t new_pair;
    pair_t other_pair;
    int span;
    int outcome;
    bit done;

    other_pair = random_pair();
    install(0, 101, other_pair);
    install(0, 102, random_pair());
    run_command(0, 101, OP_READ);
    span = last_reg_edges + 2;
    $display("command transfer takes %0d register cycles", last_reg_edges);

    for (int trial = 0; trial < 2 * (span + 1); trial++) begin
      int offset;
      offset = trial / 2;
      old_pair = random_pair();
      new_pair = random_pair();
      install(0, 100, old_pair);
      run_command(0, 102, OP_READ);
      stage_pair(new_pair);
      if (trial % 2 == 0) push(0, in_sequence(0, 101));
      fork
        command(0, 100, OP_INSTALL, 1'b0, 32'd0, done);
        begin
          @(posedge clk_reg);
          repeat (offset + 1) @(posedge clk_reg);
          #(2.0 + 0.5 * (offset % 5));
          rst_reg_n = 1'b0;
          repeat (4 + offset % 2) @(posedge clk_reg);
          #(3.0);
          rst_reg_n = 1'b1;
        end
      join
      registers.port_reset();
      reg_after_reset = 1'b1;

      // The first access right after the reset is a plain read or the next
      // command, which must not take the acknowledge of the interrupted one
      if (trial % 2 == 0) begin
        reg_check(ADDR_STAGE0 + 16'd3);
        reg_check(ADDR_COMMAND);
        for (int k = 0; k < 8; k++) reg_check(ADDR_STAGE0 + 16'(k));
        wait_quiet(0, 101);
      end
      run_command(0, 101, OP_READ);
      check_readback();
      reg_check(ADDR_COMMAND);
      resolve_pair(0, 100, new_pair, 1'b1, old_pair, !done, 1'b0, outcome);
      $display("register reset %0d cycles into the command: acknowledged %0d, pair %s", offset,
               done, outcome == 0 ? "installed" : "unchanged");
      push(0, in_sequence(0, 100));
      push(1, in_sequence(1, 100));
      drain();
    end
  endtask

  //--------------------------------------------------------------------------
  // Core reset across a COMMAND transfer
  task automatic test_core_reset_sweep();
    pair_t pair;
    int span;
    int outcome;
    bit done;
    realtime fall_time;

    pair = random_pair();
    install(0, 201, pair);
    span = int'($ceil(last_reg_edges * REG_PERIOD_NS / core_period_ns)) + 8;
    $display("command transfer takes %0d register cycles, %0d core offsets", last_reg_edges,
             span + 1);

    for (int offset = 0; offset <= span; offset++) begin
      run_command(0, 201, OP_INSTALL);
      fork
        command(0, 200, OP_INSTALL, 1'b0, 32'd0, done);
        begin
          @(posedge clk_reg);
          @(posedge clk_reg);
          repeat (offset) @(posedge clk_core);
          #(core_period_ns * 0.4);
          fall_time = $realtime;
          rst_core_n = 1'b0;
          repeat (4 + offset % 3) @(posedge clk_core);
          #(core_period_ns * 0.4);
          rst_core_n = 1'b1;
          core_cycles(2);
          push(0, in_sequence(0, 201));
        end
      join
      wait_core_ready();
      wait_accepted(0);
      expect_first_edge(0);

      // Acknowledged before the reset: swept. Acknowledged after the sweep:
      // executed again. In between either.
      resolve_pair(0, 200, pair, !done || last_ack_time > fall_time, pair, 1'b0,
                   !done || last_ack_time < core_ready_time, outcome);
      if (!done) fail("command not acknowledged across a core reset");
      push(0, in_sequence(0, 200));
      push(1, in_sequence(1, 200));
      drain();
      if (offset % 8 == 0)
        $display("core reset %0d cycles into the command: pair %s", offset,
                 outcome == 0 ? "installed" : "swept");
    end
  endtask

  //--------------------------------------------------------------------------
  // Random traffic with commands
  task automatic test_random();
    int indices [2][$];
    int bank0 [$];
    int bank1 [$];
    int length;
    bit finished;

    for (int slice = 0; slice < 2; slice++) begin
      install_set(slice, 16, int'(random_below(512)), 1'b1, indices[slice]);
      split_banks(indices[slice], bank0, bank1);
      for (int dir = 0; dir < 2; dir++) begin
        set_pool(2 * slice + dir, 0, bank0);
        set_pool(2 * slice + dir, 1, bank1);
      end
    end
    for (int link = 0; link < LINKS; link++)
      start_generator(link, GEN_RANDOM, -1, int'(random_below(40)));
    length = 14000;
    finished = 1'b0;

    fork
      begin
        int start;
        start = int'(cycle);
        while (cycle < start + length) begin
          core_cycles(300);
          foreach (ready_mode[link]) begin
            case (random_below(4))
              0: ready_mode[link] = READY_ON;
              1: ready_mode[link] = READY_OFF;
              default: ready_mode[link] = READY_RANDOM;
            endcase
            ready_percent[link] = int'(10 + random_below(90));
          end
        end
        all_ready(READY_ON);
        finished = 1'b1;
      end
      while (!finished) begin
        int slice;
        int index;
        pair_t pair;
        slice = int'(random_below(2));
        index = indices[slice][random_below(indices[slice].size())];
        case (random_below(6))
          0, 1: begin
            locked[slice][index] = 1'b1;
            wait_quiet(slice, index);
            check_pair(slice, index);
            locked[slice][index] = 1'b0;
          end
          2: begin
            locked[slice][index] = 1'b1;
            wait_quiet(slice, index);
            pair = random_pair();
            if (chance(20)) pair[HALF_W+STATE_HI:HALF_W+STATE_LO] = 3'(random32());
            install(slice, index, pair);
            locked[slice][index] = 1'b0;
          end
          3: begin
            locked[slice][index] = 1'b1;
            wait_quiet(slice, index);
            run_command(slice, index, OP_TEARDOWN);
            core_cycles(int'(random_below(300)));
            install(slice, index, random_pair());
            locked[slice][index] = 1'b0;
          end
          4: begin
            reg_check(ADDR_STAGE0 + 16'(random_below(8)));
            reg_check(ADDR_READBACK0 + 16'(random_below(8)));
          end
          default: run_command(int'(random_below(2)), 500 + int'(random_below(12)), OP_READ);
        endcase
      end
    join
    stop_generators();
    drain();
    for (int slice = 0; slice < 2; slice++)
      for (int k = 0; k < 4; k++) check_pair(slice, indices[slice][k]);
  endtask

  //--------------------------------------------------------------------------
  // Run control
  initial begin
    longint watchdog_ns;
    contexts = new();
    registers = new(contexts);
    for (int slice = 0; slice < 2; slice++)
      for (int index = 0; index < 512; index++) begin
        locked[slice][index] = 1'b0;
        inflight_total[slice][index] = 0;
        for (int dir = 0; dir < 2; dir++) begin
          inflight_request[slice][dir][index] = 0;
          inflight_response[slice][dir][index] = 0;
        end
      end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = rng_state ^ (64'(seed) * 64'h100000001b3);
    void'(random32());

    case (test_name)
      "core_reset_sweep": watchdog_ns = 200000;
      "random": watchdog_ns = 80000;
      default: watchdog_ns = 120000;
    endcase
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(1.0 * watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "hazard": test_hazard();
      "flow": test_flow();
      "translate": test_translate();
      "regs": test_regs();
      "resets": test_resets();
      "reg_reset_sweep": test_reg_reset_sweep();
      "core_reset_sweep": test_core_reset_sweep();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    core_cycles(20);

    for (int link = 0; link < LINKS; link++)
      $display("%s: %0d accepted, %s: %0d delivered", in_name[link], accepted[link],
               out_name[link], delivered[link]);
    $display("READs: %0d advanced by more than one PSN, %0d with unequal steps", reads_advanced,
             reads_unequal);
    for (int slice = 0; slice < 2; slice++) begin
      $display("slice %0d: %0d memory clock edges, quiet %0d/%0d/%0d times %s, closed within %0d",
               slice, ram_edges[slice], slice_quiet[slice][ACTIVE_DESCRIPTOR],
               slice_quiet[slice][ACTIVE_COMMAND], slice_quiet[slice][ACTIVE_RESET],
               "after descriptor/command/reset", slice_close_max[slice]);
      if (ram_edges[slice] == 0)
        fail($sformatf("no clock edge counted at the slice %0d memories", slice));
      if (test_name == "workload" && slice_quiet[slice][ACTIVE_DESCRIPTOR] == 0)
        fail($sformatf("slice %0d never went quiet after descriptors with its outputs ready",
                       slice));
      if (test_name == "regs" && slice_quiet[slice][ACTIVE_COMMAND] == 0)
        fail($sformatf("slice %0d never went quiet after a command with its outputs ready", slice));
    end
    if ((test_name == "translate" || test_name == "hazard" || test_name == "random")
        && (reads_advanced == 0 || reads_unequal == 0))
      fail("the run needs both multi-step READs in sequence and READs with unequal steps");
    $display("%0d core cycles, %0.0f ns", cycle, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
