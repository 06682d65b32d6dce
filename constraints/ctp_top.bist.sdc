# Top level, memory BIST mode

set ctp_mode bist
source [file join [file dirname [info script]] ctp_top.common.sdc]
