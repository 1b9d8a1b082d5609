`timescale 1ns / 1ps

module bfe_tb;

  localparam int LANES = 10;
  localparam int WIDTH = 256;
  localparam int TABLES = 16;
  localparam int CHUNKS = 16;
  localparam int LATENCY = 6;
  localparam int RECORDS = 4096;
  localparam int COUNTER_MAX = 'hFFFF;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STAGE = 16'h0100;
  localparam logic [15:0] ADDR_TBL_CMD = 16'h0200;
  localparam logic [15:0] ADDR_RDBK = 16'h0300;
  localparam logic [15:0] ADDR_TBL_CFG = 16'h0400;
  localparam logic [15:0] ADDR_DROP_CNT = 16'h0500;
  localparam logic [15:0] ADDR_FRAME_ERR_CNT = 16'h0504;
  localparam logic [15:0] ADDR_LEN_ERR_CNT = 16'h0508;
  localparam logic [31:0] ID_VALUE = 32'hBFE0_0000 | LANES;
  localparam logic [31:0] TBL_CMD_MASK = 32'h0001_0FFF;
  localparam logic [31:0] TBL_CFG_MASK = 32'h1FFF_0007;
  localparam logic [31:0] READ_BIT = 32'h0001_0000;

  localparam int DROP = 0;
  localparam int FRAME = 1;
  localparam int LENGTH = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_MANUAL = 2;

  localparam int GOOD = 0;
  localparam int MISSING_LAST = 1;
  localparam int EARLY_LAST = 2;
  localparam int EARLY_FIRST = 3;
  localparam int STRAYS = 4;
  localparam int UNUSED_CODE = 5;
  localparam int WRONG_CODE = 6;

  // reg_clk edges fall on 1 ps mod 5, core_clk edges on 0 mod 5 and reset pins
  // move on 3 mod 5, so no two of them ever share a time step
  localparam longint REG_PHASE_PS = 3371;
  localparam longint REG_HALF_PS = 5000;

  typedef logic [WIDTH-1:0] word_t;
  typedef logic [LANES*WIDTH-1:0] lanes_t;

  typedef struct packed {
    lanes_t data;
    word_t resid;
    logic first;
    logic last;
    logic [2:0][LANES+1:0] flags;
    logic [1:0] options;
    logic [3:0] table_used;
    longint taken;
  } beat_t;

  // ports

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic in_valid;
  logic in_ready;
  word_t in_data;
  logic in_first;
  logic in_last;
  logic [3:0] in_len;
  logic [3:0] in_tbl;
  logic eg_valid;
  logic eg_ready;
  lanes_t eg_data;
  word_t eg_resid;
  logic eg_first;
  logic eg_last;
  logic [LANES-1:0] eg_copy;
  logic eg_local;
  logic eg_err;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  wire core_reset_n = core_rst_n || scan_mode === 1'b1;
  wire reg_reset_n = reg_rst_n || scan_mode === 1'b1;

  bfe dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_len(in_len),
    .in_tbl(in_tbl),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_resid(eg_resid),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .eg_copy(eg_copy),
    .eg_local(eg_local),
    .eg_err(eg_err),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state

  string test_name;
  longint unsigned seed;
  longint unsigned rng_state;
  int failures = 0;
  bit finished = 1'b0;
  real period_ns;
  longint core_half_ps;
  longint cycle = 0;
  longint reg_cycle;
  bit trace = 1'b0;

  // expected table and register state
  word_t table_word [LANES][TABLES][CHUNKS];
  bit table_known [LANES][TABLES][CHUNKS];
  word_t table_other [LANES][TABLES][CHUNKS];
  bit table_unsure [LANES][TABLES][CHUNKS];
  logic [31:0] cfg_value [TABLES][4];
  logic [31:0] cfg_prior_value [TABLES][4];
  int cfg_prior_count [TABLES];
  logic [31:0] tbl_cmd_prior;
  int cfg_count [TABLES];
  bit cfg_writing;
  int cfg_write_table;
  logic [31:0] cfg_write_value;
  int count_low [3];
  int count_high [3];
  int low_history [16][3];
  int high_history [16][3];
  int window_low [3];
  int window_high [3];
  logic [31:0] tbl_cmd_value;
  logic [31:0] tbl_cmd_other;
  bit tbl_cmd_unsure;
  word_t rdbk_word;
  bit rdbk_known;
  word_t stage_shadow;
  bit [7:0] stage_known;

  // open packet as the interface rules see it
  bit packet_open;
  int packet_table;
  int packet_code;
  int packet_beats;
  int packet_index;
  logic [31:0] packet_cfg [3];
  int packet_cfg_count;
  logic [LANES-1:0] packet_copy;
  bit packet_local [3];
  bit packet_frame_err;

  beat_t expected [$];
  beat_t from_file [$];
  bit file_mode = 1'b0;

  // table command in flight, and one cut by a register reset
  bit command_active;
  bit command_write;
  bit command_applied;
  bit command_clean;
  bit command_touched;
  bit command_known_word;
  int command_lane;
  int command_table;
  int command_chunk;
  int command_slots;
  word_t command_word;
  bit orphan_active;

  // monitors
  int core_low = 0;
  int core_high = 0;
  bit core_was_low = 1'b1;
  bit core_armed = 1'b0;
  int core_falls = 0;
  int reg_low = 0;
  int reg_high = 0;
  bit reg_was_low = 1'b1;
  bit reg_armed = 1'b0;
  int reg_falls = 0;
  int ready_run;
  longint ready_low_cycle;
  longint beats_taken;
  longint beats_out;
  longint drops_seen;
  bit stalled_before = 1'b0;
  lanes_t held_data;
  word_t held_resid;
  logic [LANES+3:0] held_flags;
  longint core_edge_ps = -1;
  longint reg_edge_ps = -1;
  int latency_worst;
  int latency_count;
  bit ready_seen_after_reset;
  bit ack_before = 1'b0;
  event slot_seen;
  event request_raised;
  bit rate_window = 1'b0;
  longint rate_cycles;
  longint rate_in;
  longint rate_out;
  bit ready_watch = 1'b0;
  longint watch_cycles;
  longint watch_bubbles;
  longint watch_offered;

  // drivers
  bit beat_pending = 1'b0;
  word_t pending_data;
  logic pending_first;
  logic pending_last;
  logic [3:0] pending_len;
  logic [3:0] pending_tbl;
  int ready_mode = READY_HIGH;
  int ready_percent;
  int ready_burst;
  int ready_left;
  bit ready_value;
  bit ready_manual;
  bit ready_force_high = 1'b0;
  bit request_active = 1'b0;
  int background = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s (core cycle %0d, %0t)", message, cycle, $realtime);
    if (failures >= 20) begin
      $display("BENCH FAIL run %s stopped after %0d failures", test_name, failures);
      $error("too many failures");
      $finish;
    end
  endtask

  // random numbers

  function automatic longint unsigned random64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 0) ? 0 : int'(random64() % longint'(limit));
  endfunction

  function automatic word_t random_word();
    word_t value;
    for (int part = 0; part < 4; part++)
      value[64*part +: 64] = random64();
    return value;
  endfunction

  // about one bit in 2**density set
  function automatic word_t random_sparse_word(input int density);
    word_t value;
    value = random_word();
    for (int step = 1; step < density; step++)
      value &= random_word();
    return value;
  endfunction

  function automatic word_t random_bits(input int count);
    word_t value;
    value = '0;
    for (int step = 0; step < count; step++)
      value[random_below(WIDTH)] = 1'b1;
    return value;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // clocks

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    core_half_ps = longint'(period_ns * 500.0 + 0.5);
    if (core_half_ps % 5 != 0)
      core_half_ps += 5 - core_half_ps % 5;
    forever begin
      #(core_half_ps / 1000.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_PS / 1000.0);
    forever begin
      #(REG_HALF_PS / 1000.0);
      reg_clk = ~reg_clk;
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // a reset pin moves a fraction of a cycle after an edge, on 3 ps mod 5

  task automatic pin_delay(input real fraction, input longint half_ps);
    longint offset;
    offset = longint'(fraction * 2.0 * half_ps);
    if (offset < 20)
      offset = 20;
    offset += (8 - (now_ps() + offset) % 5) % 5;
    #(offset / 1000.0);
  endtask

  task automatic core_reset_pulse(input int cycles, input real phase);
    @(posedge core_clk);
    pin_delay(phase, core_half_ps);
    core_rst_n = 1'b0;
    #((cycles * 2 * core_half_ps) / 1000.0);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles, input real phase);
    @(posedge reg_clk);
    pin_delay(phase, REG_HALF_PS);
    reg_rst_n = 1'b0;
    #((cycles * 2 * REG_HALF_PS) / 1000.0);
    reg_rst_n = 1'b1;
  endtask

  // drivers change inputs at the falling edge of their clock

  always @(negedge core_clk) begin
    if (beat_pending) begin
      in_valid = 1'b1;
      in_data = pending_data;
      in_first = pending_first;
      in_last = pending_last;
      in_len = pending_len;
      in_tbl = pending_tbl;
    end else begin
      in_valid = 1'b0;
      in_data = random_word();
      {in_first, in_last, in_len, in_tbl} = 10'(random64());
    end

    case (ready_mode)
      READY_HIGH: ready_value = 1'b1;
      READY_MANUAL: ready_value = ready_manual;
      default: begin
        if (ready_left <= 0) begin
          ready_value = random_below(100) < ready_percent;
          ready_left = 1 + random_below(random_below(2) ? 2 : ready_burst);
        end
        ready_left--;
      end
    endcase
    eg_ready = ready_value || ready_force_high;
  end

  always @(negedge reg_clk) begin
    if (!request_active) begin
      cfg_req = 1'b0;
      cfg_we = random64() % 2 == 0;
      cfg_addr = 16'(random64());
      cfg_wdata = 32'(random64());
    end
  end

  // outputs move only at their own clock edge, anything else is a path from an input

  always @(posedge core_clk) core_edge_ps = now_ps();
  always @(posedge reg_clk) reg_edge_ps = now_ps();

  always @(in_ready or eg_valid or eg_first or eg_last or eg_copy or eg_local or eg_err)
    if (core_armed && core_reset_n && core_high > 2 && now_ps() != core_edge_ps)
      fail("a core output changed between core_clk edges");

  always @(cfg_ack or cfg_rdata)
    if (reg_armed && reg_reset_n && reg_high > 2 && now_ps() != reg_edge_ps)
      fail("a register port output changed between reg_clk edges");

  // length codes

  function automatic int beats_of(input int code);
    case (code)
      1, 2, 3: return 1;
      4: return 2;
      5: return 4;
      6: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic bit code_used(input int code);
    return code >= 1 && code <= 7;
  endfunction

  // scoreboard

  task automatic count_event(input int counter, input bit certain);
    if (count_high[counter] < COUNTER_MAX)
      count_high[counter]++;
    if (certain && count_low[counter] < COUNTER_MAX)
      count_low[counter]++;
  endtask

  // TBL_CFG values that a table may hold, the first one being the expected one

  task automatic cfg_settle(input int index, input logic [31:0] value);
    cfg_value[index][0] = value;
    cfg_count[index] = 1;
  endtask

  task automatic cfg_add(input int index, input logic [31:0] value);
    for (int option = 0; option < cfg_count[index]; option++)
      if (cfg_value[index][option] === value)
        return;
    if (cfg_count[index] < 4) begin
      cfg_value[index][cfg_count[index]] = value;
      cfg_count[index]++;
    end else begin
      fail("bench: more than four possible TBL_CFG values");
    end
  endtask

  function automatic bit cfg_holds(input int index, input logic [31:0] value);
    for (int option = 0; option < cfg_count[index]; option++)
      if (cfg_value[index][option] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit cfg_held_before(input int index, input logic [31:0] value);
    for (int option = 0; option < cfg_prior_count[index]; option++)
      if (cfg_prior_value[index][option] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit local_hit(input logic [31:0] config_word, input int chunk, input word_t data);
    int position;
    position = int'(config_word[28:16]);
    if (position == 0)
      return 1'b0;
    position--;
    return position / WIDTH == chunk && data[position % WIDTH];
  endfunction

  task automatic score_beat(input word_t data, input logic first, input logic last,
                            input logic [3:0] code, input logic [3:0] table_index);
    beat_t beat;
    bit early_first;
    bit at_end;
    bit closing;
    bit length_err;
    bit err;
    int errors;
    int chunk;
    word_t union_mask;
    word_t mask;

    early_first = 1'b0;
    if (!packet_open) begin
      if (!first) begin
        count_event(DROP, 1'b1);
        drops_seen++;
        return;
      end
      packet_open = 1'b1;
      packet_table = int'(table_index);
      packet_code = int'(code);
      packet_beats = beats_of(int'(code));
      packet_index = 0;
      packet_cfg_count = cfg_count[table_index];
      for (int option = 0; option < 3; option++) begin
        packet_cfg[option] = cfg_value[table_index][option];
        packet_local[option] = 1'b0;
      end
      packet_copy = '0;
      packet_frame_err = 1'b0;
    end else begin
      early_first = first;
    end

    chunk = packet_beats - 1 - packet_index;
    if (packet_code == 1)
      data[WIDTH-1:64] = '0;
    if (packet_code == 2)
      data[WIDTH-1:128] = '0;

    union_mask = '0;
    beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      mask = '0;
      if (table_known[lane][packet_table][chunk] && !table_unsure[lane][packet_table][chunk])
        mask = table_word[lane][packet_table][chunk];
      else if (data != '0)
        fail($sformatf("bench: a beat looks up lane %0d table %0d chunk %0d, whose word is not known",
                       lane, packet_table, chunk));
      union_mask |= mask;
      beat.data[WIDTH*lane +: WIDTH] = data & mask;
      if ((data & mask) != '0)
        packet_copy[lane] = 1'b1;
    end
    beat.resid = data & ~union_mask;
    if (command_active && command_write && !command_applied && command_lane < LANES && data != '0 &&
        command_table == packet_table && command_chunk == chunk)
      command_touched = 1'b1;

    for (int option = 0; option < packet_cfg_count; option++)
      if (local_hit(packet_cfg[option], chunk, data))
        packet_local[option] = 1'b1;

    at_end = packet_index == packet_beats - 1;
    closing = last || at_end || early_first;
    if (early_first || (at_end && !last) || (last && !at_end))
      packet_frame_err = 1'b1;

    beat.first = packet_index == 0;
    beat.last = closing;
    beat.options = 2'd1;
    beat.table_used = 4'(packet_table);
    beat.taken = cycle;

    if (closing) begin
      errors = 0;
      beat.options = 2'(packet_cfg_count);
      for (int option = 0; option < packet_cfg_count; option++) begin
        length_err = !code_used(packet_code) || packet_code != int'(packet_cfg[option][2:0]);
        errors += int'(length_err);
        err = packet_frame_err || length_err;
        beat.flags[option] = {err ? '0 : packet_copy, !err && packet_local[option], err};
      end
      if (packet_frame_err)
        count_event(FRAME, 1'b1);
      if (errors > 0)
        count_event(LENGTH, errors == packet_cfg_count);
      packet_open = 1'b0;
    end else begin
      packet_index++;
    end
    expected.push_back(beat);
  endtask

  // once a core reset has acted the pipeline, the open packet, TBL_CMD, TBL_CFG
  // and the counters are cleared, and an access in progress completes afterwards
  task automatic score_core_reset();
    expected.delete();
    packet_open = 1'b0;

    // a read that met the reset may still return a value from before it
    cfg_prior_value = cfg_value;
    cfg_prior_count = cfg_count;
    tbl_cmd_prior = tbl_cmd_value;
    for (int counter = 0; counter < 3; counter++) begin
      count_low[counter] = 0;
      count_high[counter] = 0;
    end
    for (int index = 0; index < TABLES; index++)
      cfg_settle(index, '0);
    if (cfg_writing)
      cfg_add(cfg_write_table, cfg_write_value);
    if (command_active || orphan_active) begin
      tbl_cmd_unsure = 1'b1;
      if (!command_active)
        tbl_cmd_value = '0;
    end else begin
      tbl_cmd_value = '0;
      tbl_cmd_unsure = 1'b0;
    end
  endtask

  task automatic apply_command();
    command_applied = 1'b1;
    if (command_lane >= LANES)
      return;
    if (command_write) begin
      table_word[command_lane][command_table][command_chunk] = command_word;
      table_known[command_lane][command_table][command_chunk] = command_known_word;
      table_unsure[command_lane][command_table][command_chunk] = 1'b0;
    end else begin
      rdbk_word = table_word[command_lane][command_table][command_chunk];
      rdbk_known = table_known[command_lane][command_table][command_chunk] &&
                   !table_unsure[command_lane][command_table][command_chunk];
    end
  endtask

  // core-side monitor, sampling each core_clk rising edge

  function automatic bit core_port_reset();
    return core_armed && ((!core_reset_n && core_low >= 4) || (core_reset_n && core_high <= 2));
  endfunction

  function automatic bit core_up();
    return core_armed && core_reset_n && core_high >= 8;
  endfunction

  task automatic check_egress_beat();
    beat_t want;
    beat_t model;
    bit flags_ok;

    beats_out++;
    if (expected.size() == 0) begin
      fail($sformatf("egress beat with no ingress beat to match (first %b last %b)", eg_first, eg_last));
      return;
    end
    want = expected.pop_front();

    if (eg_first !== want.first || eg_last !== want.last)
      fail($sformatf("egress framing: first %b last %b, expected first %b last %b",
                     eg_first, eg_last, want.first, want.last));
    for (int lane = 0; lane < LANES; lane++)
      if (eg_data[WIDTH*lane +: WIDTH] !== want.data[WIDTH*lane +: WIDTH])
        fail($sformatf("eg_data lane %0d: %h, expected %h", lane, eg_data[WIDTH*lane +: WIDTH],
                       want.data[WIDTH*lane +: WIDTH]));
    if (eg_resid !== want.resid)
      fail($sformatf("eg_resid: %h, expected %h", eg_resid, want.resid));
    flags_ok = 1'b0;
    for (int option = 0; option < int'(want.options); option++)
      if ({eg_copy, eg_local, eg_err} === want.flags[option])
        flags_ok = 1'b1;
    if (!flags_ok)
      fail($sformatf("beat of a packet on table %0d: copy %h local %b err %b, expected copy %h local %b err %b%s",
                     want.table_used, eg_copy, eg_local, eg_err, want.flags[0][LANES+1:2], want.flags[0][1],
                     want.flags[0][0], want.options > 1 ? " or another TBL_CFG value's outcome" : ""));

    if (file_mode) begin
      if (from_file.size() == 0) begin
        fail("egress beat beyond the reference model's vectors");
      end else begin
        model = from_file.pop_front();
        if (model.data !== want.data || model.resid !== want.resid || model.first !== want.first ||
            model.last !== want.last || want.options != 1 || model.flags[0] !== want.flags[0])
          fail("bench: scoreboard and reference model disagree");
        if (eg_data !== model.data || eg_resid !== model.resid || eg_first !== model.first ||
            eg_last !== model.last || {eg_copy, eg_local, eg_err} !== model.flags[0])
          fail($sformatf("egress beat differs from the reference model (copy %h local %b err %b, model %h %b %b)",
                         eg_copy, eg_local, eg_err, model.flags[0][LANES+1:2], model.flags[0][1],
                         model.flags[0][0]));
      end
    end

    if (want.last && ready_low_cycle < want.taken) begin
      if (cycle - want.taken != LATENCY)
        fail($sformatf("last beat taken in cycle %0d left in cycle %0d without backpressure",
                       want.taken, cycle));
      if (cycle - want.taken > latency_worst)
        latency_worst = int'(cycle - want.taken);
      latency_count++;
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;

    if (!core_reset_n) begin
      core_low = core_was_low ? core_low + 1 : 1;
      core_high = 0;
      core_was_low = 1'b1;
    end else begin
      core_high = core_was_low ? 1 : (core_high < 1000000 ? core_high + 1 : core_high);
      core_was_low = 1'b0;
    end
    if (!core_reset_n && core_low == 4) begin
      core_armed = 1'b1;
      score_core_reset();
      ready_seen_after_reset = 1'b0;
    end

    if (eg_ready === 1'b1) begin
      ready_run++;
    end else begin
      ready_run = 0;
      ready_low_cycle = cycle;
    end

    if (core_port_reset()) begin
      if (in_ready !== 1'b0 || eg_valid !== 1'b0 || eg_first !== 1'b0 || eg_last !== 1'b0 ||
          eg_copy !== '0 || eg_local !== 1'b0 || eg_err !== 1'b0)
        fail($sformatf("core port not at its reset value: in_ready %b eg_valid %b first %b last %b copy %h local %b err %b",
                       in_ready, eg_valid, eg_first, eg_last, eg_copy, eg_local, eg_err));
    end else if (core_armed) begin
      if ($isunknown({in_ready, eg_valid}))
        fail($sformatf("in_ready %b or eg_valid %b unknown", in_ready, eg_valid));

      if (core_high >= 3 && core_high <= 6 && in_ready === 1'b1)
        ready_seen_after_reset = 1'b1;
      if (core_high == 6 && !ready_seen_after_reset)
        fail("in_ready did not rise within 2 cycles of the end of the core reset");

      if (stalled_before && core_high > 3) begin
        if (eg_valid !== 1'b1)
          fail("eg_valid fell while eg_ready was low");
        else if (eg_data !== held_data || eg_resid !== held_resid ||
                 {eg_first, eg_last, eg_copy, eg_local, eg_err} !== held_flags)
          fail("egress beat changed while eg_ready was low");
      end

      if (eg_valid === 1'b1 && eg_last !== 1'b1 && (eg_copy !== '0 || eg_local !== 1'b0 || eg_err !== 1'b0))
        fail($sformatf("copy %h local %b err %b on a beat without eg_last", eg_copy, eg_local, eg_err));

      if (eg_valid === 1'b1 && eg_ready === 1'b1)
        check_egress_beat();

      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        beats_taken++;
        score_beat(in_data, in_first, in_last, in_len, in_tbl);
      end

      // with eg_ready high for four cycles nothing but a table command may hold in_ready low
      if (command_active && (eg_ready !== 1'b1 || !core_up()))
        command_clean = 1'b0;
      if (in_ready === 1'b0 && core_up() && ready_run >= 4) begin
        if (command_active) begin
          command_slots++;
          -> slot_seen;
          if (!command_applied)
            apply_command();
        end else if (!orphan_active) begin
          fail("in_ready low with no backpressure and no table command");
        end
      end

      if (ready_watch) begin
        watch_cycles++;
        if (in_ready !== 1'b1)
          watch_bubbles++;
        if (in_valid === 1'b1)
          watch_offered++;
      end

      if (rate_window) begin
        rate_cycles++;
        if (in_valid === 1'b1 && in_ready === 1'b1)
          rate_in++;
        if (eg_valid === 1'b1 && eg_ready === 1'b1)
          rate_out++;
      end
    end

    stalled_before = core_armed && eg_valid === 1'b1 && eg_ready !== 1'b1;
    held_data = eg_data;
    held_resid = eg_resid;
    held_flags = {eg_first, eg_last, eg_copy, eg_local, eg_err};
    for (int counter = 0; counter < 3; counter++) begin
      low_history[cycle % 16][counter] = count_low[counter];
      high_history[cycle % 16][counter] = count_high[counter];
    end
  end

  always @(negedge core_reset_n) begin
    core_falls++;
    if (trace)
      $display("%0t core reset pin falls", $realtime);
  end

  always @(posedge core_reset_n)
    if (trace)
      $display("%0t core reset pin rises", $realtime);

  // register-side monitor

  function automatic bit reg_port_reset();
    return reg_armed && ((!reg_reset_n && reg_low >= 4) || (reg_reset_n && reg_high <= 2));
  endfunction

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (!reg_reset_n) begin
      reg_low = reg_was_low ? reg_low + 1 : 1;
      reg_high = 0;
      reg_was_low = 1'b1;
    end else begin
      reg_high = reg_was_low ? 1 : (reg_high < 1000000 ? reg_high + 1 : reg_high);
      reg_was_low = 1'b0;
    end
    if (!reg_reset_n && reg_low == 4)
      reg_armed = 1'b1;

    if (reg_port_reset()) begin
      if (cfg_ack !== 1'b0 || cfg_rdata !== '0)
        fail($sformatf("register port not at its reset value: cfg_ack %b cfg_rdata %h", cfg_ack, cfg_rdata));
    end else if (reg_armed && reg_reset_n) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (cfg_ack === 1'b1 && cfg_req !== 1'b1)
        fail("cfg_ack with no request");
      if (cfg_ack !== 1'b1 && cfg_rdata !== '0)
        fail($sformatf("cfg_rdata %h outside an acknowledge", cfg_rdata));
      if (cfg_ack === 1'b1 && cfg_we === 1'b1 && cfg_rdata !== '0)
        fail($sformatf("cfg_rdata %h in the acknowledge of a write", cfg_rdata));
      if (cfg_ack === 1'b1 && ack_before)
        fail("cfg_ack high for two cycles");
    end
    ack_before = reg_armed && reg_reset_n && cfg_ack === 1'b1;
  end

  always @(negedge reg_reset_n) begin
    reg_falls++;
    if (trace)
      $display("%0t reg reset pin falls", $realtime);
  end

  always @(posedge reg_reset_n)
    if (trace)
      $display("%0t reg reset pin rises", $realtime);

  // register accesses and their expected effects

  function automatic bit core_bound(input logic [15:0] addr);
    return addr[15:8] >= 2 && addr[15:8] <= 5;
  endfunction

  function automatic int table_of_cfg(input logic [15:0] addr);
    return (addr >= ADDR_TBL_CFG && addr < ADDR_TBL_CFG + 64) ? int'(addr - ADDR_TBL_CFG) / 4 : -1;
  endfunction

  function automatic int counter_of(input logic [15:0] addr);
    if (addr == ADDR_DROP_CNT)
      return DROP;
    if (addr == ADDR_FRAME_ERR_CNT)
      return FRAME;
    if (addr == ADDR_LEN_ERR_CNT)
      return LENGTH;
    return -1;
  endfunction

  function automatic int stage_of(input logic [15:0] addr);
    return (addr >= ADDR_STAGE && addr < ADDR_STAGE + 32) ? int'(addr - ADDR_STAGE) / 4 : -1;
  endfunction

  task automatic access_start(input bit write, input logic [15:0] addr, input logic [31:0] data);
    int index;
    // counters may lag the ingress port by a few cycles, so a window opens 12 cycles early
    for (int counter = 0; counter < 3; counter++) begin
      window_low[counter] = low_history[(cycle + 4) % 16][counter];
      window_high[counter] = high_history[(cycle + 4) % 16][counter];
    end
    if (write && addr == ADDR_TBL_CMD) begin
      command_active = 1'b1;
      command_write = !data[16];
      command_applied = 1'b0;
      command_clean = ready_run >= 4 && core_up() && !orphan_active;
      command_touched = 1'b0;
      command_lane = int'(data[11:8]);
      command_table = int'(data[7:4]);
      command_chunk = int'(data[3:0]);
      command_slots = 0;
      command_word = stage_shadow;
      command_known_word = stage_known == 8'hFF;
    end
    index = table_of_cfg(addr);
    if (write && index >= 0) begin
      cfg_writing = 1'b1;
      cfg_write_table = index;
      cfg_write_value = data & TBL_CFG_MASK;
      cfg_add(index, cfg_write_value);
    end
  endtask

  // an access cut by a register reset may still be carried out in the core
  task automatic access_abort(input bit write, input logic [15:0] addr, input logic [31:0] data);
    int index;
    if (write && addr == ADDR_TBL_CMD && command_active) begin
      command_active = 1'b0;
      orphan_active = 1'b1;
      if (command_write && command_lane < LANES) begin
        if (!command_applied) begin
          table_other[command_lane][command_table][command_chunk] = command_word;
          table_unsure[command_lane][command_table][command_chunk] = 1'b1;
        end
      end
      if (!command_write)
        rdbk_known = 1'b0;
      tbl_cmd_other = data & TBL_CMD_MASK;
      tbl_cmd_unsure = 1'b1;
    end
    cfg_writing = 1'b0;
    index = counter_of(addr);
    if (write && index >= 0)
      count_low[index] = 0;
    index = stage_of(addr);
    if (write && index >= 0)
      stage_known[index] = 1'b0;
  endtask

  task automatic access_done(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             input logic [31:0] rdata, input int falls_at_start, input bit quiet);
    int index;
    bit core_reset_during;
    core_reset_during = core_falls != falls_at_start;
    orphan_active = 1'b0;

    if (write && addr == ADDR_TBL_CMD && command_active) begin
      if (!command_applied) begin
        if (command_touched)
          fail("bench: traffic used a table word while its write had no known ingress cycle");
        apply_command();
      end
      if (command_clean && command_slots != (command_lane < LANES ? 1 : 0))
        fail($sformatf("table command for lane %0d took %0d ingress cycles", command_lane, command_slots));
      command_active = 1'b0;
      tbl_cmd_value = data & TBL_CMD_MASK;
      tbl_cmd_other = '0;
      tbl_cmd_unsure = core_reset_during;
    end

    // a write that met a core reset may have been carried out before it and cleared
    index = table_of_cfg(addr);
    if (write && index >= 0) begin
      cfg_writing = 1'b0;
      cfg_settle(index, data & TBL_CFG_MASK);
      if (core_reset_during)
        cfg_add(index, '0);
    end

    index = counter_of(addr);
    if (write && index >= 0) begin
      count_low[index] = 0;
      count_high[index] = core_reset_during ? 0 : count_high[index] - window_high[index];
      if (count_high[index] < 0)
        count_high[index] = 0;
    end

    index = stage_of(addr);
    if (write && index >= 0) begin
      stage_shadow[32*index +: 32] = data;
      stage_known[index] = 1'b1;
    end

    if (!write && !quiet)
      check_read(addr, rdata, core_reset_during);
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] value, input bit core_reset_during);
    int index;
    if (addr == ADDR_ID) begin
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %h", value));
    end else if (stage_of(addr) >= 0) begin
      index = stage_of(addr);
      if (stage_known[index] && value !== stage_shadow[32*index +: 32])
        fail($sformatf("STAGE%0d reads %h, expected %h", index, value, stage_shadow[32*index +: 32]));
    end else if (addr == ADDR_TBL_CMD) begin
      if (core_reset_during && value === tbl_cmd_prior && value !== tbl_cmd_value)
        return;
      if (value !== tbl_cmd_value && !(tbl_cmd_unsure && (value === tbl_cmd_other || value === '0)))
        fail($sformatf("TBL_CMD reads %h, expected %h", value, tbl_cmd_value));
      tbl_cmd_value = value;
      tbl_cmd_unsure = 1'b0;
    end else if (addr >= ADDR_RDBK && addr < ADDR_RDBK + 32) begin
      index = int'(addr - ADDR_RDBK) / 4;
      if (rdbk_known && value !== rdbk_word[32*index +: 32])
        fail($sformatf("RDBK%0d reads %h, expected %h", index, value, rdbk_word[32*index +: 32]));
    end else if (table_of_cfg(addr) >= 0) begin
      index = table_of_cfg(addr);
      if (core_reset_during && !cfg_holds(index, value) && cfg_held_before(index, value))
        return;
      if (!cfg_holds(index, value))
        fail($sformatf("TBL_CFG%0d reads %h, expected %h", index, value, cfg_value[index][0]));
      cfg_settle(index, value);
    end else if (counter_of(addr) >= 0) begin
      index = counter_of(addr);
      if (!core_reset_during && (int'(value) > count_high[index] || int'(value) < window_low[index]))
        fail($sformatf("counter %h reads %0d, expected %0d to %0d", addr, value,
                       window_low[index], count_high[index]));
    end else if (value !== '0) begin
      fail($sformatf("unmapped address %h reads %h", addr, value));
    end
  endtask

  // register operations run in one process, so that their code exists once

  localparam int OP_ACCESS = 0;
  localparam int OP_STAGE = 1;
  localparam int OP_TABLE_WRITE = 2;
  localparam int OP_TABLE_CHECK = 3;
  localparam int OP_LOAD = 4;

  event op_go;
  bit op_lock = 1'b0;
  bit op_request = 1'b0;
  int op_kind;
  bit op_write;
  logic [15:0] op_addr;
  logic [31:0] op_data;
  word_t op_word;
  int op_lane;
  int op_table;
  int op_chunk;
  int op_code;
  int op_position;
  bit op_quiet;
  int op_limit;
  logic [31:0] op_rdata;
  bit op_done;

  function automatic logic [31:0] command(input int lane, input int table_index, input int chunk,
                                          input bit read = 1'b0);
    return (read ? READ_BIT : 32'h0) | 32'((lane << 8) | (table_index << 4) | chunk);
  endfunction

  // raises cfg_req at a falling edge of reg_clk and holds it until cfg_ack
  task automatic do_access(input bit write, input logic [15:0] addr_in, input logic [31:0] data,
                           output logic [31:0] rdata, output bit done, input bit quiet,
                           input int limit);
    int falls;
    int core_falls_at_start;
    int waited;
    int since_fall;
    bit core_held;
    logic [15:0] addr;

    addr = addr_in & 16'hFFFC;
    request_active = 1'b1;
    @(negedge reg_clk);
    falls = reg_falls;
    core_falls_at_start = core_falls;
    core_held = core_armed && !core_reset_n && core_low >= 4;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr_in;
    cfg_wdata = data;
    access_start(write, addr, data);
    -> request_raised;
    done = 1'b0;
    rdata = '0;
    waited = 0;
    since_fall = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_falls != falls)
        since_fall++;
      // the reset has acted by the third edge after the pin falls, and an
      // acknowledge already on its way may still come until then
      if (cfg_ack === 1'b1) begin
        done = 1'b1;
        rdata = cfg_rdata;
        break;
      end
      if (since_fall >= 3) begin
        access_abort(write, addr, data);
        break;
      end
      waited++;
      if (waited == limit) begin
        fail($sformatf("no acknowledge for the %s of %h after %0d reg_clk cycles",
                       write ? "write" : "read", addr_in, limit));
        access_abort(write, addr, data);
        break;
      end
    end
    request_active = 1'b0;
    if (trace)
      $display("%0t access %s %h data %h: %s rdata %h", $realtime, write ? "write" : "read", addr_in, data,
               done ? "acknowledged" : "cut", rdata);
    if (done) begin
      if (core_held && core_bound(addr) && !core_reset_n)
        fail($sformatf("core-bound access to %h acknowledged while the core is in reset", addr));
      access_done(write, addr, data, rdata, core_falls_at_start, quiet);
    end
  endtask

  // settles a word read back, also one whose write was cut by a reset
  task automatic settle_word(input int lane, input int table_index, input int chunk, input word_t value);
    if (lane >= LANES) begin
      if (rdbk_known && value !== rdbk_word)
        fail("a read command for a lane beyond LANES changed RDBK");
      return;
    end
    if (table_unsure[lane][table_index][chunk]) begin
      if (value === table_other[lane][table_index][chunk])
        table_word[lane][table_index][chunk] = value;
      else if (!(table_known[lane][table_index][chunk] && value === table_word[lane][table_index][chunk]))
        fail($sformatf("lane %0d table %0d chunk %0d reads back %h, neither the old nor the new word",
                       lane, table_index, chunk, value));
      table_known[lane][table_index][chunk] = 1'b1;
      table_unsure[lane][table_index][chunk] = 1'b0;
    end else if (table_known[lane][table_index][chunk] && value !== table_word[lane][table_index][chunk]) begin
      fail($sformatf("lane %0d table %0d chunk %0d reads back %h, expected %h",
                     lane, table_index, chunk, value, table_word[lane][table_index][chunk]));
    end
    rdbk_word = value;
    rdbk_known = 1'b1;
  endtask

  function automatic word_t table_content();
    case (random_below(12))
      0: return '0;
      1: return '1;
      2: return random_bits(1);
      default: return random_sparse_word(4 + random_below(2));
    endcase
  endfunction

  bit plan_write [$];
  logic [15:0] plan_addr [$];
  logic [31:0] plan_data [$];
  bit plan_quiet [$];

  task automatic plan_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             input bit quiet = 1'b0);
    plan_write.push_back(write);
    plan_addr.push_back(addr);
    plan_data.push_back(data);
    plan_quiet.push_back(quiet);
  endtask

  // the staging registers are written only where they differ from the word
  task automatic plan_stage(input word_t value);
    word_t staged;
    bit [7:0] known;
    staged = stage_shadow;
    known = stage_known;
    for (int index = 0; index < plan_write.size(); index++)
      if (stage_of(plan_addr[index]) >= 0) begin
        staged[32 * stage_of(plan_addr[index]) +: 32] = plan_data[index];
        known[stage_of(plan_addr[index])] = 1'b1;
      end
    for (int part = 0; part < 8; part++)
      if (!known[part] || staged[32*part +: 32] !== value[32*part +: 32])
        plan_access(1'b1, ADDR_STAGE + 16'(4 * part), value[32*part +: 32]);
  endtask

  task automatic run_plan(output bit done, output logic [31:0] rdata, output word_t readback);
    done = 1'b1;
    rdata = '0;
    for (int step = 0; step < plan_write.size(); step++) begin
      do_access(plan_write[step], plan_addr[step], plan_data[step], rdata, done, plan_quiet[step], op_limit);
      if (!done)
        break;
      if (plan_addr[step] >= ADDR_RDBK && plan_addr[step] < ADDR_RDBK + 32)
        readback[32 * (int'(plan_addr[step] - ADDR_RDBK) / 4) +: 32] = rdata;
    end
    plan_write.delete();
    plan_addr.delete();
    plan_data.delete();
    plan_quiet.delete();
  endtask

  task automatic run_register_op();
    logic [31:0] rdata;
    bit done;
    word_t value;

    case (op_kind)
      OP_ACCESS: plan_access(op_write, op_addr, op_data, op_quiet);
      OP_STAGE: plan_stage(op_word);
      OP_TABLE_WRITE: begin
        plan_stage(op_word);
        plan_access(1'b1, ADDR_TBL_CMD, command(op_lane, op_table, op_chunk));
      end
      OP_TABLE_CHECK: begin
        plan_access(1'b1, ADDR_TBL_CMD, command(op_lane, op_table, op_chunk, 1'b1));
        for (int part = 0; part < 8; part++)
          plan_access(1'b0, ADDR_RDBK + 16'(4 * part), '0, 1'b1);
      end
      default: plan_access(1'b1, ADDR_TBL_CFG + 16'(4 * op_table), 32'((op_position << 16) | op_code));
    endcase
    run_plan(done, rdata, value);
    op_done = done;
    op_rdata = rdata;
    if (op_kind == OP_TABLE_CHECK && done)
      settle_word(op_lane, op_table, op_chunk, value);

    // a table of random words for every lane and chunk
    if (op_kind == OP_LOAD && done)
      for (int chunk = 0; chunk < op_chunk; chunk++)
        for (int lane = 0; lane < LANES; lane++) begin
          plan_stage(table_content());
          plan_access(1'b1, ADDR_TBL_CMD, command(lane, op_table, chunk));
          run_plan(done, rdata, value);
        end
  endtask

  initial
    forever begin
      @(op_go);
      run_register_op();
      op_request = 1'b0;
    end

  task automatic register_op(input int kind, input bit write = 1'b0, input logic [15:0] addr = '0,
                             input logic [31:0] data = '0, input bit quiet = 1'b0, input int limit = 4000);
    wait (!op_lock);
    op_lock = 1'b1;
    op_kind = kind;
    op_write = write;
    op_addr = addr;
    op_data = data;
    op_quiet = quiet;
    op_limit = limit;
    op_request = 1'b1;
    -> op_go;
    wait (!op_request);
    op_lock = 1'b0;
  endtask

  task automatic table_op(input int kind, input int lane, input int table_index, input int chunk,
                          input int code = 0, input int position = 0);
    wait (!op_lock);
    op_lock = 1'b1;
    op_kind = kind;
    op_lane = lane;
    op_table = table_index;
    op_chunk = chunk;
    op_code = code;
    op_position = position;
    op_limit = 4000;
    op_request = 1'b1;
    -> op_go;
    wait (!op_request);
    op_lock = 1'b0;
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit done, input bit quiet = 1'b0,
                        input int limit = 4000);
    register_op(OP_ACCESS, write, addr, data, quiet, limit);
    rdata = op_rdata;
    done = op_done;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    register_op(OP_ACCESS, 1'b1, addr, data);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] value);
    register_op(OP_ACCESS, 1'b0, addr);
    value = op_rdata;
  endtask

  // the word goes in before the lock, so only one process may stage at a time
  task automatic stage_word(input word_t value);
    wait (!op_lock);
    op_word = value;
    table_op(OP_STAGE, 0, 0, 0);
  endtask

  task automatic table_write(input int lane, input int table_index, input int chunk, input word_t value);
    wait (!op_lock);
    op_word = value;
    table_op(OP_TABLE_WRITE, lane, table_index, chunk);
  endtask

  task automatic table_check(input int lane, input int table_index, input int chunk);
    table_op(OP_TABLE_CHECK, lane, table_index, chunk);
  endtask

  task automatic load_table(input int table_index, input int code, input int chunks, input int position = 0);
    table_op(OP_LOAD, 0, table_index, chunks, code, position);
  endtask

  task automatic configure(input int table_index, input int code, input int position = 0);
    write_reg(ADDR_TBL_CFG + 16'(4 * table_index), 32'((position << 16) | code));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    read_reg(ADDR_DROP_CNT, value);
    read_reg(ADDR_FRAME_ERR_CNT, value);
    read_reg(ADDR_LEN_ERR_CNT, value);
  endtask

  // ingress

  task automatic offer(input word_t data, input logic first, input logic last, input logic [3:0] code,
                       input logic [3:0] table_index, input int gap = 0, input int limit = 20000);
    int waited;
    repeat (gap) @(posedge core_clk);
    pending_data = data;
    pending_first = first;
    pending_last = last;
    pending_len = code;
    pending_tbl = table_index;
    beat_pending = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail("ingress beat not taken");
        break;
      end
    end while (!(in_valid === 1'b1 && in_ready === 1'b1));
    beat_pending = 1'b0;
  endtask

  // waits until every taken beat has left
  task automatic drain(input int limit = 20000);
    int waited;
    waited = 0;
    while ((beat_pending || expected.size() != 0 || background != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d expected egress beats never came", expected.size()));
    wait_core(LATENCY + 4);
    if (expected.size() != 0)
      fail("egress beats missing");
  endtask

  // generated traffic

  int traffic_tables [$];
  int traffic_codes [$];
  bit traffic_stop = 1'b0;
  bit traffic_idle;

  function automatic word_t traffic_word(input int style);
    case (style)
      0: return random_word();
      1: return random_bits(1 + random_below(4));
      2: return '0;
      default: return random_sparse_word(3);
    endcase
  endfunction

  // packets are made in one process, so that their code exists once

  event source_go;
  bit source_lock = 1'b0;
  bit source_request = 1'b0;
  int source_table;
  int source_code;
  int source_fault;
  int source_gap;
  int source_style;

  task automatic run_packet();
    int table_index;
    int code;
    int fault;
    int gap_percent;
    int style;
    int beats;
    int stop;
    int extra;
    int gap;
    bit first;
    bit last;

    table_index = source_table;
    code = source_code;
    fault = source_fault;
    gap_percent = source_gap;
    style = source_style;
    if (fault == UNUSED_CODE)
      code = random_below(2) ? 0 : 8 + random_below(8);
    if (fault == WRONG_CODE)
      code = 1 + (code + random_below(6)) % 7;
    beats = beats_of(code);
    stop = beats - 1;
    extra = 0;
    if (fault == EARLY_LAST && beats > 1)
      stop = random_below(beats - 1);
    if (fault == EARLY_FIRST && beats > 1)
      stop = 1 + random_below(beats - 1);
    if (fault == MISSING_LAST || fault == EARLY_FIRST || fault == EARLY_LAST)
      extra = random_below(3);
    if (fault == STRAYS)
      repeat (1 + random_below(3))
        offer(traffic_word(1), 1'b0, 1'(random_below(2)), 4'(random64()), 4'(random64()),
              random_below(100) < gap_percent ? random_below(4) : 0);

    for (int index = 0; index <= stop + extra; index++) begin
      first = index == 0 || (fault == EARLY_FIRST && index == stop);
      last = index == stop && fault != MISSING_LAST && fault != EARLY_FIRST;
      if (fault == MISSING_LAST && index == stop + extra && extra > 0)
        last = 1'(random_below(2));
      gap = random_below(100) < gap_percent ? 1 + random_below(3) : 0;
      offer(traffic_word(style < 0 ? random_below(4) : style), first, last,
            first ? 4'(code) : 4'(random64()), first ? 4'(table_index) : 4'(random64()), gap);
    end
  endtask

  initial
    forever begin
      @(source_go);
      run_packet();
      source_request = 1'b0;
    end

  task automatic send_packet(input int table_index, input int code, input int fault = GOOD,
                             input int gap_percent = 0, input int style = -1);
    wait (!source_lock);
    source_lock = 1'b1;
    source_table = table_index;
    source_code = code;
    source_fault = fault;
    source_gap = gap_percent;
    source_style = style;
    source_request = 1'b1;
    -> source_go;
    wait (!source_request);
    source_lock = 1'b0;
  endtask

  task automatic random_packet(input int fault_percent, input int gap_percent, input int style = -1);
    int pick;
    int fault;
    pick = random_below(traffic_tables.size());
    fault = GOOD;
    if (random_below(100) < fault_percent)
      fault = 1 + random_below(6);
    if ((fault == UNUSED_CODE || fault == WRONG_CODE) && traffic_tables[pick] != 0)
      fault = GOOD;
    send_packet(traffic_tables[pick], traffic_codes[pick], fault, gap_percent, style);
  endtask

  // runs packets until traffic_stop, then leaves the ingress idle
  task automatic traffic(input int fault_percent, input int gap_percent);
    traffic_idle = 1'b0;
    while (!traffic_stop)
      random_packet(fault_percent, gap_percent);
    traffic_idle = 1'b1;
  endtask


  task automatic standard_tables(input bit with_long);
    traffic_tables.delete();
    traffic_codes.delete();
    if (with_long) begin
      load_table(0, 7, 16, 1 + random_below(4096));
      traffic_tables.push_back(0);
      traffic_codes.push_back(7);
    end
    load_table(1, 4, 2, random_below(2) ? 0 : 1 + random_below(512));
    load_table(2, 1, 1, 1 + random_below(64));
    load_table(3, 5, 4, 1 + random_below(1024));
    traffic_tables.push_back(1);
    traffic_codes.push_back(4);
    traffic_tables.push_back(2);
    traffic_codes.push_back(1);
    traffic_tables.push_back(3);
    traffic_codes.push_back(5);
  endtask

  task automatic reconfigure_traffic_tables();
    for (int pick = 0; pick < traffic_tables.size(); pick++)
      configure(traffic_tables[pick], traffic_codes[pick], int'(cfg_value[traffic_tables[pick]][0][28:16]));
  endtask

  // directed vectors from the reference model

  logic [287:0] records [RECORDS];

  task automatic run_cases(input string name);
    string path;
    int count;
    int op;
    logic [27:0] fields;
    word_t data;
    beat_t beat;
    bit have_beat;
    logic [31:0] value;

    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < RECORDS; index++)
      records[index] = '0;
    $readmemh(path, records);
    count = int'(records[0][271:256]);
    if (records[0][287:284] !== 4'hF || count < 2 || count > RECORDS ||
        records[count - 1][287:284] !== 4'h0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end

    file_mode = 1'b1;
    have_beat = 1'b0;
    beat = '0;
    for (int index = 1; index < count - 1; index++) begin
      op = int'(records[index][287:284]);
      fields = records[index][283:256];
      data = records[index][255:0];
      if (have_beat && op != 6) begin
        from_file.push_back(beat);
        have_beat = 1'b0;
      end
      case (op)
        1: begin
          wait (background == 0);
          table_write(int'(fields[11:8]), int'(fields[7:4]), int'(fields[3:0]), data);
        end
        2: begin
          wait (background == 0);
          if (fields[16]) begin
            background++;
            fork
              begin
                write_reg(fields[15:0], data[31:0]);
                background--;
              end
            join_none
            wait_reg(2);
          end else begin
            write_reg(fields[15:0], data[31:0]);
          end
        end
        3: begin
          drain();
          read_reg(fields[15:0], value);
          if (value !== data[31:0])
            fail($sformatf("register %h reads %h, reference model %h", fields[15:0], value, data[31:0]));
        end
        4: offer(data, fields[0], fields[1], fields[7:4], fields[11:8], int'(fields[23:16]));
        5: begin
          beat = '0;
          beat.resid = data;
          beat.first = fields[0];
          beat.last = fields[1];
          beat.flags[0] = {fields[12 +: LANES], fields[3], fields[2]};
          beat.options = 2'd1;
          have_beat = 1'b1;
        end
        6: beat.data[WIDTH*fields[3:0] +: WIDTH] = data;
        7: begin
          wait (background == 0);
          table_check(int'(fields[11:8]), int'(fields[7:4]), int'(fields[3:0]));
          if (rdbk_word !== data)
            fail($sformatf("readback of lane %0d table %0d chunk %0d differs from the reference model",
                           fields[11:8], fields[7:4], fields[3:0]));
        end
        8: repeat (int'(fields[23:0]))
             offer(random_word(), 1'b0, 1'(random_below(2)), 4'(random64()), 4'(random64()));
        9: wait_core(int'(fields[15:0]));
        11: begin
          beat = '0;
          beat.first = 1'b1;
          beat.last = 1'b1;
          beat.flags[0] = {data[44 +: LANES], data[35], data[34]};
          beat.options = 2'd1;
          repeat (int'(data[31:0])) begin
            from_file.push_back(beat);
            offer('0, 1'b1, 1'b0, fields[3:0], fields[7:4]);
          end
        end
        10: drain();
        default: fail($sformatf("%s: unknown record %0d", path, index));
      endcase
    end
    if (have_beat)
      from_file.push_back(beat);
    drain();
    if (from_file.size() != 0)
      fail($sformatf("%0d egress beats of the reference model never came", from_file.size()));
    file_mode = 1'b0;
  endtask

  // start and end of a run

  task automatic init_bench();
    failures = 0;
    cycle = 0;
    reg_cycle = 0;
    core_low = 0;
    core_high = 0;
    core_was_low = 1'b1;
    core_armed = 1'b0;
    core_falls = 0;
    reg_low = 0;
    reg_high = 0;
    reg_was_low = 1'b1;
    reg_armed = 1'b0;
    reg_falls = 0;
    ready_run = 0;
    ready_low_cycle = 0;
    beats_taken = 0;
    beats_out = 0;
    drops_seen = 0;
    stalled_before = 1'b0;
    latency_worst = 0;
    latency_count = 0;
    ready_seen_after_reset = 1'b0;
    rate_window = 1'b0;
    rate_cycles = 0;
    rate_in = 0;
    rate_out = 0;
    beat_pending = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_burst = 1;
    ready_left = 0;
    ready_value = 1'b1;
    ready_manual = 1'b1;
    ready_force_high = 1'b0;
    request_active = 1'b0;
    op_lock = 1'b0;
    op_request = 1'b0;
    source_lock = 1'b0;
    source_request = 1'b0;
    background = 0;
    traffic_stop = 1'b0;
    traffic_idle = 1'b1;
    file_mode = 1'b0;
    packet_open = 1'b0;
    command_active = 1'b0;
    orphan_active = 1'b0;
    tbl_cmd_value = '0;
    tbl_cmd_other = '0;
    tbl_cmd_unsure = 1'b0;
    rdbk_known = 1'b0;
    stage_known = '0;
    stage_shadow = '0;
    core_edge_ps = -1;
    reg_edge_ps = -1;
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < TABLES; index++)
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
          table_known[lane][index][chunk] = 1'b0;
          table_unsure[lane][index][chunk] = 1'b0;
        end
    cfg_writing = 1'b0;
    for (int index = 0; index < TABLES; index++)
      cfg_settle(index, '0);
    for (int counter = 0; counter < 3; counter++) begin
      count_low[counter] = 0;
      count_high[counter] = 0;
      window_low[counter] = 0;
      window_high[counter] = 0;
      for (int slot = 0; slot < 16; slot++) begin
        low_history[slot][counter] = 0;
        high_history[slot][counter] = 0;
      end
    end
    expected.delete();
    from_file.delete();

    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_len = '0;
    in_tbl = '0;
    eg_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  // both pins start low. the core reset is held until the register reset has
  // acted, since a register side that was never reset may present a request
  task automatic start_up(input int core_cycles, input int reg_cycles);
    fork
      begin
        wait_reg(4);
        wait_core(core_cycles);
        pin_delay(0.3, core_half_ps);
        core_rst_n = 1'b1;
      end
      begin
        wait_reg(reg_cycles);
        pin_delay(0.6, REG_HALF_PS);
        reg_rst_n = 1'b1;
      end
    join
    wait_core(8);
    write_reg(ADDR_ID, 32'(random64()));
    check_reg_id();
  endtask

  task automatic check_reg_id();
    logic [31:0] value;
    read_reg(ADDR_ID, value);
  endtask

  task automatic finish_run();
    traffic_stop = 1'b1;
    wait (traffic_idle);
    ready_mode = READY_HIGH;
    ready_force_high = 1'b0;
    drain();
    if (command_active)
      fail("bench: a table command is still open at the end");
    if (latency_count > 0)
      $display("FIGURE copy_latency_cycles %0d", latency_worst);
    $display("run %s: %0d core cycles, %0d beats in, %0d beats out, %0d dropped",
             test_name, cycle, beats_taken, beats_out, drops_seen);
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  // sustained traffic with no backpressure and no table access

  task automatic test_workload();
    int packets;
    start_up(16, 5);
    standard_tables(1'b1);
    ready_mode = READY_HIGH;
    packets = 0;
    fork
      begin
        while (beats_taken < 6400) begin
          random_packet(0, 0);
          packets++;
          if (packets == 40)
            rate_window = 1'b1;
        end
        rate_window = 1'b0;
      end
    join
    drain();
    if (rate_cycles == 0)
      fail("no cycles in the rate window");
    else
      $display("FIGURE chunk_rate_pct %0d",
               (100 * (rate_in < rate_out ? rate_in : rate_out)) / rate_cycles);
    $display("rate window: %0d cycles, %0d beats in, %0d beats out", rate_cycles, rate_in, rate_out);
    check_counters();
  endtask

  // random traffic, backpressure, framing faults and register traffic

  task automatic test_random();
    int operation;
    int pick;
    int lane;
    int chunk;
    int table_index;
    logic [31:0] value;

    start_up(16, 5);
    standard_tables(1'b1);
    ready_percent = 50 + random_below(46);
    ready_burst = 2 + random_below(20);
    ready_mode = READY_RANDOM;
    $display("random: eg_ready high %0d%%, bursts up to %0d cycles", ready_percent, ready_burst);
    traffic_stop = 1'b0;
    fork
      traffic(15, 20);
      begin
        for (int step = 0; step < 40; step++) begin
          wait_core(random_below(400));
          operation = random_below(10);
          pick = random_below(traffic_tables.size());
          table_index = traffic_tables[pick];
          chunk = random_below(beats_of(traffic_codes[pick]));
          lane = random_below(LANES);
          case (operation)
            0, 1, 2: begin
              stage_word(random_below(2) ? table_content() : table_word[lane][table_index][chunk] & random_word());
              ready_force_high = 1'b1;
              wait_core(8);
              write_reg(ADDR_TBL_CMD, command(lane, table_index, chunk));
              ready_force_high = 1'b0;
            end
            3, 4: table_check(lane, table_index, chunk);
            5: configure(table_index, random_below(8) == 0 ? random_below(8) : traffic_codes[pick],
                         random_below(3) == 0 ? 0 : 1 + random_below(4096));
            6: read_reg(ADDR_TBL_CFG + 16'(4 * table_index), value);
            7: check_counters();
            8: read_reg(ADDR_STAGE + 16'(4 * random_below(8)), value);
            default: read_reg(ADDR_TBL_CMD, value);
          endcase
        end
        reconfigure_traffic_tables();
        traffic_stop = 1'b1;
      end
    join
    ready_mode = READY_HIGH;
    drain();
    check_counters();
    write_reg(ADDR_FRAME_ERR_CNT, 32'(random64()));
    check_counters();
  endtask

  // table rewrites and readbacks in running traffic

  task automatic test_rewrite();
    int pick;
    int lane;
    int chunk;
    int table_index;

    start_up(16, 5);
    run_cases("rewrite");
    standard_tables(1'b0);
    ready_mode = READY_HIGH;
    traffic_stop = 1'b0;
    fork
      traffic(0, 20);
      begin
        for (int step = 0; step < 36; step++) begin
          pick = random_below(traffic_tables.size());
          table_index = traffic_tables[pick];
          chunk = random_below(beats_of(traffic_codes[pick]));
          lane = random_below(LANES);
          if (step % 4 == 3) begin
            table_check(lane, table_index, chunk);
          end else begin
            stage_word(step % 4 == 0 ? table_word[lane][table_index][chunk] & random_word() :
                       step % 4 == 1 ? '0 : table_content());
            write_reg(ADDR_TBL_CMD, command(lane, table_index, chunk));
          end
        end
        traffic_stop = 1'b1;
      end
    join
    drain();

    // commands for lanes beyond LANES against back-to-back beats
    table_check(0, 3, 0);
    traffic_stop = 1'b0;
    fork
      traffic(0, 0);
      begin
        wait_core(20);
        for (lane = LANES; lane < 16; lane++) begin
          chunk = lane % 4;
          stage_word(~table_word[lane % LANES][3][chunk]);
          watch_ready(lane, 1'b0, chunk);
          watch_ready(lane, 1'b1, chunk);
        end
        traffic_stop = 1'b1;
      end
    join
    drain();
    for (chunk = 0; chunk < 4; chunk++)
      for (lane = 0; lane < LANES; lane++)
        table_check(lane, 3, chunk);
    check_counters();
  endtask

  // a command for a lane beyond LANES must leave in_ready high in every cycle
  task automatic watch_ready(input int lane, input bit read, input int chunk);
    string kind;
    kind = read ? "read" : "write";
    watch_cycles = 0;
    watch_bubbles = 0;
    watch_offered = 0;
    fork
      if (read)
        table_check(lane, 3, chunk);
      else
        write_reg(ADDR_TBL_CMD, command(lane, 3, chunk));
      begin
        @(request_raised);
        ready_watch = 1'b1;
      end
    join
    ready_watch = 1'b0;
    if (watch_bubbles != 0)
      fail($sformatf("table %s for lane %0d held in_ready low in %0d of %0d cycles",
                     kind, lane, watch_bubbles, watch_cycles));
    if (watch_cycles < 20 || watch_offered != watch_cycles)
      fail($sformatf("bench: a beat offered in %0d of %0d cycles of a command for lane %0d",
                     watch_offered, watch_cycles, lane));
  endtask

  // stalls against bubbles, single-cycle backpressure, and readback in a stall

  task automatic stall_window(input int gap, input int offset, input int length);
    event gap_start;
    fork
      begin
        repeat (3)
          send_packet(3, 5, GOOD, 0, 3);
        -> gap_start;
        send_packet(3, 5, GOOD, 0, 3);
        wait_core(gap);
        repeat (2)
          send_packet(3, 5, GOOD, 0, 3);
      end
      begin
        @(gap_start);
        wait_core(4 + offset);
        ready_manual = 1'b0;
        wait_core(length);
        ready_manual = 1'b1;
      end
    join
  endtask

  task automatic test_stall();
    start_up(16, 5);
    standard_tables(1'b0);
    ready_mode = READY_MANUAL;
    ready_manual = 1'b1;

    // bubbles of one to three cycles meet stalls of one to six
    for (int gap = 1; gap <= 3; gap++)
      for (int length = 1; length <= 6; length += (length < 3 ? 1 : 3))
        for (int offset = 0; offset < 8; offset++) begin
          stall_window(gap, offset, length);
          wait_core(2);
        end
    drain();

    // one cycle of eg_ready low at each place in a burst, then idle
    for (int place = 0; place < 24; place++) begin
      fork
        repeat (6)
          send_packet(3, 5, GOOD, 0, 3);
        begin
          wait_core(place);
          ready_manual = 1'b0;
          wait_core(1);
          ready_manual = 1'b1;
        end
      join
      drain();
    end

    // periodic backpressure and a long stall under a held beat
    for (int pattern = 1; pattern < 8; pattern++) begin
      fork
        repeat (10)
          random_packet(0, 0, 3);
        repeat (60) begin
          for (int bit_index = 0; bit_index < 3; bit_index++) begin
            ready_manual = pattern[bit_index];
            wait_core(1);
          end
        end
      join
      ready_manual = 1'b1;
      drain();
    end
    fork
      repeat (8)
        random_packet(0, 0, 3);
      begin
        wait_core(5);
        ready_manual = 1'b0;
        wait_core(60);
        ready_manual = 1'b1;
      end
    join
    drain();

    // a readback whose slot is held in the pipeline by a stall
    traffic_stop = 1'b0;
    fork
      traffic(0, 10);
      begin
        for (int offset = 0; offset < 7; offset++)
          for (int length = 1; length <= 4; length += 3) begin
            fork
              table_check(offset % LANES, 3, offset % 4);
              begin
                @(slot_seen);
                wait_core(offset);
                ready_manual = 1'b0;
                wait_core(length);
                ready_manual = 1'b1;
              end
            join
            table_check((offset + 5) % LANES, 1, offset % 2);
          end
        fork
          table_check(7, 3, 2);
          begin
            wait_core(20);
            ready_manual = 1'b0;
            wait_core(150);
            ready_manual = 1'b1;
          end
        join
        traffic_stop = 1'b1;
      end
    join
    drain();
  endtask

  // core reset alone in mid-packet and during register transfers

  task automatic test_core_reset();
    word_t value;
    logic [31:0] register_value;

    start_up(16, 5);
    standard_tables(1'b0);

    // in mid-packet, with the next packet offered from the first cycle after reset
    for (int beats = 1; beats <= 3; beats++)
      for (int phase = 0; phase < 2; phase++) begin
        for (int index = 0; index < beats; index++)
          offer(random_sparse_word(3), index == 0, 1'b0, 4'd5, 4'd3);
        if (phase == 1) begin
          ready_mode = READY_MANUAL;
          ready_manual = 1'b0;
          repeat (3)
            offer(random_sparse_word(3), 1'b0, 1'b0, 4'd5, 4'd3, 0, 40);
        end
        core_reset_pulse(4, phase == 0 ? 0.2 : 0.7);
        ready_manual = 1'b1;
        ready_mode = READY_HIGH;
        send_packet(3, 5, GOOD, 0, 3);
        send_packet(1, 4, GOOD, 0, 0);
        drain();
        check_counters();
        reconfigure_traffic_tables();
        send_packet(3, 5, GOOD, 0, 3);
        send_packet(2, 1, GOOD, 0, 0);
        drain();
      end

    // in each core cycle of a readback, a table write and a TBL_CFG write
    for (int offset = 0; offset < 90; offset++) begin
      fork
        table_check(offset % LANES, 3, offset % 4);
        begin
          @(request_raised);
          wait_core(offset);
          core_reset_pulse(4, 0.1 + 0.8 * (offset % 5) / 5.0);
        end
      join
      wait_core(4);
    end
    for (int offset = 0; offset < 90; offset += 3) begin
      value = table_content();
      stage_word(value);
      fork
        write_reg(ADDR_TBL_CMD, command(offset % LANES, 1, offset % 2));
        begin
          @(request_raised);
          wait_core(offset);
          core_reset_pulse(4, 0.5);
        end
      join
      table_check(offset % LANES, 1, offset % 2);
      fork
        configure(6, 1 + offset % 7, offset);
        begin
          @(request_raised);
          wait_core(offset);
          core_reset_pulse(4, 0.3);
        end
      join
      read_reg(ADDR_TBL_CFG + 16'(4 * 6), register_value);
    end
    reconfigure_traffic_tables();

    // a core-bound access waits for the end of a long core reset, a local one does not
    fork
      core_reset_pulse(300, 0.5);
      begin
        wait_core(10);
        read_reg(ADDR_STAGE, register_value);
        if (core_rst_n)
          fail("a local access waited for the core reset");
        configure(5, 3, 17);
        read_reg(ADDR_TBL_CFG + 16'(4 * 5), register_value);
      end
    join
    reconfigure_traffic_tables();

    // traffic through a reset under backpressure
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    ready_burst = 6;
    traffic_stop = 1'b0;
    fork
      traffic(10, 10);
      begin
        for (int round = 0; round < 6; round++) begin
          wait_core(200 + random_below(200));
          core_reset_pulse(4 + random_below(3), 0.1 * random_below(10));
          wait_core(10);
          reconfigure_traffic_tables();
        end
        traffic_stop = 1'b1;
      end
    join
    ready_mode = READY_HIGH;
    drain();
    check_counters();
  endtask

  // register reset alone during pending table commands

  task automatic test_reg_reset();
    word_t value;
    logic [31:0] register_value;
    int lane;
    int chunk;

    start_up(16, 5);
    standard_tables(1'b0);
    for (int chunk_index = 0; chunk_index < 2; chunk_index++)
      for (int lane_index = 0; lane_index < LANES; lane_index++)
        table_write(lane_index, 15, chunk_index, table_content());
    ready_mode = READY_MANUAL;
    ready_manual = 1'b1;
    traffic_stop = 1'b0;

    fork
      traffic(0, 0);
      begin
        // a write pending behind backpressure, with the reset in each core cycle of it
        for (int offset = 0; offset < 72; offset++) begin
          lane = offset % LANES;
          chunk = offset % 2;
          value = random_word();
          stage_word(value);
          ready_manual = 1'b0;
          wait_core(12);
          fork
            write_reg(ADDR_TBL_CMD, command(lane, 15, chunk));
            begin
              @(request_raised);
              wait_core(offset);
              reg_reset_pulse(4, 0.1 + 0.8 * (offset % 7) / 7.0);
              write_reg(ADDR_STAGE, ~value[31:0]);
            end
            begin
              @(request_raised);
              wait_core(50);
              ready_manual = 1'b1;
            end
          join
          table_check(lane, 15, chunk);
        end

        // a read held in the pipeline by backpressure, then a write at once after the reset
        for (int offset = 0; offset < 16; offset++) begin
          lane = (offset * 5) % LANES;
          value = random_word();
          stage_word(value);
          fork
            table_check((lane + 1) % LANES, 15, 1);
            begin
              @(slot_seen);
              ready_manual = 1'b0;
              wait_core(offset);
              reg_reset_pulse(4, 0.4);
              write_reg(ADDR_TBL_CMD, command(lane, 15, 0));
            end
            begin
              @(slot_seen);
              wait_core(150);
              ready_manual = 1'b1;
            end
          join
          table_check(lane, 15, 0);
        end

        // both resets together during a write
        for (int offset = 0; offset < 60; offset += 4) begin
          lane = (offset * 7) % LANES;
          value = random_word();
          stage_word(value);
          fork
            write_reg(ADDR_TBL_CMD, command(lane, 15, 1));
            begin
              @(request_raised);
              wait_core(offset);
              fork
                reg_reset_pulse(4, 0.2);
                core_reset_pulse(4, 0.6);
              join
            end
          join
          wait_core(10);
          reconfigure_traffic_tables();
          table_check(lane, 15, 1);
        end
        traffic_stop = 1'b1;
      end
    join
    drain();

    // a reset alone in traffic, with an access in the first cycle after it
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    ready_burst = 4;
    traffic_stop = 1'b0;
    fork
      traffic(5, 10);
      begin
        for (int round = 0; round < 4; round++) begin
          for (int part = 0; part < 8; part++)
            write_reg(ADDR_STAGE + 16'(4 * part), 32'(random64()));
          fork
            reg_reset_pulse(4 + round % 2, 0.25 * round);
            begin
              @(posedge reg_rst_n);
              read_reg(ADDR_ID, register_value);
            end
          join
          for (int part = 0; part < 8; part++)
            read_reg(ADDR_STAGE + 16'(4 * part), register_value);
          fork
            configure(3, 5, 100 + round);
            begin
              wait_reg(1 + round);
              reg_reset_pulse(4, 0.5);
            end
          join
          read_reg(ADDR_TBL_CFG + 16'(4 * 3), register_value);
          configure(3, 5, 100 + round);
        end
        traffic_stop = 1'b1;
      end
    join
    ready_mode = READY_HIGH;
    drain();
    check_counters();
  endtask

  // minimum-length resets, alone and together, at random times

  task automatic test_resets();
    logic [31:0] register_value;
    int kind;
    int lane;
    int chunk;
    bit stop_registers;
    bit registers_idle;

    start_up(4, 4);
    standard_tables(1'b0);
    for (int chunk_index = 0; chunk_index < 2; chunk_index++)
      for (int lane_index = 0; lane_index < LANES; lane_index++)
        table_write(lane_index, 15, chunk_index, table_content());
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    ready_burst = 5;
    traffic_stop = 1'b0;
    stop_registers = 1'b0;
    registers_idle = 1'b0;

    fork
      traffic(10, 20);
      begin
        while (!stop_registers) begin
          lane = random_below(LANES);
          chunk = random_below(2);
          case (random_below(7))
            0, 1: table_write(lane, 15, chunk, table_content());
            2: table_check(lane, 15, chunk);
            3: configure(14, random_below(8), random_below(8192));
            4: read_reg(ADDR_TBL_CFG + 16'(4 * 14), register_value);
            5: read_reg(ADDR_STAGE + 16'(4 * random_below(8)), register_value);
            default: reconfigure_traffic_tables();
          endcase
        end
        registers_idle = 1'b1;
      end
      begin
        for (int event_index = 0; event_index < 30; event_index++) begin
          wait_core(100 + random_below(1500));
          kind = random_below(4);
          case (kind)
            0: core_reset_pulse(4 + random_below(2), 0.1 * random_below(10));
            1: reg_reset_pulse(4 + random_below(2), 0.1 * random_below(10));
            2: fork
                 core_reset_pulse(4, 0.1 * random_below(10));
                 reg_reset_pulse(4, 0.1 * random_below(10));
               join
            default: fork
                 reg_reset_pulse(4, 0.5);
                 begin
                   wait_core(random_below(50));
                   core_reset_pulse(4, 0.1 * random_below(10));
                 end
               join
          endcase
        end
        stop_registers = 1'b1;
        wait (registers_idle);
        reconfigure_traffic_tables();
        traffic_stop = 1'b1;
      end
    join

    // with scan_mode high both pins may fall without a reset
    traffic_stop = 1'b0;
    fork
      traffic(5, 10);
      begin
        wait_core(50);
        scan_mode = 1'b1;
        wait_core(2);
        fork
          core_reset_pulse(8, 0.5);
          reg_reset_pulse(5, 0.5);
        join
        wait_core(4);
        scan_mode = 1'b0;
        read_reg(ADDR_TBL_CFG + 16'(4 * 14), register_value);
        check_counters();
        wait_core(100);
        traffic_stop = 1'b1;
      end
    join
    ready_mode = READY_HIGH;
    drain();
    for (int chunk_index = 0; chunk_index < 2; chunk_index++)
      for (int lane_index = 0; lane_index < LANES; lane_index++)
        table_check(lane_index, 15, chunk_index);
    read_reg(ADDR_TBL_CFG + 16'(4 * 14), register_value);
    check_counters();
    random_packet(0, 0);
    drain();
  endtask

  task automatic run_test();
    case (test_name)
      "lengths", "framing", "regs": begin
        start_up(16, 5);
        run_cases(test_name);
      end
      "rewrite": test_rewrite();
      "stall": test_stall();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "resets": test_resets();
      "random": test_random();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    finished = 1'b0;
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lengths";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h0000_0100_0000_01B3);
    for (int position = 0; position < test_name.len(); position++)
      rng_state = (rng_state ^ 64'(test_name[position])) * 64'h0000_0100_0000_01B3;
    if (rng_state == 0)
      rng_state = 1;
    run_test();
    finish_run();
  end

  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 4_000_000;
    #(limit_ns * 1.0);
    if (!finished) begin
      $display("BENCH FAIL watchdog: run %s still going after %0d ns", test_name, limit_ns);
      $error("watchdog");
      $finish;
    end
  end

endmodule
