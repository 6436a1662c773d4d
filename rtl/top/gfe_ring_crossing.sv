// Qualified crossing of the batch-size registers from ring_clk to clk.
module gfe_ring_crossing (
  input  logic ring_clk,
  input  logic ring_rst_n,              // synchronized
  input  logic clk,
  input  logic rst_n,                   // synchronized core reset

  // ring side
  input  logic written,
  input  logic [7:0] ring_estimate_list,
  input  logic [7:0] ring_estimate_strip,
  input  logic [7:0] ring_estimate_fan,
  input  logic [7:0] ring_vertex_budget,
  output logic core_in_reset,           // on ring_clk
  output logic update_pending,          // on ring_clk

  // core side
  output logic take,
  output logic [7:0] estimate_list,
  output logic [7:0] estimate_strip,
  output logic [7:0] estimate_fan,
  output logic [7:0] vertex_budget,
  input  logic lengths_done,
  output logic configured
);

  // RING SIDE
  logic request;
  logic dirty;
  logic acknowledge_ring;
  logic configured_ring;
  logic idle;
  logic launch;
  logic [7:0] copy_list;
  logic [7:0] copy_strip;
  logic [7:0] copy_fan;
  logic [7:0] copy_budget;

  // core domain state seen from the ring
  logic acknowledge;
  logic core_reset_flag;

  gfe_sync acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  gfe_sync configured_sync (
    .clk(ring_clk),
    .d(configured),
    .q(configured_ring)
  );

  gfe_sync reset_sync (
    .clk(ring_clk),
    .d(core_reset_flag),
    .q(core_in_reset)
  );

  // A new update starts only from a completed handshake. It is sent after a
  // write, after a ring reset (dirty resets to 1), and whenever the core has
  // not yet been configured since its last reset.
  assign idle = ~request & ~acknowledge_ring;
  assign launch = idle & (dirty | ~configured_ring);

  // A ring reset keeps a raised request until the core acknowledges it, since
  // the core may be working on the copy, and an acknowledge of that copy must
  // not close a later handshake. A core in reset acknowledges, which also
  // clears the request at power-up.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= request & ~acknowledge_ring;
      dirty <= 1'b1;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_ring) begin
        request <= 1'b0;
      end
      if (written) begin
        dirty <= 1'b1;
      end else if (launch) begin
        dirty <= 1'b0;
      end
    end
  end

  // The copy has no reset, and loads only while no request is raised, so that
  // a ring reset cannot change it under a request the core may be sampling.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      copy_list <= ring_estimate_list;
      copy_strip <= ring_estimate_strip;
      copy_fan <= ring_estimate_fan;
      copy_budget <= ring_vertex_budget;
    end
  end

  assign update_pending = written | dirty | request | acknowledge_ring;

  // CORE SIDE
  logic request_core;
  logic start;
  logic busy;

  gfe_sync request_sync (
    .clk(clk),
    .d(request),
    .q(request_core)
  );

  // The core acknowledges while in reset, and after it until the request is
  // seen low, so that a request launched before the reset is dropped unread
  // and the next one, taken after the reset, carries the ring's values.
  assign start = request_core & ~acknowledge & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      take <= 1'b0;
      acknowledge <= 1'b1;
      configured <= 1'b0;
      core_reset_flag <= 1'b1;
    end else begin
      core_reset_flag <= 1'b0;
      take <= 1'b0;
      if (start) begin
        take <= 1'b1;
        busy <= 1'b1;
      end
      if (busy & lengths_done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
        configured <= 1'b1;
      end
      if (acknowledge & ~request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      estimate_list <= copy_list;
      estimate_strip <= copy_strip;
      estimate_fan <= copy_fan;
      vertex_budget <= copy_budget;
    end
  end

endmodule
