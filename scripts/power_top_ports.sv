// Every change at the top's ports, with its time, for the power check's replay of the band

// Times are in ps, so that the APB clock's edges keep their exact phase
`timescale 1ps/1ps

module mjv_power_top_ports (
  input logic [347:0] inputs,
  input logic [116:0] outputs
);
  string folder;
  int input_file = 0;
  int output_file = 0;

  initial begin
    if ($value$plusargs("power_ports=%s", folder)) begin
      input_file = $fopen($sformatf("%s/top.inputs", folder), "w");
      output_file = $fopen($sformatf("%s/top.outputs", folder), "w");
      $fwrite(input_file, "0 %h\n", inputs);
    end
  end

  always @(inputs) if (input_file != 0) $fwrite(input_file, "%0d %h\n", $time, inputs);
  always @(outputs) if (output_file != 0) $fwrite(output_file, "%0d %h\n", $time, outputs);

  final begin
    if (input_file != 0) $fclose(input_file);
    if (output_file != 0) $fclose(output_file);
  end
endmodule

bind mjv_top mjv_power_top_ports u_power_top_ports (
  .inputs ({clk, rst_n, cl_bx, cl_valid, cl_data, ob_valid, ob_data, pclk, presetn, apb_addr, apb_sel, apb_enable,
            apb_write, apb_wdata, scan_en, scan_in}),
  .outputs({res_bx, res_valid, res_data, apb_rdata, apb_ready, apb_slverr, scan_out})
);
