// Testbench runs

  // hand-worked conversions of the corner inputs, in the order of tru_stimulus::corner_values
  logic [15:0] fp16_expected [] = '{
    16'h3C00, 16'hC000, 16'h7BFF, 16'h7C00, 16'h7BFF, 16'h7C00, 16'h7C00,
    16'hFC00, 16'h7E00, 16'h7E09, 16'hFFFF, 16'h7E00, 16'h0000, 16'h8000,
    16'h0000, 16'h8000, 16'h0001, 16'h0000, 16'h0001, 16'h0002, 16'h0400,
    16'h03FF, 16'h0400, 16'h3C00, 16'h3C02, 16'h3C01, 16'h4000, 16'h2E66,
    16'h7C00, 16'h8001, 16'h0000, 16'h8000, 16'h3C04, 16'h3C0C, 16'h3C04,
    16'h7C00, 16'h7C00, 16'hFE09, 16'h0000, 16'h0000, 16'h8000, 16'h0000
  };
  logic [15:0] bf16_expected [] = '{
    16'h3F80, 16'hC000, 16'h4780, 16'h4780, 16'h4780, 16'h47C3, 16'h7F80,
    16'hFF80, 16'h7FC0, 16'h7FC1, 16'hFFFF, 16'h7FC0, 16'h0000, 16'h8000,
    16'h0000, 16'h8080, 16'h3380, 16'h3300, 16'h3340, 16'h33C0, 16'h3880,
    16'h3880, 16'h3880, 16'h3F80, 16'h3F80, 16'h3F80, 16'h4000, 16'h3DCD,
    16'h4780, 16'hB380, 16'h3280, 16'hB280, 16'h3F80, 16'h3F82, 16'h3F81,
    16'h7F80, 16'h7F7F, 16'hFFC1, 16'h0080, 16'h0002, 16'h8000, 16'h0000
  };

  // wait for the allocation queue to drain
  task automatic wait_allocated(input string what);
    longint start;

    start = cycle;
    while (alloc_queue.size() > 0) begin
      wait_cycles(1);
      if (cycle - start > 2000) begin
        check(0, $sformatf("%s: allocations not accepted", what));
        return;
      end
    end
  endtask

  // allocate one request and return its model record
  task automatic allocate_now(input alloc_item_t item, output tru_request request);
    alloc_queue.push_back(item);
    wait_allocated("allocate");
    request = last_request;
  endtask

  // offer quads directly, in consecutive cycles
  task automatic send_quad(input int slot, input int quad, input logic [511:0] data);
    direct_quad_t item;

    item.slot = slot;
    item.quad = quad;
    item.data = data;
    direct_queue.push_back(item);
  endtask

  task automatic wait_direct_sent();
    while (direct_queue.size() > 0)
      wait_cycles(1);
    wait_cycles(1);
  endtask

  // aclk cycles between choosing a landing base and offering the access
  localparam int LANDING_LEAD = 6;

  // wait until the sample point of the cycle before target, so the next drive point is target
  task automatic wait_for_cycle(input longint target);
    while (cycle < target - 1)
      @(core_sample_event);
  endtask

  // assert arst_n at the next core drive point, for length aclk cycles
  task automatic axi_reset_now(input int length);
    @(core_drive_event);
    arst_n = 1'b0;
    axi_phase = 1;

    // COUNT_EN returns to 1 within the settle time, while the tests keep the core from counting
    model.axi_reset();
    axi_reset_assert = axi_cycle;
    $display("[%0d] arst_n asserted for %0d aclk cycles", cycle, length);
    repeat (length) @(axi_drive_event);
    arst_n = 1'b1;
    writes_outstanding = 0;
    reads_outstanding = 0;
    axi_phase = 2;
    axi_reset_release = axi_cycle;
    $display("[%0d] arst_n released", cycle);
  endtask

  // make the counters and flags non-zero
  task automatic make_events();
    alloc_item_t item;

    repeat (4) begin
      item = random_item(16, 0, 0);
      item.lanes = 32'h00FF00FF;
      alloc_queue.push_back(item);
    end
    wait_allocated("events");
    send_quad(62, 1, tru_stimulus::random_quad());
    wait_idle("events");
  endtask

  // counters against the model, or adopt a clear that was allowed to happen or not
  task automatic adopt_optional_clear(input string what);
    longint value;

    read_counter(CNT_SLOTS_ALLOCATED, value);
    if (value == 0 && model.counter[CNT_SLOTS_ALLOCATED] != 0) begin
      $display("[%0d] %s: command performed", cycle, what);
      model.clear_counters();
      model.clear_errors();
      forget_uncertainty();
    end else begin
      $display("[%0d] %s: command not performed", cycle, what);
    end
  endtask

  task automatic test_workload();
    longint accepted_start;
    longint accepted_end;
    longint window_start;
    longint previous [COUNTERS];
    longint value;
    alloc_item_t item;
    real quad_rate;
    real register_rate;
    bit polling;

    max_cycles = 9000;
    start_unit();
    watch_begin();

    // mixed traffic with AXI polling
    $display("[%0d] workload: mixed traffic", cycle);
    quad_permille = 1000;
    alloc_gap_permille = 150;
    busy_mode = 1;
    busy_permille = 80;
    queue_random(220, 16, 30, 10);
    polling = 1;
    for (int index = 0; index < COUNTERS; index++)
      previous[index] = 0;
    fork
      while (polling) begin
        for (int index = 0; index < COUNTERS; index++) begin
          read_counter(index, value);
          check(value >= previous[index], $sformatf("counter %0d went back from %0d to %0d", index, previous[index],
                                                    value));
          previous[index] = value;
        end
      end
      begin
        wait_idle("workload mixed");
        polling = 0;
      end
    join
    alloc_gap_permille = 0;
    check_idle_state("workload mixed");

    // one quad offered in every cycle of the window
    $display("[%0d] workload: quad rate", cycle);
    busy_mode = 1;
    busy_permille = 30;
    quad_enable = 0;
    repeat (40) begin
      item = random_item(16, 0, 0);
      item.lanes = 32'hFFFFFFFF;
      alloc_queue.push_back(item);
    end
    wait_allocated("quad rate");
    wait_cycles(20);
    read_counter(CNT_QUADS_ACCEPTED, accepted_start);
    repeat (140) begin
      item = random_item(16, 0, 0);
      item.lanes = 32'hFFFFFFFF;
      alloc_queue.push_back(item);
    end
    @(core_sample_event);
    window_start = quads_offered;
    quad_enable = 1;
    for (int step = 0; step < 1000; step++) begin
      @(core_sample_event);
      check(qr_valid, "workload: no quad to offer in the rate window");
    end
    quad_enable = 0;
    check(quads_offered - window_start == 1000, "workload: quad window miscounted");
    wait_cycles(20);
    read_counter(CNT_QUADS_ACCEPTED, accepted_end);
    quad_rate = real'(accepted_end - accepted_start) / 1000.0;
    $display("FIGURE quad_rate %0.4f", quad_rate);
    check(quad_rate >= 0.98, $sformatf("quad rate %0.4f below 0.98", quad_rate));
    quad_enable = 1;
    wait_idle("workload quad rate");
    check_idle_state("workload quad rate");

    // complete slots of every warp waiting, then every bank freed
    $display("[%0d] workload: register rate", cycle);
    busy_mode = 2;
    busy_value = 4'hF;
    value = writes_seen;
    for (int index = 0; index < SLOTS; index++) begin
      item = random_item(16, 0, 0);
      item.warp = index % WARPS;
      item.chmask = 4'hF;
      item.format = FMT_FP32;
      item.lanes = 32'hFFFFFFFF;
      alloc_queue.push_back(item);
    end
    wait_allocated("register rate");
    while (pool_request.size() > 0)
      wait_cycles(1);
    wait_cycles(30);
    check(writes_seen == value, "workload: register written while every bank was busy");
    write_window_count = 0;
    write_window_start = -1;
    write_window_armed = 1;
    busy_value = 4'h0;
    wait_cycles(30 + WRITE_WINDOW);
    write_window_armed = 0;
    register_rate = real'(write_window_count) / real'(WRITE_WINDOW);
    $display("FIGURE register_rate %0.4f", register_rate);
    check(register_rate >= 0.98, $sformatf("register rate %0.4f below 0.98", register_rate));
    wait_idle("workload register rate");
    check_idle_state("workload register rate");
  endtask

  // Allocate one slot of the warp in an idle unit and offer its single quad gap cycles later. An idle
  // unit picks the slot as soon as it counts as complete, so the write comes at the earliest cycle.
  task automatic check_idle_latency(input int warp, input int gap);
    int slot;
    longint quad_cycle;
    longint writes_before;
    longint start;

    alloc_manual = 1;
    quad_manual = 1;
    @(core_drive_event);
    check(alloc_ready, "order: no slot offered to the latency case");
    slot = int'(alloc_slot);
    writes_before = writes_seen;
    alloc_valid = 1'b1;
    alloc_warp = 4'(warp);
    alloc_dst = 8'($urandom);
    alloc_chmask = 4'h1 << $urandom_range(3);
    alloc_fmt = 2'($urandom_range(2));
    alloc_lanes = 32'h0000F000;
    qr_slot = 6'(slot);
    qr_quad = 3'd3;
    qr_data = tru_stimulus::random_quad();
    qr_valid = gap == 0;
    quad_cycle = cycle;
    for (int step = 0; step < gap; step++) begin
      @(core_drive_event);
      alloc_valid = 1'b0;
      qr_valid = step == gap - 1;
      quad_cycle = cycle;
    end
    @(core_drive_event);
    alloc_valid = 1'b0;
    qr_valid = 1'b0;
    alloc_manual = 0;
    quad_manual = 0;

    // wait for the write and compare its cycle
    start = cycle;
    while (writes_seen == writes_before && cycle - start < 60)
      wait_cycles(1);
    check(writes_seen == writes_before + 1 && last_write_cycle == quad_cycle + QUAD_TO_WRITE,
          $sformatf("order: warp %0d, quad %0d cycles after the allocation in cycle %0d, written in cycle %0d, %0d expected",
                    warp, gap, quad_cycle - gap, last_write_cycle, quad_cycle + QUAD_TO_WRITE));
    wait_cycles(8);
  endtask

  // Allocate a slot with nothing to write to the warp, and in the next cycle a slot whose single quad
  // comes gap cycles after its own allocation. The quad must be accepted, the empty slot must retire
  // without a write, and the second slot must then be written once with its own data. The empty slot
  // can be picked two cycles after its allocation, ahead of the earliest pick of the second slot, so
  // an idle unit writes the second slot at the earliest cycle after its quad.
  task automatic check_quad_behind_empty(input int warp, input int gap);
    int slot;
    longint quad_cycle;
    longint writes_before;
    longint retired_before;
    longint retired_after;
    longint start;

    read_counter(CNT_SLOTS_RETIRED, retired_before);
    alloc_manual = 1;
    quad_manual = 1;
    @(core_drive_event);
    check(alloc_ready, "order: no slot offered to the empty slot ahead");
    alloc_valid = 1'b1;
    alloc_warp = 4'(warp);
    alloc_dst = 8'($urandom);
    alloc_chmask = 4'hF;
    alloc_fmt = 2'd0;
    alloc_lanes = 32'h0;
    @(core_drive_event);
    check(alloc_ready, "order: no slot offered behind the empty slot");
    slot = int'(alloc_slot);
    writes_before = writes_seen;
    alloc_warp = 4'(warp);
    alloc_dst = 8'($urandom);
    alloc_chmask = 4'h1 << $urandom_range(3);
    alloc_fmt = 2'($urandom_range(2));
    alloc_lanes = 32'h000000F0;
    qr_slot = 6'(slot);
    qr_quad = 3'd1;
    qr_data = tru_stimulus::random_quad();
    qr_valid = gap == 0;
    quad_cycle = cycle;
    for (int step = 0; step < gap; step++) begin
      @(core_drive_event);
      alloc_valid = 1'b0;
      qr_valid = step == gap - 1;
      quad_cycle = cycle;
    end
    @(core_drive_event);
    alloc_valid = 1'b0;
    qr_valid = 1'b0;
    alloc_manual = 0;
    quad_manual = 0;

    // wait for the one write, then compare its cycle and the retired count
    start = cycle;
    while (writes_seen == writes_before && cycle - start < 100)
      wait_cycles(1);
    check(writes_seen == writes_before + 1 && last_write_cycle == quad_cycle + QUAD_TO_WRITE,
          $sformatf("order: warp %0d, slot %0d behind an empty slot with its quad %0d cycles after the allocation, written in cycle %0d, %0d expected",
                    warp, slot, gap, last_write_cycle, quad_cycle + QUAD_TO_WRITE));
    wait_cycles(20);
    check(writes_seen == writes_before + 1,
          $sformatf("order: warp %0d, slot %0d behind an empty slot with its quad %0d cycles after the allocation, %0d writes seen, 1 expected",
                    warp, slot, gap, writes_seen - writes_before));
    read_counter(CNT_SLOTS_RETIRED, retired_after);
    check(retired_after == retired_before + 2,
          $sformatf("order: warp %0d, empty slot and the slot behind it, SLOTS_RETIRED rose by %0d, 2 expected", warp,
                    retired_after - retired_before));
  endtask

  // A step of a directed case in cycle t+offset. An allocation step offers a quad of its own slot in the
  // same cycle when quad is 0 or more. A quad step offers a quad for the slot of label, or for slot when
  // label is -1.
  typedef struct {
    int offset;
    int label;
    bit allocate;
    alloc_item_t item;
    int want_slot;
    bit wait_offer;
    int slot;
    int quad;
    logic [511:0] data;
  } case_step_t;

  // a register write of a directed case in cycle t+offset
  typedef struct {
    int warp;
    logic [7:0] number;
    int offset;
  } case_write_t;

  localparam int CASE_LABELS = 8;

  string case_name;
  case_step_t case_steps [$];
  case_write_t case_expected [$];
  case_write_t case_seen [$];
  logic [1023:0] case_seen_data [$];
  int case_offered [$];
  int case_slot [CASE_LABELS];
  int case_alloc_offset [CASE_LABELS];
  longint case_start;
  longint case_failures;
  longint case_retired;
  bit case_counts_errors;
  logic [4:0] case_errors;
  longint case_accepted;
  longint case_dropped;

  function automatic longint failures_so_far();
    return failures + watch_failures + model.failures;
  endfunction

  // start a case in an idle unit, with no steps and no expected writes
  task automatic case_begin(input string name);
    case_name = name;
    case_steps.delete();
    case_expected.delete();
    case_failures = failures_so_far();
    case_counts_errors = 0;
    $display("[%0d] %s", cycle, name);
    read_counter(CNT_SLOTS_RETIRED, case_retired);
  endtask

  function automatic void case_allocate(int offset, int label, alloc_item_t item, int quad);
    case_step_t step;

    step.offset = offset;
    step.label = label;
    step.allocate = 1;
    step.item = item;
    step.want_slot = -1;
    step.wait_offer = 0;
    step.slot = -1;
    step.quad = quad;
    step.data = tru_stimulus::random_quad();
    case_steps.push_back(step);
  endfunction

  // the last allocation must receive slot, and with wait_offer it waits until alloc_slot shows it
  function automatic void case_want_slot(int slot, bit wait_offer);
    case_step_t step;

    step = case_steps.pop_back();
    step.want_slot = slot;
    step.wait_offer = wait_offer;
    case_steps.push_back(step);
  endfunction

  function automatic void case_quad(int offset, int label, int quad);
    case_step_t step;

    step.offset = offset;
    step.label = label;
    step.allocate = 0;
    step.want_slot = -1;
    step.wait_offer = 0;
    step.slot = -1;
    step.quad = quad;
    step.data = tru_stimulus::random_quad();
    case_steps.push_back(step);
  endfunction

  function automatic void case_quad_slot(int offset, int slot, int quad);
    case_quad(offset, -1, quad);
    case_steps[case_steps.size() - 1].slot = slot;
  endfunction

  function automatic void case_write(int warp, logic [7:0] number, int offset);
    case_write_t write;

    write.warp = warp;
    write.number = number;
    write.offset = offset;
    case_expected.push_back(write);
  endfunction

  // ERRORS and the quad counters at the end of a case that begins with both cleared
  function automatic void case_expect_errors(logic [4:0] errors, longint accepted, longint dropped);
    case_counts_errors = 1;
    case_errors = errors;
    case_accepted = accepted;
    case_dropped = dropped;
  endfunction

  // FP32 with two channels and one quad, as most cases use
  function automatic alloc_item_t pair_item(int warp, logic [7:0] dst, logic [31:0] lanes);
    return make_item(warp, dst, 4'h3, FMT_FP32, lanes, 0, 0);
  endfunction

  // drive the steps from cycle t on
  task automatic drive_case();
    bit fired [$];
    int remaining;
    int offset;
    int slot;
    case_step_t step;

    for (int label = 0; label < CASE_LABELS; label++) begin
      case_slot[label] = -1;
      case_alloc_offset[label] = -1;
    end
    foreach (case_steps[index])
      fired.push_back(0);
    remaining = case_steps.size();
    offset = 0;
    @(core_drive_event);
    case_start = cycle;
    while (remaining > 0) begin
      alloc_valid = 1'b0;
      qr_valid = 1'b0;
      foreach (case_steps[index]) begin
        step = case_steps[index];
        if (fired[index] || step.offset > offset)
          continue;
        if (step.allocate && step.wait_offer && !(alloc_ready && int'(alloc_slot) == step.want_slot) &&
            offset < step.offset + 100)
          continue;
        fired[index] = 1;
        remaining--;

        // allocation, with its quad when it has one
        if (step.allocate) begin
          check(alloc_ready && (step.want_slot < 0 || int'(alloc_slot) == step.want_slot),
                $sformatf("%s: allocation in t+%0d found alloc_ready %b and alloc_slot %0d, slot %0d expected", case_name,
                          offset, alloc_ready, alloc_slot, step.want_slot));
          alloc_valid = 1'b1;
          alloc_warp = 4'(step.item.warp);
          alloc_dst = step.item.dst;
          alloc_chmask = step.item.chmask;
          alloc_fmt = 2'(step.item.format);
          alloc_lanes = step.item.lanes;
          case_slot[step.label] = int'(alloc_slot);
          case_alloc_offset[step.label] = offset;
          slot = int'(alloc_slot);
        end else begin
          slot = step.label >= 0 ? case_slot[step.label] : step.slot;
          check(slot >= 0, $sformatf("%s: quad in t+%0d for a slot not yet allocated", case_name, offset));
        end
        if (step.quad >= 0 && slot >= 0) begin
          qr_valid = 1'b1;
          qr_slot = 6'(slot);
          qr_quad = 3'(step.quad);
          qr_data = step.data;
        end
      end
      @(core_drive_event);
      offset++;
    end
    alloc_valid = 1'b0;
    qr_valid = 1'b0;
    alloc_manual = 0;
    quad_manual = 0;
  endtask

  // record the register writes and alloc_slot from cycle t to t+span
  task automatic watch_case(input int span);
    case_write_t write;

    case_seen.delete();
    case_seen_data.delete();
    case_offered.delete();
    @(core_drive_event);
    while (case_offered.size() <= span) begin
      @(core_sample_event);
      case_offered.push_back(alloc_ready ? int'(alloc_slot) : -1);
      if (rf_wr_valid) begin
        write.warp = int'(rf_wr_warp);
        write.number = rf_wr_reg;
        write.offset = int'(cycle - case_start);
        case_seen.push_back(write);
        case_seen_data.push_back(rf_wr_data);
      end
    end
  endtask

  task automatic run_case(input int span);
    alloc_manual = 1;
    quad_manual = 1;
    fork
      drive_case();
      watch_case(span);
    join
  endtask

  function automatic string write_text(case_write_t write);
    return $sformatf("warp %0d reg %0d in t+%0d", write.warp, write.number, write.offset);
  endfunction

  // the writes seen against the expected ones, in order and in their cycles
  function automatic void check_case_writes();
    int differ;
    string text;

    differ = -1;
    foreach (case_expected[index])
      if (differ < 0 && (index >= case_seen.size() || case_seen[index].warp != case_expected[index].warp ||
                         case_seen[index].number != case_expected[index].number ||
                         case_seen[index].offset != case_expected[index].offset))
        differ = index;
    if (differ < 0 && case_seen.size() > case_expected.size())
      differ = case_expected.size();
    if (differ < 0)
      return;
    text = "";
    foreach (case_seen[index])
      text = {text, index == 0 ? "" : ", ", write_text(case_seen[index])};
    check(0, $sformatf("%s: write %0d is %s, %s expected (%0d writes seen: %s)", case_name, differ + 1,
                       differ < case_seen.size() ? write_text(case_seen[differ]) : "missing",
                       differ < case_expected.size() ? write_text(case_expected[differ]) : "none", case_seen.size(),
                       text == "" ? "none" : text));
  endfunction

  // alloc_slot shows slot in every cycle from t+first to t+last
  function automatic void check_offered(int first, int last, int slot);
    for (int offset = first; offset <= last; offset++)
      if (offset >= case_offered.size() || case_offered[offset] != slot) begin
        check(0, $sformatf("%s: alloc_slot %0d in t+%0d, %0d expected from t+%0d to t+%0d", case_name,
                           offset < case_offered.size() ? case_offered[offset] : -1, offset, slot, first, last));
        return;
      end
  endfunction

  // lanes of one quad in the write carry one channel of the quad data
  function automatic void check_lanes(int write, int quad, logic [511:0] texels, int channel, string what);
    logic [31:0] value;

    if (write >= case_seen_data.size()) begin
      check(0, $sformatf("%s: no write %0d to compare with %s", case_name, write, what));
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      value = case_seen_data[write][32*(4*quad + lane) +: 32];
      check(value == texels[128*lane + 32*channel +: 32],
            $sformatf("%s: lane %0d carries %h, %h of %s expected", case_name, 4*quad + lane, value,
                      texels[128*lane + 32*channel +: 32], what));
    end
  endfunction

  // wait for an idle unit, then every slot of the case must have retired and be free again
  task automatic case_end();
    longint retired;
    longint value;
    int slots;
    logic [31:0] data;
    logic [1:0] response;
    bit ok;

    wait_idle(case_name);
    slots = 0;
    foreach (case_steps[index])
      if (case_steps[index].allocate)
        slots++;
    read_counter(CNT_SLOTS_RETIRED, retired);
    check(retired == case_retired + slots, $sformatf("%s: SLOTS_RETIRED rose by %0d, %0d expected", case_name,
                                                     retired - case_retired, slots));
    axi_read(ADDR_STATUS, data, response, ok);
    check(ok && data[6:0] == 7'(SLOTS), $sformatf("%s: STATUS %h, every slot free expected", case_name, data));
    if (case_counts_errors) begin
      axi_expect(ADDR_ERRORS, {27'd0, case_errors}, RESP_OKAY, case_name);
      read_counter(CNT_QUADS_ACCEPTED, value);
      check(value == case_accepted, $sformatf("%s: QUADS_ACCEPTED %0d, %0d expected", case_name, value, case_accepted));
      read_counter(CNT_QUADS_DROPPED, value);
      check(value == case_dropped, $sformatf("%s: QUADS_DROPPED %0d, %0d expected", case_name, value, case_dropped));
    end
    $display("[%0d] %s: %0d failures", cycle, case_name, failures_so_far() - case_failures);
  endtask

  // The next-slot table is not reset. Link slot 2 to slot 4 first, because a fill that ignored the link
  // register would otherwise still find the link from 2 to 3 of an earlier run and read the right slot.
  task automatic set_stale_link();
    tru_request held [5];
    int warps [5] = '{12, 12, 12, 13, 12};

    for (int index = 0; index < 5; index++)
      allocate_now(make_item(warps[index], 8'd0, 4'h1, FMT_FP32, 32'h0000000F, 0, 1), held[index]);
    check(held[2].slot == 2 && held[4].slot == 4, $sformatf("order: slots %0d and %0d taken to link slot 2 to 4",
                                                            held[2].slot, held[4].slot));
    release_held(null);
    wait_idle("order stale link");
  endtask

  // A, C and D of the warp with one quad each and B with no lane, D allocated in t+d
  task automatic fill_behind_fresh_link(input int warp, input int d);
    set_stale_link();
    case_begin($sformatf("order: fill behind a fresh link, warp %0d, D in t+%0d", warp, d));
    case_allocate(0, 0, pair_item(warp, 8'd8, 32'h0000000F), 0);
    case_allocate(1, 1, pair_item(warp, 8'd12, 32'h0), -1);
    case_allocate(4, 2, pair_item(warp, 8'd16, 32'h0000000F), 0);
    case_allocate(d, 3, pair_item(warp, 8'd24, 32'h0000000F), 0);
    case_write(warp, 8'd8, 16);
    case_write(warp, 8'd9, 17);
    case_write(warp, 8'd16, 20);
    case_write(warp, 8'd17, 21);
    case_write(warp, 8'd24, d + 16 > 22 ? d + 16 : 22);
    case_write(warp, 8'd25, d + 16 > 22 ? d + 17 : 23);
    run_case(60);
    check_case_writes();
    case_end();
  endtask

  // A, B and C of the warp, then D of the other warp with its quad in t+d, in the cycle of the first
  // warp's fill for d = 6
  task automatic bypass_beside_fill(input int warp, input int other, input int d);
    case_begin($sformatf("order: bypass beside another warp's fill, warps %0d and %0d, D in t+%0d", warp, other, d));
    case_allocate(0, 0, pair_item(warp, 8'd8, 32'h0000000F), 0);
    case_allocate(1, 1, pair_item(warp, 8'd12, 32'h0000000F), -1);
    case_allocate(5, 2, pair_item(warp, 8'd16, 32'h0000000F), -1);
    case_allocate(d, 3, pair_item(other, 8'd24, 32'h0000000F), 0);

    // offer B and C late enough that the first warp is not eligible beside D
    case_quad(d + 2, 1, 0);
    case_quad(d + 3, 2, 0);
    case_write(warp, 8'd8, 16);
    case_write(warp, 8'd9, 17);
    case_write(other, 8'd24, d + 16);
    case_write(other, 8'd25, d + 17);
    case_write(warp, 8'd12, d + 18);
    case_write(warp, 8'd13, d + 19);
    case_write(warp, 8'd16, d + 20);
    case_write(warp, 8'd17, d + 21);
    run_case(60);
    check_case_writes();
    case_end();
  endtask

  // A, B, C and D of the warp, C taking the late bypass in t+6 and D allocated in t+d behind it
  task automatic allocation_behind_late_bypass(input int warp, input int d);
    case_begin($sformatf("order: allocation behind a late bypass, warp %0d, D in t+%0d", warp, d));
    case_allocate(0, 0, pair_item(warp, 8'd8, 32'h0000000F), 0);
    case_allocate(1, 1, pair_item(warp, 8'd12, 32'h0000000F), -1);
    case_allocate(5, 2, pair_item(warp, 8'd16, 32'h0000000F), -1);
    case_allocate(d, 3, pair_item(warp, 8'd20, 32'h0000000F), -1);
    case_quad(20, 1, 0);
    case_quad(21, 2, 0);
    case_quad(22, 3, 0);
    case_write(warp, 8'd8, 16);
    case_write(warp, 8'd9, 17);
    case_write(warp, 8'd12, 36);
    case_write(warp, 8'd13, 37);
    case_write(warp, 8'd16, 38);
    case_write(warp, 8'd17, 39);
    case_write(warp, 8'd20, 40);
    case_write(warp, 8'd21, 41);
    run_case(70);
    check_case_writes();
    case_end();
  endtask

  // A and B of the warp fill its head buffer, C follows in t+c, each with its quad in its allocation cycle
  task automatic allocation_to_full_buffer(input int warp, input int c);
    case_begin($sformatf("order: allocation to a full head buffer, warp %0d, C in t+%0d", warp, c));
    case_allocate(0, 0, pair_item(warp, 8'd8, 32'h0000000F), 0);
    case_allocate(1, 1, pair_item(warp, 8'd12, 32'h0000000F), 0);
    case_allocate(c, 2, pair_item(warp, 8'd16, 32'h0000000F), 0);
    case_write(warp, 8'd8, 16);
    case_write(warp, 8'd9, 17);
    case_write(warp, 8'd12, 18);
    case_write(warp, 8'd13, 19);
    case_write(warp, 8'd16, c <= 4 ? 20 : c + 16);
    case_write(warp, 8'd17, c <= 4 ? 21 : c + 17);
    run_case(60);
    check_case_writes();
    case_end();
  endtask

  // A and C of the warp around B with no lane, C's quad in t+q, and a later slot E of the warp
  task automatic completion_in_refill_read(input int warp, input int q);
    case_begin($sformatf("order: completion in the refill read cycle, warp %0d, C's quad in t+%0d", warp, q));
    case_allocate(0, 0, pair_item(warp, 8'd8, 32'h0000000F), 0);
    case_allocate(1, 1, pair_item(warp, 8'd12, 32'h0), -1);
    case_allocate(3, 2, pair_item(warp, 8'd16, 32'h0000000F), -1);
    case_quad(q, 2, 0);
    case_allocate(40, 3, make_item(warp, 8'd24, 4'h1, FMT_FP32, 32'h0000000F, 0, 0), 0);
    case_write(warp, 8'd8, 16);
    case_write(warp, 8'd9, 17);
    case_write(warp, 8'd16, q + 16);
    case_write(warp, 8'd17, q + 17);
    case_write(warp, 8'd24, 56);
    run_case(80);
    check_case_writes();
    case_end();
  endtask

  // S, the warp's only slot, has its quad in a = t+1 and is picked in g = a+5 = t+6. E of the other
  // warp has no lane and is accepted in g-1, so it waits in the allocation register while S leaves the
  // head buffer and no slot replaces it. With queued, E sits behind P, an incomplete slot of its warp,
  // so that no other warp is eligible in g+1 to hide a pick of the emptied warp.
  task automatic pop_beside_empty_allocation(input int warp, input int other, input bit queued);
    string place;

    place = queued ? "E queued" : "E alone";
    case_begin($sformatf("order: pop beside an empty allocation, warp %0d, %s in warp %0d", warp, place, other));
    if (queued)
      case_allocate(0, 0, make_item(other, 8'd8, 4'h1, FMT_FP32, 32'h0000000F, 0, 0), -1);
    case_allocate(1, 1, make_item(warp, 8'd8, 4'h1, FMT_FP32, 32'h0000000F, 0, 0), 0);
    case_want_slot(queued ? 1 : 0, 0);
    case_allocate(5, 2, make_item(other, 8'd40, 4'h1, FMT_FP32, 32'h0, 0, 0), -1);
    if (queued)
      case_quad(20, 0, 0);
    case_write(warp, 8'd8, 17);
    if (queued)
      case_write(other, 8'd8, 36);
    run_case(60);
    check_case_writes();

    // S is free from g+4 and, as the lowest free slot, offered from g+5
    check_offered(6, 10, queued ? 3 : 2);
    check_offered(11, 11, case_slot[1]);
    case_end();
  endtask

  // From reset, A and B of warp 1 with no lane in t and t+1, and one more allocation in t+7
  task automatic two_slots_nothing_to_write();
    start_unit();
    watch_begin();
    case_begin("order: two slots with nothing to write");
    case_allocate(0, 0, make_item(1, 8'd8, 4'h1, FMT_FP32, 32'h0, 0, 0), -1);
    case_want_slot(0, 0);
    case_allocate(1, 1, make_item(1, 8'd9, 4'h1, FMT_FP32, 32'h0, 0, 0), -1);
    case_want_slot(1, 0);
    case_allocate(7, 2, make_item(1, 8'd10, 4'h1, FMT_FP32, 32'h0, 0, 0), -1);
    case_want_slot(0, 0);
    run_case(30);

    // A picked in t+2 and B in t+3 are offered again in t+7 and t+8
    check_offered(2, 6, 2);
    check_offered(7, 7, 0);
    check_offered(8, 8, 1);
    check_case_writes();
    case_end();
  endtask

  // From reset, A with one register and B with no lane, both of warp 0, and slot 0 taken again as soon
  // as it is offered, which is before A's write
  task automatic release_ahead_of_write();
    start_unit();
    watch_begin();
    case_begin("order: release ahead of an earlier write");
    case_allocate(0, 0, make_item(0, 8'd8, 4'h1, FMT_FP32, 32'h0000000F, 0, 0), -1);
    case_want_slot(0, 0);
    case_allocate(1, 1, make_item(0, 8'd9, 4'h1, FMT_FP32, 32'h0, 0, 0), -1);
    case_want_slot(1, 0);
    case_quad(2, 0, 0);
    case_allocate(3, 2, make_item(0, 8'd16, 4'h1, FMT_FP32, 32'h0000000F, 0, 0), 0);
    case_want_slot(0, 1);

    // A's quad in a = t+2, so A is written in w = t+18 and slot 0 is offered from w-6
    case_write(0, 8'd8, 18);
    case_write(0, 8'd16, 28);
    run_case(50);
    check_offered(2, 11, 2);
    check_offered(12, 12, 0);
    check_offered(13, 13, 1);
    check(case_alloc_offset[2] == 12, $sformatf("%s: slot 0 taken again in t+%0d, t+12 expected", case_name,
                                                case_alloc_offset[2]));
    check_case_writes();
    case_end();
  endtask

  // one slot of warp 0 with one register and one quad, lanes 32'h0000000F
  function automatic alloc_item_t single_item(int warp);
    return make_item(warp, 8'd8, 4'h1, FMT_FP32, 32'h0000000F, 0, 0);
  endfunction

  // quad 1 of S with data X, then with data Y two cycles later
  task automatic wrong_copy_first();
    command(1, 1);
    case_begin("errors: wrong copy first");
    case_allocate(0, 0, make_item(0, 8'd8, 4'h1, FMT_FP32, 32'h000000F0, 0, 0), -1);
    case_quad(1, 0, 1);
    case_quad(3, 0, 1);
    case_write(0, 8'd8, 17);
    run_case(40);
    check_case_writes();
    check_lanes(0, 1, case_steps[1].data, 0, "X");
    case_expect_errors(5'h08, 1, 1);
    case_end();
  endtask

  // S used by warp 0, then taken again by warp 1, which gets X2 and then Y for quad 0
  task automatic late_copy_after_reuse();
    int slot;

    command(1, 1);
    case_begin("errors: late copy after reuse, warp 0");
    case_allocate(0, 0, single_item(0), 0);
    case_write(0, 8'd8, 16);
    run_case(30);
    check_case_writes();
    slot = case_slot[0];
    case_end();
    case_begin("errors: late copy after reuse, warp 1");
    case_allocate(0, 0, single_item(1), -1);
    case_want_slot(slot, 0);
    case_quad(1, 0, 0);
    case_quad(2, 0, 0);
    case_write(1, 8'd8, 17);
    run_case(40);
    check_case_writes();
    check_lanes(0, 0, case_steps[1].data, 0, "X2");
    case_expect_errors(5'h08, 2, 1);
    case_end();
  endtask

  // quad 0 of S with data X in a and with data Y in a+1. The drain's single error pulse is seen at the
  // ports as one count of QUADS_DROPPED.
  task automatic adjacent_duplicate();
    command(1, 1);
    case_begin("errors: adjacent duplicate");
    case_allocate(0, 0, single_item(0), -1);
    case_quad(1, 0, 0);
    case_quad(2, 0, 0);
    case_write(0, 8'd8, 17);
    run_case(40);
    check_case_writes();
    check_lanes(0, 0, case_steps[1].data, 0, "X");
    case_expect_errors(5'h08, 1, 1);
    case_end();
  endtask

  // W left in S by an earlier use, Z for S in t-1, S allocated with X in t
  task automatic quad_around_allocation();
    int slot;

    case_begin("errors: quad around allocation, earlier use of S");
    case_allocate(0, 0, single_item(0), 0);
    case_write(0, 8'd8, 16);
    run_case(30);
    check_case_writes();
    slot = case_slot[0];
    case_end();
    command(1, 1);
    case_begin("errors: quad around allocation");
    case_quad_slot(0, slot, 0);
    case_allocate(1, 0, single_item(0), 0);
    case_want_slot(slot, 0);
    case_write(0, 8'd8, 17);
    run_case(40);
    check_offered(0, 0, slot);
    check_case_writes();
    check_lanes(0, 0, case_steps[1].data, 0, "X");
    case_expect_errors(5'h02, 1, 1);
    case_end();
  endtask

  // S with its quad in a, so that w = a+16, and a copy of the quad in w-11 (the pick) or w-10
  task automatic release_boundary(input int copy_offset);
    command(1, 1);
    case_begin($sformatf("errors: release boundary, copy in w-%0d", 16 - copy_offset));
    case_allocate(0, 0, single_item(0), 0);
    case_want_slot(0, 0);
    case_quad(copy_offset, 0, 0);
    case_write(0, 8'd8, 16);
    run_case(30);
    check_case_writes();
    check_offered(1, 9, 1);
    check_offered(10, 10, 0);
    case_expect_errors(copy_offset == 5 ? 5'h08 : 5'h02, 1, 1);
    case_end();
  endtask

  // A with no channel of warp 0 ahead of B, every bank busy until 40 cycles after the last quad
  task automatic empty_mask_at_head(input bit no_lanes);
    int last_quad;
    int free_offset;
    longint start;
    longint value;
    logic [31:0] data;
    logic [1:0] response;
    bit ok;

    command(1, 0);
    busy_mode = 2;
    busy_value = 4'hF;
    wait_cycles(2);
    case_begin(no_lanes ? "banks: empty channel mask at a warp head, A without lanes" :
                          "banks: empty channel mask at a warp head, A with lanes");
    case_allocate(0, 0, make_item(0, 8'd8, 4'h0, FMT_FP32, no_lanes ? 32'h0 : 32'h0000000F, 0, 0), -1);
    case_allocate(1, 1, make_item(0, 8'd12, 4'h1, FMT_FP32, 32'h000000F0, 0, 0), -1);
    case_quad(2, 1, 1);
    if (!no_lanes)
      case_quad(3, 0, 0);
    last_quad = no_lanes ? 2 : 3;
    free_offset = last_quad + 40;

    // B is picked in the cycle after rf_busy falls and shown 11 cycles later
    case_write(0, 8'd12, free_offset + 12);
    fork
      run_case(free_offset + 30);
      begin
        @(core_drive_event);
        start = cycle;

        // read the retired count and the free slots once the unit has been quiet for 16 cycles
        wait_for_cycle(start + last_quad + 17);
        read_counter(CNT_SLOTS_RETIRED, value);
        check(value == 1, $sformatf("%s: SLOTS_RETIRED %0d while rf_busy is high, 1 expected", case_name, value));
        axi_read(ADDR_STATUS, data, response, ok);
        check(ok && data[6:0] == 7'(SLOTS - 1), $sformatf("%s: STATUS %h while rf_busy is high, %0d free slots expected",
                                                          case_name, data, SLOTS - 1));
        check(cycle < start + free_offset - 1, $sformatf("%s: reads ended in t+%0d, after rf_busy was to fall", case_name,
                                                         cycle - start));
        wait_for_cycle(start + free_offset);
        busy_value = 4'h0;
      end
    join
    check_case_writes();
    case_end();
  endtask

  task automatic test_order();
    alloc_item_t item;
    tru_request head;
    tru_request later [3];
    logic [3:0] later_mask [3] = '{4'h5, 4'h9, 4'hF};
    int later_format [3] = '{FMT_FP16, FMT_FP32, FMT_BF16};
    int latency_gaps [3] = '{0, 1, 4};

    max_cycles = 100000;
    start_unit();
    watch_begin();

    // many warps, quads in random order
    $display("[%0d] order: many warps", cycle);
    quad_permille = 900;
    alloc_gap_permille = 200;
    busy_mode = 1;
    busy_permille = 150;
    queue_random(150, 16, 80, 20);
    wait_idle("order many warps");
    alloc_gap_permille = 0;
    check_idle_state("order many warps");

    // one warp, quads of many slots interleaved
    $display("[%0d] order: one warp", cycle);
    quad_permille = 1000;
    busy_permille = 100;
    repeat (90) begin
      item = random_item(1, 60, 10);
      item.warp = 7;
      alloc_queue.push_back(item);
    end
    wait_idle("order one warp");
    check_idle_state("order one warp");

    // a head with nothing to write, or format 3, and later slots of its warp waiting
    for (int kind = 0; kind < 3; kind++) begin
      $display("[%0d] order: head of kind %0d with later slots queued", cycle, kind);
      busy_mode = 0;
      item = make_item(3, 8'($urandom), 4'hF, FMT_FP32, 32'hFFFFFFFF, 0, 1);
      if (kind == 0)
        item.chmask = 4'h0;
      if (kind == 1)
        item.lanes = 32'h0;
      if (kind == 2)
        item.format = FMT_RESERVED;
      allocate_now(item, head);
      for (int index = 0; index < 3; index++) begin
        item = make_item(3, 8'($urandom), later_mask[index], later_format[index], index == 1 ? 32'h0F0F0F0F : 32'hFFFFFFFF,
                         0, 1);
        allocate_now(item, later[index]);
      end
      for (int index = 2; index >= 0; index--)
        release_held(later[index]);
      wait_cycles(60);
      if (kind != 1)
        for (int index = 0; index < 3; index++)
          check(later[index].written == 0, $sformatf("order: slot %0d written before the head of its warp", later[index].slot));
      release_held(head);
      wait_idle("order head case");
      for (int index = 0; index < 3; index++)
        check(!later[index].pending(), $sformatf("order: slot %0d behind the head never written", later[index].slot));
      check_idle_state("order head case");
    end

    // write latency of a lone slot in an idle unit, for every warp
    $display("[%0d] order: write latency in an idle unit", cycle);
    busy_mode = 0;
    wait_cycles(16);
    for (int warp = 0; warp < WARPS; warp++)
      foreach (latency_gaps[index])
        check_idle_latency(warp, latency_gaps[index]);
    wait_idle("order latency");
    check_idle_state("order latency");

    // a slot allocated right behind a slot with nothing to write, its quad in and after its allocation cycle
    $display("[%0d] order: quad of a slot behind an empty slot, for every warp", cycle);
    for (int warp = 0; warp < WARPS; warp++)
      for (int gap = 0; gap <= 1; gap++)
        check_quad_behind_empty(warp, gap);
    wait_idle("order behind an empty slot");
    check_idle_state("order behind an empty slot");

    // Run the head-buffer cases in every warp, because each warp has its own head buffer and list.
    busy_mode = 0;
    for (int warp = 0; warp < WARPS; warp++) begin
      $display("[%0d] order: head-buffer cases of warp %0d", cycle, warp);
      for (int d = 5; d <= 9; d++)
        fill_behind_fresh_link(warp, d);
      for (int d = 6; d <= 9; d++)
        bypass_beside_fill(warp, (warp + WARPS - 1) % WARPS, d);
      for (int d = 6; d <= 9; d++)
        allocation_behind_late_bypass(warp, d);
      for (int c = 2; c <= 8; c++)
        allocation_to_full_buffer(warp, c);
      for (int q = 3; q <= 8; q++)
        completion_in_refill_read(warp, q);
      pop_beside_empty_allocation(warp, (warp + 8) % WARPS, 0);
      pop_beside_empty_allocation(warp, (warp + 8) % WARPS, 1);
    end
    check_idle_state("order head buffers");

    // Each warp alone with short and empty slots, so that refills, appends and picks meet in one cycle.
    $display("[%0d] order: every warp alone with short slots", cycle);
    quad_permille = 1000;
    busy_mode = 1;
    busy_permille = 60;
    alloc_gap_permille = 400;
    for (int warp = 0; warp < WARPS; warp++) begin
      repeat (20) begin
        item = random_item(1, 250, 0);
        item.warp = warp;
        if ($urandom_range(1) == 1)
          item.lanes = 32'h1 << $urandom_range(31);
        alloc_queue.push_back(item);
      end
      wait_idle("order warp alone");
    end
    alloc_gap_permille = 0;
    check_idle_state("order every warp alone");

    // releases seen on alloc_slot, each from reset
    two_slots_nothing_to_write();
    release_ahead_of_write();
    check_idle_state("order releases");
  endtask

  // Offer values just above a rounding tie whose only sticky bit is bit k below the guard bit. In slot s
  // of the case, lane i and channel c carry k = (s + i + c) mod positions, so every lane and channel
  // meets every k.
  task automatic check_sticky_bits(input int format, input int positions);
    tru_request requests [$];
    tru_request request;
    logic [511:0] data;
    logic [31:0] value;
    int position;

    // allocate the slots and hold back their quads
    for (int index = 0; index < positions; index++) begin
      allocate_now(make_item(index % WARPS, 8'($urandom), 4'hF, format, 32'hFFFFFFFF, 0, 1), request);
      check(request != null, "convert sticky: allocation not recorded");
      if (request != null)
        requests.push_back(request);
    end
    held_request.delete();
    held_quad.delete();

    // offer every quad with its own values
    foreach (requests[index])
      for (int quad = 0; quad < 8; quad++) begin
        for (int lane = 0; lane < 4; lane++)
          for (int channel = 0; channel < 4; channel++) begin
            position = (index + 4 * quad + lane + channel) % positions;
            value = $urandom;
            if (format == FMT_BF16) begin
              value[30:23] = 8'($urandom_range(254));
              value[16:0] = 17'h08000 | (17'd1 << position);
            end else begin
              value[30:23] = 8'(113 + $urandom_range(29));
              value[13:0] = 14'h1000 | (14'd1 << position);
            end
            data[128*lane + 32*channel +: 32] = value;
          end
        send_quad(requests[index].slot, quad, data);
      end
    wait_direct_sent();
  endtask

  task automatic test_convert();
    alloc_item_t item;
    logic [31:0] lane_masks [6] = '{32'hFFFFFFFF, 32'h0000000F, 32'h80000001, 32'h00FF00FF, 32'hF0F0F0F0, 32'h12345678};
    logic [3:0] single_masks [9] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC, 4'h5, 4'hA, 4'hF};

    max_cycles = 8000;

    // model conversions against the hand-worked values
    $display("[%0d] convert: model against %0d hand-worked inputs", cycle, tru_stimulus::corner_values.size());
    check(fp16_expected.size() == tru_stimulus::corner_values.size() && bf16_expected.size() == tru_stimulus::corner_values.size(),
          "convert: reference tables differ in length");
    foreach (tru_stimulus::corner_values[index]) begin
      check(fp32_to_fp16(tru_stimulus::corner_values[index]) == fp16_expected[index],
            $sformatf("convert: model FP16 of %h is %h, %h expected", tru_stimulus::corner_values[index],
                      fp32_to_fp16(tru_stimulus::corner_values[index]), fp16_expected[index]));
      check(fp32_to_bf16(tru_stimulus::corner_values[index]) == bf16_expected[index],
            $sformatf("convert: model BF16 of %h is %h, %h expected", tru_stimulus::corner_values[index],
                      fp32_to_bf16(tru_stimulus::corner_values[index]), bf16_expected[index]));
    end
    start_unit();
    watch_begin();

    // every format and channel mask on corner inputs
    $display("[%0d] convert: every format and channel mask", cycle);
    quad_permille = 1000;
    busy_mode = 1;
    busy_permille = 100;
    for (int format = 0; format < 4; format++)
      for (int mask = 0; mask < 16; mask++) begin
        item = make_item((format * 16 + mask) % WARPS, 8'($urandom), 4'(mask), format, lane_masks[(format + mask) % 6], 1, 0);
        alloc_queue.push_back(item);
      end
    wait_idle("convert corners");
    check_idle_state("convert corners");

    // random inputs, single channels of a pair
    $display("[%0d] convert: random inputs in FP16 and BF16", cycle);
    for (int index = 0; index < 54; index++) begin
      item = random_item(16, 0, 0);
      item.format = 1 + index % 2;
      item.chmask = single_masks[index % 9];
      alloc_queue.push_back(item);
    end
    wait_idle("convert random");
    check_idle_state("convert random");

    // FP16 subnormal results in every lane and channel
    $display("[%0d] convert: FP16 subnormal results", cycle);
    for (int index = 0; index < 24; index++)
      alloc_queue.push_back(make_item(index % WARPS, 8'($urandom), 4'hF, FMT_FP16, 32'hFFFFFFFF, 2, 0));
    wait_idle("convert subnormal");
    check_idle_state("convert subnormal");

    // sticky bits of the round in every lane and channel
    $display("[%0d] convert: single sticky bits in BF16 and FP16", cycle);
    check_sticky_bits(FMT_BF16, 15);
    check_sticky_bits(FMT_FP16, 12);
    wait_idle("convert sticky");
    check_idle_state("convert sticky");
  endtask

  task automatic test_errors();
    alloc_item_t item;
    tru_request first;
    tru_request second;

    max_cycles = 9000;
    start_unit();
    watch_begin();

    // quad for a slot never allocated
    $display("[%0d] errors: quad for a free slot", cycle);
    send_quad(40, 3, tru_stimulus::random_quad());
    wait_idle("errors free slot");
    check_idle_state("errors free slot");
    $display("[%0d] errors: CLEAR_ERRORS", cycle);
    command(0, 1);
    check_idle_state("errors cleared");

    // slot numbers above the table exist only with fewer than 64 slots
    if (SLOTS < 64) begin
      $display("[%0d] errors: quad for slot %0d, out of range", cycle, SLOTS);
      send_quad(SLOTS, 0, tru_stimulus::random_quad());
      wait_idle("errors out of range");
      check_idle_state("errors out of range");
    end

    // copies of one quad, and quads around the use of a slot
    wrong_copy_first();
    late_copy_after_reuse();
    adjacent_duplicate();
    quad_around_allocation();
    release_boundary(5);
    release_boundary(6);
    check_idle_state("errors copies");

    // duplicate of a complete slot that waits behind an incomplete one of its warp
    $display("[%0d] errors: duplicate quad of a complete slot waiting in order", cycle);
    allocate_now(make_item(4, 8'h10, 4'hF, FMT_FP16, 32'hFFFFFFFF, 0, 1), first);
    allocate_now(make_item(4, 8'h12, 4'h3, FMT_BF16, 32'h0000000F, 0, 1), second);
    release_held(second);
    wait_cycles(12);
    send_quad(second.slot, 0, tru_stimulus::random_quad());
    wait_direct_sent();
    wait_cycles(20);
    check(second.written == 0, "errors: slot written before the earlier slot of its warp");
    release_held(first);
    wait_idle("errors duplicate in order");
    check_idle_state("errors duplicate in order");
    command(0, 1);

    // quad outside the lane mask
    $display("[%0d] errors: quad not expected", cycle);
    allocate_now(make_item(5, 8'hF0, 4'h6, FMT_FP32, 32'h0000000F, 0, 1), first);
    send_quad(first.slot, 5, tru_stimulus::random_quad());
    wait_direct_sent();
    release_held(first);
    wait_idle("errors unexpected");
    check_idle_state("errors unexpected");

    // reserved format
    $display("[%0d] errors: format 3", cycle);
    alloc_queue.push_back(make_item(6, 8'hFE, 4'hF, FMT_RESERVED, 32'hFFFFFFFF, 0, 0));
    wait_idle("errors format");
    check_idle_state("errors format");

    // every flag sticky, then both commands in one write
    $display("[%0d] errors: sticky flags and both commands", cycle);
    send_quad(50, 7, tru_stimulus::random_quad());
    allocate_now(make_item(9, 8'h00, 4'h1, FMT_FP32, 32'h000000F0, 0, 1), first);
    send_quad(first.slot, 0, tru_stimulus::random_quad());
    send_quad(first.slot, 1, tru_stimulus::random_quad());
    send_quad(first.slot, 1, tru_stimulus::random_quad());
    wait_idle("errors sticky");
    check_idle_state("errors sticky");
    command(1, 1);
    check_idle_state("errors both commands");
  endtask

  task automatic test_banks();
    alloc_item_t item;
    tru_request blocked [$];
    tru_request request;
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    bit rotating;
    longint value;

    max_cycles = 12000;
    start_unit();
    watch_begin();

    // random bank use
    $display("[%0d] banks: random busy banks", cycle);
    quad_permille = 1000;
    busy_mode = 1;
    busy_permille = 500;
    queue_random(100, 16, 50, 0);
    while (alloc_queue.size() > 0 || pool_request.size() > 0 || model.pending_writes() > 0)
      wait_cycles(1);
    wait_idle("banks random");
    check_idle_state("banks random");

    // one free bank at a time
    $display("[%0d] banks: one free bank at a time", cycle);
    busy_mode = 2;
    rotating = 1;
    queue_random(60, 16, 50, 0);
    fork
      for (int step = 0; rotating; step++) begin
        busy_value = ~(4'h1 << ((step / 6) % 4));
        wait_cycles(1);
      end
      begin
        while (alloc_queue.size() > 0 || pool_request.size() > 0 || model.pending_writes() > 0)
          wait_cycles(1);
        rotating = 0;
      end
    join
    wait_idle("banks rotating");
    check_idle_state("banks rotating");

    // every bank busy: slots with nothing to write still retire
    $display("[%0d] banks: every bank busy", cycle);
    command(1, 0);
    busy_mode = 2;
    busy_value = 4'hF;
    alloc_queue.push_back(make_item(9, 8'h00, 4'h0, FMT_FP32, 32'hFFFFFFFF, 0, 0));
    alloc_queue.push_back(make_item(9, 8'h00, 4'hF, FMT_FP32, 32'h00000000, 0, 0));
    alloc_queue.push_back(make_item(9, 8'h21, 4'h3, FMT_FP32, 32'hFFFFFFFF, 0, 0));
    alloc_queue.push_back(make_item(10, 8'h02, 4'hF, FMT_FP16, 32'hFFFFFFFF, 0, 0));
    alloc_queue.push_back(make_item(11, 8'h00, 4'h0, FMT_BF16, 32'h0000FFFF, 0, 0));
    alloc_queue.push_back(make_item(11, 8'h00, 4'h0, FMT_FP32, 32'h00000000, 0, 0));
    wait_allocated("banks busy");
    while (pool_request.size() > 0)
      wait_cycles(1);
    wait_cycles(40);
    axi_read(ADDR_STATUS, data, response, ok);
    check(ok && data == 32'(SLOTS - 2), $sformatf("banks: STATUS %h with every bank busy, %0d free slots expected", data,
                                                  SLOTS - 2));
    read_counter(CNT_SLOTS_RETIRED, value);
    check(value == 4, $sformatf("banks: %0d slots retired with every bank busy, 4 expected", value));
    read_counter(CNT_REGISTERS_WRITTEN, value);
    check(value == 0, $sformatf("banks: %0d registers written with every bank busy", value));
    read_counter(CNT_BANK_STALL_CYCLES, value);
    check(value > 20, $sformatf("banks: BANK_STALL_CYCLES %0d while complete slots waited for busy banks", value));
    busy_value = 4'h0;
    wait_idle("banks busy");
    check_idle_state("banks busy");

    // a slot with no channel at a warp head, and a later slot of its warp behind busy banks
    empty_mask_at_head(0);
    empty_mask_at_head(1);
    check_idle_state("banks empty channel mask");
  endtask

  task automatic test_backpressure();
    alloc_item_t item;
    tru_request head;
    longint count_before;
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    int slot;
    longint start;

    max_cycles = 9000;
    start_unit();
    watch_begin();

    // fill every slot
    $display("[%0d] backpressure: allocate every slot", cycle);
    busy_mode = 0;
    for (int index = 0; index < SLOTS; index++)
      alloc_queue.push_back(make_item(index % 8, 8'(index), 4'h1, FMT_FP32, 32'hFFFFFFFF, 0, 1));
    wait_allocated("backpressure fill");
    @(core_drive_event);
    check(!alloc_ready, "backpressure: alloc_ready high with every slot taken");
    axi_read(ADDR_STATUS, data, response, ok);
    check(ok && data == 32'h0, $sformatf("backpressure: STATUS %h with every slot taken", data));

    // requests wait while the slots are held
    repeat (12)
      alloc_queue.push_back(make_item($urandom_range(8, 15), 8'($urandom), 4'hF, $urandom_range(2), 32'hFFFFFFFF, 0, 1));
    count_before = allocs_seen;
    wait_cycles(50);
    check(allocs_seen == count_before, "backpressure: allocation accepted with no free slot");

    // release slots one at a time; the waiting request takes each one as it frees
    for (int step = 0; step < 8; step++) begin
      head = model.queue[step][0];
      slot = head.slot;
      $display("[%0d] backpressure: releasing slot %0d", cycle, slot);
      count_before = allocs_seen;
      release_held(head);
      start = cycle;
      while (allocs_seen == count_before && cycle - start < 100)
        wait_cycles(1);
      check(allocs_seen == count_before + 1, "backpressure: released slot not taken");
      check(last_alloc_slot == slot, $sformatf("backpressure: slot %0d allocated, released slot %0d expected",
                                              last_alloc_slot, slot));
      while (head.pending() && cycle - start < 100)
        wait_cycles(1);
      check(last_alloc_cycle == last_write_cycle - REUSE_TO_WRITE,
            $sformatf("backpressure: slot %0d taken again in cycle %0d, its last write shown in %0d, %0d cycles apart expected",
                      slot, last_alloc_cycle, last_write_cycle, REUSE_TO_WRITE));
      wait_cycles(4);
    end

    // everything else at once
    $display("[%0d] backpressure: release every slot", cycle);
    foreach (alloc_queue[index])
      alloc_queue[index].hold = 0;
    release_held(null);
    wait_idle("backpressure");
    check_idle_state("backpressure");

    // fill and drain again with random shapes
    $display("[%0d] backpressure: random traffic against a full slot table", cycle);
    quad_permille = 400;
    queue_random(200, 16, 30, 0);
    wait_idle("backpressure random");
    check_idle_state("backpressure random");
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    longint first_cycle;
    longint first_value;
    longint value;
    logic [11:0] unmapped [7] = '{12'h018, 12'h01C, 12'h058, 12'h05C, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] map_addresses [25] = '{
      ADDR_ID, ADDR_CONFIG, ADDR_CONTROL, ADDR_COMMAND, ADDR_STATUS, ADDR_ERRORS, 12'h001, 12'h006, 12'h00B,
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h048, 12'h04C,
      12'h054, 12'h018, 12'h058, 12'hFFF
    };
    logic [11:0] read_only [6] = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_ERRORS, 12'h020, 12'h02C};
    int writes_taken;
    int responses_taken;

    max_cycles = 9000;
    start_unit();
    watch_begin();

    // every address at its reset value, as the model reads it (CYCLES moves and is checked below)
    $display("[%0d] axi: register map", cycle);
    foreach (map_addresses[index]) begin
      model.read_value(map_addresses[index], data, response);
      axi_expect(map_addresses[index], data, response, "register map");
    end
    check(data == 32'h0 && response == RESP_SLVERR, "axi: model reads an unmapped address");

    // writes that change nothing
    $display("[%0d] axi: writes to read-only and unmapped addresses", cycle);
    make_events();
    foreach (read_only[index])
      axi_write_ok(read_only[index], 32'hFFFFFFFF, RESP_SLVERR);
    foreach (unmapped[index])
      axi_write_ok(unmapped[index], 32'hFFFFFFFF, RESP_SLVERR);
    axi_write(ADDR_COMMAND, 32'h3, 4'hE, response, ok);
    check(ok && response == RESP_OKAY, "axi: COMMAND write without byte 0 not answered OKAY");
    axi_expect(ADDR_ID, ID_VALUE, RESP_OKAY, "ID after writes");
    check_idle_state("axi after ignored writes");

    // CONTROL bits and strobes
    $display("[%0d] axi: CONTROL", cycle);
    axi_write_ok(ADDR_CONTROL, 32'hFFFFFFFE, RESP_OKAY);
    axi_expect(ADDR_CONTROL, 32'h0, RESP_OKAY, "CONTROL after writing 0");
    axi_write(ADDR_CONTROL, 32'h1, 4'hE, response, ok);
    axi_expect(ADDR_CONTROL, 32'h0, RESP_OKAY, "CONTROL after a write without byte 0");
    model.count_enable = 0;

    // nothing counts while COUNT_EN is 0
    $display("[%0d] axi: traffic with counting disabled", cycle);
    queue_random(10, 16, 0, 0);
    send_quad(61, 2, tru_stimulus::random_quad());
    wait_idle("axi counting disabled");
    check_idle_state("axi counting disabled");
    read_counter(CNT_CYCLES, first_value);
    wait_cycles(30);
    read_counter(CNT_CYCLES, value);
    check(value == first_value, $sformatf("axi: CYCLES moved from %0d to %0d with COUNT_EN 0", first_value, value));
    axi_write_ok(ADDR_CONTROL, 32'h1, RESP_OKAY);
    model.count_enable = 1;

    // CYCLES advances by two per aclk cycle between accepting edges
    $display("[%0d] axi: CYCLES and LO/HI", cycle);
    axi_read(ADDR_COUNTER + 12'(8 * CNT_CYCLES), data, response, ok);
    first_cycle = read_accept_cycle;
    first_value = data;
    wait_cycles($urandom_range(5, 40));
    axi_read(ADDR_COUNTER + 12'(8 * CNT_CYCLES), data, response, ok);
    check(longint'(data) - first_value == 2 * (read_accept_cycle - first_cycle),
          $sformatf("axi: CYCLES went from %0d to %0d over %0d aclk cycles", first_value, data,
                    read_accept_cycle - first_cycle));
    axi_expect(ADDR_COUNTER + 12'(8 * CNT_CYCLES + 4), 32'h0, RESP_OKAY, "CYCLES HI");

    // reads with arvalid held: one accepted in every second cycle
    $display("[%0d] axi: reads with s_axi_arvalid held high", cycle);
    @(axi_drive_event);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_ID;
    s_axi_rready = 1'b1;
    @(axi_sample_event);
    check(s_axi_arready, "axi: first read not accepted");
    @(axi_drive_event);
    s_axi_araddr = ADDR_CONFIG;
    @(axi_sample_event);
    check(!s_axi_arready && s_axi_rvalid && s_axi_rdata == ID_VALUE,
          "axi: read accepted while read data waits, or first response missing");
    @(axi_drive_event);
    @(axi_sample_event);
    check(s_axi_arready && !s_axi_rvalid, "axi: second read not accepted in the cycle after the first response");
    @(axi_drive_event);
    s_axi_araddr = ADDR_CONTROL;
    @(axi_sample_event);
    check(!s_axi_arready && s_axi_rvalid && s_axi_rdata == CONFIG_VALUE, "axi: second response missing");
    @(axi_drive_event);
    @(axi_sample_event);
    check(s_axi_arready, "axi: third read not accepted");
    @(axi_drive_event);
    s_axi_arvalid = 1'b0;
    @(axi_sample_event);
    check(s_axi_rvalid && s_axi_rdata == 32'h1, "axi: third response missing");

    // read response held while rready is low
    $display("[%0d] axi: read back-pressure", cycle);
    @(axi_drive_event);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_ID;
    s_axi_rready = 1'b0;
    @(axi_sample_event);
    check(s_axi_arready, "axi: read not accepted");
    @(axi_drive_event);
    s_axi_araddr = ADDR_CONFIG;
    repeat (3) begin
      @(axi_sample_event);
      check(!s_axi_arready && s_axi_rvalid && s_axi_rdata == ID_VALUE, "axi: read accepted while a response waits");
      @(axi_drive_event);
    end
    s_axi_rready = 1'b1;
    @(axi_sample_event);
    check(!s_axi_arready && s_axi_rvalid && s_axi_rdata == ID_VALUE,
          "axi: waiting response lost, or a read accepted in the cycle that takes it");
    @(axi_drive_event);
    @(axi_sample_event);
    check(s_axi_arready && !s_axi_rvalid, "axi: read not accepted in the cycle after the response was taken");
    @(axi_drive_event);
    s_axi_arvalid = 1'b0;
    @(axi_sample_event);
    check(s_axi_rvalid && s_axi_rdata == CONFIG_VALUE, "axi: response after back-pressure wrong");

    // both write valids held with bready high: two writes in every three cycles
    $display("[%0d] axi: writes with both valids held high", cycle);
    writes_taken = 0;
    responses_taken = 0;
    @(axi_drive_event);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = ADDR_CONTROL;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    for (int step = 0; step < 9; step++) begin
      @(axi_sample_event);
      if (s_axi_awready && s_axi_wready)
        writes_taken++;
      if (s_axi_bvalid)
        responses_taken++;
      @(axi_drive_event);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (3) begin
      @(axi_sample_event);
      if (s_axi_bvalid)
        responses_taken++;
      @(axi_drive_event);
    end
    check(writes_taken == 6, $sformatf("axi: %0d writes accepted in 9 cycles with both valids held, 6 expected",
                                       writes_taken));
    check(responses_taken == writes_taken, $sformatf("axi: %0d write responses for %0d writes", responses_taken,
                                                     writes_taken));

    // write response held while bready is low, CONTROL written 0, 1, 0 in adjacent cycles
    $display("[%0d] axi: write back-pressure and CONTROL writes in adjacent cycles", cycle);
    @(axi_drive_event);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = ADDR_CONTROL;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    @(axi_sample_event);
    check(s_axi_awready && s_axi_wready, "axi: first CONTROL write not accepted");
    @(axi_drive_event);
    s_axi_wdata = 32'h1;
    @(axi_sample_event);
    check(s_axi_awready && s_axi_wready && !s_axi_bvalid,
          "axi: second CONTROL write not accepted in the cycle after the first");
    @(axi_drive_event);
    s_axi_wdata = 32'h0;
    repeat (3) begin
      @(axi_sample_event);
      check(!s_axi_awready && !s_axi_wready && s_axi_bvalid && s_axi_bresp == RESP_OKAY,
            "axi: write accepted while a response waits");
      @(axi_drive_event);
    end
    s_axi_bready = 1'b1;
    @(axi_sample_event);
    check(!s_axi_awready && s_axi_bvalid, "axi: write accepted in the cycle that takes the waiting response");
    @(axi_drive_event);
    @(axi_sample_event);
    check(s_axi_awready && s_axi_wready && s_axi_bvalid, "axi: third CONTROL write not accepted");

    // read CONTROL on the edge that performs the third write
    @(axi_drive_event);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_CONTROL;
    s_axi_rready = 1'b1;
    @(axi_sample_event);
    check(s_axi_arready && !s_axi_bvalid, "axi: CONTROL read not accepted on the edge of the third write");
    @(axi_drive_event);
    s_axi_arvalid = 1'b0;
    @(axi_sample_event);
    check(s_axi_bvalid && s_axi_bresp == RESP_OKAY, "axi: third write response missing");
    check(s_axi_rvalid && s_axi_rdata == 32'h1,
          $sformatf("axi: CONTROL read on the edge of the write of 0 gave %h, 1 expected", s_axi_rdata));
    axi_expect(ADDR_CONTROL, 32'h0, RESP_OKAY, "CONTROL after adjacent writes 0, 1, 0");
    axi_write_ok(ADDR_CONTROL, 32'h1, RESP_OKAY);

    // COMMAND writes accepted in adjacent aclk cycles
    $display("[%0d] axi: COMMAND writes in adjacent cycles", cycle);
    make_events();
    @(axi_drive_event);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = ADDR_COMMAND;
    s_axi_wdata = 32'h1;
    s_axi_bready = 1'b1;
    @(axi_sample_event);
    check(s_axi_awready && s_axi_wready, "axi: first COMMAND write not accepted");
    @(axi_drive_event);
    s_axi_wdata = 32'h2;
    @(axi_sample_event);
    check(s_axi_awready && s_axi_wready, "axi: second COMMAND write not accepted in the adjacent cycle");
    @(axi_drive_event);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_cycles(8);
    model.clear_counters();
    model.clear_errors();
    check_idle_state("axi adjacent COMMAND writes");

    // COMMAND read on the edge that performs a COMMAND write
    $display("[%0d] axi: read of COMMAND on the edge of its write", cycle);
    make_events();
    @(axi_drive_event);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = ADDR_COMMAND;
    s_axi_wdata = 32'h2;
    @(axi_sample_event);
    check(s_axi_awready && s_axi_wready, "axi: COMMAND write not accepted");
    @(axi_drive_event);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_COMMAND;
    @(axi_sample_event);
    check(s_axi_arready, "axi: COMMAND read not accepted on the edge of the write");
    @(axi_drive_event);
    s_axi_arvalid = 1'b0;
    @(axi_sample_event);
    check(s_axi_rvalid && s_axi_rdata == 32'h0, "axi: COMMAND read did not return 0");
    wait_cycles(8);
    model.clear_errors();
    check_idle_state("axi end");
  endtask

  // core reset with traffic running and the first access chosen by mode
  task automatic core_reset_in_traffic(input int mode, input bit read_during);
    logic [31:0] data;
    logic [1:0] response;
    bit ok;

    first_access_mode = mode;
    fork
      core_reset(CORE_RESET_CYCLES, real'($urandom_range(60)) / 100.0);
      if (read_during) begin
        wait_cycles(CORE_RESET_SETTLE + 1);
        axi_read(ADDR_STATUS, data, response, ok);
        check(ok && response == RESP_OKAY && data == {23'd0, 1'b1, 1'b0, 7'(SLOTS)},
              $sformatf("reset: STATUS %h during the core reset, %h expected", data, {23'd0, 1'b1, 1'b0, 7'(SLOTS)}));
        axi_read(ADDR_COUNTER + 12'(8 * CNT_SLOTS_ALLOCATED), data, response, ok);
        check(ok && response == RESP_OKAY && data == 0, $sformatf("reset: SLOTS_ALLOCATED %0d during the core reset", data));
      end
    join
    while (core_phase != 0)
      wait_cycles(1);
    first_access_mode = 0;
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    longint base;
    longint value;

    max_cycles = 16000;
    start_unit();
    watch_begin();

    // resets in random traffic, each with an access in its first cycle
    for (int iteration = 0; iteration < 4; iteration++) begin
      $display("[%0d] reset_core: traffic, then rst_n (iteration %0d)", cycle, iteration);
      quad_permille = 900;
      busy_mode = 1;
      busy_permille = 200;
      queue_random(40, 16, 60, 20);
      wait_cycles($urandom_range(30, 120));
      core_reset_in_traffic(1 + iteration % 2, iteration < 2);
      queue_random(10, 16, 60, 20);
      wait_idle("reset_core traffic");
      check_idle_state("reset_core traffic");
    end

    // core reset landing in each cycle of a COMMAND write
    for (int offset = -9; offset <= 3; offset++) begin
      $display("[%0d] reset_core: rst_n at offset %0d from a COMMAND write", cycle, offset);
      make_events();
      @(axi_drive_event);
      base = cycle;
      fork
        begin
          repeat (LANDING_LEAD) @(axi_drive_event);
          axi_write(ADDR_COMMAND, 32'h3, 4'hF, response, ok);
          check(ok && response == RESP_OKAY, $sformatf("reset_core: COMMAND write cut off by the core reset at offset %0d",
                                                       offset));
          check(write_accept_clk == base + 2 * LANDING_LEAD + 3,
                $sformatf("reset_core: COMMAND write accepted at the end of cycle %0d, %0d planned", write_accept_clk,
                          base + 2 * LANDING_LEAD + 3));
        end
        begin
          wait_for_cycle(base + 2 * LANDING_LEAD + 4 + offset);
          core_reset_in_traffic(1, 0);
        end
      join

      // events counted from the first cycle must survive: no command appears after the reset
      queue_random(3, 16, 0, 0);
      wait_idle("reset_core command");
      check_idle_state("reset_core command");
    end

    // core reset landing in each cycle of a counter read
    for (int offset = -9; offset <= 3; offset++) begin
      $display("[%0d] reset_core: rst_n at offset %0d from a counter read", cycle, offset);
      make_events();
      value = model.counter[CNT_QUADS_ACCEPTED];
      @(axi_drive_event);
      base = cycle;
      fork
        begin
          repeat (LANDING_LEAD) @(axi_drive_event);
          axi_read(ADDR_COUNTER + 12'(8 * CNT_QUADS_ACCEPTED), data, response, ok);
          check(ok && response == RESP_OKAY, $sformatf("reset_core: counter read cut off by the core reset at offset %0d",
                                                       offset));
          check(read_accept_clk == base + 2 * LANDING_LEAD + 3,
                $sformatf("reset_core: counter read accepted at the end of cycle %0d, %0d planned", read_accept_clk,
                          base + 2 * LANDING_LEAD + 3));
          if (offset >= 0)
            check(data == value, $sformatf("reset_core: read accepted before the reset gave %0d, %0d expected", data,
                                           value));
          else if (offset <= -8)
            check(data == 0, $sformatf("reset_core: read accepted during the reset gave %0d, 0 expected", data));
          else
            check(data == value || data == 0, $sformatf("reset_core: read at the reset gave %0d, %0d or 0 expected",
                                                        data, value));
        end
        begin
          wait_for_cycle(base + 2 * LANDING_LEAD + 4 + offset);
          core_reset_in_traffic(2, 0);
        end
      join
      wait_idle("reset_core read");
      check_idle_state("reset_core read");
    end
  endtask

  // arready and rvalid by aclk cycle, to tell when the AXI reset took effect
  bit arready_history [16];

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    bit reading;
    longint base;
    longint accepted_before;
    longint accept;
    longint value;
    bit performed_required;

    max_cycles = 16000;
    start_unit();
    watch_begin();
    fork
      forever begin
        @(axi_sample_event);
        arready_history[axi_cycle % 16] = s_axi_arready && !s_axi_rvalid;
      end
    join_none

    // AXI resets in the middle of reads, with core traffic running throughout
    quad_permille = 800;
    busy_mode = 1;
    busy_permille = 100;
    queue_random(120, 16, 60, 20);
    for (int iteration = 0; iteration < 4; iteration++) begin
      $display("[%0d] reset_axi: arst_n during reads (iteration %0d)", cycle, iteration);
      reading = 1;
      fork
        while (reading) begin
          axi_read(iteration % 2 ? ADDR_CONFIG : ADDR_ID, data, response, ok);
          if (ok)
            check(data == (iteration % 2 ? CONFIG_VALUE : ID_VALUE) && response == RESP_OKAY,
                  $sformatf("reset_axi: read around the AXI reset gave %h", data));
        end
        begin
          wait_cycles($urandom_range(10, 40));
          axi_reset(AXI_RESET_CYCLES, real'($urandom_range(80)) / 100.0);
          reading = 0;
        end
      join
      s_axi_arvalid = 1'b0;
    end

    // accesses held across the end of the reset are taken in its first cycle
    $display("[%0d] reset_axi: accesses waiting for the end of the reset", cycle);
    axi_reset(AXI_RESET_CYCLES, 0.3);
    axi_expect(ADDR_ID, ID_VALUE, RESP_OKAY, "first read after the AXI reset");
    check(read_accept_cycle <= axi_reset_release + AXI_RELEASE_MAX, "reset_axi: first read not taken at the end of the reset");
    axi_reset(AXI_RESET_CYCLES, 0.6);
    axi_write_ok(ADDR_CONTROL, 32'h1, RESP_OKAY);
    check(write_accept_cycle <= axi_reset_release + AXI_RELEASE_MAX, "reset_axi: first write not taken at the end of the reset");
    wait_idle("reset_axi traffic");
    check_idle_state("reset_axi traffic");

    // CONTROL returns to its reset value, counters and flags stay, toggles at 1 create no command
    $display("[%0d] reset_axi: state kept across the AXI reset", cycle);
    command(1, 1);
    axi_write_ok(ADDR_CONTROL, 32'h0, RESP_OKAY);
    model.count_enable = 0;
    make_events();
    axi_write_ok(ADDR_CONTROL, 32'h1, RESP_OKAY);
    model.count_enable = 1;
    make_events();
    axi_write_ok(ADDR_CONTROL, 32'h0, RESP_OKAY);
    axi_reset(AXI_RESET_CYCLES, 0.5);
    wait_cycles(20);
    axi_expect(ADDR_CONTROL, 32'h1, RESP_OKAY, "CONTROL after the AXI reset");
    check_idle_state("reset_axi state kept");

    // AXI reset landing in each cycle of a COMMAND write
    for (int offset = -6; offset <= 6; offset++) begin
      $display("[%0d] reset_axi: arst_n at offset %0d from a COMMAND write", cycle, offset);
      make_events();
      accepted_before = write_accept_cycle;
      @(axi_drive_event);
      base = cycle;
      fork
        begin
          repeat (LANDING_LEAD) @(axi_drive_event);
          axi_write(ADDR_COMMAND, 32'h3, 4'hF, response, ok);
        end
        begin
          wait_for_cycle(base + 2 * LANDING_LEAD + 4 + offset);
          axi_reset_now(AXI_RESET_CYCLES);
        end
      join
      wait_cycles(20);
      accept = write_accept_cycle;
      if (accept == accepted_before) begin
        $display("[%0d] reset_axi: write not accepted", cycle);
        check_idle_state("reset_axi command not accepted");
      end else begin
        // The write is performed at the edge after its acceptance. Require the command only when the reset was
        // not yet in effect in that cycle nor in the next one, when the clk end takes the toggle.
        performed_required = arready_history[(accept + 1) % 16] && arready_history[(accept + 2) % 16];
        if (performed_required) begin
          model.clear_counters();
          model.clear_errors();
          check_idle_state("reset_axi command accepted before the reset");
        end else begin
          adopt_optional_clear("reset_axi command at the reset");
          check_idle_state("reset_axi command at the reset");
        end
      end
    end

    // AXI reset landing in each cycle of a counter read
    for (int offset = -6; offset <= 6; offset++) begin
      $display("[%0d] reset_axi: arst_n at offset %0d from a counter read", cycle, offset);
      make_events();
      value = model.counter[CNT_QUADS_ACCEPTED];
      @(axi_drive_event);
      base = cycle;
      fork
        begin
          repeat (LANDING_LEAD) @(axi_drive_event);
          axi_read(ADDR_COUNTER + 12'(8 * CNT_QUADS_ACCEPTED), data, response, ok);
          if (ok)
            check(data == value && response == RESP_OKAY, $sformatf("reset_axi: counter read gave %0d, %0d expected",
                                                                     data, value));
        end
        begin
          wait_for_cycle(base + 2 * LANDING_LEAD + 4 + offset);
          axi_reset_now(AXI_RESET_CYCLES);
        end
      join
      wait_cycles(12);
      axi_expect(ADDR_COUNTER + 12'(8 * CNT_QUADS_ACCEPTED + 4), 32'h0, RESP_OKAY, "HI capture after the AXI reset");
      check_idle_state("reset_axi counter read");
    end
  endtask

  task automatic test_reset_both();
    int gap;
    bit reading;
    logic [31:0] data;
    logic [1:0] response;
    bit ok;

    max_cycles = 12000;
    start_unit();
    watch_begin();

    for (int iteration = 0; iteration < 5; iteration++) begin
      $display("[%0d] reset_both: traffic, then both resets (iteration %0d)", cycle, iteration);
      command(1, 0);
      axi_write_ok(ADDR_CONTROL, 32'h0, RESP_OKAY);
      model.count_enable = 0;
      quad_permille = 900;
      busy_mode = 1;
      busy_permille = 150;
      queue_random(40, 16, 60, 20);
      wait_cycles($urandom_range(30, 100));
      gap = iteration == 0 ? 0 : $urandom_range(CORE_RESET_CYCLES - 2 * AXI_RESET_SETTLE);
      reading = 1;
      first_access_mode = 1 + iteration % 2;
      fork
        core_reset(CORE_RESET_CYCLES, real'($urandom_range(60)) / 100.0);
        begin
          wait_cycles(gap);
          axi_reset(AXI_RESET_CYCLES, real'($urandom_range(60)) / 100.0);
          reading = 0;
        end
        while (reading) begin
          axi_read(ADDR_STATUS, data, response, ok);
        end
      join
      while (core_phase != 0)
        wait_cycles(1);
      first_access_mode = 0;

      // both ends start again from reset values and no command appears
      axi_expect(ADDR_CONTROL, 32'h1, RESP_OKAY, "CONTROL after both resets");
      queue_random(12, 16, 60, 20);
      wait_idle("reset_both");
      check_idle_state("reset_both");
    end
  endtask

  // Slots of one warp complete while every bank is busy, and every bank is free from cycle z on. A write
  // in cycle w needs rf_busy low in w-12, so the writes must fill z+12 onward without a gap.
  task automatic check_burst(input int warp, input int count, input logic [3:0] chmask);
    longint free_cycle;
    longint writes_before;
    longint seen [$];
    int total;
    bit in_order;
    string text;

    busy_mode = 2;
    busy_value = 4'hF;
    writes_before = writes_seen;
    for (int index = 0; index < count; index++)
      alloc_queue.push_back(make_item(warp, 8'($urandom), chmask, FMT_FP32, 32'h0000000F, 0, 0));
    wait_allocated("pick_rate burst");
    while (pool_request.size() > 0)
      wait_cycles(1);
    wait_cycles(30);
    check(writes_seen == writes_before, "pick_rate: register written while every bank was busy");

    // free every bank from the next cycle on
    busy_value = 4'h0;
    free_cycle = cycle + 1;
    total = count * $countones(chmask);
    while (seen.size() < total && cycle < free_cycle + 4 * total + 60) begin
      wait_cycles(1);
      if (rf_wr_valid && int'(rf_wr_warp) == warp)
        seen.push_back(cycle - free_cycle);
    end
    check(busy_history[free_cycle % 64] == 4'h0 && busy_history[(free_cycle - 1) % 64] == 4'hF,
          $sformatf("pick_rate: rf_busy not freed in cycle %0d as planned", free_cycle));

    // compare with one write per cycle from z+12
    in_order = seen.size() == total;
    text = "";
    foreach (seen[index]) begin
      if (seen[index] != PICK_TO_WRITE + 1 + index)
        in_order = 0;
      text = {text, index == 0 ? "" : " ", $sformatf("z+%0d", seen[index])};
    end
    $display("[%0d] pick_rate: warp %0d, %0d FP32 slots with alloc_chmask %b, rf_busy 0 from z = %0d, writes in %s",
             cycle, warp, count, chmask, free_cycle, text);
    check(in_order, $sformatf("pick_rate: warp %0d, %0d writes in %0d cycles (%s), %0d writes in z+12 to z+%0d expected",
                              warp, seen.size(), seen.size() > 0 ? seen[$] - seen[0] + 1 : 0, text, total,
                              PICK_TO_WRITE + total));
    wait_idle("pick_rate burst");
  endtask

  // One slot of the warp is allocated in each cycle with its quad in the same cycle and every bank free.
  // Each slot is eligible five cycles after its allocation, so write k must come in A+16+k.
  task automatic check_stream(input int warp, input int count);
    longint first_cycle;
    longint seen [$];
    int gaps;
    bit in_order;

    busy_mode = 0;
    alloc_manual = 1;
    quad_manual = 1;
    first_cycle = -1;
    fork
      begin
        for (int index = 0; index < count; index++) begin
          @(core_drive_event);
          check(alloc_ready, $sformatf("pick_rate: no slot offered to stream slot %0d", index));
          if (index == 0)
            first_cycle = cycle;
          alloc_valid = 1'b1;
          alloc_warp = 4'(warp);
          alloc_dst = 8'($urandom);
          alloc_chmask = 4'h1 << $urandom_range(3);
          alloc_fmt = 2'd0;
          alloc_lanes = 32'h0000000F;
          qr_valid = 1'b1;
          qr_slot = alloc_slot;
          qr_quad = 3'd0;
          qr_data = tru_stimulus::random_quad();
        end
        @(core_drive_event);
        alloc_valid = 1'b0;
        qr_valid = 1'b0;
        alloc_manual = 0;
        quad_manual = 0;
      end
      begin
        wait_cycles(1);
        while (seen.size() < count && cycle < first_cycle + 4 * count + 60) begin
          if (rf_wr_valid && int'(rf_wr_warp) == warp)
            seen.push_back(cycle);
          wait_cycles(1);
        end
      end
    join

    // compare with one write per cycle from A+16
    in_order = seen.size() == count;
    gaps = 0;
    foreach (seen[index]) begin
      if (seen[index] != first_cycle + QUAD_TO_WRITE + index)
        in_order = 0;
      if (index > 0 && seen[index] != seen[index - 1] + 1)
        gaps++;
    end
    $display("[%0d] pick_rate: stream of %0d slots of warp %0d from A = %0d, %0d writes from A+%0d to A+%0d, %0.2f writes per cycle",
             cycle, count, warp, first_cycle, seen.size(), seen.size() > 0 ? seen[0] - first_cycle : 0,
             seen.size() > 0 ? seen[$] - first_cycle : 0,
             seen.size() > 0 ? real'(seen.size()) / real'(seen[$] - seen[0] + 1) : 0.0);
    check(in_order, $sformatf("pick_rate: stream of %0d slots of warp %0d from A = %0d, %0d writes in A+%0d to A+%0d with %0d gaps, one write per cycle in A+%0d to A+%0d expected",
                              count, warp, first_cycle, seen.size(), seen.size() > 0 ? seen[0] - first_cycle : 0,
                              seen.size() > 0 ? seen[$] - first_cycle : 0, gaps, QUAD_TO_WRITE,
                              QUAD_TO_WRITE + count - 1));
    wait_idle("pick_rate stream");
  endtask

  task automatic watch_summary(input string what);
    $display("[%0d] %s: pick monitor judged %0d pick cycles, %0d of them with a warp left open, %0d failures", cycle,
             what, watch_judged, watch_open_cycles, watch_failures);
  endtask

  task automatic test_pick_rate();
    max_cycles = 3000;
    start_unit();
    watch_begin();
    quad_permille = 1000;
    watch_begin();

    $display("[%0d] pick_rate: eight one-register slots of warp 5 behind busy banks", cycle);
    check_burst(5, 8, 4'h1);
    $display("[%0d] pick_rate: eight two-register slots of warp 12 behind busy banks", cycle);
    check_burst(12, 8, 4'h3);
    $display("[%0d] pick_rate: a stream of one-register slots of warp 9", cycle);
    check_stream(9, 48);

    watch_summary("pick_rate");
    check_idle_state("pick_rate");
    watch_end();
  endtask

  // a slot picked in g is free from g+4 and offered on alloc_slot from g+5
  localparam int PICK_TO_OFFER = 5;

  // W is the one warp without slots. Fifteen warps keep the pick busy with complete four-register slots,
  // slot 0 returns once its held quad arrives, and then goes to W with W's quad in the same cycle t.
  task automatic check_bound_trial(input bit nothing_to_write, output int late);
    int idle_warp;
    int busy_warps [$];
    tru_request blocker;
    longint start;
    longint alloc_cycle;
    longint seen;
    longint pick;
    int earliest;
    string shown;

    idle_warp = $urandom_range(WARPS - 1);
    for (int warp = 0; warp < WARPS; warp++)
      if (warp != idle_warp)
        busy_warps.push_back(warp);
    busy_warps.shuffle();

    // every slot to the fifteen warps in turn, the quads of slot 0 and of slots 46 and up held back
    busy_mode = 2;
    busy_value = 4'hF;
    for (int slot = 0; slot < SLOTS; slot++)
      alloc_queue.push_back(make_item(busy_warps[slot % 15], 8'($urandom), slot == 0 ? 4'h1 : 4'hF, FMT_FP32,
                                      32'h0000000F, 0, slot == 0 || slot >= 46));
    wait_allocated("pick_bound set-up");
    blocker = model.owner[0];
    check(blocker != null && blocker.warp == busy_warps[0], "pick_bound: slot 0 not taken by the first request");
    while (pool_request.size() > 0)
      wait_cycles(1);
    wait_cycles(20);

    // free the banks, then return the quad of slot 0
    busy_value = 4'h0;
    wait_cycles($urandom_range(2, 30));
    release_held(blocker);
    while (pool_request.size() > 0)
      wait_cycles(1);

    // allocate slot 0 to W in the cycle in which it is offered again
    alloc_manual = 1;
    quad_manual = 1;
    start = cycle;
    do begin
      @(core_drive_event);
      alloc_valid = 1'b0;
      qr_valid = 1'b0;
    end while (!(alloc_ready && alloc_slot == 6'd0) && cycle - start < 200);
    check(alloc_ready && alloc_slot == 6'd0, "pick_bound: slot 0 not offered again");
    alloc_cycle = cycle;
    alloc_valid = 1'b1;
    alloc_warp = 4'(idle_warp);
    alloc_dst = 8'($urandom);
    alloc_chmask = 4'h1;
    alloc_fmt = 2'd0;
    alloc_lanes = nothing_to_write ? 32'h0 : 32'h0000000F;
    qr_valid = !nothing_to_write;
    qr_slot = 6'd0;
    qr_quad = 3'd0;
    qr_data = tru_stimulus::random_quad();
    @(core_drive_event);
    alloc_valid = 1'b0;
    qr_valid = 1'b0;
    alloc_manual = 0;
    quad_manual = 0;

    // W's write shows the pick 11 cycles later, an empty slot's release 5 cycles later on alloc_slot
    seen = -1;
    while (seen < 0 && cycle < alloc_cycle + 100) begin
      wait_cycles(1);
      if (!nothing_to_write && rf_wr_valid && int'(rf_wr_warp) == idle_warp)
        seen = cycle;
      if (nothing_to_write && alloc_ready && alloc_slot == 6'd0)
        seen = cycle;
    end
    if (nothing_to_write) begin
      earliest = EMPTY_TO_PICK;
      pick = seen - PICK_TO_OFFER;
      shown = $sformatf("offered again in t+%0d", seen - alloc_cycle);
    end else begin
      earliest = QUAD_TO_PICK;
      pick = seen - PICK_TO_WRITE;
      shown = $sformatf("written in t+%0d", seen - alloc_cycle);
    end
    late = int'(pick - alloc_cycle) - earliest;
    if (seen < 0) begin
      late = 100;
      shown = "not seen within 100 cycles";
    end
    check(late >= 0 && late < PICK_BOUND,
          $sformatf("pick_bound: slot 0 of warp %0d allocated in t = %0d, %s, so picked in t+%0d, pick in t+%0d to t+%0d expected",
                    idle_warp, alloc_cycle, shown, pick - alloc_cycle, earliest, earliest + PICK_BOUND - 1));
    release_held(null);
    wait_idle("pick_bound trial");
  endtask

  task automatic test_pick_bound();
    int trials [2] = '{200, 100};
    int late;
    int worst;
    int over;

    max_cycles = 200000;
    start_unit();
    watch_begin();
    quad_permille = 1000;
    watch_begin();

    // W's slot among fifteen busy warps, with a register and with nothing to write
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0)
        $display("[%0d] pick_bound: %0d trials, the empty warp's slot with one register", cycle, trials[kind]);
      else
        $display("[%0d] pick_bound: %0d trials, the empty warp's slot with nothing to write", cycle, trials[kind]);
      worst = 0;
      over = 0;
      for (int trial = 0; trial < trials[kind]; trial++) begin
        check_bound_trial(kind == 1, late);
        if (late > worst)
          worst = late;
        if (late >= PICK_BOUND)
          over++;
        if (trial % 50 == 49)
          $display("[%0d] pick_bound: %0d trials, picked up to %0d cycles after becoming eligible (15 allowed), %0d too late",
                   cycle, trial + 1, worst, over);
      end
    end
    watch_summary("pick_bound trials");

    // random traffic of four warps and of sixteen, judged by the monitor alone
    $display("[%0d] pick_bound: random traffic of four warps", cycle);
    busy_mode = 1;
    busy_permille = 100;
    alloc_gap_permille = 300;
    queue_random(150, 4, 80, 0);
    wait_idle("pick_bound four warps");
    $display("[%0d] pick_bound: random traffic of sixteen warps", cycle);
    busy_mode = 1;
    busy_permille = 100;
    queue_random(150, 16, 80, 10);
    wait_idle("pick_bound sixteen warps");
    alloc_gap_permille = 0;

    watch_summary("pick_bound");
    check_idle_state("pick_bound");
    watch_end();
  endtask
