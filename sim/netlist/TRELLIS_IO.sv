// ECP5 I/O cell of Yosys netlists for simulation, read ahead of the Yosys cell library.
// The library model compares T with z and drives an input pad with z, and
// neither is accepted in an I/O cell. Here an input pad is only read, and an
// output pad is driven from I while T is low. An unconnected T reads low,
// which is the library's rule for a T left at z.
`timescale 1ns/1ps
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
