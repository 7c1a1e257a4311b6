// Long delay line of a butterfly stage in a two-port register file macro.
module chest_fft_ram_delay #(
  parameter int DELAY = 128              // 128 or 64, the macro depth
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clk_gated,
  input  logic               advance,
  input  logic signed [19:0] store_re,
  input  logic signed [19:0] store_im,
  output logic signed [19:0] feedback_re,
  output logic signed [19:0] feedback_im
);

  localparam int ADDRESS_W = $clog2(DELAY);

  // The write lags the store by one advance and the read leads its use by two, so the word read at
  // this advance was written DELAY - 3 advances earlier and no address is read and written together.
  localparam logic [ADDRESS_W-1:0] WRITE_START = ADDRESS_W'(DELAY - 1);
  localparam logic [ADDRESS_W-1:0] READ_START = ADDRESS_W'(2);

  logic [ADDRESS_W-1:0] write_address;
  logic [ADDRESS_W-1:0] read_address;
  logic [39:0]          write_data;
  logic [63:0]          read_data;

  // ADDRESSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= WRITE_START;
      read_address <= READ_START;
    end else if (advance) begin
      write_address <= write_address + 1'b1;
      read_address <= read_address + 1'b1;
    end
  end

  // WRITE REGISTER
  always_ff @(posedge clk_gated) begin
    write_data <= {store_re, store_im};
  end

  // MACRO
  // Both ports are enabled only on an advance. The read data holds through a stall and is taken by
  // the read register on the next advance.
  if (DELAY == 128) begin : g_rf128
    chest_sram_rf128x64 u_sram (
      .clk           (clk),
      .read_enable   (advance),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (advance),
      .write_address (write_address),
      .write_data    ({24'd0, write_data})
    );
  end else begin : g_rf64
    chest_sram_rf64x64 u_sram (
      .clk           (clk),
      .read_enable   (advance),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (advance),
      .write_address (write_address),
      .write_data    ({24'd0, write_data})
    );
  end

  // READ REGISTER
  always_ff @(posedge clk_gated) begin
    feedback_re <= read_data[39:20];
    feedback_im <= read_data[19:0];
  end

endmodule
