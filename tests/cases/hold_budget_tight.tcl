# budgets and a share below the layout's hold cells, so that every row and the total fail
set hold_budget(core_to_port) 0.1
set hold_budget(sram) 5.0
set hold_budget(shift) 100.0
set hold_budget(phy_input) 50.0
set hold_budget(others) 10.0
set hold_budget(total) 200.0
set finish(hold_limit) 1.0
