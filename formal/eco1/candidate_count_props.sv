// Properties of the candidate-word counter, bound into mjv_band_status

module candidate_count_props (
  input logic        clk,
  input logic        clk_reset,
  input logic        scan_en,
  input logic        res_valid,
  input logic [15:0] candidate_count
);

  // Functional mode only
  always_comb begin
    assume (!scan_en);
  end

  // Inputs and count of the cycle before each clk edge
  logic        checked = 1'b0;
  logic [15:0] count_before;
  logic        valid_before;
  logic        reset_before;

  always_ff @(posedge clk) begin
    checked <= 1'b1;
    count_before <= candidate_count;
    valid_before <= res_valid;
    reset_before <= clk_reset;
  end

  // The checks hold at every solver step, so they also show that the count does not change
  // between clk edges.
  always_comb begin
    if (checked) begin
      if (reset_before) begin
        reset_clears: assert (candidate_count == 16'h0000);
      end

      if (!reset_before && valid_before) begin
        adds_one: assert (candidate_count == count_before + 16'd1);
      end

      if (!reset_before && valid_before && count_before == 16'hFFFF) begin
        wraps: assert (candidate_count == 16'h0000);
      end

      if (!reset_before && !valid_before) begin
        holds: assert (candidate_count == count_before);
      end

      wrap_seen: cover (!reset_before && valid_before && count_before == 16'hFFFF && candidate_count == 16'h0000);
      hold_seen: cover (!reset_before && !valid_before && count_before != 16'h0000);
      reset_seen: cover (reset_before && count_before != 16'h0000);
    end
  end

endmodule

bind mjv_band_status candidate_count_props u_candidate_count_props (.*);
