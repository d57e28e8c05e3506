# UPDATED KIT LISTS
# Names in one of the kit update's files, with comments and blank lines left out.
proc kit_list {path} {
  set words {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend words [lindex $line 0]
    }
  }
  close $file
  if {$words eq {}} {
    error "$path lists nothing"
  }
  return $words
}
