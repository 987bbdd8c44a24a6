# status read of the ring node: bit 9 of the returned word is set at STATUS
group	instance	pin	old_net	new_net
43	spare_43_aoi21_0	A1	spare_43_low_0	_042838_
43	spare_43_aoi21_0	A2	spare_43_low_0	_042798_
43	spare_43_aoi21_0	B	spare_43_low_0	_043062_
43	spare_43_aoi21_0	Y	-	eco_status_read_n
43	spare_43_inv_0	A	spare_43_low_0	eco_status_read_n
43	spare_43_inv_0	Y	-	eco_out_data_9
-	u_registers.u_node.out_data[9]$_SDFF_PP0_	D	_043062_	eco_out_data_9
