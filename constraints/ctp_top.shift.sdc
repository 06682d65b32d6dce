# Top level, scan shift mode

set ctp_mode shift
source [file join [file dirname [info script]] ctp_top.common.sdc]
