# WIRING BETWEEN DATABASES
# The ECO routes its nets in a scratch database read from DEF (flow/eco_route_held.tcl) and writes that database as
# DEF. chest_wires_from_def encodes the named nets' routing from such a DEF into the database of the session that
# calls it, as the DEF reader would: one path for each ROUTED or NEW statement, a net's non-default rule on every
# path but a TAPER one, points with their extensions, vias by name and patches (RECT) relative to the last point.
# A statement that it does not know, or a layer, via or rule that the database lacks, stops it.

proc chest_def_net_entries {def_file names} {
  set source [open $def_file]
  set entries {}
  set inside 0
  set current ""
  while {[gets $source line] >= 0} {
    if {!$inside} {
      if {[string match "NETS *" $line]} { set inside 1 }
      continue
    }
    if {[string match "END NETS*" $line]} break
    set trimmed [string trimleft $line]
    if {[string match "- *" $trimmed]} {
      set name [lindex [split $trimmed " "] 1]
      set current [expr {[dict exists $names $name] ? $name : ""}]
      if {$current ne ""} { dict set entries $current "" }
    }
    if {$current ne ""} { dict append entries $current " $trimmed" }
  }
  close $source
  return $entries
}

proc chest_wires_from_def {def_file names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set entries [chest_def_net_entries $def_file $names]
  dict for {name text} $entries {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "chest_wires_from_def: no net $name" }
    set at [string first "+ ROUTED " $text]
    if {$at < 0} continue
    set ndr ""
    if {[regexp {\+ NONDEFAULTRULE (\S+)} $text -> rule_name]} {
      set ndr [$block findNonDefaultRule $rule_name]
      if {$ndr eq "NULL"} { error "chest_wires_from_def: no rule $rule_name for $name" }
    }
    set tokens [regexp -all -inline {\S+} [string range $text [expr {$at + 2}] end]]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set i 0
    set count [llength $tokens]
    set x 0
    set y 0
    while {$i < $count} {
      set token [lindex $tokens $i]
      switch -- $token {
        ROUTED - NEW {
          set layer [$tech findLayer [lindex $tokens $i+1]]
          if {$layer eq "NULL"} { error "chest_wires_from_def: no layer [lindex $tokens $i+1] in $name" }
          incr i 2
          set taper 0
          if {[lindex $tokens $i] eq "TAPER"} {
            set taper 1
            incr i
          }
          if {$ndr ne "" && !$taper} {
            set layer_rule [$ndr getLayerRule $layer]
            if {$layer_rule eq "NULL"} { error "chest_wires_from_def: rule [$ndr getName] has no [$layer getName]" }
            $encoder newPath $layer ROUTED $layer_rule
          } else {
            $encoder newPath $layer ROUTED
          }
        }
        ( {
          set close [lsearch -start $i $tokens )]
          set values [lrange $tokens $i+1 $close-1]
          if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
          if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
          if {[llength $values] == 3} {
            $encoder addPoint $x $y [lindex $values 2]
          } elseif {[llength $values] == 2} {
            $encoder addPoint $x $y
          } else {
            error "chest_wires_from_def: point ( $values ) in $name"
          }
          set i [expr {$close + 1}]
        }
        RECT {
          if {[lindex $tokens $i+1] ne "(" || [lindex $tokens $i+6] ne ")"} {
            error "chest_wires_from_def: patch in $name"
          }
          $encoder addRect {*}[lrange $tokens $i+2 $i+5]
          incr i 7
        }
        ; {
          break
        }
        default {
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $token]
            if {$via eq "NULL"} { error "chest_wires_from_def: no via or statement $token in $name" }
            $encoder addVia $via
          }
          incr i
        }
      }
    }
    $encoder end
  }
  return [dict size $entries]
}

# WIRE OPS
# Each op of a wire, with the junctions, vias and pins by name, so that two databases' wires can be compared.
proc chest_wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch -- $op \
      $odb::dbWireDecoder_END_DECODE { break } \
      $odb::dbWireDecoder_PATH {
        lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend ops [list JUNCTION [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend ops [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_VWIRE {
        lappend ops [list VWIRE [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend ops [list VIA [$decoder getJunctionId] [[$decoder getVia] getName]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list TECH_VIA [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend ops [list RECT]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend ops [list BTERM [[$decoder getBTerm] getName]]
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lappend ops [list RULE [[$rule getNonDefaultRule] getName]]
      } \
      default {
        error "chest_wire_ops: wire op $op is not handled"
      }
  }
  return $ops
}

