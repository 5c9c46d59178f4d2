// Drain partition

`include "tru_defs.vh"

module tru_drain (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [1:0]    scan_out,

  input  wire          alloc_valid,
  input  wire [3:0]    alloc_warp,
  input  wire [7:0]    alloc_dst,
  input  wire [3:0]    alloc_chmask,
  input  wire [1:0]    alloc_fmt,
  input  wire [31:0]   alloc_lanes,
  output wire          alloc_ready,
  output wire [5:0]    alloc_slot,

  input  wire [3:0]    rf_busy,
  output wire          rf_wr_valid,
  output reg  [3:0]    rf_wr_warp,
  output reg  [7:0]    rf_wr_reg,
  output reg  [31:0]   rf_wr_mask,
  output wire [1023:0] rf_wr_data,

  input  wire          qa_valid,
  input  wire [5:0]    qa_slot,
  input  wire [2:0]    qa_quad,
  output reg           wc_commit,

  output reg           rq_valid,
  output reg  [5:0]    rq_slot,
  output reg           rq_pair,
  output reg           rq_chan,
  output reg  [1:0]    rq_fmt,
  output reg  [1:0]    rq_enable,

  input  wire [3:0]    rs_valid,
  input  wire [1023:0] rs_data,

  output wire          ev_quad_accept,
  output reg           ev_quad_drop,
  output wire          ev_alloc,
  output wire          ev_write,
  output wire          ev_retire,
  output reg           ev_bank_stall,
  output wire [3:0]    ev_error,
  output reg  [6:0]    st_free_count
);

  localparam SLOTS = `TRU_SLOTS;
  localparam [6:0] SLOT_COUNT = SLOTS;
  localparam WARPS = 16;
  localparam INFO_BITS = 44;
  localparam WRITE_STAGES = 9;

  // A unit is a channel for FP32 and format 3, and a channel pair at bit 0 or 2 for FP16 and BF16.
  // The index of a unit then gives rq_pair and rq_chan directly.
  function automatic [3:0] slot_units;
    input [3:0] chmask;
    input [1:0] fmt;
    input       has_lanes;
    begin
      if (!has_lanes)
        slot_units = 4'd0;
      else if (fmt == 2'd1 || fmt == 2'd2)
        slot_units = {1'b0, |chmask[3:2], 1'b0, |chmask[1:0]};
      else
        slot_units = chmask;
    end
  endfunction

  function automatic [3:0] warp_index;
    input [WARPS-1:0] onehot;
    integer index;
    begin
      warp_index = 4'd0;
      for (index = 0; index < WARPS; index = index + 1)
        warp_index = warp_index | ({4{onehot[index]}} & index[3:0]);
    end
  endfunction

  assign scan_out = 2'b00;

  // free list and allocation port

  reg  [SLOTS-1:0] free_slots;
  reg              ready_reg;
  reg  [5:0]       slot_offer;
  wire             take;
  wire [SLOTS-1:0] offer_vec;
  wire [SLOTS-1:0] take_vec;
  wire [SLOTS-1:0] release_vec;
  wire [5:0]       first_free;
  wire             first_found;
  wire [5:0]       second_free;
  wire             second_found;

  reg              retire_valid_1;
  reg  [5:0]       retire_slot_1;
  reg              retire_valid_2;
  reg  [5:0]       retire_slot_2;

  // Drive alloc_ready and rf_wr_valid from flops alone. Gating them with rst_n would add a path
  // from the rst_n pin to an output pin that the port budgets cannot hold.
  assign alloc_ready = ready_reg;
  assign alloc_slot = slot_offer;
  assign take = alloc_valid & ready_reg;

  assign offer_vec = {{(SLOTS-1){1'b0}}, 1'b1} << slot_offer;
  assign take_vec = {SLOTS{take}} & offer_vec;
  assign release_vec = {SLOTS{retire_valid_2}} & ({{(SLOTS-1){1'b0}}, 1'b1} << retire_slot_2);

  // Encode the next offer for both outcomes, because alloc_valid arrives late and may only select.
  tru_drain_lowest u_first_free (
    .candidates (free_slots),
    .index      (first_free),
    .found      (first_found)
  );

  tru_drain_lowest u_second_free (
    .candidates (free_slots & ~offer_vec),
    .index      (second_free),
    .found      (second_found)
  );

  // update free list and offer
  always @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= {SLOTS{1'b1}};
      ready_reg <= 1'b0;
      slot_offer <= 6'd0;
    end else begin
      free_slots <= (free_slots & ~take_vec) | release_vec;
      ready_reg <= take ? second_found : first_found;
      slot_offer <= take ? second_free : first_free;
    end
  end

  // count both outcomes ahead of the late take
  wire [6:0] count_kept;
  wire [6:0] count_taken;

  assign count_kept = st_free_count + {6'd0, retire_valid_2};
  assign count_taken = count_kept - 7'd1;

  always @(posedge clk) begin
    if (!rst_n)
      st_free_count <= SLOT_COUNT;
    else
      st_free_count <= take ? count_taken : count_kept;
  end

  // reduce lanes to quads before the register
  wire [7:0]  alloc_quads;

  genvar quad;
  generate
    for (quad = 0; quad < 8; quad = quad + 1) begin : g_quad
      assign alloc_quads[quad] = |alloc_lanes[4*quad +: 4];
    end
  endgenerate

  // register the accepted allocation
  reg         new_valid;
  reg  [5:0]  new_slot;
  reg  [3:0]  new_warp;
  reg  [7:0]  new_dst;
  reg  [3:0]  new_chmask;
  reg  [1:0]  new_fmt;
  reg  [31:0] new_lanes;
  reg  [7:0]  new_quads;
  reg         format_error;
  wire        new_empty;
  wire [3:0]  new_units;
  wire        new_write;
  wire        new_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      format_error <= 1'b0;
    end else begin
      new_valid <= take;
      format_error <= take & (alloc_fmt == 2'd3);
    end
  end

  always @(posedge clk) begin
    new_slot <= slot_offer;
    new_warp <= alloc_warp;
    new_dst <= alloc_dst;
    new_chmask <= alloc_chmask;
    new_fmt <= alloc_fmt;
    new_lanes <= alloc_lanes;
    new_quads <= alloc_quads;
  end

  assign new_empty = ~|new_quads;
  assign new_units = slot_units(new_chmask, new_fmt, ~new_empty);
  assign new_write = |new_units;
  assign new_last = ~|(new_units & (new_units - 4'd1));

  assign ev_alloc = new_valid;

  // completion tracker

  reg  [SLOTS-1:0]   slot_complete;
  reg  [8*SLOTS-1:0] slot_expected;
  reg  [8*SLOTS-1:0] slot_arrived;

  wire [SLOTS-1:0] new_vec;

  assign new_vec = {SLOTS{new_valid}} & ({{(SLOTS-1){1'b0}}, 1'b1} << new_slot);

  // register the arrival notice, slot and quad also decoded
  reg              qa_valid_reg;
  reg  [5:0]       qa_slot_reg;
  reg  [SLOTS-1:0] qa_slot_vec;
  reg  [7:0]       quad_bit;

  always @(posedge clk) begin
    if (!rst_n)
      qa_valid_reg <= 1'b0;
    else
      qa_valid_reg <= qa_valid;
  end

  always @(posedge clk) begin
    qa_slot_reg <= qa_slot;
    qa_slot_vec <= {{(SLOTS-1){1'b0}}, 1'b1} << qa_slot;
    quad_bit <= 8'd1 << qa_quad;
  end

  // Select the slot's state and check the quad for a free slot, unexpected or duplicate.
  // The top drops a quad for a slot number of SLOTS or more before it reaches this port.
  reg              sel_free;
  wire             sel_allocated;
  reg  [7:0]       sel_expected;
  reg  [7:0]       sel_arrived;
  wire             is_expected;
  wire             is_duplicate;
  wire             quad_accept;
  wire             slot_done;
  wire [SLOTS-1:0] accept_vec;
  reg  [2:0]       quad_error;

  integer select;

  always @* begin
    sel_free = 1'b0;
    sel_expected = 8'd0;
    sel_arrived = 8'd0;
    for (select = 0; select < SLOTS; select = select + 1) begin
      sel_free = sel_free | (qa_slot_vec[select] & free_slots[select]);
      sel_expected = sel_expected | ({8{qa_slot_vec[select]}} & slot_expected[8*select +: 8]);
      sel_arrived = sel_arrived | ({8{qa_slot_vec[select]}} & slot_arrived[8*select +: 8]);
    end
  end

  assign is_expected = |(sel_expected & quad_bit);
  assign is_duplicate = |(sel_arrived & quad_bit);
  assign quad_accept = qa_valid_reg & sel_allocated & is_expected & ~is_duplicate;
  assign slot_done = quad_accept & ((sel_arrived | quad_bit) == sel_expected);
  assign accept_vec = {SLOTS{quad_accept}} & qa_slot_vec;

  // Apply a completion to the head buffers one cycle later to keep the quad check off their timing paths.
  reg              done_valid;
  reg  [5:0]       done_slot;

  always @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= slot_done;
  end

  always @(posedge clk)
    done_slot <= qa_slot_reg;

  always @(posedge clk) begin
    if (!rst_n) begin
      wc_commit <= 1'b0;
      ev_quad_drop <= 1'b0;
      quad_error <= 3'd0;
    end else begin
      wc_commit <= quad_accept;
      ev_quad_drop <= qa_valid_reg & ~quad_accept;
      quad_error[0] <= qa_valid_reg & ~sel_allocated;
      quad_error[1] <= qa_valid_reg & sel_allocated & ~is_expected;
      quad_error[2] <= qa_valid_reg & sel_allocated & is_expected & is_duplicate;
    end
  end

  assign ev_quad_accept = wc_commit;
  assign ev_error = {format_error, quad_error};

  // A slot counts as allocated for the quad check from two cycles after its allocation register
  // on. The arrival notice comes through a station of the top, so this keeps a quad checked
  // against the allocations up to its own cycle on the quad port. The slot leaves the free list
  // when it is taken, so the two allocations after that are masked out of its free bit.
  reg              allocated_valid;
  reg  [5:0]       allocated_slot;

  always @(posedge clk) begin
    if (!rst_n)
      allocated_valid <= 1'b0;
    else
      allocated_valid <= new_valid;
  end

  always @(posedge clk)
    allocated_slot <= new_slot;

  assign sel_allocated = ~sel_free & ~(new_valid & (new_slot == qa_slot_reg)) &
                         ~(allocated_valid & (allocated_slot == qa_slot_reg));

  integer slot;

  always @(posedge clk) begin
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      if (new_vec[slot]) begin
        slot_expected[8*slot +: 8] <= new_quads;
        slot_arrived[8*slot +: 8] <= 8'd0;
        slot_complete[slot] <= new_empty;
      end else if (accept_vec[slot]) begin
        slot_arrived[8*slot +: 8] <= slot_arrived[8*slot +: 8] | quad_bit;
        slot_complete[slot] <= slot_done;
      end
    end
  end

  // slot metadata and order lists

  reg  [6*SLOTS-1:0] next_slot;
  wire [63:0]        metadata_word;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0]        metadata_read;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [55:0]        new_entry;
  wire [55:0]        fill_entry;
  wire               fill_complete;
  wire               fill_write;
  wire               fill_last;
  wire [5:0]         fetch_next;

  wire [6*WARPS-1:0] list_head;
  wire [6*WARPS-1:0] list_tail;
  wire [WARPS-1:0]   list_ready;
  wire [WARPS-1:0]   link_write;
  wire [WARPS-1:0]   late_bypass;
  wire [WARPS-1:0]   fill_push;
  wire [WARPS-1:0]   fill_refill;

  reg                refill_any;
  reg  [5:0]         refill_slot;
  reg  [5:0]         queued_head;
  reg  [5:0]         link_tail;
  reg                fill_valid;
  reg                fill_late;
  reg  [3:0]         fill_warp;
  reg  [5:0]         fill_slot;
  reg  [55:0]        late_entry;
  reg                late_write;
  reg                late_last;

  // store the derived units, write and last flags with the fields to keep them off the read path
  assign metadata_word = {8'd0, new_last, new_write, new_units, new_lanes, new_fmt, new_chmask, new_dst, new_warp};

  // The refill read is addressed by the pick of the same cycle, so the entry lands in g+1.
  tru_rf64x64 u_metadata (
    .clk           (clk),
    .read_enable   (refill_any),
    .read_address  (refill_slot),
    .read_data     (metadata_read),
    .write_enable  (new_valid),
    .write_address (new_slot),
    .write_data    (metadata_word)
  );

  // build head buffer entries
  assign new_entry = {new_lanes, new_chmask, new_fmt, new_units, new_dst, new_slot};

  // Fill from the read data, or from the allocation register of the cycle before for a late
  // bypass. The completion tracker has already taken every completion in the completion register.
  assign fill_entry = fill_late ? late_entry :
                      {metadata_read[49:18], metadata_read[15:12], metadata_read[17:16], metadata_read[53:50],
                       metadata_read[11:4], fill_slot};
  assign fill_complete = slot_complete[fill_slot];
  assign fill_write = fill_late ? late_write : metadata_read[54];
  assign fill_last = fill_late ? late_last : metadata_read[55];

  // Write the link one cycle after allocation. A fill in that cycle takes the link from the register.
  reg                link_valid;
  reg  [5:0]         link_slot;
  reg  [5:0]         link_next;

  always @(posedge clk) begin
    if (!rst_n)
      link_valid <= 1'b0;
    else
      link_valid <= |link_write;
  end

  always @(posedge clk) begin
    link_slot <= link_tail;
    link_next <= new_slot;
  end

  integer link_index;

  always @(posedge clk) begin
    for (link_index = 0; link_index < SLOTS; link_index = link_index + 1)
      if (link_valid && link_slot == link_index)
        next_slot[6*link_index +: 6] <= link_next;
  end

  assign fetch_next = (link_valid && link_slot == fill_slot) ? link_next : next_slot[6*fill_slot +: 6];

  // pick

  reg  [3:0]         busy_reg;
  reg                grant_retire;
  wire [WARPS-1:0]   pick_eligible;
  wire [WARPS-1:0]   bank_blocked;
  wire [WARPS-1:0]   pick_grant;
  wire               pick_any;

  wire [6*WARPS-1:0]  picked_slot;
  wire [8*WARPS-1:0]  head_reg;
  wire [WARPS-1:0]    head_pair;
  wire [WARPS-1:0]    head_chan;
  wire [2*WARPS-1:0]  picked_fmt;
  wire [2*WARPS-1:0]  head_enable;
  wire [32*WARPS-1:0] picked_lanes;
  wire [WARPS-1:0]    head_write;
  wire [WARPS-1:0]    head_last;

  // Sample rf_busy in g-1. It gives the bank use in g+11, when the write reaches the port.
  always @(posedge clk) begin
    if (!rst_n)
      busy_reg <= 4'd0;
    else
      busy_reg <= rf_busy;
  end

  genvar warp_number;
  generate
    for (warp_number = 0; warp_number < WARPS; warp_number = warp_number + 1) begin : g_warp
      localparam [3:0] WARP_ID = warp_number;

      assign fill_push[warp_number] = fill_valid & (fill_warp == WARP_ID);
      assign fill_refill[warp_number] = fill_valid & ~fill_late & (fill_warp == WARP_ID);

      tru_drain_warp u_warp (
        .clk             (clk),
        .rst_n           (rst_n),
        .bank_busy       (busy_reg),
        .grant           (pick_grant[warp_number]),
        .last_popped     (grant_retire),
        .alloc_hit       (new_valid & (new_warp == WARP_ID)),
        .alloc_slot      (new_slot),
        .new_entry       (new_entry),
        .new_complete    (new_empty),
        .new_write       (new_write),
        .new_last        (new_last),
        .fill_push       (fill_push[warp_number]),
        .fill_refill     (fill_refill[warp_number]),
        .refill_next     (fetch_next),
        .fill_entry      (fill_entry),
        .fill_complete   (fill_complete),
        .fill_write      (fill_write),
        .fill_last       (fill_last),
        .done_valid      (done_valid),
        .done_slot       (done_slot),
        .list_head       (list_head[6*warp_number +: 6]),
        .list_tail       (list_tail[6*warp_number +: 6]),
        .list_ready      (list_ready[warp_number]),
        .link_write      (link_write[warp_number]),
        .late_bypass     (late_bypass[warp_number]),
        .eligible        (pick_eligible[warp_number]),
        .bank_blocked    (bank_blocked[warp_number]),
        .picked_slot     (picked_slot[6*warp_number +: 6]),
        .head_reg        (head_reg[8*warp_number +: 8]),
        .head_pair       (head_pair[warp_number]),
        .head_chan       (head_chan[warp_number]),
        .picked_fmt      (picked_fmt[2*warp_number +: 2]),
        .head_enable     (head_enable[2*warp_number +: 2]),
        .picked_lanes    (picked_lanes[32*warp_number +: 32]),
        .head_write      (head_write[warp_number]),
        .head_last       (head_last[warp_number])
      );
    end
  endgenerate

  tru_drain_arbiter u_pick_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pick_eligible),
    .grant   (pick_grant),
    .granted (pick_any)
  );

  // Refill the warp that the pick pops, from its list head. While the warp's previous refill
  // is in the fill stage its head register lags, and the head is the next slot of that refill.
  integer warp;

  always @* begin
    refill_any = 1'b0;
    queued_head = 6'd0;
    link_tail = 6'd0;
    for (warp = 0; warp < WARPS; warp = warp + 1) begin
      refill_any = refill_any | (pick_grant[warp] & head_last[warp] & list_ready[warp]);
      queued_head = queued_head | ({6{pick_grant[warp]}} & list_head[6*warp +: 6]);
      link_tail = link_tail | ({6{link_write[warp]}} & list_tail[6*warp +: 6]);
    end
    refill_slot = |(pick_grant & fill_refill) ? fetch_next : queued_head;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_late <= 1'b0;
    end else begin
      fill_valid <= refill_any | (|late_bypass);
      fill_late <= |late_bypass;
    end
  end

  always @(posedge clk) begin
    fill_warp <= refill_any ? warp_index(pick_grant) : new_warp;
    fill_slot <= refill_any ? refill_slot : new_slot;
    late_entry <= new_entry;
    late_write <= new_write;
    late_last <= new_last;
  end

  // select the granted warp's next register
  reg  [7:0]  pick_reg;
  reg         pick_pair;
  reg         pick_chan;
  reg  [1:0]  pick_enable;
  reg         pick_write;
  reg         pick_last;

  integer picked;

  always @* begin
    pick_reg = 8'd0;
    pick_pair = 1'b0;
    pick_chan = 1'b0;
    pick_enable = 2'd0;
    pick_write = 1'b0;
    pick_last = 1'b0;
    for (picked = 0; picked < WARPS; picked = picked + 1) begin
      pick_reg = pick_reg | ({8{pick_grant[picked]}} & head_reg[8*picked +: 8]);
      pick_pair = pick_pair | (pick_grant[picked] & head_pair[picked]);
      pick_chan = pick_chan | (pick_grant[picked] & head_chan[picked]);
      pick_enable = pick_enable | ({2{pick_grant[picked]}} & head_enable[2*picked +: 2]);
      pick_write = pick_write | (pick_grant[picked] & head_write[picked]);
      pick_last = pick_last | (pick_grant[picked] & head_last[picked]);
    end
  end

  // grant pipeline

  reg         grant_read;
  reg  [3:0]  grant_warp;
  reg  [15:0] grant_onehot;
  reg  [7:0]  grant_reg;
  reg         grant_pair;
  reg         grant_chan;
  reg  [1:0]  grant_enable;
  reg  [5:0]  held_slot;
  reg  [1:0]  held_fmt;
  reg  [31:0] held_lanes;

  // grant register, cycle g
  always @(posedge clk) begin
    if (!rst_n) begin
      grant_read <= 1'b0;
      grant_retire <= 1'b0;
      ev_bank_stall <= 1'b0;
    end else begin
      grant_read <= pick_write;
      grant_retire <= pick_last;
      ev_bank_stall <= ~pick_any & (|bank_blocked);
    end
  end

  always @(posedge clk) begin
    grant_warp <= warp_index(pick_grant);
    grant_onehot <= pick_grant;
    grant_reg <= pick_reg;
    grant_pair <= pick_pair;
    grant_chan <= pick_chan;
    grant_enable <= pick_enable;
  end

  assign ev_retire = grant_retire;

  // take slot, format and lanes of the pick from its head buffer, cycle g+1
  integer held;

  always @* begin
    held_slot = 6'd0;
    held_fmt = 2'd0;
    held_lanes = 32'd0;
    for (held = 0; held < WARPS; held = held + 1) begin
      held_slot = held_slot | ({6{grant_onehot[held]}} & picked_slot[6*held +: 6]);
      held_fmt = held_fmt | ({2{grant_onehot[held]}} & picked_fmt[2*held +: 2]);
      held_lanes = held_lanes | ({32{grant_onehot[held]}} & picked_lanes[32*held +: 32]);
    end
  end

  // read request, cycle g+1
  always @(posedge clk) begin
    if (!rst_n)
      rq_valid <= 1'b0;
    else
      rq_valid <= grant_read;
  end

  always @(posedge clk) begin
    rq_slot <= held_slot;
    rq_pair <= grant_pair;
    rq_chan <= grant_chan;
    rq_fmt <= held_fmt;
    rq_enable <= grant_enable;
  end

  // Free the slot after its last read edge at the end of g+3.
  always @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_1 <= 1'b0;
      retire_valid_2 <= 1'b0;
    end else begin
      retire_valid_1 <= grant_retire;
      retire_valid_2 <= retire_valid_1;
    end
  end

  always @(posedge clk) begin
    retire_slot_1 <= held_slot;
    retire_slot_2 <= retire_slot_1;
  end

  // carry write fields to g+9
  reg  [WRITE_STAGES:1]            write_valid;
  reg  [INFO_BITS*WRITE_STAGES-1:0] write_info;
  reg                              write_out;

  always @(posedge clk) begin
    if (!rst_n)
      write_valid <= {WRITE_STAGES{1'b0}};
    else
      write_valid <= {write_valid[WRITE_STAGES-1:1], grant_read};
  end

  always @(posedge clk)
    write_info <= {write_info[INFO_BITS*(WRITE_STAGES-1)-1:0], grant_warp, grant_reg, held_lanes};

  // read data, assembly and output
  tru_drain_return u_return (
    .clk        (clk),
    .scan_en    (scan_en),
    .rs_valid   (rs_valid),
    .rs_data    (rs_data),
    .assemble   (write_valid[8]),
    .emit       (write_valid[9]),
    .write_data (rf_wr_data)
  );

  always @(posedge clk) begin
    if (!rst_n)
      write_out <= 1'b0;
    else
      write_out <= write_valid[9];
  end

  always @(posedge clk) begin
    rf_wr_warp <= write_info[INFO_BITS*8+40 +: 4];
    rf_wr_reg <= write_info[INFO_BITS*8+32 +: 8];
    rf_wr_mask <= write_info[INFO_BITS*8 +: 32];
  end

  assign rf_wr_valid = write_out;

  // Pulse ev_write in the cycle that the write is on the port, not at the pick.
  assign ev_write = rf_wr_valid;

endmodule
