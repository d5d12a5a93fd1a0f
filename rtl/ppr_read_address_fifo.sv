// Read-address FIFO from the BIST on clk_core to compare on clk_ch.
module ppr_read_address_fifo (
  // CORE SIDE
  input  logic        clk_core,
  input  logic        clk_core_test,
  input  logic        core_reset,
  input  logic        test_enable,
  input  logic        push,
  input  logic [45:0] push_entry,
  output logic [5:0]  core_count,
  output logic        core_full,

  // CHANNEL SIDE
  input  logic        clk_ch,
  input  logic        ch_reset,
  input  logic        pop,
  output logic        head_valid,
  output logic [45:0] head_entry
);

  // CORE SIDE RESET
  // Either side's reset reaches the other through a synchronizer, as a status
  // that outlasts the reset by fifteen cycles. A side clears its pointers
  // while it sees either status, one cycle after its own status rises, so
  // the other side is in reset when the jump to zero arrives and stays in
  // reset until that jump has settled.
  logic       core_reset_status;
  logic       ch_reset_status;
  logic       ch_reset_seen;
  logic [3:0] core_reset_hold;
  logic       core_pointer_reset;
  logic       core_side_reset;

  ppr_sync u_ch_status_sync (
    .clk      (clk_core),
    .data_in  (ch_reset_status),
    .data_out (ch_reset_seen)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_reset_hold <= '1;
    end else if (core_reset_hold != 4'd0) begin
      core_reset_hold <= core_reset_hold - 4'd1;
    end
    core_reset_status <= core_reset | (core_reset_hold != 4'd0);
  end

  assign core_pointer_reset = core_reset_status | ch_reset_seen;
  assign core_side_reset = core_reset | core_pointer_reset;

  // WRITE POINTER
  logic       push_counted;
  logic [5:0] write_pointer;
  logic [5:0] write_pointer_next;
  logic [5:0] write_gray;

  assign push_counted = push & test_enable;
  assign write_pointer_next = write_pointer + 6'd1;

  always_ff @(posedge clk_core) begin
    if (core_pointer_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push_counted & !core_reset) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // POP POINTER SEEN BY THE CORE
  logic [5:0] pop_gray;
  logic [5:0] pop_gray_core;
  logic [5:0] pop_pointer_core;
  logic [5:0] occupancy;
  logic [5:0] occupancy_plus_one;

  ppr_sync #(
    .WIDTH (6)
  ) u_pop_sync (
    .clk      (clk_core),
    .data_in  (pop_gray),
    .data_out (pop_gray_core)
  );

  always_ff @(posedge clk_core) begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      pop_pointer_core[bit_index] <= ^(pop_gray_core >> bit_index);
    end
  end

  // CORE COUNT
  // The count lags the pops by the synchronizer and the conversion, so it can
  // only overstate. A push of this cycle is added late, through one mux.
  // While this side is in reset the FIFO reads full, so that no push is lost
  // and the channel clock is kept running until both sides are out.
  assign occupancy = write_pointer - pop_pointer_core;
  assign occupancy_plus_one = occupancy + 6'd1;

  always_ff @(posedge clk_core) begin
    if (core_side_reset) begin
      core_count <= 6'd32;
      core_full <= 1'b1;
    end else if (push_counted) begin
      core_count <= occupancy_plus_one;
      core_full <= occupancy_plus_one[5];
    end else begin
      core_count <= occupancy;
      core_full <= occupancy[5];
    end
  end

  // STORE
  logic        read_enable;
  logic [5:0]  read_pointer;
  logic [45:0] read_data;

  ppr_read_address_ram u_ram (
    .write_clock   (clk_core_test),
    .write_enable  (push),
    .write_address (write_pointer[4:0]),
    .write_data    (push_entry),
    .read_clock    (clk_ch),
    .read_enable   (read_enable),
    .read_address  (read_pointer[4:0]),
    .read_data     (read_data)
  );

  // CHANNEL SIDE RESET
  logic       core_reset_seen;
  logic [3:0] ch_reset_hold;
  logic       ch_pointer_reset;
  logic       ch_side_reset;

  ppr_sync u_core_status_sync (
    .clk      (clk_ch),
    .data_in  (core_reset_status),
    .data_out (core_reset_seen)
  );

  always_ff @(posedge clk_ch) begin
    if (ch_reset) begin
      ch_reset_hold <= '1;
    end else if (ch_reset_hold != 4'd0) begin
      ch_reset_hold <= ch_reset_hold - 4'd1;
    end
    ch_reset_status <= ch_reset | (ch_reset_hold != 4'd0);
  end

  assign ch_pointer_reset = ch_reset_status | core_reset_seen;
  assign ch_side_reset = ch_reset | ch_pointer_reset;

  // WRITE POINTER SEEN BY THE CHANNEL
  logic [5:0] write_gray_ch;
  logic [5:0] write_pointer_ch;

  ppr_sync #(
    .WIDTH (6)
  ) u_write_sync (
    .clk      (clk_ch),
    .data_in  (write_gray),
    .data_out (write_gray_ch)
  );

  always_ff @(posedge clk_ch) begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      write_pointer_ch[bit_index] <= ^(write_gray_ch >> bit_index);
    end
  end

  // READ AHEAD
  // The store has registered reads, so up to two entries are held in flops:
  // the head and one spare. A read is issued only when the entry has a flop
  // waiting for it in the cycle after, so compare can pop every cycle.
  logic        read_in_flight;
  logic        spare_valid;
  logic [45:0] spare_entry;
  logic        head_from_store;
  logic        spare_from_store;
  logic        head_valid_next;
  logic        spare_valid_next;

  assign read_enable = !ch_side_reset & (write_pointer_ch != read_pointer) & (pop | !(head_valid & (spare_valid | read_in_flight)));

  assign head_from_store = read_in_flight & (!head_valid | (pop & !spare_valid));
  assign spare_from_store = read_in_flight & (spare_valid ? pop : (head_valid & !pop));
  assign head_valid_next = spare_valid | read_in_flight | (head_valid & !pop);
  assign spare_valid_next = head_valid & (spare_valid ? (read_in_flight | !pop) : (read_in_flight & !pop));

  always_ff @(posedge clk_ch) begin
    if (ch_side_reset) begin
      read_in_flight <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      read_in_flight <= read_enable;
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (pop & spare_valid) begin
      head_entry <= spare_entry;
    end else if (head_from_store) begin
      head_entry <= read_data;
    end
    if (spare_from_store) begin
      spare_entry <= read_data;
    end
  end

  // READ AND POP POINTERS
  // The Gray copy of the pop pointer follows the binary one a cycle late, so
  // the busy flag of the channel always reaches the core before the pop does.
  logic [5:0] pop_pointer;

  always_ff @(posedge clk_ch) begin
    if (ch_pointer_reset) begin
      read_pointer <= '0;
      pop_pointer <= '0;
      pop_gray <= '0;
    end else if (!ch_reset) begin
      read_pointer <= read_pointer + {5'd0, read_enable};
      pop_pointer <= pop_pointer + {5'd0, pop};
      pop_gray <= pop_pointer ^ (pop_pointer >> 1);
    end
  end

endmodule
