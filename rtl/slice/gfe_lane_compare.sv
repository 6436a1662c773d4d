// Marks restart indices and matches each index of a group against the lanes before it.
module gfe_lane_compare
  import gfe_pkg::*;
  import gfe_resolve_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic group_valid,
  output logic group_ready,
  input  group_t group,

  output logic stage_valid,
  output logic stage_load,                      // a new group enters the stage register
  input  logic stage_done,                      // the staged group leaves in this clock
  output stage_t stage
);

  // HASH AND RESTART
  logic [LANES-1:0][2:0] bank;
  logic [LANES-1:0][5:0] set;
  logic [LANES-1:0] restart;
  logic [LANES-1:0] active;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bank[l] = group.index[l][2:0];
      set[l] = set_of(group.index[l][31:3]);
      if (group.wide) begin
        restart[l] = group.restart_active && group.index[l] == group.restart;
      end else begin
        restart[l] = group.restart_active && group.index[l][15:0] == group.restart[15:0];
      end
      restart[l] = restart[l] && group.valid[l];
      active[l] = group.valid[l] && !restart[l];
    end
  end

  // PAIR COMPARE
  logic [LANES-1:0][LANES-1:0] same_set;
  logic [LANES-1:0][LANES-1:0] equal;
  logic [LANES-1:0][LANES-1:0] same_epoch;
  logic [LANES-1:0][LANES-1:0] run;

  always_comb begin
    same_set = '0;
    equal = '0;
    same_epoch = '0;
    run = '0;
    for (int j = 1; j < LANES; j++) begin
      for (int i = 0; i < j; i++) begin
        same_set[j][i] = active[i] && bank[i] == bank[j] && set[i] == set[j];
        equal[j][i] = group.index[i] == group.index[j];
        same_epoch[j][i] = group.epoch[i] == group.epoch[j];
        run[j][i] = same_set[j][i] && equal[j][i] && same_epoch[j][i];
      end
    end
  end

  // LATEST MATCH AND ROOT
  // A lane copies the first lane of the unbroken run of equal indices, of its own
  // instance, that ends at its latest same-set lane; any other same-set lane in
  // between has evicted that run.
  logic [LANES-1:0] any;
  logic [LANES-1:0] latest_equal;
  logic [LANES-1:0] latest_same_epoch;
  logic [LANES-1:0] copy;
  logic [LANES-1:0] forced;
  logic [LANES-1:0] instance_cross;
  logic [LANES-1:0][LANE_BITS-1:0] root;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic clear;
      any[j] = 1'b0;
      latest_equal[j] = 1'b0;
      latest_same_epoch[j] = 1'b0;
      root[j] = LANE_BITS'(j);
      clear = 1'b1;
      for (int i = j - 1; i >= 0; i--) begin
        if (same_set[j][i] && !any[j]) begin
          any[j] = 1'b1;
          latest_equal[j] = equal[j][i];
          latest_same_epoch[j] = same_epoch[j][i];
        end
        if (run[j][i] && clear) begin
          root[j] = LANE_BITS'(i);
        end
        if (same_set[j][i] && !run[j][i]) begin
          clear = 1'b0;
        end
      end
      copy[j] = active[j] && any[j] && latest_equal[j] && latest_same_epoch[j];
      forced[j] = active[j] && any[j] && !latest_equal[j];
      instance_cross[j] = active[j] && any[j] && latest_equal[j] && !latest_same_epoch[j];
    end
  end

  // STAGE REGISTER
  assign group_ready = !stage_valid || stage_done;
  assign stage_load = group_valid && group_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (group_ready) begin
      stage_valid <= group_valid;
    end
  end

  // The slot stage reads the lookup mask of an empty stage register, so the
  // mask is reset to keep that read known in a four-state simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage.lookup <= '0;
    end else if (stage_load) begin
      stage.lookup <= active & ~copy;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage.valid <= group.valid;
      stage.restart <= restart;
      stage.forced <= forced;
      stage.copy <= copy;
      stage.instance_cross <= instance_cross;
      stage.start <= group.start;
      stage.root <= root;
      stage.epoch <= group.epoch;
      stage.index <= group.index;
      stage.first <= group.first;
      stage.last <= group.last;
      stage.continued <= group.continued;
      stage.wrap <= group.valid[0] && group.start[0] && group.epoch[0] == '0;
    end
  end

endmodule
