# ------------------------------------------------------------------
# check_pins_outline.tcl
# Abstract's pins and outline against release 1.3
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------

# Outline and pins of the one macro in a LEF file. A shape is its layer,
# its kind and its corners, with each number read as a double so that
# 1739.9 and 1739.90 compare equal. Statements that the check does not
# compare are skipped to their semicolon.
proc read_abstract { path } {
  set input [open $path r]
  set text [read $input]
  close $input
  regsub -all -line {#.*$} $text "" text
  set tokens [regexp -all -inline {[^\s;]+|;} $text]

  set macros 0
  set size   {}
  set origin {0 0}
  set pins   [dict create]
  set scope  {}
  set pin    ""
  set layer  ""
  set count  [llength $tokens]
  set index  0
  while { $index < $count } {
    set word [lindex $tokens $index]
    set context [lindex $scope end]
    incr index
    if { $word eq "MACRO" && $context eq "" } {
      incr macros
      lappend scope MACRO
      incr index
    } elseif { $word eq "PIN" && $context eq "MACRO" } {
      set pin [lindex $tokens $index]
      if { [dict exists $pins $pin] } {
        error "pin $pin given twice"
      }
      dict set pins $pin [dict create direction none use none shapes {}]
      lappend scope PIN
      incr index
    } elseif { $word in { PORT OBS } && $context in { PIN MACRO } } {
      lappend scope $word
      set layer ""
    } elseif { $word in { UNITS PROPERTYDEFINITIONS } && $context eq "" } {
      lappend scope $word
    } elseif { $word eq "END" } {
      if { $context in { PIN MACRO UNITS PROPERTYDEFINITIONS } } {
        set name [lindex $tokens $index]
        incr index
        if { $context eq "PIN" && $name ne $pin } {
          error "END $name inside pin $pin"
        }
      } elseif { $context eq "" } {
        incr index
      }
      set scope [lrange $scope 0 end-1]
    } else {
      set end [lsearch -exact -start $index $tokens ";"]
      if { $end < 0 } {
        error "$word without a closing semicolon"
      }
      set arguments [lrange $tokens $index [expr { $end - 1 }]]
      set index [expr { $end + 1 }]
      switch -- $context/$word {
        MACRO/SIZE {
          lassign $arguments width by height
          set size [list [number $width] [number $height]]
        }
        MACRO/ORIGIN {
          set origin [lmap value [lrange $arguments 0 1] { number $value }]
        }
        PIN/DIRECTION -
        PIN/USE {
          dict set pins $pin [string tolower $word] [lindex $arguments 0]
        }
        PORT/LAYER {
          set layer [lindex $arguments 0]
        }
        PORT/RECT -
        PORT/POLYGON {
          if { [lindex $arguments 0] eq "MASK" } {
            set arguments [lrange $arguments 2 end]
          }
          set values [lmap value $arguments { number $value }]
          if { $word eq "RECT" } {
            lassign $values x0 y0 x1 y1
            set values [list [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] \
                             [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
          }
          dict with pins $pin {
            lappend shapes [list $layer $word {*}$values]
          }
        }
        PORT/VIA {
          dict with pins $pin {
            lappend shapes [list VIA {*}$arguments]
          }
        }
      }
    }
  }

  if { [llength $scope] > 0 } {
    error "file ends inside [string tolower [lindex $scope end]] $pin"
  }
  if { $macros != 1 } {
    error "$macros macros"
  }
  if { [llength $size] != 2 } {
    error "no SIZE"
  }
  if { [dict size $pins] == 0 } {
    error "no pins"
  }
  return [dict create size $size origin $origin pins $pins]
}

proc number { word } {
  if { ![string is double -strict $word] } {
    error "$word where a number was expected"
  }
  return [expr { double($word) }]
}

# ------------------------------------------------------------------
# Abstracts
# ------------------------------------------------------------------

set results {}
proc record { name passed detail } {
  lappend ::results [list $name [expr { $passed ? "PASS" : "FAIL" }] $detail]
}

set readable 1
foreach { role path } [list abstract $::env(PINS_LEF) 1.3 $::env(PINS_REFERENCE)] {
  if { [catch { read_abstract $path } parsed] } {
    record $role 0 "$path could not be read: [string trim $parsed]"
    set readable 0
    continue
  }
  set views($role) $parsed
  record $role 1 "$path, [dict size [dict get $parsed pins]] pins"
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

proc compare { item built reference } {
  record $item [expr { $built eq $reference }] \
    [expr { $built eq $reference ? "$built, as in 1.3" : "$built, 1.3 has $reference" }]
}

if { $readable } {
  compare size   [join [dict get $views(abstract) size] " BY "] [join [dict get $views(1.3) size] " BY "]
  compare origin [dict get $views(abstract) origin] [dict get $views(1.3) origin]

  set built_pins     [dict get $views(abstract) pins]
  set reference_pins [dict get $views(1.3) pins]
  set missing {}
  set extra   {}
  dict for { name pin } $reference_pins {
    if { ![dict exists $built_pins $name] } {
      lappend missing $name
    }
  }
  dict for { name pin } $built_pins {
    if { ![dict exists $reference_pins $name] } {
      lappend extra $name
    }
  }
  set detail "[dict size $built_pins] pins, as in 1.3"
  if { [llength $missing] + [llength $extra] > 0 } {
    set detail "[dict size $built_pins] pins, 1.3 has [dict size $reference_pins]"
  }
  if { [llength $missing] > 0 } {
    append detail ", missing [join $missing { }]"
  }
  if { [llength $extra] > 0 } {
    append detail ", not in 1.3 [join $extra { }]"
  }
  record pins [expr { [llength $missing] + [llength $extra] == 0 }] $detail

  # One line for each pin of both that differs
  set differing 0
  dict for { name reference } $reference_pins {
    if { ![dict exists $built_pins $name] } {
      continue
    }
    set built [dict get $built_pins $name]
    set changes {}
    foreach key { direction use } {
      if { [dict get $built $key] ne [dict get $reference $key] } {
        lappend changes "[string toupper $key] [dict get $built $key], 1.3 [dict get $reference $key]"
      }
    }
    set built_shapes     [lsort -unique [dict get $built shapes]]
    set reference_shapes [lsort -unique [dict get $reference shapes]]
    set built_layers     [lsort -unique [lmap shape $built_shapes { lindex $shape 0 }]]
    set reference_layers [lsort -unique [lmap shape $reference_shapes { lindex $shape 0 }]]
    if { $built_layers ne $reference_layers } {
      lappend changes "layers [join $built_layers { }], 1.3 [join $reference_layers { }]"
    }
    foreach shape $reference_shapes {
      if { $shape ni $built_shapes } {
        lappend changes "no [join $shape { }]"
      }
    }
    foreach shape $built_shapes {
      if { $shape ni $reference_shapes } {
        lappend changes "[join $shape { }] not in 1.3"
      }
    }
    if { [llength $changes] > 0 } {
      record "pin $name" 0 [join $changes ", "]
      incr differing
    }
  }
  if { $differing == 0 } {
    record "pin ports" 1 "every pin with 1.3's direction, use, layers and rectangles"
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set failed 0
set report [open $::env(PINS_REPORT) w]
foreach result $results {
  lassign $result name verdict detail
  set line [format "%-4s  %-14s %s" $verdict $name $detail]
  puts $line
  puts $report $line
  if { $verdict eq "FAIL" } {
    incr failed
  }
}
puts $report "[llength $results] checks, $failed failed"
close $report
puts "[llength $results] checks, $failed failed"
if { $failed > 0 } {
  exit 1
}
