module barbacena (clk,
    scan_en,
    rst_n);
 input clk;
 input scan_en;
 input rst_n;

 wire clknet_leaf_0_core_clk;
 wire \u_core.copy0[0] ;
 wire \u_core.copy1[0] ;
 wire \u_core.copy2[0] ;
 wire \u_core.copy3[0] ;
 wire spare_0_tielo_0_net;
 wire spare_0_tielo_1_net;

 sg13g2_buf_16 clkbuf_leaf_0_core_clk (.X(clknet_leaf_0_core_clk),
    .A(clk));
 sg13g2_sdfrbpq_1 \u_core.copy0[0]$_DFF_PN0_  (.Q(\u_core.copy0[0] ),
    .CLK(clknet_leaf_0_core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.copy3[0] ),
    .D(\u_core.copy3[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.copy1[0]$_DFF_PN0_  (.Q(\u_core.copy1[0] ),
    .CLK(clknet_leaf_0_core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.copy0[0] ),
    .D(\u_core.copy0[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.copy2[0]$_DFF_PN0_  (.Q(\u_core.copy2[0] ),
    .CLK(clknet_leaf_0_core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.copy1[0] ),
    .D(\u_core.copy1[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.copy3[0]$_DFF_PN0_  (.Q(\u_core.copy3[0] ),
    .CLK(clknet_leaf_0_core_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.copy2[0] ),
    .D(\u_core.copy2[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 spare_0_sdfrbpq_0 (.CLK(spare_0_tielo_0_net),
    .RESET_B(spare_0_tielo_0_net),
    .SCD(spare_0_tielo_0_net),
    .D(spare_0_tielo_0_net),
    .SCE(spare_0_tielo_0_net));
 sg13g2_sdfrbpq_1 spare_0_sdfrbpq_1 (.CLK(clknet_leaf_0_core_clk),
    .RESET_B(rst_n),
    .SCD(spare_0_tielo_0_net),
    .D(spare_0_tielo_1_net),
    .SCE(scan_en));
 sg13g2_tielo spare_0_tielo_0 (.L_LO(spare_0_tielo_0_net));
 sg13g2_tielo spare_0_tielo_1 (.L_LO(spare_0_tielo_1_net));
endmodule
