// Batch lengths of each topology, recomputed from the ring registers after each update.
module gfe_batch_size (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [7:0] estimate_list,
  input  logic [7:0] estimate_strip,
  input  logic [7:0] estimate_fan,
  input  logic [7:0] vertex_budget,
  output logic done,
  output logic [7:0] list_length [2],   // index 1 for 32-bit indices
  output logic [7:0] strip_length [2],
  output logic [7:0] fan_length [2]
);

  logic [7:0] estimate_list_q;
  logic [7:0] estimate_strip_q;
  logic [7:0] estimate_fan_q;
  logic [14:0] dividend;
  logic [1:0] topology;
  logic running;
  logic capping;
  logic dividing_thirds;
  logic rounding;
  logic [8:0] capped_narrow;
  logic [8:0] capped_wide;
  logic [8:0] thirds_narrow;
  logic [8:0] thirds_wide;
  logic divide_start;
  logic divide_done;
  logic [14:0] quotient;
  logic [7:0] list_narrow;
  logic [7:0] list_wide;
  logic [7:0] strip_narrow;
  logic [7:0] strip_wide;
  logic [7:0] fan_narrow;
  logic [7:0] fan_wide;
  logic [7:0] divisor;

  // OPERANDS
  // A register value of 0 counts as 1.
  always_ff @(posedge clk) begin
    if (start) begin
      estimate_list_q <= (estimate_list == 8'd0) ? 8'd1 : estimate_list;
      estimate_strip_q <= (estimate_strip == 8'd0) ? 8'd1 : estimate_strip;
      estimate_fan_q <= (estimate_fan == 8'd0) ? 8'd1 : estimate_fan;
      dividend <= {((vertex_budget == 8'd0) ? 8'd1 : vertex_budget), 7'd0};
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      capping <= 1'b0;
      dividing_thirds <= 1'b0;
      rounding <= 1'b0;
      divide_start <= 1'b0;
      topology <= 2'd0;
      done <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      done <= 1'b0;
      capping <= running & divide_done;
      dividing_thirds <= capping;
      rounding <= dividing_thirds;
      if (start) begin
        running <= 1'b1;
        divide_start <= 1'b1;
        topology <= 2'd0;
      end else if (running & rounding) begin
        if (topology == 2'd2) begin
          running <= 1'b0;
          done <= 1'b1;
        end else begin
          topology <= topology + 1'b1;
          divide_start <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    case (topology)
      2'd0: divisor = estimate_list_q;
      2'd1: divisor = estimate_strip_q;
      default: divisor = estimate_fan_q;
    endcase
  end

  gfe_divider #(
    .DIVIDEND_BITS(15),
    .DIVISOR_BITS(8)
  ) divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divide_start),
    .dividend(dividend),
    .divisor(divisor),
    .busy(),
    .done(divide_done),
    .quotient(quotient)
  );

  // CAPS AND ROUNDING
  // List batches round to whole lines of triangles: 96 indices are three
  // 16-bit lines or six 32-bit ones.
  function automatic logic [8:0] cap(input logic [14:0] raw, input logic [8:0] limit);
    return (raw > 15'(limit)) ? limit : raw[8:0];
  endfunction

  always_ff @(posedge clk) begin
    if (capping) begin
      capped_narrow <= cap(quotient, (topology == 2'd0) ? 9'd255 : 9'(gfe_pkg::STRIP_CAP));
      capped_wide <= cap(quotient, 9'(gfe_pkg::WIDE_CAP));
    end
    if (dividing_thirds) begin
      thirds_narrow <= gfe_top_pkg::down_to_three(capped_narrow);
      thirds_wide <= gfe_top_pkg::down_to_three(capped_wide);
    end
  end

  function automatic logic [7:0] list_cut(input logic [8:0] capped, input logic [8:0] thirds, input logic wide);
    logic [8:0] step;
    step = wide ? 9'd48 : 9'd96;
    if (capped >= 2 * step) begin
      return 8'(2 * step);
    end else if (capped >= step) begin
      return 8'(step);
    end else if (capped < 9'd3) begin
      return 8'd3;
    end else begin
      return 8'(thirds);
    end
  endfunction

  function automatic logic [7:0] strip_cut(input logic [8:0] capped);
    return (capped == 9'd0) ? 8'd1 : capped[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rounding && topology == 2'd0) begin
      list_narrow <= list_cut(capped_narrow, thirds_narrow, 1'b0);
      list_wide <= list_cut(capped_wide, thirds_wide, 1'b1);
    end
    if (rounding && topology == 2'd1) begin
      strip_narrow <= strip_cut(capped_narrow);
      strip_wide <= strip_cut(capped_wide);
    end
    if (rounding && topology == 2'd2) begin
      fan_narrow <= strip_cut(capped_narrow);
      fan_wide <= strip_cut(capped_wide);
    end
  end

  // LENGTHS IN FORCE
  // All six change together, so that a draw never mixes two updates.
  always_ff @(posedge clk) begin
    if (done) begin
      list_length[0] <= list_narrow;
      list_length[1] <= list_wide;
      strip_length[0] <= strip_narrow;
      strip_length[1] <= strip_wide;
      fan_length[0] <= fan_narrow;
      fan_length[1] <= fan_wide;
    end
  end

endmodule
