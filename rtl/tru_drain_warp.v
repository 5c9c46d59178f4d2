// Per-warp order list and head buffer

module tru_drain_warp (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  bank_busy,
  input  wire        grant,
  input  wire        last_popped,

  input  wire        alloc_hit,
  input  wire [5:0]  alloc_slot,
  input  wire [55:0] new_entry,
  input  wire        new_complete,
  input  wire        new_write,
  input  wire        new_last,

  input  wire        fill_push,
  input  wire        fill_refill,
  input  wire [5:0]  refill_next,
  input  wire [55:0] fill_entry,
  input  wire        fill_complete,
  input  wire        fill_write,
  input  wire        fill_last,

  input  wire        done_valid,
  input  wire [5:0]  done_slot,

  output reg  [5:0]  list_head,
  output reg  [5:0]  list_tail,
  output wire        list_ready,
  output wire        link_write,
  output wire        late_bypass,

  output wire        eligible,
  output wire        bank_blocked,
  output wire [5:0]  picked_slot,
  output wire [7:0]  head_reg,
  output wire        head_pair,
  output wire        head_chan,
  output wire [1:0]  picked_fmt,
  output wire [1:0]  head_enable,
  output wire [31:0] picked_lanes,
  output wire        head_write,
  output wire        head_last
);

  // Head buffer, two entries used in turn. An entry holds slot [5:0], register [13:6], units
  // [17:14], format [19:18], chmask [23:20] and lanes [55:24].
  reg  [1:0]  count;
  reg         head;
  reg  [55:0] entry_0;
  reg  [55:0] entry_1;
  reg         complete_0;
  reg         complete_1;
  reg         front_ready;
  reg         front_write;
  reg         front_last;
  reg  [3:0]  front_banks;

  // queued part of the list
  reg         list_empty;

  wire        front_valid;
  wire        picked_head;
  wire        back_valid;
  wire [3:0]  front_chmask;
  wire [3:0]  back_units;
  wire        back_complete;
  wire        back_write;
  wire        back_last;
  wire [3:0]  back_banks;
  wire [3:0]  push_banks;
  wire [1:0]  back_bank;
  wire        write_index;
  wire [3:0]  front_units;
  wire [3:0]  units_left;
  wire [1:0]  unit_index;
  wire        bank_busy_now;
  wire        pop;
  wire        advance;
  wire        bypass;
  wire        append;
  wire        push;
  wire [55:0] push_entry;
  wire        push_complete;
  wire        push_write;
  wire        push_last;
  wire [5:0]  head_now;
  wire        refill_take;
  wire        hit_0;
  wire        hit_1;
  wire        front_hit;
  wire        back_hit;
  wire        single;

  assign front_valid = |count;
  assign back_valid = count[1];
  assign back_units = head ? entry_0[17:14] : entry_1[17:14];
  assign back_complete = head ? complete_0 : complete_1;
  assign write_index = head ^ front_valid;

  // front entry fields
  assign head_reg = head ? entry_1[13:6] : entry_0[13:6];
  assign front_units = head ? entry_1[17:14] : entry_0[17:14];
  assign front_chmask = head ? entry_1[23:20] : entry_0[23:20];

  // Give slot, format and lanes of the last pick from its entry in the cycle after the pick. A pop
  // leaves that entry in place for at least this cycle, and a step changes only units and register.
  // After a pop the picked entry is the one behind the new front.
  assign picked_head = head ^ last_popped;
  assign picked_slot = picked_head ? entry_1[5:0] : entry_0[5:0];
  assign picked_fmt = picked_head ? entry_1[19:18] : entry_0[19:18];
  assign picked_lanes = picked_head ? entry_1[55:24] : entry_0[55:24];

  // decode the next register
  assign units_left = front_units & (front_units - 4'd1);
  assign unit_index[0] = ~front_units[0] & (front_units[1] | ~front_units[2]);
  assign unit_index[1] = ~front_units[0] & ~front_units[1];
  assign head_pair = unit_index[1];
  assign head_chan = unit_index[0];
  assign head_enable = unit_index[1] ? front_chmask[3:2] : front_chmask[1:0];
  assign head_write = front_write;
  assign head_last = front_last;

  // Check the bank against a one-hot copy of the next register's bank, kept empty for a slot that
  // writes nothing, so that eligibility starts from flops.
  assign bank_busy_now = |(front_banks & bank_busy);
  assign eligible = front_ready & ~bank_busy_now;
  assign bank_blocked = front_ready & bank_busy_now;

  assign pop = grant & front_last;
  assign advance = grant & ~front_last;

  // Keep the next queued slot in the buffer or on its way. A pick that pops the front takes
  // the list head into the refill read of the same cycle, and the entry lands in the next,
  // so a warp with a queued slot always holds two entries, counting a fill in flight.
  assign refill_take = pop & ~list_empty;

  // Bypass a new slot into the buffer when nothing is queued ahead of it and it has room.
  // A full buffer that pops in this cycle takes the slot one cycle late through the fill
  // stage, which is free because only this warp pops and it has no refill to make.
  assign bypass = alloc_hit & list_empty & ~back_valid & ~fill_push;
  assign late_bypass = alloc_hit & list_empty & ~bypass & pop;
  assign append = alloc_hit & ~bypass & ~late_bypass;
  assign link_write = append & ~list_empty;
  assign list_ready = ~list_empty;

  // take the entry from the fill stage or from the allocation register
  assign push = bypass | fill_push;
  assign push_entry = ({56{fill_push}} & fill_entry) | ({56{bypass}} & new_entry);
  assign push_complete = fill_push ? fill_complete : new_complete;
  assign push_write = fill_push ? fill_write : new_write;
  assign push_last = fill_push ? fill_last : new_last;

  assign back_write = |back_units;
  assign back_bank = head ? entry_0[7:6] : entry_1[7:6];
  assign back_banks = {4{back_write}} & (4'd1 << back_bank);
  assign push_banks = {4{push_write}} & (4'd1 << push_entry[7:6]);
  assign back_last = ~|(back_units & (back_units - 4'd1));
  assign hit_0 = done_valid & (done_slot == entry_0[5:0]);
  assign hit_1 = done_valid & (done_slot == entry_1[5:0]);
  assign front_hit = head ? hit_1 : hit_0;
  assign back_hit = head ? hit_0 : hit_1;

  // update occupancy and the front flags
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      front_ready <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      head <= head ^ pop;
      if (pop)
        front_ready <= back_valid ? (back_complete | back_hit) : (push & push_complete);
      else if (front_valid)
        front_ready <= front_ready | front_hit;
      else
        front_ready <= push & push_complete;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      front_write <= back_valid ? back_write : push_write;
      front_last <= back_valid ? back_last : push_last;
      front_banks <= back_valid ? back_banks : push_banks;
    end else if (advance) begin
      front_last <= ~|(units_left & (units_left - 4'd1));
      front_banks <= {front_banks[2:0], front_banks[3]};
    end else if (!front_valid) begin
      front_write <= push_write;
      front_last <= push_last;
      front_banks <= push_banks;
    end
  end

  // load, step or mark each entry
  always @(posedge clk) begin
    if (push & ~write_index) begin
      entry_0 <= push_entry;
      complete_0 <= push_complete;
    end else begin
      complete_0 <= complete_0 | hit_0;
      if (advance & ~head) begin
        entry_0[17:14] <= units_left;
        entry_0[13:6] <= head_reg + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (push & write_index) begin
      entry_1 <= push_entry;
      complete_1 <= push_complete;
    end else begin
      complete_1 <= complete_1 | hit_1;
      if (advance & head) begin
        entry_1[17:14] <= units_left;
        entry_1[13:6] <= head_reg + 8'd1;
      end
    end
  end

  // Advance the list pointers. The head register is one refill behind while the warp's own
  // refill is in the fill stage, and the next slot of that refill is the head then.
  assign head_now = fill_refill ? refill_next : list_head;
  assign single = head_now == list_tail;

  always @(posedge clk) begin
    if (!rst_n)
      list_empty <= 1'b1;
    else if (refill_take)
      list_empty <= single & ~append;
    else if (append)
      list_empty <= 1'b0;
  end

  always @(posedge clk) begin
    if (append & list_empty)
      list_head <= alloc_slot;
    else
      list_head <= head_now;
  end

  always @(posedge clk) begin
    if (append)
      list_tail <= alloc_slot;
  end

endmodule
