# Registers whose next state the POLARITY change alters, and the new ones
u_reg_file.cfg_polarity[*]$_DFFE_PP_   # new configuration register
u_reg_file.rejected_q$_DFFE_PP_        # a write to 0x07 outside the configuration rule is rejected
u_reg_file.ack_rdata[0]$_DFFE_PP_      # 0x07 reads POLARITY
u_reg_file.ack_rdata[1]$_DFFE_PP_
u_router.skid_data_q[51]$_DFFE_PP_     # upper kind bit of each skid entry: a filtered event is stored as kind 2
u_router.skid_data_q[103]$_DFFE_PP_
