bind dvina_imd_tb meco_mcp_monitor u_meco_mcp ();
