// Activity of the design over one window of a bench run
`timescale 1ns/1ps

module power_trace;

    real   start_ns;
    real   end_ns;
    string file_name;

    // The run ends with the window, because nothing after it is measured.
    initial begin
        if ($value$plusargs("trace_start_ns=%f", start_ns) && $value$plusargs("trace_end_ns=%f", end_ns)
                && $value$plusargs("trace_file=%s", file_name)) begin
            #(start_ns);
            $dumpfile(file_name);
            $dumpvars(0, pontoise_asp_tb.dut);
            #(end_ns - start_ns);
            $display("TRACE %s from %0.1f ns to %0.1f ns", file_name, start_ns, $realtime);
            $finish;
        end
    end

endmodule

bind pontoise_asp_tb power_trace u_power_trace ();
