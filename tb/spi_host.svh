// SPI host tasks

    realtime spi_last_edge = -1.0e6;

    // Clock one transfer of up to 24 edges and return the last eight MISO bits
    // MOSI is launched 1 ns after each rising edge and MISO is sampled just
    // before the next, as the interface's SPI section gives.
    task automatic spi_transfer(input logic [23:0] bits_out, input int edges, output logic [7:0] bits_in);
        bits_in = 8'h00;

        // Keep 400 ns between the last edge of one transfer and the first of the next
        if ($realtime < spi_last_edge + 350.0)
            #(spi_last_edge + 350.0 - $realtime);
        spi_cs_n = 1'b0;
        spi_mosi = bits_out[23];
        #50.0;

        for (int edge_number = 1; edge_number <= edges; edge_number++) begin
            bits_in = {bits_in[6:0], spi_miso};
            spi_sck = 1'b1;
            spi_last_edge = $realtime;
            #1.0;
            if (edge_number < 24)
                spi_mosi = bits_out[23 - edge_number];
            #49.0;
            spi_sck = 1'b0;
            #50.0;
        end

        // Raise chip select after the last edge
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [7:0] value);
        logic [7:0] unused;
        spi_transfer({1'b0, address, value, 8'h00}, 16, unused);
    endtask

    // Read one register: command, dummy byte, then the data byte
    task automatic spi_read(input logic [6:0] address, output logic [7:0] value);
        spi_transfer({1'b1, address, 16'h0000}, 24, value);
    endtask
