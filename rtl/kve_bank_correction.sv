module kve_bank_correction (
  input  logic         clk,
  input  logic         reset,

  input  logic         start,
  input  logic [4:0]   tiles,

  // tile maxima, the front tile
  input  logic [63:0]  maxima,
  output logic         maxima_rotate,

  // normalization values
  input  logic [63:0]  final_maxima,
  input  logic [127:0] reciprocals,

  // shared exponent function
  output logic [15:0]  exp_x,
  output logic [15:0]  exp_y,
  input  logic [15:0]  exp_result,

  // probability store
  output logic         prob_read,
  output logic         prob_macro,
  output logic [7:0]   prob_address,
  input  logic [63:0]  prob_data0,
  input  logic [63:0]  prob_data1,

  // increments
  output logic         incr_valid,
  output logic [63:0]  incr_data,
  output logic         done
);

  localparam int TILE_CYCLES = 40;
  localparam int STAGES = 7;

  logic               running;
  logic [3:0]         align;
  logic               issuing;
  logic [3:0]         tile;
  logic [5:0]         step;
  logic [1:0]         exponent_head;
  logic [1:0]         factor_head;
  logic [31:0]        reciprocal;
  logic [15:0]        factor_code;
  logic [63:0]        factor;
  logic [4:0]         key;
  logic               data_macro;
  logic [63:0]        prob_data;
  logic               tag_valid [STAGES];
  logic               tag_odd [STAGES];
  logic               tag_last [STAGES];
  logic [15:0]        product [4];
  logic [8:0]         exponent_sum [4];
  logic               product_zero [4];
  logic [47:0]        term [4];
  logic [47:0]        first_sum;
  logic [47:0]        first_carry;
  logic [47:0]        head_sum;
  logic [47:0]        head_carry;
  logic [47:0]        saved_sum;
  logic [47:0]        saved_carry;
  logic signed [43:0] increment;
  logic [31:0]        increment_float;
  logic [31:0]        increment_even;

  // sequence: rotate the tile maxima so that tile 0 is in front, then 40 cycles per tile
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      issuing <= 1'b0;
      align <= '0;
      tile <= '0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      issuing <= 1'b1;
      align <= 4'(5'd16 - tiles);
      tile <= '0;
      step <= '0;
    end else if (done) begin
      running <= 1'b0;
    end else if (align != 4'd0) begin
      align <= align - 4'd1;
    end else if (issuing) begin
      if (step == 6'(TILE_CYCLES - 1)) begin
        step <= '0;
        tile <= tile + 4'd1;
        issuing <= tile != tiles[3:0] - 4'd1;
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  assign maxima_rotate = running && align != 4'd0 || issuing && align == 4'd0 && step == 6'd4;

  // factors c(t, h): exponent issued in steps 1 to 4 and registered in the bank, product in steps
  // 4 to 7, stored in steps 6 to 9
  assign exponent_head = step[1:0] - 2'd1;
  assign exp_x = maxima[16*exponent_head +: 16];
  assign exp_y = final_maxima[16*exponent_head +: 16];
  assign factor_head = step[1:0] - 2'd3;

  always_ff @(posedge clk) begin
    reciprocal <= reciprocals[32*factor_head +: 32];
  end

  kve_fp32_mul_to_bf16 u_factor (
    .clk(clk),
    .a({exp_result, 16'd0}),
    .b(reciprocal),
    .product(factor_code)
  );

  always_ff @(posedge clk) begin
    if (issuing && align == 4'd0 && step >= 6'd6 && step <= 6'd9) begin
      factor <= {factor_code, factor[63:16]};
    end
  end

  // one key per cycle in steps 8 to 39
  assign key = 5'(step - 6'd8);
  assign prob_read = issuing && align == 4'd0 && step >= 6'd8;
  assign prob_macro = tile[0];
  assign prob_address = {tile[3:1], key};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < STAGES; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= prob_read;
      for (int s = 1; s < STAGES; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_macro <= prob_macro;
    tag_odd[0] <= key[0];
    tag_last[0] <= key == 5'd31 && tile == tiles[3:0] - 4'd1;
    for (int s = 1; s < STAGES; s++) begin
      tag_odd[s] <= tag_odd[s-1];
      tag_last[s] <= tag_last[s-1];
    end
  end

  always_ff @(posedge clk) begin
    prob_data <= data_macro ? prob_data1 : prob_data0;
  end

  // exact bf16 products
  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      product[h] <= {1'b1, prob_data[16*h +: 7]} * {1'b1, factor[16*h +: 7]};
      exponent_sum[h] <= 9'(prob_data[16*h+7 +: 8]) + 9'(factor[16*h+7 +: 8]);
      product_zero[h] <= prob_data[16*h+7 +: 8] == 8'd0 || factor[16*h+7 +: 8] == 8'd0;
    end
  end

  // truncate to units of 2^-40: shift left by exponent_sum - 212, drop 16 bits
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      if (product_zero[h] || exponent_sum[h] < 9'd212) begin
        term[h] = '0;
      end else begin
        term[h] = 48'((58'(product[h]) << (exponent_sum[h] - 9'd212)) >> 16);
      end
    end
  end

  // sum of the four heads: two carry-save steps here, the carry-propagate adder in the next stage
  always_comb begin
    first_sum = term[0] ^ term[1] ^ term[2];
    first_carry = (term[0] & term[1] | term[0] & term[2] | term[1] & term[2]) << 1;
    head_sum = first_sum ^ first_carry ^ term[3];
    head_carry = (first_sum & first_carry | first_sum & term[3] | first_carry & term[3]) << 1;
  end

  always_ff @(posedge clk) begin
    saved_sum <= head_sum;
    saved_carry <= head_carry;
  end

  always_ff @(posedge clk) begin
    increment <= 44'(saved_sum + saved_carry);
  end

  kve_fix_to_float #(
    .WIDTH(44),
    .LSB_EXP(-40),
    .MANT_BITS(23)
  ) u_increment_convert (
    .clk(clk),
    .value(increment),
    .result(increment_float)
  );

  // two keys per beat
  always_ff @(posedge clk) begin
    if (!tag_odd[STAGES-1]) begin
      increment_even <= increment_float;
    end
  end

  assign incr_valid = tag_valid[STAGES-1] && tag_odd[STAGES-1];
  assign incr_data = {increment_float, increment_even};
  assign done = incr_valid && tag_last[STAGES-1];

endmodule
