s/^\(  budget_ports \$clk_outside \[get_ports {rsp_valid\* rsp_data\*}\] {}\) 340$/\1 370/
