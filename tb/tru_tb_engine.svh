// Testbench engine

  // cycles that a reset needs to reach the ports, and to let go of them
  localparam int CORE_RESET_SETTLE = 7;
  localparam int CORE_RELEASE_MAX = 9;
  localparam int AXI_RESET_SETTLE = 4;
  localparam int AXI_RELEASE_MAX = 5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;

  // a slot free in cycle t must be offered, or a lower one, in t+1
  localparam int FREE_SLOT_LATENCY = 1;

  typedef struct {
    int warp;
    logic [7:0] dst;
    logic [3:0] chmask;
    int format;
    logic [31:0] lanes;
    int data_mode;
    bit hold;
  } alloc_item_t;

  typedef struct {
    int slot;
    int quad;
    logic [511:0] data;
  } direct_quad_t;

  tru_model model;
  int failures = 0;
  longint cycle = 0;
  longint axi_cycle = 0;
  longint max_cycles = 20000;
  event core_drive_event;
  event core_sample_event;
  event axi_drive_event;
  event axi_sample_event;

  // traffic controls
  alloc_item_t alloc_queue [$];
  bit alloc_manual = 0;
  tru_request pool_request [$];
  int pool_quad [$];
  tru_request held_request [$];
  int held_quad [$];
  direct_quad_t direct_queue [$];
  bit quad_enable = 1;
  bit quad_manual = 0;
  int quad_permille = 1000;
  int alloc_gap_permille = 0;
  int busy_mode = 0;
  int busy_permille = 0;
  logic [3:0] busy_value = 4'h0;
  bit busy_since_clear = 0;
  int request_mode [int];
  tru_request last_request;

  // first access after a core reset: 1 quad for a free slot, 2 quad for the slot allocated in that cycle
  int first_access_mode = 0;
  longint first_cycle_after_reset = -1;

  // core state seen by the monitor
  bit power_up = 1;
  bit tail_quads = 0;
  int core_phase = 0;
  longint reset_assert_cycle = 0;
  longint reset_release_cycle = 0;
  longint free_since [SLOTS];
  logic [3:0] busy_history [64];
  longint quads_offered = 0;
  longint writes_seen = 0;
  longint allocs_seen = 0;
  longint last_write_cycle = 0;
  longint last_alloc_cycle = 0;
  int last_alloc_slot = 0;
  localparam int WRITE_WINDOW = 200;
  bit write_window_armed = 0;
  longint warp_write_cycle [WARPS];
  longint write_window_start = -1;
  longint write_window_count = 0;
  longint dropped_maybe = 0;

  // Pick timing at the ports: a register picked in g is shown in g+11, a warp eligible in every cycle is
  // picked within 16 cycles, and a slot is eligible from its last quad plus 5, or from its allocation
  // plus 2 when it has nothing to write.
  localparam int PICK_TO_WRITE = 11;
  localparam int PICK_BOUND = 16;
  localparam int QUAD_TO_PICK = 5;
  localparam int EMPTY_TO_PICK = 2;
  localparam int WATCH_PRINTS = 12;

  // pick monitor, from the ports alone and PICK_TO_WRITE cycles behind them
  bit watch_on = 0;
  longint watch_start = 0;
  tru_request watch_queue [WARPS][$];
  longint watch_alloc [int];
  int watch_picked [int];
  bit watch_unsure [WARPS];
  longint watch_since [WARPS];
  longint watch_failures = 0;
  longint watch_judged = 0;
  longint watch_open_cycles = 0;

  // AXI state seen by the monitor
  int axi_phase = 0;
  longint axi_reset_assert = 0;
  longint axi_reset_release = 0;
  int writes_outstanding = 0;
  int reads_outstanding = 0;
  longint write_accept_cycle = -1;
  longint read_accept_cycle = -1;
  longint write_accept_clk = -1;
  longint read_accept_clk = -1;
  bit address_held = 0;
  bit data_held = 0;
  bit response_waits = 0;
  bit read_waits = 0;
  logic last_bvalid = 0;
  logic last_bready = 0;
  logic [1:0] last_bresp = 0;
  logic last_rvalid = 0;
  logic last_rready = 0;
  logic [31:0] last_rdata = 0;
  logic [1:0] last_rresp = 0;

  // report a failed check
  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      if (failures <= 40)
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
      else if (failures == 41)
        $display("BENCH FAIL further failures are counted, not printed");
    end
  endfunction

  // Count the pick monitor's failures apart and print only the first few, so that a run of them leaves
  // the other checks their lines.
  function automatic void watch_fail(string message);
    watch_failures++;
    if (watch_failures <= WATCH_PRINTS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    else if (watch_failures == WATCH_PRINTS + 1)
      $display("BENCH FAIL further pick monitor failures are counted, not printed");
  endfunction

  // forget every slot, for a start with an idle unit
  function automatic void watch_clear();
    for (int warp = 0; warp < WARPS; warp++) begin
      watch_queue[warp].delete();
      watch_unsure[warp] = 0;
      watch_since[warp] = -1;
    end
    watch_alloc.delete();
    watch_picked.delete();
  endfunction

  // Switch the monitor on only while the unit is idle, because it knows no slot allocated before.
  function automatic void watch_begin();
    watch_clear();
    watch_on = 1;
    watch_start = cycle + 1;
  endfunction

  function automatic void watch_end();
    watch_on = 0;
    watch_clear();
  endfunction

  function automatic void watch_allocate(tru_request request);
    watch_queue[request.warp].push_back(request);
    watch_alloc[request.id] = cycle;
    watch_picked[request.id] = 0;
  endfunction

  function automatic void watch_pop(int warp);
    tru_request head;

    head = watch_queue[warp].pop_front();
    watch_alloc.delete(head.id);
    watch_picked.delete(head.id);
  endfunction

  // the warp's oldest slot is complete in cycle pick, and its next register's bank free or not needed
  function automatic bit watch_ready(int warp, longint pick);
    tru_request head;
    int bank;

    if (watch_queue[warp].size() == 0)
      return 0;
    head = watch_queue[warp][0];
    if (head.expected == 8'h00) begin
      if (pick < watch_alloc[head.id] + EMPTY_TO_PICK)
        return 0;
    end else if (!head.complete() || pick < head.last_quad_cycle + QUAD_TO_PICK) begin
      return 0;
    end
    if (head.registers() == 0)
      return 1;
    bank = int'(head.register_number(watch_picked[head.id]) & 8'h03);
    return !busy_history[(pick - 1) % 64][bank];
  endfunction

  // why the warp could not be picked in cycle pick
  function automatic string watch_reason(int warp, longint pick);
    tru_request head;

    if (watch_queue[warp].size() == 0)
      return "the warp had no slot";
    head = watch_queue[warp][0];
    if (head.registers() == 0)
      return $sformatf("its oldest slot %0d, with nothing to write, had not retired", head.slot);
    if (!head.complete() || pick < head.last_quad_cycle + QUAD_TO_PICK)
      return $sformatf("its oldest slot %0d was not complete (last quad in cycle %0d)", head.slot,
                       head.last_quad_cycle);
    return $sformatf("the bank of its next register was busy in cycle %0d", pick - 1);
  endfunction

  // one pick taken from the warp's oldest slot
  function automatic void watch_take(int warp);
    tru_request head;

    head = watch_queue[warp][0];
    watch_picked[head.id]++;
    if (watch_picked[head.id] >= head.registers())
      watch_pop(warp);
  endfunction

  function automatic string warp_list(bit member [WARPS]);
    string text;

    text = "";
    for (int warp = 0; warp < WARPS; warp++)
      if (member[warp])
        text = {text, text == "" ? "" : " ", $sformatf("%0d", warp)};
    return text;
  endfunction

  // Judge the pick made 11 cycles ago from the write shown now. A cycle without a write can only have
  // retired a slot with nothing to write. When two such slots could have been picked, their warps are
  // left unjudged until a write of theirs or an idle unit shows their state again.
  function automatic void watch_picks();
    longint pick;
    int writer;
    bit ready [WARPS];
    bit sure [WARPS];
    bit candidate [WARPS];
    int candidates;
    int picked;
    bit any_ready;

    pick = cycle - PICK_TO_WRITE;
    if (pick < watch_start)
      return;
    for (int warp = 0; warp < WARPS; warp++) begin
      ready[warp] = watch_ready(warp, pick);
      sure[warp] = ready[warp] && !watch_unsure[warp];
    end
    writer = rf_wr_valid ? int'(rf_wr_warp) : -1;
    picked = -1;

    // a write shows the pick of its warp's next register
    if (writer >= 0) begin
      if (watch_unsure[writer]) begin
        while (watch_queue[writer].size() > 0 && watch_queue[writer][0].registers() == 0)
          watch_pop(writer);
        watch_unsure[writer] = 0;
        ready[writer] = watch_ready(writer, pick);
        sure[writer] = ready[writer];
      end
      if (watch_queue[writer].size() == 0 || watch_queue[writer][0].registers() == 0 || !ready[writer]) begin
        watch_fail($sformatf("pick monitor: register %0d of warp %0d shown in cycle %0d, but in its pick cycle %0d %s",
                             rf_wr_reg, writer, cycle, pick, watch_reason(writer, pick)));
      end else begin
        watch_take(writer);
        picked = writer;
      end
    end

    // without a write, the pick can only have retired a slot with nothing to write
    if (writer < 0) begin
      candidates = 0;
      any_ready = 0;
      for (int warp = 0; warp < WARPS; warp++) begin
        candidate[warp] = 0;
        if (ready[warp])
          candidate[warp] = watch_queue[warp][0].registers() == 0;
        if (candidate[warp])
          candidates++;
        if (sure[warp])
          any_ready = 1;
      end
      if (candidates == 0 && any_ready)
        watch_fail($sformatf("pick monitor: no pick in cycle %0d (no write in %0d) while warps %s were eligible", pick,
                             cycle, warp_list(sure)));
      if (candidates == 1) begin
        for (int warp = 0; warp < WARPS; warp++)
          if (candidate[warp] && !watch_unsure[warp]) begin
            watch_take(warp);
            picked = warp;
          end
      end
      if (candidates > 1 || (candidates == 1 && picked < 0)) begin
        for (int warp = 0; warp < WARPS; warp++)
          if (candidate[warp])
            watch_unsure[warp] = 1;
      end
    end

    // round-robin bound for every warp whose state is known
    for (int warp = 0; warp < WARPS; warp++) begin
      if (!sure[warp] || watch_unsure[warp] || warp == picked) begin
        watch_since[warp] = -1;
        continue;
      end
      if (watch_since[warp] < 0)
        watch_since[warp] = pick;
      if (pick - watch_since[warp] + 1 >= PICK_BOUND) begin
        watch_fail($sformatf("pick monitor: warp %0d eligible in every cycle from %0d to %0d and not picked", warp,
                             watch_since[warp], pick));
        watch_since[warp] = -1;
      end
    end

    watch_judged++;
    for (int warp = 0; warp < WARPS; warp++)
      if (watch_unsure[warp]) begin
        watch_open_cycles++;
        break;
      end
  endfunction

  // an idle unit has retired every complete slot
  function automatic void watch_settle();
    for (int warp = 0; warp < WARPS; warp++) begin
      while (watch_queue[warp].size() > 0 && watch_queue[warp][0].complete())
        watch_pop(warp);
      watch_unsure[warp] = 0;
      watch_since[warp] = -1;
    end
  endfunction

  // end the run with its verdict
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0 && model.failures == 0 && watch_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d bench, %0d pick monitor and %0d model failures", failures, watch_failures,
               model.failures);
    $finish;
  endtask

  // a request of random shape
  function automatic alloc_item_t random_item(int warp_limit, int empty_permille, int reserved_permille);
    alloc_item_t item;
    int shape;

    item.warp = $urandom_range(warp_limit - 1);
    item.dst = 8'($urandom);
    item.format = $urandom_range(2);
    if ($urandom_range(999) < reserved_permille)
      item.format = FMT_RESERVED;
    item.chmask = 4'($urandom_range(1, 15));
    shape = $urandom_range(7);
    case (shape)
      0: item.lanes = $urandom;
      1: item.lanes = 32'h0000FFFF << (4 * $urandom_range(4));
      2: item.lanes = 32'h1 << $urandom_range(31);
      default: item.lanes = 32'hFFFFFFFF;
    endcase
    if ($urandom_range(999) < empty_permille) begin
      if ($urandom_range(1) == 1)
        item.chmask = 4'h0;
      else
        item.lanes = 32'h0;
    end
    item.data_mode = 0;
    item.hold = 0;
    return item;
  endfunction

  function automatic alloc_item_t make_item(int warp, logic [7:0] dst, logic [3:0] chmask, int format,
                                            logic [31:0] lanes, int data_mode, bit hold);
    alloc_item_t item;
    item.warp = warp;
    item.dst = dst;
    item.chmask = chmask;
    item.format = format;
    item.lanes = lanes;
    item.data_mode = data_mode;
    item.hold = hold;
    return item;
  endfunction

  // quad data for the lanes of one quad of a request
  function automatic logic [511:0] quad_data(tru_request request);
    logic [511:0] data;
    int mode;

    mode = request_mode.exists(request.id) ? request_mode[request.id] : 0;
    for (int lane = 0; lane < 4; lane++)
      for (int channel = 0; channel < 4; channel++)
        data[128*lane + 32*channel +: 32] = tru_stimulus::texel_value(mode);
    return data;
  endfunction

  // release the held quads of one request, or of all when request is null
  function automatic void release_held(tru_request request);
    for (int index = held_request.size() - 1; index >= 0; index--)
      if (request == null || held_request[index] == request) begin
        pool_request.push_back(held_request[index]);
        pool_quad.push_back(held_quad[index]);
        held_request.delete(index);
        held_quad.delete(index);
      end
  endfunction

  function automatic void clear_traffic();
    pool_request.delete();
    pool_quad.delete();
    held_request.delete();
    held_quad.delete();
    direct_queue.delete();
  endfunction

  // clocks: aclk rises with every second clk rising edge
  task automatic clock_generator();
    int period_ps;
    int high_ps;

    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  endtask

  // drive the core inputs shortly after the rising edge
  task automatic drive_core();
    direct_quad_t item;
    int index;

    // leave the reset tail once the allocation port opens
    if (core_phase == 2 && alloc_ready) begin
      core_phase = 0;
      first_cycle_after_reset = cycle;
      $display("[%0d] core reset over after %0d cycles", cycle, cycle - reset_release_cycle);
      if (first_access_mode == 1) begin
        item.slot = SLOTS - 1;
        item.quad = $urandom_range(7);
        item.data = tru_stimulus::random_quad();
        direct_queue.push_front(item);
      end
      if (first_access_mode == 2) begin
        item.slot = int'(alloc_slot);
        item.quad = 0;
        item.data = tru_stimulus::random_quad();
        direct_queue.push_front(item);
      end
    end
    if (core_phase == 2)
      check(cycle - reset_release_cycle <= CORE_RELEASE_MAX, "alloc_ready still low after the core reset");

    // allocation
    if (!alloc_manual) begin
      if (alloc_queue.size() > 0 && $urandom_range(999) >= alloc_gap_permille) begin
        alloc_valid = 1'b1;
        alloc_warp = 4'(alloc_queue[0].warp);
        alloc_dst = alloc_queue[0].dst;
        alloc_chmask = alloc_queue[0].chmask;
        alloc_fmt = 2'(alloc_queue[0].format);
        alloc_lanes = alloc_queue[0].lanes;
      end else begin
        alloc_valid = 1'b0;
        alloc_warp = 4'($urandom);
        alloc_dst = 8'($urandom);
        alloc_chmask = 4'($urandom);
        alloc_fmt = 2'($urandom);
        alloc_lanes = $urandom;
      end
    end

    // quad
    if (!quad_manual) begin
      qr_valid = 1'b0;
      qr_slot = 6'($urandom);
      qr_quad = 3'($urandom);
      for (int word = 0; word < 16; word++)
        qr_data[32*word +: 32] = $urandom;
      if (direct_queue.size() > 0) begin
        item = direct_queue.pop_front();
        qr_valid = 1'b1;
        qr_slot = 6'(item.slot);
        qr_quad = 3'(item.quad);
        qr_data = item.data;
      end else if (core_phase == 2 && tail_quads) begin
        qr_valid = 1'($urandom_range(1));
      end else if (quad_enable && pool_request.size() > 0 && $urandom_range(999) < quad_permille) begin
        index = $urandom_range(pool_request.size() - 1);
        qr_valid = 1'b1;
        qr_slot = 6'(pool_request[index].slot);
        qr_quad = 3'(pool_quad[index]);
        qr_data = quad_data(pool_request[index]);
        pool_request.delete(index);
        pool_quad.delete(index);
      end
    end

    // bank busy
    case (busy_mode)
      0: rf_busy = 4'h0;
      1:
        for (int bank = 0; bank < 4; bank++)
          rf_busy[bank] = $urandom_range(999) < busy_permille;
      default: rf_busy = busy_value;
    endcase
    if (rf_busy != 4'h0)
      busy_since_clear = 1;
  endtask

  // sample the core outputs just before the rising edge and run the model
  task automatic sample_core();
    int bank;
    alloc_item_t item;
    bit all_held;
    int lowest;

    busy_history[cycle % 64] = rf_busy;

    // judge nothing before the power-up reset has acted
    if (power_up) begin
      if (cycle - reset_assert_cycle >= CORE_RESET_SETTLE) begin
        check(!alloc_ready, "alloc_ready high during the power-up reset");
        check(!rf_wr_valid, "rf_wr_valid high during the power-up reset");
      end
      return;
    end

    // allocation port against the slot state
    if (core_phase == 0 && cycle - reset_release_cycle > CORE_RELEASE_MAX) begin
      all_held = 1;
      lowest = -1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!model.slot_surely_held(slot))
          all_held = 0;
        if (lowest < 0 && model.slot_surely_free(slot) && free_since[slot] + FREE_SLOT_LATENCY <= cycle)
          lowest = slot;
      end
      if (alloc_ready)
        check(!all_held, "alloc_ready high while every slot is held");
      else
        check(lowest < 0, $sformatf("alloc_ready low while slot %0d has been free since cycle %0d", lowest,
                                    free_since[lowest]));
      if (alloc_ready && lowest >= 0)
        check(alloc_slot <= 6'(lowest), $sformatf("alloc_slot %0d offered while slot %0d has been free since cycle %0d",
                                                  alloc_slot, lowest, free_since[lowest]));
    end

    // register write
    if (rf_wr_valid) begin
      bank = int'(rf_wr_reg[1:0]);
      if (core_phase == 2)
        check(0, "register write while the core reset is being released");
      else
        model.write(int'(rf_wr_warp), rf_wr_reg, rf_wr_mask, rf_wr_data, cycle);
      if (cycle >= 12)
        check(!busy_history[(cycle - 12) % 64][bank],
              $sformatf("register %0d of warp %0d written to bank %0d, announced busy in cycle %0d", rf_wr_reg,
                        rf_wr_warp, bank, cycle - 12));
      writes_seen++;
      last_write_cycle = cycle;
      if (write_window_armed && write_window_start < 0) begin
        write_window_start = cycle;
        for (int warp = 0; warp < WARPS; warp++)
          warp_write_cycle[warp] = cycle;
      end
      warp_write_cycle[rf_wr_warp] = cycle;
      if (write_window_start >= 0 && cycle < write_window_start + WRITE_WINDOW)
        write_window_count++;
    end

    // round robin among warps that stay eligible
    if (write_window_start >= 0 && cycle < write_window_start + WRITE_WINDOW)
      for (int warp = 0; warp < WARPS; warp++)
        if (model.warp_ready(warp))
          check(cycle - warp_write_cycle[warp] <= WARPS,
                $sformatf("warp %0d eligible but not written for %0d cycles", warp, cycle - warp_write_cycle[warp]));

    // allocation handshake
    if (alloc_valid && alloc_ready) begin
      if (core_phase == 2)
        check(0, "allocation accepted while the core reset is being released");
      if (cycle == first_cycle_after_reset)
        check(alloc_slot == 6'd0, $sformatf("first allocation after the core reset received slot %0d", alloc_slot));
      allocs_seen++;
      last_alloc_cycle = cycle;
      last_alloc_slot = int'(alloc_slot);
      if (!alloc_manual && alloc_queue.size() > 0) begin
        item = alloc_queue.pop_front();
        last_request = model.allocate(int'(alloc_slot), item.warp, item.dst, item.chmask, item.format, item.lanes,
                                      cycle);
        if (last_request != null) begin
          request_mode[last_request.id] = item.data_mode;
          for (int quad = 0; quad < 8; quad++)
            if (last_request.expected[quad]) begin
              if (item.hold) begin
                held_request.push_back(last_request);
                held_quad.push_back(quad);
              end else begin
                pool_request.push_back(last_request);
                pool_quad.push_back(quad);
              end
            end
          if (cycle == first_cycle_after_reset && first_access_mode == 2) begin
            held_request.delete();
            held_quad.delete();
          end
        end
      end else begin
        last_request = model.allocate(int'(alloc_slot), int'(alloc_warp), alloc_dst, alloc_chmask, int'(alloc_fmt),
                                      alloc_lanes, cycle);
      end
      if (watch_on && last_request != null)
        watch_allocate(last_request);
    end

    // quad
    if (qr_valid) begin
      quads_offered++;
      if (core_phase == 2) begin
        dropped_maybe++;
        model.errors_maybe[qr_slot >= SLOTS ? ERR_RANGE : ERR_FREE] = 1;
      end else begin
        void'(model.quad(int'(qr_slot), int'(qr_quad), qr_data, cycle));
      end
    end

    // reset reaches the ports
    if (core_phase == 1 && cycle - reset_assert_cycle >= CORE_RESET_SETTLE) begin
      check(!alloc_ready, "alloc_ready high during the core reset");
      check(!rf_wr_valid, "rf_wr_valid high during the core reset");
    end

    // a write still owed when rst_n falls may be lost with the reset
    if (core_phase == 0)
      model.tick(cycle);

    if (watch_on && core_phase == 0)
      watch_picks();
  endtask

  // keep the slot state's release times
  function automatic void note_free_slots();
    for (int slot = 0; slot < SLOTS; slot++)
      if (model.owner[slot] != null)
        free_since[slot] = 64'h7FFF_FFFF_FFFF;
      else if (free_since[slot] == 64'h7FFF_FFFF_FFFF)
        free_since[slot] = cycle - WRITE_TO_FREE;
  endfunction

  task automatic core_loop();
    for (int slot = 0; slot < SLOTS; slot++)
      free_since[slot] = 0;
    for (int index = 0; index < 64; index++)
      busy_history[index] = 4'h0;
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.15);
      drive_core();
      ->core_drive_event;
      #(period_ns * 0.7);
      sample_core();
      note_free_slots();
      ->core_sample_event;
      if (cycle > max_cycles) begin
        $display("BENCH FAIL watchdog: run passed %0d cycles", max_cycles);
        $finish;
      end
    end
  endtask

  // AXI monitor: ready rules, responses and reset
  task automatic monitor_axi();
    bit address_taken;
    bit data_taken;
    bit write_perform;
    bit read_taken;

    if (axi_phase == 2 && s_axi_arready) begin
      axi_phase = 0;
      $display("[%0d] AXI reset over after %0d aclk cycles", cycle, axi_cycle - axi_reset_release);
    end
    if (axi_phase == 1 && axi_cycle - axi_reset_assert >= AXI_RESET_SETTLE) begin
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "AXI ready high during the AXI reset");
      check(!s_axi_bvalid && !s_axi_rvalid, "AXI response valid during the AXI reset");
    end

    // The AXI reset is still in effect until s_axi_arready rises, so the slave starts again from empty
    // holding registers.
    if (axi_phase == 2) begin
      check(axi_cycle - axi_reset_release < AXI_RELEASE_MAX, "s_axi_arready still low after the AXI reset");
      check(!s_axi_awready && !s_axi_wready, "write channel ready before s_axi_arready after the AXI reset");
      check(!s_axi_bvalid && !s_axi_rvalid, "AXI response valid before s_axi_arready after the AXI reset");
      address_held = 0;
      data_held = 0;
      response_waits = 0;
      read_waits = 0;
      last_bvalid = 0;
      last_rvalid = 0;
      return;
    end

    // ready and valid outputs against the holding registers, outside the reset
    if (axi_phase == 0) begin
      check(s_axi_awready == (!address_held || (data_held && !response_waits)),
            $sformatf("s_axi_awready %b with address held %b, data held %b, response waiting %b", s_axi_awready,
                      address_held, data_held, response_waits));
      check(s_axi_wready == (!data_held || (address_held && !response_waits)),
            $sformatf("s_axi_wready %b with address held %b, data held %b, response waiting %b", s_axi_wready,
                      address_held, data_held, response_waits));
      check(s_axi_bvalid == response_waits,
            $sformatf("s_axi_bvalid %b, %b expected from the writes performed", s_axi_bvalid, response_waits));
      check(s_axi_arready == !read_waits, $sformatf("s_axi_arready %b with read data waiting %b", s_axi_arready,
                                                    read_waits));
      check(s_axi_rvalid == read_waits,
            $sformatf("s_axi_rvalid %b, %b expected from the reads accepted", s_axi_rvalid, read_waits));
      if (last_bvalid && !last_bready)
        check(s_axi_bvalid && s_axi_bresp == last_bresp, "write response changed before it was taken");
      if (last_rvalid && !last_rready)
        check(s_axi_rvalid && s_axi_rresp == last_rresp && s_axi_rdata == last_rdata,
              "read response changed before it was taken");
      if (s_axi_bvalid && s_axi_bready) begin
        check(writes_outstanding > 0, "write response without a write");
        writes_outstanding--;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        check(reads_outstanding > 0, "read response without a read");
        reads_outstanding--;
      end
    end

    // transfers at this edge
    address_taken = s_axi_awvalid && s_axi_awready;
    data_taken = s_axi_wvalid && s_axi_wready;
    write_perform = address_held && data_held && (!response_waits || s_axi_bready);
    read_taken = s_axi_arvalid && s_axi_arready;
    if (write_perform)
      writes_outstanding++;
    if ((address_taken && data_taken) || (address_taken && data_held && !address_held) ||
        (data_taken && address_held && !data_held)) begin
      write_accept_cycle = axi_cycle;
      write_accept_clk = cycle;
    end
    if (read_taken) begin
      reads_outstanding++;
      read_accept_cycle = axi_cycle;
      read_accept_clk = cycle;
    end

    // holding registers after this edge
    address_held = address_taken || (address_held && !write_perform);
    data_held = data_taken || (data_held && !write_perform);
    response_waits = write_perform || (response_waits && !s_axi_bready);
    read_waits = read_taken || (read_waits && !s_axi_rready);
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rdata = s_axi_rdata;
    last_rresp = s_axi_rresp;
  endtask

  task automatic axi_loop();
    forever begin
      @(posedge aclk);
      #(period_ns * 0.15);
      axi_cycle++;
      ->axi_drive_event;
      #(period_ns * 1.7);
      monitor_axi();
      ->axi_sample_event;
    end
  endtask

  // wait for core cycles, counted at the sample point
  task automatic wait_cycles(int count);
    repeat (count) @(core_sample_event);
  endtask

  // one AXI write; ok is 0 when the AXI reset cut it off
  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit ok);
    bit address_done;
    bit data_done;
    int waited;

    ok = 0;
    response = 2'b11;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(axi_sample_event);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      @(axi_drive_event);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      waited++;
      if (!arst_n || waited > 50) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        check(!arst_n, $sformatf("write to %h never accepted", address));
        return;
      end
    end
    waited = 0;
    forever begin
      @(axi_sample_event);
      if (s_axi_bvalid) begin
        response = s_axi_bresp;
        ok = 1;
        return;
      end
      if (!arst_n)
        return;
      waited++;
      if (waited > 50) begin
        check(0, $sformatf("no write response for %h", address));
        return;
      end
    end
  endtask

  // one AXI read; ok is 0 when the AXI reset cut it off
  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit ok);
    int waited;

    ok = 0;
    data = 32'h0;
    response = 2'b11;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(axi_sample_event);
      if (s_axi_arvalid && s_axi_arready)
        break;
      @(axi_drive_event);
      waited++;
      if (!arst_n || waited > 50) begin
        s_axi_arvalid = 1'b0;
        check(!arst_n, $sformatf("read of %h never accepted", address));
        return;
      end
    end
    @(axi_drive_event);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    waited = 0;
    forever begin
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        ok = 1;
        return;
      end
      if (!arst_n)
        return;
      waited++;
      if (waited > 50) begin
        check(0, $sformatf("no read response for %h", address));
        return;
      end
      @(axi_sample_event);
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        ok = 1;
        return;
      end
      @(axi_drive_event);
    end
  endtask

  // AXI requests, served one at a time from the next drive point
  int axi_request_kind = 0;
  bit axi_request_pending = 0;
  logic [11:0] axi_request_address;
  logic [31:0] axi_request_data;
  logic [3:0] axi_request_strobe;
  logic [31:0] axi_result_data;
  logic [1:0] axi_result_response;
  bit axi_result_ok;
  event axi_done_event;

  task automatic axi_server();
    forever begin
      wait (axi_request_pending);
      @(axi_drive_event);
      if (axi_request_kind == 0)
        serve_read(axi_request_address, axi_result_data, axi_result_response, axi_result_ok);
      else
        serve_write(axi_request_address, axi_request_data, axi_request_strobe, axi_result_response, axi_result_ok);
      axi_request_pending = 0;
      ->axi_done_event;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit ok);
    while (axi_request_pending)
      @(axi_done_event);
    axi_request_kind = 0;
    axi_request_address = address;
    axi_request_pending = 1;
    @(axi_done_event);
    data = axi_result_data;
    response = axi_result_response;
    ok = axi_result_ok;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit ok);
    while (axi_request_pending)
      @(axi_done_event);
    axi_request_kind = 1;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request_pending = 1;
    @(axi_done_event);
    response = axi_result_response;
    ok = axi_result_ok;
  endtask

  // read and compare
  task automatic axi_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                            input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit ok;

    axi_read(address, data, response, ok);
    check(ok, $sformatf("%s: read of %h did not complete", what, address));
    check(response == expected_response, $sformatf("%s: read of %h answered %0d, %0d expected", what, address,
                                                   response, expected_response));
    check(data == expected, $sformatf("%s: read of %h gave %h, %h expected", what, address, data, expected));
  endtask

  task automatic axi_write_ok(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected_response);
    logic [1:0] response;
    bit ok;

    axi_write(address, data, 4'hF, response, ok);
    check(ok, $sformatf("write of %h did not complete", address));
    check(response == expected_response, $sformatf("write of %h answered %0d, %0d expected", address, response,
                                                   expected_response));
  endtask

  // one 64-bit counter, low half first
  task automatic read_counter(input int index, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] response;
    bit ok;

    axi_read(ADDR_COUNTER + 12'(8 * index), low, response, ok);
    check(ok && response == RESP_OKAY, $sformatf("counter %0d low half read failed", index));
    axi_read(ADDR_COUNTER + 12'(8 * index + 4), high, response, ok);
    check(ok && response == RESP_OKAY, $sformatf("counter %0d high half read failed", index));
    value = {high, low};
  endtask

  // commands, with the model following once the core has taken them
  task automatic command(input bit clear_counters, input bit clear_errors);
    axi_write_ok(ADDR_COMMAND, {30'd0, clear_errors, clear_counters}, RESP_OKAY);
    wait_cycles(4);
    if (clear_counters) begin
      model.clear_counters();
      busy_since_clear = rf_busy != 4'h0;
    end
    if (clear_errors)
      model.clear_errors();
  endtask

  // wait until every request has been written and retired
  task automatic serve_wait_idle(input string what);
    longint start;

    start = cycle;
    busy_mode = 0;
    while (alloc_queue.size() > 0 || pool_request.size() > 0 || direct_queue.size() > 0 || model.pending_writes() > 0) begin
      wait_cycles(1);
      if (cycle - start > 4000) begin
        check(0, $sformatf("%s: traffic did not drain (%0d allocations, %0d quads, %0d writes left)", what,
                           alloc_queue.size(), pool_request.size(), model.pending_writes()));
        break;
      end
    end
    wait_cycles(40);
    model.settle();
    if (watch_on)
      watch_settle();
  endtask

  // counters, flags and status against the model while the unit is idle
  task automatic serve_check_idle_state(input string what);
    longint value;
    logic [31:0] data;
    logic [1:0] response;
    bit ok;

    $display("[%0d] %s: %0d allocations, %0d quads and %0d register writes so far, checking counters, flags and status",
             cycle, what, allocs_seen, quads_offered, writes_seen);
    read_counter(CNT_QUADS_ACCEPTED, value);
    check(value == model.counter[CNT_QUADS_ACCEPTED], $sformatf("%s: QUADS_ACCEPTED %0d, %0d expected", what, value,
                                                                model.counter[CNT_QUADS_ACCEPTED]));
    read_counter(CNT_QUADS_DROPPED, value);
    check(value >= model.counter[CNT_QUADS_DROPPED] && value <= model.counter[CNT_QUADS_DROPPED] + dropped_maybe,
          $sformatf("%s: QUADS_DROPPED %0d, %0d to %0d expected", what, value, model.counter[CNT_QUADS_DROPPED],
                    model.counter[CNT_QUADS_DROPPED] + dropped_maybe));
    read_counter(CNT_SLOTS_ALLOCATED, value);
    check(value == model.counter[CNT_SLOTS_ALLOCATED], $sformatf("%s: SLOTS_ALLOCATED %0d, %0d expected", what, value,
                                                                 model.counter[CNT_SLOTS_ALLOCATED]));
    read_counter(CNT_REGISTERS_WRITTEN, value);
    check(value == model.counter[CNT_REGISTERS_WRITTEN], $sformatf("%s: REGISTERS_WRITTEN %0d, %0d expected", what,
                                                                   value, model.counter[CNT_REGISTERS_WRITTEN]));
    read_counter(CNT_SLOTS_RETIRED, value);
    check(value == model.counter[CNT_SLOTS_RETIRED], $sformatf("%s: SLOTS_RETIRED %0d, %0d expected", what, value,
                                                               model.counter[CNT_SLOTS_RETIRED]));
    read_counter(CNT_BANK_STALL_CYCLES, value);
    if (!busy_since_clear)
      check(value == 0, $sformatf("%s: BANK_STALL_CYCLES %0d without any busy bank", what, value));
    axi_read(ADDR_ERRORS, data, response, ok);
    check(ok && model.errors_match(data[4:0]) && data[31:5] == 0,
          $sformatf("%s: ERRORS %h, %h expected (%h may be set)", what, data, model.errors, model.errors_maybe));
    axi_read(ADDR_STATUS, data, response, ok);
    check(ok && data == {23'd0, 1'b0, 1'b0, 7'(model.surely_free_count())},
          $sformatf("%s: STATUS %h, %0d free slots expected", what, data, model.surely_free_count()));
  endtask

  // long checks run in one process, so that each exists once in the compiled bench
  int service_code = 0;
  string service_text;
  bit service_pending = 0;
  event service_done_event;

  task automatic service_server();
    forever begin
      wait (service_pending);
      if (service_code == 1)
        serve_wait_idle(service_text);
      else
        serve_check_idle_state(service_text);
      service_pending = 0;
      ->service_done_event;
    end
  endtask

  task automatic run_service(input int code, input string what);
    while (service_pending)
      @(service_done_event);
    service_code = code;
    service_text = what;
    service_pending = 1;
    @(service_done_event);
  endtask

  task automatic wait_idle(input string what);
    run_service(1, what);
  endtask

  task automatic check_idle_state(input string what);
    run_service(2, what);
  endtask

  // clear every dropped-quad uncertainty once the counters are read back
  function automatic void forget_uncertainty();
    dropped_maybe = 0;
  endfunction

  // assert rst_n for length cycles from the next drive point
  task automatic core_reset(input int length, input real offset);
    @(core_drive_event);
    #(period_ns * offset);
    rst_n = 1'b0;
    core_phase = 1;
    reset_assert_cycle = cycle;
    watch_end();
    $display("[%0d] rst_n asserted for %0d cycles", cycle, length);
    repeat (length) @(core_drive_event);
    #(period_ns * offset);
    rst_n = 1'b1;
    clear_traffic();
    alloc_queue.delete();
    if (first_access_mode == 2)
      alloc_queue.push_back(make_item($urandom_range(15), 8'($urandom), 4'h5, FMT_FP16, 32'h0000000F, 0, 1));
    if (first_access_mode == 1)
      alloc_queue.push_back(make_item($urandom_range(15), 8'($urandom), 4'hF, FMT_FP32, 32'hFFFFFFFF, 0, 0));
    model.reset();
    forget_uncertainty();
    for (int slot = 0; slot < SLOTS; slot++)
      free_since[slot] = cycle;
    busy_since_clear = 0;
    core_phase = 2;
    tail_quads = 1;
    reset_release_cycle = cycle;
    $display("[%0d] rst_n released", cycle);
  endtask

  // assert arst_n for length aclk cycles from the next AXI drive point
  task automatic axi_reset(input int length, input real offset);
    @(axi_drive_event);
    #(period_ns * offset);
    arst_n = 1'b0;
    axi_phase = 1;

    // COUNT_EN returns to 1 within the settle time, while the tests keep the core from counting
    model.axi_reset();
    axi_reset_assert = axi_cycle;
    $display("[%0d] arst_n asserted for %0d aclk cycles", cycle, length);
    repeat (length) @(axi_drive_event);
    #(period_ns * offset);
    arst_n = 1'b1;
    writes_outstanding = 0;
    reads_outstanding = 0;
    axi_phase = 2;
    axi_reset_release = axi_cycle;
    $display("[%0d] arst_n released", cycle);
  endtask

  // both resets from power-up, then wait for the allocation port
  task automatic start_unit();
    rst_n = 1'b0;
    arst_n = 1'b0;
    watch_end();
    power_up = 1;
    core_phase = 1;
    axi_phase = 1;
    reset_assert_cycle = cycle;
    axi_reset_assert = axi_cycle;
    wait_cycles(CORE_RESET_CYCLES + 4);
    @(core_drive_event);
    rst_n = 1'b1;
    arst_n = 1'b1;
    power_up = 0;
    clear_traffic();
    model.reset();
    model.axi_reset();
    writes_outstanding = 0;
    reads_outstanding = 0;
    core_phase = 2;
    axi_phase = 2;
    reset_release_cycle = cycle;
    axi_reset_release = axi_cycle;
    while (core_phase != 0)
      wait_cycles(1);
    $display("[%0d] unit out of reset", cycle);
  endtask

  // queue random requests
  task automatic queue_random(int count, int warp_limit, int empty_permille, int reserved_permille);
    repeat (count)
      alloc_queue.push_back(random_item(warp_limit, empty_permille, reserved_permille));
  endtask
