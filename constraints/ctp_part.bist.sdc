# Partition, memory BIST mode

set ctp_mode bist
source [file join [file dirname [info script]] ctp_part.common.sdc]
