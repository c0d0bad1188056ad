// Abort latency monitor, bound into msd_top
`timescale 1ns/1ps

module msd_abort_monitor (
  input logic                   clk,
  input logic                   rst,
  input logic                   abort_enable,
  input logic                   start_valid,
  input logic [1:0]             start_tag,
  input logic [11:0]            sad_valid,
  input logic [11:0][1:0]       sad_tag,
  input logic [11:0][13:0]      sad_value,
  input logic [11:0][3:0]       work,
  input logic                   best_valid,
  input logic [21:0]            best_cost,
  input logic [3:0]             retire,
  input logic [11:0][3:0]       tile_aborted
);

  // We keep our own running cost per tag from the SADs at the tile outputs,
  // so the count starts in the cycle in which a tile registers the SAD that
  // takes the cost past the best, or in which a lower best is registered.
  longint cycle = 0;
  longint cost [4];
  bit live [4];
  bit timing [4];
  bit cleared [4];
  longint exceeded_at [4];
  int latency_max = -1;
  int latency_count = 0;
  int errors = 0;

  always @(posedge clk) begin
    longint cost_now;
    bit all_aborted;
    cycle <= cycle + 1;
    for (int g = 0; g < 4; g++) begin
      cost_now = cost[g];
      for (int t = 0; t < 12; t++) begin
        if (sad_valid[t] && sad_tag[t] == 2'(g) && work[t][g]) begin
          cost_now += longint'(sad_value[t]);
        end
      end
      all_aborted = 1'b1;
      for (int t = 0; t < 12; t++) begin
        all_aborted &= tile_aborted[t][g];
      end

      // The tiles clear their flags two cycles after a start
      if (!all_aborted) begin
        cleared[g] = 1'b1;
      end
      all_aborted &= cleared[g];

      if (rst) begin
        live[g] = 1'b0;
        timing[g] = 1'b0;
        cost_now = 0;
      end
      else if (start_valid && start_tag == 2'(g)) begin
        if (timing[g]) begin
          errors++;
          $display("ERROR abort monitor: tag %0d restarted %0d cycles after its cost passed the best, before every tile held its abort",
                   g, cycle - exceeded_at[g]);
        end
        live[g] = 1'b1;
        timing[g] = 1'b0;
        cleared[g] = 1'b0;
        cost_now = 0;
      end
      else if (live[g]) begin
        if (timing[g] && all_aborted) begin
          latency_count++;
          if (int'(cycle - exceeded_at[g]) > latency_max) begin
            latency_max = int'(cycle - exceeded_at[g]);
          end
          $display("abort latency: tag %0d, cost past the best at cycle %0d, held by every tile at cycle %0d, %0d cycles",
                   g, exceeded_at[g], cycle, cycle - exceeded_at[g]);
          live[g] = 1'b0;
          timing[g] = 1'b0;
        end
        else if (all_aborted) begin
          live[g] = 1'b0;
        end
        else if (retire[g]) begin
          if (timing[g]) begin
            errors++;
            $display("ERROR abort monitor: tag %0d retired %0d cycles after its cost passed the best",
                     g, cycle - exceeded_at[g]);
          end
          live[g] = 1'b0;
          timing[g] = 1'b0;
        end
        else if (!timing[g] && abort_enable && best_valid && cost_now > longint'(best_cost)) begin
          timing[g] = 1'b1;
          exceeded_at[g] = cycle;
        end
      end
      cost[g] = cost_now;
    end
  end

  final begin
    for (int g = 0; g < 4; g++) begin
      if (timing[g]) begin
        errors++;
        $display("ERROR abort monitor: tag %0d passed the best at cycle %0d and was never aborted in every tile",
                 g, exceeded_at[g]);
      end
    end
    $display("FIGURE abort_latency_count %0d", latency_count);
    $display("FIGURE abort_latency_max %0d", latency_max);
    $display("FIGURE abort_monitor_errors %0d", errors);
  end

endmodule

bind msd_top msd_abort_monitor u_abort_monitor (
  .clk          (clk),
  .rst          (rst),
  .abort_enable (abort_enable),
  .start_valid  (start_valid),
  .start_tag    (start_tag),
  .sad_valid    (sad_valid),
  .sad_tag      (sad_tag),
  .sad_value    (sad_value),
  .work         (work),
  .best_valid   (u_cost.best_valid_q),
  .best_cost    (u_cost.best_cost_q),
  .retire       (u_cost.retire_onehot),
  .tile_aborted ({u_tile_11.u_ctrl.aborted_q, u_tile_10.u_ctrl.aborted_q, u_tile_9.u_ctrl.aborted_q,
                  u_tile_8.u_ctrl.aborted_q, u_tile_7.u_ctrl.aborted_q, u_tile_6.u_ctrl.aborted_q,
                  u_tile_5.u_ctrl.aborted_q, u_tile_4.u_ctrl.aborted_q, u_tile_3.u_ctrl.aborted_q,
                  u_tile_2.u_ctrl.aborted_q, u_tile_1.u_ctrl.aborted_q, u_tile_0.u_ctrl.aborted_q})
);
