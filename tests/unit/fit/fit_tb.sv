// Unit testbench of the fitter: runs a stimulus file and logs tap writes, track words and readouts.
module fit_tb;
  import chest_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // DUT PORTS
  logic        profile_write_valid = 1'b0;
  logic [2:0]  profile_write_slot = '0;
  logic        profile_write_half = 1'b0;
  logic [7:0]  profile_write_address = '0;
  logic [63:0] profile_write_data = '0;
  occasion_t [3:0] occasion_table = '0;
  logic                                 fit_list_valid = 1'b0;
  logic [1:0]                           fit_list_occasion = '0;
  logic [TAP_COUNT_W-1:0]               fit_list_count = '0;
  logic [TRACKS-1:0][TRACK_INDEX_W-1:0] fit_list_track = '0;
  logic [TRACKS-1:0][BIN_W-1:0]         fit_list_bin = '0;
  logic [TRACKS-1:0][7:0]               fit_list_presence = '0;
  logic                                 tap_table_free = 1'b0;
  logic       fit_done;
  logic [1:0] fit_done_occasion;
  logic                              tap_write;
  logic [TRACK_INDEX_W-1:0]          tap_write_entry;
  logic [BIN_W-1:0]                  tap_write_bin;
  logic [ANTENNAS-1:0][2*GAIN_W-1:0] tap_write_gains;
  logic [TAP_COUNT_W-1:0]            tap_count;
  logic       track_clear_valid = 1'b0;
  logic [1:0] track_clear_context = '0;
  logic        track_read_valid = 1'b0;
  logic [6:0]  track_read_word = '0;
  logic [2:0]  track_read_chunk = '0;
  logic        track_read_done;
  logic [31:0] track_read_data;

  chest_fit dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .profile_write_valid   (profile_write_valid),
    .profile_write_slot    (profile_write_slot),
    .profile_write_half    (profile_write_half),
    .profile_write_address (profile_write_address),
    .profile_write_data    (profile_write_data),
    .occasion_table        (occasion_table),
    .fit_list_valid        (fit_list_valid),
    .fit_list_occasion     (fit_list_occasion),
    .fit_list_count        (fit_list_count),
    .fit_list_track        (fit_list_track),
    .fit_list_bin          (fit_list_bin),
    .fit_list_presence     (fit_list_presence),
    .tap_table_free        (tap_table_free),
    .fit_done              (fit_done),
    .fit_done_occasion     (fit_done_occasion),
    .tap_write             (tap_write),
    .tap_write_entry       (tap_write_entry),
    .tap_write_bin         (tap_write_bin),
    .tap_write_gains       (tap_write_gains),
    .tap_count             (tap_count),
    .track_clear_valid     (track_clear_valid),
    .track_clear_context   (track_clear_context),
    .track_read_valid      (track_read_valid),
    .track_read_word       (track_read_word),
    .track_read_chunk      (track_read_chunk),
    .track_read_done       (track_read_done),
    .track_read_data       (track_read_data)
  );

  // MONITORS
  // Stimulus changes on the falling edge, so the design and its clock gates sample settled inputs.
  int cycle = 0;
  int stalls = 0;
  int fit_start_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.start) begin
      stalls <= 0;
    end else if (dut.read_valid && !dut.read_grant) begin
      stalls <= stalls + 1;
    end
    if (tap_write) begin
      $write("TAP %0d %0d", tap_write_entry, tap_write_bin);
      for (int frame = 0; frame < ANTENNAS; frame++) begin
        $write(" %06h", tap_write_gains[frame]);
      end
      $write("\n");
    end
    if (dut.track_write_valid) begin
      $display("TW %0d %064h", dut.track_write_word, dut.track_write_data);
    end
    if (dut.start) begin
      fit_start_cycle <= cycle;
    end
    if (fit_done) begin
      $display("DONE %0d %0d %0d %0d", fit_done_occasion, tap_count, cycle - fit_start_cycle, stalls);
    end
  end

  // BACKGROUND TRAFFIC DURING A FIT
  int background_count = 0;
  int background_cycle [256];
  logic [2:0]  background_slot [256];
  logic        background_half [256];
  logic [7:0]  background_address [256];
  logic [63:0] background_data [256];
  int readout_count = 0;
  int readout_cycle [16];
  logic [6:0] readout_word [16];
  logic [2:0] readout_chunk [16];

  task automatic profile_write(input logic [2:0] slot, input logic half, input logic [7:0] address,
                               input logic [63:0] data);
    profile_write_valid <= 1'b1;
    profile_write_slot <= slot;
    profile_write_half <= half;
    profile_write_address <= address;
    profile_write_data <= data;
    @(negedge clk);
    profile_write_valid <= 1'b0;
  endtask

  task automatic track_read(input logic [6:0] word, input logic [2:0] chunk);
    track_read_valid <= 1'b1;
    track_read_word <= word;
    track_read_chunk <= chunk;
    do begin
      @(negedge clk);
    end while (!track_read_done);
    $display("RD %0d %0d %08h", word, chunk, track_read_data);
    track_read_valid <= 1'b0;
    @(negedge clk);
  endtask

  task automatic run_background();
    int start = cycle;
    for (int index = 0; index < background_count; index++) begin
      while (cycle - start < background_cycle[index]) begin
        @(negedge clk);
      end
      profile_write(background_slot[index], background_half[index], background_address[index],
                    background_data[index]);
    end
  endtask

  task automatic run_readouts();
    int start = cycle;
    for (int index = 0; index < readout_count; index++) begin
      while (cycle - start < readout_cycle[index]) begin
        @(negedge clk);
      end
      track_read(readout_word[index], readout_chunk[index]);
    end
  endtask

  task automatic run_fit(input logic [1:0] occasion, input int count);
    fit_list_occasion <= occasion;
    fit_list_count <= TAP_COUNT_W'(count);
    fit_list_valid <= 1'b1;
    tap_table_free <= 1'b1;
    @(negedge clk);
    fork
      begin
        do begin
          @(negedge clk);
        end while (!fit_done);
      end
      run_background();
      run_readouts();
    join
    fit_list_valid <= 1'b0;
    tap_table_free <= 1'b0;
    background_count = 0;
    readout_count = 0;
    repeat (3) @(negedge clk);
  endtask

  // STIMULUS
  initial begin
    string path;
    string op;
    int file;
    int code;
    int values [24];
    logic [63:0] data;
    int watchdog;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("FAIL no stimulus file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    while ($fscanf(file, "%s", op) == 1) begin
      case (op)
        "P": begin
          code = $fscanf(file, "%d %d %d %h", values[0], values[1], values[2], data);
          profile_write(3'(values[0]), values[1][0], 8'(values[2]), data);
        end
        "B": begin
          code = $fscanf(file, "%d %d %d %d %h", values[0], values[1], values[2], values[3], data);
          background_cycle[background_count] = values[0];
          background_slot[background_count] = 3'(values[1]);
          background_half[background_count] = values[2][0];
          background_address[background_count] = 8'(values[3]);
          background_data[background_count] = data;
          background_count++;
        end
        "D": begin
          code = $fscanf(file, "%d %d %d", values[0], values[1], values[2]);
          readout_cycle[readout_count] = values[0];
          readout_word[readout_count] = 7'(values[1]);
          readout_chunk[readout_count] = 3'(values[2]);
          readout_count++;
        end
        "O": begin
          code = $fscanf(file, "%d %d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4],
                         values[5], values[6]);
          for (int frame = 0; frame < ANTENNAS; frame++) begin
            code = $fscanf(file, "%d", values[8 + frame]);
          end
          occasion_table[values[0]].bundled <= values[1][0];
          occasion_table[values[0]].context_id <= 2'(values[2]);
          occasion_table[values[0]].frames <= 4'(values[3]);
          occasion_table[values[0]].region_context <= 2'(values[4]);
          occasion_table[values[0]].region_slot <= 3'(values[5]);
          occasion_table[values[0]].history <= 4'(values[6]);
          for (int frame = 0; frame < ANTENNAS; frame++) begin
            occasion_table[values[0]].frame_info[frame].count <= COUNT_W'(values[8 + frame]);
            occasion_table[values[0]].frame_info[frame].antenna <= 3'(frame);
          end
          @(negedge clk);
        end
        "L": begin
          code = $fscanf(file, "%d %d %d %d", values[0], values[1], values[2], values[3]);
          fit_list_track[values[0]] <= TRACK_INDEX_W'(values[1]);
          fit_list_bin[values[0]] <= BIN_W'(values[2]);
          fit_list_presence[values[0]] <= 8'(values[3]);
        end
        "F": begin
          code = $fscanf(file, "%d %d", values[0], values[1]);
          run_fit(2'(values[0]), values[1]);
        end
        "C": begin
          code = $fscanf(file, "%d", values[0]);
          track_clear_valid <= 1'b1;
          track_clear_context <= 2'(values[0]);
          @(negedge clk);
          track_clear_valid <= 1'b0;
          @(negedge clk);
        end
        "R": begin
          code = $fscanf(file, "%d %d", values[0], values[1]);
          track_read(7'(values[0]), 3'(values[1]));
        end
        "X": begin
          rst_n <= 1'b0;
          repeat (3) @(negedge clk);
          rst_n <= 1'b1;
          @(negedge clk);
        end
        default: begin
          $display("FAIL unknown stimulus op %s", op);
          $finish;
        end
      endcase
    end
    $display("END %0d", cycle);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
