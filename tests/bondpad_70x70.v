// Bond pad of the pad ring, a bare connection for simulating the chip netlist.
module bondpad_70x70 (pad);
  inout pad;
endmodule
