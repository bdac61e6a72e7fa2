// Result normalizer

module swa_normalizer #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    res_valid,
  input  logic [LANES-1:0][383:0] res_acc,
  input  logic [LANES-1:0][15:0]  res_sum,
  input  logic [LANES-1:0][19:0]  res_tag,
  input  logic                    wr_ready,
  output logic                    hold_empty,
  output logic                    wr_valid,
  output logic [127:0]            wr_data,
  output logic [19:0]             wr_tag
);

  // Four multipliers take four channels a cycle, so LANES results need
  // 16 divide steps, 4*LANES fetches, five pipeline stages and LANES writes.
  localparam int MULTIPLIERS = 4;
  localparam int GROUPS = 16 / MULTIPLIERS;
  localparam int FETCHES = GROUPS * LANES;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int PAD_BIT = 17;

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    FETCH
  } phase_t;

  // Hold the lane results
  logic                    hold_enable;
  logic [LANES-1:0][383:0] hold_acc;
  logic [LANES-1:0][15:0]  hold_sum;
  logic [LANES-1:0][19:0]  hold_tag;

  assign hold_enable = res_valid | rst;

  for (genvar l = 0; l < LANES; l++) begin : g_hold
    logic         hold_clk;
    logic [383:0] acc_held;
    logic [15:0]  sum_held;
    logic [19:0]  tag_held;

    swa_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_enable),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      acc_held <= res_acc[l];
      sum_held <= res_sum[l];
      tag_held <= res_tag[l];
    end

    assign hold_acc[l] = acc_held;
    assign hold_sum[l] = sum_held;
    assign hold_tag[l] = tag_held;
  end

  // Sequence divide, fetch and write
  phase_t           phase;
  logic [3:0]       step;
  logic             hold_full;
  logic             computing;
  logic [LANES-1:0] pending;
  logic             start;
  logic             fetch_valid;
  logic             fetch_last;
  logic             finish;

  assign start = hold_full & ~computing & ~(|pending);
  assign fetch_valid = (phase == FETCH);
  assign fetch_last = (step == 4'(FETCHES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      step <= 4'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DIVIDE;
            step <= 4'd0;
          end
        end
        DIVIDE: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            phase <= FETCH;
          end
        end
        default: begin
          step <= step + 4'd1;
          if (fetch_last) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_full <= 1'b0;
      computing <= 1'b0;
    end else begin
      hold_full <= res_valid | (hold_full & ~finish);
      computing <= start | (computing & ~finish);
    end
  end

  // Divide 2^22 by the row sum, one non-restoring divider a lane
  logic                   divide_enable;
  logic                   divide_clk;
  logic [LANES-1:0][15:0] reciprocal;

  assign divide_enable = (hold_full & (phase == IDLE)) | (phase == DIVIDE) | rst;

  swa_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_enable),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_divide
    logic signed [16:0] remainder;
    logic signed [17:0] doubled;
    logic signed [17:0] divisor;
    logic signed [17:0] trial;
    logic [15:0]        quotient;

    assign doubled = {remainder, 1'b0};
    assign divisor = {2'b00, hold_sum[l]};

    // Add the divisor back after a negative remainder instead of restoring
    // it, so the sign bit alone steers the next step
    assign trial = remainder[16] ? doubled + divisor : doubled - divisor;

    // Start from 2^22 / 2^16, so 16 steps give the quotient of 2^22
    always_ff @(posedge divide_clk) begin
      if (phase == IDLE) begin
        remainder <= 17'sd64;
      end else begin
        remainder <= trial[16:0];
        quotient <= {quotient[14:0], ~trial[17]};
      end
    end

    // Saturate at a row sum of 64 or less
    assign reciprocal[l] = (hold_sum[l] <= 16'd64) ? 16'hFFFF : quotient;
  end

  // Fetch four channels, with a copy of r for each multiplier to keep its
  // fan-out low. The copies are taken in the operand stage.
  logic                         select_enable;
  logic                         select_clk;
  logic [LANE_BITS-1:0]         fetch_lane;
  logic [GROUP_BITS-1:0]        fetch_group;
  logic [383:0]                 fetch_row;
  logic [MULTIPLIERS-1:0][23:0] fetch_acc;
  logic                         select_valid;
  logic                         select_last;
  logic [LANE_BITS-1:0]         select_lane;
  logic [15:0]                  select_reciprocal;
  logic signed [23:0]           select_acc [MULTIPLIERS];

  assign fetch_lane = LANE_BITS'(step >> GROUP_BITS);
  assign fetch_group = step[GROUP_BITS-1:0];
  assign select_enable = fetch_valid | rst;

  always_comb begin
    fetch_row = hold_acc[0];
    for (int l = 1; l < LANES; l++) begin
      if (fetch_lane == LANE_BITS'(l)) begin
        fetch_row = hold_acc[l];
      end
    end
    for (int i = 0; i < MULTIPLIERS; i++) begin
      fetch_acc[i] = fetch_row[24*(MULTIPLIERS*fetch_group + i) +: 24];
    end
  end

  swa_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int i = 0; i < MULTIPLIERS; i++) begin
      select_acc[i] <= fetch_acc[i];
    end
  end

  // Pick r by the lane of the select stage, a cycle after its channels. The
  // quotient and the held sums do not change from the last divide step to
  // the finish.
  always_comb begin
    select_reciprocal = reciprocal[0];
    for (int l = 1; l < LANES; l++) begin
      if (select_lane == LANE_BITS'(l)) begin
        select_reciprocal = reciprocal[l];
      end
    end
  end

  // Form 3 acc for the two-bit digits of r, and copy r
  logic                 operand_enable;
  logic                 operand_clk;
  logic                 operand_valid;
  logic                 operand_last;
  logic [LANE_BITS-1:0] operand_lane;
  logic signed [23:0]   operand_acc [MULTIPLIERS];
  logic signed [25:0]   operand_triple [MULTIPLIERS];
  logic [15:0]          operand_reciprocal [MULTIPLIERS];

  assign operand_enable = select_valid | rst;

  swa_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int i = 0; i < MULTIPLIERS; i++) begin
      operand_acc[i] <= select_acc[i];
      operand_triple[i] <= 26'(select_acc[i]) + (26'(select_acc[i]) <<< 1);
    end
    for (int i = 0; i < MULTIPLIERS; i++) begin
      operand_reciprocal[i] <= select_reciprocal;
    end
  end

  // Multiply acc by the four nibbles of r, each as two digits of 0 to 3
  logic                 nibble_enable;
  logic                 nibble_clk;
  logic                 nibble_valid;
  logic                 nibble_last;
  logic [LANE_BITS-1:0] nibble_lane;
  logic signed [27:0]   nibble_product [MULTIPLIERS][4];

  function automatic logic signed [25:0] multiple(
    input logic signed [23:0] acc,
    input logic signed [25:0] triple,
    input logic [1:0]         digit
  );
    case (digit)
      2'd0: multiple = '0;
      2'd1: multiple = 26'(acc);
      2'd2: multiple = 26'(acc) <<< 1;
      default: multiple = triple;
    endcase
  endfunction

  assign nibble_enable = operand_valid | rst;

  swa_clock_gate u_nibble_gate (
    .clk         (clk),
    .enable      (nibble_enable),
    .test_enable (scan_en),
    .gated_clk   (nibble_clk)
  );

  always_ff @(posedge nibble_clk) begin
    for (int i = 0; i < MULTIPLIERS; i++) begin
      for (int n = 0; n < 4; n++) begin
        nibble_product[i][n] <=
          (28'(multiple(operand_acc[i], operand_triple[i], operand_reciprocal[i][4*n+2 +: 2])) <<< 2)
          + 28'(multiple(operand_acc[i], operand_triple[i], operand_reciprocal[i][4*n +: 2]));
      end
    end
  end

  // Combine the nibbles to the two bytes of r
  logic                 partial_enable;
  logic                 partial_clk;
  logic                 partial_valid;
  logic                 partial_last;
  logic [LANE_BITS-1:0] partial_lane;
  logic signed [31:0]   partial_low [MULTIPLIERS];
  logic signed [31:0]   partial_high [MULTIPLIERS];

  assign partial_enable = nibble_valid | rst;

  swa_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int i = 0; i < MULTIPLIERS; i++) begin
      partial_low[i] <= 32'(nibble_product[i][0]) + (32'(nibble_product[i][1]) <<< 4);
      partial_high[i] <= 32'(nibble_product[i][2]) + (32'(nibble_product[i][3]) <<< 4);
    end
  end

  // Add the partial products
  logic                 product_enable;
  logic                 product_clk;
  logic                 product_valid;
  logic                 product_last;
  logic [LANE_BITS-1:0] product_lane;
  logic signed [39:0]   product [MULTIPLIERS];

  assign product_enable = partial_valid | rst;

  swa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int i = 0; i < MULTIPLIERS; i++) begin
      product[i] <= 40'(partial_low[i]) + (40'(partial_high[i]) <<< 8);
    end
  end

  // Track the multiplier pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      operand_valid <= 1'b0;
      nibble_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      select_valid <= fetch_valid;
      operand_valid <= select_valid;
      nibble_valid <= operand_valid;
      partial_valid <= nibble_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_last <= fetch_last;
    select_lane <= fetch_lane;
    operand_last <= select_last;
    operand_lane <= select_lane;
    nibble_last <= operand_last;
    nibble_lane <= operand_lane;
    partial_last <= nibble_last;
    partial_lane <= nibble_lane;
    product_last <= partial_last;
    product_lane <= partial_lane;
  end

  assign finish = product_valid & product_last;

  // Round half to even and saturate
  logic [MULTIPLIERS-1:0][7:0] rounded;

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : g_round
    logic signed [17:0] floor_part;
    logic               increment;
    logic               too_high;
    logic               too_low;

    assign floor_part = product[i][39:22];
    assign increment = product[i][21] & ((|product[i][20:0]) | floor_part[0]);
    assign too_high = ~floor_part[17] & ((|floor_part[16:7]) | ((&floor_part[6:0]) & increment));
    assign too_low = floor_part[17] & ~(&floor_part[16:7]);
    assign rounded[i] = too_high ? 8'sd127 : too_low ? -8'sd128 : floor_part[7:0] + {7'd0, increment};
  end

  // Shift four channels a cycle into the slices
  logic [LANES-1:0][127:0] slice;

  for (genvar l = 0; l < LANES; l++) begin : g_slice
    logic         slice_enable;
    logic         slice_clk;
    logic [127:0] slice_data;

    assign slice_enable = (product_valid & (product_lane == LANE_BITS'(l))) | rst;

    swa_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (slice_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= {rounded, slice_data[127:32]};
    end

    assign slice[l] = slice_data;
  end

  // Keep the tags for the writes
  logic                   tag_enable;
  logic                   tag_clk;
  logic [LANES-1:0][19:0] slice_tag;

  assign tag_enable = finish | rst;

  swa_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    slice_tag <= hold_tag;
  end

  // Write real slices, lane 0 first
  logic [LANE_BITS-1:0] write_lane;
  logic                 earlier;

  always_comb begin
    write_lane = '0;
    wr_data = slice[0];
    wr_tag = slice_tag[0];
    earlier = pending[0];
    for (int l = 1; l < LANES; l++) begin
      if (pending[l] && !earlier) begin
        write_lane = LANE_BITS'(l);
        wr_data = slice[l];
        wr_tag = slice_tag[l];
      end
      earlier = earlier | pending[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (finish) begin
      for (int l = 0; l < LANES; l++) begin
        pending[l] <= ~hold_tag[l][PAD_BIT];
      end
    end else if (wr_valid && wr_ready) begin
      for (int l = 0; l < LANES; l++) begin
        if (write_lane == LANE_BITS'(l)) begin
          pending[l] <= 1'b0;
        end
      end
    end
  end

  assign wr_valid = |pending;

  // Report empty only when the working stage has written all its slices too,
  // because a head started now returns its result right behind the one that
  // is already in flight, and that one must not wait on wr_ready.
  assign hold_empty = ~hold_full & ~(|pending);

endmodule
