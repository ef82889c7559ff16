# a deliberate fault: two cycles on the decision table's read-modify-write, which the loop exception check must reject
set_multicycle_path 2 -setup -from [get_cells u_decision_table.update_select*] -to [get_cells u_decision_table.entry*]
set_multicycle_path 1 -hold -from [get_cells u_decision_table.update_select*] -to [get_cells u_decision_table.entry*]
