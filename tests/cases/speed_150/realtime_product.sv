// $realtime in a product under Verilator
`timescale 1ns/1ps

module realtime_product;

    realtime now;

    initial begin
        #3.333;
        now = $realtime;
        $display("product %0d, through a variable %0d, expected 3333", longint'($realtime * 1000.0), longint'(now * 1000.0));
        $finish;
    end

endmodule
