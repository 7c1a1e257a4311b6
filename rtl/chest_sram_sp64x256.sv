// Single-port 64x256 SRAM wrapper for the track store.
module chest_sram_sp64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
