# Flow settings of tmu32

# Floorplan
# The outline is fixed at the derivative's RTL freeze: 20,441 um2 of synthesized cells (flops with their
# scan twins) and macros at 52% give a core of 39,310 um2. With the 2.7 um margin, 510 rows and 5,610
# sites make a die 2.2 times as wide as tall and a starting utilization of 51.9%.
set die_size {302.940 137.700}
