# status read of the ring node: bit 9 of the returned word is set at STATUS
group	instance	pin	old_net	new_net
14	spare_14_aoi21_0	A1	spare_14_low_0	_07027_
14	spare_14_aoi21_0	A2	spare_14_low_0	_07031_
14	spare_14_aoi21_0	B	spare_14_low_0	_07055_
14	spare_14_aoi21_0	Y	-	eco_status_read_n
14	spare_14_inv_0	A	spare_14_low_0	eco_status_read_n
14	spare_14_inv_0	Y	-	eco_out_data_9
-	u_registers.u_node.out_data[9]$_DFF_P_	D	_07055_	eco_out_data_9
# IDCODE version 2: bit 28 captures 0 and bit 29 captures 1
12	spare_12_nand_0	A	spare_12_low_0	_19864_
12	spare_12_nand_0	B	spare_12_low_0	_19823_
12	spare_12_nand_0	Y	-	eco_idcode_28_n
12	spare_12_inv_0	A	spare_12_low_0	eco_idcode_28_n
12	spare_12_inv_0	Y	-	eco_idcode_28
-	u_tap.u_idcode.shift_value[28]$_DFFE_PP_	D	_19864_	eco_idcode_28
12	spare_12_nor_0	A	spare_12_low_0	_19865_
12	spare_12_nor_0	B	spare_12_low_0	_19822_
12	spare_12_nor_0	Y	-	eco_idcode_29_n
12	spare_12_inv_1	A	spare_12_low_0	eco_idcode_29_n
12	spare_12_inv_1	Y	-	eco_idcode_29
-	u_tap.u_idcode.shift_value[29]$_DFFE_PP_	D	_19865_	eco_idcode_29
