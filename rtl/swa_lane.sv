// Attention lane

module swa_lane #(
  parameter int V_LAG = 10,
  parameter int TAG_WIDTH = 20
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 key_valid,
  input  logic                 key_first,
  input  logic                 key_last,
  input  logic                 key_mask,
  input  logic [15:0]          key_scale,
  input  logic [127:0]         k_data,
  input  logic [127:0]         v_data,
  input  logic                 q_load,
  input  logic [127:0]         q_data,
  input  logic [TAG_WIDTH-1:0] q_tag,
  output logic                 res_valid,
  output logic [383:0]         res_acc,
  output logic [15:0]          res_sum,
  output logic [TAG_WIDTH-1:0] res_tag
);

  // Stages, counted in cycles after a key is at the lane inputs:
  //   1 broadcast register, next query moves to current
  //   2 channel products              3 sums of four products
  //   4 dot product                   5 scale nibble products
  //   6 scale byte products           7 score t
  //   8 running maximum, difference and table value
  //   9 weight p and rise             10 .. V_LAG weight delay
  //   V_LAG+1 value register and weight copies
  //   V_LAG+2 partial p*v products    V_LAG+3 p*v, shift selects
  //   V_LAG+4 accumulators, row sum and res_valid
  // The value slice of a key arrives V_LAG cycles after its key slice and
  // meets p in stage V_LAG+1, so V_LAG must be at least 9. The result tag is
  // taken over with the first key in the accumulator stage, so a query head
  // must be at least V_LAG+3 keys long.
  localparam int PRODUCT_STAGE = 2;
  localparam int QUAD_STAGE = 3;
  localparam int DOT_STAGE = 4;
  localparam int NIBBLE_STAGE = 5;
  localparam int BYTE_STAGE = 6;
  localparam int SCORE_STAGE = 7;
  localparam int COMPARE_STAGE = 8;
  localparam int WEIGHT_STAGE = 9;
  localparam int VALUE_STAGE = V_LAG + 1;
  localparam int SPLIT_STAGE = V_LAG + 2;
  localparam int PV_STAGE = V_LAG + 3;
  localparam int PAIRS = 8;

  // Track valid, first, last and mask per stage
  logic [PV_STAGE:1] stage_valid;
  logic [PV_STAGE:1] stage_first;
  logic [PV_STAGE:1] stage_last;
  logic [PV_STAGE:1] stage_mask;
  logic [PV_STAGE:1] stage_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[PV_STAGE-1:1], key_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[PV_STAGE-1:1], key_first};
    stage_last <= {stage_last[PV_STAGE-1:1], key_last};
    stage_mask <= {stage_mask[PV_STAGE-1:1], key_mask};
  end

  assign stage_active = stage_valid & ~stage_mask;

  // Load the next query
  logic                 next_enable;
  logic                 next_clk;
  logic [127:0]         query_next;
  logic [TAG_WIDTH-1:0] tag_next;

  assign next_enable = q_load | rst;

  swa_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_enable),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    query_next <= q_data;
    tag_next <= q_tag;
  end

  // Take the next query with the first key
  logic                 current_enable;
  logic                 current_clk;
  logic [127:0]         query;
  logic [TAG_WIDTH-1:0] tag_current;
  logic [15:0]          scale_current;

  assign current_enable = (key_valid & key_first) | rst;

  swa_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_enable),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    query <= query_next;
    tag_current <= tag_next;
    scale_current <= key_scale;
  end

  // Register the broadcast key slice
  logic         key_enable;
  logic         key_clk;
  logic [127:0] key;

  assign key_enable = (key_valid & ~key_mask) | rst;

  swa_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_enable),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= k_data;
  end

  // Multiply the channels
  logic               product_enable;
  logic               product_clk;
  logic signed [15:0] product [16];

  assign product_enable = stage_active[PRODUCT_STAGE-1] | rst;

  swa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int c = 0; c < 16; c++) begin
      product[c] <= $signed(query[8*c +: 8]) * $signed(key[8*c +: 8]);
    end
  end

  // Sum groups of four products
  logic               quad_enable;
  logic               quad_clk;
  logic signed [17:0] quad_sum [4];

  assign quad_enable = stage_active[QUAD_STAGE-1] | rst;

  swa_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (quad_enable),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    for (int g = 0; g < 4; g++) begin
      quad_sum[g] <= 18'(product[4*g]) + 18'(product[4*g+1])
                   + 18'(product[4*g+2]) + 18'(product[4*g+3]);
    end
  end

  // Add up the dot product
  logic               dot_enable;
  logic               dot_clk;
  logic signed [19:0] dot;

  assign dot_enable = stage_active[DOT_STAGE-1] | rst;

  swa_clock_gate u_dot_gate (
    .clk         (clk),
    .enable      (dot_enable),
    .test_enable (scan_en),
    .gated_clk   (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    dot <= 20'(quad_sum[0]) + 20'(quad_sum[1]) + 20'(quad_sum[2]) + 20'(quad_sum[3]);
  end

  // Hand the scale on with the first key
  logic [15:0] scale;

  always_ff @(posedge clk) begin
    if (stage_valid[DOT_STAGE-1] && stage_first[DOT_STAGE-1]) begin
      scale <= scale_current;
    end
  end

  // Multiply by the four scale nibbles
  logic               nibble_enable;
  logic               nibble_clk;
  logic signed [23:0] scale_nibble_product [4];

  assign nibble_enable = stage_active[NIBBLE_STAGE-1] | rst;

  swa_clock_gate u_nibble_gate (
    .clk         (clk),
    .enable      (nibble_enable),
    .test_enable (scan_en),
    .gated_clk   (nibble_clk)
  );

  always_ff @(posedge nibble_clk) begin
    for (int n = 0; n < 4; n++) begin
      scale_nibble_product[n] <= dot * $signed({1'b0, scale[4*n +: 4]});
    end
  end

  // Combine the nibbles to the two scale bytes
  logic               byte_enable;
  logic               byte_clk;
  logic signed [27:0] scale_low_product;
  logic signed [27:0] scale_high_product;

  assign byte_enable = stage_active[BYTE_STAGE-1] | rst;

  swa_clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (byte_enable),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    scale_low_product <= 28'(scale_nibble_product[0]) + (28'(scale_nibble_product[1]) <<< 4);
    scale_high_product <= 28'(scale_nibble_product[2]) + (28'(scale_nibble_product[3]) <<< 4);
  end

  // Round to the score t
  logic               score_enable;
  logic               score_clk;
  logic signed [35:0] scaled;
  logic signed [25:0] score;

  assign score_enable = stage_active[SCORE_STAGE-1] | rst;
  assign scaled = 36'(scale_low_product) + (36'(scale_high_product) <<< 8) + 36'sd512;

  swa_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_enable),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score <= scaled[35:10];
  end

  // Compare with the running maximum
  logic signed [19:0] score_integer;
  logic        [5:0]  fraction;
  logic signed [20:0] difference;
  logic               above;
  logic               take_score;
  logic signed [19:0] running_max;
  logic [7:0]         table_lookup;

  assign score_integer = score[25:6];
  assign fraction = score[5:0];
  assign difference = score_integer - running_max;
  assign above = score_integer > running_max;
  assign take_score = stage_first[SCORE_STAGE] | (~stage_mask[SCORE_STAGE] & above);

  always_ff @(posedge clk) begin
    if (stage_valid[SCORE_STAGE] && take_score) begin
      running_max <= score_integer;
    end
  end

  // Register the distance to the maximum and the table value
  logic signed [20:0] offset;
  logic               offset_above;
  logic [7:0]         table_value;

  always_ff @(posedge clk) begin
    offset <= difference;
    offset_above <= above;
    table_value <= table_lookup;
  end

  // Look up round(128 * 2^(f/64))
  always_comb begin
    case (fraction)
      6'd0: table_lookup = 8'd128;
      6'd1: table_lookup = 8'd129;
      6'd2: table_lookup = 8'd131;
      6'd3: table_lookup = 8'd132;
      6'd4: table_lookup = 8'd134;
      6'd5: table_lookup = 8'd135;
      6'd6: table_lookup = 8'd137;
      6'd7: table_lookup = 8'd138;
      6'd8: table_lookup = 8'd140;
      6'd9: table_lookup = 8'd141;
      6'd10: table_lookup = 8'd143;
      6'd11: table_lookup = 8'd144;
      6'd12: table_lookup = 8'd146;
      6'd13: table_lookup = 8'd147;
      6'd14: table_lookup = 8'd149;
      6'd15: table_lookup = 8'd151;
      6'd16: table_lookup = 8'd152;
      6'd17: table_lookup = 8'd154;
      6'd18: table_lookup = 8'd156;
      6'd19: table_lookup = 8'd157;
      6'd20: table_lookup = 8'd159;
      6'd21: table_lookup = 8'd161;
      6'd22: table_lookup = 8'd162;
      6'd23: table_lookup = 8'd164;
      6'd24: table_lookup = 8'd166;
      6'd25: table_lookup = 8'd168;
      6'd26: table_lookup = 8'd170;
      6'd27: table_lookup = 8'd171;
      6'd28: table_lookup = 8'd173;
      6'd29: table_lookup = 8'd175;
      6'd30: table_lookup = 8'd177;
      6'd31: table_lookup = 8'd179;
      6'd32: table_lookup = 8'd181;
      6'd33: table_lookup = 8'd183;
      6'd34: table_lookup = 8'd185;
      6'd35: table_lookup = 8'd187;
      6'd36: table_lookup = 8'd189;
      6'd37: table_lookup = 8'd191;
      6'd38: table_lookup = 8'd193;
      6'd39: table_lookup = 8'd195;
      6'd40: table_lookup = 8'd197;
      6'd41: table_lookup = 8'd200;
      6'd42: table_lookup = 8'd202;
      6'd43: table_lookup = 8'd204;
      6'd44: table_lookup = 8'd206;
      6'd45: table_lookup = 8'd208;
      6'd46: table_lookup = 8'd211;
      6'd47: table_lookup = 8'd213;
      6'd48: table_lookup = 8'd215;
      6'd49: table_lookup = 8'd218;
      6'd50: table_lookup = 8'd220;
      6'd51: table_lookup = 8'd222;
      6'd52: table_lookup = 8'd225;
      6'd53: table_lookup = 8'd227;
      6'd54: table_lookup = 8'd230;
      6'd55: table_lookup = 8'd232;
      6'd56: table_lookup = 8'd235;
      6'd57: table_lookup = 8'd237;
      6'd58: table_lookup = 8'd240;
      6'd59: table_lookup = 8'd243;
      6'd60: table_lookup = 8'd245;
      6'd61: table_lookup = 8'd248;
      6'd62: table_lookup = 8'd251;
      default: table_lookup = 8'd253;
    endcase
  end

  // Shift the table value to p and limit the rise
  logic       near_below;
  logic [2:0] weight_shift;
  logic [4:0] rise [WEIGHT_STAGE:SPLIT_STAGE];
  logic [7:0] weight [WEIGHT_STAGE:PV_STAGE];

  assign near_below = (&offset[20:3]) & (|offset[2:0]);
  assign weight_shift = 3'd0 - offset[2:0];

  always_ff @(posedge clk) begin
    if (stage_first[COMPARE_STAGE]) begin
      rise[WEIGHT_STAGE] <= 5'd31;
      weight[WEIGHT_STAGE] <= table_value;
    end else if (offset_above) begin
      rise[WEIGHT_STAGE] <= (|offset[19:5]) ? 5'd31 : offset[4:0];
      weight[WEIGHT_STAGE] <= table_value;
    end else begin
      rise[WEIGHT_STAGE] <= 5'd0;
      weight[WEIGHT_STAGE] <= (offset[20] & ~near_below) ? 8'd0 : table_value >> weight_shift;
    end
  end

  // Delay p and rise to meet the value slice
  always_ff @(posedge clk) begin
    for (int s = WEIGHT_STAGE + 1; s <= PV_STAGE; s++) begin
      weight[s] <= weight[s-1];
    end
    for (int s = WEIGHT_STAGE + 1; s <= SPLIT_STAGE; s++) begin
      rise[s] <= rise[s-1];
    end
  end

  // Copy p for each pair of channels to keep the fan-out of its bits low
  logic [7:0] weight_copy [PAIRS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < PAIRS; g++) begin
      weight_copy[g] <= weight[VALUE_STAGE-1];
    end
  end

  // Register the value slice
  logic         value_enable;
  logic         value_clk;
  logic [127:0] value;

  assign value_enable = stage_active[V_LAG] | rst;

  swa_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_enable),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= v_data;
  end

  // Multiply v by the two halves of p
  logic               split_enable;
  logic               split_clk;
  logic signed [12:0] weighted_low [16];
  logic signed [12:0] weighted_high [16];

  assign split_enable = stage_active[VALUE_STAGE] | rst;

  swa_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (split_enable),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    for (int c = 0; c < 16; c++) begin
      weighted_low[c] <= $signed({1'b0, weight_copy[c/2][3:0]}) * $signed(value[8*c +: 8]);
      weighted_high[c] <= $signed({1'b0, weight_copy[c/2][7:4]}) * $signed(value[8*c +: 8]);
    end
  end

  // Add the halves to p*v
  logic               weighted_enable;
  logic               weighted_clk;
  logic signed [16:0] weighted [16];

  assign weighted_enable = stage_active[SPLIT_STAGE] | rst;

  swa_clock_gate u_weighted_gate (
    .clk         (clk),
    .enable      (weighted_enable),
    .test_enable (scan_en),
    .gated_clk   (weighted_clk)
  );

  always_ff @(posedge weighted_clk) begin
    for (int c = 0; c < 16; c++) begin
      weighted[c] <= 17'(weighted_low[c]) + (17'(weighted_high[c]) <<< 4);
    end
  end

  // Decode the rise into one-hot selects of shifts by 0..3 and by 0, 4 .. 20,
  // with no high select for 24 and more. Each channel and the row sum have
  // their own copy to keep the fan-out inside the accumulator loop low.
  logic [3:0] low_select [16];
  logic [5:0] high_select [16];
  logic [3:0] sum_low_select;
  logic [3:0] sum_high_select;
  logic [3:0] low_decode;
  logic [5:0] high_decode;

  always_comb begin
    low_decode = 4'b0001 << rise[SPLIT_STAGE][1:0];
    high_decode = '0;
    if (rise[SPLIT_STAGE] < 5'd24) begin
      high_decode = 6'b000001 << rise[SPLIT_STAGE][4:2];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      low_select[c] <= low_decode;
      high_select[c] <= high_decode;
    end
    sum_low_select <= low_decode;
    sum_high_select <= high_decode[3:0];
  end

  // Shift on a rise; the first key has no high select and clears
  logic               acc_enable;
  logic               acc_clk;
  logic signed [23:0] acc_step;
  logic signed [23:0] acc_low [16];
  logic signed [23:0] acc_shifted [16];
  logic        [15:0] sum_low;
  logic        [15:0] sum_shifted;
  logic signed [23:0] acc [16];
  logic        [15:0] sum;

  assign acc_enable = stage_active[PV_STAGE] | rst;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      acc_low[c] = '0;
      acc_shifted[c] = '0;
      for (int k = 0; k < 4; k++) begin
        acc_step = acc[c] >>> k;
        acc_low[c] = acc_low[c] | ({24{low_select[c][k]}} & acc_step);
      end
      for (int k = 0; k < 6; k++) begin
        acc_step = acc_low[c] >>> (4*k);
        acc_shifted[c] = acc_shifted[c] | ({24{high_select[c][k]}} & acc_step);
      end
    end
    sum_low = '0;
    sum_shifted = '0;
    for (int k = 0; k < 4; k++) begin
      sum_low = sum_low | ({16{sum_low_select[k]}} & (sum >> k));
    end
    for (int k = 0; k < 4; k++) begin
      sum_shifted = sum_shifted | ({16{sum_high_select[k]}} & (sum_low >> (4*k)));
    end
  end

  // Accumulate p*v and p
  swa_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int c = 0; c < 16; c++) begin
      acc[c] <= acc_shifted[c] + 24'(weighted[c]);
    end
    sum <= sum_shifted + {8'd0, weight[PV_STAGE]};
  end

  // Take the result tag with the first key
  logic tag_enable;
  logic tag_clk;

  assign tag_enable = (stage_valid[PV_STAGE] & stage_first[PV_STAGE]) | rst;

  swa_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    res_tag <= tag_current;
  end

  // Flag the last accumulation
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage_valid[PV_STAGE] & stage_last[PV_STAGE];
    end
  end

  // Pack the accumulators
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      res_acc[24*c +: 24] = acc[c];
    end
  end

  assign res_sum = sum;

endmodule
