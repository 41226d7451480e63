// Shift state shared by the testbench and the memory models
// Every memory model lists this file ahead of its own, so the guard keeps
// one copy of the package where several models are read together.
`ifndef WKV_MACRO_PKG_SV
`define WKV_MACRO_PKG_SV

package wkv_macro_pkg;

  // Set by the testbench along with scan_en
  bit scan_enabled = 1'b0;

  // Enabled memory clock edges seen while scan_en is high
  int shift_accesses = 0;

  // Called by a model at every clock edge of one of its ports
  function automatic void count_shift_access(input logic enable);
    if (scan_enabled && enable !== 1'b0) begin
      shift_accesses = shift_accesses + 1;
    end
  endfunction

endpackage

`endif
