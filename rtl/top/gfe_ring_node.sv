// Ring node of the front end: four ring_clk stages and the register file.
module gfe_ring_node (
  input  logic ring_clk,
  input  logic ring_rst_n,              // synchronized
  input  logic ring_in_valid,
  input  logic [gfe_pkg::RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [gfe_pkg::RING_BITS-1:0] ring_out_data,
  input  logic core_in_reset,           // synchronized
  input  logic update_pending,
  output logic written,                 // one of the four batch-size registers was written
  output logic [7:0] estimate_list,
  output logic [7:0] estimate_strip,
  output logic [7:0] estimate_fan,
  output logic [7:0] vertex_budget
);

  localparam logic [31:0] ID_VALUE = 32'h0bfe_0100;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_EST_LIST = 7'h02;
  localparam logic [6:0] ADDRESS_EST_STRIP = 7'h03;
  localparam logic [6:0] ADDRESS_EST_FAN = 7'h04;
  localparam logic [6:0] ADDRESS_VERT_BUDGET = 7'h05;
  localparam logic [6:0] ADDRESS_STATUS = 7'h06;

  logic in_valid;
  logic [gfe_pkg::RING_BITS-1:0] in_data;
  logic middle_valid;
  logic [gfe_pkg::RING_BITS-1:0] middle_data;
  logic late_valid;
  logic [gfe_pkg::RING_BITS-1:0] late_data;
  logic [1:0] operation;
  logic [6:0] address;
  logic [7:0] write_value;
  logic ours;
  logic write;
  logic read;
  logic [31:0] read_value;

  // INPUT REGISTER
  // The valid flops clear with the ring reset itself, so that a flit inside
  // the node is dropped and none leaves from the reset's first edge.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // DECODE
  assign operation = in_data[47:46];
  assign address = in_data[38:32];
  assign write_value = in_data[7:0];
  assign ours = in_valid & (in_data[45:39] == gfe_pkg::RING_BLOCK_ID);
  assign write = ours & (operation == gfe_pkg::RING_OP_WRITE);
  assign read = ours & (operation == gfe_pkg::RING_OP_READ);

  always_comb begin
    case (address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = 32'd0;
      ADDRESS_EST_LIST: read_value = {24'd0, estimate_list};
      ADDRESS_EST_STRIP: read_value = {24'd0, estimate_strip};
      ADDRESS_EST_FAN: read_value = {24'd0, estimate_fan};
      ADDRESS_VERT_BUDGET: read_value = {24'd0, vertex_budget};
      ADDRESS_STATUS: read_value = {30'd0, update_pending, core_in_reset};
      default: read_value = 32'd0;
    endcase
  end

  // REGISTERS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      estimate_list <= 8'd32;
      estimate_strip <= 8'd128;
      estimate_fan <= 8'd128;
      vertex_budget <= 8'd96;
      written <= 1'b0;
    end else begin
      written <= write & (address >= ADDRESS_EST_LIST) & (address <= ADDRESS_VERT_BUDGET);
      if (write & (address == ADDRESS_EST_LIST)) begin
        estimate_list <= write_value;
      end
      if (write & (address == ADDRESS_EST_STRIP)) begin
        estimate_strip <= write_value;
      end
      if (write & (address == ADDRESS_EST_FAN)) begin
        estimate_fan <= write_value;
      end
      if (write & (address == ADDRESS_VERT_BUDGET)) begin
        vertex_budget <= write_value;
      end
    end
  end

  // STAGES TWO TO FOUR
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      middle_valid <= 1'b0;
      late_valid <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
      late_valid <= middle_valid;
      ring_out_valid <= late_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    middle_data <= read ? {gfe_pkg::RING_OP_REPLY, in_data[45:32], read_value} : in_data;
    late_data <= middle_data;
    ring_out_data <= late_data;
  end

endmodule
