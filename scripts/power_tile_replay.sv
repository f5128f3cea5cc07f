// One tile netlist alone, driven with the port values that it saw in a testbench run

`timescale 1ns/1ps

module mjv_power_tile_replay;
  logic clk = 1'b0;
  logic [394:0] inputs = '0;
  logic [94:0] outputs;
  logic [394:0] next_inputs;
  logic [94:0] expected;
  string stimulus;
  string saif;
  longint from_ps;
  longint to_ps;
  int file;
  int cycles = 0;
  int mismatches = 0;

  logic bx;
  logic rst_n;
  logic scan_en;
  logic winner_valid;
  logic word_req;
  logic [191:0] cl_data;
  logic [3:0] cl_valid;
  logic [11:0] dead_mask;
  logic [2:0] min_stations;
  logic [79:0] ob_data;
  logic [1:0] ob_valid;
  logic [16:0] r2_jet;
  logic [16:0] r2_track;
  logic [16:0] r2_veto;
  logic [3:0] scan_in;
  logic [13:0] threshold_jet;
  logic [13:0] threshold_track;
  logic [3:0] tile_id;
  logic [2:0] winner_slot;
  logic [3:0] winner_tile;
  logic [2:0] word_slot;
  logic claim_valid;
  logic [5:0] cand_mask;
  logic [16:0] claim_r2;
  logic [2:0] claim_slot;
  logic [3:0] scan_out;
  logic [63:0] word_data;

  // Same order as in the recording
  assign {bx, rst_n, scan_en, winner_valid, word_req, cl_data, cl_valid, dead_mask, min_stations, ob_data,
          ob_valid, r2_jet, r2_track, r2_veto, scan_in, threshold_jet, threshold_track, tile_id, winner_slot,
          winner_tile, word_slot} = inputs;
  assign outputs = {claim_valid, cand_mask, claim_r2, claim_slot, scan_out, word_data};

  mjv_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_id        (tile_id),
    .bx             (bx),
    .cl_valid       (cl_valid),
    .cl_data        (cl_data),
    .ob_valid       (ob_valid),
    .ob_data        (ob_data),
    .r2_jet         (r2_jet),
    .r2_track       (r2_track),
    .r2_veto        (r2_veto),
    .threshold_jet  (threshold_jet),
    .threshold_track(threshold_track),
    .min_stations   (min_stations),
    .dead_mask      (dead_mask),
    .claim_valid    (claim_valid),
    .claim_r2       (claim_r2),
    .claim_slot     (claim_slot),
    .winner_valid   (winner_valid),
    .winner_tile    (winner_tile),
    .winner_slot    (winner_slot),
    .cand_mask      (cand_mask),
    .word_req       (word_req),
    .word_slot      (word_slot),
    .word_data      (word_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock as in the testbench, first rising edge at 0.5 ns
  always #0.5 clk = ~clk;

  // Each line holds the inputs that follow a rising edge and the outputs seen with them
  function automatic bit read_line();
    return $fscanf(file, "%h %h\n", next_inputs, expected) == 2;
  endfunction

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("saif=%s", saif)
        || !$value$plusargs("from_ps=%d", from_ps) || !$value$plusargs("to_ps=%d", to_ps)) begin
      $display("REPLAY FAIL: +stimulus, +saif, +from_ps and +to_ps are needed");
      $finish;
    end
    file = $fopen(stimulus, "r");
    if (file == 0 || !read_line()) begin
      $display("REPLAY FAIL: %s cannot be read", stimulus);
      $finish;
    end
    fork
      dump_window();
    join_none
    inputs = next_inputs;
    #0.25;
    if (outputs !== expected) mismatches++;
    forever begin
      @(posedge clk);
      if (!read_line()) begin
        $display("REPLAY FAIL: the recording ends at %0d ps, inside the window", longint'($realtime * 1000.0));
        $finish;
      end
      inputs <= next_inputs;
      #0.25;
      cycles++;
      if (outputs !== expected) mismatches++;
    end
  end

  // Activity window, as in the testbench run
  task automatic dump_window();
    #(real'(from_ps) / 1000.0);
    $dumpfile(saif);
    $dumpvars(0, dut);
    #(real'(to_ps - from_ps) / 1000.0);
    $display("REPLAY %0d cycles, %0d output mismatches", cycles, mismatches);
    $finish;
  endtask
endmodule
