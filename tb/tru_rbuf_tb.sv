// Return-buffer partition testbench

`timescale 1ns/1ps

`include "tru_tb_stimulus.svh"

module tru_rbuf_tb;
  import tru_model_pkg::*;
  import tru_stimulus_pkg::*;

  localparam int HISTORY = 16;
  localparam int TRAFFIC_SLOTS = 8;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 0.909;

  // quad write and commit
  logic wr_valid = 1'b0;
  logic [5:0] wr_slot = '0;
  logic [2:0] wr_quad = '0;
  logic [127:0] wr_data = '0;
  logic wc_commit = 1'b0;

  // read request and result
  logic rq_valid = 1'b0;
  logic [5:0] rq_slot = '0;
  logic rq_pair = 1'b0;
  logic rq_chan = 1'b0;
  logic [1:0] rq_fmt = '0;
  logic [1:0] rq_enable = '0;
  wire rs_valid;
  wire [255:0] rs_data;
  wire scan_out;

  tru_rbuf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (1'b0),
    .scan_out  (scan_out),
    .wr_valid  (wr_valid),
    .wr_slot   (wr_slot),
    .wr_quad   (wr_quad),
    .wr_data   (wr_data),
    .wc_commit (wc_commit),
    .rq_valid  (rq_valid),
    .rq_slot   (rq_slot),
    .rq_pair   (rq_pair),
    .rq_chan   (rq_chan),
    .rq_fmt    (rq_fmt),
    .rq_enable (rq_enable),
    .rs_valid  (rs_valid),
    .rs_data   (rs_data)
  );

  // stored lanes as the port rules give them
  logic [127:0] stored [64][8];
  bit known [64][8];

  // inputs of recent cycles, by cycle modulo HISTORY
  bit reset_seen [HISTORY];
  bit write_seen [HISTORY];
  logic [5:0] write_slot [HISTORY];
  logic [2:0] write_lane [HISTORY];
  logic [127:0] write_data [HISTORY];
  bit commit_seen [HISTORY];
  bit read_seen [HISTORY];
  logic [255:0] read_expected [HISTORY];
  logic [7:0] read_known [HISTORY];
  logic [5:0] read_slot [HISTORY];

  // macro writes due at the end of a cycle
  bit store_due [HISTORY];
  logic [5:0] store_slot [HISTORY];
  logic [2:0] store_lane [HISTORY];
  logic [127:0] store_data [HISTORY];

  longint cycle = 0;
  longint max_cycles = 6000;
  int failures = 0;
  longint reads_checked = 0;
  longint valids_checked = 0;
  longint stores_seen = 0;
  longint stray_commits = 0;
  longint discarded_writes = 0;
  event drive_event;
  event sample_event;
  string test_name;

  // traffic controls
  bit traffic_on = 0;
  int write_permille = 500;
  int read_permille = 500;
  int commit_permille = 800;
  int stray_permille = 300;
  int reset_permille = 0;
  bit reset_hold = 0;

  // report a failed check
  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      if (failures <= 40)
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // one lane of a read, laid out as on rf_wr_data
  function automatic logic [31:0] lane_result(logic [127:0] lane, logic pair, logic chan, logic [1:0] format,
                                              logic [1:0] enable);
    logic [31:0] texel [4];
    int channel;

    for (int index = 0; index < 4; index++)
      texel[index] = lane[32*index +: 32];
    channel = 2 * int'(pair);
    if (format == 2'd1 || format == 2'd2)
      return pack_lane(int'(format), 4'(enable) << channel, channel, texel);
    return texel[channel + int'(chan)];
  endfunction

  // drive random traffic, and random fields on idle inputs
  task automatic drive();
    int index;

    index = int'(cycle % HISTORY);
    wr_valid = 1'b0;
    wr_slot = 6'($urandom);
    wr_quad = 3'($urandom);
    for (int word = 0; word < 4; word++)
      wr_data[32*word +: 32] = $urandom;
    rq_valid = 1'b0;
    rq_slot = 6'($urandom);
    rq_pair = 1'($urandom);
    rq_chan = 1'($urandom);
    rq_fmt = 2'($urandom);
    rq_enable = 2'($urandom);
    wc_commit = 1'b0;
    if (!traffic_on)
      return;

    // write, mostly to a few slots so that reads find them
    if ($urandom_range(999) < write_permille) begin
      wr_valid = 1'b1;
      wr_slot = $urandom_range(3) == 0 ? 6'($urandom) : 6'($urandom_range(TRAFFIC_SLOTS - 1));
      for (int word = 0; word < 4; word++)
        wr_data[32*word +: 32] = tru_stimulus::random_value();
    end

    // commit two cycles after a write, or with no write behind it
    if (write_seen[(index + HISTORY - 2) % HISTORY])
      wc_commit = $urandom_range(999) < commit_permille;
    else
      wc_commit = $urandom_range(999) < stray_permille;

    // read
    if ($urandom_range(999) < read_permille) begin
      rq_valid = 1'b1;
      rq_slot = $urandom_range(3) == 0 ? 6'($urandom) : 6'($urandom_range(TRAFFIC_SLOTS - 1));
    end

    // reset for a cycle or a few
    if (!reset_hold) begin
      if ($urandom_range(999) < reset_permille)
        rst_n = 1'b0;
      else
        rst_n = 1'b1;
    end
  endtask

  // follow the port rules for the inputs of this cycle and check the outputs
  task automatic sample();
    int index;
    int back;
    bit expected_valid;

    index = int'(cycle % HISTORY);
    reset_seen[index] = !rst_n;

    // read at the end of this cycle sees the contents before a write at the same edge
    read_seen[index] = rq_valid && rst_n;
    if (read_seen[index]) begin
      read_slot[index] = rq_slot;
      for (int lane = 0; lane < 8; lane++) begin
        read_known[index][lane] = known[rq_slot][lane];
        read_expected[index][32*lane +: 32] = lane_result(stored[rq_slot][lane], rq_pair, rq_chan, rq_fmt, rq_enable);
      end
    end

    // a write is held for its commit two cycles later, and is lost to a reset before the macro write
    write_seen[index] = wr_valid && rst_n;
    write_slot[index] = wr_slot;
    write_lane[index] = wr_quad;
    write_data[index] = wr_data;
    commit_seen[index] = wc_commit && rst_n;
    store_due[(index + 1) % HISTORY] = 0;
    back = (index + HISTORY - 2) % HISTORY;
    if (commit_seen[index] && write_seen[back] && !reset_seen[(index + HISTORY - 1) % HISTORY]) begin
      store_due[(index + 1) % HISTORY] = 1;
      store_slot[(index + 1) % HISTORY] = write_slot[back];
      store_lane[(index + 1) % HISTORY] = write_lane[back];
      store_data[(index + 1) % HISTORY] = write_data[back];
    end else if (commit_seen[index]) begin
      stray_commits++;
    end else if (write_seen[back] && rst_n) begin
      discarded_writes++;
    end

    // macro write at the end of this cycle; a reset in this cycle leaves its outcome open
    if (store_due[index]) begin
      stores_seen++;
      stored[store_slot[index]][store_lane[index]] = store_data[index];
      known[store_slot[index]][store_lane[index]] = rst_n;
    end

    // rs_valid three cycles after a read that no reset cleared
    if (cycle < 4)
      return;
    expected_valid = read_seen[(index + HISTORY - 3) % HISTORY] && !reset_seen[(index + HISTORY - 2) % HISTORY] &&
                     !reset_seen[(index + HISTORY - 1) % HISTORY];
    valids_checked++;
    check(rs_valid == expected_valid, $sformatf("rs_valid %b, %b expected from the reads and resets of cycles %0d to %0d",
                                                rs_valid, expected_valid, cycle - 3, cycle - 1));
    if (rs_valid && expected_valid) begin
      back = (index + HISTORY - 3) % HISTORY;
      reads_checked++;
      for (int lane = 0; lane < 8; lane++)
        if (read_known[back][lane])
          check(rs_data[32*lane +: 32] == read_expected[back][32*lane +: 32],
                $sformatf("slot %0d local lane %0d read in cycle %0d gave %h, %h expected", read_slot[back], lane,
                          cycle - 3, rs_data[32*lane +: 32], read_expected[back][32*lane +: 32]));
    end
  endtask

  // clock, and the drive and sample points of each cycle
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    for (int index = 0; index < HISTORY; index++) begin
      reset_seen[index] = 1;
      write_seen[index] = 0;
      commit_seen[index] = 0;
      read_seen[index] = 0;
      store_due[index] = 0;
    end
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.15);
      drive();
      ->drive_event;
      #(period_ns * 0.7);
      sample();
      ->sample_event;
      if (cycle > max_cycles) begin
        $display("BENCH FAIL watchdog: run passed %0d cycles", max_cycles);
        $finish;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(sample_event);
  endtask

  // fill the lanes of the read slots so that every read is compared
  task automatic fill_slots();
    reset_permille = 0;
    write_permille = 0;
    read_permille = 0;
    stray_permille = 0;
    for (int slot = 0; slot < TRAFFIC_SLOTS; slot++)
      for (int lane = 0; lane < 8; lane++) begin
        @(drive_event);
        wr_valid = 1'b1;
        wr_slot = 6'(slot);
        wr_quad = 3'(lane);
        for (int word = 0; word < 4; word++)
          wr_data[32*word +: 32] = tru_stimulus::random_value();
      end
    wait_cycles(6);
  endtask

  // random traffic with stray and missing commits
  task automatic test_traffic();
    $display("[%0d] traffic: fill %0d slots", cycle, TRAFFIC_SLOTS);
    traffic_on = 1;
    commit_permille = 1000;
    fill_slots();
    $display("[%0d] traffic: writes, reads and stray commits", cycle);
    write_permille = 600;
    read_permille = 600;
    commit_permille = 750;
    stray_permille = 400;
    wait_cycles(2000);
    $display("[%0d] traffic: single cycles of reset", cycle);
    reset_permille = 20;
    wait_cycles(1500);
    reset_permille = 0;
    wait_cycles(8);
  endtask

  // a reset of each length from 1 to 16 cycles, six times each at random points of the traffic
  task automatic test_reset();
    $display("[%0d] reset: fill %0d slots", cycle, TRAFFIC_SLOTS);
    traffic_on = 1;
    commit_permille = 1000;
    fill_slots();
    write_permille = 700;
    read_permille = 700;
    commit_permille = 800;
    stray_permille = 400;
    for (int length = 1; length <= 16; length++) begin
      $display("[%0d] reset: rst_n low for %0d cycles in traffic", cycle, length);
      for (int landing = 0; landing < 6; landing++) begin
        wait_cycles(6 + 2 * landing);
        @(drive_event);
        reset_hold = 1;
        rst_n = 1'b0;
        repeat (length) @(drive_event);
        rst_n = 1'b1;
        reset_hold = 0;
      end
    end
    wait_cycles(8);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    $display("tru_rbuf_tb: test %s, clk period %0.3f ns", test_name, period_ns);
    reset_hold = 1;
    rst_n = 1'b0;
    wait_cycles(8);
    @(drive_event);
    rst_n = 1'b1;
    reset_hold = 0;
    case (test_name)
      "traffic": test_traffic();
      "reset": test_reset();
      default: check(0, $sformatf("unknown test %s", test_name));
    endcase
    $display("[%0d] %0d valid cycles and %0d reads checked, %0d writes stored, %0d discarded, %0d stray commits",
             cycle, valids_checked, reads_checked, stores_seen, discarded_writes, stray_commits);
    check(reads_checked > 100 && stores_seen > 100 && stray_commits > 20 && discarded_writes > 20,
          "too little traffic to judge the partition");
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
