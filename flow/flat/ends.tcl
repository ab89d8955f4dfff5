# slack of listed ends, and the full path of some, in a session of flat timing or of the crosstalk bound
source [file join [file dirname [info script]] $::env(ENDS_SCRIPT)]

set out $::env(FLAT_OUT)
set slacks [open $out/ends.tsv w]
puts $slacks "side\tend\tslack"
set stream [open $::env(ENDS_LIST)]
set count 0
foreach line [split [read $stream] \n] {
  if {[llength $line] != 4 || [lindex $line 0] ne $::env(ENDS_SESSION)} continue
  lassign $line session side name report
  set end [get_pins -quiet $name]
  if {$end eq ""} {
    set end [get_ports $name]
  }
  set path [find_timing_paths -path_delay $side -to $end -group_path_count 1]
  if {[llength $path] != 1} {
    error "ends: no $side path to $name"
  }
  puts $slacks "$side\t$name\t[get_property $path slack]"
  if {$report eq "full"} {
    report_checks -path_delay $side -to $end -format json > $out/path_[incr count].json
  }
}
close $stream
close $slacks
