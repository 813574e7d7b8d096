# Revision A: the prediction_ready register (_113254_) takes its old next state ANDed with config_valid, so that a
# prediction of a configuration cleared by an hclk reset is dropped; spare NAND2 and inverter of cluster 18
net prediction_ready_next_n
net prediction_ready_next

# Spare NAND2: old next state and config_valid, inputs taken off spare_18_tie_1 and spare_18_tie_2
connect spare_18_nand2_1_1 A _051477_
connect spare_18_nand2_1_1 B config_valid
connect spare_18_nand2_1_1 Y prediction_ready_next_n

# Spare inverter, input taken off spare_18_tie_2
connect spare_18_inv_1_1 A prediction_ready_next_n
connect spare_18_inv_1_1 Y prediction_ready_next

# Register data pin; scan data and scan enable stay
connect _113254_ D prediction_ready_next
