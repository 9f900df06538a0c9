set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set cell [expr {[info exists ::env(VIEWS_CELL)] ? $::env(VIEWS_CELL) : "cistus"}]
set failed 0

proc result {view verdict text} {
  global failed
  if {$verdict ne "PASS"} { set failed 1 }
  puts [format "VIEW %-18s %s %s" $view $verdict $text]
}

# PORTS OF THE NETLIST
# {direction name bits range}, from the module header of the hand-off netlist.
set ports {}
set netlist [open $views/$cell.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    set bits [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    lappend ports [list $direction $name $bits [expr {$msb eq "" ? "" : "\[$msb:$lsb\]"}]]
  } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $ports] > 0} {
    break
  }
}
close $netlist
set port_bits [tcl::mathop::+ {*}[lmap port $ports { lindex $port 2 }]]

# A top that instantiates the block once, with a port for each of its ports.
proc write_wrapper {top ports} {
  global cell
  file mkdir [file dirname $top]
  set wrapper [open $top w]
  puts $wrapper "module views_top ([join [lmap port $ports { lindex $port 1 }] {, }]);"
  foreach port $ports {
    lassign $port direction name bits range
    puts $wrapper "  $direction $range $name;"
  }
  puts $wrapper "  $cell block ([join [lmap port $ports { format .%s(%s) [lindex $port 1] [lindex $port 1] }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}

# Worst setup and hold slack of each functional port, {name {setup hold}}.
# A port that no timed path reaches is left out.
proc port_slacks {} {
  set found {}
  foreach port [get_ports {syn_* cor_*}] {
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set path [find_timing_paths $side $port -path_delay $delay]
      if {$path eq ""} { break }
      lappend slacks [get_property $path slack]
    }
    if {[llength $slacks] == 2} { dict set found $name $slacks }
  }
  return $found
}

# NAMES IN THE VIEWS
# The design named in the header of a SPEF file, empty if it names none.
proc spef_design {path} {
  set design ""
  set handle [open $path]
  for {set count 0} {$count < 50 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} { break }
  }
  close $handle
  return $design
}

# The cells of a GDS file that no other cell places, from its STRNAME and
# SNAME records.
proc gds_top_cells {path} {
  set handle [open $path rb]
  set data [read $handle]
  close $handle
  set size [string length $data]
  set defined {}
  set placed {}
  set offset 0
  while {$offset + 4 <= $size} {
    binary scan $data @${offset}SuSu length kind
    if {$length < 4} { error "record of $length bytes at byte $offset" }
    if {$kind == 0x0606 || $kind == 0x1206} {
      set name [string trimright [string range $data [expr {$offset + 4}] [expr {$offset + $length - 1}]] \0]
      if {$kind == 0x0606} { dict set defined $name 1 } else { dict set placed $name 1 }
    } elseif {$kind == 0x0400} {
      break
    }
    incr offset $length
  }
  lmap name [dict keys $defined] { if {[dict exists $placed $name]} continue; set name }
}

# The GDS names its top cells, and a constraints file the designs that it
# sets current, none as a rule.
proc view_names {path} {
  if {[file extension $path] eq ".gds"} {
    set top [gds_top_cells $path]
    return [expr {[llength $top] ? $top : [list "no top cell"]}]
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  lsort -unique [lmap {match design} [regexp -all -inline -line {^\s*current_design\s+(\S+)} $text] { set design }]
}

switch $::env(VIEWS_PART) {

  lef {
    # ABSTRACT AGAINST THE DIE
    set lef $views/$cell.lef
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $lef
    set master [[ord::get_db] findMaster $cell]
    set def [open $::env(VIEWS_DEF)]
    set die 0
    set def_units 0
    while {!$die && [gets $def line] >= 0} {
      regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_units
      set die [regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]
    }
    close $def
    if {$master eq "NULL"} {
      result [file tail $lef] FAIL "no macro $cell"
    } elseif {!$die || $def_units == 0} {
      result [file tail $lef] FAIL "no die area in $::env(VIEWS_DEF)"
    } else {
      set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
      set width [expr {[$master getWidth] / double($lef_units)}]
      set height [expr {[$master getHeight] / double($lef_units)}]
      set die_width [expr {($x1 - $x0) / double($def_units)}]
      set die_height [expr {($y1 - $y0) / double($def_units)}]
      set pins [llength [lsearch -all -not -regexp \
        [lmap term [$master getMTerms] { $term getSigType }] {^(POWER|GROUND)$}]]
      set text [format "%.3f x %.3f um against a die of %.3f x %.3f um, %d signal pins for %d port bits" \
        $width $height $die_width $die_height $pins $port_bits]
      set same [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005 && $pins == $port_bits}]
      result [file tail $lef] [expr {$same ? "PASS" : "FAIL"}] $text
    }
  }

  liberty {
    # MODELS AT BOTH CORNERS
    # Both models are read as corners of one top, which instantiates the block
    # once, so that each clock-to-output is timed at the same slew and load at
    # both corners.
    define_corners ss ff
    read_liberty -corner ss $views/${cell}_ss.lib
    read_liberty -corner ff $views/${cell}_ff.lib

    # Each model must hold the one cell, in a library named after it and the corner.
    set misnamed {}
    foreach corner {ss ff} {
      set held [lmap lib_cell [get_lib_cells -quiet ${cell}_$corner/*] { get_name $lib_cell }]
      if {$held ne [list $cell]} {
        lappend misnamed ${cell}_$corner.lib
        result ${cell}_$corner.lib FAIL "library ${cell}_$corner holds the cells {$held}, not $cell alone"
      }
    }
    if {[llength $misnamed]} {
      foreach corner {ss ff} {
        if {"${cell}_$corner.lib" ni $misnamed} {
          result ${cell}_$corner.lib FAIL "not timed, since [join $misnamed { and }] names another cell"
        }
      }
      exit 1
    }
    set top $views/check/views_top.v
    write_wrapper $top $ports
    read_verilog $top
    link_design views_top

    create_clock -name core_clk -period 714 [get_ports core_clk]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
    set_output_delay 0 -clock core_clk [all_outputs]

    # The delays of the model are its clock-to-output arcs, and each must be
    # shorter at FF, early and late. The input checks count the block's own
    # clock latency negatively, so they are not ordered by corner.
    foreach corner {ss ff} {
      foreach delay {min max} {
        foreach path [find_timing_paths -corner $corner -path_delay $delay -to [all_outputs] \
            -group_path_count 100000 -endpoint_path_count 1] {
          set endpoint [get_full_name [get_property $path endpoint]]
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          dict set arrivals $corner $delay $endpoint $arrival
        }
      }
    }
    set outputs [dict keys [dict get $arrivals ss max]]
    set slower {}
    foreach delay {min max} {
      foreach endpoint $outputs {
        if {![dict exists $arrivals ff $delay $endpoint]
            || [dict get $arrivals ff $delay $endpoint] >= [dict get $arrivals ss $delay $endpoint]} {
          lappend slower "$endpoint ($delay)"
        }
      }
    }
    foreach corner {ss ff} {
      set latest($corner) [tcl::mathfunc::max {*}[dict values [dict get $arrivals $corner max]]]
      set earliest($corner) [tcl::mathfunc::min {*}[dict values [dict get $arrivals $corner min]]]
    }
    set arcs 0
    foreach pin [get_pins block/*] {
      incr arcs [llength [get_timing_edges -from $pin]]
    }
    result ${cell}_ss.lib [expr {[llength $outputs] > 0 ? "PASS" : "FAIL"}] \
      [format "read, %d arc sets, clock-to-output %.1f to %.1f ps over %d outputs" \
        $arcs $earliest(ss) $latest(ss) [llength $outputs]]
    if {[llength $outputs] == 0 || [llength $slower] > 0} {
      result ${cell}_ff.lib FAIL [format "%d output arrivals not earlier than at SS: %s" \
        [llength $slower] [lrange $slower 0 4]]
    } else {
      result ${cell}_ff.lib PASS [format "read, clock-to-output %.1f to %.1f ps, every output earlier than at SS, early and late" \
        $earliest(ff) $latest(ff)]
    }
  }

  copies {
    # COPIED VIEWS
    set sources [list $cell.gds $::env(VIEWS_GDS) \
      ${cell}_func.sdc $::env(CISTUS_ROOT)/constraints/func.sdc \
      ${cell}_shift.sdc $::env(CISTUS_ROOT)/constraints/shift.sdc]
    foreach {view source} $sources {
      if {![file exists $views/$view]} {
        result $view FAIL "missing"
      } elseif {[catch {exec cmp -s $views/$view $source}]} {
        result $view FAIL "differs from $source"
      } elseif {[set named [view_names $views/$view]] ni [list "" [list $cell]]} {
        result $view FAIL "names [join $named {, }], not $cell"
      } else {
        result $view PASS "equal to $source, [file size $source] bytes"
      }
    }
  }

  parasitics {
    # NETLIST AND PARASITICS OF ONE CORNER
    set corner $::env(VIEWS_CORNER)
    set suffix [string tolower $corner]
    file delete -force $views/check/ports_$suffix.txt
    set libs $platform/lib/NLDM
    suppress_msg 1212
    foreach vt {LVT SLVT} {
      read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
      read_liberty $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach memory {fakeram7_128x64 fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64} {
      read_liberty $libs/$memory.lib
    }
    if {[catch {read_verilog $views/$cell.v; link_design $cell} message]} {
      result $cell.v FAIL "does not link: $message"
    } else {
      set cells [llength [get_cells *]]
      result $cell.v PASS "links at $corner, $cells cells, $port_bits port bits"
      set design [spef_design $views/${cell}_$suffix.spef]
      if {$design ne $cell} {
        result ${cell}_$suffix.spef FAIL "names the design '$design', not $cell"
      } elseif {[catch {read_spef $views/${cell}_$suffix.spef} message]} {
        result ${cell}_$suffix.spef FAIL "not read: $message"
      } else {
        # A driver whose net has no load, such as an unused adder carry or
        # memory bit, carries no metal and needs no parasitics.
        with_output_to_variable text { report_parasitic_annotation -report_unannotated }
        set loaded {}
        set dangling 0
        set listed 0
        foreach line [split $text \n] {
          if {[regexp {^Found \d+ unannotated drivers} $line]} { set listed 1; continue }
          if {[regexp {^Found} $line]} { set listed 0; continue }
          if {!$listed || [string trim $line] eq ""} { continue }
          set name [string trim $line]
          set driver [get_pins -quiet $name]
          if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
          } else {
            set net [get_nets -quiet $name]
          }
          set loads {}
          if {$net ni {"" NULL}} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
              [get_ports -quiet -of_objects $net -filter "direction == output"]]
          }
          if {[llength $loads] == 0} {
            incr dangling
          } else {
            lappend loaded $name
          }
        }
        set nets [llength [get_nets *]]
        if {![regexp {Found \d+ unannotated drivers} $text]} {
          result ${cell}_$suffix.spef FAIL "no annotation report"
        } elseif {[llength $loaded] > 0} {
          result ${cell}_$suffix.spef FAIL [format "%d drivers with loads unannotated: %s" [llength $loaded] [lrange $loaded 0 4]]
        } else {
          result ${cell}_$suffix.spef PASS "read back on $nets nets, every loaded driver annotated ($dangling without loads)"

          # PORTS OF THE ROUTED NETLIST
          # The block's own timing of its ports under the functional constraints,
          # and the clock arrival of the register that the port delays count
          # from, early and late, for the check of the timing models.
          set ::clock_tree_built 1
          read_sdc $::env(CISTUS_ROOT)/constraints/func.sdc
          set reference [lindex [at_mean_arrival core_clk] end]
          set flat $views/check/ports_$suffix.txt
          file mkdir [file dirname $flat]
          set record [open $flat w]
          puts $record [list reference [get_full_name $reference] \
            [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
          dict for {name slacks} [port_slacks] {
            puts $record [list port $name {*}$slacks]
          }
          close $record
        }
      }
    }
  }

  ports {
    # MODEL PORT TIMING AGAINST THE BUDGETS
    # The model's arcs count from the block's clock pin and hold its insertion
    # delay and parasitics, but neither derates nor uncertainty, so both are
    # applied here as the functional constraints give them, as the chip's
    # timing will. The budgets count from the clock arrival at the reference
    # register that the constraints choose, late for setup and early for hold,
    # so the external delays are moved by those arrivals, taken from the routed
    # netlist at the same corner. The clock pin has the constraints' driver too,
    # since the netlist's arrivals include it.
    set corner $::env(VIEWS_CORNER)
    set suffix [string tolower $corner]
    set view ports_$suffix
    set budgets {syn_* 285 cor_* 320}
    set setup_uncertainty 21
    set hold_uncertainty 10

    # A model slack may read at most 2 ps above the netlist's, and 15 ps below.
    set optimism 2.0
    set pessimism 15.0

    set flat {}
    set early ""
    if {[file exists $views/check/ports_$suffix.txt]} {
      set record [open $views/check/ports_$suffix.txt]
      foreach line [split [read $record] \n] {
        switch [lindex $line 0] {
          reference { lassign $line - reference early late }
          port { dict set flat [lindex $line 1] [lrange $line 2 3] }
        }
      }
      close $record
    }
    if {$early eq "" || [dict size $flat] == 0} {
      result $view FAIL "no port timing of the routed netlist at $corner, see check_$suffix.log"
      exit 1
    }

    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
    read_liberty $views/${cell}_$suffix.lib
    set top $views/check/views_top.v
    write_wrapper $top $ports
    read_verilog $top
    link_design views_top

    create_clock -name core_clk -period 714 [get_ports core_clk]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]
    set_case_analysis 0 [get_ports scan_en]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_load 4 [all_outputs]
    foreach {pattern budget} $budgets {
      set inputs [get_ports -quiet $pattern -filter "direction == input"]
      set outputs [get_ports -quiet $pattern -filter "direction == output"]
      if {[llength $inputs]} {
        set_input_delay -max [expr {$late + $budget}] -clock core_clk $inputs
        set_input_delay -min $early -clock core_clk $inputs
      }
      if {[llength $outputs]} {
        set_output_delay -max [expr {$budget - $late}] -clock core_clk $outputs
        set_output_delay -min [expr {-$early}] -clock core_clk $outputs
      }
    }

    set model [port_slacks]
    set missing {}
    set short {}
    set apart {}
    set worst {setup {} hold {}}
    set gaps {}
    dict for {name slacks} $flat {
      if {![dict exists $model $name]} {
        lappend missing $name
        continue
      }
      foreach check {setup hold} own $slacks modelled [dict get $model $name] {
        if {$modelled < 0} { lappend short "$name $check [format %.1f $modelled]" }
        set gap [expr {$modelled - $own}]
        if {$gap > $optimism || -$gap > $pessimism} {
          lappend apart "$name $check [format {%.1f against %.1f} $modelled $own]"
        }
        if {[dict get $worst $check] eq "" || $modelled < [lindex [dict get $worst $check] 1]} {
          dict set worst $check [list $name $modelled $own]
        }
        lappend gaps $gap
      }
    }
    if {![llength $gaps]} {
      result $view FAIL "no port of the model is timed against the netlist's [dict size $flat]"
      exit 1
    }
    set text [format "%s, reference clock arrival %.1f early and %.1f late; %d ports; worst setup %s %.1f ps (netlist %.1f), worst hold %s %.1f ps (netlist %.1f); model minus netlist %.1f to %.1f ps" \
      $corner $early $late [dict size $flat] {*}[dict get $worst setup] {*}[dict get $worst hold] \
      [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
    if {[llength $missing] || [llength $short] || [llength $apart]} {
      result $view FAIL [format "%s; %d ports without arcs %s; %d slacks under the budget %s; %d outside %.0f ps over or %.0f ps under the netlist %s" \
        $text [llength $missing] [lrange $missing 0 2] [llength $short] [lrange $short 0 2] \
        [llength $apart] $optimism $pessimism [lrange $apart 0 2]]
    } else {
      result $view PASS $text
    }
  }
}

exit $failed
