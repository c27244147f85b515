# Flow settings of tmu32

# Constraints by mode
# The derivative is signed off at 850 MHz alone, so its layout is closed against those constraints.
set mode_constraints {func constraints/func.sdc bist constraints/bist.sdc shift constraints/shift_layout.sdc}
set func_sdc [dict get $mode_constraints func]
set bist_sdc [dict get $mode_constraints bist]

# Floorplan
# The outline is fixed at the derivative's RTL freeze: 20,441 um2 of synthesized cells (flops with their
# scan twins) and macros at 52% give a core of 39,310 um2. With the 2.7 um margin, 510 rows and 5,610
# sites make a die 2.2 times as wide as tall and a starting utilization of 51.9%.
set die_size {302.940 137.700}

# Clock tree
# Release 1.3's tree put its registers 375 ps after the clock pin at SS on average, against the 320
# that this one aims at. Low-threshold clock cells and gates take about a fifth off, and the leaves keep
# the tree builder's cells: sized for their loads, they stood 6.5 ps later on average (run r34). Gates
# whose registers come late are fed from higher in the tree where a level up fits. The port registers
# stand on branches of their own, which took fewer hold buffers in all than leaving them on the tree
# at the mean (run r35).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set size_clock_leaves 0
set clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set port_leaf_cell BUFx12_ASAP7_75t_L
set port_branch_cell BUFx12_ASAP7_75t_L
set balance_clock_gates 1
