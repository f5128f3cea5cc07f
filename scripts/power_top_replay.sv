// The top netlist driven with every change that its ports saw in a testbench run

`timescale 1ps/1ps

module mjv_power_top_replay;
  logic [347:0] inputs = '0;
  logic [347:0] next_inputs;
  longint at_ps;
  string stimulus;
  string saif;
  string outputs_log;
  longint from_ps;
  longint to_ps;
  int file;
  int output_file;

  logic clk;
  logic rst_n;
  logic cl_bx;
  logic [3:0] cl_valid;
  logic [191:0] cl_data;
  logic [1:0] ob_valid;
  logic [79:0] ob_data;
  logic pclk;
  logic presetn;
  logic [11:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic scan_en;
  logic [16:0] scan_in;
  logic res_bx;
  logic res_valid;
  logic [63:0] res_data;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [16:0] scan_out;

  // Same order as in the recording
  assign {clk, rst_n, cl_bx, cl_valid, cl_data, ob_valid, ob_data, pclk, presetn, apb_addr, apb_sel, apb_enable,
          apb_write, apb_wdata, scan_en, scan_in} = inputs;

  mjv_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cl_bx     (cl_bx),
    .cl_valid  (cl_valid),
    .cl_data   (cl_data),
    .ob_valid  (ob_valid),
    .ob_data   (ob_data),
    .res_bx    (res_bx),
    .res_valid (res_valid),
    .res_data  (res_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .apb_addr  (apb_addr),
    .apb_sel   (apb_sel),
    .apb_enable(apb_enable),
    .apb_write (apb_write),
    .apb_wdata (apb_wdata),
    .apb_rdata (apb_rdata),
    .apb_ready (apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Output changes, to compare with the recording
  always @({res_bx, res_valid, res_data, apb_rdata, apb_ready, apb_slverr, scan_out}) begin
    if (output_file != 0) begin
      $fwrite(output_file, "%0d %h\n", $time,
              {res_bx, res_valid, res_data, apb_rdata, apb_ready, apb_slverr, scan_out});
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("saif=%s", saif)
        || !$value$plusargs("outputs=%s", outputs_log) || !$value$plusargs("from_ps=%d", from_ps)
        || !$value$plusargs("to_ps=%d", to_ps)) begin
      $display("REPLAY FAIL: +stimulus, +saif, +outputs, +from_ps and +to_ps are needed");
      $finish;
    end
    file = $fopen(stimulus, "r");
    output_file = $fopen(outputs_log, "w");
    if (file == 0 || output_file == 0) begin
      $display("REPLAY FAIL: %s cannot be read or %s written", stimulus, outputs_log);
      $finish;
    end
    fork
      dump_window();
    join_none
    while ($fscanf(file, "%d %h\n", at_ps, next_inputs) == 2) begin
      if (at_ps > $time) #(at_ps - $time);
      inputs = next_inputs;
    end
  end

  task automatic dump_window();
    #(from_ps);
    $dumpfile(saif);
    $dumpvars(0, dut);
    #(to_ps - from_ps);
    $display("REPLAY done");
    $fclose(output_file);
    $finish;
  endtask
endmodule
