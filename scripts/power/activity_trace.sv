// -----------------------------------------------------------------------------
// activity_trace.sv
// Testbench run with a value dump of the design
// -----------------------------------------------------------------------------

// Runs the testbench unchanged and dumps every signal of the design under test
// from +dump_from_ns on. At +dump_to_ns the dump is flushed and the run ends,
// since only the activity inside the window is wanted.

`timescale 1ns/1ps

module activity_trace;
    wola_tb bench ();

    real   from_ns;
    real   to_ns;
    string file;

    initial begin
        if (!$value$plusargs("dump_file=%s", file) || !$value$plusargs("dump_from_ns=%f", from_ns)
            || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns)
            $fatal(1, "activity_trace needs +dump_file, +dump_from_ns and a later +dump_to_ns");
        #(from_ns);
        $dumpfile(file);
        $dumpvars(0, bench.dut);
        #(to_ns - from_ns);
        $dumpflush;
        $display("activity_trace: dumped %0.1f ns to %0.1f ns", from_ns, to_ns);
        $finish;
    end
endmodule
