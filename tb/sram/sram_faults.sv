package sram_faults;

  // read data inverted where a bit is set, by address, in every instance of the macro
  logic [255:0] flip_256x256 [256] = '{default: '0};
  logic [63:0]  flip_256x64 [256] = '{default: '0};

endpackage
