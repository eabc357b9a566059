module kve_recip_tb;

  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic [31:0] value;
  logic [31:0] result;

  logic [31:0] value_vectors [$];
  logic [31:0] expected_vectors [$];

  kve_recip dut (.clk, .value, .result);

  always #5 clk = ~clk;

  initial begin
    string path;
    int file;
    int mismatches;
    logic [31:0] value_read;
    logic [31:0] expected_read;

    // vectors with expected results
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h\n", value_read, expected_read) == 2) begin
      value_vectors.push_back(value_read);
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
        value = value_vectors[cycle];
      end
      @(posedge clk);
      #1;
      if (cycle >= LATENCY - 1) begin
        int index;
        index = cycle - LATENCY + 1;
        if (result !== expected_vectors[index]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("mismatch at vector %0d: value %h gives %h, expected %h", index, value_vectors[index], result, expected_vectors[index]);
          end
        end
      end
    end

    $display("kve_recip: %0d vectors, %0d mismatches", expected_vectors.size(), mismatches);
    if (mismatches != 0) begin
      $fatal(1, "kve_recip differs from the model");
    end
    $finish;
  end

endmodule
