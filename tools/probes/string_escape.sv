// Probe of how the simulator reads the escape \r in a string literal.
// Run: poppy sim tools/probes/string_escape.sv --top string_escape_probe
// A simulator that takes \r as a carriage return prints code 13 and
// "r equals escape: 0"; poppy 2026-12-14 prints 114 and 1 (tools/README.rst,
// section Simulation).
module string_escape_probe;
  initial begin
    string text;
    byte   code;
    text = "\r";
    code = text[0];
    $display("escape r: length %0d, code %0d", text.len(), code);
    text = "r";
    $display("r equals escape: %0d", text[0] == "\r");
    $finish;
  end
endmodule
