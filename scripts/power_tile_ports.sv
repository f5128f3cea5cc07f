// Port values of every tile, a line a cycle, for the power check's replay of each tile alone

`timescale 1ns/1ps

module mjv_power_tile_ports (
  input logic         clk,
  input logic [3:0]   tile_id,
  input logic [394:0] inputs,
  input logic [94:0]  outputs
);
  string folder;
  int file = 0;

  // Tile inputs come from band registers, so they settle right after the rising edge. We sample
  // a quarter period later, once before the first edge and then after every edge.
  initial begin
    if ($value$plusargs("power_ports=%s", folder)) begin
      #0.25;
      file = $fopen($sformatf("%s/tile%0d.ports", folder, tile_id), "w");
      forever begin
        $fwrite(file, "%h %h\n", inputs, outputs);
        @(posedge clk);
        #0.25;
      end
    end
  end

  final if (file != 0) $fclose(file);
endmodule

bind mjv_tile mjv_power_tile_ports u_power_tile_ports (
  .clk    (clk),
  .tile_id(tile_id),
  .inputs ({bx, rst_n, scan_en, winner_valid, word_req, cl_data, cl_valid, dead_mask, min_stations, ob_data,
            ob_valid, r2_jet, r2_track, r2_veto, scan_in, threshold_jet, threshold_track, tile_id, winner_slot,
            winner_tile, word_slot}),
  .outputs({claim_valid, cand_mask, claim_r2, claim_slot, scan_out, word_data})
);
