// Sixteen delay-profile macros with the detector's write port and the fitter's pipelined two-lane read.
module chest_profile_store (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_valid,
  input  logic [2:0]        write_slot,
  input  logic              write_half,
  input  logic [7:0]        write_address,
  input  logic [63:0]       write_data,

  input  logic              read_valid,
  input  logic [2:0]        read_slot,
  input  logic [7:0]        read_address,
  input  logic              read_upper,
  output logic              read_grant,
  output logic [1:0][31:0]  read_data
);

  // WRITE PRIORITY
  // Both lanes read the same slot, so a write to that slot in either half holds the read for a cycle.
  assign read_grant = !(read_valid && write_valid && (write_slot == read_slot));

  for (genvar half = 0; half < 2; half++) begin : g_row

    // ROW REQUEST
    logic        row_write_valid;
    logic [2:0]  row_write_slot;
    logic [7:0]  row_write_address;
    logic [63:0] row_write_data;
    logic        row_read_valid;
    logic [2:0]  row_read_slot;
    logic [7:0]  row_read_address;
    logic        row_read_upper;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_write_valid <= 1'b0;
        row_read_valid <= 1'b0;
      end else begin
        row_write_valid <= write_valid && (write_half == half);
        row_read_valid <= read_valid && read_grant;
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid && (write_half == half)) begin
        row_write_slot <= write_slot;
        row_write_address <= write_address;
        row_write_data <= write_data;
      end
      if (read_valid) begin
        row_read_slot <= read_slot;
        row_read_address <= read_address;
        row_read_upper <= read_upper;
      end
    end

    // MACROS
    logic [7:0][63:0] macro_data;

    for (genvar slot = 0; slot < 8; slot++) begin : g_macro
      logic macro_write;
      logic macro_read;

      assign macro_write = row_write_valid && (row_write_slot == slot);
      assign macro_read = row_read_valid && (row_read_slot == slot);

      chest_sram_sp256x64 u_sram (
        .clk        (clk),
        .ce         (macro_write || macro_read),
        .we         (macro_write),
        .address    (macro_write ? row_write_address : row_read_address),
        .write_data (row_write_data),
        .read_data  (macro_data[slot])
      );
    end

    // CHANNEL LEVEL
    // Each pair keeps its own copy of the select, loaded only by reads of that pair, so synthesis cannot merge the
    // copies into one register that fans out to both rows.
    logic        macro_valid;
    logic [1:0]  macro_pair;
    logic [3:0][31:0] channel_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_valid <= 1'b0;
      end else begin
        macro_valid <= row_read_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (row_read_valid) begin
        macro_pair <= row_read_slot[2:1];
      end
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_channel
      logic        pair_valid;
      logic        pair_odd;
      logic        pair_upper;
      logic [63:0] pair_word;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pair_valid <= 1'b0;
        end else begin
          pair_valid <= row_read_valid && (row_read_slot[2:1] == pair);
        end
      end

      always_ff @(posedge clk) begin
        if (row_read_valid && (row_read_slot[2:1] == pair)) begin
          pair_odd <= row_read_slot[0];
          pair_upper <= row_read_upper;
        end
      end

      assign pair_word = pair_odd ? macro_data[2 * pair + 1] : macro_data[2 * pair];

      always_ff @(posedge clk) begin
        if (pair_valid) begin
          channel_data[pair] <= pair_upper ? pair_word[63:32] : pair_word[31:0];
        end
      end
    end

    // ROW LEVEL
    logic        channel_valid;
    logic [1:0]  channel_pair;
    logic [31:0] row_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_valid <= 1'b0;
      end else begin
        channel_valid <= macro_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (macro_valid) begin
        channel_pair <= macro_pair;
      end
      if (channel_valid) begin
        row_data <= channel_data[channel_pair];
      end
    end

    // FITTER LEVEL
    logic row_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid <= 1'b0;
      end else begin
        row_valid <= channel_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (row_valid) begin
        read_data[half] <= row_data;
      end
    end
  end

endmodule
