// Stuck-at cells for the memory BIST runs: FIFO 1 of u_group2 and table B of u_group5
+fakeregfile_128x64_stuck=77,40,1,u_group2.g_column[1].u_column.u_fifo.u_ram.u_macro
+fakeram7_256x32_stuck=200,17,0,u_group5.u_table.g_table[1].u_ram.u_macro
