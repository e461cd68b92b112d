# The released layout without the BIST done flag's register.
read_db $::env(GOOD_ODB)
odb::dbInst_destroy [[ord::get_db_block] findInst {u_core/u_mbist/result_valid$_DFFE_PN0P_}]
write_db $::env(BAD_ODB)
