// Radix sorter

module swa_sorter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         a_we,
  input  logic [7:0]   a_waddr,
  input  logic [31:0]  a_wdata,
  input  logic         load_done,
  input  logic [137:0] load_cfg,
  input  logic [143:0] hist0,
  input  logic         seq_a_re,
  input  logic [7:0]   seq_a_addr,
  output logic [31:0]  seq_a_rdata,
  output logic         sort_done,
  output logic [137:0] sort_cfg,
  output logic         sorter_busy
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_PREFIX,
    S_SCATTER,
    S_DRAIN,
    S_FINISH
  } state_t;

  state_t     state_q;
  logic [1:0] pass_q;
  logic       role_q;
  logic [3:0] step_q;
  logic [8:0] sum_q;
  logic [7:0] read_index_q;
  logic [8:0] size_q;
  logic       sort_done_q;
  logic       start;
  logic       last_read;
  logic       issue;
  logic       issue_from_a;

  assign start = state_q == S_IDLE && load_done;
  assign last_read = {1'b0, read_index_q} + 9'd1 == size_q;
  assign issue = state_q == S_SCATTER;
  assign issue_from_a = !pass_q[0];

  // Pipeline stage flags
  logic       read_valid_q1;
  logic       read_valid_q2;
  logic       read_a_q1;
  logic       read_a_q2;
  logic       count_valid_q;

  // Step through load, prefix, scatter and drain for each pass
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_IDLE;
      pass_q <= '0;
      role_q <= 1'b0;
      step_q <= '0;
      read_index_q <= '0;
      size_q <= '0;
      sort_done_q <= 1'b0;
    end else begin
      sort_done_q <= 1'b0;
      case (state_q)
        S_IDLE: begin
          if (load_done) begin
            state_q <= S_PREFIX;
            pass_q <= '0;
            role_q <= 1'b0;
            step_q <= '0;
            size_q <= load_cfg[8:0];
          end
        end
        S_PREFIX: begin
          step_q <= step_q + 4'd1;
          if (step_q == 4'd15) begin
            state_q <= S_SCATTER;
            read_index_q <= '0;
          end
        end
        S_SCATTER: begin
          read_index_q <= read_index_q + 8'd1;
          if (last_read) begin
            state_q <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          // Leave once the last entry reaches the counters
          if (!read_valid_q1 && !read_valid_q2) begin
            if (pass_q == 2'd3) begin
              state_q <= S_FINISH;
            end else begin
              state_q <= S_PREFIX;
              pass_q <= pass_q + 2'd1;
              role_q <= !role_q;
              step_q <= '0;
            end
          end
        end
        S_FINISH: begin
          state_q <= S_IDLE;
          sort_done_q <= 1'b1;
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  assign sort_done = sort_done_q;
  assign sorter_busy = state_q != S_IDLE;

  // Lists
  logic        list_a_ce;
  logic        list_a_we;
  logic [7:0]  list_a_addr;
  logic [31:0] list_a_wdata;
  logic [31:0] list_a_rdata;
  logic        list_b_ce;
  logic        list_b_we;
  logic [7:0]  list_b_addr;
  logic [31:0] list_b_rdata;
  logic        write_valid_q;
  logic        write_a_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        sort_a_read;
  logic        sort_a_write;

  assign sort_a_read = issue && issue_from_a;
  assign sort_a_write = write_valid_q && write_a_q;

  // Share list A between loader, sorter and sequencer
  always_comb begin
    list_a_ce = 1'b0;
    list_a_we = 1'b0;
    list_a_addr = seq_a_addr;
    list_a_wdata = a_wdata;
    if (sort_a_read) begin
      list_a_ce = 1'b1;
      list_a_addr = read_index_q;
    end else if (sort_a_write) begin
      list_a_ce = 1'b1;
      list_a_we = 1'b1;
      list_a_addr = write_addr_q;
      list_a_wdata = write_data_q;
    end else if (a_we) begin
      list_a_ce = 1'b1;
      list_a_we = 1'b1;
      list_a_addr = a_waddr;
    end else if (seq_a_re) begin
      list_a_ce = 1'b1;
    end
  end

  assign list_b_ce = (issue && !issue_from_a) || (write_valid_q && !write_a_q);
  assign list_b_we = write_valid_q && !write_a_q;
  assign list_b_addr = list_b_we ? write_addr_q : read_index_q;

  swa_sram_256x32 u_list_a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (list_a_ce),
    .we      (list_a_we),
    .addr    (list_a_addr),
    .wdata   (list_a_wdata),
    .rdata   (list_a_rdata)
  );

  swa_sram_256x32 u_list_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (list_b_ce),
    .we      (list_b_we),
    .addr    (list_b_addr),
    .wdata   (write_data_q),
    .rdata   (list_b_rdata)
  );

  assign seq_a_rdata = list_a_rdata;

  // Track reads through the list latency
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q1 <= 1'b0;
      read_valid_q2 <= 1'b0;
    end else begin
      read_valid_q1 <= issue;
      read_valid_q2 <= read_valid_q1;
    end
  end

  always_ff @(posedge clk) begin
    read_a_q1 <= issue_from_a;
    read_a_q2 <= read_a_q1;
  end

  // Decode current and next digit
  logic [31:0] entry;
  logic [15:0] entry_key;
  logic [3:0]  digit;
  logic [3:0]  next_digit;
  logic [31:0] count_entry_q;
  logic [15:0] current_hot_q;
  logic [15:0] next_hot_q;

  assign entry = read_a_q2 ? list_a_rdata : list_b_rdata;
  assign entry_key = entry[23:8];

  always_comb begin
    case (pass_q)
      2'd0: digit = entry_key[3:0];
      2'd1: digit = entry_key[7:4];
      2'd2: digit = entry_key[11:8];
      default: digit = entry_key[15:12];
    endcase
  end

  always_comb begin
    case (pass_q)
      2'd0: next_digit = entry_key[7:4];
      2'd1: next_digit = entry_key[11:8];
      default: next_digit = entry_key[15:12];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid_q <= 1'b0;
      current_hot_q <= '0;
      next_hot_q <= '0;
    end else begin
      count_valid_q <= read_valid_q2;
      current_hot_q <= '0;
      next_hot_q <= '0;
      if (read_valid_q2) begin
        current_hot_q[digit] <= 1'b1;
        next_hot_q[next_digit] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    count_entry_q <= entry;
  end

  // Keep write offsets in one bank and next-digit counts in the other
  logic       bank_clk;
  logic [8:0] bank0_q [16];
  logic [8:0] bank1_q [16];
  logic [8:0] offset_low;
  logic [7:0] write_offset;

  swa_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (start || state_q != S_IDLE || rst),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Turn counts into offsets one bin a cycle
  always_ff @(posedge bank_clk) begin
    if (rst || state_q != S_PREFIX) begin
      sum_q <= '0;
    end else begin
      sum_q <= sum_q + (role_q ? bank1_q[0] : bank0_q[0]);
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_bank
    logic [8:0] shift_in0;
    logic [8:0] shift_in1;

    if (j == 15) begin : g_top
      assign shift_in0 = sum_q;
      assign shift_in1 = sum_q;
    end else begin : g_inner
      assign shift_in0 = bank0_q[j + 1];
      assign shift_in1 = bank1_q[j + 1];
    end

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        bank0_q[j] <= '0;
        bank1_q[j] <= '0;
      end else if (start) begin
        bank0_q[j] <= hist0[9 * j +: 9];
      end else if (state_q == S_PREFIX) begin
        if (role_q) begin
          bank0_q[j] <= '0;
          bank1_q[j] <= shift_in1;
        end else begin
          bank0_q[j] <= shift_in0;
          bank1_q[j] <= '0;
        end
      end else if (count_valid_q) begin
        if (role_q) begin
          bank0_q[j] <= bank0_q[j] + {8'd0, next_hot_q[j]};
          bank1_q[j] <= bank1_q[j] + {8'd0, current_hot_q[j]};
        end else begin
          bank0_q[j] <= bank0_q[j] + {8'd0, current_hot_q[j]};
          bank1_q[j] <= bank1_q[j] + {8'd0, next_hot_q[j]};
        end
      end
    end
  end

  // Select the write offset of the current digit
  always_comb begin
    offset_low = '0;
    for (int j = 0; j < 16; j++) begin
      offset_low = offset_low | ({9{current_hot_q[j]}} & (role_q ? bank1_q[j] : bank0_q[j]));
    end
  end

  assign write_offset = offset_low[7:0];

  // Register the scatter write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= count_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    write_a_q <= pass_q[0];
    write_addr_q <= write_offset;
    write_data_q <= count_entry_q;
  end

  // Hand the configuration on with the sorted list
  logic         cfg_clk;
  logic [137:0] sort_cfg_q;

  swa_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (state_q == S_FINISH || rst),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    sort_cfg_q <= load_cfg;
  end

  assign sort_cfg = sort_cfg_q;

endmodule
