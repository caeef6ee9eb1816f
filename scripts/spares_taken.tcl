# SPARES TAKEN
# The table of the spares that a metal-only change took, as its stage writes
# it: tab-separated, one header line and one row per spare. Each row comes back
# as a dict of part, spare, master, x, y, distance, and pins and cut, each a
# dict of pin to net. Net names are kept as written, escapes and all.
proc read_spares_taken {path} {
  set header {part spare master x_um y_um distance_um pins cut}
  if {![file exists $path]} {
    error "no table of spares taken $path"
  }
  set stream [open $path]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  if {[lindex $lines 0] ne [join $header "\t"]} {
    error "$path: the first line is not the header [join $header { }]"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      error "$path line $number: [llength $fields] fields, not [llength $header]"
    }
    lassign $fields part spare master x y distance pins cut
    foreach value [list $x $y $distance] {
      if {![string is double -strict $value]} {
        error "$path line $number: '$value' is not a number"
      }
    }
    set row [dict create part $part spare $spare master $master x $x y $y distance $distance pins {} cut {}]
    foreach {key text} [list pins $pins cut $cut] {
      foreach item [split $text " "] {
        if {$item eq ""} {
          continue
        }
        if {![regexp {^([^=]+)=(.+)$} $item -> pin net]} {
          error "$path line $number: '$item' in $key is not PIN=NET"
        }
        dict set row $key $pin $net
      }
    }
    lappend rows $row
  }
  return $rows
}

# The table named by CHECK_SPARES_TAKEN, or none.
proc spares_taken_path {} {
  return [expr {[info exists ::env(CHECK_SPARES_TAKEN)] ? $::env(CHECK_SPARES_TAKEN) : ""}]
}
