module kve_merge_output (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic             ready,
  input  logic [127:0]     reciprocals,

  output logic [1:0]       read_enable,
  output logic [6:0]       read_address,
  input  logic [1:0][63:0] read_data,

  output logic             out_valid,
  output logic [255:0]     out_data,
  output logic             out_last,
  output logic             active,
  output logic             done
);

  // one element a cycle, a beat only while the top has room
  logic       issuing;
  logic       in_flight;
  logic [4:0] beat;
  logic [3:0] element;
  logic       element_end;
  logic       beat_end;

  assign element_end = element == 4'd15;
  assign beat_end = beat == 5'd31;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      issuing <= 1'b0;
      in_flight <= 1'b0;
      beat <= 5'd0;
      element <= 4'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        beat <= 5'd0;
      end else if (done) begin
        active <= 1'b0;
      end

      if (active && !issuing && !in_flight && ready) begin
        issuing <= 1'b1;
        element <= 4'd0;
      end else if (issuing) begin
        element <= element + 4'd1;
        if (element_end) begin
          issuing <= 1'b0;
          in_flight <= 1'b1;
        end
      end

      if (out_valid) begin
        in_flight <= 1'b0;
        beat <= beat + 5'd1;
      end
    end
  end

  // accumulator word of the element, head beat/8 in u_acc0 or u_acc1
  always_comb begin
    read_enable = 2'b00;
    read_enable[beat[4]] = issuing;
  end

  assign read_address = {beat[3], beat[2:0], element[3:1]};

  // element pipeline
  logic [3:0] stage_valid;
  logic [3:0] stage_end;
  logic [3:0] stage_final;
  logic       read_high;
  logic       read_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issuing};
    end
  end

  always_ff @(posedge clk) begin
    stage_end <= {stage_end[2:0], element_end};
    stage_final <= {stage_final[2:0], element_end && beat_end};
    read_high <= element[0];
    read_bank <= beat[4];
  end

  logic [31:0] value;
  logic [31:0] reciprocal;
  logic [63:0] word;
  logic [15:0] product;

  assign word = read_data[read_bank];

  always_ff @(posedge clk) begin
    value <= read_high ? word[63:32] : word[31:0];
    reciprocal <= reciprocals[32 * beat[4:3] +: 32];
  end

  kve_fp32_mul_to_bf16 u_normalize (
    .clk(clk),
    .a(value),
    .b(reciprocal),
    .product(product)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      out_data <= {product, out_data[255:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      done <= 1'b0;
    end else begin
      out_valid <= stage_valid[3] && stage_end[3];
      out_last <= stage_valid[3] && stage_final[3];
      done <= stage_valid[3] && stage_final[3];
    end
  end

endmodule
