// Output reorder: forward frames from bit-reversed to subcarrier order through two 256x32 buffers.
module chest_reorder
  import chest_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Transform output
  input  logic        in_valid,
  input  logic [7:0]  in_index,
  input  logic [31:0] in_data,
  input  frame_tag_t  in_tag,
  output logic        hold,

  // Reconstructed estimates
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic [2:0]  rec_antenna,
  output logic [1:0]  rec_context,
  output logic        rec_last
);

  typedef struct packed {
    logic               last_frame;
    logic [2:0]         antenna;
    logic [1:0]         context_tag;
    logic [COUNT_W-1:0] count;
  } buffer_tag_t;

  // INPUT PIPELINE
  // Two register levels carry the transform output across the block.
  logic              level1_valid;
  logic [7:0]        level1_index;
  logic [31:0]       level1_data;
  buffer_tag_t       level1_tag;
  logic              level2_valid;
  logic [7:0]        level2_index;
  logic [31:0]       level2_data;
  buffer_tag_t       level2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
    end else begin
      level1_valid <= in_valid && in_tag.forward;
      level2_valid <= level1_valid;
    end
  end

  // Inverse samples pass by unused, so the crossing levels load only forward samples.
  logic level1_clk;
  logic level2_clk;

  chest_clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (in_valid && in_tag.forward),
    .test_enable (test_enable),
    .clk_gated   (level1_clk)
  );

  chest_clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (level1_valid),
    .test_enable (test_enable),
    .clk_gated   (level2_clk)
  );

  always_ff @(posedge level1_clk) begin
    level1_index <= in_index;
    level1_data <= in_data;
    level1_tag <= {in_tag.last_frame, in_tag.antenna, in_tag.context_tag, in_tag.count};
  end

  always_ff @(posedge level2_clk) begin
    level2_index <= level1_index;
    level2_data <= level1_data;
    level2_tag <= level1_tag;
  end

  // SKID QUEUE
  // Once hold is seen, up to six more samples arrive: the two crossing levels, the transform's output in that
  // cycle and three more from its pipeline. Hold rises at two entries, so eight absorb them all.
  localparam int SKID_DEPTH = 8;

  logic [SKID_DEPTH-1:0][39:0] skid_entries;
  logic [2:0]                  skid_read;
  logic [2:0]                  skid_write;
  logic [3:0]                  skid_count;
  logic [3:0]                  skid_count_next;
  logic                        skid_pop;
  logic [7:0]                  head_index;
  logic [31:0]                 head_data;
  logic [7:0]                  head_bin;
  buffer_tag_t                 end_tag;   // tag of the frame whose last sample is queued

  logic [39:0]                 head_entry;

  assign head_entry = skid_entries[skid_read];
  assign head_index = head_entry[39:32];
  assign head_data = head_entry[31:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_bin[i] = head_index[7 - i];
    end
  end

  always_ff @(posedge clk) begin
    if (level2_valid) begin
      skid_entries[skid_write] <= {level2_index, level2_data};
    end
    if (level2_valid && level2_index == 8'd255) begin
      end_tag <= level2_tag;
    end
  end

  assign skid_count_next = skid_count + 4'(level2_valid) - 4'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_read <= '0;
      skid_write <= '0;
      skid_count <= '0;
      hold <= 1'b0;
    end else begin
      if (skid_pop) begin
        skid_read <= skid_read + 3'd1;
      end
      if (level2_valid) begin
        skid_write <= skid_write + 3'd1;
      end
      skid_count <= skid_count_next;
      hold <= skid_count_next >= 4'd2;
    end
  end

  // BUFFER STATE
  logic              write_select;
  logic              read_select;
  logic [1:0]        full;             // a written frame waits to be read
  buffer_tag_t [1:0] buffer_tag;

  logic              reading;
  logic [8:0]        read_address;     // bins below it have been read
  logic [8:0]        read_count;
  logic [2:0]        read_antenna;
  logic [1:0]        read_context;
  logic              read_last_frame;
  logic              read_issue;
  logic              read_start;

  // WRITE SIDE
  logic write_blocked;
  logic write_issue;
  logic unread_bin;

  assign unread_bin = ({1'b0, head_bin} >= read_address) && ({1'b0, head_bin} < read_count);
  assign write_blocked = full[write_select]
                       || (reading && (read_select == write_select) && (read_issue || unread_bin));
  assign write_issue = (skid_count != '0) && !write_blocked;
  assign skid_pop = write_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      full <= '0;
    end else begin
      if (write_issue && head_index == 8'd255) begin
        full[write_select] <= 1'b1;
        write_select <= !write_select;
      end
      if (read_start) begin
        full[read_select] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue && head_index == 8'd255) begin
      buffer_tag[write_select] <= end_tag;
    end
  end

  // READ SIDE
  logic       output_space;
  logic [2:0] pending_reads;
  logic [2:0] queued;
  logic       read_final;

  assign read_start = !reading && full[read_select];
  assign read_issue = reading && output_space;
  assign read_final = read_address + 9'd1 == read_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_select <= 1'b0;
      read_address <= '0;
      read_count <= '0;
    end else begin
      if (read_start) begin
        reading <= buffer_tag[read_select].count != '0;
        read_select <= (buffer_tag[read_select].count != '0) ? read_select : !read_select;
        read_address <= '0;
        read_count <= buffer_tag[read_select].count;
      end else if (read_issue) begin
        read_address <= read_address + 9'd1;
        if (read_final) begin
          reading <= 1'b0;
          read_select <= !read_select;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_antenna <= buffer_tag[read_select].antenna;
      read_context <= buffer_tag[read_select].context_tag;
      read_last_frame <= buffer_tag[read_select].last_frame;
    end
  end

  // BUFFERS
  logic [1:0][31:0] buffer_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       buffer_read;
    logic       buffer_write;
    logic [7:0] buffer_address;

    assign buffer_read = read_issue && (read_select == 1'(b));
    assign buffer_write = write_issue && (write_select == 1'(b));
    assign buffer_address = buffer_read ? read_address[7:0] : head_bin;

    chest_sram_sp256x32 u_sram (
      .clk     (clk),
      .ce_in   (buffer_read || buffer_write),
      .we_in   (buffer_write),
      .addr_in (buffer_address),
      .wd_in   (head_data),
      .rd_out  (buffer_read_data[b])
    );
  end

  // READ PIPELINE
  logic        access_valid;
  logic        access_select;
  logic [2:0]  access_antenna;
  logic [1:0]  access_context;
  logic        access_last;
  logic        capture_valid;
  logic [37:0] capture;             // last, context, antenna, data

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      access_valid <= read_issue;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      access_select <= read_select;
      access_antenna <= read_antenna;
      access_context <= read_context;
      access_last <= read_last_frame && read_final;
    end
    if (access_valid) begin
      capture <= {access_last, access_context, access_antenna, buffer_read_data[access_select]};
    end
  end

  // OUTPUT QUEUE
  // Three entries sit behind the port register. A read is issued only when every read in flight still finds room,
  // so rec_ready steers the queue alone.
  logic [2:0][37:0] spare;
  logic [1:0]       spare_read;
  logic [1:0]       spare_write;
  logic [1:0]       spare_count;
  logic             rec_pop;
  logic             spare_push;
  logic             spare_pop;
  logic             head_load;
  logic [37:0]      head_next;

  assign rec_pop = rec_valid && rec_ready;
  assign head_load = capture_valid && ((spare_count == '0) && (!rec_valid || rec_pop));
  assign spare_push = capture_valid && !head_load;
  assign spare_pop = (spare_count != '0) && (!rec_valid || rec_pop);
  assign head_next = spare_pop ? spare[spare_read] : capture;

  assign pending_reads = 3'(access_valid) + 3'(capture_valid);
  assign queued = 3'(rec_valid) + 3'(spare_count);
  assign output_space = queued + pending_reads < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      rec_antenna <= '0;
      rec_context <= '0;
      spare_read <= '0;
      spare_write <= '0;
      spare_count <= '0;
    end else begin
      if (spare_pop || head_load) begin
        rec_valid <= 1'b1;
        rec_last <= head_next[37];
        rec_context <= head_next[36:35];
        rec_antenna <= head_next[34:32];
      end else if (rec_pop) begin
        rec_valid <= 1'b0;
        rec_last <= 1'b0;
      end
      if (spare_pop) begin
        spare_read <= (spare_read == 2'd2) ? 2'd0 : spare_read + 2'd1;
      end
      if (spare_push) begin
        spare_write <= (spare_write == 2'd2) ? 2'd0 : spare_write + 2'd1;
      end
      spare_count <= spare_count + 2'(spare_push) - 2'(spare_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (spare_push) begin
      spare[spare_write] <= capture;
    end
    if (spare_pop || head_load) begin
      rec_data <= head_next[31:0];
    end
  end

endmodule
