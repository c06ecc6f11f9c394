// The RE input against the reference model on the beats of the shared cases.
`timescale 1ps/1ps

module tb_re_in_cases;

  import tni_pkg::*;

  localparam int CLK_HALF = 476;
  localparam int TILE_BEATS = 32;
  localparam int CASE_COUNT = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #CLK_HALF clk = !clk;

  logic [63:0] tdata = '0;
  logic tvalid = 1'b0;
  logic tready;
  logic tlast = 1'b0;
  logic tuser = 1'b0;
  window_settings_t committed = '0;
  logic [5:0] tiles_started;
  logic [5:0] tiles_complete;
  tile_desc_t [BUFFER_TILES-1:0] tile_desc;
  window_settings_t [QUEUE_DEPTH-1:0] queue_settings;
  logic queue_full;
  logic framing_event;
  logic tile_free = 1'b0;
  logic queue_release = 1'b0;
  logic ib_rd_en = 1'b0;
  logic [3:0] ib_rd_slot = '0;
  logic [4:0] ib_rd_beat = '0;
  logic ib_rd_grant;
  logic [63:0] ib_rd_data;

  tni_re_in u_re_in (
    .clk              (clk),
    .rst              (rst),
    .s_axis_re_tdata  (tdata),
    .s_axis_re_tvalid (tvalid),
    .s_axis_re_tready (tready),
    .s_axis_re_tlast  (tlast),
    .s_axis_re_tuser  (tuser),
    .committed        (committed),
    .tiles_started    (tiles_started),
    .tiles_complete   (tiles_complete),
    .tile_desc        (tile_desc),
    .queue_settings   (queue_settings),
    .queue_full       (queue_full),
    .framing_event    (framing_event),
    .tile_free        (tile_free),
    .queue_release    (queue_release),
    .ib_rd_en         (ib_rd_en),
    .ib_rd_slot       (ib_rd_slot),
    .ib_rd_beat       (ib_rd_beat),
    .ib_rd_grant      (ib_rd_grant),
    .ib_rd_data       (ib_rd_data)
  );

  int errors = 0;
  int checks = 0;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("UNIT ERROR at %0t ps: %s", $time, what);
      end
    end
  endtask

  // expected tiles of the current case
  int tile_entry [$];
  int tile_index [$];
  int tile_first [$];
  int tile_last [$];
  logic [63:0] tile_data [$];
  int tiles_checked;
  int framing_pulses;
  bit framing_before;

  // reader: one tile at a time, freed and released at once
  always @(posedge clk) begin
    tile_free <= 1'b0;
    queue_release <= 1'b0;
    ib_rd_en <= 1'b0;
    if (!rst && tiles_complete != 6'(tiles_checked)) begin
      int slot;
      bit ok;
      slot = tiles_checked % BUFFER_TILES;
      expect_true(tile_desc[slot].entry == 2'(tile_entry[tiles_checked]) && tile_desc[slot].index == 8'(tile_index[tiles_checked])
                  && tile_desc[slot].first == 1'(tile_first[tiles_checked]) && tile_desc[slot].last == 1'(tile_last[tiles_checked]),
                  $sformatf("descriptor of tile %0d", tiles_checked));
      for (int beat = 0; beat < TILE_BEATS; beat++) begin
        do begin
          ib_rd_en <= 1'b1;
          ib_rd_slot <= 4'(slot);
          ib_rd_beat <= 5'(beat);
          @(posedge clk);
          ok = ib_rd_grant;
        end while (!ok);
        ib_rd_en <= 1'b0;
        @(posedge clk);
        expect_true(ib_rd_data === tile_data[TILE_BEATS * tiles_checked + beat], $sformatf("beat %0d of tile %0d", beat, tiles_checked));
      end
      tile_free <= 1'b1;
      queue_release <= tile_last[tiles_checked] != 0;
      tiles_checked++;
    end
  end

  always @(posedge clk) begin
    if (framing_event && !framing_before) begin
      framing_pulses++;
    end
    framing_before = framing_event;
  end

  task automatic run_case(input string directory, input string name);
    int file;
    int tuser_value;
    int tlast_value;
    logic [63:0] data;
    int window_tiles;
    int framing;
    int expected_framing;
    int beat_count;
    int entry;
    int index;
    int first;
    int last;

    tile_entry.delete();
    tile_index.delete();
    tile_first.delete();
    tile_last.delete();
    tile_data.delete();
    file = $fopen({directory, "/", name, ".tiles"}, "r");
    expect_true(file != 0, {"tiles of ", name});
    while ($fscanf(file, "%d %d %d %d", entry, index, first, last) == 4) begin
      tile_entry.push_back(entry);
      tile_index.push_back(index);
      tile_first.push_back(first);
      tile_last.push_back(last);
      for (int beat = 0; beat < TILE_BEATS; beat++) begin
        void'($fscanf(file, "%h", data));
        tile_data.push_back(data);
      end
    end
    $fclose(file);

    @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    tiles_checked = 0;
    framing_pulses = 0;
    expected_framing = 0;
    beat_count = 0;

    // Two idle cycles after each beat keep the framing pulses apart.
    file = $fopen({directory, "/", name, ".beats"}, "r");
    expect_true(file != 0, {"beats of ", name});
    while ($fscanf(file, "%d %d %h %d %d", tuser_value, tlast_value, data, window_tiles, framing) == 5) begin
      committed.window_tiles <= 9'(window_tiles);
      tdata <= data;
      tuser <= 1'(tuser_value);
      tlast <= 1'(tlast_value);
      tvalid <= 1'b1;
      do begin
        @(posedge clk);
      end while (!tready);
      tvalid <= 1'b0;
      repeat (2) @(posedge clk);
      expected_framing += framing;
      beat_count++;
    end
    $fclose(file);

    repeat (200) @(posedge clk);
    expect_true(tiles_checked == tile_entry.size(), $sformatf("%s: %0d tiles read, %0d expected", name, tiles_checked, tile_entry.size()));
    expect_true(framing_pulses == expected_framing, $sformatf("%s: %0d framing events, %0d expected", name, framing_pulses, expected_framing));
    $display("case %s: %0d beats, %0d tiles, %0d framing events", name, beat_count, tiles_checked, framing_pulses);
  endtask

  initial begin
    string directory;
    string names [CASE_COUNT];
    names = '{"short", "framing", "backtoback", "windows1", "pbch"};
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit/re_in/cases";
    end
    foreach (names[index]) begin
      run_case(directory, names[index]);
    end
    if (errors == 0) begin
      $display("UNIT PASS re_in cases: %0d checks", checks);
    end else begin
      $display("UNIT FAIL re_in cases: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
