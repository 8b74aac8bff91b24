// ----------------------------------------------------------------------------
// mce_icdf.sv   Draw queue and shared inverse-normal pipeline
// ----------------------------------------------------------------------------

module mce_icdf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  output logic        rng_advance,
  // Draw bits [8:0] are unused by definition
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rng_k1,
  input  logic [31:0] rng_k2,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        draw_valid,
  input  logic        draw_take,
  output logic [31:0] draw_uu,
  output logic [31:0] draw_omu,
  output logic [31:0] draw_zv,
  output logic [31:0] draw_zx
);

  localparam int         ENTRIES    = 4;
  localparam logic [4:0] DEEP_GROUP = 5'd18;

  // ==========================================================================
  // Issue control
  // ==========================================================================

  // The generator is kept one draw ahead. It advances after a flush and again
  // in the cycle in which k2 of its draw enters the pipeline. k1 enters only
  // when a queue entry is free, and reserves that entry.

  logic       draw_loaded_q;
  logic       second_q;
  logic [2:0] alloc_pointer_q;
  logic [2:0] fill_pointer_q;
  logic [2:0] head_pointer_q;
  logic       queue_full;
  logic       issue_first;
  logic       issue_second;
  logic       issue;
  logic       take;

  assign queue_full   = (alloc_pointer_q - head_pointer_q) == 3'(ENTRIES);
  assign issue_first  = draw_loaded_q && !second_q && !queue_full && !flush;
  assign issue_second = second_q && !flush;
  assign issue        = issue_first || issue_second;
  assign rng_advance  = !flush && (!draw_loaded_q || issue_second);
  assign draw_valid   = fill_pointer_q != head_pointer_q;
  assign take         = draw_take && draw_valid;

  logic write_back;
  logic write_back_second;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      draw_loaded_q   <= 1'b0;
      second_q        <= 1'b0;
      alloc_pointer_q <= 3'd0;
      fill_pointer_q  <= 3'd0;
      head_pointer_q  <= 3'd0;
    end else begin
      if (rng_advance) begin
        draw_loaded_q <= 1'b1;
      end
      if (issue) begin
        second_q <= issue_first;
      end
      if (issue_first) begin
        alloc_pointer_q <= alloc_pointer_q + 3'd1;
      end
      if (write_back && write_back_second) begin
        fill_pointer_q <= fill_pointer_q + 3'd1;
      end
      if (take) begin
        head_pointer_q <= head_pointer_q + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Stage 1: fold, normalize, table address
  // ==========================================================================

  logic [22:0] draw_bits;
  logic        upper;
  logic [21:0] folded;
  logic [4:0]  folded_zeros;
  logic [19:0] normalized;
  logic        deep;
  logic [8:0]  address;
  logic [15:0] offset;

  assign draw_bits = second_q ? rng_k2[31:9] : rng_k1[31:9];
  assign upper     = draw_bits[22];
  assign folded    = upper ? ~draw_bits[21:0] : draw_bits[21:0];
  assign deep      = folded[21:4] == 18'd0;

  always_comb begin
    folded_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (folded[bit_index]) begin
        folded_zeros = 5'(21 - bit_index);
      end
    end
  end

  // The 20 bits below the leading one
  assign normalized = 20'((folded << folded_zeros) >> 1);
  assign address    = deep ? {DEEP_GROUP, folded[3:0]} : {folded_zeros, normalized[19:16]};
  assign offset     = deep ? 16'd0 : normalized[15:0];

  logic stage1_valid_q;
  logic stage1_second_q;
  logic stage1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage1_valid_q  <= 1'b0;
      stage1_second_q <= 1'b0;
    end else begin
      stage1_valid_q  <= issue;
      stage1_second_q <= issue_second;
    end
  end

  mce_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  logic [8:0]  stage1_address_q;
  logic [15:0] stage1_offset_q;
  logic        stage1_negative_q;

  always_ff @(posedge stage1_clk) begin
    if (!rst_n) begin
      stage1_address_q  <= '0;
      stage1_offset_q   <= '0;
      stage1_negative_q <= 1'b0;
    end else begin
      stage1_address_q  <= address;
      stage1_offset_q   <= offset;
      stage1_negative_q <= !upper;
    end
  end

  // ==========================================================================
  // Stage 2: coefficients and offset square
  // ==========================================================================

  logic [26:0] c0;
  logic [19:0] c1;
  logic [13:0] c2;
  logic [13:0] offset_quarter;
  logic [15:0] offset_square;

  mce_icdf_table u_table (
    .address (stage1_address_q),
    .c0      (c0),
    .c1      (c1),
    .c2      (c2)
  );

  assign offset_quarter = stage1_offset_q[15:2];
  assign offset_square  = 16'((28'(offset_quarter) * 28'(offset_quarter)) >> 12);

  logic stage2_valid_q;
  logic stage2_second_q;
  logic stage2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage2_valid_q  <= 1'b0;
      stage2_second_q <= 1'b0;
    end else begin
      stage2_valid_q  <= stage1_valid_q;
      stage2_second_q <= stage1_second_q;
    end
  end

  mce_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  logic [26:0] stage2_c0_q;
  logic [19:0] stage2_c1_q;
  logic [13:0] stage2_c2_q;
  logic [15:0] stage2_offset_q;
  logic [15:0] stage2_square_q;
  logic        stage2_negative_q;

  always_ff @(posedge stage2_clk) begin
    if (!rst_n) begin
      stage2_c0_q       <= '0;
      stage2_c1_q       <= '0;
      stage2_c2_q       <= '0;
      stage2_offset_q   <= '0;
      stage2_square_q   <= '0;
      stage2_negative_q <= 1'b0;
    end else begin
      stage2_c0_q       <= c0;
      stage2_c1_q       <= c1;
      stage2_c2_q       <= c2;
      stage2_offset_q   <= stage1_offset_q;
      stage2_square_q   <= offset_square;
      stage2_negative_q <= stage1_negative_q;
    end
  end

  // ==========================================================================
  // Stage 3: polynomial
  // ==========================================================================

  // Each product is floored on its own before the sum, as in the model.
  logic signed [36:0] linear_product;
  logic signed [30:0] quadratic_product;
  logic signed [27:0] polynomial;

  assign linear_product    = $signed(stage2_c1_q) * $signed({1'b0, stage2_offset_q});
  assign quadratic_product = $signed(stage2_c2_q) * $signed({1'b0, stage2_square_q});
  assign polynomial        = 28'($signed(stage2_c0_q))
                           + 28'(linear_product >>> 16)
                           + 28'(quadratic_product >>> 16);

  logic stage3_valid_q;
  logic stage3_second_q;
  logic stage3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage3_valid_q  <= 1'b0;
      stage3_second_q <= 1'b0;
    end else begin
      stage3_valid_q  <= stage2_valid_q;
      stage3_second_q <= stage2_second_q;
    end
  end

  mce_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  logic signed [27:0] stage3_value_q;
  logic               stage3_negative_q;

  always_ff @(posedge stage3_clk) begin
    if (!rst_n) begin
      stage3_value_q    <= '0;
      stage3_negative_q <= 1'b0;
    end else begin
      stage3_value_q    <= polynomial;
      stage3_negative_q <= stage2_negative_q;
    end
  end

  // ==========================================================================
  // Stage 4: round to FP32
  // ==========================================================================

  // The value has 23 fraction bits. A value below 1 never comes out of the
  // table and is taken as 1, the smallest magnitude the format holds.
  logic [27:0] magnitude;
  logic [4:0]  magnitude_zeros;
  logic [27:0] aligned;
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  biased;
  logic [31:0] normal;

  assign magnitude = (stage3_value_q > 28'sd0) ? stage3_value_q : 28'd1;

  always_comb begin
    magnitude_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (magnitude[bit_index]) begin
        magnitude_zeros = 5'(27 - bit_index);
      end
    end
  end

  assign aligned  = magnitude << magnitude_zeros;
  assign round_up = aligned[3] && (aligned[2:0] != 3'd0 || aligned[4]);
  assign rounded  = {1'b0, aligned[27:4]} + {24'd0, round_up};
  assign biased   = 8'd131 - {3'd0, magnitude_zeros} + {7'd0, rounded[24]};
  assign normal   = {stage3_negative_q, biased, rounded[24] ? rounded[23:1] : rounded[22:0]};

  assign write_back        = stage3_valid_q;
  assign write_back_second = stage3_second_q;

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  // Each field of an entry has its own gate. The uniform bits load when k1
  // enters the pipeline, and zv and zx when their conversions leave it.
  logic [22:0] entry_bits [ENTRIES];
  logic [31:0] entry_zv   [ENTRIES];
  logic [31:0] entry_zx   [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        bits_load;
    logic        zv_load;
    logic        zx_load;
    logic        bits_clk;
    logic        zv_clk;
    logic        zx_clk;
    logic [22:0] bits_q;
    logic [31:0] zv_q;
    logic [31:0] zx_q;

    assign bits_load = issue_first && (alloc_pointer_q[1:0] == 2'(entry));
    assign zv_load   = write_back && !write_back_second && (fill_pointer_q[1:0] == 2'(entry));
    assign zx_load   = write_back && write_back_second && (fill_pointer_q[1:0] == 2'(entry));

    mce_clock_gate u_bits_gate (
      .clk         (clk),
      .enable      (bits_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bits_clk)
    );

    mce_clock_gate u_zv_gate (
      .clk         (clk),
      .enable      (zv_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (zv_clk)
    );

    mce_clock_gate u_zx_gate (
      .clk         (clk),
      .enable      (zx_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (zx_clk)
    );

    always_ff @(posedge bits_clk) begin
      if (!rst_n) begin
        bits_q <= '0;
      end else begin
        bits_q <= rng_k1[31:9];
      end
    end

    always_ff @(posedge zv_clk) begin
      if (!rst_n) begin
        zv_q <= '0;
      end else begin
        zv_q <= normal;
      end
    end

    always_ff @(posedge zx_clk) begin
      if (!rst_n) begin
        zx_q <= '0;
      end else begin
        zx_q <= normal;
      end
    end

    assign entry_bits[entry] = bits_q;
    assign entry_zv[entry]   = zv_q;
    assign entry_zx[entry]   = zx_q;
  end

  // ==========================================================================
  // Head entry and uniform operands
  // ==========================================================================

  // One of U and 1-U is at least 1/2 and needs no shift. The other is
  // formed from the folded bits, so a single normalizer serves both.
  logic [22:0] head_bits;
  logic        head_upper;
  logic [22:0] small_bits;
  logic [23:0] small_odd;
  logic [4:0]  small_zeros;
  logic [22:0] small_fraction;
  logic [31:0] small_float;
  logic [31:0] large_float;

  assign head_bits  = entry_bits[head_pointer_q[1:0]];
  assign head_upper = head_bits[22];
  assign small_bits = head_upper ? ~head_bits : head_bits;
  assign small_odd  = {small_bits, 1'b1};

  always_comb begin
    small_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (small_odd[bit_index]) begin
        small_zeros = 5'(23 - bit_index);
      end
    end
  end

  assign small_fraction = 23'(small_odd << small_zeros);
  assign small_float    = {1'b0, 8'd126 - {3'd0, small_zeros}, small_fraction};
  assign large_float    = {1'b0, 8'd126, ~small_bits[21:0], 1'b1};

  assign draw_uu  = head_upper ? large_float : small_float;
  assign draw_omu = head_upper ? small_float : large_float;
  assign draw_zv  = entry_zv[head_pointer_q[1:0]];
  assign draw_zx  = entry_zx[head_pointer_q[1:0]];

endmodule
