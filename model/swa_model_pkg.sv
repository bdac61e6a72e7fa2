// Euporie-SWA reference model

package swa_model_pkg;

  localparam int MaxVoxels = 256;
  localparam int Heads = 8;
  localparam int Channels = 16;
  localparam int GroupSize = 64;
  localparam int BeatsPerVoxel = 24;
  localparam int RowBeats = Heads;

  typedef logic [127:0] slice_t;

  int model_errors = 0;

  // T[f] = round(128 * 2^(f/64)), the normative list
  localparam int FractionTable [64] = '{
    128, 129, 131, 132, 134, 135, 137, 138, 140, 141, 143, 144, 146, 147, 149, 151,
    152, 154, 156, 157, 159, 161, 162, 164, 166, 168, 170, 171, 173, 175, 177, 179,
    181, 183, 185, 187, 189, 191, 193, 195, 197, 200, 202, 204, 206, 208, 211, 213,
    215, 218, 220, 222, 225, 227, 230, 232, 235, 237, 240, 243, 245, 248, 251, 253};

  function automatic int fraction_exp(int fraction);
    return FractionTable[fraction];
  endfunction

  // Sort key of a voxel
  function automatic logic [15:0] voxel_key(logic [31:0] coord, logic axis);
    logic [7:0] x;
    logic [7:0] y;
    x = coord[7:0];
    y = coord[15:8];
    return axis ? {y, x} : {x, y};
  endfunction

  // Stable LSD radix sort, four passes of 4-bit digits, A -> B -> A -> B -> A
  function automatic void radix_sort(input int count, input logic [15:0] keys [MaxVoxels], output int order [MaxVoxels]);
    logic [31:0] list_a [MaxVoxels];
    logic [31:0] list_b [MaxVoxels];
    int offset [16];
    int digit;

    for (int i = 0; i < MaxVoxels; i++) begin
      list_a[i] = (i < count) ? {8'h00, keys[i], 8'(i)} : 32'h0;
      list_b[i] = 32'h0;
      order[i] = 0;
    end

    for (int pass = 0; pass < 4; pass++) begin
      for (int d = 0; d < 16; d++)
        offset[d] = 0;
      for (int i = 0; i < count; i++) begin
        digit = (pass[0] ? list_b[i] : list_a[i]) >> (8 + 4 * pass) & 32'hF;
        offset[digit]++;
      end
      for (int d = 15; d >= 0; d--) begin
        int below = 0;
        for (int e = 0; e < d; e++)
          below += offset[e];
        offset[d] = below;
      end
      for (int i = 0; i < count; i++) begin
        logic [31:0] entry;
        entry = pass[0] ? list_b[i] : list_a[i];
        digit = int'(entry >> (8 + 4 * pass) & 32'hF);
        if (pass[0])
          list_a[offset[digit]] = entry;
        else
          list_b[offset[digit]] = entry;
        offset[digit]++;
      end
    end

    for (int p = 0; p < count; p++)
      order[p] = int'(list_a[p][7:0]);
  endfunction

  // Arithmetic shift of an accumulator, zero from 24 on
  function automatic longint shift_signed(longint value, longint amount);
    if (amount >= 24)
      return 0;
    return value >>> amount;
  endfunction

  // Logical shift of the row sum, zero from 16 on
  function automatic longint shift_unsigned(longint value, longint amount);
    if (amount >= 16)
      return 0;
    return value >> amount;
  endfunction

  function automatic int channel_value(slice_t slice, int channel);
    logic signed [7:0] value;
    value = slice[8 * channel +: 8];
    return int'(value);
  endfunction

  // Scaled score in base-2 fixed point, 6 fraction bits
  function automatic longint score(slice_t query, slice_t key, logic [15:0] scale);
    longint dot;
    dot = 0;
    for (int c = 0; c < Channels; c++)
      dot += longint'(channel_value(query, c)) * longint'(channel_value(key, c));
    return (dot * longint'({48'h0, scale}) + 512) >>> 10;
  endfunction

  // Reciprocal product, round half to even, saturate to INT8
  function automatic int normalize(longint accumulator, longint row_sum);
    longint reciprocal;
    longint product;
    longint quotient;
    longint remainder;
    reciprocal = (longint'(1) << 22) / row_sum;
    product = accumulator * reciprocal;
    quotient = product >>> 22;
    remainder = product & ((longint'(1) << 22) - 1);
    if (remainder > (longint'(1) << 21))
      quotient = quotient + 1;
    else if (remainder == (longint'(1) << 21))
      quotient = quotient + (quotient & 1);
    if (quotient > 127)
      quotient = 127;
    if (quotient < -128)
      quotient = -128;
    return int'(quotient);
  endfunction

  // One query head against the real members of its group
  function automatic slice_t attend(slice_t query, slice_t keys [GroupSize], slice_t values [GroupSize], int members, logic [15:0] scale);
    longint accumulator [Channels];
    longint row_sum;
    longint maximum;
    longint rise;
    longint whole;
    longint distance;
    longint weight;
    longint fixed_score;
    int fraction;
    slice_t result;

    row_sum = 0;
    maximum = 0;
    for (int c = 0; c < Channels; c++)
      accumulator[c] = 0;

    // keys at or beyond members are masked and change nothing
    for (int j = 0; j < members; j++) begin
      fixed_score = score(query, keys[j], scale);
      whole = fixed_score >>> 6;
      fraction = int'(fixed_score & 63);
      if (j == 0) begin
        rise = 0;
        maximum = whole;
      end else begin
        rise = (whole > maximum) ? whole - maximum : 0;
        maximum = maximum + rise;
      end
      distance = maximum - whole;
      weight = (distance >= 8) ? 0 : longint'(FractionTable[fraction] >> distance);
      for (int c = 0; c < Channels; c++) begin
        longint product;
        product = weight * longint'(channel_value(values[j], c));
        accumulator[c] = (j == 0) ? product : shift_signed(accumulator[c], rise) + product;
      end
      row_sum = (j == 0) ? weight : shift_unsigned(row_sum, rise) + weight;
    end

    // Count any result outside the stated register widths; the bench fails on it.
    for (int c = 0; c < Channels; c++) begin
      if (accumulator[c] >= (longint'(1) << 23) || accumulator[c] < -(longint'(1) << 23))
        model_errors++;
      result[8 * c +: 8] = 8'(normalize(accumulator[c], row_sum));
    end
    if (row_sum < 128 || row_sum >= 65536)
      model_errors++;
    return result;
  endfunction

  // A region: inputs, configuration copy, sorted order and output rows
  class swa_region;
    int size;
    logic axis;
    logic [15:0] scale [Heads];
    logic [31:0] coord [MaxVoxels];
    slice_t beat [MaxVoxels][BeatsPerVoxel];
    int order [MaxVoxels];
    slice_t result [MaxVoxels][Heads];

    function new(int voxels);
      size = voxels;
      axis = 1'b0;
      for (int h = 0; h < Heads; h++)
        scale[h] = 16'h5C55;
      for (int i = 0; i < MaxVoxels; i++) begin
        coord[i] = 32'h0;
        order[i] = i;
        for (int b = 0; b < BeatsPerVoxel; b++)
          beat[i][b] = '0;
        for (int h = 0; h < Heads; h++)
          result[i][h] = '0;
      end
    endfunction

    function slice_t query_slice(int voxel, int head);
      return beat[voxel][head];
    endfunction

    function slice_t key_slice(int voxel, int head);
      return beat[voxel][Heads + head];
    endfunction

    function slice_t value_slice(int voxel, int head);
      return beat[voxel][2 * Heads + head];
    endfunction

    function void sort();
      logic [15:0] keys [MaxVoxels];
      for (int i = 0; i < MaxVoxels; i++)
        keys[i] = (i < size) ? voxel_key(coord[i], axis) : 16'h0;
      radix_sort(size, keys, order);
    endfunction

    function int group_count();
      return (size + GroupSize - 1) / GroupSize;
    endfunction

    function int group_members(int group);
      int left;
      left = size - GroupSize * group;
      return (left > GroupSize) ? GroupSize : left;
    endfunction

    // Sort, then attend every real query of every group
    function void compute();
      slice_t keys [GroupSize];
      slice_t values [GroupSize];
      int members;
      int voxel;

      sort();
      for (int g = 0; g < group_count(); g++) begin
        members = group_members(g);
        for (int h = 0; h < Heads; h++) begin
          for (int j = 0; j < GroupSize; j++) begin
            voxel = (j < members) ? order[GroupSize * g + j] : 0;
            keys[j] = key_slice(voxel, h);
            values[j] = value_slice(voxel, h);
          end
          for (int q = 0; q < members; q++) begin
            voxel = order[GroupSize * g + q];
            result[voxel][h] = attend(query_slice(voxel, h), keys, values, members, scale[h]);
          end
        end
      end
    endfunction

    // Rows leave in sorted position order
    function int row_index(int row);
      return order[row];
    endfunction

    function slice_t row_slice(int row, int head);
      return result[order[row]][head];
    endfunction
  endclass

endpackage
