# FOOTPRINTS OF THRESHOLD-VOLTAGE TWINS
# A swap between two masters keeps every wire only if both have the same
# outline, site, pins and blockages. oqe_footprint lists them as the
# database holds them from the LEF, with each pin's and blockage's
# rectangles in a fixed order; oqe_footprint_difference names the first
# thing that differs between two masters, or returns "" where none does.
# On routing and cut layers a rectangle counts with its layer. The LEF also
# draws each cell's threshold-voltage implant (SLVTN and SLVTP, LVTN and
# LVTP, RVTN and RVTP) as blockages: those must cover the same rectangles,
# and their layer is the one thing that a swap changes.

proc oqe_boxes { boxes } {
  set listed {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if { $layer == "NULL" } {
      set layer_name -
    } elseif { [$layer getType] in {ROUTING CUT} } {
      set layer_name [$layer getName]
    } else {
      set layer_name "implant [string index [$layer getName] end]"
    }
    lappend listed [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $listed]
}

proc oqe_footprint { master } {
  set site [$master getSite]
  set shape [dict create \
    outline [list [$master getWidth] [$master getHeight] [$master getOrigin]] \
    site [expr { $site == "NULL" ? "-" : [$site getName] }] \
    type [$master getType] \
    symmetry [list [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]]]
  set pins {}
  foreach mterm [$master getMTerms] {
    set geometry {}
    foreach mpin [$mterm getMPins] {
      lappend geometry [oqe_boxes [$mpin getGeometry]]
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $geometry]]
  }
  dict set shape pins [lsort -stride 2 -index 0 $pins]
  dict set shape blockages [oqe_boxes [$master getObstructions]]
  return $shape
}

proc oqe_footprint_difference { from to } {
  set a [oqe_footprint $from]
  set b [oqe_footprint $to]
  foreach key {outline site type symmetry blockages} {
    if { [dict get $a $key] ne [dict get $b $key] } {
      return "$key differs: [dict get $a $key] against [dict get $b $key]"
    }
  }
  set pins_a [dict get $a pins]
  set pins_b [dict get $b pins]
  if { [dict keys $pins_a] ne [dict keys $pins_b] } {
    return "pins differ: [dict keys $pins_a] against [dict keys $pins_b]"
  }
  dict for {pin shape} $pins_a {
    if { $shape ne [dict get $pins_b $pin] } {
      return "pin $pin differs: $shape against [dict get $pins_b $pin]"
    }
  }
  return ""
}
