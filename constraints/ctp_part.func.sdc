# Partition, functional mode

set ctp_mode func
source [file join [file dirname [info script]] ctp_part.common.sdc]
