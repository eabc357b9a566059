module kve_exp2diff_tb;

  localparam int LATENCY = 2;

  logic clk = 1'b0;
  logic [15:0] x;
  logic [15:0] y;
  logic [15:0] result;

  logic [15:0] x_vectors [$];
  logic [15:0] y_vectors [$];
  logic [15:0] expected_vectors [$];

  kve_exp2diff dut (.clk, .x, .y, .result);

  always #5 clk = ~clk;

  initial begin
    string path;
    int file;
    int mismatches;
    logic [15:0] x_read;
    logic [15:0] y_read;
    logic [15:0] expected_read;

    // vectors with expected results
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h\n", x_read, y_read, expected_read) == 3) begin
      x_vectors.push_back(x_read);
      y_vectors.push_back(y_read);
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
        x = x_vectors[cycle];
        y = y_vectors[cycle];
      end
      @(posedge clk);
      #1;
      if (cycle >= LATENCY - 1) begin
        int index;
        index = cycle - LATENCY + 1;
        if (result !== expected_vectors[index]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("mismatch at vector %0d: x %h y %h gives %h, expected %h", index, x_vectors[index], y_vectors[index], result, expected_vectors[index]);
          end
        end
      end
    end

    $display("kve_exp2diff: %0d vectors, %0d mismatches", expected_vectors.size(), mismatches);
    if (mismatches != 0) begin
      $fatal(1, "kve_exp2diff differs from the model");
    end
    $finish;
  end

endmodule
