// Activity window for the power check, bound into the top-level testbench

`timescale 1ns/1ps

module mjv_power_window;
  int cycles;
  realtime start;

  // The steady runs mark the start of their loaded windows in figure_from. We count from the
  // next falling edge, so the window holds whole clock periods and every rising edge in it, and
  // end the run there.
  initial begin
    if ($value$plusargs("power_window=%d", cycles)) begin
      wait (mjv_tb.figure_from >= 0);
      @(negedge mjv_tb.clk);
      start = $realtime;
      repeat (cycles) @(negedge mjv_tb.clk);
      $display("POWER window %0d %0d ps, %0d cycles from cycle %0d", longint'(start * 1000.0),
               longint'($realtime * 1000.0), cycles, mjv_tb.figure_from);
      $finish;
    end
  end
endmodule

bind mjv_tb mjv_power_window u_power_window ();
