// Transform control: feed choice at frame boundaries, the registered stall enable, frame records and output tags.
module chest_fft_control
  import chest_pkg::*;
#(
  parameter int OUTPUT_OFFSET = 274      // advances from a sample's pop to its load into the output register
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       inverse_available_next,
  input  logic       forward_available_next,
  input  logic       inverse_tag_write,
  input  logic       forward_tag_write,
  input  frame_tag_t inverse_tag,
  input  frame_tag_t forward_tag,
  input  logic       out_hold,

  output logic       advance,
  output logic       take_inverse,
  output logic       take_forward,
  output logic       inverse_pop,
  output logic       forward_pop,
  output logic [3:0] frame_forward,      // direction of each frame record

  output logic       out_valid,
  output logic [7:0] out_index,
  output frame_tag_t out_tag
);

  localparam logic [9:0] OUTPUT_START = 10'(1024 - OUTPUT_OFFSET);

  logic [9:0]       input_count;         // [9:8] frame record, [7:0] position of the next pop
  logic [9:0]       output_count;        // same for the sample entering the output register
  logic [3:0]       frame_valid;
  frame_tag_t [3:0] frame_tag;

  logic boundary_next;
  logic occupied;
  logic start_forward;
  logic start_inverse;
  logic start_bubble;
  logic frame_ready;
  logic advance_next;
  logic take_inverse_next;
  logic take_forward_next;

  assign inverse_pop = advance && take_inverse;
  assign forward_pop = advance && take_forward;
  // FRAME CHOICE
  // The next cycle's enable is decided here, from the feeds' queue state after this cycle, so that the
  // enable of every stage, macro and counter comes straight from a flop.
  assign boundary_next = advance ? (input_count[7:0] == 8'hff) : (input_count[7:0] == 8'h00);
  assign occupied = |frame_valid;
  assign start_forward = forward_available_next;
  assign start_inverse = !forward_available_next && inverse_available_next;
  assign start_bubble = !start_forward && !start_inverse && occupied;
  assign frame_ready = (!take_inverse && !take_forward)
                    || (take_inverse && inverse_available_next)
                    || (take_forward && forward_available_next);

  always_comb begin
    if (boundary_next) begin
      take_inverse_next = start_inverse;
      take_forward_next = start_forward;
      advance_next = !out_hold && (start_forward || start_inverse || start_bubble);
    end else begin
      take_inverse_next = take_inverse;
      take_forward_next = take_forward;
      advance_next = !out_hold && frame_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      take_inverse <= 1'b0;
      take_forward <= 1'b0;
    end else begin
      advance <= advance_next;
      take_inverse <= take_inverse_next;
      take_forward <= take_forward_next;
    end
  end

  // POSITION COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_count <= 10'd0;
      output_count <= OUTPUT_START;
    end else if (advance) begin
      input_count <= input_count + 10'd1;
      output_count <= output_count + 10'd1;
    end
  end

  // FRAME RECORDS
  // A record is opened with the frame's first sample and takes the tag with the frame's last accepted
  // sample, which the feed queue holds until it is popped, so the record is always the current one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= '0;
      frame_forward <= '0;
      frame_tag <= '0;
    end else begin
      if (advance && input_count[7:0] == 8'h00) begin
        frame_valid[input_count[9:8]] <= take_inverse || take_forward;
        frame_forward[input_count[9:8]] <= take_forward;
        frame_tag[input_count[9:8]] <= '0;
      end
      if (inverse_tag_write && take_inverse) begin
        frame_tag[input_count[9:8]] <= inverse_tag;
      end
      if (forward_tag_write && take_forward) begin
        frame_tag[input_count[9:8]] <= forward_tag;
      end
      if (advance && output_count[7:0] == 8'hff) begin
        frame_valid[output_count[9:8]] <= 1'b0;
      end
    end
  end

  // OUTPUT TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= 8'd0;
      out_tag <= '0;
    end else begin
      out_valid <= advance && frame_valid[output_count[9:8]];
      if (advance) begin
        out_index <= output_count[7:0];
        out_tag <= frame_tag[output_count[9:8]];
      end
    end
  end

endmodule
