# Revision B: the prediction_ready register (_113254_) takes its old next state ANDed with config_valid, so that a
# prediction of a configuration cleared by an hclk reset is dropped; spare NAND2 and inverter of cluster 17
net prediction_ready_next_n
net prediction_ready_next

# Spare NAND2: old next state and config_valid, inputs taken off spare_17_tie_1
connect spare_17_nand2_1_0 A _051477_
connect spare_17_nand2_1_0 B config_valid
connect spare_17_nand2_1_0 Y prediction_ready_next_n

# Spare inverter, input taken off spare_17_tie_2
connect spare_17_inv_1_0 A prediction_ready_next_n
connect spare_17_inv_1_0 Y prediction_ready_next

# Register data pin; scan data and scan enable stay
connect _113254_ D prediction_ready_next
