`timescale 1ns / 1ps

module activity_window;

    string dump_file;
    real start_ns;
    real end_ns;

    // The run stops at the end of the window, so the dump holds nothing else.
    initial begin
        if ($value$plusargs("activity_dump=%s", dump_file) && $value$plusargs("activity_start_ns=%f", start_ns)
                && $value$plusargs("activity_end_ns=%f", end_ns)) begin
            #(start_ns);
            $dumpfile(dump_file);
            $dumpvars(0, nene_rx_tb.dut);
            #(end_ns - start_ns);
            $dumpflush;
            $finish;
        end
    end

endmodule
