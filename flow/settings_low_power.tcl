# Layout settings of the low-power revision, read after the common ones

# Spare cells
# Kinds from what the 1.1 patch needed (a22o, a21oi, nand2 and inverters most, 25 flops),
# cut to one flop a set so that 24 sets fit under the utilization limit.
set spare_columns 12
set spare_cells {dfxtp_1 mux2_1 a22o_1 a21oi_1 nand2_1 nand2_1 nor2_1 inv_2 inv_2 buf_2}
set spare_reach 155.0

# Clock tree
# The block delays' entry and stage gates and the line memories' capture gates open on a
# fraction of the steps. Their copies take up to 64 registers, not 16, so that fewer sit on the
# root tree with clock pins that switch in every cycle; the buffers below them switch only
# when they open.
set sparse_gate_pattern {(entry|stages|last|capture)_gate}
set sparse_gate_max_sinks 64
