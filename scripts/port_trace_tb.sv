// Output port trace of the top-level testbench

// Count in picoseconds and print $time, because Verilator 5.046 truncates
// $realtime to whole nanoseconds inside $realtime * 1000.0
`timescale 1ps/1ps

// The port list comes from the chip's RTL through this generated file, which
// defines TRACE_NAMES, TRACE_FORMAT and TRACE_VALUES
`include "port_trace_ports.svh"

module port_trace_tb;

    barbacena_tb top ();

    int trace = 0;

    initial begin
        string path;
        if (!$value$plusargs("port_trace=%s", path))
            $fatal(1, "no +port_trace file given");
        trace = $fopen(path, "w");
        if (trace == 0)
            $fatal(1, "cannot write %s", path);
        $fdisplay(trace, "ports %s", `TRACE_NAMES);
    end

    // Write the ports as they stood just before each rising clk edge
    always @(posedge top.clk)
        $fdisplay(trace, `TRACE_FORMAT, $time, `TRACE_VALUES);

    final
        $fclose(trace);

endmodule
