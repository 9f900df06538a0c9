# Every signal pin takes the place, layer and shape that it has in the final
# DEF of the release whose pins are kept (PIN_SOURCE_DEF), and is fixed there (FIRM in the database, FIXED in DEF).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set source_def $::env(PIN_SOURCE_DEF)
if {![file readable $source_def]} {
  error "pins_frozen: cannot read $source_def"
}
set handle [open $source_def]
set text [read $handle]
close $handle
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
  error "pins_frozen: no PINS section in $source_def"
}

# PIN RECORDS
set placed 0
foreach record [lrange [split [regsub -all {\n\s*- } "\n$section" "\x01"] "\x01"] 1 end] {
  if {[string match "*SPECIAL*" $record]} { continue }
  if {![regexp {^\s*(\S+) \+ NET} $record -> name]} {
    error "pins_frozen: unparsed pin record: [string range $record 0 80]"
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $record -> layer_name x1 y1 x2 y2 x y]} {
    error "pins_frozen: unparsed shape of $name"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins_frozen: $name is not a port of the design"
  }
  set layer [$tech findLayer $layer_name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $pin setPlacementStatus FIRM
  incr placed
}

# Every signal port must have been placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  error "pins_frozen: [llength $missing] ports have no pin in $source_def: [lrange $missing 0 5]"
}
puts "pins_frozen: $placed pins fixed from $source_def"
