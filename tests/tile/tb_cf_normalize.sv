// Normalizer testbench: both tile configurations against the model, one input a cycle
module tb_cf_normalize;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [7:0]  product_b;
  logic        [15:0] product_m_re;
  logic        [15:0] product_m_im;
  logic         [4:0] product_e;

  logic signed [67:0] wide_re;
  logic signed [67:0] wide_im;
  logic        [15:0] wide_m_re;
  logic        [15:0] wide_m_im;
  logic         [4:0] wide_e;

  qrd_cf_normalize #(.W(33), .SHIFT_MIN(-32), .SHIFT_BITS(6)) u_product (
    .clk  (clk),
    .d_re (product_re),
    .d_im (product_im),
    .b    (product_b),
    .m_re (product_m_re),
    .m_im (product_m_im),
    .e    (product_e)
  );

  qrd_cf_normalize #(.W(68), .SHIFT_MIN(14), .SHIFT_BITS(5)) u_wide (
    .clk  (clk),
    .d_re (wide_re),
    .d_im (wide_im),
    .b    (8'sd0),
    .m_re (wide_m_re),
    .m_im (wide_m_im),
    .e    (wide_e)
  );

  localparam LATENCY = 1;

  string directory;
  string directory_line;
  int errors = 0;

  initial begin
    int file;
    int count;
    int index;
    logic [67:0] a;
    logic [67:0] b;
    logic [7:0] scale;
    logic [15:0] m_re [0:LATENCY];
    logic [15:0] m_im [0:LATENCY];
    logic [4:0] e [0:LATENCY];
    logic [67:0] input_re [0:LATENCY];
    logic [67:0] input_im [0:LATENCY];
    int checked;

    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/tile_rtl/vectors";

    for (int pass = 0; pass < 2; pass++) begin
      file = $fopen({directory, pass == 0 ? "/normalize_product.txt" : "/normalize_wide.txt"}, "r");
      if (file == 0)
        $fatal(1, "no vector file in %s", directory);
      void'($fgets(directory_line, file));
      void'($fscanf(file, "%h\n", count));
      checked = 0;
      for (index = 0; index < count + LATENCY; index++) begin
        if (index < count) begin
          void'($fscanf(file, "%h %h %h %h %h %h\n", a, b, scale, m_re[0], m_im[0], e[0]));
          if (pass == 0) begin
            product_re = a[32:0];
            product_im = b[32:0];
            product_b = scale;
          end else begin
            wide_re = a;
            wide_im = b;
          end
          input_re[0] = a;
          input_im[0] = b;
        end
        @(posedge clk);
        @(negedge clk);
        if (index >= LATENCY) begin
          logic [36:0] got;
          logic [36:0] want;
          got = pass == 0 ? {product_e, product_m_im, product_m_re} : {wide_e, wide_m_im, wide_m_re};
          want = {e[LATENCY], m_im[LATENCY], m_re[LATENCY]};
          checked++;
          if (got !== want) begin
            errors++;
            if (errors <= 10)
              $display("ERROR %s normalize(%h, %h): got e %0d (%h, %h) expected e %0d (%h, %h)",
                       pass == 0 ? "product" : "wide", input_re[LATENCY], input_im[LATENCY],
                       got[36:32], got[15:0], got[31:16], want[36:32], want[15:0], want[31:16]);
          end
        end
        for (int s = LATENCY; s > 0; s--) begin
          m_re[s] = m_re[s-1];
          m_im[s] = m_im[s-1];
          e[s] = e[s-1];
          input_re[s] = input_re[s-1];
          input_im[s] = input_im[s-1];
        end
      end
      $fclose(file);
      $display("%s normalizer: %0d results checked", pass == 0 ? "product" : "wide", checked);
    end
    if (errors != 0)
      $fatal(1, "FAIL: %0d error(s)", errors);
    $display("PASS");
    $finish;
  end

endmodule
