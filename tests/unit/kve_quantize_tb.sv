module kve_quantize_tb;

  localparam int LATENCY = 1;

  logic clk = 1'b0;
  logic [15:0] element;
  logic [15:0] scale;
  logic [7:0] code;

  logic [15:0] element_vectors [$];
  logic [15:0] scale_vectors [$];
  logic [7:0] expected_vectors [$];

  kve_quantize dut (.clk, .element, .scale, .code);

  always #5 clk = ~clk;

  initial begin
    string path;
    int file;
    int mismatches;
    logic [15:0] element_read;
    logic [15:0] scale_read;
    logic [7:0] expected_read;

    // vectors with expected results
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h\n", element_read, scale_read, expected_read) == 3) begin
      element_vectors.push_back(element_read);
      scale_vectors.push_back(scale_read);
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
        element = element_vectors[cycle];
        scale = scale_vectors[cycle];
      end
      @(posedge clk);
      #1;
      if (cycle >= LATENCY - 1) begin
        int index;
        index = cycle - LATENCY + 1;
        if (code !== expected_vectors[index]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("mismatch at vector %0d: element %h scale %h gives %h, expected %h", index, element_vectors[index], scale_vectors[index], code, expected_vectors[index]);
          end
        end
      end
    end

    $display("kve_quantize: %0d vectors, %0d mismatches", expected_vectors.size(), mismatches);
    if (mismatches != 0) begin
      $fatal(1, "kve_quantize differs from the model");
    end
    $finish;
  end

endmodule
