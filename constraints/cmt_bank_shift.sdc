set cmt_mode shift
source [file join [file dirname [info script]] cmt_bank.sdc]
