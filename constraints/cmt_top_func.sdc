set cmt_mode func
source [file join [file dirname [info script]] cmt_top.sdc]
