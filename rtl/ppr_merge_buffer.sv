// Merge buffer folding the failing bursts of a row into one record.
module ppr_merge_buffer #(
  parameter int MERGE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        result_valid,
  input  logic [19:0] result_key,
  input  logic [31:0] result_mask,
  input  logic [8:0]  result_count,
  input  logic        result_row_last,
  input  logic        result_retest,
  output logic        record_push,
  output logic [63:0] record_data,
  output logic        busy
);

  localparam int LAST = MERGE_DEPTH - 1;

  // ENTRIES
  // Entries are kept in age order from slot 0 and close up when one leaves,
  // so the oldest entry is always slot 0 and the valid bits form a thermometer.
  logic [MERGE_DEPTH-1:0] slot_valid;
  logic [19:0]            slot_key [MERGE_DEPTH];
  logic [31:0]            slot_mask [MERGE_DEPTH];
  logic [8:0]             slot_count [MERGE_DEPTH];
  logic [MERGE_DEPTH-1:0] slot_retest;

  // UPDATE STAGE
  logic                   update_valid;
  logic [19:0]            update_key;
  logic [31:0]            update_mask;
  logic [8:0]             update_count;
  logic                   update_retest;
  logic [MERGE_DEPTH-1:0] update_hit;
  logic [MERGE_DEPTH-1:0] update_from;      // slots at or above the hit

  // UPDATE DECISION
  // The decision is taken in the lookup cycle and held in flops, because
  // it steers every slot of the buffer.
  logic                   allocate;
  logic                   evict_oldest;
  logic                   remove_hit;
  logic                   direct_out;
  logic                   merge_in_place;

  // SLOT STEERING
  logic                   full;
  logic [MERGE_DEPTH-1:0] first_free;
  logic [MERGE_DEPTH-1:0] allocation_slot;
  logic [MERGE_DEPTH-1:0] shift;
  logic [MERGE_DEPTH-1:0] fill;
  logic [MERGE_DEPTH-1:0] merge_here;

  assign full = slot_valid[LAST];

  for (genvar slot = 0; slot < MERGE_DEPTH; slot++) begin : g_decision
    if (slot == 0) begin : g_first
      assign first_free[slot] = !slot_valid[slot];
    end else begin : g_other
      assign first_free[slot] = !slot_valid[slot] & slot_valid[slot-1];
    end
    assign shift[slot] = evict_oldest | (remove_hit & update_from[slot]);
    assign fill[slot] = allocate & !evict_oldest & first_free[slot];
    assign merge_here[slot] = merge_in_place & update_hit[slot];
  end

  assign allocation_slot = full ? {1'b1, {LAST{1'b0}}} : first_free;

  // SLOT UPDATE
  logic [19:0] above_key [MERGE_DEPTH];
  logic [31:0] above_mask [MERGE_DEPTH];
  logic [8:0]  above_count [MERGE_DEPTH];
  logic [MERGE_DEPTH-1:0] above_retest;
  logic [MERGE_DEPTH-1:0] above_valid;
  logic [8:0]  merged_count [MERGE_DEPTH];

  for (genvar slot = 0; slot < MERGE_DEPTH; slot++) begin : g_slot
    logic [9:0] sum;

    if (slot == LAST) begin : g_top
      assign above_key[slot] = update_key;
      assign above_mask[slot] = update_mask;
      assign above_count[slot] = update_count;
      assign above_retest[slot] = update_retest;
      assign above_valid[slot] = allocate;
    end else begin : g_below
      assign above_key[slot] = slot_key[slot+1];
      assign above_mask[slot] = slot_mask[slot+1];
      assign above_count[slot] = slot_count[slot+1];
      assign above_retest[slot] = slot_retest[slot+1];
      assign above_valid[slot] = slot_valid[slot+1];
    end

    // A count saturates at 511; 511 plus a full burst still fits ten bits.
    assign sum = {1'b0, slot_count[slot]} + {1'b0, update_count};
    assign merged_count[slot] = sum[9] ? 9'h1FF : sum[8:0];

    always_ff @(posedge clk) begin
      if (shift[slot]) begin
        slot_key[slot] <= above_key[slot];
        slot_mask[slot] <= above_mask[slot];
        slot_count[slot] <= above_count[slot];
        slot_retest[slot] <= above_retest[slot];
      end else if (fill[slot]) begin
        slot_key[slot] <= update_key;
        slot_mask[slot] <= update_mask;
        slot_count[slot] <= update_count;
        slot_retest[slot] <= update_retest;
      end else if (merge_here[slot]) begin
        slot_mask[slot] <= slot_mask[slot] | update_mask;
        slot_count[slot] <= merged_count[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[slot] <= 1'b0;
      end else if (shift[slot]) begin
        slot_valid[slot] <= above_valid[slot];
      end else if (fill[slot]) begin
        slot_valid[slot] <= 1'b1;
      end
    end
  end

  // LOOKUP
  // The lookup runs against the slots before this cycle's update, so its hit
  // vector is moved with the update: entries that close up move down, a
  // removed entry drops out, and a burst of the row just allocated hits the
  // new slot. The same is done to the thermometer of the hit, which the
  // update needs early.
  logic [MERGE_DEPTH-1:0] lookup_match;
  logic [MERGE_DEPTH-1:0] match_from;
  logic [MERGE_DEPTH-1:0] lookup_moved;
  logic [MERGE_DEPTH-1:0] moved_from;
  logic [MERGE_DEPTH-1:0] allocation_from;
  logic [MERGE_DEPTH-1:0] lookup_hit;
  logic [MERGE_DEPTH-1:0] lookup_from;
  logic                   lookup_hit_any;
  logic                   match_removed;
  logic                   same_row;

  for (genvar slot = 0; slot < MERGE_DEPTH; slot++) begin : g_lookup
    assign lookup_match[slot] = slot_valid[slot] & (slot_key[slot] == result_key);
    assign match_from[slot] = |lookup_match[slot:0];
    if (slot == LAST) begin : g_top
      assign lookup_moved[slot] = !shift[slot] & lookup_match[slot];
      assign moved_from[slot] = !match_removed & match_from[slot];
      assign allocation_from[slot] = 1'b1;
    end else begin : g_below
      assign lookup_moved[slot] = shift[slot] ? lookup_match[slot+1] : lookup_match[slot];
      assign moved_from[slot] = !match_removed & (shift[slot] ? match_from[slot+1] : match_from[slot]);
      assign allocation_from[slot] = !full & !slot_valid[slot];
    end
  end

  assign same_row = update_key == result_key;
  assign match_removed = (same_row & remove_hit) | (evict_oldest & lookup_match[0]);
  assign lookup_hit = (same_row & allocate) ? allocation_slot : lookup_moved;
  assign lookup_from = (same_row & allocate) ? allocation_from : moved_from;
  assign lookup_hit_any = (same_row & allocate) | ((|lookup_match) & !match_removed);

  // NEXT DECISION
  logic result_fail;
  logic full_after;

  assign result_fail = |result_mask;
  assign full_after = shift[LAST] ? allocate : (slot_valid[LAST] | fill[LAST]);

  always_ff @(posedge clk) begin
    update_key <= result_key;
    update_mask <= result_mask;
    update_count <= result_count;
    update_retest <= result_retest;
    update_hit <= lookup_hit;
    update_from <= lookup_from;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      allocate <= 1'b0;
      evict_oldest <= 1'b0;
      remove_hit <= 1'b0;
      direct_out <= 1'b0;
      merge_in_place <= 1'b0;
    end else begin
      update_valid <= result_valid;
      allocate <= result_valid & result_fail & !result_row_last & !lookup_hit_any;
      evict_oldest <= result_valid & result_fail & !lookup_hit_any & full_after;
      remove_hit <= result_valid & result_row_last & lookup_hit_any;
      direct_out <= result_valid & result_fail & result_row_last & !lookup_hit_any;
      merge_in_place <= result_valid & !result_row_last & lookup_hit_any;
    end
  end

  // RECORD PARTS
  // The entry part and the burst part are only gathered here; the next stage
  // adds them, which keeps the adder out of the update cycle.
  logic [31:0] chosen_mask;
  logic [8:0]  chosen_count;
  logic        assembly_valid;
  logic [19:0] assembly_key;
  logic [31:0] assembly_entry_mask;
  logic [8:0]  assembly_entry_count;
  logic [31:0] assembly_burst_mask;
  logic [8:0]  assembly_burst_count;
  logic        assembly_retest;
  logic        assembly_partial;

  always_comb begin
    chosen_mask = '0;
    chosen_count = '0;
    for (int slot = 0; slot < MERGE_DEPTH; slot++) begin
      chosen_mask = chosen_mask | (slot_mask[slot] & {32{update_hit[slot]}});
      chosen_count = chosen_count | (slot_count[slot] & {9{update_hit[slot]}});
    end
  end

  // A failing last read of a new row in a full buffer gives two records, the
  // oldest entry and the burst. The burst waits in the hold, and every record
  // after it goes through the hold until a cycle without a record empties it.
  logic        event_valid;
  logic [19:0] event_key;
  logic [31:0] event_entry_mask;
  logic [8:0]  event_entry_count;
  logic [31:0] event_burst_mask;
  logic [8:0]  event_burst_count;
  logic        event_retest;
  logic        event_partial;
  logic        second_valid;
  logic        hold_valid;
  logic [19:0] hold_key;
  logic [31:0] hold_entry_mask;
  logic [8:0]  hold_entry_count;
  logic [31:0] hold_burst_mask;
  logic [8:0]  hold_burst_count;
  logic        hold_retest;
  logic        hold_partial;
  logic        hold_next;

  assign event_valid = remove_hit | evict_oldest | direct_out;
  assign second_valid = evict_oldest & direct_out;

  always_comb begin
    if (evict_oldest) begin
      event_key = slot_key[0];
      event_entry_mask = slot_mask[0];
      event_entry_count = slot_count[0];
      event_burst_mask = '0;
      event_burst_count = '0;
      event_retest = slot_retest[0];
    end else begin
      event_key = update_key;
      event_entry_mask = chosen_mask & {32{remove_hit}};
      event_entry_count = chosen_count & {9{remove_hit}};
      event_burst_mask = update_mask;
      event_burst_count = update_count;
      event_retest = update_retest;
    end
    event_partial = evict_oldest;
  end

  assign hold_next = hold_valid ? event_valid : second_valid;

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      assembly_key <= hold_key;
      assembly_entry_mask <= hold_entry_mask;
      assembly_entry_count <= hold_entry_count;
      assembly_burst_mask <= hold_burst_mask;
      assembly_burst_count <= hold_burst_count;
      assembly_retest <= hold_retest;
      assembly_partial <= hold_partial;
    end else begin
      assembly_key <= event_key;
      assembly_entry_mask <= event_entry_mask;
      assembly_entry_count <= event_entry_count;
      assembly_burst_mask <= event_burst_mask;
      assembly_burst_count <= event_burst_count;
      assembly_retest <= event_retest;
      assembly_partial <= event_partial;
    end
    if (second_valid) begin
      hold_key <= update_key;
      hold_entry_mask <= '0;
      hold_entry_count <= '0;
      hold_burst_mask <= update_mask;
      hold_burst_count <= update_count;
      hold_retest <= update_retest;
      hold_partial <= 1'b0;
    end else begin
      hold_key <= event_key;
      hold_entry_mask <= event_entry_mask;
      hold_entry_count <= event_entry_count;
      hold_burst_mask <= event_burst_mask;
      hold_burst_count <= event_burst_count;
      hold_retest <= event_retest;
      hold_partial <= event_partial;
    end
  end

  // RECORD
  logic [9:0] record_sum;
  logic [8:0] record_count;

  assign record_sum = {1'b0, assembly_entry_count} + {1'b0, assembly_burst_count};
  assign record_count = record_sum[9] ? 9'h1FF : record_sum[8:0];

  always_ff @(posedge clk) begin
    record_data <= {&record_count, assembly_partial, assembly_retest, record_count, assembly_entry_mask | assembly_burst_mask, assembly_key};
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      assembly_valid <= 1'b0;
      hold_valid <= 1'b0;
      record_push <= 1'b0;
    end else begin
      assembly_valid <= hold_valid | event_valid;
      hold_valid <= hold_next;
      record_push <= assembly_valid;
    end
  end

  assign busy = slot_valid[0] | update_valid | hold_valid | assembly_valid | record_push;

endmodule
