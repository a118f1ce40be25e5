read_db $::env(ODB)
place_pin -pin_name rsp_valid -layer M5 -location {70.0 140.4} -force_to_die_boundary
write_def $::env(BAD_DEF)
