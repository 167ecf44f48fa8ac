# PATH CLASSES OF THE LANE
lappend path_classes sram_outputs {-from [get_cells {u_weight_bank.*.u_macro u_fifo.*.u_macro}]}
lappend path_classes columns {-to [get_cells {g_column*}]}
lappend path_classes weight_2d {-to [get_cells {u_weight_2d.*}]}
lappend path_classes accumulate {-to [get_cells {u_accumulate.*}]}
lappend path_classes reciprocal {-to [get_cells {u_reciprocal.*}]}
lappend path_classes normalize_round {-to [get_cells {u_normalize.* res_data*}]}
lappend path_classes sequencer {-to [get_cells {u_sequencer.*}]}
lappend path_classes inputs {-from [all_inputs -no_clocks]}
lappend path_classes outputs {-to [all_outputs]}
