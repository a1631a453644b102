# SLACK OF THE ENDS THAT AN ECO TOUCHES
# Each line of the list names a pin, or a net whose worst paths through it are reported:
# pin LABEL INSTANCE/PIN or net LABEL NET.
proc touched_slacks {list_file report_file title} {
  set out [open $report_file [expr {$title eq "before" ? "w" : "a"}]]
  puts $out "# $title"
  set file [open $list_file]
  while {[gets $file line] >= 0} {
    lassign $line kind label name
    foreach corner {ss ff} {
      foreach {side delay} {setup max hold min} {
        if {$kind eq "pin"} {
          set paths [find_timing_paths -to [get_pins $name] -path_delay $delay -scene $corner]
        } else {
          set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -scene $corner]
        }
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $out [format "%-16s %-5s %-3s %8s  %s" $label $side $corner $slack $name]
      }
    }
  }
  close $file
  close $out
}
