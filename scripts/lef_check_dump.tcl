# Ports, outline and TopMetal1 straps of a database, for scripts/lef_check.py
# usage: LEF_CHECK_ODB=DB LEF_CHECK_DUMP=OUT openroad -no_splash -exit scripts/lef_check_dump.tcl

read_db $::env(LEF_CHECK_ODB)
set block [ord::get_db_block]
set dump [open $::env(LEF_CHECK_DUMP) w]

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layer_of {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || $layer eq ""} {
    return none
  }
  return [$layer getName]
}

puts $dump "block [$block getName]"
puts $dump "units [$block getDbUnitsPerMicron]"
puts $dump "die [box_of [$block getDieArea]]"

# Ports
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  puts $dump "pin $name [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $dump "box $name [layer_of $box] [box_of $box]"
    }
  }
}

# Supply straps on TopMetal1
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq "TopMetal1"} {
        puts $dump "strap [$net getName] [box_of $wire]"
      }
    }
  }
}

# The reader takes a dump without this line as cut short.
puts $dump "end"
close $dump
