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
  //   2 half products q*k[3:0] and q*k[7:4]
  //   3 sums over four channels for each key nibble
  //   4 three partial sums of the dot product
  //   5 dot product, a copy for each scale nibble
  //   6 scale nibble products         7 scale byte products
  //   8 score t
  //   9 running maximum, difference and table value
  //   10 weight p and rise            11 .. V_LAG weight delay
  //   V_LAG+1 value and 3v registers, digit selects of p
  //   V_LAG+2 p*v halves              V_LAG+3 p*v above and below bit 10
  //   V_LAG+4 p*v, shift selects
  //   V_LAG+5 accumulators, row sum and res_valid
  // The value slice of a key arrives V_LAG cycles after its key slice and
  // meets p in stage V_LAG+1, so V_LAG must be at least 10. The result tag is
  // taken over with the first key in the accumulator stage, so a query head
  // must be at least V_LAG+4 keys long.
  localparam int PRODUCT_STAGE = 2;
  localparam int QUAD_STAGE = 3;
  localparam int PART_STAGE = 4;
  localparam int DOT_STAGE = 5;
  localparam int NIBBLE_STAGE = 6;
  localparam int BYTE_STAGE = 7;
  localparam int SCORE_STAGE = 8;
  localparam int COMPARE_STAGE = 9;
  localparam int WEIGHT_STAGE = 10;
  localparam int VALUE_STAGE = V_LAG + 1;
  localparam int SPLIT_STAGE = V_LAG + 2;
  localparam int CARRY_STAGE = V_LAG + 3;
  localparam int PV_STAGE = V_LAG + 4;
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

  // Multiply the channels by the two key nibbles
  logic               product_enable;
  logic               product_clk;
  logic signed [11:0] half_low [16];
  logic signed [11:0] half_high [16];

  assign product_enable = stage_active[PRODUCT_STAGE-1] | rst;

  swa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int c = 0; c < 16; c++) begin
      half_low[c] <= $signed(query[8*c +: 8]) * $signed({1'b0, key[8*c +: 4]});
      half_high[c] <= $signed(query[8*c +: 8]) * $signed(key[8*c+4 +: 4]);
    end
  end

  // Sum the products of each key nibble over groups of four channels
  logic               quad_enable;
  logic               quad_clk;
  logic signed [13:0] quad_low [4];
  logic signed [13:0] quad_high [4];

  assign quad_enable = stage_active[QUAD_STAGE-1] | rst;

  swa_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (quad_enable),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    for (int g = 0; g < 4; g++) begin
      quad_low[g] <= 14'(half_low[4*g]) + 14'(half_low[4*g+1])
                   + 14'(half_low[4*g+2]) + 14'(half_low[4*g+3]);
      quad_high[g] <= 14'(half_high[4*g]) + 14'(half_high[4*g+1])
                    + 14'(half_high[4*g+2]) + 14'(half_high[4*g+3]);
    end
  end

  // Sum three groups of each key nibble, and the two nibbles of the last group
  logic               part_enable;
  logic               part_clk;
  logic signed [15:0] part_low;
  logic signed [15:0] part_high;
  logic signed [17:0] part_rest;

  assign part_enable = stage_active[PART_STAGE-1] | rst;

  swa_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (part_enable),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_low <= 16'(quad_low[0]) + 16'(quad_low[1]) + 16'(quad_low[2]);
    part_high <= 16'(quad_high[0]) + 16'(quad_high[1]) + 16'(quad_high[2]);
    part_rest <= 18'(quad_low[3]) + (18'(quad_high[3]) <<< 4);
  end

  // Add up the dot product, one copy for each scale nibble to keep its fan-out low
  logic               dot_enable;
  logic               dot_clk;
  logic signed [19:0] dot [4];

  assign dot_enable = stage_active[DOT_STAGE-1] | rst;

  swa_clock_gate u_dot_gate (
    .clk         (clk),
    .enable      (dot_enable),
    .test_enable (scan_en),
    .gated_clk   (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    for (int n = 0; n < 4; n++) begin
      dot[n] <= 20'(part_low) + (20'(part_high) <<< 4) + 20'(part_rest);
    end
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
      scale_nibble_product[n] <= dot[n] * $signed({1'b0, scale[4*n +: 4]});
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

  // Decode p into radix-4 digits, each a one-hot select of v, 2v or 3v, with
  // a copy for each pair of channels to keep the fan-out of the selects low
  logic [2:0] digit_select [PAIRS][4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < PAIRS; g++) begin
      for (int j = 0; j < 4; j++) begin
        digit_select[g][j] <= {weight[VALUE_STAGE-1][2*j +: 2] == 2'd3,
                               weight[VALUE_STAGE-1][2*j +: 2] == 2'd2,
                               weight[VALUE_STAGE-1][2*j +: 2] == 2'd1};
      end
    end
  end

  // Register the value slice and 3v. The adder sits on the wires from the
  // delay line, which have time to spare, so that the products need no
  // partial product tree.
  logic               value_enable;
  logic               value_clk;
  logic [127:0]       value;
  logic signed [9:0]  value_triple [16];

  assign value_enable = stage_active[V_LAG] | rst;

  swa_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_enable),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= v_data;
    for (int c = 0; c < 16; c++) begin
      value_triple[c] <= 10'($signed(v_data[8*c +: 8])) + (10'($signed(v_data[8*c +: 8])) <<< 1);
    end
  end

  // Select the multiple of v for each digit of p
  logic signed [9:0] value_single;
  logic signed [9:0] value_double;
  logic signed [9:0] digit_row [16][4];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      value_single = 10'($signed(value[8*c +: 8]));
      value_double = value_single <<< 1;
      for (int j = 0; j < 4; j++) begin
        digit_row[c][j] = ({10{digit_select[c/2][j][0]}} & value_single)
                        | ({10{digit_select[c/2][j][1]}} & value_double)
                        | ({10{digit_select[c/2][j][2]}} & value_triple[c]);
      end
    end
  end

  // Multiply v by the two halves of p
  logic               split_enable;
  logic               split_clk;
  logic signed [11:0] weighted_low [16];
  logic signed [11:0] weighted_high [16];

  assign split_enable = stage_active[VALUE_STAGE] | rst;

  swa_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (split_enable),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    for (int c = 0; c < 16; c++) begin
      weighted_low[c] <= 12'(digit_row[c][0]) + (12'(digit_row[c][1]) <<< 2);
      weighted_high[c] <= 12'(digit_row[c][2]) + (12'(digit_row[c][3]) <<< 2);
    end
  end

  // Add the halves above and below bit 10 apart, so that the last step only
  // takes the carry of the lower part into the upper part
  logic               carry_enable;
  logic               carry_clk;
  logic signed [6:0]  weighted_upper [16];
  logic        [10:0] weighted_lower [16];

  assign carry_enable = stage_active[SPLIT_STAGE] | rst;

  swa_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_enable),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    for (int c = 0; c < 16; c++) begin
      weighted_upper[c] <= 7'(weighted_low[c] >>> 10) + 7'(weighted_high[c] >>> 6);
      weighted_lower[c] <= {1'b0, weighted_low[c][9:0]} + {1'b0, weighted_high[c][5:0], 4'd0};
    end
  end

  // Take the carry into the upper part to p*v
  logic               weighted_enable;
  logic               weighted_clk;
  logic signed [16:0] weighted [16];

  assign weighted_enable = stage_active[CARRY_STAGE] | rst;

  swa_clock_gate u_weighted_gate (
    .clk         (clk),
    .enable      (weighted_enable),
    .test_enable (scan_en),
    .gated_clk   (weighted_clk)
  );

  always_ff @(posedge weighted_clk) begin
    for (int c = 0; c < 16; c++) begin
      weighted[c] <= {weighted_upper[c] + 7'(weighted_lower[c][10]), weighted_lower[c][9:0]};
    end
  end

  // Decode the rise into one-hot shifts by 0, 8 and 16 and by 0 .. 7. A rise
  // of 24 or more shifts the coarse one out and leaves no coarse select.
  logic [2:0] shift_coarse;
  logic [7:0] shift_fine;

  always_ff @(posedge clk) begin
    shift_coarse <= 3'b001 << rise[SPLIT_STAGE][4:3];
    shift_fine <= 8'b00000001 << rise[SPLIT_STAGE][2:0];
  end

  // Copy the selects for each 8-bit slice (coarse) and 12-bit half (fine) of
  // every accumulator and for each byte of the row sum, to keep the fan-out
  // inside the accumulator loops low
  logic [2:0] coarse_select [16][3];
  logic [7:0] fine_select [16][2];
  logic [1:0] sum_coarse_select [2];
  logic [7:0] sum_fine_select [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      for (int s = 0; s < 3; s++) begin
        coarse_select[c][s] <= shift_coarse;
      end
      for (int h = 0; h < 2; h++) begin
        fine_select[c][h] <= shift_fine;
      end
    end
    for (int s = 0; s < 2; s++) begin
      sum_coarse_select[s] <= shift_coarse[1:0];
      sum_fine_select[s] <= shift_fine;
    end
  end

  // Shift on a rise, coarse first so that the accumulator bits see only three
  // select terms; the first key has no coarse select and clears
  logic               acc_enable;
  logic               acc_clk;
  logic signed [23:0] acc_step;
  logic        [23:0] coarse_mask;
  logic        [23:0] fine_mask;
  logic signed [23:0] acc_coarse [16];
  logic signed [23:0] acc_shifted [16];
  logic        [15:0] sum_coarse;
  logic        [15:0] sum_shifted;
  logic signed [23:0] acc [16];
  logic        [15:0] sum;

  assign acc_enable = stage_active[PV_STAGE] | rst;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      acc_coarse[c] = '0;
      acc_shifted[c] = '0;
      for (int k = 0; k < 3; k++) begin
        coarse_mask = {{8{coarse_select[c][2][k]}}, {8{coarse_select[c][1][k]}}, {8{coarse_select[c][0][k]}}};
        acc_step = acc[c] >>> (8*k);
        acc_coarse[c] = acc_coarse[c] | (coarse_mask & acc_step);
      end
      for (int k = 0; k < 8; k++) begin
        fine_mask = {{12{fine_select[c][1][k]}}, {12{fine_select[c][0][k]}}};
        acc_step = acc_coarse[c] >>> k;
        acc_shifted[c] = acc_shifted[c] | (fine_mask & acc_step);
      end
    end
    sum_coarse = '0;
    sum_shifted = '0;
    for (int k = 0; k < 2; k++) begin
      sum_coarse = sum_coarse | ({{8{sum_coarse_select[1][k]}}, {8{sum_coarse_select[0][k]}}} & (sum >> (8*k)));
    end
    for (int k = 0; k < 8; k++) begin
      sum_shifted = sum_shifted | ({{8{sum_fine_select[1][k]}}, {8{sum_fine_select[0][k]}}} & (sum_coarse >> k));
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
