// Track store: one 256-bit word per track and context, with valid bits in flops and a chunked readout.
module chest_track_store
  import chest_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         write_valid,
  input  logic [6:0]   write_word,
  input  logic [255:0] write_data,

  input  logic         clear_valid,
  input  logic [1:0]   clear_context,

  input  logic         read_valid,
  input  logic [6:0]   read_word,
  input  logic [2:0]   read_chunk,
  output logic         read_done,
  output logic [31:0]  read_data
);

  // WORD VALID BITS
  logic [TRACK_WORDS-1:0] word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      for (int word = 0; word < TRACK_WORDS; word++) begin
        if (clear_valid && (2'(word / TRACKS) == clear_context)) begin
          word_valid[word] <= 1'b0;
        end else if (write_valid && (write_word == 7'(word))) begin
          word_valid[word] <= 1'b1;
        end
      end
    end
  end

  // READ SEQUENCE
  // A read is not taken in the cycle of read_done, because the requester lowers read_valid only after it.
  logic read_accept;
  logic read_issued;
  logic read_returned;
  logic read_hit;
  logic read_hit_issued;
  logic [2:0] read_chunk_issued;
  logic       read_macro_issued;

  assign read_accept = read_valid && !write_valid && !read_issued && !read_returned && !read_done;
  assign read_hit = (read_word < 7'(TRACK_WORDS)) && word_valid[read_word[$clog2(TRACK_WORDS)-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_issued <= read_accept;
      read_returned <= read_issued;
      read_done <= read_returned;
    end
  end

  // MACRO REQUEST
  logic         request_valid;
  logic         request_write;
  logic [6:0]   request_word;
  logic         clk_write;
  logic [255:0] request_data;

  chest_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    if (write_valid) begin
      request_data <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= write_valid || read_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid || read_accept) begin
      request_write <= write_valid;
      request_word <= write_valid ? write_word : read_word;
    end
    if (read_accept) begin
      read_hit_issued <= read_hit;
      read_chunk_issued <= read_chunk;
    end
  end

  // MACROS
  logic [TRACK_MACROS-1:0][255:0] macro_data;

  for (genvar macro = 0; macro < TRACK_MACROS; macro++) begin : g_macro
    logic selected;

    if (TRACK_MACROS > 1) begin : g_select
      assign selected = (request_word[6] == macro);
    end else begin : g_single
      assign selected = 1'b1;
    end

    chest_sram_sp64x256 u_sram (
      .clk        (clk),
      .ce         (request_valid && selected),
      .we         (request_write),
      .address    (request_word[5:0]),
      .write_data (request_data),
      .read_data  (macro_data[macro])
    );
  end

  // READ DATA
  logic        returned_hit;
  logic [2:0]  returned_chunk;
  logic [255:0] returned_word;

  always_ff @(posedge clk) begin
    if (read_issued) begin
      returned_hit <= read_hit_issued;
      returned_chunk <= read_chunk_issued;
      read_macro_issued <= (TRACK_MACROS > 1) ? request_word[6] : 1'b0;
    end
  end

  assign returned_word = macro_data[(TRACK_MACROS > 1) ? read_macro_issued : 1'b0];

  always_ff @(posedge clk) begin
    if (read_returned) begin
      read_data <= returned_hit ? returned_word[32 * returned_chunk +: 32] : 32'd0;
    end
  end

endmodule
