// Record FIFO from the merge buffer on clk_ch to the record mover on clk_core.
module ppr_record_fifo (
  // CHANNEL SIDE
  input  logic        clk_ch,
  input  logic        ch_reset,
  input  logic        push,
  input  logic [63:0] push_record,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        clk_core_test,
  input  logic        core_reset,
  input  logic        test_enable,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_record,
  output logic [6:0]  core_count
);

  // CHANNEL SIDE RESET
  // Either side's reset reaches the other through a synchronizer, as a status
  // that outlasts the reset by fifteen cycles. A side clears its pointers
  // while it sees either status, one cycle after its own status rises, so
  // the other side is in reset when the jump to zero arrives and stays in
  // reset until that jump has settled.
  logic       ch_reset_status;
  logic       core_reset_status;
  logic       core_reset_seen;
  logic [3:0] ch_reset_hold;
  logic       ch_pointer_reset;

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

  // WRITE POINTER
  // The channel side never checks for room: the BIST issues a read only when
  // every record that it can cause has a free entry here.
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;

  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge clk_ch) begin
    if (ch_pointer_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push & !ch_reset) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // STORE
  logic        read_enable;
  logic [6:0]  read_pointer;
  logic [63:0] read_data;

  ppr_record_ram u_ram (
    .write_clock   (clk_ch),
    .write_enable  (push),
    .write_address (write_pointer[5:0]),
    .write_data    (push_record),
    .read_clock    (clk_core_test),
    .read_enable   (read_enable),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data)
  );

  // CORE SIDE RESET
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

  // WRITE POINTER SEEN BY THE CORE
  logic [6:0] write_gray_core;
  logic [6:0] write_pointer_core;

  ppr_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk      (clk_core),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  always_ff @(posedge clk_core) begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      write_pointer_core[bit_index] <= ^(write_gray_core >> bit_index);
    end
  end

  // READ AHEAD
  // The store and the head flops sit on the gated clock, so every step of the
  // read-ahead control waits for a cycle with test_enable high. pop is only
  // ever high in such a cycle.
  logic        read_in_flight;
  logic        arrival;
  logic        spare_valid;
  logic [63:0] spare_record;
  logic        head_from_store;
  logic        spare_from_store;
  logic        head_valid_next;
  logic        spare_valid_next;

  assign read_enable = test_enable & !core_side_reset & (write_pointer_core != read_pointer) & (pop | !(head_valid & (spare_valid | read_in_flight)));
  assign arrival = read_in_flight & test_enable;

  assign head_from_store = arrival & (!head_valid | (pop & !spare_valid));
  assign spare_from_store = arrival & (spare_valid ? pop : (head_valid & !pop));
  assign head_valid_next = spare_valid | arrival | (head_valid & !pop);
  assign spare_valid_next = head_valid & (spare_valid ? (arrival | !pop) : (arrival & !pop));

  always_ff @(posedge clk_core) begin
    if (core_side_reset) begin
      read_in_flight <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      read_in_flight <= read_enable | (read_in_flight & !test_enable);
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk_core_test) begin
    if (pop & spare_valid) begin
      head_record <= spare_record;
    end else if (head_from_store) begin
      head_record <= read_data;
    end
    if (spare_from_store) begin
      spare_record <= read_data;
    end
  end

  // READ AND POP POINTERS
  logic [6:0] pop_pointer;

  always_ff @(posedge clk_core) begin
    if (core_pointer_reset) begin
      read_pointer <= '0;
      pop_pointer <= '0;
    end else if (!core_reset) begin
      read_pointer <= read_pointer + {6'd0, read_enable};
      pop_pointer <= pop_pointer + {6'd0, pop};
    end
  end

  // CORE COUNT
  logic [6:0] occupancy;
  logic [6:0] occupancy_minus_one;

  assign occupancy = write_pointer_core - pop_pointer;
  assign occupancy_minus_one = occupancy - 7'd1;

  always_ff @(posedge clk_core) begin
    if (core_side_reset) begin
      core_count <= '0;
    end else if (pop) begin
      core_count <= occupancy_minus_one;
    end else begin
      core_count <= occupancy;
    end
  end

endmodule
