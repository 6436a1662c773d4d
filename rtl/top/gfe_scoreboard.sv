// Retirement scoreboard: releases batch records to the raster link in issue order.
module gfe_scoreboard
  import gfe_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // issued batches, in order
  input  logic push,
  input  order_t push_record,
  output logic released,                        // the head record went to the raster port
  input  logic [gfe_pkg::SLICES-1:0] retired,
  input  logic [gfe_pkg::PRIM_COUNT_BITS-1:0] retired_prims [gfe_pkg::SLICES],
  output logic rast_valid,
  input  logic rast_ready,
  output logic [gfe_pkg::RAST_BITS-1:0] rast_data
);

  localparam int SLICES = gfe_pkg::SLICES;
  localparam int RETIRE_DEPTH = 8;      // a slice's share of the order queue

  // ORDER QUEUE
  // The distributor counts the records it has issued and that have not come
  // back as released, so the queue itself never reports full.
  order_t head;
  logic head_valid;
  logic release_head;

  gfe_queue #(
    .WIDTH($bits(order_t)),
    .DEPTH(gfe_pkg::ORDER_DEPTH)
  ) orders (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_data(push_record),
    .head_valid(head_valid),
    .head_data(head),
    .pop(release_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= release_head;
    end
  end

  // ASSERTION ENABLE
  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= RESET_MARK;
    end
  end

  // RETIRED TRIANGLE COUNTS
  logic [gfe_pkg::PRIM_COUNT_BITS-1:0] counts [SLICES][RETIRE_DEPTH];
  logic [2:0] count_write [SLICES];
  logic [2:0] count_read [SLICES];
  logic [3:0] waiting [SLICES];
  logic [SLICES-1:0] take;

  for (genvar n = 0; n < SLICES; n++) begin : retire_fifo
    assign take[n] = release_head & (head.slice == 3'(n));

    always_ff @(posedge clk) begin
      if (retired[n]) begin
        counts[n][count_write[n]] <= retired_prims[n];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_write[n] <= 3'd0;
        count_read[n] <= 3'd0;
        waiting[n] <= 4'd0;
      end else begin
        count_write[n] <= count_write[n] + 3'(retired[n]);
        count_read[n] <= count_read[n] + 3'(take[n]);
        waiting[n] <= waiting[n] + 4'(retired[n]) - 4'(take[n]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n & (reset_mark == RESET_MARK) & retired[n]) begin
        assert (waiting[n] != 4'(RETIRE_DEPTH) || take[n]);
      end
    end
  end

  // RELEASE
  logic record_ready;
  logic [gfe_pkg::RAST_BITS-1:0] record;
  logic [gfe_pkg::PRIM_COUNT_BITS-1:0] head_prims;

  assign head_prims = counts[head.slice][count_read[head.slice]];
  assign release_head = head_valid & (waiting[head.slice] != 4'd0) & record_ready;
  assign record = {head.tag, head.slice, head.draw_end, head_prims, head.first_instance, head.instances, 8'd0};

  gfe_send_port #(
    .WIDTH(gfe_pkg::RAST_BITS)
  ) rast_port (
    .clk(clk),
    .rst_n(rst_n),
    .push(release_head),
    .push_ready(record_ready),
    .push_data(record),
    .out_valid(rast_valid),
    .out_ready(rast_ready),
    .out_data(rast_data)
  );

endmodule
