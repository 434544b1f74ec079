`timescale 1ps/1ps

module puffin_tile_port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         test_mode,
  input logic [1:0]   scan_in,
  input logic [1:0]   scan_out,
  input logic         pipe_en,
  input logic         bc_valid,
  input logic         bc_first,
  input logic [47:0]  bc_vertex,
  input logic         ld_valid,
  input logic [143:0] ld_track,
  input logic         min_update,
  input logic         min_done,
  input logic [15:0]  min_chi2
);

  int file;

  // Known values are written in hex and values with X or Z bit by bit, so
  // that two lines are equal exactly when the four-state values are.
  function automatic string field(logic [143:0] value);
    return $isunknown(value) ? $sformatf("b%0b", value) : $sformatf("%0h", value);
  endfunction

  // Every port is sampled as it stood just before the edge, which is what
  // the tile's registers and the bench take.
`define PORT_FIELD(name) " ", field($sampled(name))

  task automatic write_line();
    string line;
    line = {$sformatf("%0d clk", $time),
            `PORT_FIELD(clk), `PORT_FIELD(rst_n), `PORT_FIELD(scan_en), `PORT_FIELD(test_mode),
            `PORT_FIELD(scan_in), `PORT_FIELD(scan_out), `PORT_FIELD(pipe_en), `PORT_FIELD(bc_valid),
            `PORT_FIELD(bc_first), `PORT_FIELD(bc_vertex), `PORT_FIELD(ld_valid), `PORT_FIELD(ld_track),
            `PORT_FIELD(min_update), `PORT_FIELD(min_done), `PORT_FIELD(min_chi2)};
    $fdisplay(file, "%s", line);
  endtask

`undef PORT_FIELD

  // FILE
  initial begin
    string path;
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "puffin_tile_port_trace: no +port_trace=FILE");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "puffin_tile_port_trace: cannot write %s", path);
    $fdisplay(file, "%s", {"ports clk rst_n scan_en test_mode scan_in scan_out pipe_en bc_valid bc_first",
                           " bc_vertex ld_valid ld_track min_update min_done min_chi2"});
  end

  // EDGES
  always @(posedge clk)
    write_line();

  final begin
    $fdisplay(file, "end %0d", $time);
    $fclose(file);
  end

endmodule

bind puffin_tile puffin_tile_port_trace u_port_trace (.*);
