module puffin_tile(clk, rst_n, scan_en, pipe_en);
  input clk;
  input rst_n;
  input scan_en;
  input pipe_en;
  wire _000001_;
  wire _000002_;
  sg13g2_buf_2 _000003_ (
    .A(rst_n),
    .X(_000001_)
  );
  sg13g2_inv_1 _000004_ (
    .A(pipe_en),
    .Y(_000002_)
  );
  sg13g2_nand2_1 _000005_ (
    .A(_000001_),
