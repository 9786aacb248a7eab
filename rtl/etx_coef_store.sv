// Coefficient store between the lane front and the binarizer. It holds
// sixteen slots of sixteen entries, each slot a nonzero bitmap and a row of
// levels. A block takes slots in ring order as its writes need them and gives
// them back when the binarizer releases it. A 4x4 block takes one slot. An
// 8x8 block keeps each of its four CAVLC 4x4 parts (positions 4i+k) in a
// slot of its own, k after the block's first, so a part is written as soon
// as one slot is free, and four 8x8 blocks or sixteen 4x4 blocks fit.
//
// A part's levels are written as the front decodes them, by rank: rank 0 is
// the part's highest nonzero position, as in CAVLC's level order. Its
// positions arrive apart, as bits of the part's bitmap. The binarizer reads a
// block's levels from the highest position down, which is each part's rank
// order, so a count of the reads of each part gives the entry. The bitmap
// leaves in the block's own position order.
module etx_coef_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        clock_on,
  output logic        clock_needed,

  // Write port
  input  logic        cw_valid,
  output logic        cw_ready,
  input  logic        cw_close,
  input  logic        cw_8x8,
  input  logic [1:0]  cw_part,
  input  logic        cw_level_valid,
  input  logic [3:0]  cw_rank,
  input  logic [15:0] cw_level,
  input  logic [15:0] cw_mask,

  // Read port, oldest closed block
  output logic        block_ready,
  output logic [63:0] block_bitmap,
  input  logic        read_enable,
  input  logic [5:0]  read_pos,
  output logic [15:0] read_level,
  input  logic        release_block
);

  logic [15:0] bitmap [16];
  logic [15:0] level [256];
  logic [1:0]  block_span [16];
  logic [15:0] block_8x8;
  logic [3:0]  write_base;
  logic [2:0]  owned;
  logic [3:0]  read_base;
  logic [4:0]  used;
  logic [4:0]  closed;

  // Slot claim for a write
  logic [2:0] write_offset;
  logic [2:0] claim;
  logic [5:0] used_after_claim;
  logic       room;
  logic [3:0] write_slot;
  logic       write_fire;
  logic       close_fire;
  logic       close_block;

  // An 8x8 block's part k (positions 4i+k) lies in its slot k, bit i of
  // the bitmap; a 4x4 block is part 0
  assign write_offset = {1'b0, cw_part};
  assign claim = (write_offset >= owned) ? (write_offset + 3'd1 - owned) : 3'd0;
  assign used_after_claim = {1'b0, used} + {3'b0, claim};
  assign room = used_after_claim <= 6'd16;
  assign write_slot = write_base + {2'b0, write_offset[1:0]};

  assign cw_ready = clock_on && (cw_close || room);
  assign write_fire = cw_valid && cw_ready && !cw_close;
  assign close_fire = cw_valid && cw_ready && cw_close;

  // A close with no coefficient written makes no block
  assign close_block = close_fire && (owned != 3'd0);

  // Head block
  logic [1:0] head_span;
  logic [3:0] head_slot_1;
  logic [3:0] head_slot_2;
  logic [3:0] head_slot_3;
  logic [2:0] head_slots;

  assign head_span = block_span[read_base];
  assign head_slot_1 = read_base + 4'd1;
  assign head_slot_2 = read_base + 4'd2;
  assign head_slot_3 = read_base + 4'd3;
  assign head_slots = {1'b0, head_span} + 3'd1;

  logic        head_8x8;
  logic [15:0] head_bits [4];

  assign head_8x8 = block_8x8[read_base];
  assign head_bits[0] = bitmap[read_base];
  assign head_bits[1] = (head_span >= 2'd1) ? bitmap[head_slot_1] : 16'd0;
  assign head_bits[2] = (head_span >= 2'd2) ? bitmap[head_slot_2] : 16'd0;
  assign head_bits[3] = (head_span == 2'd3) ? bitmap[head_slot_3] : 16'd0;

  assign block_ready = clock_on && (closed != 5'd0);

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      block_bitmap[position] = head_8x8 ? head_bits[position % 4][position / 4]
                                        : head_bits[position / 16][position % 16];
    end
  end

  // Slots freed by a release
  logic [15:0] release_clear;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      release_clear[slot] = release_block && (4'(4'(slot) - read_base) <= {2'b0, head_span});
    end
  end

  // Bitmaps
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (rst || release_clear[slot]) begin
        bitmap[slot] <= 16'd0;
      end else if (write_fire && (write_slot == 4'(slot))) begin
        bitmap[slot] <= bitmap[slot] | cw_mask;
      end
    end
  end

  // Levels, qualified by the bitmaps so they need no reset
  always_ff @(posedge clk) begin
    if (write_fire && cw_level_valid) begin
      level[{write_slot, cw_rank}] <= cw_level;
    end
  end

  // Read data register
  // Reads so far of each part of the head block
  logic [3:0] read_count [4];
  logic [1:0] read_part;
  logic [3:0] read_slot;
  logic [3:0] read_index;

  assign read_part = head_8x8 ? read_pos[1:0] : 2'd0;
  assign read_slot = read_base + {2'b0, read_part};
  assign read_index = read_count[read_part];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (rst || release_block) begin
        read_count[part] <= 4'd0;
      end else if (read_enable && (read_part == 2'(part))) begin
        read_count[part] <= read_count[part] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_level <= level[{read_slot, read_index}];
    end
  end

  // Ring pointers and counts
  logic [4:0] used_claimed;
  logic [4:0] used_released;

  assign used_claimed = write_fire ? used_after_claim[4:0] : used;
  assign used_released = release_block ? {2'b0, head_slots} : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_base <= 4'd0;
      owned <= 3'd0;
      read_base <= 4'd0;
      used <= 5'd0;
      closed <= 5'd0;
    end else begin
      used <= used_claimed - used_released;

      if (close_fire) begin
        owned <= 3'd0;
      end else if (write_fire && (claim != 3'd0)) begin
        owned <= write_offset + 3'd1;
      end

      if (close_block) begin
        write_base <= write_base + {1'b0, owned};
      end

      if (release_block) begin
        read_base <= read_base + {1'b0, head_slots};
      end

      if (close_block && !release_block) begin
        closed <= closed + 5'd1;
      end else if (!close_block && release_block) begin
        closed <= closed - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (rst) begin
        block_span[slot] <= 2'd0;
        block_8x8[slot] <= 1'b0;
      end else if (close_block && (write_base == 4'(slot))) begin
        block_span[slot] <= 2'(owned - 3'd1);
        block_8x8[slot] <= cw_8x8;
      end
    end
  end

  assign clock_needed = cw_valid || (closed != 5'd0);

  // Checks, held off until rst is known
  read_needs_block: assert property (@(posedge clk)
    (rst !== 1'b0) || !(read_enable || release_block) || (closed != 5'd0));

  // A read names a nonzero position of the head block
  read_in_bitmap: assert property (@(posedge clk)
    (rst !== 1'b0) || !read_enable || block_bitmap[read_pos]);

endmodule
