// ============================================================================
// clock_source_stub.sv    Port list of the proof clock for the SV reader
// ============================================================================

module clock_source (
  output logic clk
);
endmodule
