u_core/bist_running$_DFF_PN0_
u_core/u_mbist/result_valid$_DFFE_PN0P_
u_core/u_mbist/result_pass[0]$_DFFE_PN0P_
u_core/u_mbist/result_pass[1]$_DFFE_PN0P_
u_core/u_mbist/result_pass[2]$_DFFE_PN0P_
u_core/u_mbist/result_pass[3]$_DFFE_PN0P_
u_core/u_mbist/result_pass[4]$_DFFE_PN0P_
u_core/u_mbist/result_pass[5]$_DFFE_PN0P_
u_core/u_mbist/result_pass[6]$_DFFE_PN0P_
u_core/u_mbist/result_pass[7]$_DFFE_PN0P_
u_core/u_mbist/result_pass[8]$_DFFE_PN0P_
u_core/u_mbist/result_pass[9]$_DFFE_PN0P_
u_core/u_mbist/result_pass[10]$_DFFE_PN0P_
u_core/u_mbist/result_pass[11]$_DFFE_PN0P_
u_core/u_mbist/result_pass[12]$_DFFE_PN0P_
u_core/u_mbist/no_such_register$_DFF_PN0_
