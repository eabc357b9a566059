module kve_fp32_add_tb;

  localparam int LATENCY = 2;

  logic clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  logic [31:0] a_vectors [$];
  logic [31:0] b_vectors [$];
  logic [31:0] expected_vectors [$];

  kve_fp32_add dut (.clk, .a, .b, .sum);

  always #5 clk = ~clk;

  initial begin
    string path;
    int file;
    int mismatches;
    logic [31:0] a_read;
    logic [31:0] b_read;
    logic [31:0] expected_read;

    // vectors with expected results
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h\n", a_read, b_read, expected_read) == 3) begin
      a_vectors.push_back(a_read);
      b_vectors.push_back(b_read);
      expected_vectors.push_back(expected_read);
    end
    $fclose(file);
    if (expected_vectors.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    // one vector a cycle, each result compared after LATENCY clock edges
    mismatches = 0;
    for (int cycle = 0; cycle < expected_vectors.size() + LATENCY - 1; cycle++) begin
      if (cycle < expected_vectors.size()) begin
        a = a_vectors[cycle];
        b = b_vectors[cycle];
      end
      @(posedge clk);
      #1;
      if (cycle >= LATENCY - 1) begin
        int index;
        index = cycle - LATENCY + 1;
        if (sum !== expected_vectors[index]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("mismatch at vector %0d: a %h b %h gives %h, expected %h", index, a_vectors[index], b_vectors[index], sum, expected_vectors[index]);
          end
        end
      end
    end

    $display("kve_fp32_add: %0d vectors, %0d mismatches", expected_vectors.size(), mismatches);
    if (mismatches != 0) begin
      $fatal(1, "kve_fp32_add differs from the model");
    end
    $finish;
  end

endmodule
