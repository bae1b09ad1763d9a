module btb_slice (clk);
 input clk;
 fakeram_256x64 \g_way[0].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
 fakeram_256x64 \g_way[1].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
 fakeram_256x64 \g_way[2].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
 fakeram_256x64 \g_way[4].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
 fakeram_256x64 \g_way[5].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
 fakeram_256x64 \g_way[6].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
 fakeram_256x64 \g_way[7].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
 fakeram_256x64 \g_way[8].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
 fakeram_256x64 \g_way[9].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
 fakeram_256x64 \g_way[10].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
 fakeram_256x64 \g_way[11].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
 fakeram_256x64 \g_way[12].u_collar.u_sram.g_256x64.u_macro  (.clk(clk));
endmodule
