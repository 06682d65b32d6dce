# Plant a fault for the spare step's chain checks: cut one scan link in the
# placed partition, then run the spare step, which must stop on the chain
# that no longer reaches its scan_out port.
# The spare step's settings, as the partition's flow exports them
foreach file {flow/common/backend.mk flow/ctp_part/config.mk} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  regsub -all {\\\n} $text " " text
  foreach line [split $text "\n"] {
    if {[regexp {^export (SPARE_\w+|SCAN_\w+) = (.*)$} $line -> name value]} {
      set ::env($name) [regsub -all {\s+} [string trim $value] " "]
    }
  }
}
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [$scd getNet] ne "NULL"} {
    incr count
    if {$count == 1000} {
      puts "fault: cutting the link into [$inst getName] from [[$scd getNet] getName]"
      $scd disconnect
      break
    }
  }
}
if {$count < 1000} {
  utl::error FLW 990 "no link planted: $count scan flops"
}
source $::env(SPARES_SCRIPT)
