`timescale 1ps/1ps

module puffin_dts_port_trace #(
  parameter int NUM_TILES = 4
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   trk_valid,
  input logic                   trk_ready,
  input logic [143:0]           trk_data,
  input logic [11:0]            trk_event,
  input logic                   trk_first,
  input logic                   trk_last,
  input logic                   trk_empty,
  input logic                   vtx_valid,
  input logic                   vtx_ready,
  input logic [47:0]            vtx_data,
  input logic [11:0]            vtx_event,
  input logic                   vtx_first,
  input logic                   vtx_last,
  input logic                   vtx_empty,
  input logic                   cand_valid,
  input logic                   cand_ready,
  input logic [63:0]            cand_data,
  input logic [11:0]            cand_event,
  input logic                   cand_empty,
  input logic                   cand_last,
  input logic                   pclk,
  input logic                   presetn,
  input logic [11:0]            paddr,
  input logic                   psel,
  input logic                   penable,
  input logic                   pwrite,
  input logic [31:0]            pwdata,
  input logic [31:0]            prdata,
  input logic                   pready,
  input logic                   pslverr,
  input logic                   scan_en,
  input logic                   test_mode,
  input logic [2*NUM_TILES+4:0] scan_in,
  input logic [2*NUM_TILES+4:0] scan_out
);

  int file;

  // Known values are written in hex and values with X or Z bit by bit, so
  // that two lines are equal exactly when the four-state values are.
  function automatic string field(logic [143:0] value);
    return $isunknown(value) ? $sformatf("b%0b", value) : $sformatf("%0h", value);
  endfunction

  // Every port is sampled as it stood just before the edge, which is what
  // the registers on either side take. The APB side runs on pclk, so both
  // clocks write lines.
`define PORT_FIELD(name) " ", field($sampled(name))

  task automatic write_line(string clock_name);
    string line;
    line = {$sformatf("%0d %s", $time, clock_name),
            `PORT_FIELD(clk), `PORT_FIELD(rst_n),
            `PORT_FIELD(trk_valid), `PORT_FIELD(trk_ready), `PORT_FIELD(trk_data), `PORT_FIELD(trk_event),
            `PORT_FIELD(trk_first), `PORT_FIELD(trk_last), `PORT_FIELD(trk_empty),
            `PORT_FIELD(vtx_valid), `PORT_FIELD(vtx_ready), `PORT_FIELD(vtx_data), `PORT_FIELD(vtx_event),
            `PORT_FIELD(vtx_first), `PORT_FIELD(vtx_last), `PORT_FIELD(vtx_empty),
            `PORT_FIELD(cand_valid), `PORT_FIELD(cand_ready), `PORT_FIELD(cand_data), `PORT_FIELD(cand_event),
            `PORT_FIELD(cand_empty), `PORT_FIELD(cand_last),
            `PORT_FIELD(pclk), `PORT_FIELD(presetn), `PORT_FIELD(paddr), `PORT_FIELD(psel), `PORT_FIELD(penable),
            `PORT_FIELD(pwrite), `PORT_FIELD(pwdata), `PORT_FIELD(prdata), `PORT_FIELD(pready), `PORT_FIELD(pslverr),
            `PORT_FIELD(scan_en), `PORT_FIELD(test_mode), `PORT_FIELD(scan_in), `PORT_FIELD(scan_out)};
    $fdisplay(file, "%s", line);
  endtask

`undef PORT_FIELD

  // FILE
  initial begin
    string path;
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "puffin_dts_port_trace: no +port_trace=FILE");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "puffin_dts_port_trace: cannot write %s", path);
    $fdisplay(file, "%s", {"ports clk rst_n trk_valid trk_ready trk_data trk_event trk_first trk_last trk_empty",
                           " vtx_valid vtx_ready vtx_data vtx_event vtx_first vtx_last vtx_empty",
                           " cand_valid cand_ready cand_data cand_event cand_empty cand_last",
                           " pclk presetn paddr psel penable pwrite pwdata prdata pready pslverr",
                           " scan_en test_mode scan_in scan_out"});
  end

  // EDGES
  always @(posedge clk)
    write_line("clk");

  always @(posedge pclk)
    write_line("pclk");

  final begin
    $fdisplay(file, "end %0d", $time);
    $fclose(file);
  end

endmodule

bind puffin_dts puffin_dts_port_trace #(.NUM_TILES(NUM_TILES)) u_port_trace (.*);
