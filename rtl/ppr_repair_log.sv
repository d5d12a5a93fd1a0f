// Repair log: write queue, 256-entry store behind gate_log, and the register read.
module ppr_repair_log (
  input  logic        clk,
  input  logic        clk_analysis,
  input  logic        clk_log,
  input  logic        reset,
  input  logic        analysis_enable,
  input  logic        log_enable,
  input  logic        log_clear,

  // WRITE QUEUE
  input  logic        push,
  input  logic [23:0] push_entry,
  output logic        queue_full,
  output logic [2:0]  queue_count,
  output logic        log_full,
  output logic [8:0]  log_count,

  // REGISTER READ
  input  logic        read_request,
  input  logic [7:0]  read_index,
  output logic        read_ack,
  output logic [31:0] read_data
);

  logic        push_accepted;
  logic        pop;
  logic        pop_accepted;
  logic [7:0]  push_sequence;
  logic [31:0] queue [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        read_take;
  logic        read_issued;
  logic        read_capture;
  logic        read_zero;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  // COUNTS ON THE UNGATED CLOCK
  // A push counts only in a cycle in which the analysis region is clocked,
  // and a pop only in one in which the log region is clocked.
  assign push_accepted = push && analysis_enable;
  assign pop_accepted = pop && log_enable;
  assign queue_full = queue_count == 3'd4;
  assign log_full = log_count[8];

  // The sequence number of an entry is its place in the log since the last
  // clear, so it is also the SRAM address it is written to.
  assign push_sequence = log_clear ? 8'd0 : log_count[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      log_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push_accepted) - 3'(pop_accepted);
      if (log_clear) begin
        log_count <= 9'(push_accepted);
      end else begin
        log_count <= log_count + 9'(push_accepted);
      end
    end
  end

  // QUEUE STORE ON THE ANALYSIS CLOCK
  always_ff @(posedge clk_analysis) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk_analysis) begin
    if (push) begin
      queue[write_pointer] <= {push_sequence, push_entry};
    end
  end

  // LOG REGION
  // Queued writes go first, so a read sees every repair logged before it.
  assign pop = queue_count != 3'd0;
  assign read_take = !pop && read_request && !read_ack && !read_issued && !read_capture;

  always_ff @(posedge clk_log) begin
    if (reset) begin
      read_pointer <= '0;
      ram_enable <= 1'b0;
      read_issued <= 1'b0;
      read_capture <= 1'b0;
      read_ack <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      ram_enable <= pop || read_take;
      read_issued <= read_take;
      read_capture <= read_issued;
      if (read_capture) begin
        read_ack <= 1'b1;
      end else if (!read_request) begin
        read_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_log) begin
    ram_write <= pop;
    if (pop) begin
      ram_address <= queue[read_pointer][31:24];
      ram_write_data <= queue[read_pointer];
    end else begin
      ram_address <= read_index;
    end
    if (read_take) begin
      read_zero <= {1'b0, read_index} >= log_count;
    end
  end

  ppr_log_ram u_log_ram (
    .clk        (clk_log),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // An entry not yet written since the last clear reads 0.
  always_ff @(posedge clk_log) begin
    if (read_capture) begin
      read_data <= read_zero ? 32'd0 : ram_read_data;
    end
  end

endmodule
