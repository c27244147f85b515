# Flow settings of tmu39

# Floorplan
# Release 1.3's netlist gives 22,102 um2 of synthesized cells (flops with their scan twins) and macros,
# which at 52% need a core of 42,504 um2. With the 2.7 um margin, 529 rows and 5,819 sites make a die
# 2.2 times as wide as tall and a starting utilization of 52.08%.
set die_size {314.226 142.830}

# Clock tree
# Release 1.3's tree put its registers 375 ps after the clock pin at SS on average. tmu32's plan takes
# low-threshold clock cells and gates, keeps the tree builder's leaf cells, feeds late gates from
# higher in the tree and puts the port registers on branches of their own (runs r34 to r36).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set size_clock_leaves 0
set clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set port_leaf_cell BUFx12_ASAP7_75t_L
set port_branch_cell BUFx12_ASAP7_75t_L
set balance_clock_gates 1

# Hold repair
# Repair that also lengthened the ends meeting the margin took the first layout's worst hold slack from
# 1.0 to 11.5 ps at the ECO stage, with 483 buffers for 6 ends that missed. Of its 347 buffers on
# paths from registers, 330 had slack to spare without them on the routed layout.
set hold_repair_missed_only 1
set recover_hold_buffers 1
