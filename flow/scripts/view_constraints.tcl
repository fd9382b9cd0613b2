# Reads a mode's constraints for a Liberty view, leaving out
# set_driving_cell. write_timing_model would count the clock port's driving
# cell into every arc of the view. The copy that is read is kept beside the
# view's log.
proc read_view_sdc {sdc copy} {
  set source [open $sdc]
  set text [read $source]
  close $source

  set target [open $copy w]
  foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $target $line
    }
  }
  close $target

  read_sdc $copy
}
