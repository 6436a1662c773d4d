// Descriptor and start-state queues of the slice, with the job offer to the reuse pipeline.
module gfe_slice_intake
  import gfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] position,                          // row position, slice_id[1:0]

  // ROW BUS COMMANDS
  input  logic cmd_valid,
  input  logic [ROW_SLICES-1:0] cmd_dest,
  input  logic [CMD_BITS-1:0] cmd_data,

  // LINES WRITTEN
  input  logic line_valid,
  input  logic [2:0] line_slot,
  input  logic [2:0] line_number,

  // JOBS
  output logic job_valid,
  input  logic job_ready,
  output logic [2:0] job_slot,
  output logic [1:0] job_topology,
  output logic job_wide,
  output logic job_restart_en,
  output logic [31:0] job_restart,
  output logic [7:0] job_count,
  output logic [4:0] job_offset,
  output logic job_continued,
  output logic job_keep,
  output logic [7:0] job_instances,

  // BATCH BEING WRITTEN
  input  logic result_done,
  output logic [1:0] result_topology,

  // BATCH BEING DRAINED
  input  logic drain_done,
  output logic [11:0] drain_tag,
  output logic [1:0] drain_topology,
  output logic drain_continued,
  output logic drain_wide,
  output logic [7:0] drain_count,
  output logic [7:0] drain_instances,
  output logic [15:0] drain_first_instance,

  // START STATE OF THE DRAINED BATCH
  output logic start_valid,
  output logic [1:0] start_carried,
  output logic start_parity,
  output logic [31:0] start_carry0,
  output logic [31:0] start_carry1
);

  localparam int ENTRIES = 8;

  // COMMAND REGISTER
  // A command is registered before it reaches the queues, so the row-bus ports drive one
  // flop each. Its lines are marked from the cycle after that, which is still before the
  // upper half of its first line is written.
  logic cmd_take;
  logic command_valid;
  logic [CMD_BITS-1:0] command;
  logic descriptor_push;
  logic start_push;

  assign cmd_take = cmd_valid && cmd_dest[position];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_take;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      command <= cmd_data;
    end
  end

  assign descriptor_push = command_valid && !command[127];
  assign start_push = command_valid && command[127];

  // LINES NEEDED
  logic [8:0] index_end;
  logic [3:0] lines_needed;
  logic [7:0] need_mask;

  assign index_end = {4'd0, command[79:75]} + {1'b0, command[87:80]};
  assign lines_needed = command[121] ? 4'((index_end + 9'd15) >> 4) : 4'((index_end + 9'd31) >> 5);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      need_mask[k] = !command[72] && (4'(k) < lines_needed);
    end
  end

  // DESCRIPTOR QUEUE
  logic [2:0] write_pointer;
  logic [2:0] job_pointer;
  logic [2:0] result_pointer;
  logic [2:0] drain_pointer;
  logic [ENTRIES-1:0] queued;                           // not yet taken by the reuse pipeline
  logic [ENTRIES-1:0][7:0] lines_seen;
  logic [ENTRIES-1:0][7:0] lines_wanted;
  logic [ENTRIES-1:0][2:0] entry_slot;
  logic [ENTRIES-1:0][1:0] entry_topology;
  logic [ENTRIES-1:0] entry_wide;
  logic [ENTRIES-1:0] entry_restart_en;
  logic [ENTRIES-1:0][31:0] entry_restart;
  logic [ENTRIES-1:0][7:0] entry_count;
  logic [ENTRIES-1:0][4:0] entry_offset;
  logic [ENTRIES-1:0] entry_continued;
  logic [ENTRIES-1:0] entry_keep;
  logic [ENTRIES-1:0][7:0] entry_instances;
  logic [ENTRIES-1:0][15:0] entry_first_instance;
  logic [ENTRIES-1:0][11:0] entry_tag;
  logic job_take;

  assign job_take = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      job_pointer <= '0;
      result_pointer <= '0;
      drain_pointer <= '0;
      queued <= '0;
    end else begin
      if (descriptor_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (job_take) begin
        job_pointer <= job_pointer + 3'd1;
      end
      if (result_done) begin
        result_pointer <= result_pointer + 3'd1;
      end
      if (drain_done) begin
        drain_pointer <= drain_pointer + 3'd1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (descriptor_push && write_pointer == 3'(e)) begin
          queued[e] <= 1'b1;
        end else if (job_take && job_pointer == 3'(e)) begin
          queued[e] <= 1'b0;
        end
      end
    end
  end

  // Every entry with the slot of a written line marks it, including entries that the
  // pipeline has already taken, because only the entry still queued reads the marks.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (descriptor_push && write_pointer == 3'(e)) begin
        lines_seen[e] <= '0;
        lines_wanted[e] <= need_mask;
        entry_slot[e] <= command[126:124];
        entry_topology[e] <= command[123:122];
        entry_wide[e] <= command[121];
        entry_restart_en[e] <= command[120];
        entry_restart[e] <= command[119:88];
        entry_count[e] <= command[87:80];
        entry_offset[e] <= command[79:75];
        entry_continued[e] <= command[74];
        entry_keep[e] <= command[73];
        entry_instances[e] <= command[71:64];
        entry_first_instance[e] <= command[63:48];
        entry_tag[e] <= command[47:36];
      end else if (line_valid && entry_slot[e] == line_slot) begin
        lines_seen[e][line_number] <= 1'b1;
      end
    end
  end

  // JOB OFFER
  logic [ENTRIES-1:0] loaded;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      loaded[e] = queued[e] && ((lines_seen[e] | ~lines_wanted[e]) == 8'hff);
    end
  end

  assign job_valid = loaded[job_pointer];
  assign job_slot = entry_slot[job_pointer];
  assign job_topology = entry_topology[job_pointer];
  assign job_wide = entry_wide[job_pointer];
  assign job_restart_en = entry_restart_en[job_pointer];
  assign job_restart = entry_restart[job_pointer];
  assign job_count = entry_count[job_pointer];
  assign job_offset = entry_offset[job_pointer];
  assign job_continued = entry_continued[job_pointer];
  assign job_keep = entry_keep[job_pointer];
  assign job_instances = entry_instances[job_pointer];

  // WRITER AND ASSEMBLER VIEWS
  assign result_topology = entry_topology[result_pointer];
  assign drain_tag = entry_tag[drain_pointer];
  assign drain_topology = entry_topology[drain_pointer];
  assign drain_continued = entry_continued[drain_pointer];
  assign drain_wide = entry_wide[drain_pointer];
  assign drain_count = entry_count[drain_pointer];
  assign drain_instances = entry_instances[drain_pointer];
  assign drain_first_instance = entry_first_instance[drain_pointer];

  // START STATE QUEUE
  // Start states arrive in the issue order of the continued batches, so a plain queue
  // pairs each with its batch.
  logic [2:0] start_write_pointer;
  logic [2:0] start_read_pointer;
  logic [3:0] start_level;
  logic [ENTRIES-1:0][1:0] start_entry_carried;
  logic [ENTRIES-1:0] start_entry_parity;
  logic [ENTRIES-1:0][31:0] start_entry_carry0;
  logic [ENTRIES-1:0][31:0] start_entry_carry1;
  logic start_pop;

  assign start_pop = drain_done && drain_continued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_write_pointer <= '0;
      start_read_pointer <= '0;
      start_level <= '0;
    end else begin
      if (start_push) begin
        start_write_pointer <= start_write_pointer + 3'd1;
      end
      if (start_pop) begin
        start_read_pointer <= start_read_pointer + 3'd1;
      end
      start_level <= start_level + 4'(start_push) - 4'(start_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (start_push) begin
      start_entry_carried[start_write_pointer] <= command[123:122];
      start_entry_parity[start_write_pointer] <= command[121];
      start_entry_carry0[start_write_pointer] <= command[63:32];
      start_entry_carry1[start_write_pointer] <= command[31:0];
    end
  end

  assign start_valid = start_level != 4'd0;
  assign start_carried = start_entry_carried[start_read_pointer];
  assign start_parity = start_entry_parity[start_read_pointer];
  assign start_carry0 = start_entry_carry0[start_read_pointer];
  assign start_carry1 = start_entry_carry1[start_read_pointer];

endmodule
