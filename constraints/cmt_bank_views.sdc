set cmt_bank_views 1
source [file join [file dirname [info script]] cmt_bank.sdc]
