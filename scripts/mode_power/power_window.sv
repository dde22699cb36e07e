`timescale 1ns/1ps

module power_window;

  string   file;
  real     delay_ns;
  real     length_ns;
  realtime from;

  initial begin
    file = "activity.vcd";
    delay_ns = 0.0;
    length_ns = 1000.0;
    void'($value$plusargs("vcd=%s", file));
    void'($value$plusargs("window_delay_ns=%f", delay_ns));
    void'($value$plusargs("window_ns=%f", length_ns));
    #(delay_ns);
    from = $realtime;
    $dumpfile(file);
    $dumpvars(1, `WINDOW_SCOPE);
    #(length_ns);

    // the run ends with the window, since $dumpoff would write every net as x
    $display("WINDOW %.3f ns from %.3f ns", $realtime - from, from);
    $finish;
  end

endmodule
