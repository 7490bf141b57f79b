`timescale 1ns/1ps

module sbb_tb;
  import sbb_tb_pkg::*;

  // clocks and resets
  logic clk;
  logic clk_axi_en;
  logic axi_enable_latch;
  logic rst_n;
  logic rst_axi_n;
  wire axi_clk = clk & axi_enable_latch;
  real period_ns;
  real settle_ns;
  longint cycle;

  // fabric ports
  logic [1:0] req_valid;
  logic [47:0] req_addr [2];
  logic [1:0] req_class [2];
  wire [1:0] req_ready;
  wire [1:0] rsp_valid;
  wire [47:0] rsp_addr [2];
  wire [1:0] rsp_die;
  wire [1:0] rsp_class [2];
  wire [1:0] rsp_gen;
  logic [1:0] cpl_valid;
  logic [1:0] cpl_gen;

  // occupancy and seam ports
  logic [255:0] occ_level;
  logic [7:0] seam_inj_valid;
  logic [15:0] seam_inj_class;
  wire [31:0] seam_throttle;

  // copy engine
  wire cpy_cmd_valid;
  logic cpy_cmd_ready;
  wire cpy_cmd_swap;
  wire cpy_cmd_src_die;
  wire [RANGE_BITS-1:0] cpy_cmd_src_frame;
  wire cpy_cmd_dst_die;
  wire [RANGE_BITS-1:0] cpy_cmd_dst_frame;
  logic cpy_done_valid;
  logic cpy_done_error;

  // axi4-lite
  logic axi_awvalid;
  wire axi_awready;
  logic [15:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [15:0] axi_araddr;
  logic [2:0] axi_arprot;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  wire irq;
  wire [15:0] scan_out;

  sbb dut (
    .clk               (clk),
    .clk_axi_en        (clk_axi_en),
    .rst_n             (rst_n),
    .rst_axi_n         (rst_axi_n),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .irq               (irq),
    .fab_req0_valid    (req_valid[0]),
    .fab_req0_ready    (req_ready[0]),
    .fab_req0_addr     (req_addr[0]),
    .fab_req0_class    (req_class[0]),
    .fab_rsp0_valid    (rsp_valid[0]),
    .fab_rsp0_addr     (rsp_addr[0]),
    .fab_rsp0_die      (rsp_die[0]),
    .fab_rsp0_class    (rsp_class[0]),
    .fab_rsp0_gen      (rsp_gen[0]),
    .fab_cpl0_valid    (cpl_valid[0]),
    .fab_cpl0_gen      (cpl_gen[0]),
    .fab_req1_valid    (req_valid[1]),
    .fab_req1_ready    (req_ready[1]),
    .fab_req1_addr     (req_addr[1]),
    .fab_req1_class    (req_class[1]),
    .fab_rsp1_valid    (rsp_valid[1]),
    .fab_rsp1_addr     (rsp_addr[1]),
    .fab_rsp1_die      (rsp_die[1]),
    .fab_rsp1_class    (rsp_class[1]),
    .fab_rsp1_gen      (rsp_gen[1]),
    .fab_cpl1_valid    (cpl_valid[1]),
    .fab_cpl1_gen      (cpl_gen[1]),
    .occ_level         (occ_level),
    .seam_inj_valid    (seam_inj_valid),
    .seam_inj_class    (seam_inj_class),
    .seam_throttle     (seam_throttle),
    .cpy_cmd_valid     (cpy_cmd_valid),
    .cpy_cmd_ready     (cpy_cmd_ready),
    .cpy_cmd_swap      (cpy_cmd_swap),
    .cpy_cmd_src_die   (cpy_cmd_src_die),
    .cpy_cmd_src_frame (cpy_cmd_src_frame),
    .cpy_cmd_dst_die   (cpy_cmd_dst_die),
    .cpy_cmd_dst_frame (cpy_cmd_dst_frame),
    .cpy_done_valid    (cpy_done_valid),
    .cpy_done_error    (cpy_done_error),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // values for the next cycle, applied a settle time after the edge
  logic drive_clk_axi_en;
  logic [1:0] drive_req_valid;
  logic [47:0] drive_req_addr [2];
  logic [1:0] drive_req_class [2];
  logic [1:0] drive_cpl_valid;
  logic [1:0] drive_cpl_gen;
  logic drive_cpy_cmd_ready;
  logic drive_cpy_done_valid;
  logic drive_cpy_done_error;
  logic [7:0] drive_inj_valid;
  logic [15:0] drive_inj_class;
  logic [255:0] drive_occ_level;

  // axi outputs as sampled at the last axi clock edge
  longint s_axi_edge;
  logic s_awready;
  logic s_wready;
  logic s_bvalid;
  logic [1:0] s_bresp;
  logic s_arready;
  logic s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0] s_rresp;

  // run control
  int max_errors;
  longint trace_from;
  longint trace_to;
  string test_name;
  int seed;
  longint watchdog_cycles;
  int errors;
  string first_error;
  bit monitors_on;
  string phase;

  // random numbers, own generator so that every simulator draws the same sequence
  longint unsigned prng_state;

  function automatic int unsigned rand32();
    prng_state = prng_state ^ (prng_state >> 12);
    prng_state = prng_state ^ (prng_state << 25);
    prng_state = prng_state ^ (prng_state >> 27);
    return 32'((prng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // Each draw must be a statement of its own, never two in the arguments of
  // one call, because the language leaves the order of a call's arguments open
  // and the simulators evaluate them in opposite orders.
  function automatic logic [15:0] random_entry(int valid_percent);
    bit valid;
    bit die;
    valid = chance(valid_percent);
    die = 1'(rand32());
    return remap_entry(valid, die, rand_range(0, RANGE_MASK));
  endfunction

  function automatic void error(string text);
    errors++;
    $display("ERROR at cycle %0d (%s): %s", cycle, phase, text);
    if (errors == 1)
      first_error = text;
    if (errors >= max_errors) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // clock generation

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    settle_ns = period_ns / 5.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the axi master's own clock gate: transparent while clk is low
  always_latch begin
    if (!clk)
      axi_enable_latch = clk_axi_en;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // every bench output changes a settle time after the clk edge and every sample
  // is taken by the per-cycle block at the edge, because verilator resumes a
  // waiting task after the design's flip-flops have updated and other simulators
  // do not
  task automatic tick();
    @(posedge clk);
    #(settle_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic axi_edge();
    @(posedge axi_clk);
    #(settle_ns);
  endtask

  // reset tracking, where a core pin sampled low at edge e resets the core logic
  // at edge e+4 and the AXI pin acts two axi_clk edges after it is sampled

  bit [7:0] core_pin_samples;
  bit core_acting;
  bit core_acting_previous;
  bit [3:0] axi_pin_samples;
  bit axi_acting;
  bit axi_acting_previous;
  bit axi_monitors_on;
  longint core_reset_count;
  longint last_core_reset_edge;
  longint last_reset_pin_edge;

  // configuration model

  int m_window;
  int m_die_id;
  int m_die_bit;
  int m_near_base;
  int m_near_count;
  int m_far_base;
  logic [31:0] m_ctrl;
  logic [31:0] m_irq_enable;
  int m_rate [4];
  int m_burst [4];
  longint m_threshold [3];

  function automatic void config_model_reset();
    m_window = 0;
    m_die_id = 0;
    m_die_bit = 32;
    m_near_base = 0;
    m_near_count = 1024;
    m_far_base = 0;
    m_ctrl = CTRL_RESET;
    m_irq_enable = IRQ_ENABLE_RESET;
    for (int c = 0; c < 4; c++) begin
      m_rate[c] = int'(RATE_RESET);
      m_burst[c] = int'(BURST_RESET);
    end
    for (int t = 0; t < 3; t++)
      m_threshold[t] = longint'(FAR_THRESHOLD_RESET);
  endfunction

  function automatic bit enabled();
    return m_ctrl[0];
  endfunction

  // writes to the modelled registers, queued by the AXI master as the slave
  // takes them and applied at the edge at which they act
  write_effect_t write_effects [$];

  function automatic void apply_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value;
    case (addr)
      REG_CTRL: m_ctrl = merge_strobes(m_ctrl, data, strb) & 32'h0000_0F03;
      REG_IRQ_ENABLE: m_irq_enable = merge_strobes(m_irq_enable, data, strb) & IRQ_MASK;
      default: begin
        if (addr >= REG_FAR_THRESHOLD && addr < REG_FAR_THRESHOLD + 16'hC) begin
          int t;
          t = int'(addr - REG_FAR_THRESHOLD) / 4;
          value = merge_strobes(32'(m_threshold[t]), data, strb) & 32'h003F_FFFF;
          m_threshold[t] = longint'(value);
        end else if (addr >= REG_RATE && addr < REG_RATE + 16'h10) begin
          int c;
          c = int'(addr - REG_RATE) / 4;
          m_rate[c] = int'(merge_strobes(32'(m_rate[c]), data, strb) & 32'h0003_FFFF);
        end else if (addr >= REG_BURST && addr < REG_BURST + 16'h10) begin
          int c;
          c = int'(addr - REG_BURST) / 4;
          value = merge_strobes(32'(m_burst[c]), data, strb) & 32'h0003_FFFF;
          m_burst[c] = int'(value < BURST_FLOOR ? BURST_FLOOR : value);
        end
      end
    endcase
  endfunction

  function automatic void apply_write_effects();
    while (write_effects.size() > 0 && write_effects[0].act <= cycle) begin
      write_effect_t e;
      e = write_effects.pop_front();
      if (e.act < cycle)
        error($sformatf("write of %h to %h was queued after the edge at which it acts", e.data, e.addr));
      apply_write(e.addr, e.data, e.strb);
    end
  endfunction

  // remap table and data placement model

  logic [15:0] entry [RANGES];
  logic [15:0] old_entry [RANGES];
  longint change_start [RANGES];
  longint old_until [RANGES];
  bit seen_new [2][RANGES];
  int data_owner [2][RANGES];
  place_t count_meta [2][RANGES];
  logic [15:0] owner_words [RANGES];
  bit data_check;
  bit drain_candidate [RANGES];

  function automatic bit near_of(int r);
    return entry[r][14] == 1'(m_die_id);
  endfunction

  function automatic int frame_of(int r);
    return entry_frame(entry[r]);
  endfunction

  function automatic void model_init_tables();
    for (int d = 0; d < 2; d++)
      for (int f = 0; f < RANGES; f++)
        data_owner[d][f] = -1;
    for (int r = 0; r < RANGES; r++) begin
      bit die;
      int frame;
      if (r < m_near_count) begin
        die = 1'(m_die_id);
        frame = (m_near_base + r) & RANGE_MASK;
      end else begin
        die = !1'(m_die_id);
        frame = (m_far_base + r - m_near_count) & RANGE_MASK;
      end
      entry[r] = remap_entry(1'b1, die, frame);
      old_entry[r] = entry[r];
      change_start[r] = 0;
      old_until[r] = -1;
      seen_new[0][r] = 0;
      seen_new[1][r] = 0;
      data_owner[die][frame] = r;
      count_meta[0][r] = place_of(r < m_near_count, frame);
      count_meta[1][r] = count_meta[0][r];
      samples_expected[0][r] = 0;
      samples_expected[1][r] = 0;
    end
    for (int f = 0; f < RANGES; f++)
      owner_words[f] = 16'h0000;
    for (int r = 0; r < m_near_count && r < RANGES; r++)
      owner_words[(m_near_base + r) & RANGE_MASK] = owner_word(r);
  endfunction

  // the range whose count word names this frame; the scan takes frames from the count words
  function automatic int range_at(bit die, int frame, int preferred);
    place_t wanted;
    wanted = place_of(die == 1'(m_die_id), frame);
    if (preferred >= 0 && count_meta[0][preferred] == wanted)
      return preferred;
    for (int r = 0; r < RANGES; r++)
      if (count_meta[0][r] == wanted)
        return r;
    return -1;
  endfunction

  function automatic bit in_window(logic [47:0] addr);
    return (addr >> WINDOW_LOW) == 48'(m_window >> WINDOW_IGNORED);
  endfunction

  function automatic int range_of(logic [47:0] addr);
    return int'(addr >> RANGE_SHIFT) & RANGE_MASK;
  endfunction

  function automatic logic [47:0] with_frame(logic [47:0] addr, int frame);
    logic [47:0] field;
    field = 48'(RANGE_MASK) << RANGE_SHIFT;
    return (addr & ~field) | ((48'(frame) << RANGE_SHIFT) & field);
  endfunction

  function automatic void expected_response(logic [47:0] addr, logic [15:0] e, output logic [47:0] exp_addr, output logic exp_die);
    if (in_window(addr) && e[15]) begin
      exp_addr = with_frame(addr, entry_frame(e));
      exp_die = e[14];
    end else begin
      exp_addr = addr;
      exp_die = addr[m_die_bit];
    end
  endfunction

  // fabric request generator and response scoreboard

  bit req_on [2];
  int req_rate [2];
  int mix_set [2];
  int mix_out [2];
  int mix_alias [2];
  int hot_ranges [2][$];
  int alias_ranges [$];
  logic [47:0] directed [2][$];

  completion_t owed_q [2][$];
  int owed [2][2];
  request_t pending [2][$];
  longint window_lookups [2];
  int samples_expected [2][RANGES];
  bit hold_run [2];
  int hold_length [2];
  int hold_longest [2];
  longint accepted_count [2];
  longint response_count [2];
  longint late_count [2];
  int latency_max;
  int latency_min;
  bit model_gen;
  bit swap_window;
  int flip_count;
  bit last_gen [2];
  int gen_changes [2];
  longint window_start;
  longint window_end;
  longint window_responses;
  int ready_drops [2];
  bit ready_previous [2];
  int low_run [2];
  int last_low_run [2];
  longint ready_rise_edge [2];
  int drop_lookups [2];
  int replays_after_flip [2];
  longint done_edge;
  int replay_delay_min;
  int replay_delay_max;
  bit irq_seen;
  bit copy_blocking;
  int copy_hot;
  int copy_cold;

  function automatic logic [47:0] window_addr(int r);
    return with_frame({16'(m_window), 11'h0, 21'(rand32())}, r);
  endfunction

  // in the wide window a good share of the aliases differ from the window in bit 33 alone
  function automatic logic [47:0] outside_addr(int r);
    logic [15:0] upper;
    if (WIDE_WINDOW)
      upper = 16'(m_window) ^ (chance(40) ? 16'h0002 : 16'(rand_range(1, 32767) << 1));
    else
      upper = 16'(m_window) ^ 16'(rand_range(1, 65535));
    return with_frame({upper, 11'h0, 21'(rand32())}, r);
  endfunction

  function automatic logic [47:0] next_address(int p);
    int pick;
    if (directed[p].size() > 0)
      return directed[p].pop_front();
    pick = rand_range(0, 99);
    if (pick < mix_set[p] && hot_ranges[p].size() > 0)
      return window_addr(hot_ranges[p][rand_range(0, hot_ranges[p].size() - 1)]);
    pick -= mix_set[p];
    if (pick < mix_out[p])
      return outside_addr(rand_range(0, RANGE_MASK));
    pick -= mix_out[p];
    if (pick < mix_alias[p] && alias_ranges.size() > 0)
      return outside_addr(alias_ranges[rand_range(0, alias_ranges.size() - 1)]);
    return window_addr(rand_range(0, RANGE_MASK));
  endfunction

  task automatic check_response(int p, longint now);
    request_t q;
    logic [47:0] new_addr;
    logic new_die;
    logic [47:0] old_addr;
    logic old_die;
    bit ok_new;
    bit ok_old;
    bit ok;
    int r;
    int latency;
    if (pending[p].size() == 0) begin
      error($sformatf("port %0d gave a response (addr %h) with no request outstanding", p, rsp_addr[p]));
      return;
    end
    q = pending[p].pop_front();
    latency = int'(now - q.accepted - 1);
    response_count[p]++;
    if (now >= window_start && now < window_end)
      window_responses++;
    if (q.late) begin
      hold_length[p]++;
      if (done_edge >= 0 && now - done_edge < 200 && replays_after_flip[p] == 0) begin
        int delay;
        delay = int'(now - done_edge);
        if (delay < replay_delay_min)
          replay_delay_min = delay;
        if (delay > replay_delay_max)
          replay_delay_max = delay;
      end
      if (done_edge >= 0)
        replays_after_flip[p]++;
    end else begin
      if (q.at_drop)
        drop_lookups[p]++;
      if (hold_run[p] && hold_length[p] > hold_longest[p])
        hold_longest[p] = hold_length[p];
      hold_run[p] = 0;
      hold_length[p] = 0;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (latency != LOOKUP_LATENCY)
        error($sformatf("port %0d answered %h, accepted at %0d, after %0d cycles", p, q.addr, q.accepted, latency));
    end

    if (rsp_class[p] !== q.traffic_class)
      error($sformatf("port %0d response class %0d, request %h had class %0d", p, rsp_class[p], q.addr, q.traffic_class));

    if (rsp_gen[p] !== last_gen[p]) begin
      gen_changes[p]++;
      last_gen[p] = rsp_gen[p];
      if (gen_changes[p] > flip_count + 1)
        error($sformatf("port %0d generation changed %0d times over %0d flips", p, gen_changes[p], flip_count));
    end
    if (!swap_window && rsp_gen[p] !== model_gen)
      error($sformatf("port %0d response generation %0d, expected %0d with no swap running", p, rsp_gen[p], model_gen));

    if (q.in_window) begin
      int shift;
      r = q.range;
      shift = m_ctrl[11:8] == 0 ? 1 : int'(m_ctrl[11:8]);
      if ((window_lookups[p] & ((longint'(1) << shift) - 1)) == 0)
        samples_expected[p][r]++;
      window_lookups[p]++;
      expected_response(q.addr, entry[r], new_addr, new_die);
      expected_response(q.addr, old_entry[r], old_addr, old_die);
      ok_new = rsp_addr[p] === new_addr && rsp_die[p] === new_die;
      ok_old = rsp_addr[p] === old_addr && rsp_die[p] === old_die;
      if (entry[r] == old_entry[r])
        ok = ok_new;
      else if (ok_new && (q.late || q.accepted >= change_start[r])) begin
        ok = 1;
        seen_new[p][r] = 1;
      end else
        ok = ok_old && !seen_new[p][r] && (q.late || q.accepted <= old_until[r]);
      if (!ok)
        error($sformatf("port %0d range %0d: request %h (accepted at %0d) answered %h die %0d, expected %h die %0d (entry %h)",
                        p, r, q.addr, q.accepted, rsp_addr[p], rsp_die[p], new_addr, new_die, entry[r]));
      else if (data_check && entry[r][15] && ok_new) begin
        int owner;
        owner = data_owner[new_die][range_of(new_addr)];
        if (owner != r)
          error($sformatf("port %0d range %0d reached die %0d frame %0d, which holds the data of range %0d",
                          p, r, new_die, range_of(new_addr), owner));
      end
      if (copy_blocking && (r == copy_hot || r == copy_cold))
        error($sformatf("port %0d answered range %0d while the copy engine moves it", p, r));
    end else begin
      if (rsp_addr[p] !== q.addr || rsp_die[p] !== q.addr[m_die_bit])
        error($sformatf("port %0d outside the window: request %h answered %h die %0d, expected the same address, die %0d",
                        p, q.addr, rsp_addr[p], rsp_die[p], q.addr[m_die_bit]));
    end
  endtask

  // ready as sampled at each edge, and ENABLE as it stood after each edge
  bit ready_seen [2][64];
  bit enable_after [64];

  // a request presented in the cycle after a write that clears ENABLE
  bit stop_probe [2];
  logic [47:0] stop_probe_addr [2];
  longint stop_probe_taken [2];

  function automatic bit enable_cleared_at(longint now);
    foreach (write_effects[i])
      if (write_effects[i].act == now && write_effects[i].addr == REG_CTRL && write_effects[i].strb[0] &&
          !write_effects[i].data[0])
        return 1;
    return 0;
  endfunction

  task automatic port_cycle(int p);
    longint now;
    now = cycle;
    ready_seen[p][now & 63] = req_ready[p] === 1'b1;
    if (req_ready[p] !== 1'b0 && core_acting)
      error($sformatf("port %0d ready not low at an edge where the core reset acts", p));
    if (monitors_on) begin
      if (req_ready[p] === 1'b1 && !enable_after[(now - 2) & 63])
        error($sformatf("port %0d ready high two edges after an edge that left ENABLE clear", p));
      if (ready_previous[p] && req_ready[p] !== 1'b1) begin
        ready_drops[p]++;
        if (pending[p].size() > 0 && pending[p][$].accepted == now - 1)
          pending[p][$].at_drop = 1;
      end
      if (req_ready[p] === 1'b1) begin
        if (!ready_previous[p])
          ready_rise_edge[p] = now;
        if (low_run[p] > 0)
          last_low_run[p] = low_run[p];
        low_run[p] = 0;
      end else
        low_run[p]++;
      if (req_valid[p] && req_ready[p] === 1'b1) begin
        request_t q;
        q.addr = req_addr[p];
        q.traffic_class = req_class[p];
        q.accepted = now;
        q.in_window = in_window(req_addr[p]);
        q.range = range_of(req_addr[p]);
        q.late = 0;
        q.at_drop = 0;
        pending[p].push_back(q);
        accepted_count[p]++;
      end
      if (rsp_valid[p] === 1'b1)
        check_response(p, now);
      if (pending[p].size() > 0 && !pending[p][0].late && now - pending[p][0].accepted > LOOKUP_LATENCY + 1) begin
        pending[p][0].late = 1;
        late_count[p]++;
        if (!hold_run[p]) begin
          if (pending[p][0].in_window && drain_candidate[pending[p][0].range]) begin
            hold_run[p] = 1;
            hold_length[p] = 0;
          end else
            error($sformatf("port %0d: no response %0d cycles after accepting %h at %0d, and no drain holds it",
                            p, LOOKUP_LATENCY + 1, pending[p][0].addr, pending[p][0].accepted));
        end
      end
      for (int g = 0; g < 2; g++)
        if (owed[p][g] + pending[p].size() > INFLIGHT_STOP + HOLD_DEPTH + 2 && enabled())
          error($sformatf("port %0d has %0d responses of generation %0d and %0d requests outstanding, beyond the in-flight bound",
                          p, owed[p][g], g, pending[p].size()));
      if (pending[p].size() > 0 && now - pending[p][0].accepted > 60000)
        error($sformatf("port %0d: request %h held for 60,000 cycles", p, pending[p][0].addr));
      if (core_acting) begin
        pending[p].delete();
        hold_run[p] = 0;
      end
    end
    ready_previous[p] = req_ready[p] === 1'b1;
    if (monitors_on && req_valid[p] && req_ready[p] === 1'b1 && req_addr[p] === stop_probe_addr[p])
      stop_probe_taken[p] = now;
    if (stop_probe[p] && enable_cleared_at(now)) begin
      stop_probe[p] = 0;
      drive_req_valid[p] = 1'b1;
      drive_req_addr[p] = stop_probe_addr[p];
      drive_req_class[p] = 2'(p + 1);
    end else if (!req_valid[p] || req_ready[p] === 1'b1) begin
      if (req_on[p] && (directed[p].size() > 0 || chance(req_rate[p]))) begin
        drive_req_valid[p] = 1'b1;
        drive_req_addr[p] = next_address(p);
        drive_req_class[p] = 2'(rand32());
      end else
        drive_req_valid[p] = 1'b0;
    end
  endtask

  // HOLD_FULL and irq model
  // While a port is tracked, every request it takes goes to its hold queue,
  // which starts empty: the test sends only to draining ranges during a copy.
  // The count rises at the edge after the request is taken, the port's fill
  // register follows at that edge and HOLD_FULL at the next.

  bit full_watch;
  bit full_track [2];
  int full_count [2];
  bit full_s0 [2];
  bit full_fill [2];
  bit full_taken [2];
  bit m_hold_full;
  bit m_hold_full_seen [256];
  bit m_irq;
  bit other_known;
  logic [4:0] m_other;
  logic [31:0] enable_before;
  bit full_clear_now;
  logic [4:0] other_clear_now;
  int full_sets;
  longint full_set_edge;
  int full_meets;
  int irq_rises;
  longint irq_rise_edge;
  int irq_falls;
  longint irq_fall_edge;
  bit irq_previous;
  int release_port;
  int release_offset;
  logic [47:0] release_addr;

  function automatic void full_model_reset();
    full_watch = 0;
    for (int p = 0; p < 2; p++) begin
      full_track[p] = 0;
      full_count[p] = 0;
      full_s0[p] = 0;
      full_fill[p] = 0;
      full_taken[p] = 0;
    end
    m_hold_full = 0;
    for (int t = 0; t < 256; t++)
      m_hold_full_seen[t] = 0;
    m_irq = 0;
    other_known = 1;
    m_other = '0;
    enable_before = IRQ_ENABLE_RESET;
    full_sets = 0;
    full_set_edge = -1;
    full_meets = 0;
    irq_rises = 0;
    irq_rise_edge = -1;
    irq_falls = 0;
    irq_fall_edge = -1;
    irq_previous = 0;
    release_port = -1;
    release_offset = 0;
  endfunction

  // checks on the state before the edge, and what acts at it
  task automatic hold_full_check();
    longint now;
    now = cycle;
    if (monitors_on && !core_acting) begin
      if (irq === 1'b1 && !irq_previous) begin
        irq_rises++;
        irq_rise_edge = now;
      end
      if (irq === 1'b0 && irq_previous) begin
        irq_falls++;
        irq_fall_edge = now;
      end
      if (full_watch && (other_known || enable_before[12:8] == 5'd0) && irq !== m_irq)
        error($sformatf("irq %0d, the model gives %0d (HOLD_FULL %0d, STATUS 12:8 %b, IRQ_ENABLE %h)",
                        irq, m_irq, m_hold_full, m_other, enable_before));
    end
    irq_previous = irq === 1'b1;
    enable_before = m_irq_enable;
    full_clear_now = 0;
    other_clear_now = '0;
    foreach (write_effects[i])
      if (write_effects[i].act == now && write_effects[i].addr == REG_STATUS && write_effects[i].strb[1]) begin
        full_clear_now |= write_effects[i].data[ST_HOLD_FULL];
        other_clear_now |= write_effects[i].data[12:8];
      end
    for (int p = 0; p < 2; p++)
      full_taken[p] = monitors_on && req_valid[p] && req_ready[p] === 1'b1;

    // the last request of a fill is presented so that HOLD_FULL is set
    // release_offset edges after the edge at which a clear of it acts
    if (release_port >= 0)
      foreach (write_effects[i])
        if (write_effects[i].addr == REG_STATUS && write_effects[i].data[ST_HOLD_FULL] &&
            write_effects[i].act == now + 3 - release_offset) begin
          directed[release_port].push_back(release_addr);
          release_port = -1;
          break;
        end
  endtask

  // state after the edge
  task automatic hold_full_update();
    longint now;
    bit set_now;
    now = cycle;
    set_now = full_fill[0] | full_fill[1];
    m_irq = |({m_hold_full, m_other} & enable_before[13:8]);
    if (set_now) begin
      full_sets++;
      full_set_edge = now;
      if (full_clear_now)
        full_meets++;
    end
    m_hold_full = (m_hold_full & !full_clear_now) | set_now;
    m_other = m_other & ~other_clear_now;
    for (int p = 0; p < 2; p++) begin
      bit rise;
      rise = 0;
      if (full_track[p]) begin
        if (full_s0[p] && full_count[p] < HOLD_DEPTH) begin
          full_count[p]++;
          full_s0[p] = 0;
          rise = full_count[p] == HOLD_DEPTH;
        end
        if (full_taken[p]) begin
          if (full_s0[p])
            error($sformatf("port %0d took a request while one waited in S0 for a full queue", p));
          full_s0[p] = 1;
        end
      end
      full_fill[p] = rise;
    end
    if (core_acting) begin
      m_irq = 0;
      m_hold_full = 0;
      m_other = '0;
      full_fill[0] = 0;
      full_fill[1] = 0;
    end
    m_hold_full_seen[now & 255] = m_hold_full;
  endtask

  // fabric completions

  int cpl_budget [2];
  int cpl_delay_min;
  int cpl_delay_max;
  bit hold_one_armed;
  bit hold_one_gen;
  int held_one_port;

  task automatic completion_cycle(int p);
    longint now;
    int limit;
    now = cycle;
    if (cpl_valid[p]) begin
      owed[p][cpl_gen[p]]--;
    end
    if (monitors_on && rsp_valid[p] === 1'b1) begin
      completion_t c;
      c.gen = rsp_gen[p];
      c.due = now + rand_range(cpl_delay_min, cpl_delay_max);
      c.held = 0;
      if (hold_one_armed && c.gen == hold_one_gen) begin
        c.held = 1;
        hold_one_armed = 0;
        held_one_port = p;
      end
      owed_q[p].push_back(c);
      owed[p][c.gen]++;
    end
    drive_cpl_valid[p] = 1'b0;
    if (cpl_budget[p] != 0) begin
      limit = owed_q[p].size() < 64 ? owed_q[p].size() : 64;
      for (int i = 0; i < limit; i++) begin
        if (!owed_q[p][i].held && owed_q[p][i].due <= now) begin
          drive_cpl_valid[p] = 1'b1;
          drive_cpl_gen[p] = owed_q[p][i].gen;
          owed_q[p].delete(i);
          if (cpl_budget[p] > 0)
            cpl_budget[p]--;
          break;
        end
      end
    end
  endtask

  function automatic void release_held_completion();
    if (held_one_port < 0)
      return;
    for (int i = 0; i < owed_q[held_one_port].size(); i++)
      owed_q[held_one_port][i].held = 0;
    held_one_port = -1;
  endfunction

  function automatic int owed_total();
    return owed[0][0] + owed[0][1] + owed[1][0] + owed[1][1];
  endfunction

  // copy engine

  bit cpy_allowed;
  int cpy_ready_percent;
  int copy_delay;
  bit copy_error_next;
  bit copy_outstanding;
  longint copy_due;
  longint copy_cmd_cycle;
  int copy_commands;
  int copy_successes;
  int copy_failures;
  int expect_hot;
  int expect_cold;
  bit copy_wait_seen;
  logic [2 * RANGE_BITS + 2:0] copy_wait_fields;
  bit copy_error_current;
  bit copy_orphaned;
  int stray_done_pulses;
  int plan_delay [$];
  bit plan_error [$];
  bit plan_from_rise [$];
  longint copy_valid_rise;

  task automatic copy_cycle();
    longint now;
    logic [2 * RANGE_BITS + 2:0] fields;
    now = cycle;
    fields = {cpy_cmd_swap, cpy_cmd_src_die, cpy_cmd_src_frame, cpy_cmd_dst_die, cpy_cmd_dst_frame};

    if (cpy_done_valid && copy_outstanding) begin
      copy_outstanding = 0;
      copy_blocking = 0;
      if (copy_orphaned) begin
        copy_orphaned = 0;
        note("copy done for a command cut by a core reset");
      end else if (cpy_done_error) begin
        copy_failures++;
      end else begin
        logic [15:0] hot_entry;
        logic [15:0] cold_entry;
        int hot_owner;
        done_edge = now;
        replays_after_flip[0] = 0;
        replays_after_flip[1] = 0;
        hot_entry = entry[copy_hot];
        cold_entry = entry[copy_cold];
        entry[copy_hot] = {1'b1, cold_entry[14:0]};
        entry[copy_cold] = {1'b1, hot_entry[14:0]};
        old_entry[copy_hot] = entry[copy_hot];
        old_entry[copy_cold] = entry[copy_cold];
        for (int p = 0; p < 2; p++) begin
          place_t meta;
          meta = count_meta[p][copy_hot];
          count_meta[p][copy_hot] = count_meta[p][copy_cold];
          count_meta[p][copy_cold] = meta;
        end
        owner_words[entry_frame(cold_entry)] = owner_word(copy_hot);
        hot_owner = data_owner[hot_entry[14]][entry_frame(hot_entry)];
        data_owner[hot_entry[14]][entry_frame(hot_entry)] = data_owner[cold_entry[14]][entry_frame(cold_entry)];
        data_owner[cold_entry[14]][entry_frame(cold_entry)] = hot_owner;
        copy_successes++;
      end
    end

    if (monitors_on && cpy_cmd_valid === 1'b1) begin
      if (!copy_wait_seen)
        copy_valid_rise = now - 1;
      if (copy_wait_seen && fields !== copy_wait_fields)
        error("copy command fields changed while waiting for ready");
      if (cpy_cmd_ready) begin
        int hot;
        int cold;
        copy_wait_seen = 0;
        copy_commands++;
        if (!cpy_allowed)
          error("copy command where none may start");
        if (copy_outstanding)
          error("second copy command while one is outstanding");
        if (cpy_cmd_swap !== 1'b1)
          error("copy command without swap");
        for (int p = 0; p < 2; p++)
          if (owed[p][model_gen] != 0)
            error($sformatf("copy command while port %0d owes %0d completions of the old generation %0d", p, owed[p][model_gen], model_gen));
        hot = range_at(cpy_cmd_src_die, int'(cpy_cmd_src_frame), expect_hot);
        cold = range_at(cpy_cmd_dst_die, int'(cpy_cmd_dst_frame), expect_cold);
        note($sformatf("copy command: src die %0d frame %0d (range %0d), dst die %0d frame %0d (range %0d)",
                       cpy_cmd_src_die, cpy_cmd_src_frame, hot, cpy_cmd_dst_die, cpy_cmd_dst_frame, cold));
        if (hot < 0 || cold < 0)
          error("copy command names a frame that no range maps to");
        else begin
          if (place_near(count_meta[0][hot]))
            error($sformatf("copy source range %0d is near-resident", hot));
          if (!place_near(count_meta[0][cold]))
            error($sformatf("copy destination range %0d is far-resident", cold));
          if (expect_hot >= 0 && (hot != expect_hot || cold != expect_cold))
            error($sformatf("swap of ranges %0d and %0d, expected %0d and %0d", hot, cold, expect_hot, expect_cold));
        end
        copy_hot = hot < 0 ? 0 : hot;
        copy_cold = cold < 0 ? 0 : cold;
        drain_candidate[copy_hot] = 1;
        drain_candidate[copy_cold] = 1;
        copy_blocking = 1;
        copy_outstanding = 1;
        copy_cmd_cycle = now;
        done_edge = -1;
        if (plan_delay.size() > 0) begin
          copy_due = (plan_from_rise.pop_front() ? copy_valid_rise : now) + plan_delay.pop_front();
          if (copy_due < now)
            copy_due = now;
          copy_error_current = plan_error.pop_front();
        end else begin
          copy_due = now + copy_delay;
          copy_error_current = copy_error_next;
        end
        model_gen = !model_gen;
        flip_count++;
      end else begin
        copy_wait_seen = 1;
        copy_wait_fields = fields;
      end
    end else if (monitors_on && copy_wait_seen) begin
      error("copy command withdrawn before it was taken");
      copy_wait_seen = 0;
    end

    drive_cpy_done_valid = 1'b0;
    drive_cpy_done_error = 1'b0;
    if (copy_outstanding && now >= copy_due && !cpy_done_valid) begin
      drive_cpy_done_valid = 1'b1;
      drive_cpy_done_error = copy_error_current;
    end else if (!copy_outstanding && stray_done_pulses > 0 && !cpy_done_valid) begin
      drive_cpy_done_valid = 1'b1;
      drive_cpy_done_error = 1'(stray_done_pulses & 1);
      stray_done_pulses--;
    end
    drive_cpy_cmd_ready = chance(cpy_ready_percent);
  endtask

  // filter model state, kept by the occupancy step below
  int level_model [32];
  longint sum_model [2];
  int level_seen [32][256];
  longint sum_seen [2][256];
  longint filter_reset_edge;

  // throttle model and seam port models

  longint bucket [32];
  bit throttle_model_failed;
  logic [7:0] inj_registered;
  logic [15:0] inj_registered_class;
  longint rate_copy [4];
  longint burst_copy [4];
  int scale;
  logic [31:0] throttle_seen [256];
  bit inj_on;
  int inj_percent;
  bit [7:0] inj_force;
  int inj_pulses [8];
  bit [7:0] inj_ignore;
  int inj_class_fixed [8];
  longint injections;

  function automatic longint burst_level(int c);
    return longint'(m_burst[c]) * 8;
  endfunction

  function automatic void throttle_model_reset();
    for (int b = 0; b < 32; b++)
      bucket[b] = longint'(BURST_RESET) * 8;
    for (int c = 0; c < 4; c++) begin
      rate_copy[c] = longint'(RATE_RESET) * 8;
      burst_copy[c] = longint'(BURST_RESET) * 8;
    end
    scale = 0;
    inj_registered = 8'h00;
  endfunction

  // the buckets update from copies of RATE, BURST and the scale register taken
  // one edge earlier, and the scale register follows FAR_SUM one edge late
  task automatic throttle_cycle();
    logic [31:0] sampled;
    logic [7:0] inj_valid_now;
    logic [15:0] inj_class_now;
    logic [7:0] next_valid;
    logic [15:0] next_class;
    sampled = seam_throttle;
    inj_valid_now = seam_inj_valid;
    inj_class_now = seam_inj_class;
    throttle_seen[cycle & 255] = sampled;

    if (monitors_on && !core_acting && !throttle_model_failed)
      for (int b = 0; b < 32; b++)
        if (sampled[b] !== (bucket[b] < THROTTLE_LEVEL)) begin
          error($sformatf("throttle bit %0d is %0d, bucket holds %0.4f tokens", b, sampled[b], real'(bucket[b]) / real'(TOKEN)));
          throttle_model_failed = 1;
          break;
        end
    if (core_acting) begin
      throttle_model_reset();
    end else begin
      for (int b = 0; b < 32; b++) begin
        longint level;
        int c;
        c = b & 3;
        level = bucket[b] + rate_copy[c];
        if (level > burst_copy[c])
          level = burst_copy[c];
        if (inj_registered[b >> 2] && int'(inj_registered_class[2 * (b >> 2) +: 2]) == c)
          level = level - TOKEN;
        if (level < -256 * TOKEN)
          level = -256 * TOKEN;
        if (monitors_on && level < 0 && bucket[b] >= 0 && !inj_ignore[b >> 2])
          error($sformatf("seam bucket %0d overdrawn to %0.3f tokens by a port that obeys its throttle", b, real'(level) / real'(TOKEN)));
        bucket[b] = level;
      end
      inj_registered = inj_valid_now;
      inj_registered_class = inj_class_now;
      if (inj_valid_now != 0)
        injections += $countones(inj_valid_now);
      for (int c = 0; c < 4; c++) begin
        rate_copy[c] = (longint'(m_rate[c]) * 8) >>> scale;
        burst_copy[c] = burst_level(c);
      end
      if (sum_model[1] >= m_threshold[2])
        scale = 3;
      else if (sum_model[1] >= m_threshold[1])
        scale = 2;
      else if (sum_model[1] >= m_threshold[0])
        scale = 1;
      else
        scale = 0;
    end

    // a port injects in cycle n only if its throttle bit was low in cycle n-1
    for (int q = 0; q < 8; q++) begin
      int c;
      bit want;
      c = inj_class_fixed[q] >= 0 ? inj_class_fixed[q] : rand_range(0, 3);
      want = inj_on && (inj_force[q] || inj_pulses[q] > 0 || chance(inj_percent));
      if (inj_pulses[q] > 0)
        inj_pulses[q]--;
      next_class[2 * q +: 2] = 2'(c);
      next_valid[q] = want && (inj_ignore[q] || sampled[4 * q + c] !== 1'b1);
    end
    drive_inj_valid = next_valid;
    drive_inj_class = next_class;
  endtask

  // occupancy inputs and filter model

  int occ_value [32];
  int occ_pulse_channel;
  int occ_pulse_value;
  bit occ_random;
  int occ_active_percent [2];
  int occ_history [32][256];
  // a variable loop bound keeps the filter model from being unrolled wherever it is inlined
  int tap_count;

  // level written at the edge that ends cycle d+4 from the registered inputs up
  // to cycle d-2, with the input register at zero until the reset edge has passed
  function automatic int cic_output(int c, longint d);
    longint total;
    total = 0;
    for (int k = 0; k < tap_count; k++) begin
      longint n;
      n = d - 2 - longint'(k);
      if (n > filter_reset_edge)
        total += cic_tap(k) * longint'(occ_history[c][int'(n & 255)]);
    end
    return int'(total);
  endfunction

  // the phase counter reads 0 in the cycle after the last reset edge, so the
  // channel decimated five edges ago follows from that edge
  task automatic occupancy_cycle();
    logic [255:0] next_level;
    longint now;
    now = cycle;
    for (int c = 0; c < 32; c++)
      occ_history[c][int'(now & 255)] = core_acting ? 0 : int'(occ_level[8 * c +: 8]);
    if (core_acting) begin
      filter_reset_edge = now;
      for (int c = 0; c < 32; c++)
        level_model[c] = 0;
      sum_model[0] = 0;
      sum_model[1] = 0;
    end else if (now - 5 >= filter_reset_edge) begin
      int c;
      int value;
      c = int'((now - 5 - filter_reset_edge) % 32);
      value = cic_output(c, now - 5);
      sum_model[c / 16] += longint'(value - level_model[c]);
      level_model[c] = value;
    end
    for (int c = 0; c < 32; c++)
      level_seen[c][int'(now & 255)] = level_model[c];
    sum_seen[0][int'(now & 255)] = sum_model[0];
    sum_seen[1][int'(now & 255)] = sum_model[1];

    if (occ_random) begin
      for (int c = 0; c < 32; c++)
        if (rand_range(0, 15) == 0)
          occ_value[c] = chance(occ_active_percent[c / 16]) ? rand_range(0, 255) : 0;
    end
    for (int c = 0; c < 32; c++)
      next_level[8 * c +: 8] = 8'(occ_value[c]);
    if (occ_pulse_channel >= 0) begin
      next_level[8 * occ_pulse_channel +: 8] = 8'(occ_pulse_value);
      occ_pulse_channel = -1;
    end
    drive_occ_level = next_level;
  endtask

  // axi checks

  bit [3:0] axi_edge_history;
  logic [37:0] axi_valid_outputs_previous;
  logic [2:0] axi_ready_outputs_previous;
  int aw_handshakes;
  int w_handshakes;
  int b_handshakes;
  int ar_handshakes;
  int r_handshakes;
  bit b_waiting;
  logic [1:0] b_waiting_resp;
  bit r_waiting;
  logic [33:0] r_waiting_data;

  task automatic axi_edge_checks();
    if (axi_acting && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
      error("AXI ready not low at an edge where the AXI reset acts");
    if (axi_acting) begin
      aw_handshakes = 0;
      w_handshakes = 0;
      b_handshakes = 0;
      ar_handshakes = 0;
      r_handshakes = 0;
      b_waiting = 0;
      r_waiting = 0;
    end
    if (!axi_monitors_on) begin
      axi_monitors_on = axi_acting;
      return;
    end
    if (!monitors_on)
      return;
    if (axi_acting_previous && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1))
      error("BVALID or RVALID high after the AXI reset acted");
    if (axi_acting)
      return;

    // readies of an idle slave, of one holding half a write, and of a busy one
    if (!(core_pin_samples != 8'hFF || cycle <= last_core_reset_edge + 6)) begin
      logic [2:0] expected;
      bit address_held;
      bit data_held;
      address_held = aw_handshakes > b_handshakes;
      data_held = w_handshakes > b_handshakes;
      if (ar_handshakes > r_handshakes || (address_held && data_held))
        expected = 3'b000;
      else if (address_held)
        expected = 3'b010;
      else if (data_held)
        expected = 3'b100;
      else
        expected = 3'b111;
      if ({axi_awready, axi_wready, axi_arready} !== expected)
        error($sformatf("AXI readies %b%b%b, expected %b with %0d/%0d/%0d writes and %0d/%0d reads taken/answered",
                        axi_awready, axi_wready, axi_arready, expected, aw_handshakes, w_handshakes, b_handshakes,
                        ar_handshakes, r_handshakes));
    end

    if (axi_awvalid && axi_awready === 1'b1)
      aw_handshakes++;
    if (axi_wvalid && axi_wready === 1'b1)
      w_handshakes++;
    if (axi_arvalid && axi_arready === 1'b1)
      ar_handshakes++;

    if (b_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== b_waiting_resp))
      error("BVALID dropped or BRESP changed before BREADY");
    if (axi_bvalid === 1'b1) begin
      if (b_handshakes >= aw_handshakes || b_handshakes >= w_handshakes)
        error($sformatf("BVALID with no write outstanding (%0d AW, %0d W, %0d B)", aw_handshakes, w_handshakes, b_handshakes));
      if (axi_bready) begin
        b_handshakes++;
        b_waiting = 0;
      end else begin
        b_waiting = 1;
        b_waiting_resp = axi_bresp;
      end
    end else
      b_waiting = 0;

    if (r_waiting && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_waiting_data))
      error("RVALID dropped or read data changed before RREADY");
    if (axi_rvalid === 1'b1) begin
      if (r_handshakes >= ar_handshakes)
        error($sformatf("RVALID with no read outstanding (%0d AR, %0d R)", ar_handshakes, r_handshakes));
      if (axi_rready) begin
        r_handshakes++;
        r_waiting = 0;
      end else begin
        r_waiting = 1;
        r_waiting_data = {axi_rresp, axi_rdata};
      end
    end else
      r_waiting = 0;
    if (aw_handshakes > b_handshakes + 1 || ar_handshakes > r_handshakes + 1)
      error("more than one AXI transfer outstanding on a channel");
  endtask

  // outputs of the slave may change only at edges where both axi clocks rise,
  // and its readies are low in every cycle in which the core logic is in reset
  task automatic axi_clock_check(bit this_edge_axi);
    logic [37:0] valid_outputs;
    logic [2:0] ready_outputs;
    valid_outputs = {axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata};
    ready_outputs = {axi_awready, axi_wready, axi_arready};
    if (core_acting && ready_outputs !== 3'b000)
      error("AXI ready not low in a cycle in which the core logic is in reset");
    if (monitors_on && !axi_edge_history[0]) begin
      if (valid_outputs !== axi_valid_outputs_previous)
        error("AXI response outputs changed after a clk edge where the AXI clock did not rise");
      if (ready_outputs !== axi_ready_outputs_previous)
        error("AXI ready outputs changed after a clk edge where the AXI clock did not rise");
    end
    axi_valid_outputs_previous = valid_outputs;
    axi_ready_outputs_previous = ready_outputs;
    axi_edge_history = {axi_edge_history[2:0], this_edge_axi};
  endtask

  // unknown values on outputs

  task automatic unknown_check();
    if (!monitors_on)
      return;
    if (core_acting && core_acting_previous && (rsp_valid !== 2'b00 || cpy_cmd_valid !== 1'b0 || irq !== 1'b0 ||
                                                seam_throttle !== 32'h0))
      error("a response, copy command, interrupt or throttle bit during the core reset");
    if ($isunknown({req_ready, rsp_valid, cpy_cmd_valid, seam_throttle, irq,
                    axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      error("a control output is unknown");
    for (int p = 0; p < 2; p++)
      if (rsp_valid[p] === 1'b1 && $isunknown({rsp_addr[p], rsp_die[p], rsp_class[p], rsp_gen[p]}))
        error($sformatf("port %0d response fields unknown", p));
    if (cpy_cmd_valid === 1'b1 && $isunknown({cpy_cmd_swap, cpy_cmd_src_die, cpy_cmd_src_frame, cpy_cmd_dst_die, cpy_cmd_dst_frame}))
      error("copy command fields unknown");
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
      error("BRESP unknown");
    if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata}))
      error("read data unknown");
  endtask

  // per-cycle bench step, in a fixed order

  always @(posedge clk) begin
    bit this_edge_axi;
    this_edge_axi = axi_enable_latch;

    core_pin_samples = {core_pin_samples[6:0], rst_n === 1'b1};
    core_acting_previous = core_acting;
    core_acting = !core_pin_samples[4];
    if (rst_n !== 1'b1 || rst_axi_n !== 1'b1)
      last_reset_pin_edge = cycle;

    if (this_edge_axi) begin
      s_axi_edge = cycle;
      s_awready = axi_awready;
      s_wready = axi_wready;
      s_bvalid = axi_bvalid;
      s_bresp = axi_bresp;
      s_arready = axi_arready;
      s_rvalid = axi_rvalid;
      s_rdata = axi_rdata;
      s_rresp = axi_rresp;
      axi_pin_samples = {axi_pin_samples[2:0], rst_axi_n === 1'b1};
      axi_acting_previous = axi_acting;
      axi_acting = !axi_pin_samples[2];
      axi_edge_checks();
    end
    axi_clock_check(this_edge_axi);

    hold_full_check();
    for (int p = 0; p < 2; p++)
      port_cycle(p);
    for (int p = 0; p < 2; p++)
      completion_cycle(p);
    if (monitors_on && irq === 1'b1)
      irq_seen = 1;
    copy_cycle();
    throttle_cycle();
    occupancy_cycle();
    unknown_check();
    drive_clk_axi_en = !clk_axi_en;

    // the edge's outputs were checked on the old state, so the writes that act
    // at this edge and the core reset change the models only now
    apply_write_effects();
    if (core_acting && !monitors_on) begin
      note("core reset acts");
      monitors_on = 1;
    end
    if (core_acting) begin
      if (last_core_reset_edge != cycle - 1)
        core_reset_count++;
      last_core_reset_edge = cycle;
      config_model_reset();
      window_lookups[0] = 0;
      window_lookups[1] = 0;
      model_gen = 0;
      last_gen[0] = 0;
      last_gen[1] = 0;
      gen_changes[0] = 0;
      gen_changes[1] = 0;
      flip_count = 0;
      copy_wait_seen = 0;
      copy_blocking = 0;
      if (copy_outstanding)
        copy_orphaned = 1;
    end
    hold_full_update();
    enable_after[cycle & 63] = enabled();
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: rst %b%b acting %b%b ready %b rsp %b gen %b cpl %b%b axi aw%b w%b ar%b b%b r%b copy %b/%b done %b throttle %h",
               cycle, rst_n, rst_axi_n, core_acting, axi_acting, req_ready, rsp_valid, rsp_gen, cpl_valid, cpl_gen,
               axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, cpy_cmd_valid, cpy_cmd_ready, cpy_done_valid,
               seam_throttle);
  end

  always @(posedge clk) begin
    #(settle_ns);
    clk_axi_en = drive_clk_axi_en;
    req_valid = drive_req_valid;
    req_addr = drive_req_addr;
    req_class = drive_req_class;
    cpl_valid = drive_cpl_valid;
    cpl_gen = drive_cpl_gen;
    cpy_cmd_ready = drive_cpy_cmd_ready;
    cpy_done_valid = drive_cpy_done_valid;
    cpy_done_error = drive_cpy_done_error;
    seam_inj_valid = drive_inj_valid;
    seam_inj_class = drive_inj_class;
    occ_level = drive_occ_level;
  end

  // Port trace for comparing simulators, off unless +port_trace is given. Every
  // port of the design is printed at the falling edge of clk, where no input or
  // output is changing, as one line a cycle after a line of field names. The
  // step of clk from x to 0 at time zero is skipped, because a two-state
  // simulator sees no edge there.
  bit port_trace;

  initial begin
    port_trace = $test$plusargs("port_trace");
    if (port_trace)
      $display("port cycle rst_n rst_axi_n clk_axi_en scan_en scan_in fab_req0_valid fab_req0_addr fab_req0_class fab_req1_valid fab_req1_addr fab_req1_class fab_cpl0_valid fab_cpl0_gen fab_cpl1_valid fab_cpl1_gen occ_level seam_inj_valid seam_inj_class cpy_cmd_ready cpy_done_valid cpy_done_error axi_awvalid axi_awaddr axi_awprot axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_arprot axi_rready | scan_out irq fab_req0_ready fab_req1_ready fab_rsp0_valid fab_rsp0_addr fab_rsp0_die fab_rsp0_class fab_rsp0_gen fab_rsp1_valid fab_rsp1_addr fab_rsp1_die fab_rsp1_class fab_rsp1_gen seam_throttle cpy_cmd_valid cpy_cmd_swap cpy_cmd_src_die cpy_cmd_src_frame cpy_cmd_dst_die cpy_cmd_dst_frame axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp");
  end

  always @(negedge clk)
    if (port_trace && $time > 0)
      $display("port %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h | %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
               cycle, rst_n, rst_axi_n, clk_axi_en, 1'b0, 16'h0000,
               req_valid[0], req_addr[0], req_class[0], req_valid[1], req_addr[1], req_class[1],
               cpl_valid[0], cpl_gen[0], cpl_valid[1], cpl_gen[1], occ_level, seam_inj_valid, seam_inj_class,
               cpy_cmd_ready, cpy_done_valid, cpy_done_error,
               axi_awvalid, axi_awaddr, axi_awprot, axi_wvalid, axi_wdata, axi_wstrb, axi_bready,
               axi_arvalid, axi_araddr, axi_arprot, axi_rready,
               scan_out, irq, req_ready[0], req_ready[1],
               rsp_valid[0], rsp_addr[0], rsp_die[0], rsp_class[0], rsp_gen[0],
               rsp_valid[1], rsp_addr[1], rsp_die[1], rsp_class[1], rsp_gen[1],
               seam_throttle, cpy_cmd_valid, cpy_cmd_swap, cpy_cmd_src_die, cpy_cmd_src_frame,
               cpy_cmd_dst_die, cpy_cmd_dst_frame,
               axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp);

  // axi master, clocked by the bench's own gate on clk_axi_en; one server process
  // runs every transaction in queue order and the register tasks wait for a ticket
  typedef struct {
    int ticket;
    int kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [15:0] read_addr;
  } axi_job_t;

  localparam int JOB_READ = 0;
  localparam int JOB_WRITE = 1;
  localparam int JOB_WRITE_READ = 2;

  // Callers sleep on one event and not on a wait of their own, because every
  // inlined call of a wait adds a trigger that the simulator evaluates at every step.
  axi_job_t axi_jobs [$];
  int axi_tickets;
  int axi_finished;
  event axi_job_queued;
  event axi_job_done;
  logic [31:0] axi_result_data [64];
  logic [1:0] axi_result_resp [64];
  bit axi_result_aborted [64];
  longint axi_result_write_act [64];
  longint axi_result_read_act [64];
  bit axi_random;
  bit axi_hold_responses;
  bit axi_response_waiting;
  longint write_act;
  longint read_act;
  localparam int AXI_TIMEOUT = 4000;

  task automatic axi_submit(input int kind, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input logic [15:0] read_addr, output int slot);
    axi_job_t job;
    int ticket;
    axi_tickets++;
    ticket = axi_tickets;
    job.ticket = ticket;
    job.kind = kind;
    job.addr = addr;
    job.data = data;
    job.strb = strb;
    job.read_addr = read_addr;
    axi_jobs.push_back(job);
    -> axi_job_queued;
    while (axi_finished < ticket)
      @(axi_job_done);
    slot = ticket % 64;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit aborted);
    int slot;
    axi_submit(JOB_WRITE, addr, data, strb, 16'h0, slot);
    resp = axi_result_resp[slot];
    aborted = axi_result_aborted[slot];
    write_act = axi_result_write_act[slot];
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit aborted);
    int slot;
    axi_submit(JOB_READ, addr, 32'h0, 4'h0, addr, slot);
    data = axi_result_data[slot];
    resp = axi_result_resp[slot];
    aborted = axi_result_aborted[slot];
    read_act = axi_result_read_act[slot];
  endtask

  // a write and a read presented in the same cycle
  task automatic axi_write_and_read(input logic [15:0] waddr, input logic [31:0] wdata, input logic [15:0] raddr,
                                    output logic [1:0] wresp, output logic [31:0] rdata);
    int slot;
    axi_submit(JOB_WRITE_READ, waddr, wdata, 4'hF, raddr, slot);
    wresp = axi_result_resp[slot];
    rdata = axi_result_data[slot];
    write_act = axi_result_write_act[slot];
    read_act = axi_result_read_act[slot];
  endtask

  initial begin : axi_server
    axi_job_t job;
    int slot;
    bit aborted;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit want_write;
    bit want_read;
    longint aw_edge;
    longint w_edge;
    longint b_seen;
    longint r_seen;
    longint quiet_since;
    bit queued;
    int skew;
    int b_delay;
    int r_delay;
    int n;
    axi_tickets = 0;
    axi_finished = 0;
    axi_hold_responses = 0;
    axi_response_waiting = 0;
    // An idle server wakes on a queued job and starts it at the next AXI edge.
    // Polling the queue at each edge instead raced with a caller that wakes
    // at the same time, which one simulator ran first and the other last.
    forever begin
      if (axi_jobs.size() == 0) begin
        while (axi_jobs.size() == 0)
          @(axi_job_queued);
        axi_edge();
      end
      job = axi_jobs.pop_front();
      while (rst_axi_n !== 1'b1)
        axi_edge();
      slot = job.ticket % 64;
      want_write = job.kind != JOB_READ;
      want_read = job.kind != JOB_WRITE;
      skew = axi_random && job.kind == JOB_WRITE ? rand_range(-2, 2) : 0;
      b_delay = axi_random ? rand_range(0, 3) : 0;
      r_delay = axi_random ? rand_range(0, 3) : 0;
      aw_done = !want_write;
      w_done = !want_write;
      ar_done = !want_read;
      b_done = !want_write;
      r_done = !want_read;
      aborted = 0;
      axi_result_resp[slot] = 2'bxx;
      axi_result_data[slot] = 'x;
      axi_result_write_act[slot] = -1;
      axi_result_read_act[slot] = -1;
      aw_edge = -1;
      w_edge = -1;
      b_seen = -1;
      r_seen = -1;
      quiet_since = last_reset_pin_edge;
      queued = 0;
      n = 0;
      forever begin
        if (!aw_done && !axi_awvalid && n >= skew) begin
          axi_awvalid = 1'b1;
          axi_awaddr = job.addr;
          axi_awprot = 3'(rand32());
        end
        if (!w_done && !axi_wvalid && n >= -skew) begin
          axi_wvalid = 1'b1;
          axi_wdata = job.data;
          axi_wstrb = job.strb;
        end
        if (!ar_done && !axi_arvalid && (job.kind == JOB_WRITE_READ || n >= 0)) begin
          axi_arvalid = 1'b1;
          axi_araddr = job.read_addr;
          axi_arprot = 3'(rand32());
        end
        axi_bready = !b_done && aw_done && w_done && n >= b_delay && !axi_hold_responses;
        axi_rready = !r_done && ar_done && n >= r_delay && !axi_hold_responses;
        axi_edge();
        n++;
        if (rst_axi_n !== 1'b1) begin
          aborted = 1;
          break;
        end
        // the payload of a channel is free once it has been taken
        if (axi_awvalid && s_awready === 1'b1) begin
          aw_done = 1;
          axi_awvalid = 1'b0;
          axi_awaddr = 16'(rand32());
          aw_edge = s_axi_edge;
        end
        if (axi_wvalid && s_wready === 1'b1) begin
          w_done = 1;
          axi_wvalid = 1'b0;
          axi_wdata = rand32();
          axi_wstrb = 4'(rand32());
          w_edge = s_axi_edge;
        end
        if (b_seen < 0 && s_bvalid === 1'b1)
          b_seen = s_axi_edge;
        if (r_seen < 0 && s_rvalid === 1'b1)
          r_seen = s_axi_edge;
        if (axi_arvalid && s_arready === 1'b1) begin
          ar_done = 1;
          axi_arvalid = 1'b0;
          axi_araddr = 16'(rand32());
          if (job.kind == JOB_READ)
            axi_result_read_act[slot] = s_axi_edge + ACCESS_DELAY;
        end
        if (want_write && aw_done && w_done && !queued) begin
          write_effect_t effect;
          effect.act = (aw_edge > w_edge ? aw_edge : w_edge) + ACCESS_DELAY;
          effect.addr = job.addr;
          effect.data = job.data;
          effect.strb = job.strb;
          write_effects.push_back(effect);
          axi_result_write_act[slot] = effect.act;
          if (job.kind == JOB_WRITE_READ)
            axi_result_read_act[slot] = effect.act + 6;
          queued = 1;
        end
        if (axi_bready && s_bvalid === 1'b1) begin
          b_done = 1;
          axi_result_resp[slot] = s_bresp;
        end
        if (axi_rready && s_rvalid === 1'b1) begin
          r_done = 1;
          axi_result_data[slot] = s_rdata;
          if (job.kind == JOB_READ)
            axi_result_resp[slot] = s_rresp;
        end
        axi_response_waiting = (!b_done && s_bvalid === 1'b1) || (!r_done && s_rvalid === 1'b1);
        if (b_done && r_done)
          break;
        if (n > AXI_TIMEOUT && !axi_hold_responses) begin
          error($sformatf("AXI %s of %h got no response", want_write ? "write" : "read", job.addr));
          aborted = 1;
          break;
        end
      end
      // BVALID and RVALID are first seen four clk edges after the access acts
      if (!aborted && last_reset_pin_edge == quiet_since && cycle - quiet_since > 40) begin
        if (want_write && b_seen != axi_result_write_act[slot] + 4)
          error($sformatf("BVALID of a write to %h first seen at edge %0d, %0d edges after it acted", job.addr, b_seen,
                          b_seen - axi_result_write_act[slot]));
        if (want_read && r_seen != axi_result_read_act[slot] + 4)
          error($sformatf("RVALID of a read of %h first seen at edge %0d, %0d edges after it acted", job.read_addr, r_seen,
                          r_seen - axi_result_read_act[slot]));
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      axi_response_waiting = 0;
      axi_result_aborted[slot] = aborted;
      axi_finished = job.ticket;
      -> axi_job_done;
    end
  end

  // table commands, run by one server process in the order they were queued
  typedef struct {
    int ticket;
    int op;
    int table_id;
    int index;
    logic [31:0] wdata;
  } table_job_t;

  table_job_t table_jobs [$];
  int table_tickets;
  int table_finished;
  event table_job_queued;
  event table_job_done;
  logic [31:0] table_result [64];
  logic [31:0] last_table_read;

  // register access

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    bit aborted;
    axi_write(addr, data, strb, resp, aborted);
    if (aborted)
      error($sformatf("write of %h to %h did not complete", data, addr));
    else if (resp !== expect_resp)
      error($sformatf("write of %h to %h answered BRESP %0d, expected %0d", data, addr, resp, expect_resp));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    bit aborted;
    axi_read(addr, data, resp, aborted);
    if (aborted)
      error($sformatf("read of %h did not complete", addr));
    else if (resp !== expect_resp)
      error($sformatf("read of %h answered RRESP %0d, expected %0d", addr, resp, expect_resp));
    else if (resp === RESP_SLVERR && data !== 32'h0)
      error($sformatf("read of %h answered SLVERR with data %h, expected 0", addr, data));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF,
                            input string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      error($sformatf("register %h%s reads %h, expected %h (mask %h)", addr, what, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_status(input int index, input bit value, input int timeout, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[index] === value)
        break;
      if (cycle - start > timeout) begin
        error($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS %h)", what, index, value, timeout, status));
        break;
      end
    end
  endtask

  // sticky bits and the interrupt, read while nothing can raise an event
  task automatic expect_sticky(input logic [31:0] bits, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & STICKY_MASK) !== bits)
      error($sformatf("%s: sticky status %h, expected %h", what, status & STICKY_MASK, bits));
    if (irq !== |(status & IRQ_MASK & m_irq_enable))
      error($sformatf("%s: irq %0d with status %h and IRQ_ENABLE %h", what, irq, status & IRQ_MASK, m_irq_enable));
  endtask

  task automatic clear_sticky();
    reg_write(REG_STATUS, STICKY_MASK);
    expect_sticky(32'h0, "after clearing the sticky bits");
  endtask

  task automatic set_irq_enable(input logic [31:0] value);
    reg_write(REG_IRQ_ENABLE, value);
  endtask

  // ready rises at the edge after the one at which ENABLE is set, checked when
  // no table command or copy can hold the slots
  task automatic set_ctrl(input bit enable, input bit migrate, input int shift);
    logic [31:0] value;
    bit was_enabled;
    bit quiet;
    value = {20'h0, 4'(shift), 6'h0, migrate, enable};
    was_enabled = enabled();
    quiet = table_finished == table_tickets && table_jobs.size() == 0 && !copy_outstanding && !cpy_cmd_valid;
    reg_write(REG_CTRL, value);
    if (enable && !was_enabled && quiet)
      for (int p = 0; p < 2; p++)
        if (ready_seen[p][(write_act + 1) & 63] || !ready_seen[p][(write_act + 2) & 63])
          error($sformatf("port %0d ready %0d%0d at the two edges after ENABLE was set at edge %0d, expected 01",
                          p, ready_seen[p][(write_act + 1) & 63], ready_seen[p][(write_act + 2) & 63], write_act));
  endtask

  task automatic program_pools(input int window, input int die_id, input int die_bit, input int near_base,
                               input int near_count, input int far_base);
    reg_write(REG_WINDOW, 32'(window));
    reg_write(REG_DIE, {18'h0, 6'(die_bit), 7'h0, 1'(die_id)});
    reg_write(REG_POOL_NEAR, ((32'(near_count) << 16) | 32'(near_base)) & POOL_NEAR_MASK);
    reg_write(REG_POOL_FAR, 32'(far_base) & POOL_FAR_MASK);
    m_window = window & int'(WINDOW_MASK);
    m_die_id = die_id;
    m_die_bit = die_bit;
    m_near_base = near_base;
    m_near_count = near_count;
    m_far_base = far_base;
  endtask

  task automatic set_rate(input int c, input int value);
    reg_write(REG_RATE + 16'(4 * c), 32'(value));
  endtask

  task automatic set_burst(input int c, input int value);
    reg_write(REG_BURST + 16'(4 * c), 32'(value));
  endtask

  // indirect table access


  task automatic table_op(input int op, input int table_id, input int index, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    table_job_t job;
    table_tickets++;
    job.ticket = table_tickets;
    job.op = op;
    job.table_id = table_id;
    job.index = index;
    job.wdata = wdata;
    table_jobs.push_back(job);
    -> table_job_queued;
    while (table_finished < job.ticket)
      @(table_job_done);
    rdata = table_result[job.ticket % 64];
  endtask

  initial begin : table_server
    table_job_t job;
    logic [31:0] data;
    table_tickets = 0;
    table_finished = 0;
    last_table_read = 32'h0;
    forever begin
      while (table_jobs.size() == 0)
        @(table_job_queued);
      job = table_jobs.pop_front();
      data = 'x;
      if (job.op == OP_WRITE)
        reg_write(REG_TABLE_WDATA, job.wdata);
      reg_write(REG_TABLE_CMD, table_command(job.op, job.table_id, job.index));
      wait_status(ST_TABLE_BUSY, 1'b0, job.op == OP_INIT ? 40000 : 4000, "table command");
      if (job.op == OP_READ) begin
        reg_read(REG_TABLE_RDATA, data);
        last_table_read = data;
      end
      table_result[job.ticket % 64] = data;
      table_finished = job.ticket;
      -> table_job_done;
    end
  end

  task automatic table_read(input int table_id, input int index, output logic [31:0] data);
    table_op(OP_READ, table_id, index, 32'h0, data);
  endtask

  task automatic table_write(input int table_id, input int index, input logic [31:0] data);
    logic [31:0] unused;
    table_op(OP_WRITE, table_id, index, data, unused);
  endtask

  task automatic table_init();
    logic [31:0] unused;
    table_op(OP_INIT, 0, 0, 32'h0, unused);
    model_init_tables();
  endtask

  // a software remap write whose effect on lookups is tracked in time
  task automatic remap_write(input int r, input logic [15:0] value);
    old_entry[r] = entry[r];
    entry[r] = value;
    change_start[r] = cycle;
    old_until[r] = 64'h7FFF_FFFF_FFFF_FFFF;
    seen_new[0][r] = 0;
    seen_new[1][r] = 0;
    table_write(TABLE_REMAP, r, {16'h0, value});
    old_until[r] = cycle;
  endtask

  task automatic expect_remap(input int r, input string what);
    logic [31:0] data;
    table_read(TABLE_REMAP, r, data);
    if (data[15:0] !== entry[r])
      error($sformatf("%s: remap entry of range %0d reads %h, expected %h", what, r, data[15:0], entry[r]));
  endtask

  task automatic expect_owner(input int frame, input string what);
    logic [31:0] data;
    logic [15:0] expected;
    expected = owner_words[frame & RANGE_MASK];
    table_read(TABLE_OWNER, frame, data);
    if (data[15:0] !== expected)
      error($sformatf("%s: owner of near frame %0d reads %h, expected %h", what, frame, data[15:0], expected));
  endtask

  // residency and frame of a count word follow the remap table; the count is checked where known
  task automatic expect_count_word(input int table_id, input int r, input int count, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    expected = count_word(count < 0 ? 0 : count, place_near(count_meta[table_id - 1][r]),
                          place_frame(count_meta[table_id - 1][r]));
    table_read(table_id, r, data);
    if ((data & COUNT_PLACE_MASK) !== (expected & COUNT_PLACE_MASK))
      error($sformatf("%s: count word %0d of range %0d reads %h, expected near %0d frame %0d",
                      what, table_id, r, data, expected[16], place_frame(count_meta[table_id - 1][r])));
    if (count >= 0 && data[15:0] !== 16'(count))
      error($sformatf("%s: count of range %0d in table %0d reads %0d, expected %0d", what, r, table_id, data[15:0], count));
  endtask

  task automatic write_count(input int table_id, input int r, input int count);
    table_write(table_id, r, count_word(count, place_near(count_meta[table_id - 1][r]), place_frame(count_meta[table_id - 1][r])));
  endtask

  task automatic read_count(input int table_id, input int r, output int count);
    logic [31:0] data;
    table_read(table_id, r, data);
    count = int'(data[15:0]);
  endtask

  // filter and throttle registers, where a read returns LEVEL as it stands
  // before the edge at which it acts and the sums and THROTTLE one edge later

  task automatic check_level(input int c);
    logic [31:0] data;
    int expected;
    reg_read(REG_LEVEL + 16'(4 * c), data);
    expected = level_seen[c][int'((read_act - 1) & 255)];
    if (data !== 32'(expected))
      error($sformatf("LEVEL[%0d] reads %0d, the filter model gives %0d before edge %0d", c, data, expected, read_act));
  endtask

  task automatic check_sum(input int group);
    logic [31:0] data;
    longint expected;
    reg_read(group == 0 ? REG_NEAR_SUM : REG_FAR_SUM, data);
    expected = sum_seen[group][int'(read_act & 255)];
    if (data !== 32'(expected))
      error($sformatf("%s reads %0d, the filter model gives %0d after edge %0d", group == 0 ? "NEAR_SUM" : "FAR_SUM",
                      data, expected, read_act));
  endtask

  task automatic check_throttle_register();
    logic [31:0] data;
    reg_read(REG_THROTTLE, data);
    if (data !== throttle_seen[int'((read_act + 1) & 255)])
      error($sformatf("THROTTLE reads %h, the pins showed %h after edge %0d", data, throttle_seen[int'((read_act + 1) & 255)],
                      read_act));
  endtask

  // traffic control

  task automatic traffic(input int rate0, input int rate1);
    req_rate[0] = rate0;
    req_rate[1] = rate1;
    req_on[0] = rate0 > 0;
    req_on[1] = rate1 > 0;
  endtask

  task automatic traffic_mix(input int p, input int set_percent, input int out_percent, input int alias_percent);
    mix_set[p] = set_percent;
    mix_out[p] = out_percent;
    mix_alias[p] = alias_percent;
  endtask

  // Stop requests and wait until every response is out and every completion
  // returned. The loop reads the values that the pins take at this settle time
  // and not the pins, which the driving process updates at the same time.
  task automatic quiesce(input int timeout = 20000);
    longint start;
    traffic(0, 0);
    start = cycle;
    while (pending[0].size() > 0 || pending[1].size() > 0 || (drive_req_valid != 0 && enabled()) || owed_total() > 0 ||
           drive_cpl_valid != 0) begin
      tick();
      if (cycle - start > timeout) begin
        error($sformatf("traffic did not drain: %0d and %0d responses, %0d completions outstanding",
                        pending[0].size(), pending[1].size(), owed_total()));
        break;
      end
    end
    wait_cycles(4);
  endtask

  task automatic expect_inflight_zero(input string what);
    reg_expect(REG_INFLIGHT, 32'h0, 32'h0FFF_0FFF, {" (INFLIGHT0, ", what, ")"});
    reg_expect(REG_INFLIGHT + 16'h4, 32'h0, 32'h0FFF_0FFF, {" (INFLIGHT1, ", what, ")"});
  endtask

  task automatic clear_drain_candidates();
    for (int r = 0; r < RANGES; r++)
      drain_candidate[r] = 0;
  endtask

  // reset sequences

  task automatic pulse_core_reset(input int length = 4);
    tick();
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int length = 4);
    axi_edge();
    rst_axi_n = 1'b0;
    repeat (length) axi_edge();
    rst_axi_n = 1'b1;
  endtask

  // both resets at the specified minimum lengths from time zero
  task automatic power_on_reset();
    fork
      begin
        wait_cycles(4);
        rst_n = 1'b1;
      end
      begin
        repeat (4) axi_edge();
        rst_axi_n = 1'b1;
      end
    join
    wait_cycles(8);
  endtask

  // window, pools and tables, then enable
  task automatic bring_up(input int window, input int die_id, input int die_bit, input int near_base,
                          input int near_count, input int far_base);
    program_pools(window, die_id, die_bit, near_base, near_count, far_base);
    table_init();
  endtask

  // tests

  `include "sbb_tb_tests.svh"

  // watchdog and run control

  initial begin
    longint limit;
    #1;
    while (cycle < watchdog_cycles)
      tick();
    limit = watchdog_cycles;
    error($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    $display("BENCH FAIL watchdog in %s", phase);
    $finish;
  end

  task automatic init_bench();
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(rand32());
    errors = 0;
    first_error = "";
    monitors_on = 0;
    phase = "reset";
    cycle = 0;
    clk_axi_en = 1'b0;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    core_pin_samples = 8'hFF;
    axi_pin_samples = 4'b1111;
    core_acting = 0;
    axi_acting = 0;
    axi_acting_previous = 0;
    axi_monitors_on = 0;
    core_reset_count = 0;
    last_core_reset_edge = -10;
    last_reset_pin_edge = 0;
    config_model_reset();
    for (int r = 0; r < RANGES; r++) begin
      entry[r] = 16'h0000;
      old_entry[r] = 16'h0000;
      change_start[r] = 0;
      old_until[r] = -1;
      seen_new[0][r] = 0;
      seen_new[1][r] = 0;
      drain_candidate[r] = 0;
      data_owner[0][r] = -1;
      data_owner[1][r] = -1;
    end
    data_check = 0;
    for (int p = 0; p < 2; p++) begin
      req_on[p] = 0;
      req_rate[p] = 0;
      mix_set[p] = 0;
      mix_out[p] = 0;
      mix_alias[p] = 0;
      hot_ranges[p].delete();
      directed[p].delete();
      pending[p].delete();
      owed_q[p].delete();
      hold_run[p] = 0;
      hold_length[p] = 0;
      hold_longest[p] = 0;
      accepted_count[p] = 0;
      window_lookups[p] = 0;
      for (int r = 0; r < RANGES; r++)
        samples_expected[p][r] = 0;
      response_count[p] = 0;
      late_count[p] = 0;
      last_gen[p] = 0;
      gen_changes[p] = 0;
      owed[p][0] = 0;
      owed[p][1] = 0;
      cpl_budget[p] = -1;
      ready_drops[p] = 0;
      ready_previous[p] = 0;
      low_run[p] = 0;
      last_low_run[p] = 0;
      ready_rise_edge[p] = -1;
      drop_lookups[p] = 0;
      replays_after_flip[p] = 0;
      stop_probe[p] = 0;
      stop_probe_addr[p] = '1;
      stop_probe_taken[p] = -1;
    end
    irq_seen = 0;
    full_model_reset();
    copy_error_current = 0;
    copy_orphaned = 0;
    stray_done_pulses = 0;
    core_acting_previous = 0;
    plan_delay.delete();
    plan_error.delete();
    plan_from_rise.delete();
    copy_valid_rise = -1;
    alias_ranges.delete();
    latency_max = 0;
    latency_min = 1000;
    model_gen = 0;
    swap_window = 0;
    flip_count = 0;
    window_start = -1;
    window_end = -1;
    window_responses = 0;
    copy_blocking = 0;
    done_edge = -1;
    replay_delay_min = 1000000;
    replay_delay_max = -1;
    copy_hot = 0;
    copy_cold = 0;
    cpl_delay_min = 4;
    cpl_delay_max = 30;
    hold_one_armed = 0;
    hold_one_gen = 0;
    held_one_port = -1;
    cpy_allowed = 0;
    cpy_ready_percent = 100;
    copy_delay = 50;
    copy_error_next = 0;
    copy_outstanding = 0;
    copy_due = 0;
    copy_cmd_cycle = -1;
    copy_commands = 0;
    copy_successes = 0;
    copy_failures = 0;
    expect_hot = -1;
    expect_cold = -1;
    copy_wait_seen = 0;
    throttle_model_reset();
    throttle_model_failed = 0;
    inj_registered = 8'h00;
    inj_registered_class = 16'h0000;
    inj_on = 0;
    inj_percent = 0;
    inj_force = 8'h00;
    inj_ignore = 8'h00;
    for (int q = 0; q < 8; q++) begin
      inj_class_fixed[q] = -1;
      inj_pulses[q] = 0;
    end
    occ_pulse_channel = -1;
    occ_pulse_value = 0;
    injections = 0;
    for (int c = 0; c < 32; c++) begin
      occ_value[c] = 0;
      for (int t = 0; t < 256; t++)
        occ_history[c][t] = 0;
    end
    occ_random = 0;
    occ_active_percent[0] = 0;
    occ_active_percent[1] = 0;
    tap_count = 63;
    filter_reset_edge = 0;
    for (int c = 0; c < 32; c++) begin
      level_model[c] = 0;
      for (int t = 0; t < 256; t++)
        level_seen[c][t] = 0;
    end
    for (int t = 0; t < 256; t++) begin
      sum_seen[0][t] = 0;
      sum_seen[1][t] = 0;
      throttle_seen[t] = 32'h0;
    end
    sum_model[0] = 0;
    sum_model[1] = 0;
    for (int t = 0; t < 64; t++) begin
      enable_after[t] = 0;
      ready_seen[0][t] = 0;
      ready_seen[1][t] = 0;
    end
    write_effects.delete();
    axi_edge_history = 4'b0000;
    axi_valid_outputs_previous = '0;
    axi_ready_outputs_previous = '0;
    aw_handshakes = 0;
    w_handshakes = 0;
    b_handshakes = 0;
    ar_handshakes = 0;
    r_handshakes = 0;
    b_waiting = 0;
    r_waiting = 0;
    axi_random = 1;
    write_act = -1;
    read_act = -1;
    drive_clk_axi_en = 1'b0;
    drive_req_valid = 2'b00;
    drive_req_addr[0] = '0;
    drive_req_addr[1] = '0;
    drive_req_class[0] = '0;
    drive_req_class[1] = '0;
    drive_cpl_valid = 2'b00;
    drive_cpl_gen = 2'b00;
    drive_cpy_cmd_ready = 1'b0;
    drive_cpy_done_valid = 1'b0;
    drive_cpy_done_error = 1'b0;
    drive_inj_valid = 8'h00;
    drive_inj_class = 16'h0000;
    drive_occ_level = '0;
    s_axi_edge = 0;
    s_awready = 1'b0;
    s_wready = 1'b0;
    s_bvalid = 1'b0;
    s_bresp = 2'b00;
    s_arready = 1'b0;
    s_rvalid = 1'b0;
    s_rdata = '0;
    s_rresp = 2'b00;
    req_valid = 2'b00;
    req_addr[0] = '0;
    req_addr[1] = '0;
    req_class[0] = '0;
    req_class[1] = '0;
    cpl_valid = 2'b00;
    cpl_gen = 2'b00;
    occ_level = '0;
    seam_inj_valid = 8'h00;
    seam_inj_class = 16'h0000;
    cpy_cmd_ready = 1'b0;
    cpy_done_valid = 1'b0;
    cpy_done_error = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b0;
  endtask

  task automatic final_checks();
    for (int p = 0; p < 2; p++)
      if (pending[p].size() > 0)
        error($sformatf("port %0d ends with %0d requests unanswered", p, pending[p].size()));
    if (copy_outstanding)
      error("test ends with a copy command outstanding");
  endtask

  bit tests_started;
  bit test_finished;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 5;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from < 0 ? -1 : trace_from + 40;
    watchdog_cycles = 400000;
    test_finished = 0;
    tests_started = 0;
    init_bench();
    note($sformatf("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));
    if (!(test_name inside {"workload", "xcheck", "idle", "migrate", "holdfull", "filters", "throttle", "axi", "resets",
                           "fullflag", "fullirq", "wide", "flip"})) begin
      error($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL unknown test");
      $finish;
    end
    power_on_reset();
    tests_started = 1;
    wait (test_finished);
    final_checks();
    note($sformatf("%0d and %0d requests, %0d and %0d responses, %0d held, %0d copy commands (%0d done, %0d failed), %0d injections, %0d core resets",
                   accepted_count[0], accepted_count[1], response_count[0], response_count[1], late_count[0] + late_count[1],
                   copy_commands, copy_successes, copy_failures, injections, core_reset_count));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  end

  // one process a test keeps each generated coroutine small
  initial begin
    wait (tests_started);
    if (test_name == "workload" || test_name == "xcheck") begin
      test_workload(test_name == "xcheck");
      test_finished = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "idle") begin
      test_idle();
      test_finished = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "migrate") begin
      test_migrate();
      test_finished = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "holdfull") begin
      test_holdfull();
      test_finished = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "filters") begin
      test_filters();
      test_finished = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "throttle") begin
      test_throttle();
      test_finished = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "axi") begin
      test_axi();
      test_finished = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "fullflag") begin
      test_fullflag();
      test_finished = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "fullirq") begin
      test_fullirq();
      test_finished = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "wide") begin
      test_wide();
      test_finished = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "flip") begin
      test_flip();
      test_finished = 1;
    end
  end

endmodule
