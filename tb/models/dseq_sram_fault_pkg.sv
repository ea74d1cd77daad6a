package dseq_sram_fault_pkg;

  // macro type: 0 fakeregfile_128x64, 1 fakeregfile_64x64, 2 fakeram_256x64, -1 none
  int fault_macro = -1;
  int fault_bit = 0;
  int fault_value = 0;

endpackage
